// Width of every high and low pulse on a clock net
`timescale 1ns/1ps
module pulse_width_checker #(
  parameter real MIN_WIDTH_NS = 0.5
) (
  input logic clk,
  input logic enable
);

  realtime last_edge = 0;
  realtime last_rise = 0;
  realtime rise_period = 0;
  bit seen = 0;
  int violations = 0;
  longint rises = 0;

  // Narrowest pulses since the last restart, and over the whole run
  realtime narrowest_high;
  realtime narrowest_low;
  realtime widest_low;
  realtime narrowest_high_run = 1.0e9;
  realtime narrowest_low_run = 1.0e9;

  initial restart();

  function automatic void restart();
    narrowest_high = 1.0e9;
    narrowest_low = 1.0e9;
    widest_low = 0;
  endfunction

  always @(clk) begin
    realtime width;
    if (enable && $isunknown(clk)) begin
      violations++;
      $display("ERROR %0.3f ns: clk_core unknown", $realtime);
    end else if (enable && seen) begin
      width = $realtime - last_edge;
      if (clk === 1'b0) begin
        if (width < narrowest_high)
          narrowest_high = width;
        if (width < narrowest_high_run)
          narrowest_high_run = width;
      end else begin
        if (width < narrowest_low)
          narrowest_low = width;
        if (width < narrowest_low_run)
          narrowest_low_run = width;
        if (width > widest_low)
          widest_low = width;
      end
      // Rounded to the picosecond, so that exactly half a clk_a period passes
      if (width < MIN_WIDTH_NS - 0.0005) begin
        string level;
        level = (clk === 1'b0) ? "high" : "low";
        violations++;
        $display("ERROR %0.3f ns: clk_core %s pulse of %0.3f ns, below %0.3f ns", $realtime, level, width,
                 MIN_WIDTH_NS);
      end
    end
    if (clk === 1'b1) begin
      rise_period = $realtime - last_rise;
      last_rise = $realtime;
      rises++;
    end
    last_edge = $realtime;
    seen = enable && !$isunknown(clk);
  end

endmodule
