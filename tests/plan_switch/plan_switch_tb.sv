// Plan switches under traffic: clk_core pulse widths and the analyzer's relock
`timescale 1ns/1ps
`include "bench_setup.svh"
`include "plan_switch_clocks.svh"
module plan_switch_tb #(
  parameter int GRADE = 1
);

  localparam int RELOCK_LIMIT_SYMBOLS = 4000;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_PLAN_STATUS = 16'h8000;
  localparam logic [31:0] ID_VALUE = 32'h51FA_0100;

  `SIFAKA_EVM_SIGNALS(= 1'b0)
  `SIFAKA_EVM_DUT
  `PLAN_SWITCH_CLOCKS(0, GRADE)
  `SIFAKA_EVM_RESETS
  `SIFAKA_EVM_RESET_NOTES

  // rst_clock_n at its minimum length, 8 clk_b cycles
  localparam real RST_CLOCK_MIN_NS = 8 * PERIOD_B;

  assign scan_mode = 1'b0;
  assign scan_en = 1'b0;
  assign scan_in = 8'h00;

  `SIFAKA_EVM_HOST_LINK(0)
  `SIFAKA_EVM_SAMPLE_SOURCE(0)

  pulse_width_checker #(
    .MIN_WIDTH_NS (PERIOD_A / 2)
  ) u_pulse (
    .clk    (dut.u_clock_switch.clk_core),
    .enable (1'b1)
  );

  // Frame markers, with the stream position of the sample on the port
  realtime pulse_times[$];
  int pulse_offsets[$];
  int latency = -1;

  always @(posedge dut.u_clock_switch.clk_core)
    if (mrk_frame === 1'b1 && u_source.running) begin
      pulse_times.push_back($realtime);
      pulse_offsets.push_back(u_source.frame_offset());
    end

  function automatic bit aligned(int offset);
    int distance;
    distance = offset - latency;
    if (distance > u_source.frame_samples / 2)
      distance -= u_source.frame_samples;
    if (distance < -u_source.frame_samples / 2)
      distance += u_source.frame_samples;
    return distance >= -1 && distance <= 1;
  endfunction

  // Results
  int errors = 0;
  string labels[$];
  real narrow_high[$];
  real narrow_low[$];
  real rest_low[$];
  int relock_status[$];
  int relock_pulse[$];
  int relock_plan[$];

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic string pad(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  function automatic real symbol_ns(int plan);
    return 2.0 * (plan == 1 ? PERIOD_B : PERIOD_A);
  endfunction

  task automatic wait_core_up(realtime timeout_ns);
    logic [31:0] value;
    int status;
    realtime limit;
    limit = $realtime + timeout_ns;
    status = 1;
    while (status != 0 && $realtime < limit) begin
      u_link.read_register(REG_ID, value, status);
      if (status != 0)
        u_link.idle(20);
    end
    if (status != 0 || value != ID_VALUE)
      fail($sformatf("core not up: ID read status %0d value %08h", status, value));
  endtask

  task automatic setup_analyzer();
    int tags[$];
    logic [63:0] reply;
    bit answered;
    foreach (u_source.setup_words[i]) begin
      u_link.push(u_source.setup_words[i]);
      tags.push_back(int'(u_source.setup_words[i][55:48]));
    end
    foreach (tags[i]) begin
      u_link.wait_answer(tags[i], 20000, reply, answered);
      if (!answered)
        fail($sformatf("no answer to setup command tag %0d", tags[i]));
    end
  endtask

  // Wait until PLAN_STATUS shows the plan running alone, nothing pending and no switch
  task automatic wait_switch_done(int plan, realtime timeout_ns, output realtime done);
    logic [31:0] value;
    logic [5:0] expected;
    int status;
    realtime limit;
    expected = plan == 1 ? 6'b010001 : 6'b001000;
    limit = $realtime + timeout_ns;
    value = '1;
    while (value[5:0] != expected && $realtime < limit)
      u_link.read_register(REG_PLAN_STATUS, value, status);
    done = $realtime;
    if (value[5:0] != expected)
      fail($sformatf("switch to plan %0d not done: PLAN_STATUS %02h", plan, value[5:0]));
  endtask

  // Relocked when STATUS shows frame lock and a running schedule again, on a lock that the next
  // mrk_frame pulses confirm at the stream's frame starts and one frame period apart.
  task automatic measure_relock(string label, realtime done, int plan, realtime start_from);
    logic [31:0] value;
    int status;
    int first;
    int at;
    realtime lock_since;
    realtime pulse_time;
    realtime limit;
    real status_symbols;
    real pulse_symbols;

    limit = start_from + 3 * RELOCK_LIMIT_SYMBOLS * symbol_ns(plan);
    lock_since = -1;
    pulse_time = -1;
    first = pulse_times.size();
    while (pulse_time < 0 && $realtime < limit) begin
      realtime issued;
      issued = $realtime;
      u_link.read_register(REG_STATUS, value, status);
      if (status == 0 && value[1:0] == 2'b11) begin
        if (lock_since < 0)
          lock_since = issued;
      end else begin
        lock_since = -1;
      end
      for (int i = first; i < pulse_times.size() && pulse_time < 0; i++)
        if (pulse_times[i] > done && aligned(pulse_offsets[i])) begin
          pulse_time = pulse_times[i];
          at = i;
        end
    end
    if (pulse_time < 0) begin
      fail($sformatf("%s: no mrk_frame on the frame starts within %0d symbols", label,
                     3 * RELOCK_LIMIT_SYMBOLS));
      return;
    end

    // The next pulse one frame later, also on a frame start
    while (pulse_times.size() <= at + 1 && $realtime < pulse_time + 2 * u_source.frame_samples * symbol_ns(plan))
      u_link.idle(16);
    if (pulse_times.size() <= at + 1 || !aligned(pulse_offsets[at + 1])
        || pulse_times[at + 1] - pulse_time > (u_source.frame_samples + 2) * symbol_ns(plan) / 2 + 0.01
        || pulse_times[at + 1] - pulse_time < (u_source.frame_samples - 2) * symbol_ns(plan) / 2 - 0.01)
      fail($sformatf("%s: mrk_frame does not go on at the frame period after the relock", label));

    if (lock_since < 0) begin
      u_link.read_register(REG_STATUS, value, status);
      if (status == 0 && value[1:0] == 2'b11)
        lock_since = pulse_time;
      else
        fail($sformatf("%s: STATUS %08h (status %0d) after mrk_frame came back", label, value, status));
    end
    status_symbols = (lock_since - start_from) / symbol_ns(plan);
    pulse_symbols = (pulse_time - start_from) / symbol_ns(plan);
    if (status_symbols > RELOCK_LIMIT_SYMBOLS)
      fail($sformatf("%s: relocked %0d symbols after the switch, above %0d", label, int'(status_symbols),
                     RELOCK_LIMIT_SYMBOLS));

    labels.push_back(label);
    narrow_high.push_back(u_pulse.narrowest_high);
    narrow_low.push_back(u_pulse.narrowest_low);
    rest_low.push_back(u_pulse.widest_low);
    relock_status.push_back(int'(status_symbols));
    relock_pulse.push_back(int'(pulse_symbols));
    relock_plan.push_back(plan);
    $display("NOTE %0.1f ns: %s: STATUS locked %0d symbols and mrk_frame on the frames %0d symbols after the switch",
             $realtime, label, int'(status_symbols), int'(pulse_symbols));
  endtask

  // Each switch starts at another point of the hop-schedule cycle
  int switches = 0;

  task automatic wait_cycle_phase(int plan);
    real frames;
    int cycle_frames;
    cycle_frames = u_source.loop_distance / u_source.frame_samples;
    frames = switches * 1.37 - cycle_frames * $floor(switches * 1.37 / cycle_frames);
    switches++;
    #(frames * u_source.frame_samples * symbol_ns(plan) / 2);
  endtask

  task automatic switch_under_traffic(string label, int plan);
    int tag;
    realtime command;
    realtime done;
    wait_cycle_phase(1 - plan);
    u_pulse.restart();
    tag = u_link.send_plan(plan);
    u_link.wait_accepted(tag, command);
    u_source.plan = plan;
    wait_switch_done(plan, 2000, done);
    measure_relock(label, done, plan, command);
  endtask

  // Back-to-back PLAN commands, gap clk_host cycles apart, after clk_host moves by shift_ns
  task automatic plan_burst(int plans[$], int gap, real shift_ns);
    int tags[$];
    realtime accepted[$];
    realtime when;
    realtime done;
    string label;
    string spacing;
    int final_plan;

    wait_cycle_phase(u_source.plan);
    host_stretch = shift_ns;
    u_link.idle(3);
    u_pulse.restart();
    final_plan = plans[plans.size() - 1];
    label = "burst";
    foreach (plans[i])
      label = {label, plans[i] == 1 ? " B" : " A"};
    foreach (plans[i])
      tags.push_back(u_link.send_plan(plans[i], i == 0 ? 0 : gap));
    foreach (plans[i]) begin
      u_link.wait_accepted(tags[i], when);
      accepted.push_back(when);
      u_source.plan = plans[i];
    end
    spacing = "";
    for (int i = 1; i < accepted.size(); i++)
      spacing = {spacing, $sformatf(" %0.1f", accepted[i] - accepted[i - 1])};
    label = {label, $sformatf(", gap %0d, shift %0.2f ns", gap, shift_ns)};
    $display("NOTE %0.1f ns: %s: commands taken%s ns apart", $realtime, label, spacing);
    wait_switch_done(final_plan, 4000, done);
    measure_relock(label, done, final_plan, accepted[accepted.size() - 1]);
  endtask

  // clk_a stops low while plan B is asked for: the switch waits, rst_clock_n recovers it and
  // plan B is asked for again. The reset also resets the analyzer, so the setup is sent again
  // and the relock counts from the end of the setup.
  task automatic stopped_clock_recovery();
    int tag;
    logic [31:0] value;
    int status;
    realtime command;
    realtime done;
    realtime configured;

    u_pulse.restart();
    clk_a_run = 0;
    #(2 * PERIOD_A);
    if (clk_a !== 1'b0)
      fail("clk_a did not stop low");
    u_link.idle(4);
    tag = u_link.send_plan(1);
    u_link.wait_accepted(tag, command);
    u_source.plan = 1;
    u_link.idle(150);
    u_link.read_register(REG_PLAN_STATUS, value, status);
    $display("NOTE %0.1f ns: clk_a stopped low, PLAN_STATUS %02h after PLAN B", $realtime, value[5:0]);
    if (value[5] !== 1'b1 || value[4] !== 1'b0)
      fail($sformatf("clk_a stopped: PLAN_STATUS %02h, expected a switch waiting with leg B off", value[5:0]));
    if (u_pulse.last_edge > command || dut.u_clock_switch.clk_core !== 1'b0)
      fail("clk_a stopped: clk_core did not stop low");

    pulse_resets(RST_CLOCK_MIN_NS, 0, 0);

    // Back on plan A with no leg running, once the start-up wait for clk_a has passed
    value = '1;
    while (value[5:0] != 6'b000000 && $realtime < command + 3000)
      u_link.read_register(REG_PLAN_STATUS, value, status);
    if (value[5:0] != 6'b000000)
      fail($sformatf("after rst_clock_n with clk_a stopped: PLAN_STATUS %02h", value[5:0]));
    tag = u_link.send_plan(1);
    u_link.wait_accepted(tag, command);
    wait_switch_done(1, 2000, done);
    u_link.idle(4);
    if (u_pulse.rise_period < PERIOD_B - 0.001 || u_pulse.rise_period > PERIOD_B + 0.001)
      fail($sformatf("after rst_clock_n: clk_core period %0.3f ns on plan B", u_pulse.rise_period));
    else
      $display("NOTE %0.1f ns: after rst_clock_n clk_core runs on plan B at %0.3f ns", $realtime, u_pulse.rise_period);

    wait_core_up(4000);
    setup_analyzer();
    configured = $realtime;
    measure_relock("clk_a stopped, rst_clock_n, A to B", done, 1, configured);

    clk_a_run = 1;
    u_link.idle(8);
    switch_under_traffic("B to A after clk_a restarts", 0);
  endtask

  // Switch trace for diagnosis
  bit trace_legs = 0;
  initial trace_legs = $test$plusargs("trace_legs");

  // Leg starts under traffic, each one a change of clk_core's source
  int leg_starts = 0;

  always @(posedge dut.u_clock_switch.leg_a_on or posedge dut.u_clock_switch.leg_b_on)
    if (u_source.running)
      leg_starts++;

  always @(dut.u_clock_switch.plan_sel or dut.u_clock_switch.leg_a_on or dut.u_clock_switch.leg_b_on)
    if (trace_legs)
      $display("TRACE %0.3f ns: plan_sel %b leg A %b leg B %b", $realtime, dut.u_clock_switch.plan_sel,
               dut.u_clock_switch.leg_a_on, dut.u_clock_switch.leg_b_on);

  // Fault case: the switch legs no longer wait for each other, and a leg's select copies are
  // no longer held while the select names the other leg, which alone keeps running switches
  // from overlapping
  initial
    if ($test$plusargs("fault_overlap")) begin
      force dut.u_clock_switch.leg_a_seen_stage1_q = 1'b0;
      force dut.u_clock_switch.leg_b_seen_stage1_q = 1'b0;
      force dut.u_clock_switch.clear_a_n = dut.u_clock_switch.clear_n;
      force dut.u_clock_switch.clear_b_n = dut.u_clock_switch.clear_n;
      $display("NOTE fault planted: each switch leg ignores the other");
    end

  initial begin
    string problem;
    string case_dir;
    realtime done;
    int plans[$];
    int relock_most[2];

    if (GRADE != 1 && GRADE != 2)
      $fatal(1, "PLAN SWITCH FAIL no speed grade %0d", GRADE);
    $display("NOTE speed grade %0d: clk_a %0.3f ns, clk_b %0.3f ns, clk_host %0.3f ns, clk_scan %0.3f ns, pulse limit %0.3f ns",
             GRADE, PERIOD_A, PERIOD_B, PERIOD_HOST, PERIOD_SCAN, PERIOD_A / 2);

    case_dir = "tests/cases/plan_switch";
    void'($value$plusargs("case=%s", case_dir));
    problem = u_source.load(case_dir);
    if (problem != "")
      $fatal(1, "PLAN SWITCH FAIL %s", problem);
    $display("NOTE case %s: %0d samples, frames of %0d samples, stream loops back %0d samples",
             case_dir, u_source.samples.size(), u_source.frame_samples, u_source.loop_distance);

    // Power-up and setup on plan A
    pulse_resets(30.0, 30.0, 30.0);
    wait_core_up(4000);
    setup_analyzer();
    u_source.start();

    // Frame-marker latency from two pulses a frame apart
    while (latency < 0 && $realtime < 40000) begin
      u_link.idle(64);
      if (pulse_times.size() >= 2 && pulse_offsets[pulse_times.size() - 1] == pulse_offsets[pulse_times.size() - 2])
        latency = pulse_offsets[pulse_times.size() - 1];
    end
    if (latency < 0)
      $fatal(1, "PLAN SWITCH FAIL no lock on plan A before the first switch");
    $display("NOTE %0.1f ns: locked on plan A, mrk_frame %0d samples after the SOF centre", $realtime, latency);
    u_link.idle(400);

    switch_under_traffic("A to B", 1);
    switch_under_traffic("B to A", 0);

    // Back-to-back PLAN commands: there and back at gaps of 0 to 5 clk_host cycles, each at
    // four phases of clk_host against the plan clocks, then three-command bursts
    for (int gap = 0; gap <= 5; gap++)
      for (int phase = 0; phase < 4; phase++) begin
        plans = u_source.plan == 0 ? '{1, 0} : '{0, 1};
        plan_burst(plans, gap, 0.73);
      end
    plans = '{1, 0, 1};
    plan_burst(plans, 1, 0.41);
    plans = '{0, 1, 0};
    plan_burst(plans, 2, 0.41);

    stopped_clock_recovery();

    // Summary
    $display("");
    $display("%s  high ns   low ns  rest low ns  relock STATUS  relock mrk_frame", pad("switch", 40));
    foreach (labels[i])
      $display("%s %8.3f %8.3f %12.3f %14d %17d", pad(labels[i], 40), narrow_high[i], narrow_low[i], rest_low[i],
               relock_status[i], relock_pulse[i]);
    $display("FIGURE narrowest_high_ns %0.3f", u_pulse.narrowest_high_run);
    $display("FIGURE narrowest_low_ns %0.3f", u_pulse.narrowest_low_run);
    relock_most = '{0, 0};
    foreach (labels[i])
      if (relock_status[i] > relock_most[relock_plan[i]])
        relock_most[relock_plan[i]] = relock_status[i];
    $display("FIGURE switches_measured %0d", labels.size());
    $display("FIGURE leg_starts %0d", leg_starts);
    $display("FIGURE relock_most_symbols_plan_a %0d", relock_most[0]);
    $display("FIGURE relock_most_symbols_plan_b %0d", relock_most[1]);
    $display("NOTE relock in symbols of the new plan from the PLAN command, the clk_a stop from the end of the setup");
    $display("NOTE %0d result packets, stream continued %0d times", u_link.results, u_source.loops);
    errors += u_pulse.violations;
    if (errors > 0)
      $fatal(1, "PLAN SWITCH FAIL (%0d errors)", errors);
    $display("PLAN SWITCH PASS");
    $finish;
  end

  initial begin
    #(2_000_000);
    $fatal(1, "PLAN SWITCH FAIL watchdog");
  end

endmodule
