// Layer-1 requantization
module engine_quantize (
  input  logic [19:0] sum,
  input  logic [3:0]  shift,
  input  logic [18:7] overflow_mask,
  output logic [6:0]  hidden
);

  logic        negative;
  logic        overflow;
  logic [19:0] shifted;

  // The rounding constant is already in the sum, and bits at or above shift + 7 mark an overflow.
  assign negative = sum[19];
  assign overflow = |(sum[18:7] & overflow_mask);
  assign shifted = sum >> shift;

  // Saturate, then apply the ReLU
  assign hidden = negative ? 7'd0 : (overflow ? 7'd127 : shifted[6:0]);

endmodule
