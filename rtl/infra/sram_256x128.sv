// Wrapper of the 256 x 128 single-port macro
module sram_256x128 (
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // Read data is valid only in the cycle after the reading edge. After an edge with ce low the
  // macro's output is undefined, so the user must capture it in that cycle.
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
