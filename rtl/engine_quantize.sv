// Layer-1 requantization
module engine_quantize (
  input  logic [19:0]     sum,
  input  logic [1:0][3:0] coarse_select,
  input  logic [3:0]      fine_select,
  input  logic [18:7]     overflow_mask,
  output logic [6:0]      hidden
);

  logic       negative;
  logic       overflow;
  logic [9:0] coarse;
  logic [6:0] shifted;

  // The rounding constant is already in the sum, and bits at or above shift + 7 mark an overflow.
  assign negative = sum[19];
  assign overflow = |(sum[18:7] & overflow_mask);

  // Shift by four times the upper two bits of the shift, then by the lower two, each select
  // one-hot. Each copy of the coarse select drives half of the coarse bits.
  always_comb begin
    coarse = '0;
    for (int step = 0; step < 4; step++) begin
      coarse[4:0] = coarse[4:0] | ({5{coarse_select[0][step]}} & 5'(sum >> (4 * step)));
      coarse[9:5] = coarse[9:5] | ({5{coarse_select[1][step]}} & 5'(sum >> (4 * step + 5)));
    end
  end

  always_comb begin
    shifted = '0;
    for (int step = 0; step < 4; step++) begin
      shifted = shifted | ({7{fine_select[step]}} & 7'(coarse >> step));
    end
  end

  // Saturate, then apply the ReLU
  assign hidden = negative ? 7'd0 : (overflow ? 7'd127 : shifted);

endmodule
