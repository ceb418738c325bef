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
  // Each buffer keeps its own clock gate, enabled by a write to that buffer, and each entry has a
  // second gate behind it, enabled by the decoded index. An entry's flops see a clock edge only when
  // the entry is written, and need no hold path in front of their D pins. The buffer gate keeps the
  // entry gates quiet while the buffer is not written.
  logic [MAX_NODES-1:0]   entry_selected;
  logic [3:0][47:0][21:0] attribute_buffers;

  for (genvar entry = 0; entry < MAX_NODES; entry++) begin : g_select
    assign entry_selected[entry] = (index_held == 6'(entry));
  end

  for (genvar buffer = 0; buffer < 4; buffer++) begin : g_attribute
    logic buffer_enable;
    logic buffer_clock;

    assign buffer_enable = write_held && (buffer_held == 2'(buffer));

    clock_gate u_gate (
      .clock       (clk),
      .enable      (buffer_enable),
      .scan_enable (scan_en),
      .gated_clock (buffer_clock)
    );

    for (genvar entry = 0; entry < MAX_NODES; entry++) begin : g_entry
      logic entry_clock;

      clock_gate u_gate (
        .clock       (buffer_clock),
        .enable      (entry_selected[entry]),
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
    logic parity_enable;
    logic parity_clock;

    assign parity_enable = write_held && (buffer_held[0] == 1'(parity));

    clock_gate u_gate (
      .clock       (clk),
      .enable      (parity_enable),
      .scan_enable (scan_en),
      .gated_clock (parity_clock)
    );

    for (genvar entry = 0; entry < MAX_NODES; entry++) begin : g_entry
      logic entry_clock;

      clock_gate u_gate (
        .clock       (parity_clock),
        .enable      (entry_selected[entry]),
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
  logic [3:0]                 select_next;
  logic                       select_enable;
  logic                       select_clock;

  // Decode the S3 buffer of the next select
  always_comb begin
    for (int buffer = 0; buffer < 4; buffer++) begin
      select_next[buffer] = (slot_index + 2'd1 == 2'(buffer));
    end
  end

  // The 224 select copies change once a slot but would take a clock edge every cycle, so they sit
  // behind a gate that opens in reset and whenever the slot index has moved on from the value that
  // the first copy holds. They load the same values in the same cycles as ungated copies would.
  assign select_enable = reset || (attribute_select[0] != select_next);

  clock_gate u_select_gate (
    .clock       (clk),
    .enable      (select_enable),
    .scan_enable (scan_en),
    .gated_clock (select_clock)
  );

  // Select the S3 buffer and the S1 eta buffer
  always_ff @(posedge select_clock) begin
    for (int entry = 0; entry < MAX_NODES; entry++) begin
      attribute_select[entry] <= select_next;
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

  // check that the gated selects hold what ungated copies would
  assert property (@(posedge clk) disable iff (reset !== 1'b0) attribute_select == {MAX_NODES{$past(select_next)}});
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    eta_select == {ETA_GROUPS{$past({!slot_index[0], slot_index[0]})}});

  // check that no write reaches the buffers that the sequencer and the builder read
  assert property (@(posedge clk) disable iff (reset !== 1'b0) write_held |-> (buffer_held != slot_index + 2'd1));
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    (write_held && (buffer_held[0] != slot_index[0])) |-> (slot_index != $past(slot_index, 2)));

endmodule
