// Sum of the remaining carry-save rows
module engine_row_sum #(
  parameter int ROWS = 17,
  parameter int WIDTH = 20,
  parameter int EARLY_LEVELS = 4
) (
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

  localparam int COUNT = rows_after(EARLY_LEVELS);

  // Add the rows left by the early levels in one tree
  always_comb begin
    sum = '0;
    for (int row = 0; row < COUNT; row++) begin
      sum = sum + partial_rows[row];
    end
  end

endmodule
