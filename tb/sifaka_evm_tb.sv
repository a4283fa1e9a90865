// Self-checking top-level testbench of sifaka_evm
`timescale 1ns/1ps
`include "bench_setup.svh"
module sifaka_evm_tb;
  import sifaka_evm_tb_pkg::*;

  `SIFAKA_EVM_SIGNALS()
  `SIFAKA_EVM_DUT

  axis_command_source u_source (
    .tdata  (s_axis_tdata),
    .tvalid (s_axis_tvalid),
    .tlast  (s_axis_tlast),
    .tready (s_axis_tready)
  );

  axis_egress_monitor u_monitor (
    .tdata  (m_axis_tdata),
    .tvalid (m_axis_tvalid),
    .tlast  (m_axis_tlast),
    .tready (m_axis_tready)
  );

  // Clock periods, scaled from clk_a's
  realtime period_a = 1.0;
  realtime period_b;
  realtime period_host;
  realtime period_scan;
  realtime sample_skew;
  realtime drive_skew;
  realtime clock_reset_min;
  realtime core_reset_min;
  realtime host_reset_min;
  realtime reset_normal;
  bit clk_a_enable = 1;
  bit clk_b_enable = 1;

  string test_name = "workload";
  string case_root = "tests/cases";
  realtime watchdog_ns = 1.0e6;

  // Verdict
  int failures = 0;
  int error_limit = 25;
  string first_failure = "";

  // Stimulus state
  int drive_plan = 0;
  longint core_cycles = 0;
  longint host_cycles = 0;
  sifaka_case active_case;
  bit streaming = 0;
  bit live_commands = 1;
  bit loop_stream = 0;
  int stream_loops = 0;
  int stream_index = 0;
  int command_index = 0;
  realtime stream_start_ns = 0;
  realtime stream_end_ns = 0;

  // Reset bookkeeping
  realtime last_reset_time = -1.0e9;
  longint core_release_cycle = -1000000;
  int host_reset_edges = 0;
  int core_reset_edges = 0;
  bit host_checks = 0;
  bit marker_checks = 0;

  // Marker monitor
  logic previous_frame = 0;
  logic previous_dwell = 0;
  logic previous_trigger = 0;
  longint last_frame_cycle = -1;
  int frame_pulses = 0;
  int dwell_pulses = 0;
  int trigger_pulses = 0;
  int frame_lengths[$];
  longint frame_pulse_cycles[$];
  int frame_pulse_samples[$];

  // Egress bookkeeping
  int compare_results = 0;
  bit compare_answers = 0;
  bit compare_readouts = 0;
  int results_seen = 0;
  int results_matched = 0;
  int late_results = 0;
  int case_answers_seen = 0;
  int cut_packets = 0;
  int readouts_triggered = 0;
  longint last_result_cycle = -1;
  logic [15:0] last_result_evm;
  realtime last_result_start = 0;
  egress_packet private_packets[$];
  logic [63:0] case_answer_word[256];

  // Private commands use tags that no case command uses
  logic [7:0] private_tags[$];
  int private_next = 0;
  bit private_tag[256];
  realtime accept_time[256];
  longint accept_cycle[256];

  // Verdict helpers

  function void fail(string reason);
    failures++;
    if (failures == 1)
      first_failure = reason;
    if (failures <= error_limit)
      $display("ERROR %0.1f ns [%s] %s", $realtime, test_name, reason);
  endfunction

  function void note(string text);
    $display("NOTE %0.1f ns [%s] %s", $realtime, test_name, text);
  endfunction

  task automatic finish_run();
    if (u_monitor.in_packet)
      fail($sformatf("egress packet of type %02h left open at the end", u_monitor.packet_type));
    $display("FIGURE cycles %0d", core_cycles);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", first_failure, failures);
      $error("BENCH FAIL %s", first_failure);
    end
    $finish;
  endtask

  // Clocks. Every sampling happens just before a rising edge and every
  // drive a little after it, so the bench holds up on zero-delay netlists.

  task automatic clock_a_loop();
    clk_a = 1'b0;
    #(0.3 * period_a);
    forever begin
      if (!clk_a_enable)
        wait (clk_a_enable);
      #(period_a / 2 - sample_skew);
      if (drive_plan == 0)
        core_pre_edge();
      #(sample_skew);
      clk_a = 1'b1;
      #(drive_skew);
      if (drive_plan == 0)
        core_post_edge();
      #(period_a / 2 - drive_skew);
      clk_a = 1'b0;
    end
  endtask

  task automatic clock_b_loop();
    clk_b = 1'b0;
    #(0.77 * period_a);
    forever begin
      if (!clk_b_enable)
        wait (clk_b_enable);
      #(period_b / 2 - sample_skew);
      if (drive_plan == 1)
        core_pre_edge();
      #(sample_skew);
      clk_b = 1'b1;
      #(drive_skew);
      if (drive_plan == 1)
        core_post_edge();
      #(period_b / 2 - drive_skew);
      clk_b = 1'b0;
    end
  endtask

  task automatic clock_host_loop();
    clk_host = 1'b0;
    #(1.13 * period_a);
    forever begin
      #(period_host / 2 - sample_skew);
      host_pre_edge();
      #(sample_skew);
      clk_host = 1'b1;
      #(drive_skew);
      u_source.post_edge();
      u_monitor.post_edge();
      #(period_host / 2 - drive_skew);
      clk_host = 1'b0;
    end
  endtask

  task automatic clock_scan_loop();
    clk_scan = 1'b0;
    forever begin
      #(period_scan / 2);
      clk_scan = ~clk_scan;
    end
  endtask

  // Core side: samples out, markers in

  function void core_post_edge();
    core_cycles++;
    if (streaming && stream_index < active_case.samples.size()) begin
      smp_valid = active_case.samples[stream_index][24];
      smp_i = active_case.samples[stream_index][23:12];
      smp_q = active_case.samples[stream_index][11:0];
      while (live_commands && command_index < active_case.command_cycle.size()
             && active_case.command_cycle[command_index] <= stream_index) begin
        u_source.push(active_case.command_word[command_index]);
        command_index++;
      end
      stream_index++;
      if (stream_index == active_case.samples.size() && loop_stream) begin
        stream_index -= active_case.loop_distance();
        stream_loops++;
      end else if (stream_index == active_case.samples.size()) begin
        streaming = 0;
        stream_end_ns = $realtime;
      end
    end else begin
      smp_valid = 1'b0;
      smp_i = '0;
      smp_q = '0;
    end
  endfunction

  function bit length_allowed(longint cycles);
    foreach (frame_lengths[i])
      if (cycles >= 2 * frame_lengths[i] - 2 && cycles <= 2 * frame_lengths[i] + 2)
        return 1;
    return 0;
  endfunction

  function int longest_frame();
    int longest;
    longest = 0;
    foreach (frame_lengths[i])
      if (frame_lengths[i] > longest)
        longest = frame_lengths[i];
    return longest;
  endfunction

  function void core_pre_edge();
    longint since_release;
    longint interval;

    if (!rst_core_n && rst_clock_n)
      core_reset_edges++;
    else
      core_reset_edges = 0;
    if (!marker_checks) begin
      previous_frame = 0;
      previous_dwell = 0;
      previous_trigger = 0;
      return;
    end

    if ($isunknown({mrk_frame, mrk_dwell, mrk_trigger})) begin
      fail($sformatf("marker unknown (frame %b dwell %b trigger %b)", mrk_frame, mrk_dwell, mrk_trigger));
      return;
    end

    // rst_clock_n stops clk_core, and a marker may stand until it runs again
    if (!rst_clock_n) begin
      markers_restart();
      return;
    end

    // Quiet while the analyzer is in reset and until it can have locked
    since_release = core_cycles - core_release_cycle;
    if ((core_reset_edges >= 3 || (since_release >= 40 && since_release <= 900))
        && (mrk_frame || mrk_dwell || mrk_trigger))
      fail($sformatf("marker pulse during or just after a core reset (frame %b dwell %b trigger %b)",
                     mrk_frame, mrk_dwell, mrk_trigger));

    // One-cycle pulses
    if (mrk_frame && previous_frame)
      fail("mrk_frame high for two cycles");
    if (mrk_dwell && previous_dwell)
      fail("mrk_dwell high for two cycles");
    if (mrk_trigger && previous_trigger)
      fail("mrk_trigger high for two cycles");
    if (mrk_dwell && !mrk_frame)
      fail("mrk_dwell without mrk_frame");

    if (mrk_frame) begin
      frame_pulses++;
      frame_pulse_cycles.push_back(core_cycles);
      frame_pulse_samples.push_back(stream_index);
      if (frame_pulse_cycles.size() > 64) begin
        void'(frame_pulse_cycles.pop_front());
        void'(frame_pulse_samples.pop_front());
      end
      if (last_frame_cycle >= 0) begin
        interval = core_cycles - last_frame_cycle;
        if (interval <= 2 * longest_frame() + 2 && !length_allowed(interval))
          fail($sformatf("mrk_frame pulses %0d cycles apart, no configured frame length", interval));
      end
      last_frame_cycle = core_cycles;
    end
    if (mrk_dwell)
      dwell_pulses++;
    if (mrk_trigger)
      trigger_pulses++;
    previous_frame = mrk_frame;
    previous_dwell = mrk_dwell;
    previous_trigger = mrk_trigger;
  endfunction

  // Markers are not judged across a clock switch or a reset
  function void markers_restart();
    previous_frame = 0;
    previous_dwell = 0;
    previous_trigger = 0;
    last_frame_cycle = -1;
  endfunction

  // Host side

  function void host_pre_edge();
    bit host_reset;

    host_cycles++;
    host_reset = !rst_host_n;
    if (host_reset)
      host_reset_edges++;
    else
      host_reset_edges = 0;
    if (host_reset && host_reset_edges >= 2)
      host_checks = 1;

    // No transfer while the host side is in reset
    if (host_checks) begin
      if ($isunknown(s_axis_tready))
        fail("s_axis_tready unknown");
      if (host_reset && s_axis_tvalid && s_axis_tready)
        fail("s_axis_tready high at a clk_host edge while rst_host_n is asserted");
      if (host_reset_edges >= 2 && s_axis_tready)
        fail("s_axis_tready high while the host side is in reset");
      if (host_reset_edges >= 2 && m_axis_tvalid)
        fail("m_axis_tvalid high while the host side is in reset");
    end

    u_source.pre_edge();
    if (u_source.accepted && u_source.accepted_last)
      command_accepted(u_source.accepted_word);

    u_monitor.checking = host_checks && !host_reset;
    u_monitor.pre_edge(host_reset, last_reset_time);
    while (u_monitor.errors.size() > 0)
      fail(u_monitor.errors.pop_front());
    while (u_monitor.packets.size() > 0)
      dispatch(u_monitor.packets.pop_front());

    if (host_reset)
      u_source.forget_in_flight();
  endfunction

  function void command_accepted(logic [63:0] word);
    logic [7:0] tag;
    tag = word[55:48];
    accept_time[tag] = $realtime + sample_skew;
    accept_cycle[tag] = core_cycles;
    if (word[63:56] == OP_WRITE && word[47:32] >= REG_BEAM && word[47:32] < REG_BEAM + 128)
      frame_lengths.push_back(frame_symbols(word[31:0]));
  endfunction

  function void dispatch(egress_packet packet);
    logic [7:0] kind;
    logic [7:0] tag;
    kind = packet.words[0][63:56];
    tag = packet.words[0][55:48];

    if (packet.cut) begin
      cut_packets++;
      note($sformatf("packet of type %02h cut after %0d words by an error trailer", kind, packet.words.size()));
      if (last_reset_time < packet.start - 40.0 * period_a)
        fail($sformatf("packet of type %02h cut by an error trailer with no reset", kind));
      if (kind == TYPE_CAPTURE || kind == TYPE_DWELL) begin
        u_source.note_answer();
        if (private_tag[tag])
          private_packets.push_back(packet);
        else
          case_answers_seen++;
      end
      return;
    end

    case (kind)
      TYPE_ACK, TYPE_DATA: begin
        u_source.note_answer();
        if (private_tag[tag]) begin
          private_packets.push_back(packet);
        end else begin
          case_answers_seen++;
          case_answer_word[tag] = packet.words[0];
          if (compare_answers)
            check_answer_tagged(active_case.answers, packet);
        end
      end
      TYPE_CAPTURE, TYPE_DWELL: begin
        u_source.note_answer();
        if (kind == TYPE_CAPTURE && packet.words[0][31])
          readouts_triggered++;
        if (private_tag[tag]) begin
          private_packets.push_back(packet);
        end else begin
          case_answers_seen++;
          if (compare_readouts)
            check_stream(active_case.readouts, packet, 0);
        end
      end
      TYPE_RESULT: begin
        results_seen++;
        last_result_cycle = core_cycles;
        last_result_start = packet.start;
        last_result_evm = packet.words[4][15:0];
        if (compare_results != 0) begin
          if (active_case.results.done() && (!streaming || stream_loops > 0)) begin
            late_results++;
          end else begin
            if (check_stream(active_case.results, packet, compare_results == 2))
              results_matched++;
          end
        end
      end
      default: ;
    endcase
  endfunction

  function bit check_stream(expected_stream stream, egress_packet packet, bit allow_skip);
    string mismatch;
    mismatch = stream.take(packet.words, allow_skip);
    if (mismatch != "") begin
      fail(mismatch);
      return 0;
    end
    return 1;
  endfunction

  function bit check_answer_tagged(expected_stream stream, egress_packet packet);
    string mismatch;
    mismatch = stream.take_by_tag(packet.words);
    if (mismatch != "") begin
      fail(mismatch);
      return 0;
    end
    return 1;
  endfunction

  // Resets

  `SIFAKA_EVM_RESETS

  function void resets_asserted(bit clock, bit core, bit host);
    last_reset_time = $realtime;
    if (clock || core)
      markers_restart();
  endfunction

  function void resets_released(bit clock, bit core, bit host);
    if (clock || core)
      core_release_cycle = core_cycles;
  endfunction

  // A moment between a clk_host edge and the bench's drive after it
  task automatic host_phase();
    @(posedge clk_host);
    #(drive_skew / 2);
  endtask

  task automatic host_wait(int cycles);
    repeat (cycles) @(posedge clk_host);
  endtask

  task automatic core_wait(longint cycles);
    longint target;
    target = core_cycles + cycles;
    while (core_cycles < target)
      @(posedge clk_host);
  endtask

  task automatic wait_host_ready(int limit);
    int waited;
    waited = 0;
    while (s_axis_tready !== 1'b1) begin
      @(posedge clk_host);
      waited++;
      if (waited > limit) begin
        fail($sformatf("s_axis_tready still low %0d clk_host cycles after rst_host_n ended", limit));
        return;
      end
    end
  endtask

  // Host commands issued by the bench itself

  function void choose_private_tags(sifaka_case cases[$]);
    bit used;
    private_tags.delete();
    for (int tag = 255; tag >= 1 && private_tags.size() < 48; tag--) begin
      used = 0;
      foreach (cases[i])
        if (cases[i].uses_tag(tag[7:0]))
          used = 1;
      if (!used) begin
        private_tags.push_back(tag[7:0]);
        private_tag[tag] = 1;
      end
    end
  endfunction

  function logic [7:0] next_tag();
    logic [7:0] tag;
    tag = private_tags[private_next % private_tags.size()];
    private_next++;
    return tag;
  endfunction

  function egress_packet take_private(logic [7:0] tag);
    egress_packet packet;
    foreach (private_packets[i])
      if (private_packets[i].words[0][55:48] == tag) begin
        packet = private_packets[i];
        private_packets.delete(i);
        return packet;
      end
    return null;
  endfunction

  function int count_private(logic [7:0] tag);
    int count;
    count = 0;
    foreach (private_packets[i])
      if (private_packets[i].words[0][55:48] == tag)
        count++;
    return count;
  endfunction

  task automatic wait_private(input logic [7:0] tag, output egress_packet answer, input int limit);
    answer = take_private(tag);
    repeat (limit) begin
      if (answer != null)
        return;
      @(posedge clk_host);
      answer = take_private(tag);
    end
  endtask

  task automatic host_access(input logic [7:0] opcode, input logic [15:0] address,
                             input logic [31:0] data, output egress_packet answer,
                             input int limit = 2000);
    logic [7:0] tag;
    tag = next_tag();
    u_source.push(command(opcode, tag, address, data));
    wait_private(tag, answer, limit);
  endtask

  // Status of an answer: -1 none, -2 wrong kind, else the ACK status (DATA is 0)
  function int answer_status(egress_packet answer, logic [7:0] opcode, logic [15:0] address);
    logic [63:0] word;
    if (answer == null)
      return -1;
    word = answer.words[0];
    if (word[47:32] != address && word[63:56] != TYPE_CAPTURE && word[63:56] != TYPE_DWELL)
      return -2;
    case (word[63:56])
      TYPE_DATA:
        return opcode == OP_READ ? 0 : -2;
      TYPE_ACK:
        return (opcode == OP_READ && word[7:0] == STATUS_OK) ? -2 : int'(word[7:0]);
      TYPE_CAPTURE, TYPE_DWELL:
        return 0;
      default:
        return -2;
    endcase
  endfunction

  task automatic read_register(input logic [15:0] address, output logic [31:0] value, output int status);
    egress_packet answer;
    host_access(OP_READ, address, 0, answer);
    status = answer_status(answer, OP_READ, address);
    value = (answer != null) ? answer.words[0][31:0] : 32'hx;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value, output int status);
    egress_packet answer;
    host_access(OP_WRITE, address, value, answer);
    status = answer_status(answer, OP_WRITE, address);
  endtask

  function string status_text(int status);
    case (status)
      -2: return "a malformed answer";
      -1: return "no answer";
      0: return "OK";
      1: return "CORE_DOWN";
      2: return "BAD_COMMAND";
      3: return "BAD_ADDRESS";
      4: return "BUSY";
      5: return "OVERFLOW";
      default: return $sformatf("status %0d", status);
    endcase
  endfunction

  task automatic check_read(input logic [15:0] address, input logic [31:0] expected,
                            input logic [31:0] care, input string what);
    logic [31:0] value;
    int status;
    read_register(address, value, status);
    if (status != 0)
      fail($sformatf("%s: READ %04h got %s", what, address, status_text(status)));
    else if (((value ^ expected) & care) != 0)
      fail($sformatf("%s: READ %04h expected %08h mask %08h, got %08h", what, address, expected, care, value));
  endtask

  // The counter takes one symbol per two core cycles from the analyzer's
  // release, so a read can never exceed half the core cycles counted since.
  // The slack covers plan switches, in which the bench counts the edges of
  // the plan clock it drives rather than those of clk_core.
  function void check_symbol_count(logic [31:0] count, string what);
    longint limit;
    limit = (core_cycles - core_release_cycle) / 2 + 1024;
    if (count > limit)
      fail($sformatf("%s: SYMBOL_COUNT %0d, more than one symbol per two core cycles since the reset allows (%0d)",
                     what, count, limit));
  endfunction

  task automatic check_write(input logic [15:0] address, input logic [31:0] value, input string what);
    int status;
    write_register(address, value, status);
    if (status != 0)
      fail($sformatf("%s: WRITE %04h got %s", what, address, status_text(status)));
  endtask

  task automatic check_answer(input logic [7:0] opcode, input logic [15:0] address, input logic [31:0] data,
                              input int expected, input string what);
    egress_packet answer;
    int status;
    host_access(opcode, address, data, answer);
    status = answer_status(answer, opcode, address);
    if (status != expected)
      fail($sformatf("%s: opcode %02h address %04h expected %s, got %s", what, opcode, address,
                     status_text(expected), status_text(status)));
  endtask

  task automatic select_plan(int plan);
    egress_packet answer;
    host_access(OP_PLAN, 16'h0000, plan, answer);
    if (answer_status(answer, OP_PLAN, 16'h0000) != 0)
      fail($sformatf("PLAN %0d answered %s", plan, status_text(answer_status(answer, OP_PLAN, 16'h0000))));
  endtask

  // Poll PLAN_STATUS until the switch has settled on one leg
  task automatic wait_plan(int plan, int limit = 400);
    logic [31:0] value;
    int status;
    logic [5:0] settled;
    settled = (plan == 1) ? 6'b010001 : 6'b001000;
    repeat (limit) begin
      read_register(REG_PLAN_STATUS, value, status);
      if (status != 0) begin
        fail($sformatf("READ PLAN_STATUS got %s", status_text(status)));
        return;
      end
      if (value[5:0] == settled)
        return;
      host_wait(4);
    end
    fail($sformatf("PLAN_STATUS never settled on plan %0d (last %08h)", plan, value));
  endtask

  // Poll ID until the core answers
  task automatic wait_core_up(int limit = 300);
    logic [31:0] value;
    int status;
    repeat (limit) begin
      read_register(REG_ID, value, status);
      if (status == 0) begin
        if (value != ID_VALUE)
          fail($sformatf("ID read %08h", value));
        marker_checks = 1;
        wait_banks_clear();
        return;
      end
      if (status != STATUS_CORE_DOWN) begin
        fail($sformatf("READ ID while the core comes up got %s", status_text(status)));
        return;
      end
      host_wait(8);
    end
    fail("the core never came up");
  endtask

  task automatic wait_banks_clear();
    logic [31:0] value;
    int status;
    repeat (100) begin
      read_register(REG_STATUS, value, status);
      if (status != 0) begin
        fail($sformatf("READ STATUS got %s", status_text(status)));
        return;
      end
      if (!value[3])
        return;
      host_wait(16);
    end
    fail("STATUS shows the banks clearing for too long");
  endtask

  // Cases

  function sifaka_case load_case(string name);
    sifaka_case loaded;
    string error;
    loaded = new(name);
    error = loaded.load(case_root);
    if (error != "")
      fail(error);
    add_frame_lengths(loaded);
    return loaded;
  endfunction

  function void add_frame_lengths(sifaka_case test_case);
    foreach (test_case.command_word[i])
      if (test_case.command_word[i][63:56] == OP_WRITE && test_case.command_word[i][47:32] >= REG_BEAM
          && test_case.command_word[i][47:32] < REG_BEAM + 128)
        frame_lengths.push_back(frame_symbols(test_case.command_word[i][31:0]));
  endfunction

  // Frame lengths of the reset beams and of one case alone, for runs that
  // play two cases
  function void use_frame_lengths(sifaka_case test_case);
    frame_lengths.delete();
    frame_lengths.push_back(frame_symbols(BEAM_RESET));
    add_frame_lengths(test_case);
  endfunction

  function bit case_exists(string name);
    int fd;
    fd = $fopen({case_root, "/", name, "/samples.hex"}, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  function bit case_ready(sifaka_case test_case);
    return test_case != null && test_case.samples.size() > 0;
  endfunction

  // Setup commands (cycle 0), sent before the stream and all answered
  task automatic case_setup(sifaka_case test_case);
    int count;
    int target;
    int waited;
    active_case = test_case;
    count = 0;
    foreach (test_case.command_cycle[i])
      if (test_case.command_cycle[i] == 0) begin
        u_source.push(test_case.command_word[i]);
        count++;
      end
    target = case_answers_seen + count;
    waited = 0;
    while (case_answers_seen < target) begin
      @(posedge clk_host);
      waited++;
      if (waited > 400 + 60 * count) begin
        fail($sformatf("%0d of %0d setup commands answered", count - (target - case_answers_seen), count));
        return;
      end
    end
  endtask

  task automatic start_stream(sifaka_case test_case);
    active_case = test_case;
    command_index = 0;
    while (command_index < test_case.command_cycle.size() && test_case.command_cycle[command_index] == 0)
      command_index++;
    stream_index = 0;
    stream_start_ns = $realtime;
    streaming = 1;
  endtask

  task automatic stop_stream();
    streaming = 0;
    stream_end_ns = $realtime;
  endtask

  task automatic wait_stream_end();
    while (streaming)
      @(posedge clk_host);
  endtask

  // Wait for every expected packet after the stream
  task automatic drain(sifaka_case test_case);
    longint limit;
    limit = core_cycles + 4 * longest_frame() + 6000;
    while (core_cycles < limit) begin
      if ((compare_results == 0 || test_case.results.done())
          && (!compare_readouts || test_case.readouts.done())
          && (!compare_answers || test_case.answers.done()))
        break;
      @(posedge clk_host);
    end
    if (compare_results != 0 && !test_case.results.done())
      fail($sformatf("results: %0d of %0d packets received", test_case.results.next, test_case.results.packets()));
    if (compare_readouts && !test_case.readouts.done())
      fail($sformatf("readouts: %0d of %0d packets received", test_case.readouts.next, test_case.readouts.packets()));
    if (compare_answers && !test_case.answers.done())
      fail($sformatf("answers: %0d of %0d packets received", test_case.answers.next, test_case.answers.packets()));
    host_wait(200);
  endtask

  // Play a whole case and compare every stream in order
  task automatic play_case(sifaka_case test_case);
    compare_results = 1;
    compare_answers = 1;
    compare_readouts = 1;
    case_setup(test_case);
    start_stream(test_case);
    wait_stream_end();
    drain(test_case);
    note($sformatf("%0d results, %0d readouts and %0d answers matched, %0d late results ignored",
                   test_case.results.next, test_case.readouts.next, test_case.answers.next, late_results));
  endtask

  // Replay a case from its start and compare its first results
  task automatic replay_prefix(sifaka_case test_case, int count);
    int seen_before;
    int matched_before;
    longint limit;
    test_case.results.next = 0;
    test_case.results.skipped = 0;
    compare_results = 1;
    compare_answers = 0;
    compare_readouts = 0;
    case_setup(test_case);
    seen_before = results_seen;
    matched_before = results_matched;
    start_stream(test_case);
    limit = test_case.samples.size() + 2 * longest_frame() + 2000;
    limit += core_cycles;
    while (results_seen < seen_before + count && core_cycles < limit)
      @(posedge clk_host);
    stop_stream();
    compare_results = 0;
    if (results_seen < seen_before + count)
      fail($sformatf("replay: %0d of the first %0d results received", results_seen - seen_before, count));
    else if (results_matched < matched_before + count)
      fail($sformatf("replay: %0d of the first %0d results matched", results_matched - matched_before, count));
  endtask

  task automatic wait_results(int count, string what);
    while (results_seen < count) begin
      if (!streaming) begin
        fail($sformatf("stream ended with %0d results received, %0d needed %s", results_seen, count, what));
        return;
      end
      @(posedge clk_host);
    end
  endtask

  // Wait until a result packet is partly through the egress
  task automatic catch_result_in_flight(output bit caught);
    longint limit;
    caught = 0;
    limit = core_cycles + 4 * longest_frame() + 2000;
    while (core_cycles < limit && streaming) begin
      @(posedge clk_host);
      if (u_monitor.current_type() == TYPE_RESULT) begin
        u_monitor.ready_mode = 2;
        caught = 1;
        return;
      end
    end
  endtask

  // Largest expected EVM, the level a relocked analyzer gets back to
  function int evm_limit(sifaka_case test_case);
    int limit;
    limit = 0;
    foreach (test_case.results.first[i])
      if (test_case.results.mask[test_case.results.first[i] + 4][15:0] != 0
          && test_case.results.data[test_case.results.first[i] + 4][15:0] > limit)
        limit = test_case.results.data[test_case.results.first[i] + 4][15:0];
    return limit == 0 ? 6554 : limit + limit / 4;
  endfunction

  // Power-up

  task automatic power_up(realtime clock_length, realtime core_length, realtime host_length,
                          bit core_expected = 1);
    #(0.1 * period_a);
    pulse_resets(clock_length, core_length, host_length);
    wait_host_ready(8);
    if (core_expected)
      wait_core_up();
  endtask

  task automatic power_up_normal();
    power_up(reset_normal, reset_normal, reset_normal);
  endtask

  // Runs

  task automatic run_plain(string name, bit random_ready);
    sifaka_case test_case;
    sifaka_case cases[$];
    test_case = load_case(name);
    if (!case_ready(test_case))
      return;
    cases.push_back(test_case);
    choose_private_tags(cases);
    watchdog_ns = (test_case.samples.size() + 20000) * period_b * 2;
    power_up_normal();
    if (random_ready)
      u_monitor.ready_mode = 1;
    play_case(test_case);
  endtask

  task automatic run_workload();
    sifaka_case test_case;
    sifaka_case cases[$];
    logic [31:0] first_count;
    logic [31:0] second_count;
    logic [7:0] first_tag;
    logic [7:0] second_tag;
    longint first_cycle;
    longint second_cycle;
    longint span;
    real figure;
    egress_packet answer;

    test_case = load_case("workload");
    if (!case_ready(test_case))
      return;
    cases.push_back(test_case);
    choose_private_tags(cases);
    watchdog_ns = (test_case.samples.size() + 30000) * period_b * 2;
    power_up_normal();

    compare_results = 1;
    compare_answers = 1;
    compare_readouts = 1;
    case_setup(test_case);
    start_stream(test_case);
    $display("FIGURE traffic_start_ns %0.1f", $realtime);

    // Throughput from the design's own symbol counter, read by the case's
    // own commands where they are far enough apart
    first_tag = 0;
    second_tag = 0;
    foreach (test_case.command_word[i])
      if (test_case.command_cycle[i] > 0 && test_case.command_word[i][63:32] == {OP_READ, test_case.command_word[i][55:48], REG_SYMBOL_COUNT}) begin
        if (first_tag == 0) begin
          first_tag = test_case.command_word[i][55:48];
          first_cycle = test_case.command_cycle[i];
        end else begin
          second_tag = test_case.command_word[i][55:48];
          second_cycle = test_case.command_cycle[i];
        end
      end
    if (first_tag == 0 || second_tag == 0 || second_cycle - first_cycle < 10500) begin
      span = test_case.samples.size() - 3000;
      if (span < 12000)
        span = 12000;
      core_wait(1000);
      first_tag = next_tag();
      u_source.push(command(OP_READ, first_tag, REG_SYMBOL_COUNT, 0));
      wait_private(first_tag, answer, 2000);
      if (answer_status(answer, OP_READ, REG_SYMBOL_COUNT) == 0)
        case_answer_word[first_tag] = answer.words[0];
      core_wait(span - (core_cycles - accept_cycle[first_tag]));
      while (u_source.pending() > 0 || u_source.in_flight() > 0)
        @(posedge clk_host);
      second_tag = next_tag();
      u_source.push(command(OP_READ, second_tag, REG_SYMBOL_COUNT, 0));
      wait_private(second_tag, answer, 2000);
      if (answer_status(answer, OP_READ, REG_SYMBOL_COUNT) == 0)
        case_answer_word[second_tag] = answer.words[0];
    end
    wait_stream_end();
    $display("FIGURE traffic_end_ns %0.1f", $realtime);
    drain(test_case);

    if (case_answer_word[first_tag][63:32] != {TYPE_DATA, first_tag, REG_SYMBOL_COUNT}
        || case_answer_word[second_tag][63:32] != {TYPE_DATA, second_tag, REG_SYMBOL_COUNT}) begin
      fail("SYMBOL_COUNT not read");
      return;
    end
    first_count = case_answer_word[first_tag][31:0];
    second_count = case_answer_word[second_tag][31:0];
    first_cycle = accept_cycle[first_tag];
    second_cycle = accept_cycle[second_tag];
    check_symbol_count(first_count, "first throughput read");
    check_symbol_count(second_count, "second throughput read");
    figure = (second_count - first_count) * 1000.0 / (second_cycle - first_cycle);
    $display("FIGURE symbols_per_kcycle %0.2f", figure);
    note($sformatf("SYMBOL_COUNT %0d to %0d over %0d core cycles", first_count, second_count,
                   second_cycle - first_cycle));
    if (second_cycle - first_cycle < 10000)
      fail($sformatf("SYMBOL_COUNT reads only %0d core cycles apart", second_cycle - first_cycle));
    if (figure < 499.5 || figure > 500.5)
      fail($sformatf("throughput %0.2f symbols per 1000 core cycles, not 500", figure));
    note($sformatf("%0d results, %0d readouts and %0d answers matched", test_case.results.next,
                   test_case.readouts.next, test_case.answers.next));
  endtask

  // The workload on clk_b, then carrier_lock on the same plan after a core
  // reset
  task automatic run_plan_b();
    sifaka_case test_case;
    sifaka_case lock_case;
    sifaka_case cases[$];
    int cut_before;

    test_case = load_case("workload");
    lock_case = load_case("carrier_lock");
    if (!case_ready(test_case) || !case_ready(lock_case))
      return;
    cases.push_back(test_case);
    cases.push_back(lock_case);
    choose_private_tags(cases);
    use_frame_lengths(test_case);
    watchdog_ns = (test_case.samples.size() + lock_case.samples.size() + 50000) * period_b * 2;
    power_up_normal();
    select_plan(1);
    wait_plan(1);
    drive_plan = 1;
    markers_restart();
    wait_core_up();
    play_case(test_case);
    check_read(REG_PLAN_STATUS, 32'h11, 32'h3F, "plan B after the workload");

    // Core reset between the cases, which keeps plan B. A zero-filled result
    // of the workload may be cut by it and closed by an error trailer, so
    // trailers count only from the second case.
    restart_core(lock_case, 32'h11, "plan B");
    cut_before = cut_packets;

    play_carrier_lock(lock_case);
    if (cut_packets != cut_before)
      fail("error trailer with no reset");
    check_read(REG_PLAN_STATUS, 32'h11, 32'h3F, "plan B at the end");
  endtask

  // Core reset between two cases of one run, with the plan kept and the
  // registers that the next case relies on back at reset values
  task automatic restart_core(sifaka_case next_case, logic [31:0] plan_status, string plan);
    compare_results = 0;
    compare_answers = 0;
    compare_readouts = 0;
    while (u_source.pending() > 0 || u_source.in_flight() > 0)
      @(posedge clk_host);
    host_phase();
    pulse_resets(0, reset_normal, 0);
    use_frame_lengths(next_case);
    wait_core_up();
    check_read(REG_PLAN_STATUS, plan_status, 32'h3F, {plan, " after rst_core_n"});
    check_read(REG_DWELL_COUNT, 32'h0, 32'hFFFF_FFFF, "DWELL_COUNT after rst_core_n");
    check_read(REG_RESULT_DROPS, 32'h0, 32'hFFFF_FFFF, "RESULT_DROPS after rst_core_n");
    host_wait(100);
  endtask

  // The capture case, then carrier_lock on plan A after a core reset
  task automatic run_capture();
    sifaka_case test_case;
    sifaka_case lock_case;
    sifaka_case cases[$];
    int cut_before;

    test_case = load_case("capture");
    lock_case = load_case("carrier_lock");
    if (!case_ready(test_case) || !case_ready(lock_case))
      return;
    cases.push_back(test_case);
    cases.push_back(lock_case);
    choose_private_tags(cases);
    use_frame_lengths(test_case);
    watchdog_ns = (test_case.samples.size() + lock_case.samples.size() + 50000) * period_b * 2;
    power_up_normal();
    play_case(test_case);
    if (readouts_triggered > 0 && trigger_pulses == 0)
      fail("triggered captures read out but no mrk_trigger pulse");
    if (trigger_pulses > readouts_triggered + 4 * test_case.command_word.size())
      fail($sformatf("%0d mrk_trigger pulses", trigger_pulses));
    note($sformatf("%0d mrk_trigger pulses, %0d triggered readouts", trigger_pulses, readouts_triggered));

    restart_core(lock_case, 32'h08, "plan A");
    cut_before = cut_packets;
    play_carrier_lock(lock_case);
    if (cut_packets != cut_before)
      fail("error trailer with no reset");
    check_read(REG_PLAN_STATUS, 32'h08, 32'h3F, "plan A at the end");
  endtask

  // rst_core_n alone in mid-traffic
  task automatic run_reset_core();
    sifaka_case test_case;
    sifaka_case cases[$];
    logic [7:0] tag;
    egress_packet answer;
    bit caught;
    int status;
    realtime released;

    test_case = load_case("workload");
    if (!case_ready(test_case))
      return;
    cases.push_back(test_case);
    choose_private_tags(cases);
    watchdog_ns = (2 * test_case.samples.size() + 20000) * period_b * 2;
    power_up_normal();
    compare_results = 1;
    compare_answers = 1;
    compare_readouts = 1;
    case_setup(test_case);
    start_stream(test_case);
    wait_results(2, "before the reset");
    catch_result_in_flight(caught);
    host_wait(2);

    // Reset while a result is half sent
    host_phase();
    assert_resets(0, 1, 0);
    compare_results = 0;
    compare_answers = 0;
    compare_readouts = 0;
    host_wait(3);
    u_monitor.ready_mode = 0;
    host_wait(2);
    check_answer(OP_READ, REG_ID, 0, STATUS_CORE_DOWN, "READ during rst_core_n");
    check_answer(OP_WRITE, REG_LOOP, 32'h0012_0C05, STATUS_CORE_DOWN, "WRITE during rst_core_n");
    check_read(REG_PLAN_STATUS, 32'h08, 32'h3F, "host side during rst_core_n");
    while ($realtime - last_reset_time < reset_normal)
      @(posedge clk_host);

    // A command in the first clk_host cycle after the release
    u_source.hold = 1;
    tag = next_tag();
    u_source.push(command(OP_READ, tag, REG_ID, 0));
    host_phase();
    release_resets(0, 1, 0);
    released = $realtime;
    u_source.hold = 0;
    wait_private(tag, answer, 2000);
    if (accept_time[tag] < released || accept_time[tag] > released + period_host)
      fail("command after rst_core_n not taken in the first clk_host cycle");
    status = answer_status(answer, OP_READ, REG_ID);
    if (!(status == STATUS_CORE_DOWN || (status == 0 && answer.words[0][31:0] == ID_VALUE)))
      fail($sformatf("READ ID in the first cycle after rst_core_n got %s", status_text(status)));
    wait_core_up();

    // Configuration back at reset values
    check_read(REG_CTRL, 32'h2, 32'hF, "CTRL after rst_core_n");
    check_read(REG_LOOP, 32'h000B_1204, 32'h001F_1F1F, "LOOP after rst_core_n");
    check_read(REG_SCHED_LEN, 32'h1, 32'h3F, "SCHED_LEN after rst_core_n");
    check_read(REG_BEAM, BEAM_RESET, 32'h011F_FF07, "BEAM[0] after rst_core_n");
    check_read(REG_FRAME_COUNT, 0, 32'hFFFF_FFFF, "FRAME_COUNT after rst_core_n");
    check_read(REG_PLAN_STATUS, 32'h08, 32'h3F, "PLAN_STATUS after rst_core_n");
    if (caught && cut_packets == 0)
      fail("result packet cut by rst_core_n not closed by an error trailer");

    // Results resume, bit for bit from the stream's start
    stop_stream();
    host_wait(20);
    replay_prefix(test_case, 2);
  endtask

  // rst_host_n alone in plan B under traffic
  task automatic run_reset_host();
    sifaka_case test_case;
    sifaka_case cases[$];
    logic [7:0] tag;
    egress_packet answer;
    bit caught;
    int overflows;
    int matched_before;
    realtime released;
    logic [31:0] control;
    logic [31:0] value;
    int status;

    test_case = load_case("workload");
    if (!case_ready(test_case))
      return;
    cases.push_back(test_case);
    choose_private_tags(cases);
    watchdog_ns = (test_case.samples.size() + 20000) * period_b * 2;
    power_up_normal();
    select_plan(1);
    wait_plan(1);
    drive_plan = 1;
    markers_restart();
    wait_core_up();
    compare_results = 1;
    compare_answers = 1;
    compare_readouts = 1;
    case_setup(test_case);
    start_stream(test_case);
    wait_results(1, "before the reset");

    // Host counters made nonzero: a burst that overflows the command queue
    overflow_burst(overflows);
    check_read(REG_HOST_STATUS, overflows << 16, 32'hFFFF_FFFF, "HOST_STATUS after the burst");
    read_register(REG_CTRL, control, status);

    wait_results(3, "before the reset");
    catch_result_in_flight(caught);
    host_wait(2);

    // Reset with a command presented throughout
    host_phase();
    assert_resets(0, 0, 1);
    compare_results = 2;
    compare_answers = 0;
    compare_readouts = 0;
    tag = next_tag();
    accept_time[tag] = -1.0;
    u_source.push(command(OP_READ, tag, REG_PLAN_STATUS, 0));
    host_wait(1);
    u_monitor.ready_mode = 0;
    while ($realtime - last_reset_time < reset_normal)
      @(posedge clk_host);

    // The access in the first cycle after the release. If the reset let the
    // presented command through, that is already an error and a new one is
    // presented.
    host_phase();
    if (accept_time[tag] >= 0) begin
      tag = next_tag();
      accept_time[tag] = -1.0;
      u_source.push(command(OP_READ, tag, REG_PLAN_STATUS, 0));
    end
    release_resets(0, 0, 1);
    released = $realtime;
    matched_before = results_seen;
    wait_private(tag, answer, 2000);
    if (accept_time[tag] < released || accept_time[tag] > released + 4 * period_host)
      fail("command presented after rst_host_n not taken within 4 clk_host cycles");
    status = answer_status(answer, OP_READ, REG_PLAN_STATUS);
    if (status != 0)
      fail($sformatf("READ PLAN_STATUS after rst_host_n got %s", status_text(status)));
    else if (answer.words[0][5:0] != 6'h11)
      fail($sformatf("PLAN_STATUS after rst_host_n %08h, plan B expected", answer.words[0][31:0]));
    if (caught && cut_packets == 0)
      fail("result packet cut by rst_host_n not closed by an error trailer");
    check_read(REG_HOST_STATUS, 0, 32'hFFFF_FFFF, "HOST_STATUS after rst_host_n");
    read_register(REG_CTRL, value, status);
    if (status != 0 || value != control)
      fail($sformatf("CTRL %08h before rst_host_n, %08h after (%s)", control, value, status_text(status)));

    // Results carry on from the running core
    wait_stream_end();
    drain(test_case);
    if (results_seen < matched_before + 2)
      fail($sformatf("%0d results received after rst_host_n", results_seen - matched_before));
    note($sformatf("%0d results received after rst_host_n, %0d lost", results_seen - matched_before,
                   test_case.results.skipped));
  endtask

  task automatic check_core_reset_values(string what);
    check_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, what);
    check_read(REG_CTRL, 32'h2, 32'hFFFF_FFFF, what);
    check_read(REG_STATUS, 32'h0, 32'hFFFF_FFFF, what);
    check_read(REG_ACQ, 32'h0201_1014, 32'hFFFF_FFFF, what);
    check_read(REG_LOOP, 32'h000B_1204, 32'hFFFF_FFFF, what);
    check_read(REG_LOCK_THRESHOLD, 32'h0000_4000, 32'hFFFF_FFFF, what);
    check_read(REG_SCHED_LEN, 32'h1, 32'hFFFF_FFFF, what);
    check_read(REG_CAPTURE_CTRL, 32'h0, 32'hFFFF_FFFF, what);
    check_read(REG_CAPTURE_STATUS, 32'h0, 32'hFFFF_FFFF, what);
    check_read(REG_RESULT_DROPS, 32'h0, 32'hFFFF_FFFF, what);
    check_read(REG_DWELL_COUNT, 32'h0, 32'hFFFF_FFFF, what);
    check_read(REG_FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, what);
    check_read(REG_BEAM, BEAM_RESET, 32'hFFFF_FFFF, what);
    check_read(REG_BEAM + 16'h7C, BEAM_RESET, 32'hFFFF_FFFF, what);
    check_read(REG_SCHED, 32'h0000_0100, 32'hFFFF_FFFF, what);
    check_read(REG_SCHED + 16'h7C, 32'h0000_0100, 32'hFFFF_FFFF, what);
  endtask

  task automatic scramble_core_registers(string what);
    check_write(REG_CTRL, 32'h0000_0006, what);
    check_write(REG_LOCK_THRESHOLD, 32'h0012_3456, what);
    check_write(REG_SCHED_LEN, 32'h0000_0003, what);
    check_write(REG_BEAM, 32'h0105_1203, what);
    check_write(REG_SCHED + 16'h7C, 32'h0000_0411, what);
  endtask

  task automatic overflow_burst(output int overflows);
    logic [7:0] burst_tag;
    egress_packet answer;
    burst_tag = next_tag();
    u_source.limit = 100;
    repeat (14)
      u_source.push(command(OP_READ, burst_tag, REG_ID, 0));
    host_wait(400);
    u_source.limit = 6;
    overflows = 0;
    while (count_private(burst_tag) > 0) begin
      answer = take_private(burst_tag);
      if (answer.words[0][63:56] == TYPE_ACK && answer.words[0][7:0] == STATUS_OVERFLOW)
        overflows++;
    end
    if (overflows == 0)
      fail("14 back-to-back commands gave no OVERFLOW");
  endtask

  // Every reset at its minimum length, together from power-up, then alone
  task automatic run_reset_min();
    sifaka_case test_case;
    sifaka_case cases[$];
    int overflows;
    int total;
    logic [31:0] count_before;
    logic [31:0] count_after;
    int status;

    test_case = load_case("workload");
    cases.push_back(test_case);
    choose_private_tags(cases);
    watchdog_ns = 400000;

    // All three at once from the power-up state
    power_up(clock_reset_min, core_reset_min, host_reset_min);
    check_core_reset_values("after all resets");
    check_read(REG_PLAN_STATUS, 32'h08, 32'hFFFF_FFFF, "after all resets");
    check_read(REG_HOST_STATUS, 32'h0, 32'hFFFF_FFFF, "after all resets");
    read_register(REG_SYMBOL_COUNT, count_before, status);
    check_symbol_count(count_before, "after all resets");
    host_wait(50);
    read_register(REG_SYMBOL_COUNT, count_after, status);
    check_symbol_count(count_after, "after all resets");
    if (count_after <= count_before)
      fail($sformatf("SYMBOL_COUNT stands at %0d after all resets", count_after));

    // Reads at gaps of one to eight clk_host cycles, so that they fall at
    // every phase of the core's symbol strobe
    for (int gap = 1; gap <= 8; gap++) begin
      host_wait(gap);
      read_register(REG_SYMBOL_COUNT, count_after, status);
      check_symbol_count(count_after, $sformatf("read %0d after all resets", gap));
      if (count_after <= count_before)
        fail($sformatf("SYMBOL_COUNT %0d after %0d, not rising", count_after, count_before));
      count_before = count_after;
    end

    // rst_host_n alone, in plan B
    select_plan(1);
    wait_plan(1);
    drive_plan = 1;
    markers_restart();
    wait_core_up();
    scramble_core_registers("before rst_host_n");
    overflow_burst(overflows);
    total = overflows;
    check_read(REG_HOST_STATUS, overflows << 16, 32'hFFFF_FFFF, "before rst_host_n");
    host_phase();
    pulse_resets(0, 0, host_reset_min);
    wait_host_ready(8);
    check_read(REG_HOST_STATUS, 32'h0, 32'hFFFF_FFFF, "after rst_host_n");
    check_read(REG_PLAN_STATUS, 32'h11, 32'hFFFF_FFFF, "after rst_host_n");
    check_read(REG_CTRL, 32'h6, 32'hFFFF_FFFF, "after rst_host_n");
    check_read(REG_LOCK_THRESHOLD, 32'h0012_3456, 32'hFFFF_FFFF, "after rst_host_n");

    // rst_core_n alone, in plan B
    overflow_burst(overflows);
    total = overflows;
    host_phase();
    pulse_resets(0, core_reset_min, 0);
    wait_core_up();
    check_core_reset_values("after rst_core_n");
    check_read(REG_PLAN_STATUS, 32'h11, 32'hFFFF_FFFF, "after rst_core_n");
    check_read(REG_HOST_STATUS, total << 16, 32'hFFFF_FFFF, "after rst_core_n");

    // rst_clock_n alone, from plan B back to plan A
    scramble_core_registers("before rst_clock_n");
    host_phase();
    pulse_resets(clock_reset_min, 0, 0);
    drive_plan = 0;
    markers_restart();
    wait_core_up();
    check_core_reset_values("after rst_clock_n");
    check_read(REG_PLAN_STATUS, 32'h08, 32'hFFFF_FFFF, "after rst_clock_n");
    check_read(REG_HOST_STATUS, total << 16, 32'hFFFF_FFFF, "after rst_clock_n");

    // Traffic works: the case's first results bit for bit
    if (case_ready(test_case)) begin
      watchdog_ns = $realtime + (test_case.samples.size() + 20000) * period_b * 2;
      replay_prefix(test_case, 2);
    end
  endtask

  // Power-up with clk_a stopped, then plan B over the host link
  task automatic run_clk_a_stopped();
    sifaka_case test_case;
    sifaka_case cases[$];
    test_case = load_case("workload");
    cases.push_back(test_case);
    choose_private_tags(cases);
    watchdog_ns = 400000;
    clk_a_enable = 0;
    power_up(reset_normal, reset_normal, reset_normal, 0);
    host_wait(40);
    check_answer(OP_READ, REG_ID, 0, STATUS_CORE_DOWN, "core without a clock");
    check_answer(OP_WRITE, REG_CTRL, 1, STATUS_CORE_DOWN, "core without a clock");
    check_read(REG_PLAN_STATUS, 32'h00, 32'h3F, "PLAN_STATUS with clk_a stopped");
    select_plan(1);
    wait_plan(1);
    drive_plan = 1;
    markers_restart();
    wait_core_up();
    check_core_reset_values("core up on plan B");
    if (case_ready(test_case)) begin
      watchdog_ns = $realtime + (test_case.samples.size() + 20000) * period_b * 2;
      replay_prefix(test_case, 2);
    end

    clk_b_stops();
    plan_after_clock_reset();
    if (clk_a !== 1'b0)
      fail("clk_a ran");
  endtask

  // clk_b stopped low under plan B, once on each half of any divide-by-eight of
  // clk_core, then run again
  task automatic clk_b_stops();
    for (int phase = 0; phase < 8; phase += 4) begin
      check_write(REG_LOCK_THRESHOLD, 32'h0000_5A00 + phase, "before clk_b stops");
      while (u_source.pending() > 0 || u_source.in_flight() > 0)
        @(posedge clk_host);
      @(posedge clk_b);
      while (core_cycles % 8 != phase)
        @(posedge clk_b);
      clk_b_enable = 0;
      markers_restart();
      host_wait(64);
      check_answer(OP_READ, REG_LOCK_THRESHOLD, 0, STATUS_CORE_DOWN,
                   $sformatf("READ with clk_b stopped at cycle %0d", core_cycles));
      check_answer(OP_WRITE, REG_LOCK_THRESHOLD, 32'h0000_1234, STATUS_CORE_DOWN,
                   $sformatf("WRITE with clk_b stopped at cycle %0d", core_cycles));
      check_read(REG_PLAN_STATUS, 32'h11, 32'h3F, "PLAN_STATUS with clk_b stopped");
      clk_b_enable = 1;
      wait_core_up();
      check_read(REG_LOCK_THRESHOLD, 32'h0000_5A00 + phase, 32'hFFFF_FFFF, "after clk_b ran again");
    end
  endtask

  // rst_clock_n with clk_a still stopped. A PLAN 1 right after the release
  // waits as pending for 16 clk_host cycles, then applies.
  task automatic plan_after_clock_reset();
    logic [7:0] plan_tag;
    logic [7:0] tags[$];
    egress_packet answer;
    realtime released;
    int early;

    host_phase();
    pulse_resets(clock_reset_min, 0, 0);
    released = $realtime;
    markers_restart();
    u_source.limit = 100;
    host_wait(3);
    plan_tag = next_tag();
    u_source.push(command(OP_PLAN, plan_tag, 16'h0000, 1));
    for (int i = 0; i < 12; i++) begin
      tags.push_back(next_tag());
      u_source.push(command(OP_READ, tags[i], REG_PLAN_STATUS, 0));
    end
    wait_private(plan_tag, answer, 400);
    if (answer_status(answer, OP_PLAN, 16'h0000) != 0)
      fail($sformatf("PLAN after rst_clock_n answered %s", status_text(answer_status(answer, OP_PLAN, 16'h0000))));
    early = 0;
    foreach (tags[i]) begin
      wait_private(tags[i], answer, 400);
      if (answer_status(answer, OP_READ, REG_PLAN_STATUS) != 0) begin
        fail($sformatf("READ PLAN_STATUS after rst_clock_n got %s", status_text(answer_status(answer, OP_READ, REG_PLAN_STATUS))));
      end else if (answer.start <= released + 16 * period_host) begin
        early++;
        if (answer.words[0][2:0] != 3'b110)
          fail($sformatf("PLAN_STATUS %08h %0.1f ns after rst_clock_n with clk_a stopped, plan B pending expected",
                         answer.words[0][31:0], answer.start - released));
      end
    end
    u_source.limit = 6;
    note($sformatf("%0d PLAN_STATUS answers within 16 clk_host cycles of rst_clock_n", early));
    if (early < 3)
      fail($sformatf("only %0d PLAN_STATUS answers within 16 clk_host cycles of rst_clock_n", early));
    wait_plan(1);
    drive_plan = 1;
    markers_restart();
    wait_core_up();
    check_core_reset_values("core up on plan B after rst_clock_n");
  endtask

  // Distance from a frame start of the stream to the mrk_frame pulse that
  // marks it, or -1 when the pulse is at no frame start
  function int pulse_offset(int sample);
    int offset;
    offset = -1;
    foreach (active_case.frame_starts[i])
      if (sample >= active_case.frame_starts[i] && sample - active_case.frame_starts[i] < 400)
        offset = sample - active_case.frame_starts[i];
    return offset;
  endfunction

  // The first mrk_frame pulse after a moment that falls where the stream's
  // frames start
  task automatic wait_aligned_pulse(longint since, int latency, output longint aligned);
    int seen;
    int offset;
    aligned = -1;
    frame_pulse_cycles.delete();
    frame_pulse_samples.delete();
    seen = 0;
    while (core_cycles < since + 8000 + 4 * longest_frame() && streaming) begin
      @(posedge clk_host);
      while (seen < frame_pulse_cycles.size()) begin
        offset = pulse_offset(frame_pulse_samples[seen]);
        if (offset >= latency - 1 && offset <= latency + 1) begin
          aligned = frame_pulse_cycles[seen];
          return;
        end
        seen++;
      end
    end
  endtask

  // Switch plans under traffic. The samples lost in the switch put the
  // flywheel off the frames, so the analyzer relocks at the first mrk_frame
  // pulse that falls on a frame start again, and the result of that frame
  // must have a good EVM.
  task automatic switch_under_traffic(sifaka_case test_case, int plan, int good_evm, int latency,
                                      output bit relocked_ok);
    longint done_cycle;
    longint aligned;
    int results_before;
    int pulses_before;

    relocked_ok = 0;
    marker_checks = 0;
    compare_results = 0;
    note($sformatf("PLAN %0d under traffic at stream sample %0d", plan, stream_index));
    select_plan(plan);
    wait_plan(plan);
    drive_plan = plan;
    markers_restart();
    marker_checks = 1;
    done_cycle = core_cycles;
    wait_aligned_pulse(done_cycle, latency, aligned);
    if (aligned < 0) begin
      fail($sformatf("mrk_frame not back on the frames %0d symbols after the switch to plan %0d",
                     (core_cycles - done_cycle) / 2, plan));
      return;
    end
    note($sformatf("relocked on plan %0d at stream sample %0d", plan, stream_index));
    $display("FIGURE relock_symbols_plan_%s %0d", plan == 1 ? "b" : "a", (aligned - done_cycle) / 2);
    if (aligned - done_cycle > 8000)
      fail($sformatf("analyzer relocked %0d symbols after the switch to plan %0d", (aligned - done_cycle) / 2, plan));

    // The relocked frame's result, after the next frame start
    pulses_before = frame_pulse_cycles.size();
    while (frame_pulse_cycles.size() == pulses_before && core_cycles < aligned + 4 * longest_frame())
      @(posedge clk_host);
    results_before = results_seen;
    while (results_seen == results_before && core_cycles < aligned + 8 * longest_frame())
      @(posedge clk_host);
    if (results_seen == results_before)
      fail($sformatf("no result after the relock on plan %0d", plan));
    else if (last_result_evm > good_evm)
      fail($sformatf("first result after the relock on plan %0d has EVM %0d, above %0d", plan,
                     last_result_evm, good_evm));
    else
      relocked_ok = 1;
  endtask

  task automatic plan_burst(int plans[$], int gap, int final_plan);
    logic [7:0] tag;
    egress_packet answer;
    tag = next_tag();
    foreach (plans[i]) begin
      u_source.push(command(OP_PLAN, tag, 16'h0000, plans[i]));
      if (gap > 0)
        host_wait(gap);
    end
    host_wait(40);
    foreach (plans[i]) begin
      wait_private(tag, answer, 500);
      if (answer_status(answer, OP_PLAN, 16'h0000) != 0)
        fail($sformatf("PLAN in a burst answered %s", status_text(answer_status(answer, OP_PLAN, 16'h0000))));
    end
    wait_plan(final_plan);
    drive_plan = final_plan;
    markers_restart();
    check_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, $sformatf("core after a PLAN burst with gap %0d", gap));
  endtask

  // Push a command so that it is taken at the clk_host edge nearest to a moment
  task automatic push_at(realtime moment, logic [63:0] word);
    while ($realtime < moment - 1.5 * period_host)
      @(posedge clk_host);
    u_source.push(word);
  endtask

  task automatic wait_until(realtime moment);
    while ($realtime < moment)
      @(posedge clk_host);
  endtask

  // A header-only CAPTURE_READ placed ahead of a result by a whole number of
  // clk_host cycles. Returns 1 when its packet left the egress first.
  task automatic capture_before_result(realtime result_at, int ahead, output bit first);
    logic [7:0] tag;
    egress_packet answer;
    int seen;
    tag = next_tag();
    push_at(result_at - ahead * period_host, command(OP_CAPTURE, tag, 16'h0000, 0));
    seen = results_seen;
    while (results_seen == seen && $realtime < result_at + 200 * period_host)
      @(posedge clk_host);
    wait_private(tag, answer, 200);
    first = 0;
    if (results_seen == seen)
      fail($sformatf("no result near %0.1f ns", result_at));
    else if (answer == null || answer.words[0][63:56] != TYPE_CAPTURE)
      fail("CAPTURE_READ near a result gave no capture packet");
    else
      first = answer.start < last_result_start;
  endtask

  // With the egress stalled and the FIFO held by a readout, a result waits for
  // room. The egress runs again a number of clk_host cycles before the next
  // result is due. Returns 1 when the waiting result was sent.
  task automatic release_before_result(realtime waiting_at, realtime frame_ns, int ahead,
                                       output bit sent);
    logic [7:0] tag;
    egress_packet answer;
    int seen;
    wait_until(waiting_at - frame_ns + 40 * period_host);
    seen = results_seen;
    u_monitor.ready_mode = 2;
    tag = next_tag();
    u_source.push(command(OP_CAPTURE, tag, 16'h0000, 0));
    wait_until(waiting_at + frame_ns - ahead * period_host);
    u_monitor.ready_mode = 0;
    wait_until(waiting_at + frame_ns + 120 * period_host);
    wait_private(tag, answer, 10);
    if (answer == null || answer.words[0][63:56] != TYPE_CAPTURE)
      fail("CAPTURE_READ on a stalled egress gave no capture packet");
    sent = results_seen - seen == 2;
    if (results_seen - seen < 1 || results_seen - seen > 2)
      fail($sformatf("%0d results around a stalled egress, 1 or 2 expected", results_seen - seen));
  endtask

  // Requests that meet a result packet on its way into the result FIFO. Each
  // search halves an interval of placements per frame, and ends on the
  // placement nearest to the point where the outcome turns.
  task automatic results_meet_requests(sifaka_case test_case);
    realtime frame_ns;
    realtime base;
    int frames;
    int low;
    int high;
    int middle;
    int waiting_dropped;
    bit outcome;
    logic [31:0] drops_before;
    logic [31:0] drops;
    int status;

    frame_ns = (test_case.frame_starts[1] - test_case.frame_starts[0]) * period_a;
    compare_results = 2;
    read_register(REG_RESULT_DROPS, drops_before, status);
    wait_results(results_seen + 1, "before the searches");
    base = last_result_start;
    frames = 1;

    // A CAPTURE_READ that starts while a result is written into the FIFO
    low = -4;
    high = 28;
    capture_before_result(base + frames++ * frame_ns, high, outcome);
    if (!outcome)
      fail($sformatf("CAPTURE_READ %0d clk_host cycles ahead of a result did not leave first", high));
    capture_before_result(base + frames++ * frame_ns, low, outcome);
    if (outcome)
      fail($sformatf("CAPTURE_READ %0d clk_host cycles ahead of a result left first", low));
    while (high - low > 1) begin
      middle = (low + high) / 2;
      capture_before_result(base + frames++ * frame_ns, middle, outcome);
      if (outcome)
        high = middle;
      else
        low = middle;
    end
    note($sformatf("a CAPTURE_READ taken %0d clk_host cycles ahead of a result's header leaves after it", low));
    capture_before_result(base + frames++ * frame_ns, low, outcome);

    // A result admitted as the next one is due. The capture buffer holds 31
    // words, so that a readout on a stalled egress fills the FIFO.
    check_write(REG_CAPTURE_CTRL, (30 << 16) | 1, "arm for the FIFO fill");
    core_wait(600);
    check_read(REG_CAPTURE_STATUS, (31 << 16) | 32'h6, 32'h07FF_0007, "capture of 31 words");
    wait_until(base + frames * frame_ns + 40 * period_host);
    frames++;
    low = 8;
    high = 72;
    waiting_dropped = 0;
    release_before_result(base + frames * frame_ns, frame_ns, high, outcome);
    frames += 2;
    if (!outcome) begin
      fail($sformatf("a waiting result dropped with the egress running %0d clk_host cycles ahead", high));
      waiting_dropped++;
    end
    release_before_result(base + frames * frame_ns, frame_ns, low, outcome);
    frames += 2;
    if (outcome)
      fail("a waiting result sent with the egress stalled until the next was due");
    else
      waiting_dropped++;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      release_before_result(base + frames * frame_ns, frame_ns, middle, outcome);
      frames += 2;
      if (outcome) begin
        high = middle;
      end else begin
        low = middle;
        waiting_dropped++;
      end
    end
    note($sformatf("a waiting result is sent when the egress runs %0d clk_host cycles before the next is due", high));
    release_before_result(base + frames * frame_ns, frame_ns, high, outcome);
    frames += 2;
    if (!outcome)
      waiting_dropped++;

    read_register(REG_RESULT_DROPS, drops, status);
    if (drops - drops_before != waiting_dropped)
      fail($sformatf("RESULT_DROPS rose by %0d, %0d waiting results were not sent", drops - drops_before,
                     waiting_dropped));
    if (stream_loops == 0 && test_case.results.skipped != waiting_dropped)
      fail($sformatf("%0d expected results missing, %0d waiting results were not sent",
                     test_case.results.skipped, waiting_dropped));
    compare_results = 0;
  endtask

  task automatic run_plan_switch();
    sifaka_case test_case;
    sifaka_case cases[$];
    int good_evm;
    int latency;
    int plans[$];
    bit relocked;
    string name;

    name = "workload";
    if (case_exists("plan_switch"))
      name = "plan_switch";
    test_case = load_case(name);
    if (!case_ready(test_case))
      return;
    if (test_case.frame_starts.size() == 0 || test_case.loop_distance() == 0) begin
      fail({"no frame starts for case ", test_case.name});
      return;
    end
    cases.push_back(test_case);
    choose_private_tags(cases);
    watchdog_ns = (test_case.samples.size() + 60000) * period_b * 2;
    good_evm = evm_limit(test_case);
    note($sformatf("traffic from case %s, good EVM at most %0d", test_case.name, good_evm));
    power_up_normal();
    compare_results = 1;
    compare_answers = 0;
    compare_readouts = 0;
    loop_stream = 1;
    case_setup(test_case);
    start_stream(test_case);
    wait_results(2, "before the first switch");

    // Frame pulses stand a fixed distance after the frame starts
    latency = pulse_offset(frame_pulse_samples[$]);
    note($sformatf("mrk_frame comes %0d samples after the frame start", latency));
    if (latency < 0) begin
      fail("mrk_frame before the switch is at no frame start");
      return;
    end

    results_meet_requests(test_case);

    switch_under_traffic(test_case, 1, good_evm, latency, relocked);
    if (relocked)
      switch_under_traffic(test_case, 0, good_evm, latency, relocked);

    // Back-to-back plan writes end on the last one
    marker_checks = 0;
    plans = '{1, 0, 1};
    plan_burst(plans, 0, 1);
    plans = '{0, 1};
    plan_burst(plans, 1, 1);
    plan_burst(plans, 2, 1);
    plans = '{0, 1, 0};
    plan_burst(plans, 3, 0);
    plan_burst(plans, 5, 0);
    plans = '{1, 0, 1, 0, 1};
    plan_burst(plans, 8, 1);
    check_read(REG_PLAN_STATUS, 32'h11, 32'h3F, "after the PLAN bursts");
    stop_stream();
    note($sformatf("the stream was continued %0d times", stream_loops));
  endtask

  // Requests meeting on one resource
  task automatic run_contention();
    sifaka_case test_case;
    sifaka_case stop_case;
    sifaka_case cases[$];
    logic [7:0] tag;
    logic [7:0] burst_tag;
    logic [7:0] tags[$];
    logic [4:0] beams[$];
    string names[4];
    int statuses[$];
    bit beam_used[32];
    egress_packet answer;
    int status;
    int overflows;
    int received;
    int dropped;
    int triggers_before;
    logic [31:0] value;
    logic [31:0] drops;
    logic [31:0] host_status;
    logic [31:0] records;
    int post;

    test_case = load_case("workload");
    stop_case = load_case("stop_at_fall");
    if (!case_ready(test_case) || !case_ready(stop_case))
      return;
    cases.push_back(test_case);
    cases.push_back(stop_case);
    choose_private_tags(cases);
    use_frame_lengths(test_case);
    watchdog_ns = (test_case.samples.size() + 40000) * period_b * 2;
    power_up_normal();
    compare_results = 2;
    compare_answers = 0;
    compare_readouts = 0;
    case_setup(test_case);
    start_stream(test_case);
    wait_results(1, "before the contention");

    // Malformed and misaddressed commands
    tag = next_tag();
    u_source.push(command(OP_READ, tag, REG_ID, 0), 0);
    u_source.push(command(OP_READ, tag, REG_ID, 0), 1);
    wait_private(tag, answer, 500);
    status = answer_status(answer, OP_READ, REG_ID);
    if (answer == null || answer.words[0][63:56] != TYPE_ACK || answer.words[0][7:0] != STATUS_BAD_COMMAND)
      fail($sformatf("two-word packet answered %s", status_text(status)));
    host_wait(100);
    if (count_private(tag) != 0)
      fail("two-word packet answered more than once");
    check_answer(8'h7F, REG_ID, 0, STATUS_BAD_COMMAND, "unknown opcode");
    check_answer(OP_READ, 16'h003C, 0, STATUS_BAD_ADDRESS, "unlisted core address");
    check_answer(OP_READ, 16'h0300, 0, STATUS_BAD_ADDRESS, "address past the schedule");
    check_answer(OP_WRITE, REG_ID, 32'h1234, STATUS_BAD_ADDRESS, "WRITE to ID");
    check_answer(OP_WRITE, REG_FRAME_COUNT, 32'h1234, STATUS_BAD_ADDRESS, "WRITE to FRAME_COUNT");
    check_answer(OP_WRITE, REG_PLAN_STATUS, 32'h1, STATUS_BAD_ADDRESS, "WRITE to PLAN_STATUS");
    check_answer(OP_READ, 16'h8008, 0, STATUS_BAD_ADDRESS, "unlisted host address");

    // Command queue overflow on beam entries no schedule entry names
    for (int b = 0; b < 32; b++)
      beam_used[b] = 0;
    foreach (test_case.command_word[i])
      if (test_case.command_word[i][63:56] == OP_WRITE && test_case.command_word[i][47:32] >= REG_SCHED
          && test_case.command_word[i][47:32] < REG_SCHED + 128)
        beam_used[test_case.command_word[i][4:0]] = 1;
    beam_used[0] = 1;
    for (int b = 31; b > 0 && beams.size() < 12; b--)
      if (!beam_used[b])
        beams.push_back(b[4:0]);
    u_source.limit = 100;
    foreach (beams[i]) begin
      tags.push_back(next_tag());
      u_source.push(command(OP_WRITE, tags[i], REG_BEAM + 4 * beams[i], 32'h0110_0A05 + beams[i]));
    end
    overflows = 0;
    foreach (beams[i]) begin
      wait_private(tags[i], answer, 1000);
      status = answer_status(answer, OP_WRITE, REG_BEAM + 4 * beams[i]);
      statuses.push_back(status);
      if (status == STATUS_OVERFLOW)
        overflows++;
      else if (status != 0)
        fail($sformatf("WRITE BEAM[%0d] in a burst answered %s", beams[i], status_text(status)));
    end
    foreach (beams[i])
      check_read(REG_BEAM + 4 * beams[i], statuses[i] == 0 ? (32'h0110_0A05 + beams[i]) & 32'h011F_FF07 : BEAM_RESET,
                 32'hFFFF_FFFF, $sformatf("BEAM[%0d] after a burst write answered %s", beams[i],
                                          status_text(statuses[i])));
    u_source.limit = 6;
    if (beams.size() >= 10 && overflows == 0)
      fail($sformatf("%0d back-to-back writes gave no OVERFLOW", beams.size()));
    check_read(REG_HOST_STATUS, overflows << 16, 32'hFFFF_FFFF, "HOST_STATUS after the overflow burst");

    // Capture read while armed
    post = 64;
    check_write(REG_CAPTURE_CTRL, (post << 16) | (3 << 2) | 1, "arm with force-only trigger");
    check_read(REG_CAPTURE_STATUS, 32'h1, 32'h7, "capture armed");
    check_answer(OP_CAPTURE, 16'h0000, 0, STATUS_BUSY, "CAPTURE_READ while armed");
    core_wait(4 * 1100);
    triggers_before = trigger_pulses;
    check_write(REG_CAPTURE_CTRL, (post << 16) | (3 << 2) | 2, "force trigger");
    repeat (50) begin
      read_register(REG_CAPTURE_STATUS, value, status);
      if (status == 0 && value[2])
        break;
      host_wait(20);
    end
    if (!(status == 0 && value[2:0] == 3'b110 && value[26:16] == 1024))
      fail($sformatf("CAPTURE_STATUS %08h after the forced trigger", value));
    if (trigger_pulses != triggers_before + 1)
      fail($sformatf("%0d mrk_trigger pulses for one forced trigger", trigger_pulses - triggers_before));

    // Requests that meet a capture readout on a slow egress
    u_monitor.ready_mode = 1;
    u_monitor.ready_percent = 40;
    tags.delete();
    for (int i = 0; i < 4; i++)
      tags.push_back(next_tag());
    u_source.push(command(OP_CAPTURE, tags[0], 16'h0000, 0));
    repeat (500) begin
      if (u_monitor.current_type() == TYPE_CAPTURE)
        break;
      @(posedge clk_host);
    end
    if (u_monitor.current_type() != TYPE_CAPTURE)
      fail("capture readout did not start");
    u_source.push(command(OP_DWELL_LOG, tags[1], 16'h0000, 0));
    u_source.push(command(OP_CAPTURE, tags[2], 16'h0000, 0));
    u_source.push(command(OP_WRITE, tags[3], REG_CAPTURE_CTRL, (post << 16) | (3 << 2) | 1));

    // The readout backs up behind a stalled egress and then goes on
    host_wait(200);
    u_monitor.ready_mode = 2;
    host_wait(300);
    u_monitor.ready_mode = 1;
    wait_private(tags[0], answer, 6000);
    if (answer == null || answer.words[0][63:56] != TYPE_CAPTURE)
      fail("CAPTURE_READ gave no capture packet");
    else if (answer.cut || answer.words.size() != 1025 || answer.words[0][47:32] != 1024 || !answer.words[0][31]
             || answer.words[0][9:0] < 1024 - post - 1 || answer.words[0][9:0] > 1024 - post)
      fail($sformatf("capture packet header %016h with %0d words", answer.words[0], answer.words.size()));
    names = '{"", "DWELL_LOG_READ", "CAPTURE_READ", "WRITE arm"};
    for (int i = 1; i < 4; i++) begin
      wait_private(tags[i], answer, 400);
      if (answer == null)
        fail($sformatf("%s during a capture readout not answered", names[i]));
      else if (answer.words[0][63:56] != TYPE_ACK || answer.words[0][7:0] != STATUS_BUSY)
        fail($sformatf("%s during a capture readout answered %016h, BUSY expected", names[i], answer.words[0]));
    end
    u_monitor.ready_mode = 0;
    check_read(REG_CAPTURE_STATUS, 32'h4, 32'h5, "capture not armed by a WRITE during a readout");

    // A dwell-log readout behind a stalled egress, every record in order
    read_register(REG_DWELL_COUNT, records, status);
    u_monitor.ready_mode = 2;
    tag = next_tag();
    u_source.push(command(OP_DWELL_LOG, tag, 16'h0000, 0));
    host_wait(300);
    u_monitor.ready_mode = 0;
    wait_private(tag, answer, 1000);
    read_register(REG_DWELL_COUNT, value, status);
    if (answer == null || answer.cut || answer.words[0][63:56] != TYPE_DWELL) begin
      fail("DWELL_LOG_READ on a stalled egress gave no dwell-log packet");
    end else begin
      note($sformatf("dwell log of %0d records read on a stalled egress", answer.words[0][47:32]));
      if (records == 0 || (value == records && answer.words[0][47:32] != records))
        fail($sformatf("dwell-log packet of %0d records, DWELL_COUNT %0d", answer.words[0][47:32], records));
      for (int i = 1; i < answer.words.size(); i++)
        if (answer.words[i][43:36] != i - 1 || answer.words[i][53] != 1'b1 || answer.words[i][52] != 1'b0)
          fail($sformatf("dwell-log record %0d reads %016h", i - 1, answer.words[i]));
    end

    // A stalled egress for three frames: answers and results dropped and counted
    u_monitor.ready_mode = 2;
    u_source.limit = 1000;
    burst_tag = next_tag();
    repeat (40)
      u_source.push(command(OP_READ, burst_tag, REG_PLAN_STATUS, 0));
    core_wait(3 * longest_frame() * 2);
    u_monitor.ready_mode = 0;
    host_wait(400);
    received = count_private(burst_tag);
    while (count_private(burst_tag) > 0)
      void'(take_private(burst_tag));
    u_source.forget_in_flight();
    u_source.limit = 6;
    read_register(REG_HOST_STATUS, host_status, status);
    dropped = host_status[15:0];
    note($sformatf("stalled egress: %0d of 40 answers received, %0d dropped", received, dropped));
    if (received + dropped != 40)
      fail($sformatf("%0d answers received and %0d counted dropped of 40 commands", received, dropped));

    // Results dropped whole and counted
    wait_stream_end();
    drain(test_case);
    read_register(REG_RESULT_DROPS, drops, status);
    note($sformatf("RESULT_DROPS %0d, %0d expected results skipped", drops, test_case.results.skipped));
    if (drops == 0)
      fail("no result dropped during an egress stall of three frames");
    if (drops != test_case.results.skipped)
      fail($sformatf("RESULT_DROPS %0d, but %0d expected results missing", drops, test_case.results.skipped));
    if (cut_packets != 0)
      fail("error trailer with no reset");

    // CTRL.run = 0 meeting a fall of pilot lock, each try after a core reset
    watchdog_ns = $realtime + 20 * (stop_case.samples.size() + 4000) * period_a;
    stop_at_fall(stop_case);
    if (cut_packets != 0)
      fail("error trailer at a core reset between stop tries");
  endtask

  task automatic wait_stream_cycle(int cycle);
    while (streaming && stream_index < cycle)
      @(posedge clk_host);
  endtask

  // Dwell records with carrier lock bits, two of them made during one
  // dwell-log readout held on a stalled egress
  task automatic play_carrier_lock(sifaka_case test_case);
    logic [7:0] tag;
    egress_packet answer;
    logic [31:0] drops;
    int status;

    if (test_case.egress_hold.size() != 3) begin
      fail("carrier_lock: no egress hold in the case description");
      return;
    end
    compare_results = 2;
    compare_answers = 1;
    compare_readouts = 1;
    case_setup(test_case);
    start_stream(test_case);

    // A capture of 31 words, one short of the result FIFO with its header
    wait_stream_cycle(test_case.egress_hold[0]);
    check_write(REG_CAPTURE_CTRL, (30 << 16) | 1, "arm for the FIFO fill");
    core_wait(600);
    check_read(REG_CAPTURE_STATUS, (31 << 16) | 32'h6, 32'h07FF_0007, "capture of 31 words");

    // Egress stalled with the FIFO full, so that the case's dwell-log readout
    // stays in progress across two dwell ends
    wait_stream_cycle(test_case.egress_hold[1]);
    if (!streaming) begin
      fail("carrier_lock: stream ended before the egress hold");
      return;
    end
    u_monitor.ready_mode = 2;
    tag = next_tag();
    u_source.push(command(OP_CAPTURE, tag, 16'h0000, 0));
    wait_stream_cycle(test_case.egress_hold[2]);
    u_monitor.ready_mode = 0;
    wait_private(tag, answer, 2000);
    if (answer == null || answer.cut || answer.words[0][63:56] != TYPE_CAPTURE || answer.words.size() != 32)
      fail("CAPTURE_READ on the stalled egress gave no 32-word capture packet");

    wait_stream_end();
    drain(test_case);

    // Results that found the FIFO full are dropped whole and counted
    read_register(REG_RESULT_DROPS, drops, status);
    note($sformatf("RESULT_DROPS %0d, %0d expected results skipped", drops, test_case.results.skipped));
    if (status != 0)
      fail($sformatf("READ RESULT_DROPS got %s", status_text(status)));
    else if (drops != test_case.results.skipped)
      fail($sformatf("RESULT_DROPS %0d, but %0d expected results missing", drops, test_case.results.skipped));
    note($sformatf("%0d results, %0d readouts and %0d answers matched", test_case.results.next,
                   test_case.readouts.next, test_case.answers.next));
  endtask

  // One try of CTRL.run = 0 after a core reset and the case's setup. The
  // stream starts phase clk_a cycles after a clk_host edge, and the write is
  // presented write_cycle clk_host cycles after that edge. A try of the search
  // sends none of the case's own commands and reads the log itself; the whole
  // play compares every packet with the case's files.
  task automatic stop_try(input sifaka_case test_case, input int phase, input int write_cycle,
                          input bit whole, output logic [63:0] record);
    logic [7:0] tag;
    egress_packet answer;

    record = 'x;
    while (u_source.pending() > 0 || u_source.in_flight() > 0)
      @(posedge clk_host);
    host_phase();
    pulse_resets(0, reset_normal, 0);
    wait_core_up();
    compare_results = whole;
    compare_answers = whole;
    compare_readouts = whole;
    case_setup(test_case);
    live_commands = whole;

    host_phase();
    if (phase == 1) begin
      @(posedge clk_a);
      #(2 * drive_skew);
    end
    start_stream(test_case);
    host_wait(write_cycle);
    tag = next_tag();
    u_source.push(command(OP_WRITE, tag, REG_CTRL, 32'h2));
    wait_private(tag, answer, 2000);
    if (answer_status(answer, OP_WRITE, REG_CTRL) != 0)
      fail($sformatf("CTRL.run = 0 at clk_host cycle %0d answered %s", write_cycle,
                     status_text(answer_status(answer, OP_WRITE, REG_CTRL))));
    wait_stream_end();

    if (whole) begin
      drain(test_case);
      live_commands = 1;
      return;
    end
    live_commands = 1;
    tag = next_tag();
    u_source.push(command(OP_DWELL_LOG, tag, 16'h0000, 0));
    wait_private(tag, answer, 2000);
    if (answer == null || answer.cut || answer.words[0][63:56] != TYPE_DWELL || answer.words.size() != 2)
      fail($sformatf("CTRL.run = 0 at clk_host cycle %0d: no dwell log of one record", write_cycle));
    else
      record = answer.words[1];
  endtask

  // Record of a search try against the case's record, bit 34 aside: returns
  // 1 when it was made before the fall (bit 35 set)
  function bit stop_before_fall(sifaka_case test_case, logic [63:0] record, int phase, int write_cycle);
    logic [63:0] expected;
    logic [63:0] care;
    expected = test_case.readouts.data[test_case.readouts.first[0] + 1];
    care = test_case.readouts.mask[test_case.readouts.first[0] + 1] & ~(64'h3 << 34);
    if ($isunknown(record[35]) || ((record ^ expected) & care) != 0)
      fail($sformatf("CTRL.run = 0 at clk_host cycle %0d, phase %0d: record %016h, expected %016h mask %016h",
                     write_cycle, phase, record, expected, care));
    return record[35] === 1'b1;
  endfunction

  // CTRL.run = 0 with its record made in the cycle in which pilot lock falls.
  // The crossing decides that cycle, so the bench searches for the write.
  // On plan A a clk_host cycle is two core cycles, so moving the write by one
  // clk_host cycle moves the record by two cycles. The first write whose
  // record is made on or after the fall therefore lands on the fall or one
  // cycle after it. The same write with the stream started one clk_a cycle
  // later tells which: its record is one stream cycle earlier, so it reads
  // before the fall exactly when the first landed on it.
  task automatic stop_at_fall(sifaka_case test_case);
    logic [63:0] record;
    int low;
    int high;
    int middle;
    int phase;
    int neighbour;
    int tries;

    if (test_case.stop_window.size() != 2 || test_case.readouts.packets() != 1) begin
      fail("stop_at_fall: no stop window or expected record in the case");
      return;
    end
    use_frame_lengths(test_case);

    // Stream cycle n is near clk_host cycle n / 2 after the edge that starts it
    low = test_case.stop_window[0] / 2;
    high = test_case.stop_window[1] / 2;
    stop_try(test_case, 0, low, 0, record);
    if (!stop_before_fall(test_case, record, 0, low)) begin
      fail($sformatf("CTRL.run = 0 at clk_host cycle %0d, the search's first, stops after the fall", low));
      return;
    end
    stop_try(test_case, 0, high, 0, record);
    if (stop_before_fall(test_case, record, 0, high)) begin
      fail($sformatf("CTRL.run = 0 at clk_host cycle %0d, the search's last, stops before the fall", high));
      return;
    end
    tries = 2;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      stop_try(test_case, 0, middle, 0, record);
      tries++;
      if (stop_before_fall(test_case, record, 0, middle))
        low = middle;
      else
        high = middle;
    end

    // The stream one clk_a cycle later, and the neighbouring write on the
    // other side of the fall as a check that the record steps by two cycles
    stop_try(test_case, 1, high, 0, record);
    phase = stop_before_fall(test_case, record, 1, high) ? 0 : 1;
    neighbour = phase == 0 ? high + 1 : high - 1;
    stop_try(test_case, 1, neighbour, 0, record);
    tries += 2;
    if (stop_before_fall(test_case, record, 1, neighbour) != phase)
      fail($sformatf("CTRL.run = 0 at clk_host cycles %0d and %0d: the record does not step by two cycles",
                     high, neighbour));
    note($sformatf("CTRL.run = 0 at clk_host cycle %0d, stream %0d clk_a cycles after its edge: record on the fall (%0d tries)",
                   high, phase, tries));

    stop_try(test_case, phase, high, 1, record);
    note($sformatf("%0d results, %0d readouts and %0d answers matched", test_case.results.next,
                   test_case.readouts.next, test_case.answers.next));
  endtask

  // Resets swept over the cycles of a register transfer
  task automatic transfer_under_reset(int which, bit write, int step, realtime reset_length);
    logic [7:0] tag;
    egress_packet answer;
    int status;
    bit core_side;
    realtime accepted_at;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    string what;
    string operation;
    string resets[3];

    old_value = 32'h0012_3450 + step;
    new_value = 32'h002A_BC00 + step;
    core_side = which != 2;
    resets = '{"rst_clock_n", "rst_core_n", "rst_host_n"};
    operation = "READ";
    if (write)
      operation = "WRITE";
    what = $sformatf("%s %0d ns into a %s", resets[which], step, operation);
    check_write(REG_LOCK_THRESHOLD, old_value, {what, ", setup"});
    check_write(REG_LOOP, 32'h0008_0603, {what, ", setup"});

    tag = next_tag();
    accept_time[tag] = -1.0;
    u_source.push(command(write ? OP_WRITE : OP_READ, tag, REG_LOCK_THRESHOLD, write ? new_value : 0));
    while (accept_time[tag] < 0)
      @(posedge clk_host);
    accepted_at = accept_time[tag];
    #(accepted_at + 0.25 * period_a + step * period_a - $realtime);
    pulse_resets(which == 0 ? reset_length : 0, which == 1 ? reset_length : 0, which == 2 ? reset_length : 0);
    if (which == 0)
      drive_plan = 0;
    wait_private(tag, answer, 400);
    status = answer_status(answer, write ? OP_WRITE : OP_READ, REG_LOCK_THRESHOLD);

    // The interrupted transfer's own answer
    if (status == -1 && core_side)
      fail({what, ": no answer"});
    else if (status != -1 && status != 0 && !(core_side && status == STATUS_CORE_DOWN))
      fail($sformatf("%s: answered %s", what, status_text(status)));
    else if (status == 0 && !write && answer.words[0][31:0] != old_value)
      fail($sformatf("%s: read %08h, %08h written", what, answer.words[0][31:0], old_value));

    // Afterwards
    if (which == 2)
      wait_host_ready(8);
    if (core_side) begin
      wait_core_up();
      check_read(REG_LOCK_THRESHOLD, 32'h0000_4000, 32'hFFFF_FFFF, {what, ", written after the reset"});
      check_read(REG_LOOP, 32'h000B_1204, 32'hFFFF_FFFF, what);
    end else begin
      read_register(REG_LOCK_THRESHOLD, value, status);
      if (status != 0)
        fail($sformatf("%s: READ afterwards got %s", what, status_text(status)));
      else if (!(value == old_value || (write && value == new_value)) || (write && answer != null && value != new_value))
        fail($sformatf("%s: LOCK_THRESHOLD %08h afterwards (old %08h, new %08h)", what, value, old_value, new_value));
      check_read(REG_LOOP, 32'h0008_0603, 32'hFFFF_FFFF, what);
    end
  endtask

  task automatic run_reset_transfer();
    sifaka_case cases[$];
    egress_packet answer;
    logic [7:0] tag;
    realtime longest;
    int steps;
    realtime lengths[3];

    choose_private_tags(cases);
    watchdog_ns = 400000;
    power_up_normal();
    lengths[0] = clock_reset_min;
    lengths[1] = core_reset_min;
    lengths[2] = host_reset_min;

    // Transfer lengths without a reset
    longest = 0;
    for (int write = 0; write < 2; write++) begin
      tag = next_tag();
      accept_time[tag] = -1.0;
      u_source.push(command(write ? OP_WRITE : OP_READ, tag, REG_LOCK_THRESHOLD, 32'h0000_5000));
      wait_private(tag, answer, 500);
      if (answer == null) begin
        fail("no answer to a plain register access");
        return;
      end
      if (answer.start - accept_time[tag] > longest)
        longest = answer.start - accept_time[tag];
    end
    steps = int'(longest / period_a) + 3;
    note($sformatf("register transfer takes %0.1f ns, %0d steps per sweep", longest, steps));
    watchdog_ns = $realtime + 6 * steps * 1000.0 * period_a;

    for (int which = 0; which < 3; which++)
      for (int write = 0; write < 2; write++)
        for (int step = 0; step < steps; step++)
          transfer_under_reset(which, write, step, lengths[which]);
  endtask

  // Main

  initial begin
    real period;

    if ($value$plusargs("period_ns=%f", period))
      period_a = period;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("error_limit=%d", error_limit));
    period_b = 1.25 * period_a;
    period_host = 2.0 * period_a;
    period_scan = 10.0 * period_a;
    sample_skew = 0.05 * period_a;
    drive_skew = 0.1 * period_a;
    clock_reset_min = 8 * period_b;
    core_reset_min = 8 * period_host;
    host_reset_min = 8 * period_host;
    reset_normal = 40.0 * period_a;
    frame_lengths.push_back(frame_symbols(BEAM_RESET));
    last_result_evm = '0;
    for (int tag = 0; tag < 256; tag++) begin
      private_tag[tag] = 0;
      accept_time[tag] = -1.0;
      accept_cycle[tag] = 0;
      case_answer_word[tag] = '0;
    end

    // Power-up state of the inputs
    rst_clock_n = 1'b1;
    rst_core_n = 1'b1;
    rst_host_n = 1'b1;
    smp_valid = 1'b0;
    smp_i = '0;
    smp_q = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    fork
      clock_a_loop();
      clock_b_loop();
      clock_host_loop();
      clock_scan_loop();
    join_none

    $display("NOTE test %s, clk_a period %0.3f ns", test_name, period_a);
    case (test_name)
      "workload":       run_workload();
      "modulations":    run_plain("modulations", 1);
      "plan_b":         run_plan_b();
      "capture":        run_capture();
      "stat_patterns":  run_plain("stat_patterns", 1);
      "reset_core":     run_reset_core();
      "reset_host":     run_reset_host();
      "reset_min":      run_reset_min();
      "clk_a_stopped":  run_clk_a_stopped();
      "contention":     run_contention();
      "reset_transfer": run_reset_transfer();
      "plan_switch":    run_plan_switch();
      default:          fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    #1;
    forever begin
      #(1000.0 * period_a);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
        finish_run();
      end
    end
  end

endmodule
