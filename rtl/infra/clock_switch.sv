// Glitch-free switch of clk_core between the two plan clocks, with a third leg for clk_scan.
// Each plan leg is a kit clock gate whose enable register runs on that leg's own clock. A leg
// drops its enable when the synchronized plan select leaves it, and raises it only after it has
// seen the other leg's enable off through a two-flop synchronizer. The gates' latches turn every
// enable change into whole cycles, so clk_core rests low between plans and carries no short pulse.
module clock_switch (
  input  logic clk_a,
  input  logic clk_b,
  input  logic clk_scan,
  input  logic scan_mode,
  // Unused. The legs follow scan_mode alone, so that a stray scan_en cannot open the scan leg.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic rst_clock_n,
  input  logic plan_sel,
  output logic clk_core,
  output logic leg_a_on,
  output logic leg_b_on
);

  logic scan_mode_n;
  logic hold_a_n;
  logic hold_b_n;
  logic clear_n;
  logic clear_a_n;
  logic clear_b_n;

  logic plan_sel_a_stage1_q;
  logic plan_sel_a_stage2_q;
  logic leg_b_seen_stage1_q;
  logic leg_b_seen_stage2_q;
  logic enable_a_q;
  logic enable_a_d;

  logic plan_sel_b_stage1_q;
  logic plan_sel_b_stage2_q;
  logic leg_a_seen_stage1_q;
  logic leg_a_seen_stage2_q;
  logic enable_b_q;
  logic enable_b_d;

  logic gated_a;
  logic gated_b;
  logic gated_scan;

  // scan_mode joins the asynchronous clear rather than the enable inputs, so the enables stay off
  // in shift even while clk_a and clk_b are stopped. The clear is released without
  // synchronization. That is safe because each copy of plan_sel clears to the other leg's plan,
  // so at release only a first synchronizer stage can see its input differ from its output.
  assign scan_mode_n = ~scan_mode;

  AND2x2_ASAP7_75t_SL u_clear (
    .A (rst_clock_n),
    .B (scan_mode_n),
    .Y (clear_n)
  );

  // A leg's first copy of the select is also held cleared while the select names the other leg.
  // A copy taken just before the select left this leg would otherwise still turn the leg on
  // later, for instance when its clock starts at that moment after rst_clock_n, while the
  // other leg sees it off and starts too. With the first copy held, the leg can raise its
  // enable at most at its first edge after the change and drops it at the second, before the
  // other leg can start. The second copy stays on the plain clear, so that the enable register's
  // input changes only at the leg's own edges.
  assign hold_a_n = ~(scan_mode | plan_sel);
  assign hold_b_n = scan_mode_n & plan_sel;

  // The clears are kit gates, so that they are placed with the switch and rst_clock_n, whose
  // bound is the tightest path of the block, passes a single gate on its way to these flops
  AND2x2_ASAP7_75t_SL u_clear_a (
    .A (rst_clock_n),
    .B (hold_a_n),
    .Y (clear_a_n)
  );

  AND2x2_ASAP7_75t_SL u_clear_b (
    .A (rst_clock_n),
    .B (hold_b_n),
    .Y (clear_b_n)
  );

  // Plan A leg
  always_ff @(posedge clk_a or negedge clear_a_n) begin
    if (!clear_a_n) begin
      plan_sel_a_stage1_q <= 1'b1;
    end else begin
      plan_sel_a_stage1_q <= plan_sel;
    end
  end

  always_ff @(posedge clk_a or negedge clear_n) begin
    if (!clear_n) begin
      plan_sel_a_stage2_q <= 1'b1;
      leg_b_seen_stage1_q <= 1'b0;
      leg_b_seen_stage2_q <= 1'b0;
    end else begin
      plan_sel_a_stage2_q <= plan_sel_a_stage1_q;
      leg_b_seen_stage1_q <= enable_b_q;
      leg_b_seen_stage2_q <= leg_b_seen_stage1_q;
    end
  end

  assign enable_a_d = ~plan_sel_a_stage2_q & (enable_a_q | ~leg_b_seen_stage2_q);

  always_ff @(posedge clk_a or negedge clear_n) begin
    if (!clear_n) begin
      enable_a_q <= 1'b0;
    end else begin
      enable_a_q <= enable_a_d;
    end
  end

  // Plan B leg
  always_ff @(posedge clk_b or negedge clear_b_n) begin
    if (!clear_b_n) begin
      plan_sel_b_stage1_q <= 1'b0;
    end else begin
      plan_sel_b_stage1_q <= plan_sel;
    end
  end

  always_ff @(posedge clk_b or negedge clear_n) begin
    if (!clear_n) begin
      plan_sel_b_stage2_q <= 1'b0;
      leg_a_seen_stage1_q <= 1'b0;
      leg_a_seen_stage2_q <= 1'b0;
    end else begin
      plan_sel_b_stage2_q <= plan_sel_b_stage1_q;
      leg_a_seen_stage1_q <= enable_a_q;
      leg_a_seen_stage2_q <= leg_a_seen_stage1_q;
    end
  end

  assign enable_b_d = plan_sel_b_stage2_q & (enable_b_q | ~leg_a_seen_stage2_q);

  always_ff @(posedge clk_b or negedge clear_n) begin
    if (!clear_n) begin
      enable_b_q <= 1'b0;
    end else begin
      enable_b_q <= enable_b_d;
    end
  end

  // Gated legs
  ICGx2_ASAP7_75t_SL u_gate_a (
    .CLK  (clk_a),
    .ENA  (enable_a_q),
    .SE   (1'b0),
    .GCLK (gated_a)
  );

  ICGx2_ASAP7_75t_SL u_gate_b (
    .CLK  (clk_b),
    .ENA  (enable_b_q),
    .SE   (1'b0),
    .GCLK (gated_b)
  );

  ICGx2_ASAP7_75t_SL u_gate_scan (
    .CLK  (clk_scan),
    .ENA  (scan_mode),
    .SE   (1'b0),
    .GCLK (gated_scan)
  );

  // Output join
  OR3x2_ASAP7_75t_SL u_or (
    .A (gated_a),
    .B (gated_b),
    .C (gated_scan),
    .Y (clk_core)
  );

  assign leg_a_on = enable_a_q;
  assign leg_b_on = enable_b_q;

endmodule
