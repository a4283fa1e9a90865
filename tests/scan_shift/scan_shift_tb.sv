// Scan shift through every chain of the placed netlist
`timescale 1ns/1ps
module scan_shift_tb;

  localparam real PERIOD_SCAN = 10.0;
  localparam real PERIOD_A = 1.0;
  localparam real PERIOD_B = 1.25;
  localparam int CHAINS = 8;
  localparam int CHECKED_BITS = 300;
  localparam int WALK_START = 100;

  logic        clk_a = 1'b0;
  logic        clk_b = 1'b0;
  logic        clk_scan = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        mrk_trigger;
  logic        mrk_dwell;
  logic        mrk_frame;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;

  // Functional inputs are unknown: in shift only the scan inputs may matter
  sifaka_evm dut (
    .clk_a         (clk_a),
    .clk_b         (clk_b),
    .smp_valid     (1'bx),
    .smp_i         (12'hxxx),
    .smp_q         (12'hxxx),
    .mrk_trigger   (mrk_trigger),
    .mrk_dwell     (mrk_dwell),
    .mrk_frame     (mrk_frame),
    .clk_host      (1'bx),
    .s_axis_tdata  ({64{1'bx}}),
    .s_axis_tvalid (1'bx),
    .s_axis_tlast  (1'bx),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'bx),
    .clk_scan      (clk_scan),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .rst_clock_n   (1'b1),
    .rst_core_n    (1'b1),
    .rst_host_n    (1'b1)
  );

  // The plan clocks run, and their switch legs must stay off
  always #(PERIOD_A / 2) clk_a = ~clk_a;

  initial begin
    #(0.37);
    forever #(PERIOD_B / 2) clk_b = ~clk_b;
  end

  int lengths[CHAINS];
  int inversions[CHAINS];
  int stuck_chain = -1;
  int trace_chain = -1;

  // 0011 repeated, a phase apart on each chain, with one walking one per chain after WALK_START
  function automatic logic pattern(int chain, int cycle);
    if (cycle >= WALK_START && cycle < WALK_START + 8 * CHAINS + 8)
      return cycle == WALK_START + 8 * chain + 3;
    return ((cycle + chain) / 2) % 2;
  endfunction

  initial begin
    int cycles;
    int errors;
    int checked[CHAINS];
    int mismatches[CHAINS];
    int unknowns[CHAINS];
    int walk_seen[CHAINS];
    int zeros[CHAINS];
    logic expected;
    logic observed;

    errors = 0;
    cycles = 0;
    foreach (lengths[i]) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", i), lengths[i])
          || !$value$plusargs($sformatf("chain_inversions_%0d=%%d", i), inversions[i]))
        $fatal(1, "SCAN SHIFT FAIL no length or inversions given for chain %0d", i);
      if (lengths[i] < 1)
        $fatal(1, "SCAN SHIFT FAIL chain %0d has no flops", i);
      if (lengths[i] + CHECKED_BITS > cycles)
        cycles = lengths[i] + CHECKED_BITS;
      checked[i] = 0;
      mismatches[i] = 0;
      unknowns[i] = 0;
      walk_seen[i] = -1;
      zeros[i] = 0;
    end
    void'($value$plusargs("stuck_chain=%d", stuck_chain));
    void'($value$plusargs("trace_chain=%d", trace_chain));
    if (stuck_chain >= 0)
      $display("NOTE fault planted: scan_in[%0d] stuck at 0", stuck_chain);

    // Edge k takes pattern bit k, and after it the last flop of a chain of length L holds bit
    // k - L + 1, inverted once per flop and once per inverter on the way.
    #(PERIOD_SCAN);
    for (int k = 0; k < cycles; k++) begin
      foreach (lengths[i])
        scan_in[i] = (i == stuck_chain) ? 1'b0 : pattern(i, k);
      #(PERIOD_SCAN / 2);
      clk_scan = 1'b1;
      #(PERIOD_SCAN * 0.4);
      foreach (lengths[i])
        if (k >= lengths[i] - 1) begin
          observed = scan_out[i] ^ inversions[i][0];
          expected = pattern(i, k - lengths[i] + 1);
          checked[i]++;
          if (i == trace_chain)
            $display("TRACE shift %0d scan_out[%0d] %b expected %b", k, i, scan_out[i], expected ^ inversions[i][0]);
          if ($isunknown(scan_out[i])) begin
            unknowns[i]++;
          end else if (observed !== expected) begin
            if (mismatches[i] < 3)
              $display("ERROR %0.1f ns: scan_out[%0d] %b at shift %0d, expected %b", $realtime, i,
                       scan_out[i], k, expected ^ inversions[i][0]);
            mismatches[i]++;
          end
        end
      // The walking one is the only 1 after three 0s, so where it comes out gives the length
      foreach (lengths[i])
        if ($isunknown(scan_out[i])) begin
          zeros[i] = 0;
        end else if ((scan_out[i] ^ inversions[i][0]) === 1'b1) begin
          if (zeros[i] >= 3 && walk_seen[i] < 0)
            walk_seen[i] = k - (WALK_START + 8 * i + 3) + 1;
          zeros[i] = 0;
        end else begin
          zeros[i]++;
        end
      #(PERIOD_SCAN * 0.1);
      clk_scan = 1'b0;
    end

    $display("");
    $display("chain  flops  inversions  bits checked  unknown  wrong  length from the walking one");
    foreach (lengths[i]) begin
      $display("%5d %6d %11d %13d %8d %6d %28d", i, lengths[i], inversions[i], checked[i], unknowns[i],
               mismatches[i], walk_seen[i]);
      if (unknowns[i] > 0 || mismatches[i] > 0 || walk_seen[i] != lengths[i] || checked[i] < CHECKED_BITS)
        errors++;
    end
    if (errors > 0)
      $fatal(1, "SCAN SHIFT FAIL (%0d chains)", errors);
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
