// Layer-1 requantization
module engine_quantize (
  input  logic [19:0] sum,
  input  logic [15:0] shift_select,
  input  logic [18:7] overflow_mask,
  output logic [6:0]  hidden
);

  logic        negative;
  logic        overflow;
  logic [6:0]  shifted;

  // The rounding constant is already in the sum, and bits at or above shift + 7 mark an overflow.
  assign negative = sum[19];
  assign overflow = |(sum[18:7] & overflow_mask);

  // Select the seven bits at the shift, which is one-hot
  always_comb begin
    shifted = '0;
    for (int shift = 0; shift < 16; shift++) begin
      shifted = shifted | ({7{shift_select[shift]}} & 7'(sum >> shift));
    end
  end

  // Saturate, then apply the ReLU
  assign hidden = negative ? 7'd0 : (overflow ? 7'd127 : shifted);

endmodule
