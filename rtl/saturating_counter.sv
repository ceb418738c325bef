// Saturating counter
module saturating_counter #(
  parameter int WIDTH = 16,
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clock,
  input  logic                  reset,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [WIDTH-1:0]      count
);

  logic [WIDTH:0] sum;

  assign sum = {1'b0, count} + (WIDTH + 1)'(step);

  // add the step and hold at all ones
  always_ff @(posedge clock) begin
    if (reset) begin
      count <= '0;
    end else if (sum[WIDTH]) begin
      count <= '1;
    end else begin
      count <= sum[WIDTH-1:0];
    end
  end

endmodule
