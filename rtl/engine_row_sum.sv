// Sum of the remaining carry-save rows
module engine_row_sum #(
  parameter int ROWS = 17,
  parameter int WIDTH = 20,
  parameter int EARLY_LEVELS = 4,
  parameter int LOW_BITS = 0
) (
  input  logic                       clk,
  input  logic [ROWS-1:0][WIDTH-1:0] partial_rows,
  output logic [WIDTH-1:0]           sum
);

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  // Carry-save levels that leave two rows
  function automatic int levels_to_two(int count);
    int levels;
    levels = 0;
    while (count > 2) begin
      count = (count / 3) * 2 + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int COUNT = rows_after(EARLY_LEVELS);

  if (LOW_BITS == 0) begin : g_whole
    // Add the rows left by the early levels in one tree
    always_comb begin
      sum = '0;
      for (int row = 0; row < COUNT; row++) begin
        sum = sum + partial_rows[row];
      end
    end
  end else begin : g_split
    localparam int HIGH_BITS = WIDTH - LOW_BITS;

    logic [COUNT-1:0][WIDTH-1:0] remaining_rows;
    logic [COUNT-1:0][WIDTH-1:0] reduced_rows;
    logic [LOW_BITS:0]           low_total;
    logic [LOW_BITS-1:0]         low_sum;
    logic                        low_carry;
    logic [1:0][HIGH_BITS-1:0]   high_rows;

    assign remaining_rows = partial_rows[COUNT-1:0];

    // Reduce the rows to two
    engine_carry_save_tree #(
      .ROWS   (COUNT),
      .WIDTH  (WIDTH),
      .LEVELS (levels_to_two(COUNT))
    ) u_tree (
      .clk      (clk),
      .rows_in  (remaining_rows),
      .rows_out (reduced_rows)
    );

    // Add the low bits, and hold their sum and carry with the high bits of both rows
    assign low_total = (LOW_BITS + 1)'(reduced_rows[0][LOW_BITS-1:0]) + (LOW_BITS + 1)'(reduced_rows[1][LOW_BITS-1:0]);

    always_ff @(posedge clk) begin
      low_sum <= low_total[LOW_BITS-1:0];
      low_carry <= low_total[LOW_BITS];
      high_rows[0] <= reduced_rows[0][WIDTH-1:LOW_BITS];
      high_rows[1] <= reduced_rows[1][WIDTH-1:LOW_BITS];
    end

    // Add the high bits and the carry in the next stage
    assign sum = {high_rows[0] + high_rows[1] + HIGH_BITS'(low_carry), low_sum};
  end

endmodule
