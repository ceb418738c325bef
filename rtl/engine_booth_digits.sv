// Radix-4 digits of a weight
module engine_weight_digits (
  input  logic [7:0] weight,
  output logic [3:0] one,
  output logic [3:0] two,
  output logic [3:0] negative
);

  logic [8:0] extended;

  assign extended = {weight, 1'b0};

  // Recode each bit triple into a digit of -2 to 2
  for (genvar k = 0; k < 4; k++) begin : g_digit
    assign one[k] = extended[2 * k + 1] ^ extended[2 * k];
    assign two[k] = (extended[2 * k + 2] & ~extended[2 * k + 1] & ~extended[2 * k]) | (~extended[2 * k + 2] & extended[2 * k + 1] & extended[2 * k]);
    assign negative[k] = extended[2 * k + 2];
  end

endmodule
