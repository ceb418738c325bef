// Node memory wrapper
module sram_nodes (
  input  logic        clk,
  input  logic        read,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  // Both ports run on the one core clock, and every write stores the whole word.
  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .wdata_in  (write_data),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write),
    .ren_in    (read),
    .wclk      (clk),
    .rclk      (clk)
  );

endmodule
