// Attribute store
module attribute_store
  import refiner_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic [1:0]         slot_index,
  input  logic               attribute_write,
  input  logic [1:0]         attribute_buffer,
  input  logic [5:0]         attribute_index,
  input  logic [21:0]        attribute_word,
  output logic [47:0][5:0]   eta_table,
  output logic [47:0][21:0]  attributes_s3
);

  // bus register
  logic        write_held;
  logic [1:0]  buffer_held;
  logic [5:0]  index_held;
  logic [21:0] word_held;

  // Register the bus beside the buffers, so that the long wire from the loader and the wide
  // fanout of word and index each get a cycle of their own.
  always_ff @(posedge clk) begin
    write_held <= attribute_write;
    buffer_held <= attribute_buffer;
    index_held <= attribute_index;
    word_held <= attribute_word;
  end

  // attribute buffers, one per event in flight
  // Each entry has a clock gate of its own, enabled by the decoded write, so that an entry's flops
  // see a clock edge only when the entry is written and need no hold path in front of their D pins.
  logic [3:0][47:0][21:0] attribute_buffers;

  for (genvar buffer = 0; buffer < 4; buffer++) begin : g_attribute
    for (genvar entry = 0; entry < MAX_NODES; entry++) begin : g_entry
      logic entry_enable;
      logic entry_clock;

      assign entry_enable = write_held && (buffer_held == 2'(buffer)) && (index_held == 6'(entry));

      clock_gate u_gate (
        .clock       (clk),
        .enable      (entry_enable),
        .scan_enable (scan_en),
        .gated_clock (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        attribute_buffers[buffer][entry] <= word_held;
      end
    end
  end

  // eta buffers, one per parity
  logic [1:0][47:0][5:0] eta_buffers;

  for (genvar parity = 0; parity < 2; parity++) begin : g_eta
    for (genvar entry = 0; entry < MAX_NODES; entry++) begin : g_entry
      logic entry_enable;
      logic entry_clock;

      assign entry_enable = write_held && (buffer_held[0] == 1'(parity)) && (index_held == 6'(entry));

      clock_gate u_gate (
        .clock       (clk),
        .enable      (entry_enable),
        .scan_enable (scan_en),
        .gated_clock (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        eta_buffers[parity][entry] <= word_held[ETA_LSB +: 6];
      end
    end
  end

  // The read selects are registered a cycle behind the slot index, so the outputs change in cycle 1
  // of a slot, ahead of the first eta read in cycle 3 and the first attribute read in cycle 2. Each
  // entry has its own copy of the attribute select and each group of three entries one of the eta
  // select, so that no copy drives more than 22 loads and the slot index only a few.
  localparam int ETA_GROUPS = MAX_NODES / 3;

  logic [MAX_NODES-1:0][3:0]  attribute_select;
  logic [ETA_GROUPS-1:0][1:0] eta_select;

  // Select the S3 buffer and the S1 eta buffer
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < MAX_NODES; entry++) begin
      for (int buffer = 0; buffer < 4; buffer++) begin
        attribute_select[entry][buffer] <= (slot_index + 2'd1 == 2'(buffer));
      end
    end
    for (int group = 0; group < ETA_GROUPS; group++) begin
      for (int parity = 0; parity < 2; parity++) begin
        eta_select[group][parity] <= (slot_index[0] != 1'(parity));
      end
    end
  end

  // Read the S1 and S3 events through the selects
  always_comb begin
    for (int entry = 0; entry < MAX_NODES; entry++) begin
      attributes_s3[entry] = '0;
      for (int buffer = 0; buffer < 4; buffer++) begin
        attributes_s3[entry] = attributes_s3[entry] | ({22{attribute_select[entry][buffer]}} & attribute_buffers[buffer][entry]);
      end
      eta_table[entry] = '0;
      for (int parity = 0; parity < 2; parity++) begin
        eta_table[entry] = eta_table[entry] | ({6{eta_select[entry / 3][parity]}} & eta_buffers[parity][entry]);
      end
    end
  end

  // check that no write reaches the buffers that the sequencer and the builder read
  assert property (@(posedge clk) disable iff (reset !== 1'b0) write_held |-> (buffer_held != slot_index + 2'd1));
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (write_held && (buffer_held[0] != slot_index[0])) |-> (slot_index != $past(slot_index, 2)));

endmodule
