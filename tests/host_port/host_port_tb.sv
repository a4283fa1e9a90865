// Host link of sifaka_evm at its ports, at the clocks of either speed grade
`timescale 1ns/1ps
`include "bench_setup.svh"
module host_port_tb;
  import sifaka_evm_tb_pkg::*;

  localparam real PERIOD_HOST = 2.0;
  localparam real SAMPLE_SKEW = 0.05;
  localparam real POWER_UP_NS = 80.0;
  localparam real HOST_RESET_NS = 16.0;
  localparam real CORE_RESET_NS = 16.0;
  localparam real PAIR_RESET_NS = 24.0;
  localparam real RESET_AFTER_EDGE_NS = 1.0;
  localparam int ANSWER_CYCLES = 60;
  localparam int CUT_CYCLES = 60;
  localparam int STOP_PROBE_CYCLES = 40;
  localparam int RUN_WORDS = 1025;
  localparam int RUN_BREAK_WORDS = 300;
  localparam int STALL_CYCLES = 4;
  localparam int STALL_AFTER_RELEASE = 10;
  localparam logic [15:0] REG_SCRATCH = 16'h0034;

  localparam string CHECK_A = "A core clock stopped";
  localparam string CHECK_B = "B resets together";
  localparam string CHECK_C = "C capture done count";
  localparam string CHECK_D = "D cut packet rule";
  localparam string CHECK_E = "E stalled port at a reset";
  localparam string CHECK_BENCH = "bench";

  `SIFAKA_EVM_SIGNALS(= 1'b0)
  `SIFAKA_EVM_DUT
  `SIFAKA_EVM_RESETS
  `SIFAKA_EVM_HOST_LINK(0)
  `SIFAKA_EVM_SAMPLE_SOURCE(0)

  assign scan_mode = 1'b0;
  assign scan_en = 1'b0;
  assign scan_in = 8'h00;

  // Run options
  int grade = 1;
  real period_a = 1.0;
  real period_b = 1.25;
  int slip_ps = 0;
  string case_root = "tests/cases";
  bit fault_short_run = 0;

  function automatic void read_options();
    void'($value$plusargs("grade=%d", grade));
    if (grade == 2) begin
      period_a = 0.9;
      period_b = 1.125;
    end else if (grade != 1) begin
      $fatal(1, "HOST PORT FAIL unknown speed grade %0d", grade);
    end
    void'($value$plusargs("slip_ps=%d", slip_ps));
    void'($value$plusargs("cases=%s", case_root));
    fault_short_run = $test$plusargs("fault_short_run");
  endfunction

  // Bench random numbers, independent of the simulator's generator
  int unsigned random_state = 32'h9E37_79B9;

  function automatic int unsigned draw(int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return (range == 0) ? 0 : random_state % range;
  endfunction

  // Verdict, counted by check
  string area = CHECK_BENCH;
  int errors = 0;
  int errors_of[string];

  function automatic void fail_in(string check, string text);
    errors++;
    if (!errors_of.exists(check))
      errors_of[check] = 0;
    errors_of[check]++;
    $display("ERROR %0.3f ns [%s] %s", $realtime, check, text);
  endfunction

  function automatic void fail(string text);
    fail_in(area, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE %0.3f ns: %s", $realtime, text);
  endfunction

  // Clocks. clk_a stops low while run_a is clear, and a_last_edge is the time of its last
  // falling edge. At grade 2 clk_b alternates 562 and 563 ps phases. The egress is sampled just
  // before each rising edge of clk_host, so each sample is the handshake of that edge.
  bit run_a = 1;
  bit a_stopped = 0;
  realtime a_last_edge = 0;

  initial begin
    read_options();
    #(0.3);
    forever begin
      if (!run_a) begin
        a_stopped = 1;
        wait (run_a);
        a_stopped = 0;
      end
      clk_a = 1'b1;
      #(period_a / 2);
      clk_a = 1'b0;
      a_last_edge = $realtime;
      #(period_a / 2);
    end
  end

  initial begin
    real high;
    read_options();
    high = $floor(period_b * 1000.0 / 2) / 1000.0;
    #(0.3 + 0.41);
    forever begin
      clk_b = 1'b1;
      #(high);
      clk_b = 1'b0;
      #(period_b - high);
    end
  end

  initial begin
    read_options();
    #(1.13);
    forever begin
      clk_host = 1'b1;
      #(PERIOD_HOST / 2);
      clk_host = 1'b0;
      #(PERIOD_HOST / 2 + slip_ps / 1000.0 - SAMPLE_SKEW);
      egress_sample();
      #(SAMPLE_SKEW);
    end
  end

  // Egress monitor. Every word is kept with its tlast and time. Packets are split at tlast and
  // judged by the header's payload count: a packet is whole exactly when its payload words up to
  // tlast number the count, and a cut one ends with the error trailer, twice when only its last
  // payload word is missing. After the three resets together the closing run of error trailers
  // is taken apart from the packets, up to its word with tlast.
  typedef struct {
    logic [63:0] data;
    logic        last;
    realtime     at;
  } beat_t;

  beat_t beats[$];
  bit open = 0;
  logic [63:0] head;
  logic [63:0] body[$];
  realtime head_time;
  int head_index;
  realtime disturb_time = -1.0e9;

  // Closing run: due from the assertion of the three resets together until a trailer with tlast.
  // run_first is the index in beats at the last such assertion, and run_words counts the trailers
  // since the run began, across restarts.
  bit run_due = 0;
  int run_first = 0;
  int run_words = 0;

  // Answers by tag. They are taken even inside an open packet, where a capture word can never
  // stand for one (its top byte is a sign extension), so that a faulty packet loses no answer.
  logic [63:0] answer_of[int];

  // Packets closed, by tag
  logic [63:0] closed_head[int];
  bit closed_whole[int];
  int closed_data[int];
  realtime closed_time[int];

  // Capture contents that whole readouts must match
  bit expect_valid = 0;
  logic [63:0] expect_head;
  logic [63:0] expect_words[$];

  // Host resets: the sample before the edge at which a reset acts tells whether it met a packet
  bit host_act_pending = 0;
  int host_resets_met = 0;
  int met_words[$];
  int cut_packets = 0;
  int whole_packets = 0;
  int double_trailers = 0;

  function automatic string packet_text();
    return $sformatf("packet %016h (header at %0.3f ns)", head, head_time);
  endfunction

  function automatic void compare_data(int words);
    if (!expect_valid || head[63:56] != TYPE_CAPTURE || head[47:32] != 16'(expect_words.size()))
      return;
    for (int i = 0; i < words; i++)
      if (body[i] !== expect_words[i]) begin
        fail($sformatf("%s word %0d is %016h, the capture holds %016h (%0d of %0d payload words up to tlast)",
                       packet_text(), i, body[i], expect_words[i], body.size(), head[47:32]));
        return;
      end
  endfunction

  function automatic void close_packet();
    int count;
    int words;
    int tag;
    bit whole;
    count = int'(head[47:32]);
    words = body.size();
    whole = (words == count);
    if (whole) begin
      whole_packets++;
      compare_data(words);
    end else begin
      cut_packets++;
      if (words == 0 || body[words - 1] !== TRAILER_WORD) begin
        fail($sformatf("%s has %0d payload words up to tlast against its count of %0d, and ends with %016h, not the error trailer",
                       packet_text(), words, count, (words == 0) ? head : body[words - 1]));
      end else if (words == count + 1) begin
        double_trailers++;
        if (body[words - 2] !== TRAILER_WORD)
          fail($sformatf("%s has one payload word more than its count of %0d, and word %0d is %016h, not a second error trailer",
                         packet_text(), count, words - 2, body[words - 2]));
        else
          compare_data(words - 2);
      end else if (words > count + 1) begin
        fail($sformatf("%s runs to %0d payload words against its count of %0d", packet_text(), words, count));
      end else begin
        compare_data(words - 1);
      end
      if (disturb_time < head_time - 20.0)
        fail($sformatf("%s cut after %0d payload words with no reset or clock stop since it began", packet_text(),
                       words));
      note($sformatf("%s cut: %0d payload words up to tlast, count %0d", packet_text(), words, count));
    end
    record_closed(whole, whole ? words : ((words == count + 1) ? words - 2 : words - 1));
  endfunction

  function automatic void record_closed(bit whole, int data_words);
    int tag;
    tag = int'(head[55:48]);
    if (head[63:56] == TYPE_RESULT)
      tag = -1;
    closed_head[tag] = head;
    closed_whole[tag] = whole;
    closed_data[tag] = data_words;
    closed_time[tag] = $realtime + SAMPLE_SKEW;
    open = 0;
  endfunction

  // A packet open at the three resets ends at the closing run's tlast. The host's length rule
  // counts the run as its payload, so the packet is cut unless the run is too short.
  function automatic void close_by_run();
    int count;
    count = int'(head[47:32]);
    cut_packets++;
    if (body.size() + run_words == count)
      fail($sformatf("%s taken as whole by the length rule: %0d payload words and a closing run of %0d up to tlast make its count",
                     packet_text(), body.size(), run_words));
    compare_data(body.size());
    note($sformatf("%s cut by the closing run: %0d payload words, then %0d run words up to tlast, count %0d",
                   packet_text(), body.size(), run_words, count));
    record_closed(0, body.size());
  endfunction

  function automatic void take_beat(logic [63:0] data, logic last);
    beat_t beat;
    beat.data = data;
    beat.last = last;
    beat.at = $realtime + SAMPLE_SKEW;
    beats.push_back(beat);
    if ((data[63:56] == TYPE_ACK || data[63:56] == TYPE_DATA) && last === 1'b1)
      answer_of[int'(data[55:48])] = data;

    // Closing run. Any other word ends it, and is then taken as the host would take it, after
    // the run's words as payload of a packet left open.
    if (run_due) begin
      if (data === TRAILER_WORD) begin
        run_words++;
        if (last === 1'b1) begin
          run_due = 0;
          if (open)
            close_by_run();
        end
        return;
      end
      run_due = 0;
      if (open)
        repeat (run_words)
          body.push_back(TRAILER_WORD);
    end

    if (open) begin
      body.push_back(data);
      if (last === 1'b1)
        close_packet();
      else if (body.size() > int'(head[47:32]) + 2) begin
        fail($sformatf("%s has no tlast after %0d payload words", packet_text(), body.size()));
        open = 0;
      end
      return;
    end
    case (data[63:56])
      TYPE_ACK, TYPE_DATA: begin
        if (last !== 1'b1)
          fail($sformatf("answer %016h without tlast", data));
      end
      TYPE_RESULT, TYPE_CAPTURE, TYPE_DWELL: begin
        head = data;
        head_time = beat.at;
        head_index = beats.size() - 1;
        body.delete();
        open = 1;
        if (last === 1'b1)
          close_packet();
      end
      TYPE_TRAILER:
        fail($sformatf("error trailer %016h last %b outside a packet", data, last));
      default:
        fail($sformatf("word %016h last %b at a packet start: payload with no header", data, last));
    endcase
  endfunction

  function automatic void egress_sample();
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
      take_beat(m_axis_tdata, m_axis_tlast);
    else if ($isunknown(m_axis_tvalid) && rst_host_n === 1'b1 && $realtime > POWER_UP_NS)
      fail($sformatf("m_axis_tvalid %b", m_axis_tvalid));
    if (host_act_pending) begin
      host_act_pending = 0;
      if (open) begin
        host_resets_met++;
        met_words.push_back(body.size());
      end
    end
  endfunction

  function automatic void resets_asserted(bit clock, bit core, bit host);
    note($sformatf("resets asserted (clock %b, core %b, host %b)%s", clock, core, host,
                   open ? $sformatf(", %0d payload words of %016h out", body.size(), head) : ""));
    disturb_time = $realtime;
    if (host)
      host_act_pending = 1;
    if (clock && core && host) begin
      if (!run_due)
        run_words = 0;
      run_due = 1;
      run_first = beats.size();
    end
  endfunction

  function automatic void resets_released(bit clock, bit core, bit host);
    note($sformatf("resets released (clock %b, core %b, host %b)", clock, core, host));
  endfunction

  // Link tasks

  task automatic host_cycles(int cycles);
    repeat (cycles)
      @(posedge clk_host);
  endtask

  function automatic int send(logic [7:0] opcode, logic [15:0] address, logic [31:0] data, int gap = 0);
    int tag;
    tag = u_link.push_command(opcode, address, data, gap);
    answer_of.delete(tag);
    closed_head.delete(tag);
    closed_whole.delete(tag);
    closed_data.delete(tag);
    closed_time.delete(tag);
    return tag;
  endfunction

  task automatic answer(int tag, int cycles, output logic [63:0] reply, output bit answered);
    realtime limit;
    limit = $realtime + cycles * PERIOD_HOST;
    while (!answer_of.exists(tag) && $realtime < limit)
      @(posedge clk_host);
    answered = answer_of.exists(tag);
    reply = answered ? answer_of[tag] : '0;
  endtask

  task automatic read_reg(logic [15:0] address, output logic [31:0] value, output int status);
    int tag;
    logic [63:0] reply;
    bit answered;
    tag = send(OP_READ, address, 32'd0);
    answer(tag, 2000, reply, answered);
    value = reply[31:0];
    if (!answered)
      status = 256;
    else if (reply[63:56] == TYPE_DATA)
      status = 0;
    else
      status = int'(reply[7:0]);
  endtask

  task automatic write_reg(logic [15:0] address, logic [31:0] value, output int status);
    int tag;
    logic [63:0] reply;
    bit answered;
    tag = send(OP_WRITE, address, value);
    answer(tag, 2000, reply, answered);
    status = answered ? int'(reply[7:0]) : 256;
  endtask

  // The core counts as up when READ ID gets its DATA
  task automatic wait_core_up(string after, output bit up);
    logic [31:0] value;
    int status;
    realtime limit;
    limit = $realtime + 10000.0;
    up = 0;
    while (!up && $realtime < limit) begin
      read_reg(REG_ID, value, status);
      up = (status == 0 && value == ID_VALUE);
      if (!up)
        host_cycles(10);
    end
    if (!up)
      fail($sformatf("core not up 10 us after %s", after));
  endtask

  task automatic wait_egress_quiet(int cycles);
    int quiet;
    realtime limit;
    quiet = 0;
    limit = $realtime + 20000.0;
    while (quiet < cycles && $realtime < limit) begin
      @(posedge clk_host);
      quiet = (m_axis_tvalid === 1'b1) ? 0 : quiet + 1;
    end
    if (open) begin
      fail($sformatf("%s still open after %0d payload words", packet_text(), body.size()));
      open = 0;
    end
  endtask

  // Arm with trigger at arm and wait for done
  task automatic arm_capture(int post, output bit done);
    int status;
    logic [31:0] value;
    realtime limit;
    done = 0;
    write_reg(REG_CAPTURE_CTRL, 32'(post << 16) | 32'd1, status);
    if (status != STATUS_OK) begin
      fail($sformatf("arming the capture answered status %0d", status));
      return;
    end
    limit = $realtime + 20000.0;
    while (!done && $realtime < limit) begin
      read_reg(REG_CAPTURE_STATUS, value, status);
      done = (status == 0 && value[2]);
      if (!done)
        host_cycles(post > 100 ? 100 : 5);
    end
    if (!done)
      fail($sformatf("capture of POST_COUNT %0d not done", post));
  endtask

  task automatic wait_closed(int tag, int cycles, output bit closed);
    realtime limit;
    limit = $realtime + cycles * PERIOD_HOST;
    while (!closed_head.exists(tag) && $realtime < limit)
      @(posedge clk_host);
    closed = closed_head.exists(tag);
  endtask

  // A whole readout of the capture, kept as what later readouts must match
  task automatic reference_readout(int words, output bit ok);
    int tag;
    bit closed;
    expect_valid = 0;
    tag = send(OP_CAPTURE, 16'h0000, 32'd0);
    wait_closed(tag, 4000 + 4 * words, closed);
    ok = closed && closed_whole[tag] && closed_data[tag] == words;
    if (!ok) begin
      fail($sformatf("reference readout of %0d words: %s", words,
                     closed ? $sformatf("header %016h, %0d words", closed_head[tag], closed_data[tag]) : "no packet"));
      return;
    end
    expect_head = closed_head[tag];
    expect_words = body;
    expect_valid = 1;
  endtask

  // Wait until the capture packet of tag has sent its header and words payload words
  task automatic wait_words(int tag, int words, int cycles, output bit reached);
    realtime limit;
    limit = $realtime + cycles * PERIOD_HOST;
    reached = 0;
    while (!reached && $realtime < limit) begin
      @(posedge clk_host);
      reached = open && int'(head[55:48]) == tag && head[63:56] == TYPE_CAPTURE && body.size() >= words;
      if ((!open && closed_head.exists(tag)) || answer_of.exists(tag))
        break;
    end
  endtask

  // B: closing run after the three resets together

  // Wait for the run's word with tlast, or for a word that ends it early
  task automatic wait_run(string label, int cycles);
    realtime limit;
    limit = $realtime + cycles * PERIOD_HOST;
    while (run_due && $realtime < limit)
      @(posedge clk_host);
    if (run_due) begin
      fail($sformatf("%s: closing run still without tlast after %0d words", label, run_words));
      run_due = 0;
    end
  endtask

  // The words from index first on must be exactly the run, with tlast on its last word alone.
  // Returns the index after the run, or -1.
  function automatic int run_end(int first, string label);
    for (int i = 0; i < RUN_WORDS; i++) begin
      if (first + i >= beats.size()) begin
        fail($sformatf("%s: closing run of %0d error trailers, expected %0d", label, i, RUN_WORDS));
        return -1;
      end
      if (beats[first + i].data !== TRAILER_WORD || beats[first + i].last !== ((i == RUN_WORDS - 1) ? 1'b1 : 1'b0)) begin
        fail($sformatf("%s: egress word %0d after the three resets is %016h last %b at %0.3f ns, expected error trailer %0d of %0d %s tlast",
                       label, i + 1, beats[first + i].data, beats[first + i].last, beats[first + i].at, i + 1,
                       RUN_WORDS, (i == RUN_WORDS - 1) ? "with" : "without"));
        return -1;
      end
    end
    return first + RUN_WORDS;
  endfunction

  // A command sent during the run is answered by the first word after it
  function automatic void answer_after_run(int next, int probe, string label);
    if (next < 0)
      return;
    if (next >= beats.size())
      fail($sformatf("%s: no egress word after the closing run, expected the answer to READ PLAN_STATUS", label));
    else if (beats[next].data[63:32] != {TYPE_DATA, 8'(probe), REG_PLAN_STATUS} || beats[next].last !== 1'b1)
      fail($sformatf("%s: egress word after the closing run is %016h last %b at %0.3f ns, expected DATA for READ PLAN_STATUS (tag %02h) with tlast",
                     label, beats[next].data, beats[next].last, beats[next].at, probe));
    else
      note($sformatf("%s: closing run of %0d words from %0.3f to %0.3f ns, then the answer", label, RUN_WORDS,
                     beats[next - RUN_WORDS].at, beats[next - 1].at));
  endfunction

  // The host's view of the packet with its header at index start: it runs to the first tlast
  // and is whole exactly when its payload words there number the header's count. Returns the
  // index after it.
  function automatic int host_packet_end(int start, output bit whole);
    int index;
    index = start;
    while (index < beats.size() && beats[index].last !== 1'b1)
      index++;
    whole = index < beats.size() && index - start == int'(beats[start].data[47:32]);
    return index + 1;
  endfunction

  function automatic int answer_index(int start, int tag);
    for (int i = start; i < beats.size(); i++)
      if (beats[i].data[63:48] == {TYPE_DATA, 8'(tag)} && beats[i].last === 1'b1)
        return i;
    return -1;
  endfunction

  // The power-up reset: the run before any other word, and a command sent at the release
  // answered after it
  task automatic check_power_up();
    int probe;
    int next;
    bit answered;
    logic [63:0] reply;
    area = CHECK_B;
    probe = send(OP_READ, REG_PLAN_STATUS, 32'd0);
    wait_run("power-up", RUN_WORDS + ANSWER_CYCLES);
    answer(probe, ANSWER_CYCLES, reply, answered);
    next = run_end(0, "power-up");
    answer_after_run(next, probe, "power-up");
  endtask

  // A capture readout of post + 1 words cut by the three resets, 1 ns after the clk_host edge
  // at which point payload words had left
  task automatic closing_run_cut(int post, int point);
    string label;
    int tag;
    int probe;
    int header;
    int packet_end;
    int probe_at;
    int next;
    bit ok;
    bit reached;
    bit whole;
    bit answered;
    logic [63:0] reply;
    area = CHECK_B;
    label = $sformatf("three resets after %0d of %0d payload words", point, post + 1);
    arm_capture(post, ok);
    if (ok)
      reference_readout(post + 1, ok);
    if (!ok)
      return;
    tag = send(OP_CAPTURE, 16'h0000, 32'd0);
    wait_words(tag, point, 4000, reached);
    if (!reached) begin
      fail($sformatf("%s: capture readout did not reach %0d payload words", label, point));
      wait_egress_quiet(20);
      return;
    end
    header = head_index;
    #(RESET_AFTER_EDGE_NS);
    pulse_resets(PAIR_RESET_NS, PAIR_RESET_NS, PAIR_RESET_NS);
    probe = send(OP_READ, REG_PLAN_STATUS, 32'd0);
    wait_run(label, RUN_WORDS + ANSWER_CYCLES);
    answer(probe, ANSWER_CYCLES, reply, answered);
    next = run_end(run_first, label);
    answer_after_run(next, probe, label);

    // The host's length rule on the cut packet
    packet_end = host_packet_end(header, whole);
    probe_at = answer_index(header, probe);
    if (whole)
      fail($sformatf("%s: the length rule takes packet %016h as whole, with %0d payload words up to tlast", label,
                     beats[header].data, packet_end - header - 1));
    if (probe_at >= 0 && probe_at < packet_end)
      fail($sformatf("%s: the length rule takes the answer %016h as payload word %0d of packet %016h", label,
                     beats[probe_at].data, probe_at - header, beats[header].data));
    expect_valid = 0;
    wait_egress_quiet(20);
    wait_core_up(label, ok);
  endtask

  // Three resets together 1 ns after a clk_host edge, with no packet open, and a wait until the
  // run has sent RUN_BREAK_WORDS words
  task automatic start_run(string label, output bit reached);
    realtime limit;
    @(posedge clk_host);
    #(RESET_AFTER_EDGE_NS);
    pulse_resets(PAIR_RESET_NS, PAIR_RESET_NS, PAIR_RESET_NS);
    limit = $realtime + (RUN_BREAK_WORDS + ANSWER_CYCLES) * PERIOD_HOST;
    while (run_due && beats.size() - run_first < RUN_BREAK_WORDS && $realtime < limit)
      @(posedge clk_host);
    reached = run_due && beats.size() - run_first >= RUN_BREAK_WORDS;
    if (!reached) begin
      fail($sformatf("%s: the closing run did not reach %0d words, %0d egress words after the three resets", label,
                     RUN_BREAK_WORDS, beats.size() - run_first));
      run_due = 0;
      wait_egress_quiet(20);
    end
  endtask

  // rst_host_n, alone or with rst_core_n, during the run: the port still sends the run once
  task automatic run_host_reset(bit core);
    string label;
    int first;
    int probe;
    int next;
    int sent;
    bit ok;
    bit reached;
    bit answered;
    logic [63:0] reply;
    area = CHECK_B;
    label = {"rst_host_n", core ? " with rst_core_n" : " alone", " during the closing run"};
    start_run(label, reached);
    if (!reached)
      return;
    first = run_first;
    sent = beats.size() - first;
    #(RESET_AFTER_EDGE_NS);
    pulse_resets(0, core ? PAIR_RESET_NS : 0, PAIR_RESET_NS);
    probe = send(OP_READ, REG_PLAN_STATUS, 32'd0);
    wait_run(label, RUN_WORDS + ANSWER_CYCLES);
    answer(probe, ANSWER_CYCLES, reply, answered);
    note($sformatf("%s: reset after %0d run words", label, sent));
    next = run_end(first, label);
    answer_after_run(next, probe, label);
    wait_egress_quiet(20);
    wait_core_up(label, ok);
  endtask

  // The three resets again during the run: the run starts again from its first word
  task automatic run_restart();
    string label;
    int first;
    int second;
    int probe;
    int next;
    bit ok;
    bit reached;
    bit answered;
    logic [63:0] reply;
    area = CHECK_B;
    label = "three resets again during the closing run";
    start_run(label, reached);
    if (!reached)
      return;
    first = run_first;
    #(RESET_AFTER_EDGE_NS);
    pulse_resets(PAIR_RESET_NS, PAIR_RESET_NS, PAIR_RESET_NS);
    second = run_first;
    probe = send(OP_READ, REG_PLAN_STATUS, 32'd0);
    wait_run(label, RUN_WORDS + ANSWER_CYCLES);
    answer(probe, ANSWER_CYCLES, reply, answered);
    note($sformatf("%s: second reset after %0d run words", label, second - first));
    for (int i = first; i < second; i++)
      if (beats[i].data !== TRAILER_WORD || beats[i].last !== 1'b0) begin
        fail($sformatf("%s: egress word %0d of the first run is %016h last %b, expected the error trailer without tlast",
                       label, i - first + 1, beats[i].data, beats[i].last));
        break;
      end
    next = run_end(second, label);
    answer_after_run(next, probe, label);
    wait_egress_quiet(20);
    wait_core_up(label, ok);
  endtask

  // C: every CAPTURE_STATUS read that shows done shows the final count
  task automatic capture_status_sweep();
    int first_done;
    int done_reads;
    int busy_reads;
    int short_reads;
    int tag;
    int status;
    bit answered;
    bit closed;
    logic [63:0] reply;
    logic [31:0] value;
    area = CHECK_C;
    first_done = -1;
    done_reads = 0;
    busy_reads = 0;
    short_reads = 0;

    // The read goes gap clk_host cycles behind the arming write. A first pass finds the gap at
    // which done first shows, and the sweep puts 72 reads on the six gaps around it, where the
    // read meets the capture's last words at every phase of clk_core.
    for (int pass = 0; pass < 2; pass++)
      for (int read = 0; read < (pass == 0 ? 40 : 72); read++) begin
        int gap;
        int write_tag;
        if (pass == 0)
          gap = read;
        else
          gap = first_done - 3 + (read % 6);
        if (gap < 0)
          gap = 0;
        write_tag = send(OP_WRITE, REG_CAPTURE_CTRL, 32'h0005_0001);
        tag = send(OP_READ, REG_CAPTURE_STATUS, 32'd0, gap);
        answer(write_tag, 2000, reply, answered);
        if (!answered || reply != {TYPE_ACK, 8'(write_tag), REG_CAPTURE_CTRL, 32'(STATUS_OK)}) begin
          fail($sformatf("arming the capture answered %016h", reply));
          continue;
        end
        answer(tag, 2000, reply, answered);
        value = reply[31:0];
        if (!answered || reply[63:56] != TYPE_DATA) begin
          fail($sformatf("READ CAPTURE_STATUS %0d clk_host cycles behind the arming write answered %016h", gap, reply));
          continue;
        end
        if (pass == 0) begin
          if (value[2] && first_done < 0)
            first_done = gap;
          if (first_done >= 0 && gap > first_done + 3)
            break;
        end else if (value[2]) begin
          done_reads++;
          if (value != 32'h0006_0006) begin
            short_reads++;
            fail($sformatf("read %0d, %0d clk_host cycles behind the arming write: CAPTURE_STATUS %08h with done set, expected 00060006",
                           read, gap, value));
          end
        end else begin
          busy_reads++;
          if (value[26:16] > 6 || value[1] !== 1'b1)
            fail($sformatf("read %0d: CAPTURE_STATUS %08h before done, expected triggered with at most 6 words", read,
                           value));
        end

        // The capture ends before the next arm. The random wait moves the next arm to another
        // phase of clk_core and another position of the symbol stream.
        host_cycles(30 + draw(37));
      end
    note($sformatf("CAPTURE_STATUS: done first seen %0d clk_host cycles behind the arming write; sweep of 72 reads: %0d done (%0d of them short), %0d before done",
                   first_done, done_reads, short_reads, busy_reads));
    if (done_reads < 10 || busy_reads < 10)
      fail($sformatf("the sweep did not cross the end of the capture: %0d reads done, %0d before done", done_reads,
                     busy_reads));

    // The readout's header gives the same count
    read_reg(REG_CAPTURE_STATUS, value, status);
    if (status != 0 || value != 32'h0006_0006)
      fail($sformatf("CAPTURE_STATUS %08h (status %0d) after the capture, expected 00060006", value, status));
    tag = send(OP_CAPTURE, 16'h0000, 32'd0);
    wait_closed(tag, 4000, closed);
    if (!closed)
      fail("no capture packet for CAPTURE_READ");
    else if (closed_head[tag] != {TYPE_CAPTURE, 8'(tag), 16'd6, 1'b1, 31'd0} || !closed_whole[tag])
      fail($sformatf("capture header %016h with %0d words, expected %02h%02h000680000000 whole", closed_head[tag],
                     closed_data[tag], TYPE_CAPTURE, tag));
    wait_egress_quiet(20);
  endtask

  // D: capture readouts cut by a reset at every handshake point from the header to the last word
  task automatic cut_sweep(bit core, int post);
    int words;
    int met_before;
    int cuts_before;
    int whole_before;
    int doubles_before;
    bit ok;
    area = CHECK_D;
    words = post + 1;
    met_before = host_resets_met;
    cuts_before = cut_packets;
    whole_before = whole_packets;
    doubles_before = double_trailers;
    met_words.delete();
    for (int point = 0; point <= words; point++)
      for (int late = 0; late < 2; late++) begin
        int tag;
        bit reached;
        bit closed;
        if (core || (point == 0 && late == 0)) begin
          arm_capture(post, ok);
          if (ok)
            reference_readout(words, ok);
          if (!ok)
            return;
        end
        tag = send(OP_CAPTURE, 16'h0000, 32'd0);
        wait_words(tag, point, 4000, reached);
        if (!reached && !(point == words && closed_head.exists(tag))) begin
          fail($sformatf("capture readout did not reach %0d payload words", point));
          wait_egress_quiet(20);
          continue;
        end
        #(late ? RESET_AFTER_EDGE_NS + 0.6 : RESET_AFTER_EDGE_NS);
        if (core)
          pulse_resets(0, CORE_RESET_NS, 0);
        else
          pulse_resets(0, 0, HOST_RESET_NS);
        wait_closed(tag, 200, closed);
        wait_egress_quiet(40);
        if (core)
          wait_core_up("rst_core_n", ok);
        else
          host_cycles(20);
        if (core || !closed)
          note($sformatf("%s after %0d payload words (+%0.1f ns): %s", core ? "rst_core_n" : "rst_host_n", point,
                         late ? RESET_AFTER_EDGE_NS + 0.6 : RESET_AFTER_EDGE_NS,
                         closed ? $sformatf("packet %s with %0d data words", closed_whole[tag] ? "whole" : "cut",
                                            closed_data[tag]) : "no packet closed"));
      end
    expect_valid = 0;
    if (!core) begin
      string sizes;
      bit last_missing;
      sizes = "";
      last_missing = 0;
      foreach (met_words[i]) begin
        sizes = {sizes, $sformatf(" %0d", met_words[i])};
        last_missing |= (met_words[i] == words - 1);
      end
      note($sformatf("rst_host_n, %0d-word capture: %0d resets met an open packet (payload words out:%s), %0d cut packets (%0d with two trailers), %0d whole",
                     words, host_resets_met - met_before, sizes, cut_packets - cuts_before, double_trailers - doubles_before,
                     whole_packets - whole_before));
      if (!last_missing)
        fail("no rst_host_n met a packet with only its last payload word still to leave");
      if (cut_packets - cuts_before != host_resets_met - met_before)
        fail($sformatf("%0d rst_host_n resets met an open packet, but %0d packets were seen cut (a cut packet must be told from a whole one)",
                       host_resets_met - met_before, cut_packets - cuts_before));
    end else begin
      note($sformatf("rst_core_n, %0d-word capture: %0d cut packets (%0d with two trailers), %0d whole", words, cut_packets - cuts_before,
                     double_trailers - doubles_before, whole_packets - whole_before));
      if (cut_packets == cuts_before)
        fail("no rst_core_n cut a packet on its way");
    end
  endtask

  // The host link keeps m_axis_tready high, so the bench sets the link's variable itself, at a
  // falling edge of clk_host as the link changes its own outputs
  task automatic set_ready(bit ready);
    @(negedge clk_host);
    u_link.m_axis_tready = ready;
  endtask

  // E: m_axis_tready held low while the port shows word shown of a readout of words payload
  // words (0 is the header), rst_host_n acting there alone or with rst_clock_n or rst_core_n,
  // and m_axis_tready held low for hold_cycles more after the release
  task automatic stall_cut(int words, int shown, int hold_cycles, bit clock, bit core);
    string name;
    string label;
    int tag;
    int probe;
    int first;
    int waited;
    int errors_before;
    bit ok;
    bit reached;
    bit answered;
    bit closed;
    logic [63:0] reply;
    logic [63:0] shown_data;
    logic shown_last;
    logic [63:0] expect_data[$];
    logic expect_last[$];
    area = CHECK_E;
    name = {"rst_host_n", core ? " with rst_core_n" : "", clock ? " with rst_clock_n" : ""};
    label = shown == 0 ? $sformatf("%s with the header of a %0d-word readout stalled", name, words)
                       : $sformatf("%s with payload word %0d of %0d stalled", name, shown, words);
    label = $sformatf("%s, %0d cycles more after the release", label, hold_cycles);
    arm_capture(words - 1, ok);
    if (ok)
      reference_readout(words, ok);
    if (!ok)
      return;

    errors_before = errors;

    // Stall the port on the chosen word
    if (shown == 0) begin
      set_ready(0);
      tag = send(OP_CAPTURE, 16'h0000, 32'd0);
    end else begin
      tag = send(OP_CAPTURE, 16'h0000, 32'd0);
      wait_words(tag, shown - 1, 4000, reached);
      if (!reached) begin
        fail($sformatf("%s: capture readout did not reach %0d payload words", label, shown - 1));
        wait_egress_quiet(20);
        return;
      end
      set_ready(0);
    end
    waited = 0;
    while (m_axis_tvalid !== 1'b1 && waited < 4000) begin
      @(negedge clk_host);
      waited++;
    end
    shown_data = m_axis_tdata;
    shown_last = m_axis_tlast;
    if (m_axis_tvalid !== 1'b1)
      fail($sformatf("%s: the port showed no word within %0d clk_host cycles", label, waited));
    else if (shown == 0 && (shown_data[63:48] !== {TYPE_CAPTURE, 8'(tag)} || shown_last !== 1'b0))
      fail($sformatf("%s: the port shows %016h last %b, expected the readout's header", label, shown_data, shown_last));
    else if (shown > 0 && (shown_data !== expect_words[shown - 1] || shown_last !== (shown == words)))
      fail($sformatf("%s: the port shows %016h last %b, expected payload word %0d %016h last %b", label, shown_data,
                     shown_last, shown, expect_words[shown - 1], shown == words));
    repeat (STALL_CYCLES) begin
      @(negedge clk_host);
      if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== shown_data || m_axis_tlast !== shown_last)
        fail($sformatf("%s: stalled word %016h last %b changed to %016h last %b valid %b before the reset", label,
                       shown_data, shown_last, m_axis_tdata, m_axis_tlast, m_axis_tvalid));
    end

    // The resets, held and released together, then the port stays stalled a while after the release
    first = beats.size();
    @(posedge clk_host);
    #(RESET_AFTER_EDGE_NS);
    if (clock || core)
      pulse_resets(clock ? PAIR_RESET_NS : 0, core ? PAIR_RESET_NS : 0, PAIR_RESET_NS);
    else
      pulse_resets(0, 0, HOST_RESET_NS);
    probe = send(OP_READ, REG_PLAN_STATUS, 32'd0);
    host_cycles(hold_cycles);
    set_ready(1);
    answer(probe, ANSWER_CYCLES, reply, answered);
    wait_closed(tag, 20, closed);
    host_cycles(10);

    // Trailers first, then the answer
    if (shown == words) begin
      expect_data = '{TRAILER_WORD, TRAILER_WORD};
      expect_last = '{1'b0, 1'b1};
    end else if (shown > 0) begin
      expect_data = '{TRAILER_WORD};
      expect_last = '{1'b1};
    end
    expect_data.push_back({TYPE_DATA, 8'(probe), REG_PLAN_STATUS, 32'd0});
    expect_last.push_back(1'b1);
    foreach (expect_data[i]) begin
      bit match;
      if (first + i >= beats.size()) begin
        fail($sformatf("%s: %0d egress words after the release, expected %0d", label, i, expect_data.size()));
        break;
      end
      if (i == expect_data.size() - 1)
        match = beats[first + i].data[63:32] === expect_data[i][63:32];
      else
        match = beats[first + i].data === expect_data[i];
      if (!match || beats[first + i].last !== expect_last[i]) begin
        fail($sformatf("%s: egress word %0d after the release is %016h last %b at %0.3f ns, expected %s last %b", label,
                       i + 1, beats[first + i].data, beats[first + i].last, beats[first + i].at,
                       (i == expect_data.size() - 1) ? "DATA for READ PLAN_STATUS" : "the error trailer", expect_last[i]));
        break;
      end
    end

    // The host's length rule on the stalled packet
    if (shown == 0 && closed_head.exists(tag))
      fail($sformatf("%s: packet %016h seen, expected none", label, closed_head[tag]));
    else if (shown > 0 && !closed)
      fail($sformatf("%s: capture packet not closed after the release", label));
    else if (shown > 0 && closed_whole[tag])
      fail($sformatf("%s: the length rule takes packet %016h as whole", label, closed_head[tag]));
    else if (shown > 0 && closed_data[tag] != shown - 1)
      fail($sformatf("%s: cut packet %016h keeps %0d data words, expected %0d", label, closed_head[tag],
                     closed_data[tag], shown - 1));
    else if (errors == errors_before)
      note($sformatf("%s: %s, then the answer", label,
                     shown == 0 ? "no packet" : $sformatf("cut after %0d data words", shown - 1)));
    if (!answered)
      fail($sformatf("%s: no answer to READ PLAN_STATUS after the release", label));
    expect_valid = 0;
    wait_egress_quiet(20);
    if (clock || core)
      wait_core_up(name, ok);
  endtask

  // B: one packet open at the port when rst_host_n falls with one other reset or alone, 1 ns after
  // a clk_host edge
  task automatic pair_case(bit clock, bit core);
    string name;
    int tag;
    int probe;
    int first;
    bit ok;
    bit reached;
    bit answered;
    logic [63:0] reply;
    realtime release_time;
    area = CHECK_B;
    name = {"rst_host_n", core ? " with rst_core_n" : "", clock ? " with rst_clock_n" : ""};
    arm_capture(7, ok);
    if (ok)
      reference_readout(8, ok);
    if (!ok)
      return;
    tag = send(OP_CAPTURE, 16'h0000, 32'd0);
    wait_words(tag, 1, 4000, reached);
    if (!reached) begin
      fail($sformatf("%s: capture readout did not send its first payload word", name));
      return;
    end
    #(RESET_AFTER_EDGE_NS);
    pulse_resets(clock ? PAIR_RESET_NS : 0, core ? PAIR_RESET_NS : 0, PAIR_RESET_NS);
    release_time = $realtime;
    first = beats.size();
    probe = send(OP_READ, REG_PLAN_STATUS, 32'd0);
    answer(probe, ANSWER_CYCLES, reply, answered);
    host_cycles(10);
    if (beats.size() == first)
      fail($sformatf("%s: no egress word after the release, expected the error trailer", name));
    else if (beats[first].data !== TRAILER_WORD || beats[first].last !== 1'b1)
      fail($sformatf("%s: first egress word after the release is %016h last %b at %0.3f ns, expected the error trailer %016h with tlast",
                     name, beats[first].data, beats[first].last, beats[first].at, TRAILER_WORD));
    else
      note($sformatf("%s: error trailer %0.1f ns after the release", name, beats[first].at - release_time));
    if (!answered)
      fail($sformatf("%s: no answer to READ PLAN_STATUS after the release", name));
    expect_valid = 0;
    wait_egress_quiet(20);
    if (clock || core)
      wait_core_up(name, ok);
  endtask

  // Planted fault: tlast forced onto word 1,024 of every closing run, which ends it one word short
  initial begin
    read_options();
    if (fault_short_run) begin
      note("fault planted: m_axis_tlast forced high on word 1,024 of each closing run");

      // After each clk_host edge the port holds the word that follows those already taken
      forever begin
        @(posedge clk_host);
        #(0.1);
        if (run_due && beats.size() - run_first == RUN_WORDS - 2)
          force m_axis_tlast = 1'b1;
        else
          release m_axis_tlast;
      end
    end
  end

  // A: clk_a stopped low while a readout of 1,025 words is on its way
  task automatic clock_stop_case(int stop_words);
    int tag;
    int plan_tag;
    int scratch_tag;
    int status;
    bit reached;
    bit closed;
    bit answered;
    bit up;
    realtime stop_time;
    realtime sent_time;
    realtime limit;
    logic [63:0] reply;
    logic [31:0] value;
    area = CHECK_A;
    read_reg(REG_CAPTURE_STATUS, value, status);
    if (status != 0 || value != 32'h0400_0006) begin
      arm_capture(1023, up);
      if (!up)
        return;
    end
    // The readout cut at the last stop may still be draining in the core, and a new one is
    // refused BUSY until it ends
    for (int attempt = 0; attempt < 20; attempt++) begin
      tag = send(OP_CAPTURE, 16'h0000, 32'd0);
      wait_words(tag, stop_words, 8000, reached);
      if (reached || !answer_of.exists(tag) || answer_of[tag] != {TYPE_ACK, 8'(tag), 16'h0000, 32'(STATUS_BUSY)})
        break;
      host_cycles(200);
    end
    if (!reached) begin
      fail($sformatf("capture readout did not reach %0d payload words%s", stop_words,
                     answer_of.exists(tag) ? $sformatf(", answered %016h", answer_of[tag]) : ""));
      return;
    end
    run_a = 0;
    wait (a_stopped);
    stop_time = a_last_edge;
    disturb_time = stop_time;
    note($sformatf("clk_a stopped low after %0d payload words, last edge at %0.3f ns", body.size(), stop_time));

    // Host side answers while the core has no clock, and the open packet ends as a cut one
    while ($realtime < stop_time + STOP_PROBE_CYCLES * PERIOD_HOST)
      @(posedge clk_host);
    plan_tag = send(OP_READ, REG_PLAN_STATUS, 32'd0);
    scratch_tag = send(OP_READ, REG_SCRATCH, 32'd0);
    sent_time = $realtime;
    answer(plan_tag, ANSWER_CYCLES, reply, answered);
    if (!answered)
      fail($sformatf("stop after %0d words: no answer to READ PLAN_STATUS within %0d clk_host cycles with clk_a stopped",
                     stop_words, ANSWER_CYCLES));
    else if (reply[63:56] != TYPE_DATA)
      fail($sformatf("stop after %0d words: READ PLAN_STATUS answered %016h, expected DATA", stop_words, reply));
    answer(scratch_tag, ANSWER_CYCLES - int'(($realtime - sent_time) / PERIOD_HOST), reply, answered);
    if (!answered)
      fail($sformatf("stop after %0d words: no answer to READ SCRATCH within %0d clk_host cycles with clk_a stopped",
                     stop_words, ANSWER_CYCLES));
    else if (reply != {TYPE_ACK, 8'(scratch_tag), REG_SCRATCH, 32'(STATUS_CORE_DOWN)})
      fail($sformatf("stop after %0d words: READ SCRATCH answered %016h, expected ACK CORE_DOWN", stop_words, reply));
    limit = stop_time + CUT_CYCLES * PERIOD_HOST;
    if (!closed_head.exists(tag))
      fail($sformatf("stop after %0d words: capture packet still open %0d clk_host cycles after clk_a's last edge, %0d of %0d payload words out",
                     stop_words, CUT_CYCLES, body.size(), head[47:32]));
    else if (closed_time[tag] > limit)
      fail($sformatf("stop after %0d words: capture packet ended %0.1f ns after clk_a's last edge, later than %0d clk_host cycles",
                     stop_words, closed_time[tag] - stop_time, CUT_CYCLES));
    else if (closed_whole[tag])
      fail($sformatf("stop after %0d words: capture packet ended whole with clk_a stopped", stop_words));
    else
      note($sformatf("stop after %0d words: packet cut after %0d data words, %0.1f ns after clk_a's last edge",
                     stop_words, closed_data[tag], closed_time[tag] - stop_time));

    // No word of the cut packet once clk_a runs again, and the core answers again
    run_a = 1;
    note("clk_a running again");
    wait_core_up("clk_a ran again", up);
    if (up) begin
      read_reg(REG_SCRATCH, value, status);
      if (status != 0)
        fail($sformatf("stop after %0d words: READ SCRATCH after clk_a ran again answered status %0d, expected DATA",
                       stop_words, status));
    end
    wait_egress_quiet(100);
  endtask

  // Sequence
  initial begin
    string problem;
    bit up;
    read_options();
    note($sformatf("speed grade %0d: clk_a %0.3f ns, clk_b %0.3f ns, clk_host %0.3f ns with %0d ps slip a cycle", grade,
                   period_a, period_b, PERIOD_HOST, slip_ps));
    problem = u_source.load({case_root, "/workload"});
    if (problem != "")
      $fatal(1, "HOST PORT FAIL %s", problem);

    // Power-up: all three resets together, then the stream for the capture
    pulse_resets(POWER_UP_NS, POWER_UP_NS, POWER_UP_NS);
    u_source.plan = 0;
    u_source.start();
    check_power_up();
    area = CHECK_BENCH;
    wait_core_up("power-up", up);
    if (!up)
      $fatal(1, "HOST PORT FAIL core not up after power-up");

    capture_status_sweep();
    cut_sweep(0, 2);
    cut_sweep(0, 7);
    cut_sweep(1, 5);
    stall_cut(8, 8, 0, 0, 0);
    stall_cut(8, 4, 0, 0, 0);
    stall_cut(8, 8, STALL_AFTER_RELEASE, 0, 0);
    stall_cut(8, 4, STALL_AFTER_RELEASE, 0, 0);
    stall_cut(8, 0, STALL_AFTER_RELEASE, 0, 0);
    stall_cut(8, 8, STALL_AFTER_RELEASE, 0, 1);
    stall_cut(8, 4, STALL_AFTER_RELEASE, 0, 1);
    stall_cut(8, 8, STALL_AFTER_RELEASE, 1, 0);
    stall_cut(8, 4, STALL_AFTER_RELEASE, 1, 0);
    pair_case(1, 0);
    pair_case(0, 0);
    pair_case(0, 1);
    for (int point = 0; point < 8; point++)
      closing_run_cut(7, point);
    closing_run_cut(1023, 0);
    closing_run_cut(1023, 1023);
    run_host_reset(0);
    run_host_reset(1);
    run_restart();
    clock_stop_case(40);
    clock_stop_case(120);
    clock_stop_case(300);
    clock_stop_case(550);
    clock_stop_case(800);

    $display("");
    report_check(CHECK_A);
    report_check(CHECK_B);
    report_check(CHECK_C);
    report_check(CHECK_D);
    report_check(CHECK_E);
    report_check(CHECK_BENCH);
    $display("FIGURE egress_words %0d", beats.size());
    if (errors > 0)
      $fatal(1, "HOST PORT FAIL %0d errors in%s", errors, failed_checks());
    $display("HOST PORT PASS");
    $finish;
  end

  function automatic string failed_checks();
    string text;
    text = "";
    foreach (errors_of[check])
      text = {text, " [", check, "]"};
    return text;
  endfunction

  function automatic void report_check(string check);
    $display("%s: %0d errors", check, errors_of.exists(check) ? errors_of[check] : 0);
  endfunction

  initial begin
    #(400_000);
    fail_in(CHECK_BENCH, "watchdog at 400 us");
    $fatal(1, "HOST PORT FAIL watchdog");
  end

endmodule
