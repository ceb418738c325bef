// Early layer-1 partial sum of one hidden unit
module engine_hidden_partial #(
  parameter int LEVELS = 4
) (
  input  logic              clk,
  input  logic [6:0]        energy_i,
  input  logic [6:0]        energy_j,
  input  logic [3:0]        time_difference,
  input  logic [2:0]        shape_minimum,
  input  logic [7:0]        weight_eta,
  input  logic [7:0]        weight_phi,
  input  logic [7:0]        weight_energy_i,
  input  logic [7:0]        weight_energy_j,
  input  logic [7:0]        weight_time,
  input  logic [7:0]        weight_shape,
  input  logic [7:0]        bias,
  input  logic [14:0]       round_row,
  output logic [24:0][16:0] partial_rows,
  output logic [19:0]       offset
);

  // The shape rows come last, after the compare of the two shape codes, so they join the rows at the
  // second level.
  localparam int EARLY_ROWS = 22;
  localparam int LATE_ROWS = 3;
  localparam int ROWS = EARLY_ROWS + LATE_ROWS;
  localparam int WIDTH = 17;

  // Every signed row r is stored as the unsigned r + 128 (sign bit inverted), so that no row needs
  // sign extension. The sum of the rows plus offset is the partial sum exactly. The two sparse rows
  // of odd weight bits are the ones that complete the negative radix-4 digits of the eta and phi
  // products, which are summed in the next stage.
  localparam int ENERGY_OFFSET = -128 * 127;
  localparam int TIME_OFFSET = -128 * 7 + (-128 + 1) * 8;
  localparam int SHAPE_OFFSET = -128 * 7;
  localparam int BIAS_OFFSET = -128;

  assign offset = 20'(2 * ENERGY_OFFSET + TIME_OFFSET + SHAPE_OFFSET + BIAS_OFFSET);

  // Place of each row: E_T rows 0 to 13, time rows 14 to 17, bias, rounding, digit rows, shape rows
  function automatic int row_shift(int row);
    if (row < 14) begin
      return row % 7;
    end
    if (row < 18) begin
      return row - 14;
    end
    if (row >= EARLY_ROWS) begin
      return row - EARLY_ROWS;
    end
    return 0;
  endfunction

  function automatic logic [WIDTH-1:0] row_mask(int row);
    if (row == 19) begin
      return WIDTH'(15'h7fff);
    end
    if (row == 20 || row == 21) begin
      return WIDTH'(7'h55);
    end
    return WIDTH'(8'hff) << row_shift(row);
  endfunction

  // Rows that enter each level
  function automatic int rows_into(int level);
    int count;
    count = EARLY_ROWS;
    for (int step = 0; step < level; step++) begin
      count = (count / 3) * 2 + count % 3;
      if (step == 0) begin
        count = count + LATE_ROWS;
      end
    end
    return count;
  endfunction

  // Bits of each row that can be 1, after the carry-save levels
  function automatic logic [ROWS-1:0][WIDTH-1:0] live_bits(int levels);
    logic [ROWS-1:0][WIDTH-1:0] masks;
    logic [ROWS-1:0][WIDTH-1:0] next;
    int                         count;
    int                         groups;
    masks = '0;
    for (int row = 0; row < EARLY_ROWS; row++) begin
      masks[row] = row_mask(row);
    end
    count = EARLY_ROWS;
    for (int level = 0; level < levels; level++) begin
      next = '0;
      groups = count / 3;
      for (int group = 0; group < groups; group++) begin
        next[2 * group] = masks[3 * group] | masks[3 * group + 1] | masks[3 * group + 2];
        next[2 * group + 1] = ((masks[3 * group] & masks[3 * group + 1]) | (masks[3 * group] & masks[3 * group + 2]) | (masks[3 * group + 1] & masks[3 * group + 2])) << 1;
      end
      for (int rest = 0; rest < count % 3; rest++) begin
        next[2 * groups + rest] = masks[3 * groups + rest];
      end
      count = 2 * groups + count % 3;
      if (level == 0) begin
        for (int late = 0; late < LATE_ROWS; late++) begin
          next[count + late] = row_mask(EARLY_ROWS + late);
        end
        count = count + LATE_ROWS;
      end
      masks = next;
    end
    return masks;
  endfunction

  localparam logic [ROWS-1:0][WIDTH-1:0] LIVE = live_bits(LEVELS);

  logic [EARLY_ROWS-1:0][WIDTH-1:0] early_rows;
  logic [LATE_ROWS-1:0][WIDTH-1:0]  late_rows;
  logic [ROWS-1:0][WIDTH-1:0]       reduced_rows;

  // E_T products, seven rows each
  for (genvar k = 0; k < 7; k++) begin : g_energy
    assign early_rows[k] = WIDTH'({~(energy_i[k] & weight_energy_i[7]), {7{energy_i[k]}} & weight_energy_i[6:0]}) << row_shift(k);
    assign early_rows[7 + k] = WIDTH'({~(energy_j[k] & weight_energy_j[7]), {7{energy_j[k]}} & weight_energy_j[6:0]}) << row_shift(7 + k);
  end

  // time product, with the sign row subtracted as its complement plus one
  for (genvar k = 0; k < 3; k++) begin : g_time
    assign early_rows[14 + k] = WIDTH'({~(time_difference[k] & weight_time[7]), {7{time_difference[k]}} & weight_time[6:0]}) << row_shift(14 + k);
  end
  assign early_rows[17] = WIDTH'({time_difference[3] & weight_time[7], ~({7{time_difference[3]}} & weight_time[6:0])}) << row_shift(17);

  // bias, rounding constant and the ones of negative digits
  assign early_rows[18] = WIDTH'({~bias[7], bias[6:0]});
  assign early_rows[19] = WIDTH'(round_row);
  assign early_rows[20] = WIDTH'({weight_eta[7], 1'b0, weight_eta[5], 1'b0, weight_eta[3], 1'b0, weight_eta[1]});
  assign early_rows[21] = WIDTH'({weight_phi[7], 1'b0, weight_phi[5], 1'b0, weight_phi[3], 1'b0, weight_phi[1]});

  // shape product
  for (genvar k = 0; k < 3; k++) begin : g_shape
    assign late_rows[k] = WIDTH'({~(shape_minimum[k] & weight_shape[7]), {7{shape_minimum[k]}} & weight_shape[6:0]}) << row_shift(EARLY_ROWS + k);
  end

  // carry-save levels
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_into(level);
    localparam int REDUCED = (COUNT / 3) * 2 + COUNT % 3;

    logic [COUNT-1:0][WIDTH-1:0]   rows_in;
    logic [REDUCED-1:0][WIDTH-1:0] rows_out;

    if (level == 0) begin : g_first
      assign rows_in = early_rows;
    end else if (level == 1) begin : g_second
      assign rows_in = {late_rows, g_level[0].rows_out};
    end else begin : g_next
      assign rows_in = g_level[level - 1].rows_out;
    end

    engine_carry_save #(
      .ROWS  (COUNT),
      .WIDTH (WIDTH)
    ) u_level (
      .rows_in  (rows_in),
      .rows_out (rows_out)
    );
  end

  if (LEVELS == 1) begin : g_single
    assign reduced_rows = (ROWS * WIDTH)'({late_rows, g_level[0].rows_out});
  end else begin : g_several
    assign reduced_rows = (ROWS * WIDTH)'(g_level[LEVELS - 1].rows_out);
  end

  // Register only the bits that can be 1
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    for (genvar position = 0; position < WIDTH; position++) begin : g_bit
      if (LIVE[row][position]) begin : g_live
        logic value;

        always_ff @(posedge clk) begin
          value <= reduced_rows[row][position];
        end

        assign partial_rows[row][position] = value;
      end else begin : g_zero
        assign partial_rows[row][position] = 1'b0;
      end
    end
  end

endmodule
