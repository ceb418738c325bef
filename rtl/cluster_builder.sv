// Cluster word builder
module cluster_builder
  import refiner_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              slot_start,
  input  logic [4:0]        stage_valid,
  input  logic [5:0]        nodes_s3,
  input  logic [47:0][5:0]  labels,
  input  logic [47:0][21:0] attributes_s3,
  input  logic              output_start,
  input  logic              edges_dropped,
  output logic              cluster_first,
  output logic              cluster_valid,
  output logic [31:0]       cluster_data
);

  localparam int QUADS = MAX_NODES / 4;
  localparam int PARTS = QUADS / 4;

  // word index
  logic       form_active;
  logic [5:0] form_index;

  // member masks
  logic [47:0] member_next;
  logic [47:0] member_mask;
  logic        mask_valid;
  logic [5:0]  mask_index;

  // sums of four members
  logic [QUADS-1:0][11:0] quad_energy_next;
  logic [QUADS-1:0][2:0]  quad_count_next;
  logic [QUADS-1:0][11:0] quad_energy;
  logic [QUADS-1:0][2:0]  quad_count;
  logic [11:0]            seed_next;
  logic                   found_next;
  logic [11:0]            quad_seed;
  logic                   quad_found;
  logic                   quad_valid;
  logic [5:0]             quad_index;

  // sums of sixteen members
  logic [PARTS-1:0][13:0] part_energy_next;
  logic [PARTS-1:0][4:0]  part_count_next;
  logic [PARTS-1:0][13:0] part_energy;
  logic [PARTS-1:0][4:0]  part_count;
  logic [11:0]            part_seed;
  logic                   part_found;
  logic                   part_valid;
  logic [5:0]             part_index;

  // cluster word
  logic [15:0] energy_total;
  logic [5:0]  member_total;
  logic [11:0] energy;
  logic [31:0] word_next;
  logic [47:0] buffer_write;

  // output buffer
  logic [47:0]        buffer_clock;
  logic [47:0][31:0]  output_buffer;

  // output stream
  logic       streaming;
  logic       reading;
  logic [5:0] read_index;
  logic [5:0] read_word;
  logic [31:0] read_data;

  // Step the word index through cycles 1 to 48 of the slot
  always_ff @(posedge clk) begin
    if (reset) begin
      form_active <= 1'b0;
      form_index <= 6'd0;
    end else if (slot_start) begin
      form_active <= 1'b1;
      form_index <= 6'd0;
    end else if (form_active) begin
      form_active <= (form_index != 6'(MAX_NODES - 1));
      form_index <= form_index + 6'd1;
    end
  end

  // Mark the members of word w
  always_comb begin
    for (int k = 0; k < MAX_NODES; k++) begin
      member_next[k] = (6'(k) < nodes_s3) && (labels[k] == form_index);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mask_valid <= 1'b0;
    end else begin
      mask_valid <= form_active && stage_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    member_mask <= member_next;
    mask_index <= form_index;
  end

  // Add the masked E_T and count the members in fours
  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      quad_energy_next[q] = '0;
      quad_count_next[q] = '0;
      for (int m = 0; m < 4; m++) begin
        quad_energy_next[q] = quad_energy_next[q] + (member_mask[4 * q + m] ? 12'(attributes_s3[4 * q + m][9:0]) : 12'd0);
        quad_count_next[q] = quad_count_next[q] + 3'(member_mask[4 * q + m]);
      end
    end
  end

  // Take the seed's eta and phi, and whether it heads a cluster
  always_comb begin
    seed_next = '0;
    found_next = 1'b0;
    for (int k = 0; k < MAX_NODES; k++) begin
      if (mask_index == 6'(k)) begin
        seed_next = attributes_s3[k][21:10];
        found_next = member_mask[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      quad_valid <= 1'b0;
    end else begin
      quad_valid <= mask_valid;
    end
  end

  always_ff @(posedge clk) begin
    quad_energy <= quad_energy_next;
    quad_count <= quad_count_next;
    quad_seed <= seed_next;
    quad_found <= found_next;
    quad_index <= mask_index;
  end

  // Add the fours in sixteens
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      part_energy_next[p] = '0;
      part_count_next[p] = '0;
      for (int q = 0; q < 4; q++) begin
        part_energy_next[p] = part_energy_next[p] + 14'(quad_energy[4 * p + q]);
        part_count_next[p] = part_count_next[p] + 5'(quad_count[4 * p + q]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= quad_valid;
    end
  end

  always_ff @(posedge clk) begin
    part_energy <= part_energy_next;
    part_count <= part_count_next;
    part_seed <= quad_seed;
    part_found <= quad_found;
    part_index <= quad_index;
  end

  // Sum the sixteens and saturate the energy
  always_comb begin
    energy_total = '0;
    member_total = '0;
    for (int p = 0; p < PARTS; p++) begin
      energy_total = energy_total + 16'(part_energy[p]);
      member_total = member_total + 6'(part_count[p]);
    end
  end

  assign energy = (energy_total > 16'd4095) ? 12'd4095 : energy_total[11:0];

  // Zero a word that heads no cluster, so that no stale attribute is sent
  assign word_next = part_found ? {2'b00, member_total, part_seed, energy} : 32'd0;

  // Decode the buffer word to write
  always_comb begin
    for (int k = 0; k < MAX_NODES; k++) begin
      buffer_write[k] = part_valid && (part_index == 6'(k));
    end
  end

  // Write one buffer word behind its own clock gate. The members of word k are nodes k to 47, so
  // its count and energy keep only the bits that 48 - k members can set, and bits 31:30 are 0.
  for (genvar k = 0; k < MAX_NODES; k++) begin : g_buffer
    localparam int COUNT_BITS = count_bits(MAX_NODES - k);
    localparam int ENERGY_BITS = count_bits(((MAX_NODES - k) * 1023 < 4095) ? (MAX_NODES - k) * 1023 : 4095);

    logic [ENERGY_BITS-1:0] entry_energy;
    logic [11:0]            entry_seed;
    logic [COUNT_BITS-1:0]  entry_count;

    clock_gate u_buffer_gate (
      .clock       (clk),
      .enable      (buffer_write[k]),
      .scan_enable (scan_en),
      .gated_clock (buffer_clock[k])
    );

    always_ff @(posedge buffer_clock[k]) begin
      entry_energy <= word_next[ENERGY_BITS-1:0];
      entry_seed <= word_next[23:12];
      entry_count <= word_next[24 +: COUNT_BITS];
    end

    assign output_buffer[k] = {2'b00, 6'(entry_count), entry_seed, 12'(entry_energy)};
  end

  // Stream words 0 to 47 from the output start
  assign reading = output_start || streaming;
  assign read_word = output_start ? 6'd0 : read_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      streaming <= 1'b0;
      read_index <= 6'd0;
      cluster_valid <= 1'b0;
      cluster_first <= 1'b0;
    end else begin
      if (output_start) begin
        streaming <= 1'b1;
        read_index <= 6'd1;
      end else if (streaming) begin
        streaming <= (read_index != 6'(MAX_NODES - 1));
        read_index <= (read_index == 6'(MAX_NODES - 1)) ? 6'd0 : read_index + 6'd1;
      end
      cluster_valid <= reading;
      cluster_first <= output_start;
    end
  end

  // Read one buffer word into the output register
  always_comb begin
    read_data = '0;
    for (int k = 0; k < MAX_NODES; k++) begin
      if (read_word == 6'(k)) begin
        read_data = output_buffer[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    cluster_data <= reading ? {output_start && edges_dropped, read_data[30:0]} : 32'd0;
  end

  // Check that the previous event's word is read before it is written again
  // The previous event's word w is read in cycle w - 3 of this slot and the new one written at the end of cycle w + 4, so the stream may start up to seven cycles late.
  for (genvar k = 1; k < MAX_NODES; k++) begin : g_order_check
    assert property (@(posedge clk) disable iff (reset !== 1'b0) !(buffer_write[k] && reading && (read_word < 6'(k))));
  end

endmodule
