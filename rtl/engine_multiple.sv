// Multiple of a weight for one digit
module engine_multiple (
  input  logic [4:0] digit,
  input  logic [7:0] weight,
  input  logic [9:0] triple,
  output logic [9:0] row
);

  logic [9:0] single;
  logic [9:0] double;
  logic [9:0] quadruple;
  logic [9:0] multiple;
  logic [9:0] complemented;

  // multiples 1, 2 and 4 by wiring, 3 from the read stage
  assign single = {{2{weight[7]}}, weight};
  assign double = {weight[7], weight, 1'b0};
  assign quadruple = {weight, 2'b00};

  // Select the multiple of the digit {negative, 4, 3, 2, 1}
  assign multiple = ({10{digit[0]}} & single) | ({10{digit[1]}} & double) | ({10{digit[2]}} & triple) | ({10{digit[3]}} & quadruple);

  // A negative digit takes the complement here and its one at a free bit of another row. The sign
  // bit is inverted, so the row is the signed value plus 512 and needs no sign extension.
  assign complemented = multiple ^ {10{digit[4]}};
  assign row = {~complemented[9], complemented[8:0]};

endmodule
