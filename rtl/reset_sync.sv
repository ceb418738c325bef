// Reset synchronizer
module reset_sync (
  input  logic clock,
  input  logic reset_n,
  output logic reset
);

  logic released;

  // The raw pin is the data of both flops, because the scan flops have no asynchronous reset.
  // Reset therefore asserts and releases two clock edges after the pin.
  cdc_sync u_sync (
    .clock    (clock),
    .data_in  (reset_n),
    .data_out (released)
  );

  assign reset = !released;

endmodule
