// Layer-1 sum of one hidden unit
module engine_hidden_sum (
  input  logic [24:0][16:0] partial_rows,
  input  logic [19:0]       partial_offset,
  input  logic [6:0]        eta_difference,
  input  logic [6:0]        phi_difference,
  input  logic [3:0]        eta_one,
  input  logic [3:0]        eta_two,
  input  logic [3:0]        eta_negative,
  input  logic [3:0]        phi_one,
  input  logic [3:0]        phi_two,
  input  logic [3:0]        phi_negative,
  output logic [19:0]       sum
);

  // A digit row d x feature is stored as the unsigned eight-bit value d x feature + 128 - negative.
  // The negative bits are already among the partial rows.
  localparam int DIGIT_OFFSET = -128 * 85 * 2;

  logic [3:0][19:0] eta_rows;
  logic [3:0][19:0] phi_rows;

  for (genvar k = 0; k < 4; k++) begin : g_digit
    logic [7:0] eta_multiple;
    logic [7:0] phi_multiple;
    logic [7:0] eta_signed;
    logic [7:0] phi_signed;

    // Select the multiple and complement it for a negative digit
    assign eta_multiple = eta_two[k] ? {eta_difference, 1'b0} : (eta_one[k] ? {eta_difference[6], eta_difference} : 8'd0);
    assign phi_multiple = phi_two[k] ? {phi_difference, 1'b0} : (phi_one[k] ? {phi_difference[6], phi_difference} : 8'd0);
    assign eta_signed = eta_multiple ^ {8{eta_negative[k]}};
    assign phi_signed = phi_multiple ^ {8{phi_negative[k]}};
    assign eta_rows[k] = 20'({~eta_signed[7], eta_signed[6:0]}) << (2 * k);
    assign phi_rows[k] = 20'({~phi_signed[7], phi_signed[6:0]}) << (2 * k);
  end

  // Add every row and both offsets in one tree
  always_comb begin
    sum = partial_offset + 20'(DIGIT_OFFSET);
    for (int k = 0; k < 4; k++) begin
      sum = sum + eta_rows[k] + phi_rows[k];
    end
    for (int row = 0; row < 25; row++) begin
      sum = sum + 20'(partial_rows[row]);
    end
  end

endmodule
