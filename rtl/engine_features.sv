// Edge features of one pair as multiplier digits
module engine_features
  import refiner_pkg::*;
(
  input  logic [NODE_BITS-1:0] node_i,
  input  logic [NODE_BITS-1:0] node_j,
  output logic [15:0][4:0]     digits
);

  // node fields
  logic [9:0] energy_raw_i;
  logic [9:0] energy_raw_j;
  logic [5:0] eta_i;
  logic [5:0] eta_j;
  logic [5:0] phi_i;
  logic [5:0] phi_j;
  logic [2:0] shape_i;
  logic [2:0] shape_j;
  logic [2:0] time_i;
  logic [2:0] time_j;

  assign energy_raw_i = node_i[ET_LSB +: 10];
  assign energy_raw_j = node_j[ET_LSB +: 10];
  assign eta_i = node_i[ETA_LSB +: 6];
  assign eta_j = node_j[ETA_LSB +: 6];
  assign phi_i = node_i[PHI_LSB +: 6];
  assign phi_j = node_j[PHI_LSB +: 6];
  assign shape_i = node_i[SHAPE_LSB +: 3];
  assign shape_j = node_j[SHAPE_LSB +: 3];
  assign time_i = node_i[TIME_LSB +: 3];
  assign time_j = node_j[TIME_LSB +: 3];

  // The digit of two bits of each node, -3 to 3, as {negative, 4, 3, 2, 1}. The digits of the two
  // node values taken two bits at a time sum to their difference, so no subtraction is needed.
  function automatic logic [4:0] difference_digit(logic [1:0] first, logic [1:0] second);
    logic low_differs;
    logic high_differs;
    logic three;
    logic negative;
    low_differs = first[0] ^ second[0];
    high_differs = first[1] ^ second[1];
    three = low_differs & high_differs & (first[1] == first[0]);
    negative = (~first[1] & second[1]) | (~high_differs & ~first[0] & second[0]);
    return {negative, 1'b0, three, high_differs & ~low_differs, low_differs & ~three};
  endfunction

  // eta and phi differences, digits at 1, 4 and 16
  for (genvar k = 0; k < 3; k++) begin : g_position
    assign digits[k] = difference_digit(eta_i[2 * k +: 2], eta_j[2 * k +: 2]);
    assign digits[3 + k] = difference_digit(phi_i[2 * k +: 2], phi_j[2 * k +: 2]);
  end

  // Drop two bits of E_T, clamp at 127 and recode, digits at 1, 8 and 64
  logic [6:0] energy_i;
  logic [6:0] energy_j;

  assign energy_i = energy_raw_i[9] ? 7'd127 : energy_raw_i[8:2];
  assign energy_j = energy_raw_j[9] ? 7'd127 : energy_raw_j[8:2];

  engine_booth_digits u_energy_i (
    .value  (energy_i),
    .digits (digits[8:6])
  );

  engine_booth_digits u_energy_j (
    .value  (energy_j),
    .digits (digits[11:9])
  );

  // time difference, digits at 1 and 4
  assign digits[12] = difference_digit(time_i[1:0], time_j[1:0]);
  assign digits[13] = {~time_i[2] & time_j[2], 3'b000, time_i[2] ^ time_j[2]};

  // lower shape code, digits 0 to 3 at 1 and 0 to 1 at 4
  logic [2:0] shape_minimum;

  assign shape_minimum = (shape_i < shape_j) ? shape_i : shape_j;
  assign digits[14] = {2'b00, shape_minimum[1:0] == 2'd3, shape_minimum[1:0] == 2'd2, shape_minimum[1:0] == 2'd1};
  assign digits[15] = {4'b0000, shape_minimum[2]};

endmodule
