// Layer-2 partial sum of one pair
module engine_output_partial #(
  parameter int LEVELS = 2
) (
  input  logic                   clk,
  input  logic [3:0][2:0][4:0]   digits,
  input  logic [3:0][7:0]        weights,
  input  logic [3:0][9:0]        triples,
  input  logic [23:0]            constant_row,
  output logic [12:0][23:0]      partial_rows,
  output logic [23:0]            offset
);

  localparam int ROWS = 13;
  localparam int WIDTH = 24;

  // Every digit row is its signed value plus 512. Row 4k + h holds digit k of hidden unit h.
  assign offset = -WIDTH'(512 * 4 * (1 + 8 + 64));

  // Bits that can be 1 in each row. The one of a negative digit goes into a free low bit of the
  // next digit row of the same hidden unit, which starts three bits higher.
  function automatic logic [WIDTH-1:0] source_mask(int row);
    if (row == ROWS - 1) begin
      return {WIDTH{1'b1}};
    end
    if (row / 4 == 0) begin
      return WIDTH'(10'h3ff);
    end
    if (row / 4 == 1) begin
      return WIDTH'(13'h1ff9);
    end
    return WIDTH'(16'hffc8);
  endfunction

  function automatic logic [ROWS-1:0][WIDTH-1:0] initial_masks();
    logic [ROWS-1:0][WIDTH-1:0] masks;
    for (int row = 0; row < ROWS; row++) begin
      masks[row] = source_mask(row);
    end
    return masks;
  endfunction

  logic [ROWS-1:0][WIDTH-1:0] initial_rows;

  // Three digit rows of each hidden unit, at 1, 8 and 64
  for (genvar h = 0; h < 4; h++) begin : g_hidden
    logic [2:0][9:0] multiples;

    for (genvar k = 0; k < 3; k++) begin : g_digit
      engine_multiple u_multiple (
        .digit  (digits[h][k]),
        .weight (weights[h]),
        .triple (triples[h]),
        .row    (multiples[k])
      );
    end

    assign initial_rows[h] = WIDTH'(multiples[0]);
    assign initial_rows[4 + h] = (WIDTH'(multiples[1]) << 3) | WIDTH'(digits[h][0][4]);
    assign initial_rows[8 + h] = (WIDTH'(multiples[2]) << 6) | (WIDTH'(digits[h][1][4]) << 3);
  end

  assign initial_rows[ROWS-1] = constant_row;

  // carry-save levels and registers
  engine_carry_save_tree #(
    .ROWS       (ROWS),
    .WIDTH      (WIDTH),
    .LEVELS     (LEVELS),
    .REGISTERED (1'b1),
    .LIVE_IN    (initial_masks())
  ) u_tree (
    .clk      (clk),
    .rows_in  (initial_rows),
    .rows_out (partial_rows)
  );

endmodule
