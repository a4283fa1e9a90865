// Input of make check-gate-nesting-bad, written by hand: a synthesis clock gate (clockgate$_1)
// clocked by the output of an RTL clock gate (u_gate.u_icg), which the check must report.
module nested (clk, enable_a, enable_b, d, q);
  input clk, enable_a, enable_b, d;
  output q;
  wire gclk_a, gclk_b;
  ICGx2_ASAP7_75t_L \u_gate.u_icg  (.CLK(clk), .ENA(enable_a), .SE(1'b0), .GCLK(gclk_a));
  ICGx1_ASAP7_75t_SL \clockgate$_1  (.CLK(gclk_a), .ENA(enable_b), .SE(1'b0), .GCLK(gclk_b));
  DFFHQNx1_ASAP7_75t_R \q_reg  (.CLK(gclk_b), .D(d), .QN(q));
endmodule
