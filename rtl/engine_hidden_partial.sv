// Early layer-1 partial sum of one hidden unit
module engine_hidden_partial #(
  parameter int LEVELS = 4
) (
  input  logic              clk,
  input  logic [15:0][4:0]  digits,
  input  logic [5:0][7:0]   weights,
  input  logic [5:0][9:0]   triples,
  input  logic [15:0]       bias_row,
  output logic [16:0][19:0] partial_rows,
  output logic [19:0]       offset
);

  localparam int DIGITS = 16;
  localparam int ROWS = 17;
  localparam int WIDTH = 20;
  localparam int BIAS_ROW = 16;

  // Digits 0-2 eta, 3-5 phi, 6-8 E_T of i, 9-11 E_T of j, 12-13 time, 14-15 shape
  localparam int FEATURE[DIGITS] = '{0, 0, 0, 1, 1, 1, 2, 2, 2, 3, 3, 3, 4, 4, 5, 5};
  localparam int PLACE[DIGITS] = '{0, 2, 4, 0, 2, 4, 0, 3, 6, 0, 3, 6, 0, 2, 0, 2};

  // The one of each negative digit goes into a free low bit of a row that starts above it
  localparam int CARRY_DIGIT[DIGITS] = '{1, 2, 8, 4, 5, 11, 7, 8, -1, 10, 11, -1, 13, 7, -1, -1};
  localparam int CARRY_BIT[DIGITS] = '{0, 2, 4, 0, 2, 4, 0, 3, 0, 0, 3, 0, 0, 2, 0, 0};

  // Rows in the order of the carry-save groups, rows of like span together
  localparam int ORDER[ROWS] = '{0, 3, 6, 9, 12, 14, 1, 4, 13, 15, 7, 10, 2, 5, BIAS_ROW, 8, 11};

  // Every digit row is its signed value plus 512 and the bias row is the bias plus 128
  function automatic logic [WIDTH-1:0] total_offset();
    logic [WIDTH-1:0] total;
    total = -WIDTH'(128);
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (WIDTH'(512) << PLACE[digit]);
    end
    return total;
  endfunction

  // The bias row is the offset plus a rounding constant below 2^14 plus a bias below 256. The
  // offset's low bits leave room for both, so the row's top bits are always those of the offset.
  localparam logic [WIDTH-1:0] OFFSET = total_offset();
  localparam int BIAS_BITS = 16;
  localparam logic [WIDTH-1:0] BIAS_FREE = {{(WIDTH - BIAS_BITS){1'b0}}, {BIAS_BITS{1'b1}}};
  localparam logic [WIDTH-1:0] BIAS_FIXED = OFFSET & ~BIAS_FREE;

  assign offset = OFFSET;

  // Bits that can be 1 in each source row, in digit order
  function automatic logic [WIDTH-1:0] source_mask(int source);
    logic [WIDTH-1:0] mask;
    if (source == BIAS_ROW) begin
      return BIAS_FREE | BIAS_FIXED;
    end
    mask = WIDTH'(10'h3ff) << PLACE[source];
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (CARRY_DIGIT[digit] == source) begin
        mask[CARRY_BIT[digit]] = 1'b1;
      end
    end
    return mask;
  endfunction

  function automatic logic [ROWS-1:0][WIDTH-1:0] initial_masks();
    logic [ROWS-1:0][WIDTH-1:0] masks;
    for (int row = 0; row < ROWS; row++) begin
      masks[row] = source_mask(ORDER[row]);
    end
    return masks;
  endfunction

  // Bits that are always 1: the top bits of the bias row
  function automatic logic [ROWS-1:0][WIDTH-1:0] initial_ones();
    logic [ROWS-1:0][WIDTH-1:0] ones;
    for (int row = 0; row < ROWS; row++) begin
      ones[row] = (ORDER[row] == BIAS_ROW) ? BIAS_FIXED : '0;
    end
    return ones;
  endfunction

  // digit rows
  logic [DIGITS-1:0][9:0]      multiples;
  logic [DIGITS-1:0][WIDTH-1:0] digit_rows;
  logic [ROWS-1:0][WIDTH-1:0]   source_rows;
  logic [ROWS-1:0][WIDTH-1:0]   initial_rows;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    engine_multiple u_multiple (
      .digit  (digits[digit]),
      .weight (weights[FEATURE[digit]]),
      .triple (triples[FEATURE[digit]]),
      .row    (multiples[digit])
    );
  end

  // Place each multiple and the ones of the negative digits
  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      digit_rows[digit] = WIDTH'(multiples[digit]) << PLACE[digit];
    end
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (CARRY_DIGIT[digit] >= 0) begin
        digit_rows[CARRY_DIGIT[digit]][CARRY_BIT[digit]] = digits[digit][4];
      end
    end
  end

  // bias row, which holds the layer-1 constant as well
  assign source_rows[DIGITS-1:0] = digit_rows;
  assign source_rows[BIAS_ROW] = BIAS_FIXED | WIDTH'(bias_row);

  for (genvar row = 0; row < ROWS; row++) begin : g_order
    assign initial_rows[row] = source_rows[ORDER[row]];
  end

  // carry-save levels and registers
  engine_carry_save_tree #(
    .ROWS       (ROWS),
    .WIDTH      (WIDTH),
    .LEVELS     (LEVELS),
    .REGISTERED (1'b1),
    .LIVE_IN    (initial_masks()),
    .ONES_IN    (initial_ones())
  ) u_tree (
    .clk      (clk),
    .rows_in  (initial_rows),
    .rows_out (partial_rows)
  );

endmodule
