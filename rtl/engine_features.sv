// Edge features of one pair
module engine_features
  import refiner_pkg::*;
(
  input  logic [NODE_BITS-1:0] node_i,
  input  logic [NODE_BITS-1:0] node_j,
  output logic [6:0]           eta_difference,
  output logic [6:0]           phi_difference,
  output logic [6:0]           energy_i,
  output logic [6:0]           energy_j,
  output logic [3:0]           time_difference,
  output logic [2:0]           shape_minimum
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

  // differences, signed
  assign eta_difference = {1'b0, eta_i} - {1'b0, eta_j};
  assign phi_difference = {1'b0, phi_i} - {1'b0, phi_j};
  assign time_difference = {1'b0, time_i} - {1'b0, time_j};

  // Drop two bits of E_T and clamp at 127
  assign energy_i = energy_raw_i[9] ? 7'd127 : energy_raw_i[8:2];
  assign energy_j = energy_raw_j[9] ? 7'd127 : energy_raw_j[8:2];

  // lower shape code
  assign shape_minimum = (shape_i < shape_j) ? shape_i : shape_j;

endmodule
