// Clocks of the plan-switch simulation at speed grade 1 or 2
`ifndef PLAN_SWITCH_CLOCKS_SVH
`define PLAN_SWITCH_CLOCKS_SVH

// The shared bench clocks with the plan periods of the speed grade. Grade 2 is the
// same block sorted for a faster digitizer, so only clk_a and clk_b change. Start
// times, phases, the clk_a stop and the clk_host stretch are those of the shared
// bench setup. clk_b's high phase is rounded to the picosecond and its low phase
// takes the rest, because half of grade 2's 1.125 ns would round up on both phases
// and run plan B at 1.126 ns.
`define PLAN_SWITCH_CLOCKS(START_NS, GRADE) \
  localparam real PERIOD_A = (GRADE) == 2 ? 0.900 : 1.000; \
  localparam real PERIOD_B = (GRADE) == 2 ? 1.125 : 1.250; \
  localparam real PERIOD_HOST = 2.0; \
  localparam real PERIOD_SCAN = 10.0; \
  localparam real HIGH_B = $floor(PERIOD_B * 500.0 + 0.5) / 1000.0; \
  bit  clk_a_run = 1; \
  real phase_b = 0.37; \
  real host_stretch = 0; \
  initial begin \
    #(START_NS); \
    clk_a = 1'b0; \
    #(0.3); \
    forever begin \
      if (!clk_a_run) \
        wait (clk_a_run); \
      clk_a = 1'b1; \
      #(PERIOD_A / 2); \
      clk_a = 1'b0; \
      #(PERIOD_A / 2); \
    end \
  end \
  initial begin \
    void'($value$plusargs("phase_b=%f", phase_b)); \
    #(START_NS); \
    clk_b = 1'b0; \
    #(0.3 + phase_b); \
    forever begin \
      clk_b = 1'b1; \
      #(HIGH_B); \
      clk_b = 1'b0; \
      #(PERIOD_B - HIGH_B); \
    end \
  end \
  initial begin \
    #(START_NS); \
    clk_host = 1'b0; \
    #(1.13); \
    forever begin \
      clk_host = 1'b1; \
      #(PERIOD_HOST / 2); \
      clk_host = 1'b0; \
      #(PERIOD_HOST / 2 + host_stretch); \
      host_stretch = 0; \
    end \
  end \
  initial begin \
    #(START_NS); \
    forever begin \
      clk_scan = 1'b0; \
      #(PERIOD_SCAN / 2); \
      clk_scan = 1'b1; \
      #(PERIOD_SCAN / 2); \
    end \
  end

`endif
