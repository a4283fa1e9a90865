// Test multiplexer at a clock root, built from kit cells because the kit has no clock mux
module clock_mux_test (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_select,
  output logic clk_out
);

  logic test_select_n;

  INVx1_ASAP7_75t_L u_inv (
    .A (test_select),
    .Y (test_select_n)
  );

  AO22x2_ASAP7_75t_L u_ao (
    .A1 (clk_test),
    .A2 (test_select),
    .B1 (clk_func),
    .B2 (test_select_n),
    .Y  (clk_out)
  );

endmodule
