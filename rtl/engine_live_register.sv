// Register of the bits that can change
module engine_live_register #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] LIVE = '1,
  parameter logic [WIDTH-1:0] FIXED = '0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Leave out the bits that never change, giving them their fixed value
  for (genvar position = 0; position < WIDTH; position++) begin : g_bit
    if (LIVE[position]) begin : g_live
      logic value;

      always_ff @(posedge clk) begin
        value <= data_in[position];
      end

      assign data_out[position] = value;
    end else begin : g_fixed
      assign data_out[position] = FIXED[position];
    end
  end

endmodule
