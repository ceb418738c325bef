// Layer-1 sum of one hidden unit
module engine_hidden_sum #(
  parameter int EARLY_LEVELS = 4
) (
  input  logic              clk,
  input  logic [17:0][19:0] partial_rows,
  output logic [19:0]       sum
);

  localparam int ROWS = 18;
  localparam int WIDTH = 20;

  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int levels_to_two(int count);
    int levels;
    levels = 0;
    for (int rows = count; rows > 2; rows = (rows / 3) * 2 + rows % 3) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int COUNT = rows_after(EARLY_LEVELS);

  logic [COUNT-1:0][WIDTH-1:0] reduced_rows;

  // Reduce the rows of the early levels to two
  engine_carry_save_tree #(
    .ROWS   (COUNT),
    .WIDTH  (WIDTH),
    .LEVELS (levels_to_two(COUNT))
  ) u_tree (
    .clk      (clk),
    .rows_in  (partial_rows[COUNT-1:0]),
    .rows_out (reduced_rows)
  );

  assign sum = reduced_rows[0] + reduced_rows[1];

endmodule
