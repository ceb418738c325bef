// Carry-save compression level
module engine_carry_save #(
  parameter int ROWS = 3,
  parameter int WIDTH = 16,
  parameter bit COMPLEMENTED = 1'b0
) (
  input  logic [ROWS-1:0][WIDTH-1:0]                        rows_in,
  output logic [(ROWS / 3) * 2 + ROWS % 3 - 1:0][WIDTH-1:0] rows_out
);

  // The rows come in true or complemented, as COMPLEMENTED says, and leave the other way. A full
  // adder of complemented inputs gives complemented outputs, so the inverted outputs of the adder
  // cells feed the next level with no inverter between them.
  localparam int GROUPS = ROWS / 3;

  // Add each group of three rows into a sum row and a carry row
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [WIDTH-1:0] first;
    logic [WIDTH-1:0] second;
    logic [WIDTH-1:0] third;
    logic [WIDTH-1:0] majority;

    assign first = rows_in[3 * group];
    assign second = rows_in[3 * group + 1];
    assign third = rows_in[3 * group + 2];
    assign majority = (first & second) | (first & third) | (second & third);
    assign rows_out[2 * group] = ~(first ^ second ^ third);
    assign rows_out[2 * group + 1] = {~majority[WIDTH-2:0], ~COMPLEMENTED};
  end

  // Pass the rows left over, inverted like the others
  for (genvar rest = 0; rest < ROWS % 3; rest++) begin : g_rest
    assign rows_out[2 * GROUPS + rest] = ~rows_in[3 * GROUPS + rest];
  end

endmodule
