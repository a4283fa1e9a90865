// Functional clock gate, opened by force_open while the core is in reset
module clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic force_open,
  input  logic scan_en,
  output logic clk_out
);

  logic gate_enable;

  assign gate_enable = enable | force_open;

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk_in),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .GCLK (clk_out)
  );

endmodule
