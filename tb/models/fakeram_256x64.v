// Simulation model of the 256 x 64 single-port SRAM macro
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [63:0] wd_in;
  input clk;
  input ce_in;

  reg [63:0] words [0:255];

  // Read before write on the same address returns the old word. After an edge with ce_in low
  // the read data holds its value, where the macro's own view makes it unknown. We hold it so that
  // two-state and four-state runs agree. The design must not rely on it, and it captures read
  // data in the cycle after the read.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= words[addr_in];
      if (we_in) begin
        words[addr_in] <= wd_in;
      end
    end
  end

endmodule
