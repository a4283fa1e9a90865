// Clock-domain crossings of sifaka_evm at the clocks of either speed grade, checked through the ports
`timescale 1ns/1ps
`include "bench_setup.svh"
module crossings_tb;
  import sifaka_evm_tb_pkg::*;

  localparam real PERIOD_HOST = 2.0;
  localparam real SAMPLE_SKEW = 0.05;
  localparam real DRIVE_SKEW = 0.1;
  localparam real RESET_MIN_NS = 16.0;
  localparam real CLOCK_RESET_MIN_NS = 10.0;
  localparam real POWER_UP_NS = 30.0;
  localparam real CLOCK_SEEN_NS = 60.0;
  localparam real CLOCK_STOP_NS = 400.0;

  localparam int TRAFFIC_LIMIT = 5;
  localparam int SEQUENCE_LIMIT = 6;
  localparam int STALL_MAX_CYCLES = 1500;
  localparam int CAPTURE_POST = 1023;
  localparam int CAPTURE_WORDS = 1024;
  localparam int RUN_WORDS = 1025;
  localparam logic [15:0] REG_SCRATCH = 16'h0034;
  localparam logic [15:0] REG_UNLISTED = 16'h0038;
  localparam logic [7:0] OP_UNKNOWN = 8'h7E;

  localparam int KIND_CASE = 0;
  localparam int KIND_OWN = 1;
  localparam int KIND_PROBE = 2;

  localparam int EGRESS_FREE = 0;
  localparam int EGRESS_RANDOM = 1;
  localparam int EGRESS_STALL = 2;

  // Register crossing latencies in clk_host edges, as the interface document states them
  localparam int ACCEPT_EDGES = 3;
  localparam int READY_EDGES = 3;
  localparam int SLOT_EDGES_A = 5;
  localparam int SLOT_EDGES_B = 6;
  localparam int SLOT_EDGES_B_EARLY_G2 = 5;
  localparam int SLOT_EDGES_MAX = 8;

  // First core-bound command after a core or clock reset: clk_core edges from the port to the
  // reset's end, then CORE_DOWN if the parser judges it at or before the early bound and carried
  // out if it judges it after the late bound. The parser judges one edge before acceptance.
  localparam int PARSER_EDGES = 2;
  localparam int CORE_RESET_EDGES = 18;
  localparam int CORE_UP_HOST_EDGES = 2;
  localparam int MONITOR_CORE_EDGES = 4;
  localparam int MONITOR_HOST_EDGES = 3;

  // Reset sweeps, in clk_host cycles around the acceptance edge
  localparam int SWEEP_FIRST = -2;
  localparam int SWEEP_LAST = 10;
  localparam int RESET_HOST = 0;
  localparam int RESET_CORE = 1;
  localparam int RESET_CLOCK = 2;

  `SIFAKA_EVM_SIGNALS(= 1'b0)
  `SIFAKA_EVM_DUT
  `SIFAKA_EVM_RESETS
  `SIFAKA_EVM_SAMPLE_SOURCE(0)

  assign scan_mode = 1'b0;
  assign scan_en = 1'b0;
  assign scan_in = 8'h00;

  // Run options, read by every initial block that needs them, since their order is free
  int seed = 1;
  int grade = 1;
  real period_a = 1.0;
  real period_b = 1.25;
  int run_plan = 0;
  int slip_ps = 0;
  string case_root = "tests/cases";
  string fault = "";

  function automatic void read_options();
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("grade=%d", grade));
    if (grade == 2) begin
      period_a = 0.9;
      period_b = 1.125;
    end else if (grade != 1) begin
      $fatal(1, "CROSSINGS FAIL unknown speed grade %0d", grade);
    end
    void'($value$plusargs("plan=%d", run_plan));
    void'($value$plusargs("slip_ps=%d", slip_ps));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("fault=%s", fault));
  endfunction

  // Bench random numbers, independent of the simulator's generator
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned draw(int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return (range == 0) ? 0 : random_state % range;
  endfunction

  // Verdict
  int errors = 0;
  string first_error = "";

  function automatic void fail(string area, string text);
    errors++;
    if (errors == 1)
      first_error = {"[", area, "] ", text};
    $display("ERROR %0.3f ns [%s] %s", $realtime, area, text);
    if (errors >= 20)
      $fatal(1, "CROSSINGS FAIL %s (%0d errors, stopped)", first_error, errors);
  endfunction

  // A lost link leaves nothing more to check
  function automatic void stop_run(string area, string text);
    fail(area, text);
    $fatal(1, "CROSSINGS FAIL %s (%0d errors, stopped)", first_error, errors);
  endfunction

  bit quiet = 0;

  function automatic void note(string text);
    if (!quiet)
      $display("NOTE %0.3f ns: %s", $realtime, text);
  endfunction

  // Clocks. At grade 2 clk_b alternates 562 and 563 ps phases, so that its period is exactly
  // 1.125 ns on the 1 ps grid. slip_ps lengthens every low phase of clk_host, so that its phase
  // against the plan clocks slides by that much each cycle. The clk_host edges are counted before
  // the edge itself, so that every process woken by an edge sees its number.
  bit run_a = 1;
  bit run_b = 1;
  longint host_edges = 0;
  longint host_rises = 0;
  realtime host_rise_time = -1.0;

  initial begin
    read_options();
    #(0.3);
    forever begin
      if (!run_a)
        wait (run_a);
      clk_a = 1'b1;
      #(period_a / 2);
      clk_a = 1'b0;
      #(period_a / 2);
    end
  end

  initial begin
    real high;
    read_options();
    high = $floor(period_b * 1000.0 / 2) / 1000.0;
    #(0.3 + 0.41);
    forever begin
      if (!run_b)
        wait (run_b);
      clk_b = 1'b1;
      #(high);
      clk_b = 1'b0;
      #(period_b - high);
    end
  end

  initial begin
    real start;
    real low;
    read_options();
    start = 1.13 + 0.173 * (seed % 7);
    low = PERIOD_HOST / 2 + slip_ps / 1000.0;
    #(start);
    forever begin
      host_rises++;
      host_rise_time = $realtime;
      if (core_rise_time == $realtime)
        coincident_edge = host_rises;
      clk_host = 1'b1;
      #(DRIVE_SKEW);
      host_drive();
      #(PERIOD_HOST / 2 - DRIVE_SKEW);
      clk_host = 1'b0;
      #(low - SAMPLE_SKEW);
      host_sample();
      #(SAMPLE_SKEW);
    end
  end

  // Commands
  typedef struct {
    logic [63:0] word;
    int kind;
    string label;
    bit check_value;
    logic [31:0] value;
    int status;
    int seq;
    realtime accept_time;
    int core_epoch;
    bit down_possible;
    bit down_required;
    bit may_run;
  } command_t;

  command_t ingress_queue[$];
  command_t outstanding[int];
  bit tag_busy[256];
  bit tag_retired[256];
  int next_own_tag = 'h40;
  int next_seq = 0;
  logic [63:0] reply_word[256];
  bit reply_seen[256];
  longint take_edge[256];

  // Case answers by tag
  sifaka_case active_case;
  logic [63:0] case_answer[int];
  logic [63:0] case_mask[int];

  // Register model: every value that a tracked register may hold
  typedef logic [31:0] value_list_t[$];
  value_list_t model_now[int];
  value_list_t model_before[int];

  // Link state
  bit link_checks = 0;
  bit traffic_on = 0;
  bit traffic_hold = 0;
  bit plan_steady = 0;
  int current_plan = 0;
  int core_resets = 0;
  int host_resets = 0;
  int resets_seen = 0;
  bit core_window = 1;
  int core_window_seq = 0;
  realtime core_release_time = -1.0e9;
  realtime clock_stop_time = -1.0e9;
  bit clock_stopped = 0;
  int host_reset_seq = 0;
  int host_reset_edges = 0;
  int last_core_seq = -1;
  bit take_now = 0;
  bit front_presented = 0;
  bit release_probe_due = 0;
  realtime probe_release_time = 0;

  // Egress state
  int egress_mode = EGRESS_FREE;
  int ready_chance = 100;
  int chance_left = 0;
  int stall_left = 0;
  bit stalled_valid = 0;
  logic [63:0] stalled_data;
  logic stalled_last;
  bit in_packet = 0;
  int packet_left = 0;
  int packet_reset_mark = 0;
  logic [63:0] packet_words[$];
  bit stall_on_result = 0;
  bit result_stalled = 0;
  bit results_exact = 0;
  bit results_skip = 0;
  int last_frame_seq = -1;
  logic [63:0] capture_first[$];
  int captures_seen = 0;
  int run_left = 0;

  // Counts for the summary
  int count_core_reads = 0;
  int count_core_writes = 0;
  int count_bad_address = 0;
  int count_host_answers = 0;
  int count_case_answers = 0;
  int count_core_down = 0;
  int count_down_required = 0;
  int count_lost = 0;
  int count_results_exact = 0;
  int count_results_framed = 0;
  int count_results_skipped = 0;
  int count_cut = 0;
  int count_capture_words = 0;
  int count_plan_switches = 0;
  int count_reset_values = 0;
  int count_egress_words = 0;
  int count_run_words = 0;
  int count_stalled_cycles = 0;
  int count_sweeps = 0;
  int count_ready_checked = 0;
  event setup_done;

  // Register crossing seen from inside: the clk_host edge at which its request rises and the
  // command it then holds, the edge at which an answer enters its slot, and the clk_core edges
  longint request_edge = -1;
  int request_tag = -1;
  longint request_edge_of[256];
  longint slot_edge = -1;
  longint coincident_edge = -1;
  longint core_rises = 0;
  realtime core_rise_time = -1.0;
  realtime core_rise_time_before = -1.0;
  int watch_tag = -1;
  int watch_answers = 0;
  logic [63:0] watch_word;
  longint watch_edge = -1;

  initial forever begin
    @(posedge dut.u_host.u_crossing.request_q);
    request_edge = host_rises;
    #(0.002);
    request_tag = int'(dut.u_host.u_crossing.bundle_tag_q);
    request_edge_of[request_tag] = request_edge;
  end

  initial forever begin
    @(posedge dut.u_host.u_crossing.answer_valid_q);
    slot_edge = host_rises;
  end

  initial forever begin
    @(posedge dut.clk_core);
    core_rises++;
    core_rise_time_before = core_rise_time;
    core_rise_time = $realtime;
    if (host_rise_time == $realtime)
      coincident_edge = host_rises;
  end

  // s_axis_tready after every release of rst_host_n
  initial forever begin
    longint release_edge;
    @(posedge rst_host_n);
    release_edge = host_rises;
    if (s_axis_tready !== 1'b1) begin
      fork : ready_wait
        @(posedge s_axis_tready);
        #(20 * PERIOD_HOST);
      join_any
      disable ready_wait;
      if (s_axis_tready !== 1'b1)
        fail("reset", $sformatf("s_axis_tready still low %0d clk_host edges after rst_host_n rose",
                                host_rises - release_edge));
      else if (host_rises - release_edge != READY_EDGES)
        fail("reset", $sformatf("s_axis_tready rose at clk_host edge %0d after rst_host_n rose, expected %0d",
                                host_rises - release_edge, READY_EDGES));
      else
        count_ready_checked++;
    end
  end

  function automatic logic [7:0] opcode_of(command_t c);
    return c.word[63:56];
  endfunction

  function automatic logic [15:0] address_of(command_t c);
    return c.word[47:32];
  endfunction

  function automatic bit core_bound(command_t c);
    logic [7:0] opcode;
    opcode = c.word[63:56];
    if (opcode == OP_CAPTURE || opcode == OP_DWELL_LOG)
      return 1;
    return (opcode == OP_WRITE || opcode == OP_READ) && c.word[47:32] < 16'h8000;
  endfunction

  function automatic string describe(command_t c);
    return $sformatf("%s %016h (seq %0d, taken at %0.3f ns)", c.label, c.word, c.seq, c.accept_time);
  endfunction

  // Tracked registers: the scratch register, and the beam and schedule entries that the case
  // never uses, so that writing them cannot disturb the analysis
  function automatic bit tracked(logic [15:0] address);
    if (address == REG_SCRATCH)
      return 1;
    if (address >= REG_BEAM && address < REG_BEAM + 128 && address[1:0] == 0)
      return address != REG_BEAM + 4 * 3;
    if (address >= REG_SCHED && address < REG_SCHED + 128 && address[1:0] == 0)
      return address != REG_SCHED;
    return 0;
  endfunction

  function automatic logic [31:0] reset_value(logic [15:0] address);
    if (address >= REG_BEAM && address < REG_BEAM + 128)
      return BEAM_RESET;
    if (address >= REG_SCHED && address < REG_SCHED + 128)
      return 32'h0000_0100;
    return 32'd0;
  endfunction

  function automatic logic [31:0] field_mask(logic [15:0] address);
    if (address >= REG_BEAM && address < REG_BEAM + 128)
      return 32'h011F_FF07;
    if (address >= REG_SCHED && address < REG_SCHED + 128)
      return 32'h0000_FF1F;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic void model_reset_all();
    logic [15:0] address;
    model_now.delete();
    model_now[REG_SCRATCH] = '{32'd0};
    for (int i = 0; i < 32; i++) begin
      address = REG_BEAM + 16'(4 * i);
      if (tracked(address))
        model_now[address] = '{BEAM_RESET};
      address = REG_SCHED + 16'(4 * i);
      if (tracked(address))
        model_now[address] = '{32'h0000_0100};
    end
  endfunction

  function automatic bit model_allows(bit prior, logic [15:0] address, logic [31:0] value);
    value_list_t list;
    list = prior ? model_before[address] : model_now[address];
    foreach (list[i])
      if (list[i] === value)
        return 1;
    return 0;
  endfunction

  function automatic string model_text(bit prior, logic [15:0] address);
    value_list_t list;
    string text;
    list = prior ? model_before[address] : model_now[address];
    text = "";
    foreach (list[i])
      text = {text, (i == 0) ? "" : " or ", $sformatf("%08h", list[i])};
    return text;
  endfunction

  function automatic void model_set(bit prior, logic [15:0] address, logic [31:0] value);
    if (prior)
      model_before[address] = '{value};
    else
      model_now[address] = '{value};
  endfunction

  function automatic void model_add(bit prior, logic [15:0] address, logic [31:0] value);
    if (model_allows(prior, address, value))
      return;
    if (prior)
      model_before[address].push_back(value);
    else
      model_now[address].push_back(value);
  endfunction

  // Ingress: commands are pushed here and presented in order

  function automatic int in_flight();
    return ingress_queue.size() + outstanding.num();
  endfunction

  function automatic int own_tag();
    for (int tries = 0; tries < 192; tries++) begin
      int tag;
      tag = next_own_tag;
      next_own_tag = (next_own_tag == 'hFF) ? 'h40 : next_own_tag + 1;
      if (!tag_busy[tag] && !tag_retired[tag])
        return tag;
    end
    $fatal(1, "CROSSINGS FAIL bench: no free tag");
    return 0;
  endfunction

  function automatic command_t make_command(int kind, string label, logic [7:0] opcode, logic [15:0] address,
                                            logic [31:0] data);
    command_t c;
    int tag;
    tag = own_tag();
    c.word = {opcode, 8'(tag), address, data};
    c.kind = kind;
    c.label = label;
    c.check_value = 0;
    c.value = '0;
    c.status = -1;
    c.seq = -1;
    c.accept_time = -1;
    c.down_possible = 0;
    c.down_required = 0;
    c.may_run = 0;
    return c;
  endfunction

  function automatic void push(command_t c, bit front = 0);
    int tag;
    tag = int'(c.word[55:48]);
    tag_busy[tag] = 1;
    reply_seen[tag] = 0;
    if (!front)
      ingress_queue.push_back(c);
    else if (front_presented && ingress_queue.size() > 0)
      ingress_queue.insert(1, c);
    else
      ingress_queue.push_front(c);
  endfunction

  function automatic void accept(command_t c);
    int tag;
    tag = int'(c.word[55:48]);
    if (outstanding.exists(tag))
      $fatal(1, "CROSSINGS FAIL bench: tag %02h accepted twice", tag);
    c.seq = next_seq++;
    c.accept_time = $realtime;
    take_edge[tag] = host_rises + 1;
    c.core_epoch = core_resets;
    if (core_bound(c)) begin
      c.down_possible = core_window;
      if (rst_core_n === 1'b0 || $realtime < core_release_time + PERIOD_HOST)
        c.down_required = 1;
      if (clock_stopped && $realtime > clock_stop_time + CLOCK_SEEN_NS)
        c.down_required = 1;
      if (clock_stopped && opcode_of(c) == OP_WRITE)
        c.may_run = 1;
    end
    if (c.down_required)
      count_down_required++;
    outstanding[tag] = c;
  endfunction

  function automatic void host_drive();
    if (take_now) begin
      void'(ingress_queue.pop_front());
      front_presented = 0;
    end
    if (release_probe_due && probe_release_time > $realtime && probe_release_time < $realtime + PERIOD_HOST - 0.2) begin
      command_t probe;
      release_probe_due = 0;
      probe = make_command(KIND_PROBE, "read in the first clk_host cycle after rst_core_n", OP_READ,
                           REG_SCRATCH, 32'd0);
      push(probe, 1);
    end
    if (ingress_queue.size() > 0) begin
      s_axis_tdata = ingress_queue[0].word;
      s_axis_tvalid = 1'b1;
      s_axis_tlast = 1'b1;
      front_presented = 1;
    end else begin
      s_axis_tdata = '0;
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
    end
    m_axis_tready = egress_ready();
  endfunction

  // Egress back-pressure: random ready at a changing chance, with long stalls
  function automatic bit egress_ready();
    if (egress_mode == EGRESS_FREE)
      return 1'b1;
    if (egress_mode == EGRESS_STALL)
      return 1'b0;
    if (stall_left > 0) begin
      stall_left--;
      if (stall_left == 0) begin
        ready_chance = 40 + 30 * draw(3);
        chance_left = 300;
      end
      return 1'b0;
    end
    if (chance_left == 0) begin
      case (draw(4))
        0: ready_chance = 100;
        1: ready_chance = 70;
        2: ready_chance = 40;
        default: ready_chance = 15;
      endcase
      chance_left = 50 + draw(300);
      if (draw(8) == 0)
        stall_left = 1 + draw(STALL_MAX_CYCLES);
    end
    chance_left--;
    return draw(100) < ready_chance;
  endfunction

  function automatic void host_sample();
    host_edges++;
    if (rst_host_n === 1'b0)
      host_reset_edges++;

    // Ingress
    take_now = 0;
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      if (rst_host_n !== 1'b1)
        fail("reset", "ingress word taken while rst_host_n is asserted");
      take_now = 1;
      accept(ingress_queue[0]);
    end

    // Ports held while the host side is in reset
    if (rst_host_n === 1'b0 && host_reset_edges >= 2) begin
      if (s_axis_tready !== 1'b0)
        fail("reset", $sformatf("s_axis_tready %b at clk_host edge %0d of rst_host_n", s_axis_tready, host_reset_edges));
      if (m_axis_tvalid !== 1'b0)
        fail("reset", $sformatf("m_axis_tvalid %b at clk_host edge %0d of rst_host_n", m_axis_tvalid, host_reset_edges));
    end

    if (link_checks) begin
      if ($isunknown(s_axis_tready))
        fail("egress", "s_axis_tready unknown");
      if ($isunknown(m_axis_tvalid))
        fail("egress", "m_axis_tvalid unknown");
      else if (m_axis_tvalid && $isunknown({m_axis_tdata, m_axis_tlast}))
        fail("egress", $sformatf("valid egress word with unknown bits: %016h last %b", m_axis_tdata, m_axis_tlast));
    end

    // Egress: a stalled word holds until taken
    if (stalled_valid && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== stalled_data || m_axis_tlast !== stalled_last))
      fail("egress", $sformatf("stalled word %016h last %b changed to valid %b %016h last %b", stalled_data,
                               stalled_last, m_axis_tvalid, m_axis_tdata, m_axis_tlast));
    if (m_axis_tvalid === 1'b1 && !m_axis_tready)
      count_stalled_cycles++;
    stalled_valid = link_checks && rst_host_n === 1'b1 && m_axis_tvalid === 1'b1 && !m_axis_tready;
    stalled_data = m_axis_tdata;
    stalled_last = m_axis_tlast;
    if (m_axis_tvalid === 1'b1 && m_axis_tready)
      take_word(m_axis_tdata, m_axis_tlast);
  endfunction

  // Egress packets

  function automatic void take_word(logic [63:0] word, logic last);
    count_egress_words++;

    // Closing run after the three resets together: exactly RUN_WORDS error trailers before any
    // other word, tlast on the last alone
    if (run_left > 0) begin
      if (word === TRAILER_WORD && last === ((run_left == 1) ? 1'b1 : 1'b0)) begin
        run_left--;
        count_run_words++;
        if (run_left == 0)
          note($sformatf("closing run of %0d error trailers ended", RUN_WORDS));
        return;
      end
      fail("egress", $sformatf("word %016h last %b after %0d words of the closing run, expected error trailer %0d of %0d",
                               word, last, RUN_WORDS - run_left, RUN_WORDS - run_left + 1, RUN_WORDS));
      run_left = 0;
    end

    if (!in_packet) begin
      packet_words.delete();
      packet_words.push_back(word);
      case (word[63:56])
        TYPE_ACK, TYPE_DATA: begin
          if (last !== 1'b1)
            fail("egress", $sformatf("answer %016h without tlast", word));
          take_answer(word);
        end
        TYPE_RESULT, TYPE_CAPTURE, TYPE_DWELL: begin
          packet_left = int'(word[47:32]);
          packet_reset_mark = resets_seen;
          if (packet_left == 0) begin
            if (last !== 1'b1)
              fail("egress", $sformatf("header %016h without payload lacks tlast", word));
            packet_done();
          end else begin
            if (last !== 1'b0)
              fail("egress", $sformatf("tlast on header %016h of a %0d-word payload", word, packet_left));
            in_packet = 1;
          end
        end
        TYPE_TRAILER:
          fail("egress", $sformatf("error trailer %016h outside a packet", word));
        default:
          fail("egress", $sformatf("word %016h of unknown type at a packet start", word));
      endcase
      return;
    end

    // A reset of either FIFO side closes a cut packet with one trailer word
    if (word === TRAILER_WORD && last === 1'b1 && (packet_left > 1 || resets_seen != packet_reset_mark)) begin
      in_packet = 0;
      packet_cut();
      return;
    end
    packet_words.push_back(word);
    packet_left--;
    if (last !== (packet_left == 0))
      fail("egress", $sformatf("tlast %b with %0d words of packet %016h left", last, packet_left, packet_words[0]));
    if (stall_on_result && packet_words[0][63:56] == TYPE_RESULT && packet_words.size() == 2) begin
      stall_on_result = 0;
      result_stalled = 1;
      egress_mode = EGRESS_STALL;
    end
    if (packet_left == 0) begin
      in_packet = 0;
      packet_done();
    end
  endfunction

  function automatic void packet_cut();
    count_cut++;
    if (resets_seen == packet_reset_mark)
      fail("result FIFO", $sformatf("packet %016h cut after %0d words without a reset", packet_words[0],
                                    packet_words.size()));
    note($sformatf("packet %016h closed by an error trailer after %0d words", packet_words[0], packet_words.size()));
    if (packet_words[0][63:56] == TYPE_RESULT)
      check_frame_seq(packet_words[0]);
    if (packet_words[0][63:56] == TYPE_CAPTURE)
      fail("result FIFO", "capture readout cut");
  endfunction

  function automatic void packet_done();
    case (packet_words[0][63:56])
      TYPE_RESULT:
        take_result();
      TYPE_CAPTURE:
        take_capture();
      default:
        fail("result FIFO", $sformatf("dwell-log packet %016h that no command asked for", packet_words[0]));
    endcase
  endfunction

  // Results leave in frame order, each once
  function automatic void check_frame_seq(logic [63:0] header);
    int frame_seq;
    frame_seq = int'(header[31:16]);
    if (frame_seq <= last_frame_seq)
      fail("result FIFO", $sformatf("result frame_seq %0d after frame_seq %0d (header %016h)", frame_seq,
                                    last_frame_seq, header));
    last_frame_seq = frame_seq;
  endfunction

  function automatic void take_result();
    string mismatch;
    int rings;
    int skipped_before;
    check_frame_seq(packet_words[0]);
    if (packet_words.size() > 1) begin
      rings = ring_count(packet_words[1][53:51]);
      if (packet_words.size() != 5 + rings)
        fail("result FIFO", $sformatf("result of %0d words for %0d rings (header %016h)", packet_words.size(), rings,
                                      packet_words[0]));
    end
    if (results_exact && !active_case.results.done()) begin
      skipped_before = active_case.results.skipped;
      mismatch = active_case.results.take(packet_words, results_skip);
      count_results_skipped += active_case.results.skipped - skipped_before;
      if (mismatch != "")
        fail("result FIFO", mismatch);
      else
        count_results_exact++;
    end else begin
      count_results_framed++;
    end
  endfunction

  function automatic void take_capture();
    int tag;
    command_t c;
    tag = int'(packet_words[0][55:48]);
    if (!outstanding.exists(tag) || opcode_of(outstanding[tag]) != OP_CAPTURE) begin
      fail("result FIFO", $sformatf("capture packet %016h that no outstanding CAPTURE_READ asked for", packet_words[0]));
      return;
    end
    c = outstanding[tag];
    outstanding.delete(tag);
    tag_busy[tag] = 0;
    reply_word[tag] = packet_words[0];
    reply_seen[tag] = 1;
    if (packet_words[0][47:32] != CAPTURE_WORDS || packet_words[0][31] !== 1'b1
        || packet_words[0][9:0] != 10'(CAPTURE_WORDS - 1 - CAPTURE_POST))
      fail("result FIFO", $sformatf("capture header %016h, expected %0d words, triggered, trigger at %0d",
                                    packet_words[0], CAPTURE_WORDS, CAPTURE_WORDS - 1 - CAPTURE_POST));
    captures_seen++;
    if (captures_seen == 1) begin
      capture_first = packet_words;
      return;
    end
    for (int i = 1; i < packet_words.size() && i < capture_first.size(); i++)
      if (packet_words[i] !== capture_first[i]) begin
        fail("result FIFO", $sformatf("capture readout %0d word %0d: %016h, the first readout had %016h",
                                      captures_seen, i - 1, packet_words[i], capture_first[i]));
        return;
      end
    count_capture_words += packet_words.size() - 1;
  endfunction

  // Answers

  function automatic void take_answer(logic [63:0] word);
    int tag;
    command_t c;
    bit down;
    bit from_core;
    bit prior;
    logic [15:0] address;
    logic [31:0] value;

    tag = int'(word[55:48]);
    if (tag == watch_tag) begin
      watch_answers++;
      watch_word = word;
      watch_edge = host_rises + 1;
    end
    if (!outstanding.exists(tag)) begin
      fail("register crossing", $sformatf("answer %016h carries tag %02h of no outstanding command (lost, repeated or stale)",
                                          word, tag));
      return;
    end
    c = outstanding[tag];
    outstanding.delete(tag);
    tag_busy[tag] = 0;
    reply_word[tag] = word;
    reply_seen[tag] = 1;
    address = address_of(c);
    value = word[31:0];
    down = word[63:56] == TYPE_ACK && word[7:0] == STATUS_CORE_DOWN;
    from_core = core_bound(c) && !down;

    if ((opcode_of(c) == OP_READ || opcode_of(c) == OP_WRITE) && word[47:32] != address)
      fail("register crossing", $sformatf("answer %016h to %s names another address", word, describe(c)));

    // CORE_DOWN only while the core is down or going down
    if (down) begin
      count_core_down++;
      if (!core_bound(c))
        fail("register crossing", $sformatf("CORE_DOWN %016h for host-side %s", word, describe(c)));
      else if (!c.down_possible && !c.down_required)
        fail("register crossing", $sformatf("CORE_DOWN %016h for %s while the core was up", word, describe(c)));
      if (opcode_of(c) == OP_WRITE && c.may_run && tracked(address))
        model_add(c.core_epoch < core_resets, address, c.word[31:0] & field_mask(address));
      return;
    end
    if (c.down_required)
      fail("reset", $sformatf("%s answered %016h, expected CORE_DOWN", describe(c), word));

    // Answers of the core leave in command order
    if (from_core) begin
      if (c.seq < last_core_seq)
        fail("register crossing", $sformatf("answer %016h to %s after the answer to seq %0d", word, describe(c),
                                            last_core_seq));
      last_core_seq = c.seq;
      if (core_window && c.seq >= core_window_seq) begin
        core_window = 0;
        foreach (outstanding[other])
          if (outstanding[other].seq > c.seq)
            outstanding[other].down_possible = 0;
      end
    end

    // Case commands against the case's answers
    if (c.kind == KIND_CASE) begin
      count_case_answers++;
      if (!case_answer.exists(tag))
        fail("register crossing", $sformatf("no expected answer for case %s", describe(c)));
      else if (((word ^ case_answer[tag]) & case_mask[tag]) != 0)
        fail("register crossing", $sformatf("case %s answered %016h, expected %016h mask %016h", describe(c), word,
                                            case_answer[tag], case_mask[tag]));
    end

    // Every command against the register model or its own expectation
    prior = c.core_epoch < core_resets;
    if (prior && c.core_epoch < core_resets - 1)
      fail("register crossing", $sformatf("%s outstanding across two core resets", describe(c)));
    case (opcode_of(c))
      OP_READ: begin
        if (tracked(address)) begin
          count_core_reads++;
          if (word[63:56] != TYPE_DATA)
            fail("register crossing", $sformatf("%s answered %016h, expected DATA", describe(c), word));
          else if (!model_allows(prior, address, value))
            fail("register crossing", $sformatf("%s read %08h, expected %s", describe(c), value,
                                                model_text(prior, address)));
          else
            model_set(prior, address, value);
        end else if (address == REG_UNLISTED) begin
          count_bad_address++;
          if (word != {TYPE_ACK, 8'(tag), address, 32'(STATUS_BAD_ADDRESS)})
            fail("register crossing", $sformatf("%s answered %016h, expected BAD_ADDRESS", describe(c), word));
        end else if (c.check_value) begin
          if (address >= 16'h8000)
            count_host_answers++;
          else
            count_core_reads++;
          if (word[63:56] != TYPE_DATA || value !== c.value)
            fail(address >= 16'h8000 ? "plan select" : "register crossing",
                 $sformatf("%s answered %016h, expected DATA %08h", describe(c), word, c.value));
        end else if (c.kind != KIND_CASE) begin
          if (address >= 16'h8000)
            count_host_answers++;
          if (word[63:56] != TYPE_DATA)
            fail("register crossing", $sformatf("%s answered %016h, expected DATA", describe(c), word));
        end
      end
      OP_WRITE: begin
        if (tracked(address)) begin
          count_core_writes++;
          if (word != {TYPE_ACK, 8'(tag), address, 32'(STATUS_OK)})
            fail("register crossing", $sformatf("%s answered %016h, expected ACK OK", describe(c), word));
          else
            model_set(prior, address, c.word[31:0] & field_mask(address));
        end else if (c.status >= 0) begin
          if (c.status == STATUS_BAD_ADDRESS)
            count_bad_address++;
          else
            count_core_writes++;
          if (word != {TYPE_ACK, 8'(tag), address, 32'(c.status)})
            fail("register crossing", $sformatf("%s answered %016h, expected ACK status %0d", describe(c), word,
                                                c.status));
        end
      end
      default: begin
        if (opcode_of(c) == OP_CAPTURE)
          fail("result FIFO", $sformatf("%s answered %016h, expected a capture packet", describe(c), word));
        if (c.kind != KIND_CASE) begin
          count_host_answers++;
          if (c.status >= 0 && word != {TYPE_ACK, 8'(tag), 16'h0000, 32'(c.status)})
            fail(opcode_of(c) == OP_PLAN ? "plan select" : "register crossing",
                 $sformatf("%s answered %016h, expected ACK status %0d", describe(c), word, c.status));
        end
      end
    endcase
  endfunction

  // Resets. A core reset takes every core register back to its reset value and leaves the
  // commands taken before it to the values they met. A host reset loses the commands that it
  // finds outstanding, so a write among them may or may not have been carried out.
  function automatic void resets_asserted(bit clock, bit core, bit host);
    note($sformatf("resets asserted (clock %b, core %b, host %b), %0d commands outstanding, crossing %s",
                   clock, core, host, outstanding.num(), crossing_state()));
    resets_seen++;

    // The three resets together end a packet open at the port with the closing run
    if (clock && core && host) begin
      run_left = RUN_WORDS;
      if (in_packet) begin
        in_packet = 0;
        packet_cut();
      end
    end

    if (core || clock) begin
      core_resets++;
      model_before = model_now;
      model_reset_all();
      core_window = 1;
      core_window_seq = next_seq;
      foreach (outstanding[tag])
        if (core_bound(outstanding[tag]))
          outstanding[tag].down_possible = 1;
      last_frame_seq = -1;
    end
    if (host) begin
      host_resets++;
      host_reset_seq = next_seq;
      host_reset_edges = 0;
      stalled_valid = 0;
    end
  endfunction

  function automatic void resets_released(bit clock, bit core, bit host);
    note($sformatf("resets released (clock %b, core %b, host %b)", clock, core, host));
    if (core || clock)
      core_release_time = $realtime;
    if (host) begin
      int lost[$];
      foreach (outstanding[tag])
        if (outstanding[tag].seq < host_reset_seq)
          lost.push_back(tag);
      foreach (lost[i]) begin
        command_t c;
        c = outstanding[lost[i]];
        outstanding.delete(lost[i]);
        tag_busy[lost[i]] = 0;
        tag_retired[lost[i]] = 1;
        count_lost++;
        if (opcode_of(c) == OP_WRITE && tracked(address_of(c)))
          model_add(c.core_epoch < core_resets, address_of(c), c.word[31:0] & field_mask(address_of(c)));
        note($sformatf("%s lost to rst_host_n", describe(c)));
      end
    end
  endfunction

  function automatic string crossing_state();
    return $sformatf("host waiting %b, core state %0d", dut.u_host.u_crossing.waiting_q,
                     dut.u_host.u_crossing.core_state_q);
  endfunction

  // Own register traffic

  function automatic command_t random_command();
    command_t c;
    int pick;
    int index;
    logic [15:0] address;
    pick = draw(100);
    index = 1 + draw(31);
    if (pick < 28) begin
      c = make_command(KIND_OWN, "write SCRATCH", OP_WRITE, REG_SCRATCH, draw(32'hFFFF_FFFF));
    end else if (pick < 52) begin
      c = make_command(KIND_OWN, "read SCRATCH", OP_READ, REG_SCRATCH, 32'd0);
    end else if (pick < 62) begin
      address = REG_BEAM + 16'(4 * ((index == 3) ? 0 : index));
      c = make_command(KIND_OWN, "write BEAM", OP_WRITE, address, draw(32'hFFFF_FFFF));
    end else if (pick < 72) begin
      address = REG_BEAM + 16'(4 * ((index == 3) ? 0 : index));
      c = make_command(KIND_OWN, "read BEAM", OP_READ, address, 32'd0);
    end else if (pick < 78) begin
      c = make_command(KIND_OWN, "write SCHED", OP_WRITE, REG_SCHED + 16'(4 * index), draw(32'hFFFF_FFFF));
    end else if (pick < 84) begin
      c = make_command(KIND_OWN, "read SCHED", OP_READ, REG_SCHED + 16'(4 * index), 32'd0);
    end else if (pick < 87) begin
      c = make_command(KIND_OWN, "read ID", OP_READ, REG_ID, 32'd0);
      c.check_value = 1;
      c.value = ID_VALUE;
    end else if (pick < 89) begin
      c = make_command(KIND_OWN, "write ID", OP_WRITE, REG_ID, draw(32'hFFFF_FFFF));
      c.status = STATUS_BAD_ADDRESS;
    end else if (pick < 91) begin
      c = make_command(KIND_OWN, "read unlisted", OP_READ, REG_UNLISTED, 32'd0);
    end else if (pick < 95 && plan_steady) begin
      c = make_command(KIND_OWN, "read PLAN_STATUS", OP_READ, REG_PLAN_STATUS, 32'd0);
      c.check_value = 1;
      c.value = steady_plan_status(current_plan);
    end else if (pick < 98) begin
      c = make_command(KIND_OWN, "read HOST_STATUS", OP_READ, REG_HOST_STATUS, 32'd0);
      c.check_value = 1;
      c.value = 32'd0;
    end else begin
      c = make_command(KIND_OWN, "unknown opcode", OP_UNKNOWN, 16'h0000, 32'd0);
      c.status = STATUS_BAD_COMMAND;
    end
    return c;
  endfunction

  function automatic logic [31:0] steady_plan_status(int plan);
    return (plan == 1) ? 32'h0000_0011 : 32'h0000_0008;
  endfunction

  initial begin : traffic
    forever begin
      @(posedge clk_host);
      if (traffic_on && !traffic_hold && in_flight() < TRAFFIC_LIMIT) begin
        push(random_command());
        repeat (draw(4) == 0 ? draw(40) : draw(3))
          @(posedge clk_host);
      end
    end
  end

  // Sequence tasks

  task automatic send(command_t c);
    while (in_flight() >= SEQUENCE_LIMIT)
      @(posedge clk_host);
    push(c);
  endtask

  task automatic wait_reply(command_t c, realtime timeout_ns, output logic [63:0] word, output bit answered);
    int tag;
    realtime limit;
    tag = int'(c.word[55:48]);
    limit = $realtime + timeout_ns;
    while (!reply_seen[tag] && $realtime < limit)
      @(posedge clk_host);
    answered = reply_seen[tag];
    word = reply_word[tag];
    if (!answered)
      fail("register crossing", $sformatf("no answer to %s within %0.0f ns", describe(c), timeout_ns));
  endtask

  task automatic exchange(command_t c, output logic [63:0] word, input realtime timeout_ns = 20000);
    bit answered;
    send(c);
    wait_reply(c, timeout_ns, word, answered);
  endtask

  task automatic wait_idle(realtime timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (in_flight() > 0 && $realtime < limit)
      @(posedge clk_host);
    if (in_flight() > 0) begin
      fail("register crossing", $sformatf("%0d commands still unanswered after %0.0f ns", in_flight(), timeout_ns));
      foreach (outstanding[tag])
        note($sformatf("unanswered: %s", describe(outstanding[tag])));
    end
  endtask

  task automatic host_cycles(int cycles);
    repeat (cycles)
      @(posedge clk_host);
  endtask

  // The core counts as up again when a command taken after the reset has a real answer
  task automatic wait_core_up(string after, realtime timeout_ns);
    realtime limit;
    realtime start;
    logic [63:0] word;
    start = $realtime;
    limit = $realtime + timeout_ns;
    while (core_window && $realtime < limit) begin
      command_t c;
      c = make_command(KIND_OWN, "read ID", OP_READ, REG_ID, 32'd0);
      c.check_value = 1;
      c.value = ID_VALUE;
      exchange(c, word);
      if (core_window)
        host_cycles(10);
    end
    if (core_window)
      stop_run("reset", $sformatf("core not up within %0.0f ns after %s", timeout_ns, after));
    else
      note($sformatf("core up %0.1f ns after %s", $realtime - start, after));
  endtask

  task automatic wait_plan(int plan, realtime timeout_ns);
    realtime limit;
    logic [63:0] word;
    limit = $realtime + timeout_ns;
    word = '1;
    while (word[31:0] != steady_plan_status(plan) && $realtime < limit) begin
      command_t c;
      c = make_command(KIND_OWN, "read PLAN_STATUS", OP_READ, REG_PLAN_STATUS, 32'd0);
      exchange(c, word);
    end
    if (word[31:0] != steady_plan_status(plan))
      fail("plan select", $sformatf("PLAN_STATUS %08h %0.0f ns after PLAN %0d, expected %08h", word[31:0], timeout_ns,
                                    plan, steady_plan_status(plan)));
  endtask

  task automatic select_plan(int plan);
    command_t c;
    logic [63:0] word;
    realtime start;
    int tag;
    bit answered;
    plan_steady = 0;
    start = $realtime;
    c = make_command(KIND_OWN, $sformatf("PLAN %0d", plan), OP_PLAN, 16'h0000, 32'(plan));
    c.status = STATUS_OK;
    tag = int'(c.word[55:48]);
    send(c);
    while (!reply_seen[tag] && !outstanding.exists(tag) && $realtime < start + 20000)
      @(posedge clk_host);
    u_source.plan = plan;
    wait_reply(c, 20000, word, answered);
    wait_plan(plan, 4000);
    current_plan = plan;
    plan_steady = 1;
    count_plan_switches++;
    note($sformatf("plan %s running, PLAN_STATUS %08h, %0.1f ns after the command", plan == 1 ? "B" : "A",
                   steady_plan_status(plan), $realtime - start));
  endtask

  // Case commands keep their own tags, which no own command uses
  function automatic command_t case_command(int index);
    command_t c;
    c.word = active_case.command_word[index];
    c.kind = KIND_CASE;
    c.label = $sformatf("case command of cycle %0d", active_case.command_cycle[index]);
    c.check_value = 0;
    c.value = '0;
    c.status = -1;
    c.seq = -1;
    c.accept_time = -1;
    c.down_possible = 0;
    c.down_required = 0;
    c.may_run = 0;
    return c;
  endfunction

  task automatic run_setup();
    command_t commands[$];
    logic [63:0] word;
    bit answered;
    traffic_hold = 1;
    wait_idle(20000);
    foreach (active_case.command_cycle[i])
      if (active_case.command_cycle[i] == 0) begin
        command_t c;
        c = case_command(i);
        send(c);
        commands.push_back(c);
      end
    foreach (commands[i])
      wait_reply(commands[i], 20000, word, answered);
    traffic_hold = 0;
  endtask

  // Case commands after the setup go out when the stream reaches their cycle. Own traffic holds
  // back from 200 cycles before, so that each lands near its cycle.
  task automatic play_case_commands();
    foreach (active_case.command_cycle[i])
      if (active_case.command_cycle[i] > 0) begin
        command_t c;
        while (u_source.sent < active_case.command_cycle[i] - 200)
          @(posedge clk_host);
        traffic_hold = 1;
        while (u_source.sent < active_case.command_cycle[i])
          @(posedge clk_host);
        c = case_command(i);
        send(c);
        traffic_hold = 0;
      end
  endtask

  task automatic wait_results(string label, realtime timeout_ns);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (!active_case.results.done() && $realtime < limit)
      @(posedge clk_host);
    if (!active_case.results.done())
      stop_run("result FIFO", $sformatf("%s: %0d of %0d results after %0.0f ns", label, active_case.results.next,
                                        active_case.results.packets(), timeout_ns));
    else
      note($sformatf("%s: all %0d results, %0d skipped", label, active_case.results.packets(),
                     active_case.results.skipped));
  endtask

  function automatic real stream_ns();
    return active_case.samples.size() * (run_plan == 1 ? period_b : period_a);
  endfunction

  // A reset at a random point of a clk_host cycle, the egress stalled inside a result if asked
  task automatic reset_in_traffic(bit core, bit victim);
    realtime limit;
    if (victim) begin
      result_stalled = 0;
      stall_on_result = 1;
      limit = $realtime + 3 * stream_ns();
      while (!result_stalled && $realtime < limit)
        @(posedge clk_host);
      if (!result_stalled) begin
        fail("result FIFO", "no result to cut before the reset");
        stall_on_result = 0;
      end
      host_cycles(1 + draw(4));
    end else begin
      host_cycles(20 + draw(200));
    end
    @(negedge clk_host);
    #(draw(900) / 1000.0);
    if (core) begin
      release_probe_due = 1;
      probe_release_time = $realtime + RESET_MIN_NS;
      fork
        pulse_resets(0, RESET_MIN_NS, 0);
      join_none
      #(0.01);
      probe_during_reset();
    end else begin
      fork
        pulse_resets(0, 0, RESET_MIN_NS);
      join_none
      #(0.01);
      if (!front_presented || ingress_queue.size() == 0)
        push(make_command(KIND_PROBE, "read presented through rst_host_n", OP_READ, REG_SCRATCH, 32'd0), 1);
    end
    #(RESET_MIN_NS);
    egress_mode = EGRESS_RANDOM;
  endtask

  // While the core is in reset the host side answers alone
  task automatic probe_during_reset();
    command_t c;
    c = make_command(KIND_PROBE, "read during rst_core_n", OP_READ, REG_SCRATCH, 32'd0);
    push(c, 1);
    if (plan_steady) begin
      c = make_command(KIND_PROBE, "read PLAN_STATUS during rst_core_n", OP_READ, REG_PLAN_STATUS, 32'd0);
      c.check_value = 1;
      c.value = steady_plan_status(current_plan);
      push(c, 1);
    end
  endtask

  // Every tracked register read back
  task automatic sweep_registers(string label);
    logic [63:0] word;
    int before_reads;
    before_reads = count_core_reads;
    foreach (model_now[address]) begin
      command_t c;
      c = make_command(KIND_OWN, $sformatf("sweep read %04h", address), OP_READ, 16'(address), 32'd0);
      send(c);
    end
    wait_idle(20000);
    note($sformatf("%s: %0d tracked registers read back", label, count_core_reads - before_reads));
  endtask

  function automatic int registers_at_reset();
    int count;
    count = 0;
    foreach (model_now[address])
      if (model_now[address].size() == 1 && model_now[address][0] == reset_value(16'(address)))
        count++;
    return count;
  endfunction

  // Commands in flight at a reset. Each sweep point sends one command of SCRATCH through the idle
  // crossing and asserts one reset alone in a chosen clk_host cycle around its acceptance edge A,
  // then reads SCRATCH back to learn the outcome.
  typedef int count_map_t[int];
  int tally[string];
  count_map_t accept_seen;
  count_map_t slot_seen;
  count_map_t reset_seen;
  count_map_t early_seen;
  count_map_t late_seen;
  count_map_t late_down_seen;
  int last_accept_edges = ACCEPT_EDGES;

  function automatic string reset_name(int reset);
    case (reset)
      RESET_HOST: return "rst_host_n";
      RESET_CORE: return "rst_core_n";
      default: return "rst_clock_n";
    endcase
  endfunction

  function automatic logic [31:0] fresh_value(logic [31:0] avoid);
    logic [31:0] value;
    do
      value = draw(32'hFFFF_FFFF);
    while (value == 0 || value == avoid);
    return value;
  endfunction

  function automatic string counts_text(count_map_t counts);
    string text;
    text = "";
    foreach (counts[n])
      text = {text, (text == "") ? "" : ", ", $sformatf("%0d (%0d times)", n, counts[n])};
    return (text == "") ? "none" : text;
  endfunction

  function automatic string at(longint edges);
    if (edges == 0)
      return "A";
    return $sformatf("A%s%0d", (edges < 0) ? "-" : "+", (edges < 0) ? -edges : edges);
  endfunction

  function automatic int count_of(string key);
    return tally.exists(key) ? tally[key] : 0;
  endfunction

  function automatic bit core_down_word(logic [63:0] word);
    return word[63:56] == TYPE_ACK && word[7:0] == STATUS_CORE_DOWN;
  endfunction

  // Every command through the idle crossing is timed, and a wrong latency fails once a sweep
  function automatic void accept_check(string label, logic [63:0] word, int accept_edges);
    if (accept_edges == ACCEPT_EDGES)
      return;
    tally["accept wrong"]++;
    if (tally["accept wrong"] == 1)
      fail("register crossing", (accept_edges < 0) ? $sformatf("no request rose for %s %016h", label, word)
           : $sformatf("request for %s %016h rose at clk_host edge %0d after s_axis took it, expected %0d", label, word,
                       accept_edges, ACCEPT_EDGES));
  endfunction

  // Answer slot latency of the running plan. Plan B at grade 2 has two, as clk_host's phase falls.
  function automatic bit slot_allowed(int slot_edges);
    if (current_plan != 1)
      return slot_edges == SLOT_EDGES_A;
    return slot_edges == SLOT_EDGES_B || (grade == 2 && slot_edges == SLOT_EDGES_B_EARLY_G2);
  endfunction

  function automatic string slot_text();
    if (current_plan != 1)
      return $sformatf("A+%0d", SLOT_EDGES_A);
    if (grade == 2)
      return $sformatf("A+%0d or A+%0d", SLOT_EDGES_B_EARLY_G2, SLOT_EDGES_B);
    return $sformatf("A+%0d", SLOT_EDGES_B);
  endfunction

  // A write through the idle crossing, timed at its request and at its answer slot
  task automatic timed_write(string label, logic [31:0] value);
    command_t c;
    logic [63:0] word;
    longint mark;
    int tag;
    int accept_edges;
    int slot_edges;
    c = make_command(KIND_OWN, label, OP_WRITE, REG_SCRATCH, value);
    tag = int'(c.word[55:48]);
    mark = host_rises;
    exchange(c, word, 4000);
    if (request_edge <= mark || request_tag != tag) begin
      fail("register crossing", $sformatf("no request rose for %s %016h", label, c.word));
      return;
    end
    accept_edges = int'(request_edge - take_edge[tag]);
    accept_seen[accept_edges]++;
    last_accept_edges = accept_edges;
    accept_check(label, c.word, accept_edges);
    if (slot_edge <= request_edge) begin
      fail("register crossing", $sformatf("answer to %s %016h never entered the answer slot", label, c.word));
      return;
    end
    slot_edges = int'(slot_edge - request_edge);
    slot_seen[slot_edges]++;

    // A clk_core edge at the very instant of a clk_host edge on the way races it in the simulator,
    // as a synchronizer would go metastable in silicon, so the slot may then come one edge late
    if (!slot_allowed(slot_edges) && slot_allowed(slot_edges - 1) && coincident_edge >= request_edge
        && coincident_edge <= slot_edge) begin
      tally["slot raced"]++;
      note($sformatf("answer to %s %016h entered the answer slot at A+%0d, one edge late after a clk_core edge at the instant of clk_host edge A+%0d",
                     label, c.word, slot_edges, coincident_edge - request_edge));
    end else if (!slot_allowed(slot_edges) && tally["slot wrong"]++ == 0)
      fail("register crossing", $sformatf("answer to %s %016h entered the answer slot at clk_host edge A+%0d in plan %s at grade %0d, expected %s",
                                          label, c.word, slot_edges, current_plan == 1 ? "B" : "A", grade, slot_text()));
  endtask

  // Number of clk_host edges up to time t, read 1 ps after it so that every edge at t has run. An
  // edge at the same instant as a change does not count as after it.
  function automatic longint host_edges_by(realtime t);
    return host_rises - ((host_rise_time > t) ? 1 : 0);
  endfunction

  // The first core-bound commands after a core or clock reset, one at a time until one is carried
  // out. Each is judged by the clk_host edge at which the parser decides on it, against bounds taken
  // from the core reset's end: CORE_DOWN at or before the early bound, carried out after the late
  // bound.
  task automatic core_comeback(int reset, output logic [31:0] value);
    realtime release_time;
    realtime end_time;
    realtime seen_time;
    longint release_edge;
    longint release_core;
    longint end_core;
    longint early_bound;
    longint late_bound;
    longint judged[$];
    bit release_on_edge;
    bit downs[$];
    bit carried;
    int reset_edges;
    realtime limit;
    release_time = $realtime;
    release_edge = -1;
    early_bound = -1;
    late_bound = -1;
    reset_edges = -1;
    fork
      begin
        #(0.001);
        release_edge = host_edges_by(release_time);
        release_core = core_rises - ((core_rise_time > release_time) ? 1 : 0);
        release_on_edge = ((core_rise_time > release_time) ? core_rise_time_before : core_rise_time) == release_time;
        @(negedge dut.rst_core);
        end_time = $realtime;
        end_core = core_rises;
        reset_edges = int'(end_core - release_core);
        #(0.001);
        early_bound = host_edges_by(end_time) + CORE_UP_HOST_EDGES;
        wait (core_rises >= end_core + MONITOR_CORE_EDGES);
        seen_time = $realtime;
        #(0.001);
        late_bound = host_edges_by(seen_time) + MONITOR_HOST_EDGES;
      end
    join_none

    carried = 0;
    value = 'x;
    limit = $realtime + 4000;
    while (!carried && $realtime < limit) begin
      command_t probe;
      logic [63:0] word;
      int tag;
      probe = make_command(KIND_PROBE, {"first read after ", reset_name(reset)}, OP_READ, REG_SCRATCH, 32'd0);
      tag = int'(probe.word[55:48]);
      exchange(probe, word, 4000);
      if (!reply_seen[tag])
        break;
      judged.push_back(take_edge[tag] + PARSER_EDGES);
      downs.push_back(core_down_word(word));
      if (!core_down_word(word)) begin
        carried = 1;
        value = word[31:0];
        if (word[63:56] != TYPE_DATA)
          fail("in flight", $sformatf("first read after %s answered %016h, expected DATA", reset_name(reset), word));
      end else begin
        host_cycles(draw(3));
      end
    end
    while (late_bound < 0 && $realtime < limit)
      @(posedge clk_host);
    if (reset_edges < 0)
      stop_run("in flight", $sformatf("core reset not ended within 4000 ns after %s rose", reset_name(reset)));
    if (!carried || late_bound < 0)
      stop_run("in flight", $sformatf("core not up for the crossing within 4000 ns after %s", reset_name(reset)));

    // A clk_core edge at the very instant of the release races the release in the simulator, as it
    // would go metastable in silicon, so the count may then start at that edge
    reset_seen[reset_edges]++;
    if (reset_edges != CORE_RESET_EDGES && !(release_on_edge && reset_edges == CORE_RESET_EDGES - 1)
        && tally["reset edges wrong"]++ == 0)
      fail("in flight", $sformatf("core reset ended at clk_core edge %0d after %s rose, expected %0d",
                                  reset_edges, reset_name(reset), CORE_RESET_EDGES));

    foreach (judged[i]) begin
      if (judged[i] <= early_bound) begin
        tally["probe before"]++;
        if (!downs[i] && tally["probe wrong"]++ == 0)
          fail("in flight", $sformatf("first read after %s judged by the parser at clk_host edge %0d after the release, at or before the early bound at edge %0d, and was carried out",
                                      reset_name(reset), judged[i] - release_edge, early_bound - release_edge));
      end else if (judged[i] > late_bound) begin
        tally["probe after"]++;
        if (downs[i])
          late_down_seen[int'(judged[i] - late_bound)]++;
        if (downs[i] && tally["probe wrong"]++ == 0)
          fail("in flight", $sformatf("first read after %s judged by the parser at clk_host edge %0d after the release, after the late bound at edge %0d, and was answered CORE_DOWN",
                                      reset_name(reset), judged[i] - release_edge, late_bound - release_edge));
      end else begin
        tally["probe inside"]++;
        tally[downs[i] ? "probe inside down" : "probe inside own"]++;
      end
    end
    early_seen[int'(early_bound - release_edge)]++;
    late_seen[int'(late_bound - release_edge)]++;
  endtask

  task automatic inflight_point(int reset, bit read, int cycle, int offset_ps);
    string name;
    string what;
    command_t c;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] expected;
    logic [63:0] word;
    logic [63:0] own_word;
    int tag;
    longint mark;
    longint accept_edge;
    longint fall_edge;
    longint act_edge;
    longint slot_before;
    bit request_seen;
    realtime limit;

    name = reset_name(reset);
    what = read ? "read" : "write";
    old_value = fresh_value(0);
    timed_write({name, " sweep old value"}, old_value);
    host_cycles(10);

    new_value = fresh_value(old_value);
    if (read)
      c = make_command(KIND_OWN, {name, " sweep read"}, OP_READ, REG_SCRATCH, 32'd0);
    else
      c = make_command(KIND_OWN, {name, " sweep write"}, OP_WRITE, REG_SCRATCH, new_value);
    tag = int'(c.word[55:48]);
    own_word = read ? {TYPE_DATA, 8'(tag), REG_SCRATCH, old_value} : {TYPE_ACK, 8'(tag), REG_SCRATCH, 32'(STATUS_OK)};
    watch_tag = tag;
    watch_answers = 0;
    watch_edge = -1;
    request_edge_of[tag] = -1;
    mark = host_rises;
    push(c);
    limit = $realtime + 1000;
    while (!outstanding.exists(tag) && $realtime < limit)
      @(posedge clk_host);
    if (!outstanding.exists(tag))
      stop_run("in flight", $sformatf("%s sweep %s not taken within 1000 ns", name, what));

    // The reset falls offset_ps after clk_host edge A + cycle
    accept_edge = take_edge[tag] + last_accept_edges;
    while (host_rises < accept_edge + cycle)
      @(posedge clk_host);
    #(offset_ps / 1000.0);
    fall_edge = host_rises;
    act_edge = fall_edge + 1;
    slot_before = (slot_edge > mark) ? slot_edge : -1;
    case (reset)
      RESET_HOST: pulse_resets(0, 0, RESET_MIN_NS);
      RESET_CORE: pulse_resets(0, RESET_MIN_NS, 0);
      default: begin
        plan_steady = 0;
        pulse_resets(CLOCK_RESET_MIN_NS, 0, 0);
        current_plan = 0;
        u_source.plan = 0;
      end
    endcase

    // What came of it
    if (reset == RESET_HOST) begin
      command_t readback;
      readback = make_command(KIND_OWN, {name, " sweep read back"}, OP_READ, REG_SCRATCH, 32'd0);
      exchange(readback, word, 4000);
      value = word[31:0];
      if (reply_seen[int'(readback.word[55:48])] && word[63:56] != TYPE_DATA)
        fail("in flight", $sformatf("first read after %s answered %016h, expected DATA", name, word));
    end else begin
      core_comeback(reset, value);
      limit = $realtime + 4000;
      while (watch_answers == 0 && $realtime < limit)
        @(posedge clk_host);
    end
    host_cycles(20);

    request_seen = request_edge_of[tag] > mark && request_edge_of[tag] <= fall_edge;
    if (request_seen)
      accept_edge = request_edge_of[tag];
    if (fall_edge >= accept_edge)
      accept_check($sformatf("the %s sweep %s", name, what), c.word,
                   request_seen ? int'(request_edge_of[tag] - take_edge[tag]) : -1);
    if (watch_answers > 1)
      fail("in flight", $sformatf("%s sweep %s answered %0d times around %s falling at %s", name, what,
                                  watch_answers, name, at(fall_edge - accept_edge)));

    if (reset == RESET_HOST) begin
      expected = (read || act_edge < accept_edge) ? old_value : new_value;
      if (watch_answers > 0 && watch_edge > act_edge)
        fail("in flight", $sformatf("answer %016h to the %s sweep %s left the egress at clk_host edge %s, after %s acted at %s",
                                    watch_word, name, what, at(watch_edge - accept_edge), name, at(act_edge - accept_edge)));
      if (watch_answers > 0 && watch_word !== own_word)
        fail("in flight", $sformatf("%s sweep %s answered %016h, expected %016h", name, what, watch_word, own_word));
      if (act_edge == accept_edge) begin
        tally["window"]++;
        tally[(value === new_value && !read) ? "window new" : "window old"]++;
        if (value !== old_value && (read || value !== new_value))
          fail("in flight", $sformatf("%s acting at A: SCRATCH %08h, expected %08h or %08h", name, value, old_value,
                                      read ? old_value : new_value));
      end else begin
        tally["fixed"]++;
        tally[(act_edge < accept_edge) ? "fixed lost" : "fixed carried"]++;
        if (act_edge < accept_edge && watch_answers > 0)
          fail("in flight", $sformatf("%s acting at %s: the %s sweep %s was answered %016h", name,
                                      at(act_edge - accept_edge), name, what, watch_word));
        if (value !== expected)
          fail("in flight", $sformatf("%s acting at %s: SCRATCH %08h, expected the %s value %08h", name,
                                      at(act_edge - accept_edge), value, (expected == new_value) ? "new" : "old", expected));
      end
      if (watch_answers > 0)
        tally["answered before"]++;
    end else begin
      bit down;
      down = core_down_word(watch_word);
      if (watch_answers == 0)
        fail("in flight", $sformatf("%s sweep %s not answered after %s falling at %s", name, what, name,
                                    at(fall_edge - accept_edge)));
      else if (fall_edge < accept_edge) begin
        tally["fixed"]++;
        tally["fixed down"]++;
        if (!down)
          fail("in flight", $sformatf("%s falling at %s: the sweep %s answered %016h, expected CORE_DOWN", name,
                                      at(fall_edge - accept_edge), what, watch_word));
      end else if (slot_before >= 0) begin
        tally["fixed"]++;
        tally["fixed own"]++;
        if (watch_word !== own_word)
          fail("in flight", $sformatf("%s falling at %s, after the answer entered the slot at A+%0d: the sweep %s answered %016h, expected %016h",
                                      name, at(fall_edge - accept_edge), slot_before - accept_edge, what, watch_word, own_word));
      end else begin
        tally["window"]++;
        tally[down ? "window down" : "window own"]++;
        if (fall_edge >= accept_edge + SLOT_EDGES_MAX)
          fail("in flight", $sformatf("%s falling at %s: no answer in the slot by clk_host edge A+%0d", name,
                                      at(fall_edge - accept_edge), SLOT_EDGES_MAX));
        if (!down && watch_word !== own_word)
          fail("in flight", $sformatf("%s falling at %s: the sweep %s answered %016h, expected CORE_DOWN or %016h",
                                      name, at(fall_edge - accept_edge), what, watch_word, own_word));
      end
      if (value !== 32'd0)
        fail("in flight", $sformatf("%s falling at %s: SCRATCH %08h after the reset, expected its reset value 0", name,
                                    at(fall_edge - accept_edge), value));
      if (reset == RESET_CLOCK) begin
        command_t status;
        status = make_command(KIND_OWN, "read PLAN_STATUS after rst_clock_n", OP_READ, REG_PLAN_STATUS, 32'd0);
        status.check_value = 1;
        status.value = steady_plan_status(0);
        exchange(status, word, 4000);
        if (run_plan != 0)
          select_plan(run_plan);
        else
          plan_steady = 1;
      end
    end
    watch_tag = -1;
    count_sweeps++;
  endtask

  // One command at each clk_host cycle from A - 2 to A + 10, once at a random point of the cycle
  // and once within 4 ps after its edge
  task automatic inflight_sweep(int reset, bit read);
    string name;
    string text;
    int ready_before;
    int period_ps;
    name = reset_name(reset);
    traffic_hold = 1;
    wait_idle(40000);
    egress_mode = EGRESS_FREE;
    host_cycles(10);
    tally.delete();
    accept_seen.delete();
    slot_seen.delete();
    reset_seen.delete();
    early_seen.delete();
    late_seen.delete();
    late_down_seen.delete();
    ready_before = count_ready_checked;
    period_ps = int'(PERIOD_HOST * 1000) + slip_ps;
    quiet = 1;
    for (int cycle = SWEEP_FIRST; cycle <= SWEEP_LAST; cycle++)
      for (int early = 0; early < 2; early++)
        inflight_point(reset, read, cycle, early ? 1 + draw(4) : 10 + draw(period_ps - 20));
    quiet = 0;
    if (reset == RESET_HOST)
      text = $sformatf("fixed %0d (not carried out %0d, carried out %0d), in window %0d (old value %0d, new value %0d), answered before the reset %0d; s_axis_tready at edge %0d after release %0d times",
                       count_of("fixed"), count_of("fixed lost"), count_of("fixed carried"), count_of("window"),
                       count_of("window old"), count_of("window new"), count_of("answered before"), READY_EDGES,
                       count_ready_checked - ready_before);
    else
      text = $sformatf("fixed %0d (CORE_DOWN %0d, own answer %0d), in window %0d (own answer %0d, CORE_DOWN %0d), SCRATCH 0 after each; first reads judged at or before the early bound %0d, inside the bounds %0d (carried out %0d, CORE_DOWN %0d), after the late bound %0d, against the rule %0d (CORE_DOWN after the late bound, at edge %s after it); core reset ended at clk_core edge %s after release (%0d not at %0d); bounds at clk_host edge %s and %s after release",
                       count_of("fixed"), count_of("fixed down"), count_of("fixed own"), count_of("window"),
                       count_of("window own"), count_of("window down"), count_of("probe before"),
                       count_of("probe inside"), count_of("probe inside own"), count_of("probe inside down"),
                       count_of("probe after"), count_of("probe wrong"), counts_text(late_down_seen), counts_text(reset_seen),
                       count_of("reset edges wrong"), CORE_RESET_EDGES, counts_text(early_seen), counts_text(late_seen));
    $display("SWEEP %s %s, %0d points from %s to %s: %s; A at edge %s after s_axis (%0d not at %0d), answer slot at A+%s (%0d not at %s, %0d one edge late on a coincident clk_core edge)",
             name, read ? "read" : "write", 2 * (SWEEP_LAST - SWEEP_FIRST + 1), at(SWEEP_FIRST), at(SWEEP_LAST), text,
             counts_text(accept_seen), count_of("accept wrong"), ACCEPT_EDGES, counts_text(slot_seen),
             count_of("slot wrong"), slot_text(), count_of("slot raced"));
    egress_mode = EGRESS_RANDOM;
    traffic_hold = 0;
  endtask

  // Planted faults, one crossing each
  initial begin
    read_options();
    @(setup_done);
    case (fault)
      "": ;
      "fifo_pointer": begin
        force dut.u_host.u_result_fifo.write_gray_sync = dut.u_host.u_result_fifo.u_sync_write_ptr.stage2_q & 6'b111011;
        note("fault planted: bit 2 of the result FIFO's synchronized write pointer stuck at 0");
      end
      "core_up": begin
        force dut.u_sync_core_up.stage2_q = 1'b1;
        note("fault planted: the host side always sees the core out of reset");
      end
      "fifo_room": begin
        force dut.u_host.u_result_fifo.read_gray_sync = dut.u_host.u_result_fifo.u_sync_read_ptr.stage2_q & 6'b101111;
        note("fault planted: bit 4 of the result FIFO's synchronized read pointer stuck at 0");
      end
      "fifo_reset": begin
        force dut.u_rst_sync_fifo_host.stage_q = 2'b11;
        note("fault planted: the host side of the result FIFO never sees its reset");
      end
      "host_reset": begin
        force dut.u_rst_sync_host.stage_q = 2'b11;
        note("fault planted: the host reset synchronizer never asserts");
      end
      "plan_legs": begin
        force dut.u_host.u_plan_select.u_sync_legs.stage1_q = 2'b01;
        note("fault planted: the plan select always sees leg A running alone");
      end
      "answer_data": begin
        force dut.u_host.rsp_data = dut.u_host.u_config.rsp_data | 32'h0000_0100;
        note("fault planted: bit 8 of the answer data crossing to clk_host stuck at 1");
      end
      "bundle_reset": begin
        note("fault planted: the crossing's command holding registers cleared by the host reset");
        forever begin
          @(posedge clk_host);
          if (dut.u_host.u_crossing.rst_host === 1'b1) begin
            #(0.01);
            force dut.u_host.u_crossing.bundle_kind_q = '0;
            force dut.u_host.u_crossing.bundle_tag_q = '0;
            force dut.u_host.u_crossing.bundle_addr_q = '0;
            force dut.u_host.u_crossing.bundle_data_q = '0;
            #(0.01);
            release dut.u_host.u_crossing.bundle_kind_q;
            release dut.u_host.u_crossing.bundle_tag_q;
            release dut.u_host.u_crossing.bundle_addr_q;
            release dut.u_host.u_crossing.bundle_data_q;
          end
        end
      end
      default:
        $fatal(1, "CROSSINGS FAIL unknown fault %s", fault);
    endcase
  end

  // Sequence
  initial begin
    string problem;
    logic [63:0] word;
    command_t c;
    int resets_at_value;

    read_options();
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    void'(draw(1));

    active_case = new("workload");
    problem = active_case.load(case_root);
    if (problem == "")
      problem = u_source.load({case_root, "/workload"});
    if (problem != "")
      $fatal(1, "CROSSINGS FAIL %s", problem);
    for (int p = 0; p < active_case.answers.packets(); p++) begin
      int first;
      first = active_case.answers.first[p];
      case_answer[int'(active_case.answers.data[first][55:48])] = active_case.answers.data[first];
      case_mask[int'(active_case.answers.data[first][55:48])] = active_case.answers.mask[first];
    end
    model_reset_all();
    note($sformatf("speed grade %0d: clk_a %0.3f ns, clk_b %0.3f ns, clk_host %0.3f ns with %0d ps slip a cycle",
                   grade, period_a, period_b, PERIOD_HOST, slip_ps));
    note($sformatf("plan %s, seed %0d, %0d samples", run_plan == 1 ? "B" : "A", seed, active_case.samples.size()));

    // Power-up, plan and setup
    pulse_resets(POWER_UP_NS, POWER_UP_NS, POWER_UP_NS);
    core_window = 1;
    core_window_seq = 0;
    host_cycles(4);
    link_checks = 1;
    select_plan(run_plan);
    wait_core_up("power-up", 4000);
    run_setup();
    -> setup_done;

    // Workload with register traffic and back-pressure, capture armed in mid-stream
    results_exact = 1;
    results_skip = 0;
    egress_mode = EGRESS_RANDOM;
    traffic_on = 1;
    u_source.start();
    fork
      play_case_commands();
      begin
        while (u_source.sent < 9000)
          @(posedge clk_host);
        c = make_command(KIND_OWN, "arm capture", OP_WRITE, REG_CAPTURE_CTRL, 32'(CAPTURE_POST << 16) | 32'd1);
        c.status = STATUS_OK;
        exchange(c, word);
      end
    join
    wait_results("workload", 2 * stream_ns());
    c = make_command(KIND_OWN, "read RESULT_DROPS", OP_READ, REG_RESULT_DROPS, 32'd0);
    c.check_value = 1;
    c.value = 0;
    exchange(c, word);

    // Two readouts of one capture through the FIFO, compared word for word
    c = make_command(KIND_OWN, "read CAPTURE_STATUS", OP_READ, REG_CAPTURE_STATUS, 32'd0);
    exchange(c, word);
    if ((word[31:0] & 32'h07FF_0006) != 32'h0400_0006)
      fail("result FIFO", $sformatf("CAPTURE_STATUS %08h, expected done and triggered with 1024 words", word[31:0]));
    for (int i = 0; i < 2; i++) begin
      c = make_command(KIND_OWN, "CAPTURE_READ", OP_CAPTURE, 16'h0000, 32'd0);
      exchange(c, word, 40000);
    end

    // rst_core_n alone, first inside a result, then at random points of the register traffic
    results_exact = 0;
    for (int i = 0; i < 4; i++) begin
      reset_in_traffic(1, i == 0);
      wait_core_up("rst_core_n", 4000);
    end
    traffic_hold = 1;
    wait_idle(20000);
    resets_at_value = registers_at_reset();
    count_reset_values += resets_at_value;
    sweep_registers("after rst_core_n");
    note($sformatf("%0d tracked registers expected at their reset values", resets_at_value));

    // Replay of the workload, with rst_host_n inside its fifth result
    u_source.stop();
    run_setup();
    active_case.results.next = 0;
    active_case.results.skipped = 0;
    results_exact = 1;
    results_skip = 0;
    last_frame_seq = -1;
    traffic_hold = 0;
    u_source.start();
    while (active_case.results.next < 4 && $realtime < 100000)
      @(posedge clk_host);
    results_skip = 1;
    reset_in_traffic(0, 1);
    host_cycles(20);
    c = make_command(KIND_OWN, "read HOST_STATUS after rst_host_n", OP_READ, REG_HOST_STATUS, 32'd0);
    c.check_value = 1;
    c.value = 0;
    exchange(c, word);
    wait_plan(current_plan, 100);
    wait_results("replay after rst_core_n, rst_host_n in its fifth result", 2 * stream_ns());
    if (active_case.results.skipped > 2)
      fail("result FIFO", $sformatf("%0d results lost to rst_host_n", active_case.results.skipped));
    results_exact = 0;
    for (int i = 0; i < 3; i++) begin
      reset_in_traffic(0, 0);
      host_cycles(40);
    end

    // Each reset alone at every clk_host cycle around a command's acceptance edge
    inflight_sweep(RESET_HOST, 0);
    inflight_sweep(RESET_HOST, 1);
    inflight_sweep(RESET_CORE, 0);
    inflight_sweep(RESET_CORE, 1);
    inflight_sweep(RESET_CLOCK, 0);

    // Plan switch there and back under traffic
    select_plan(1 - run_plan);
    host_cycles(200);
    select_plan(run_plan);
    host_cycles(200);

    // The running plan's clock stopped low: the clock monitor takes the core down
    @(negedge clk_host);
    clock_stopped = 1;
    clock_stop_time = $realtime;
    core_window = 1;
    core_window_seq = next_seq;
    foreach (outstanding[tag])
      if (core_bound(outstanding[tag])) begin
        outstanding[tag].down_possible = 1;
        outstanding[tag].may_run = 1;
      end
    if (run_plan == 1)
      run_b = 0;
    else
      run_a = 0;
    note($sformatf("clk_%s stopped", run_plan == 1 ? "b" : "a"));
    #(CLOCK_SEEN_NS + 40.0);
    c = make_command(KIND_PROBE, "read with the core clock stopped", OP_READ, REG_SCRATCH, 32'd0);
    push(c);
    #(CLOCK_STOP_NS - CLOCK_SEEN_NS - 40.0);
    clock_stopped = 0;
    run_a = 1;
    run_b = 1;
    note($sformatf("clk_%s running again", run_plan == 1 ? "b" : "a"));
    wait_core_up("the clock stop", 4000);
    host_cycles(400);

    // Drain and read everything back
    traffic_on = 0;
    wait_idle(40000);
    sweep_registers("end");
    egress_mode = EGRESS_FREE;
    host_cycles(400);
    while (in_packet && $realtime < 1.0e6)
      host_cycles(1);
    if (in_packet)
      fail("egress", "packet left open at the end");
    if (run_left > 0)
      fail("egress", $sformatf("closing run still open at the end, %0d words short", run_left));
    if (count_down_required == 0)
      fail("reset", "no command was taken while the core was down");

    $display("");
    $display("crossing               checked");
    $display("register crossing      %0d reads and %0d writes answered by the core in order, %0d BAD_ADDRESS, %0d case answers",
             count_core_reads, count_core_writes, count_bad_address, count_case_answers);
    $display("result FIFO            %0d results bit for bit (%0d skipped after rst_host_n), %0d framed only, %0d cut by a trailer",
             count_results_exact, count_results_skipped, count_results_framed, count_cut);
    $display("result FIFO            %0d capture words against the first readout, %0d egress words (%0d of closing runs), %0d stalled cycles",
             count_capture_words, count_egress_words, count_run_words, count_stalled_cycles);
    $display("reset synchronizers    %0d core and %0d host resets after power-up (%0d in the sweeps), %0d lost to rst_host_n, %0d registers at reset value",
             core_resets - 1, host_resets - 1, count_sweeps, count_lost, count_reset_values);
    $display("status synchronizers   %0d CORE_DOWN answers, %0d of them required (core in reset or clock stopped)",
             count_core_down, count_down_required);
    $display("commands in flight     %0d sweep points, s_axis_tready timed after %0d releases of rst_host_n",
             count_sweeps, count_ready_checked);
    $display("plan select            %0d plan commands completed and read back, %0d host-side answers",
             count_plan_switches, count_host_answers);
    $display("FIGURE host_edges %0d", host_edges);
    if (errors > 0)
      $fatal(1, "CROSSINGS FAIL %s (%0d errors)", first_error, errors);
    $display("CROSSINGS PASS");
    $finish;
  end

  initial begin
    #(400_000);
    stop_run("bench", "watchdog at 400 us");
  end

endmodule
