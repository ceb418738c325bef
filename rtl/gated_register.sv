// Register behind a clock gate
module gated_register #(
  parameter int WIDTH = 32
) (
  input  logic             clock,
  input  logic             scan_enable,
  input  logic             enable,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] value
);

  logic gated_clock;

  clock_gate u_gate (
    .clock       (clock),
    .enable      (enable),
    .scan_enable (scan_enable),
    .gated_clock (gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    value <= data;
  end

endmodule
