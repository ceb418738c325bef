// Carry-save levels of a row array
module engine_carry_save_tree #(
  parameter int                          ROWS = 3,
  parameter int                          WIDTH = 16,
  parameter int                          LEVELS = 1,
  parameter bit                          REGISTERED = 1'b0,
  parameter logic [ROWS-1:0][WIDTH-1:0]  LIVE_IN = '1,
  parameter logic [ROWS-1:0][WIDTH-1:0]  ONES_IN = '0
) (
  input  logic                        clk,
  input  logic [ROWS-1:0][WIDTH-1:0]  rows_in,
  output logic [ROWS-1:0][WIDTH-1:0]  rows_out
);

  // Rows that enter each level
  function automatic int rows_into(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  // Bits of each row that can be 1, or can be 0, after the levels, the unused rows being 0. A sum
  // bit is fixed only where its three inputs are, and a carry bit where two of them agree.
  function automatic logic [1:0][ROWS-1:0][WIDTH-1:0] possible_bits(int levels);
    logic [ROWS-1:0][WIDTH-1:0] ones;
    logic [ROWS-1:0][WIDTH-1:0] zeros;
    logic [ROWS-1:0][WIDTH-1:0] next_ones;
    logic [ROWS-1:0][WIDTH-1:0] next_zeros;
    logic [WIDTH-1:0]           free;
    logic [WIDTH-1:0]           parity;
    int                         count;
    int                         groups;
    ones = LIVE_IN;
    zeros = ~ONES_IN;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      next_ones = '0;
      next_zeros = '1;
      groups = count / 3;
      for (int group = 0; group < groups; group++) begin
        free = '0;
        parity = '0;
        for (int row = 3 * group; row < 3 * group + 3; row++) begin
          free = free | (ones[row] & zeros[row]);
          parity = parity ^ (ones[row] & ~zeros[row]);
        end
        next_ones[2 * group] = free | parity;
        next_zeros[2 * group] = free | ~parity;
        next_ones[2 * group + 1] = ((ones[3 * group] & ones[3 * group + 1]) | (ones[3 * group] & ones[3 * group + 2]) | (ones[3 * group + 1] & ones[3 * group + 2])) << 1;
        next_zeros[2 * group + 1] = (((zeros[3 * group] & zeros[3 * group + 1]) | (zeros[3 * group] & zeros[3 * group + 2]) | (zeros[3 * group + 1] & zeros[3 * group + 2])) << 1) | WIDTH'(1);
      end
      for (int rest = 0; rest < count % 3; rest++) begin
        next_ones[2 * groups + rest] = ones[3 * groups + rest];
        next_zeros[2 * groups + rest] = zeros[3 * groups + rest];
      end
      ones = next_ones;
      zeros = next_zeros;
      count = 2 * groups + count % 3;
    end
    return {ones, zeros};
  endfunction

  localparam logic [1:0][ROWS-1:0][WIDTH-1:0] POSSIBLE = possible_bits(LEVELS);
  localparam logic [ROWS-1:0][WIDTH-1:0] LIVE = POSSIBLE[1] & POSSIBLE[0];
  localparam logic [ROWS-1:0][WIDTH-1:0] FIXED = POSSIBLE[1] & ~POSSIBLE[0];

  logic [ROWS-1:0][WIDTH-1:0] reduced_rows;

  // Alternate the polarity from level to level, starting true
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_into(level);
    localparam int NEXT = rows_into(level + 1);

    logic [COUNT-1:0][WIDTH-1:0] level_in;
    logic [NEXT-1:0][WIDTH-1:0]  level_out;

    if (level == 0) begin : g_first
      assign level_in = rows_in;
    end else begin : g_next
      assign level_in = g_level[level - 1].level_out;
    end

    engine_carry_save #(
      .ROWS         (COUNT),
      .WIDTH        (WIDTH),
      .COMPLEMENTED (level % 2 == 1)
    ) u_level (
      .rows_in  (level_in),
      .rows_out (level_out)
    );
  end

  // Restore the true polarity after an odd number of levels
  if (LEVELS == 0) begin : g_none
    assign reduced_rows = rows_in;
  end else if (LEVELS % 2 == 1) begin : g_odd
    assign reduced_rows = (ROWS * WIDTH)'(~g_level[LEVELS - 1].level_out);
  end else begin : g_even
    assign reduced_rows = (ROWS * WIDTH)'(g_level[LEVELS - 1].level_out);
  end

  if (REGISTERED) begin : g_registered
    engine_live_register #(
      .WIDTH (ROWS * WIDTH),
      .LIVE  (LIVE),
      .FIXED (FIXED)
    ) u_rows (
      .clk      (clk),
      .data_in  (reduced_rows),
      .data_out (rows_out)
    );
  end else begin : g_direct
    assign rows_out = reduced_rows;
  end

endmodule
