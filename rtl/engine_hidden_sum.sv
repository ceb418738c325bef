// Layer-1 sum of one hidden unit
module engine_hidden_sum #(
  parameter int EARLY_LEVELS = 4
) (
  input  logic [16:0][19:0] partial_rows,
  output logic [19:0]       sum
);

  localparam int ROWS = 17;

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
