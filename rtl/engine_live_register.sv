// Register of the bits that can be 1
module engine_live_register #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] LIVE = '1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Leave out the bits that are always 0
  for (genvar position = 0; position < WIDTH; position++) begin : g_bit
    if (LIVE[position]) begin : g_live
      logic value;

      always_ff @(posedge clk) begin
        value <= data_in[position];
      end

      assign data_out[position] = value;
    end else begin : g_zero
      assign data_out[position] = 1'b0;
    end
  end

endmodule
