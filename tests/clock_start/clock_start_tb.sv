// Start of the plan clocks after rst_clock_n, with a plan B write waiting on leg A
`timescale 1ns/100fs
module clock_start_tb #(
  parameter int GRADE = 1
);

  localparam real PERIOD_A = GRADE == 2 ? 0.900 : 1.000;
  localparam real PERIOD_B = GRADE == 2 ? 1.125 : 1.250;
  localparam real HIGH_B = PERIOD_B / 2;
  localparam real PERIOD_HOST = 2.0;
  localparam real PULSE_LIMIT = PERIOD_A / 2;

  // Trial timing, from the trial's start
  localparam real TRIAL_NS = 200.0;
  localparam real RESET_FALL_NS = 1.0;
  localparam real RESET_RISE_NS = 12.0;
  localparam real PLAN_WRITE_NS = 21.0;

  // Sweep
  localparam real START_FIRST_NS = 30.0;
  localparam real START_LAST_NS = 60.0;
  localparam real START_STEP_NS = 0.020;
  localparam real PHASE_STEP_NS = 0.050;
  localparam int PHASES = $ceil(PERIOD_B / PHASE_STEP_NS - 0.001);
  localparam int STARTS = $floor((START_LAST_NS - START_FIRST_NS) / START_STEP_NS + 0.5) + 1;

  // Plan B running, no switch and nothing pending
  localparam logic [5:0] STATUS_PLAN_B = 6'h11;

  // Settling of plan B, from the PLAN write
  localparam real SETTLE_LIMIT_NS = 40.0;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic clk_host = 1'b0;
  logic rst_clock_n = 1'b1;
  logic plan_write = 1'b0;
  logic plan_value = 1'b0;

  logic clk_host_root;
  logic plan_reset_sync_n;
  logic rst_plan;
  logic plan_sel;
  logic leg_a_on;
  logic leg_b_on;
  logic clk_core;
  logic [5:0] plan_status;

  // Units under test, wired as in the block
  clock_mux_test u_host_clock_mux (
    .clk_func    (clk_host),
    .clk_test    (1'b0),
    .test_select (1'b0),
    .clk_out     (clk_host_root)
  );

  reset_sync u_rst_sync_plan (
    .clk       (clk_host_root),
    .rst_in_n  (rst_clock_n),
    .scan_mode (1'b0),
    .rst_out_n (plan_reset_sync_n)
  );

  assign rst_plan = ~plan_reset_sync_n;

  plan_select u_plan_select (
    .clk_host    (clk_host_root),
    .rst_plan    (rst_plan),
    .plan_write  (plan_write),
    .plan_value  (plan_value),
    .leg_a_on    (leg_a_on),
    .leg_b_on    (leg_b_on),
    .plan_sel    (plan_sel),
    .plan_status (plan_status)
  );

  clock_switch u_clock_switch (
    .clk_a       (clk_a),
    .clk_b       (clk_b),
    .clk_scan    (1'b0),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .rst_clock_n (rst_clock_n),
    .plan_sel    (plan_sel),
    .clk_core    (clk_core),
    .leg_a_on    (leg_a_on),
    .leg_b_on    (leg_b_on)
  );

  // clk_core pulses, checked from the release of rst_clock_n to the end of each trial
  logic checking = 1'b0;

  pulse_width_checker #(
    .MIN_WIDTH_NS (PULSE_LIMIT)
  ) u_pulse (
    .clk    (clk_core),
    .enable (checking)
  );

  // clk_host, rising at odd nanoseconds
  initial begin
    #(PERIOD_HOST / 2);
    forever begin
      clk_host = 1'b1;
      #(PERIOD_HOST / 2);
      clk_host = 1'b0;
      #(PERIOD_HOST / 2);
    end
  end

  // Both legs on
  bit legs_overlapping = 0;
  realtime overlap_start;
  realtime trial_overlap;

  always @(leg_a_on or leg_b_on)
    if (leg_a_on === 1'b1 && leg_b_on === 1'b1) begin
      if (!legs_overlapping)
        overlap_start = $realtime;
      legs_overlapping = 1;
    end else if (legs_overlapping) begin
      legs_overlapping = 0;
      if ($realtime - overlap_start > trial_overlap)
        trial_overlap = $realtime - overlap_start;
    end

  // PLAN_STATUS as the command parser reads it
  int trial_status_both;

  always @(posedge clk_host_root)
    if (checking && plan_status[3] === 1'b1 && plan_status[4] === 1'b1)
      trial_status_both++;

  realtime status_change;

  always @(plan_status)
    status_change = $realtime;

  // Worst case over the sweep
  int trials;
  int failed_trials;
  int overlap_trials;
  int status_both_trials;
  int unsettled_trials;
  real narrowest_high = 1.0e9;
  real narrowest_low = 1.0e9;
  real narrowest_high_phase;
  real narrowest_high_start;
  real narrowest_low_phase;
  real narrowest_low_start;
  real longest_overlap;
  real longest_overlap_phase;
  real longest_overlap_start;
  real latest_settle;
  real latest_settle_phase;
  real latest_settle_start;

  function automatic string trial_name(real phase_b, real start_a);
    return $sformatf("clk_b phase %0.3f ns, clk_a first edge %0.3f ns", phase_b, start_a);
  endfunction

  task automatic run_trial(real phase_b, real start_a);
    realtime origin;
    real settle;
    string problem;

    origin = $realtime;
    u_pulse.restart();
    u_pulse.rise_period = 0;
    trial_overlap = 0;
    trial_status_both = 0;

    fork
      // clk_b low at the start, falling at its phase plus whole periods
      begin
        #(phase_b + PERIOD_B - HIGH_B);
        while ($realtime - origin + PERIOD_B <= TRIAL_NS) begin
          clk_b = 1'b1;
          #(HIGH_B);
          clk_b = 1'b0;
          #(PERIOD_B - HIGH_B);
        end
      end

      // clk_a stopped low until its first edge
      begin
        #(start_a);
        while ($realtime - origin + PERIOD_A <= TRIAL_NS) begin
          clk_a = 1'b1;
          #(PERIOD_A / 2);
          clk_a = 1'b0;
          #(PERIOD_A / 2);
        end
      end

      begin
        #(RESET_FALL_NS);
        rst_clock_n = 1'b0;
        #(RESET_RISE_NS - RESET_FALL_NS);
        rst_clock_n = 1'b1;
        checking = 1'b1;
      end

      // PLAN B, driven after a clk_host edge as the command parser drives it
      begin
        #(PLAN_WRITE_NS - PERIOD_HOST / 2);
        plan_write <= 1'b1;
        plan_value <= 1'b1;
        @(posedge clk_host_root);
        plan_write <= 1'b0;
        plan_value <= 1'b0;
      end

      #(TRIAL_NS);
    join

    // Trial result, with every clock stopped low
    if (legs_overlapping && $realtime - overlap_start > trial_overlap)
      trial_overlap = $realtime - overlap_start;
    trials++;
    problem = "";
    if (u_pulse.narrowest_high < PULSE_LIMIT - 0.0005 || u_pulse.narrowest_low < PULSE_LIMIT - 0.0005)
      problem = {problem, $sformatf(", narrowest high %0.4f ns and low %0.4f ns", u_pulse.narrowest_high,
                                    u_pulse.narrowest_low)};
    if (trial_overlap > 0)
      problem = {problem, $sformatf(", leg_a_on and leg_b_on both high for %0.4f ns", trial_overlap)};
    if (trial_status_both > 0)
      problem = {problem, $sformatf(", PLAN_STATUS with both legs on at %0d clk_host edges", trial_status_both)};
    settle = status_change - origin - PLAN_WRITE_NS;
    if (plan_status !== STATUS_PLAN_B || leg_a_on !== 1'b0 || leg_b_on !== 1'b1
        || u_pulse.rise_period < PERIOD_B - 0.0005 || u_pulse.rise_period > PERIOD_B + 0.0005) begin
      problem = {problem, $sformatf(", not settled on plan B: PLAN_STATUS %02h, legs A %b B %b, last clk_core period %0.4f ns",
                                    plan_status, leg_a_on, leg_b_on, u_pulse.rise_period)};
      unsettled_trials++;
    end else if (settle > SETTLE_LIMIT_NS) begin
      problem = {problem, $sformatf(", settled on plan B %0.3f ns after the PLAN write", settle)};
      unsettled_trials++;
    end

    if (u_pulse.narrowest_high < narrowest_high) begin
      narrowest_high = u_pulse.narrowest_high;
      narrowest_high_phase = phase_b;
      narrowest_high_start = start_a;
    end
    if (u_pulse.narrowest_low < narrowest_low) begin
      narrowest_low = u_pulse.narrowest_low;
      narrowest_low_phase = phase_b;
      narrowest_low_start = start_a;
    end
    if (trial_overlap > 0)
      overlap_trials++;
    if (trial_overlap > longest_overlap) begin
      longest_overlap = trial_overlap;
      longest_overlap_phase = phase_b;
      longest_overlap_start = start_a;
    end
    if (trial_status_both > 0)
      status_both_trials++;
    if (settle > latest_settle) begin
      latest_settle = settle;
      latest_settle_phase = phase_b;
      latest_settle_start = start_a;
    end

    if (problem != "") begin
      failed_trials++;
      $display("ERROR trial %0d (%s)%s", trials, trial_name(phase_b, start_a), problem);
    end

    checking = 1'b0;
  endtask

  initial begin
    real only_phase;
    real only_start;
    real phase_b;
    real start_a;

    if (GRADE != 1 && GRADE != 2)
      $fatal(1, "CLOCK START FAIL no speed grade %0d", GRADE);
    $display("NOTE speed grade %0d: clk_a %0.3f ns, clk_b %0.3f ns, clk_host %0.3f ns, pulse limit %0.3f ns",
             GRADE, PERIOD_A, PERIOD_B, PERIOD_HOST, PULSE_LIMIT);

    // One trial alone with +phase_b= and +start_a=
    if ($value$plusargs("phase_b=%f", only_phase) && $value$plusargs("start_a=%f", only_start)) begin
      $display("NOTE one trial: %s", trial_name(only_phase, only_start));
      run_trial(only_phase, only_start);
    end else begin
      $display("NOTE sweep: clk_b phase 0 to %0.3f ns in %0.3f ns steps, clk_a first edge %0.3f to %0.3f ns in %0.3f ns steps, %0d trials of %0.1f ns",
               (PHASES - 1) * PHASE_STEP_NS, PHASE_STEP_NS, START_FIRST_NS, START_LAST_NS, START_STEP_NS,
               PHASES * STARTS, TRIAL_NS);
      for (int phase = 0; phase < PHASES; phase++)
        for (int start = 0; start < STARTS; start++) begin
          phase_b = phase * PHASE_STEP_NS;
          start_a = START_FIRST_NS + start * START_STEP_NS;
          run_trial(phase_b, start_a);
        end
    end

    // Summary
    $display("FIGURE trials %0d", trials);
    $display("FIGURE failed_trials %0d", failed_trials);
    $display("FIGURE narrowest_high_ns %0.4f (%s)", narrowest_high, trial_name(narrowest_high_phase, narrowest_high_start));
    $display("FIGURE narrowest_low_ns %0.4f (%s)", narrowest_low, trial_name(narrowest_low_phase, narrowest_low_start));
    if (overlap_trials > 0)
      $display("FIGURE legs_both_on_trials %0d, longest %0.4f ns (%s)", overlap_trials, longest_overlap,
               trial_name(longest_overlap_phase, longest_overlap_start));
    else
      $display("FIGURE legs_both_on_trials 0");
    $display("FIGURE plan_status_both_legs_trials %0d", status_both_trials);
    $display("FIGURE unsettled_trials %0d", unsettled_trials);
    $display("FIGURE latest_settle_ns %0.3f after the PLAN write (%s)", latest_settle,
             trial_name(latest_settle_phase, latest_settle_start));
    if (trials == 0 || failed_trials > 0 || u_pulse.violations > 0)
      $fatal(1, "CLOCK START FAIL (%0d of %0d trials)", failed_trials, trials);
    $display("CLOCK START PASS");
    $finish;
  end

  initial begin
    #((PHASES * STARTS + 1) * TRIAL_NS);
    $fatal(1, "CLOCK START FAIL watchdog");
  end

endmodule
