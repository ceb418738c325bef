// Layer-2 partial sum of one pair
module engine_output_partial #(
  parameter int LEVELS = 3
) (
  input  logic              clk,
  input  logic [3:0][6:0]   hidden,
  input  logic [3:0][7:0]   weights,
  input  logic [23:0]       constant_row,
  output logic [16:0][23:0] partial_rows,
  output logic [23:0]       offset
);

  localparam int ROWS = 17;
  localparam int WIDTH = 24;

  // A digit row d x hidden is stored as the unsigned nine-bit value d x hidden + 256 - negative. The
  // negative bits depend on the weights alone and reach the sum through the constant row.
  assign offset = 24'(-256 * 85 * 4);

  // Bits of each row that can be 1, after the carry-save levels
  function automatic logic [ROWS-1:0][WIDTH-1:0] live_bits(int levels);
    logic [ROWS-1:0][WIDTH-1:0] masks;
    logic [ROWS-1:0][WIDTH-1:0] next;
    int                         count;
    int                         groups;
    for (int row = 0; row < ROWS - 1; row++) begin
      masks[row] = WIDTH'(9'h1ff) << (2 * (row % 4));
    end
    masks[ROWS-1] = {WIDTH{1'b1}};
    count = ROWS;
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
      masks = next;
      count = 2 * groups + count % 3;
    end
    return masks;
  endfunction

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  localparam logic [ROWS-1:0][WIDTH-1:0] LIVE = live_bits(LEVELS);

  logic [ROWS-1:0][WIDTH-1:0] initial_rows;
  logic [ROWS-1:0][WIDTH-1:0] reduced_rows;

  // Recode the weights into radix-4 digits, one row each
  for (genvar h = 0; h < 4; h++) begin : g_hidden
    logic [3:0] one;
    logic [3:0] two;
    logic [3:0] negative;

    engine_weight_digits u_digits (
      .weight   (weights[h]),
      .one      (one),
      .two      (two),
      .negative (negative)
    );

    for (genvar k = 0; k < 4; k++) begin : g_digit
      logic [7:0] magnitude;

      // Select the multiple and complement it for a negative digit
      assign magnitude = two[k] ? {hidden[h], 1'b0} : (one[k] ? {1'b0, hidden[h]} : 8'd0);
      assign initial_rows[4 * h + k] = WIDTH'({~negative[k], magnitude ^ {8{negative[k]}}}) << (2 * k);
    end
  end

  assign initial_rows[ROWS-1] = constant_row;

  // carry-save levels
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int NEXT = rows_after(level + 1);

    logic [COUNT-1:0][WIDTH-1:0] rows_in;
    logic [NEXT-1:0][WIDTH-1:0]  rows_out;

    if (level == 0) begin : g_first
      assign rows_in = initial_rows;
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

  assign reduced_rows = (ROWS * WIDTH)'(g_level[LEVELS - 1].rows_out);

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
