// Node loader
module node_loader
  import refiner_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        node_sof,
  input  logic        node_valid,
  input  logic [27:0] node_data,

  input  logic        run,
  input  logic [10:0] slot_length,
  output logic        config_load,
  output logic        core_idle,
  output logic        core_running,

  output logic        slot_start,
  output logic [1:0]  slot_index,
  output logic [4:0]  stage_valid,
  output logic [5:0]  nodes_s1,
  output logic [5:0]  nodes_s3,
  output logic        output_start,

  output logic        node_write,
  output logic [6:0]  node_address,
  output logic [27:0] node_word,
  output logic        attribute_write,
  output logic [1:0]  attribute_buffer,
  output logic [5:0]  attribute_index,
  output logic [21:0] attribute_word,

  output logic        event_taken,
  output logic        sync_error,
  output logic        node_drop
);

  // Register valid and data twice. The slot timer decides a slot start one cycle ahead, from
  // the first register of node_sof, so node_sof needs no second register.
  logic        first_sof;
  logic        first_valid;
  logic [27:0] first_data;
  logic        second_valid;
  logic [27:0] second_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_sof <= 1'b0;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_sof <= node_sof;
      first_valid <= node_valid;
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_data <= node_data;
    second_data <= first_data;
  end

  // slot timing
  logic       slot_end;
  logic       word_window;
  logic [5:0] node_count;

  slot_timer u_timer (
    .clk          (clk),
    .reset        (reset),
    .run          (run),
    .slot_length  (slot_length),
    .sof_next     (first_sof),
    .node_count   (node_count),
    .config_load  (config_load),
    .core_idle    (core_idle),
    .core_running (core_running),
    .slot_start   (slot_start),
    .slot_end     (slot_end),
    .slot_index   (slot_index),
    .stage_valid  (stage_valid),
    .nodes_s1     (nodes_s1),
    .nodes_s3     (nodes_s3),
    .output_start (output_start),
    .word_window  (word_window),
    .event_taken  (event_taken),
    .sync_error   (sync_error)
  );

  // word count
  logic [5:0] word_count;
  logic [5:0] count_up;
  logic       word_offered;
  logic       word_full;
  logic       word_taken;

  // take a word while the event has room
  assign count_up = word_count + 6'd1;
  assign word_offered = second_valid && word_window;
  assign word_full = (word_count == 6'(MAX_NODES));
  assign word_taken = word_offered && !word_full;
  assign node_count = word_taken ? count_up : word_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_count <= 6'd0;
    end else if (slot_end) begin
      word_count <= 6'd0;
    end else begin
      word_count <= node_count;
    end
  end

  // write bus
  logic [1:0]  write_buffer;
  logic [5:0]  write_index;
  logic [27:0] write_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      node_write <= 1'b0;
      node_drop <= 1'b0;
    end else begin
      node_write <= word_taken;
      node_drop <= word_offered && word_full;
    end
  end

  // Tag each word with its event in the cycle in which it is classified. The bus loads on
  // every valid word, taken or not, which keeps the late word decision off its enables.
  always_ff @(posedge clk) begin
    if (second_valid) begin
      write_buffer <= slot_index;
      write_index <= word_count;
      write_word <= second_data;
    end
  end

  assign node_address = {write_buffer[0], write_index};
  assign node_word = write_word;
  assign attribute_write = node_write;
  assign attribute_buffer = write_buffer;
  assign attribute_index = write_index;
  assign attribute_word = write_word[21:0];

  // check that a write of the previous event lands in the first cycle of the slot
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (node_write && (write_buffer != slot_index)) |-> slot_start);

endmodule
