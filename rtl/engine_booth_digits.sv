// Radix-8 digits of a seven-bit value
module engine_booth_digits (
  input  logic [6:0]      value,
  output logic [2:0][4:0] digits
);

  logic [9:0] extended;

  assign extended = {2'b00, value, 1'b0};

  // Recode each overlapping group of four bits into a digit of -4 to 4, as {negative, 4, 3, 2, 1}
  for (genvar k = 0; k < 3; k++) begin : g_digit
    logic [3:0] group;
    logic       low_differs;
    logic       middle_differs;
    logic       high_differs;

    assign group = extended[3 * k +: 4];
    assign low_differs = group[1] ^ group[0];
    assign middle_differs = group[2] ^ group[1];
    assign high_differs = group[3] ^ group[2];
    assign digits[k][0] = low_differs & ~high_differs;
    assign digits[k][1] = ~low_differs & middle_differs;
    assign digits[k][2] = low_differs & high_differs;
    assign digits[k][3] = ~low_differs & ~middle_differs & high_differs;
    assign digits[k][4] = group[3] & ~(group[2] & group[1] & group[0]);
  end

endmodule
