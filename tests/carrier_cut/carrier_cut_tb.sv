// Frames cut by CTRL.run = 0 or a loss of frame lock, and dwell-log readouts cut by resets
`timescale 1ns/1ps
`include "bench_setup.svh"
module carrier_cut_tb;

  localparam real RESET_NS = 30.0;
  localparam real WATCHDOG_NS = 4.0e6;
  localparam logic [31:0] ID_VALUE = 32'h51FA_0100;

  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_BEAM = 16'h0100;
  localparam logic [15:0] REG_DWELL_COUNT = 16'h002C;
  localparam logic [15:0] REG_PLAN_STATUS = 16'h8000;
  localparam logic [31:0] CTRL_RUN = 32'h5;
  localparam logic [31:0] CTRL_STOP = 32'h4;

  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_DWELL_LOG_READ = 8'h11;

  localparam logic [7:0] TYPE_ACK = 8'h81;
  localparam logic [7:0] TYPE_DATA = 8'h82;
  localparam logic [7:0] TYPE_RESULT = 8'h90;
  localparam logic [7:0] TYPE_CAPTURE = 8'h91;
  localparam logic [7:0] TYPE_DWELL_LOG = 8'h92;
  localparam logic [63:0] TRAILER_WORD = 64'hEE00_0000_0000_0000;
  localparam int RUN_WORDS = 1025;

  // Frame layout: the first data symbol's centre is 180 samples after the SOF's first centre
  localparam int FIRST_DATA_SAMPLES = 180;
  localparam int SLOT_SYMBOLS = 90;
  localparam int CUT_SYMBOL = 30;

  // The reducer reads every one of the 256 entries after the swap, which comes after the first
  // data symbol's sample has left the port. A stop acknowledged before the port reaches that
  // sample plus 256 therefore took effect before the reduction of the frame ahead completed.
  localparam int REDUCER_ENTRIES = 256;

  // Figures of a frame sliced with the ideal geometry of a clean stream
  localparam int EVM_LIMIT = 1311;
  localparam int OFFSET_LIMIT = 128;

  // Dwell-log readout cut by the three resets
  localparam int LOG_RECORDS = 20;
  localparam real CUT_RESET_NS = 24.0;
  localparam real RESET_AFTER_EDGE_NS = 1.0;
  localparam int CUT_WAIT_CYCLES = 4000;

  // Dwell-log readout stalled at the port and cut by rst_host_n
  localparam int STALL_RECORDS = 33;
  localparam int STALL_CYCLES = 4;
  localparam int READY_CYCLES = 130;
  localparam int ANSWER_CYCLES = 200;

  `SIFAKA_EVM_SIGNALS(= 1'b0)
  `SIFAKA_EVM_DUT
  `SIFAKA_EVM_CLOCKS(0)
  `SIFAKA_EVM_RESETS
  `SIFAKA_EVM_RESET_NOTES

  assign scan_mode = 1'b0;
  assign scan_en = 1'b0;
  assign scan_in = 8'h00;

  `SIFAKA_EVM_HOST_LINK(0)
  `SIFAKA_EVM_SAMPLE_SOURCE(0)

  // Verdict, counted by check
  int errors[5];
  string error_lines[$];
  string scene = "bench";
  int scene_check = 0;

  function automatic void fail(string text);
    errors[scene_check]++;
    error_lines.push_back($sformatf("%s: %s", scene, text));
    $display("ERROR %0.3f ns %s: %s", $realtime, scene, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE %0.3f ns %s: %s", $realtime, scene, text);
  endfunction

  // Result packets from the egress
  class result_packet;
    logic [63:0] header;
    logic [63:0] words[$];
    int position;

    function int frame_seq();
      return int'(header[31:16]);
    endfunction

    function int dwell_id();
      return int'(header[15:8]);
    endfunction

    function int frame_in_dwell();
      return int'(header[7:0]);
    endfunction

    function int modulation();
      return int'(words[0][53:51]);
    endfunction

    function bit entered();
      return words[0][50];
    endfunction

    function int symbols();
      return int'(words[0][31:0]);
    endfunction

    function int evm();
      return int'(words[3][15:0]);
    endfunction

    function int rings();
      return words.size() - 4;
    endfunction

    function int ring_power(int ring);
      return int'(words[4 + ring][63:48]);
    endfunction

    function int ring_offset(int ring);
      return int'($signed(words[4 + ring][47:32]));
    endfunction

    function int ring_count(int ring);
      return int'(words[4 + ring][31:0]);
    endfunction

    function string ids();
      return $sformatf("frame_seq %0d (dwell_id %0d, frame_in_dwell %0d)", frame_seq(), dwell_id(), frame_in_dwell());
    endfunction

    function string figures();
      string text;
      text = $sformatf("modulation %0d, bit 50 %0d, %0d symbols, word 2 %0h, EVM %04h (%0.2f%%), rings", modulation(),
                       entered(), symbols(), words[2][47:0], evm(), 100.0 * evm() / 65536);
      for (int ring = 0; ring < rings(); ring++)
        text = {text, $sformatf(" [power %0d offset %0d count %0d]", ring_power(ring), ring_offset(ring),
                                ring_count(ring))};
      return text;
    endfunction
  endclass

  result_packet results[$];
  result_packet open_result;
  int payload_left = 0;
  bit payload_kept = 0;
  int run_left = 0;
  int trailers_due = 0;
  int trailers_cut = 0;

  // Every egress word as taken, and the index of the last header
  typedef struct {
    logic [63:0] data;
    logic        last;
    realtime     at;
  } beat_t;

  beat_t beats[$];
  int open_index = -1;

  function automatic int port_position();
    return u_source.running ? int'(u_source.sent) - 1 : -1;
  endfunction

  function automatic void take(logic [63:0] word, logic last);
    beat_t beat;
    beat.data = word;
    beat.last = last;
    beat.at = $realtime;
    beats.push_back(beat);

    // Closing run after the three resets together: exactly RUN_WORDS error trailers before any
    // other word, tlast on the last alone
    if (run_left > 0) begin
      if (word === TRAILER_WORD && last === ((run_left == 1) ? 1'b1 : 1'b0)) begin
        run_left--;
        return;
      end
      fail($sformatf("egress word %016h with tlast %b after %0d words of the closing run, expected error trailer %0d of %0d",
                     word, last, RUN_WORDS - run_left, RUN_WORDS - run_left + 1, RUN_WORDS));
      run_left = 0;
    end

    // Trailers of a packet left open at the port by a host reset: exactly trailers_cut words
    // before any other word, tlast on the last alone
    if (trailers_due > 0) begin
      if (word === TRAILER_WORD && last === ((trailers_due == 1) ? 1'b1 : 1'b0)) begin
        trailers_due--;
        return;
      end
      fail($sformatf("egress word %016h with tlast %b after %0d of the %0d error trailers of the packet cut at the port, expected trailer %0d %s tlast",
                     word, last, trailers_cut - trailers_due, trailers_cut, trailers_cut - trailers_due + 1,
                     (trailers_due == 1) ? "with" : "without"));
      trailers_due = 0;
    end
    if (payload_left > 0) begin
      if (word === TRAILER_WORD && last === 1'b1) begin
        fail("a packet was cut by an error trailer");
        payload_left = 0;
        return;
      end
      payload_left--;
      if (last !== (payload_left == 0))
        fail($sformatf("egress word %016h with tlast %b, %0d payload words left", word, last, payload_left));
      if (payload_kept) begin
        open_result.words.push_back(word);
        if (payload_left == 0)
          results.push_back(open_result);
      end
      return;
    end
    case (word[63:56])
      TYPE_ACK, TYPE_DATA: ;
      TYPE_RESULT: begin
        open_index = beats.size() - 1;
        open_result = new();
        open_result.header = word;
        open_result.position = port_position();
        payload_left = int'(word[47:32]);
        payload_kept = 1;
        if (payload_left < 5)
          fail($sformatf("result header %016h with %0d payload words", word, payload_left));
      end
      TYPE_CAPTURE, TYPE_DWELL_LOG: begin
        open_index = beats.size() - 1;
        payload_left = int'(word[47:32]);
        payload_kept = 0;
      end
      default: fail($sformatf("egress word %016h of unknown type at a packet start", word));
    endcase
  endfunction

  // Words are taken at the rising edge that completes their transfer. A reset that falls half a
  // cycle later then drops the word shown after that edge, which a sample at the falling edge
  // would have counted.
  always @(posedge clk_host)
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
      take(m_axis_tdata, m_axis_tlast);

  // Ends of lock, timed in clk_core cycles
  // The statistics unit flags the frame of an ended lock from the live sched_running, while the
  // frame's swap travels with the symbol tags. Every symbol that the ended lock tagged must
  // therefore reach the statistics unit before sched_running can rise again. A relock needs a
  // detection and then a marker confirmed on the 64 header symbols after it, so we take 128
  // cycles after the fall as the quickest relock.
  localparam int QUICKEST_RELOCK = 128;

  class lock_end;
    int number;
    string scene;
    string cause;
    longint fall;
    longint last_count;
    longint last_sent;
    sifaka_pkg::sym_tag_t last_tag;
    longint lag = -1;
    longint relock = -1;
    string relock_text = "";
    bit relock_closed = 0;
  endclass

  lock_end lock_ends[$];
  lock_end ending;
  lock_end arriving[$];
  lock_end relocking;
  lock_end following;
  longint core_cycle = 0;
  longint acq_locked = 0;
  longint stat_locked = 0;
  sifaka_pkg::sym_tag_t acq_tag;
  longint acq_tag_cycle = 0;
  logic running_before = 1'b0;
  string lock_scene = "bench";
  bit running_unknown = 0;
  int lag_bound_fault = 0;
  int lag_errors = 0;

  function automatic void lag_fail(lock_end event_end, string text);
    lag_errors++;
    error_lines.push_back($sformatf("%s: %s", event_end.scene, text));
    $display("ERROR %0.3f ns %s: %s", $realtime, event_end.scene, text);
  endfunction

  function automatic string tag_text(sifaka_pkg::sym_tag_t tag);
    string kinds[4] = '{"none", "header", "pilot", "data"};
    return $sformatf("frame_seq %0d, dwell_id %0d, frame_in_dwell %0d, %s", tag.frame_seq, tag.dwell_id,
                     tag.frame_in_dwell, kinds[tag.kind]);
  endfunction

  function automatic string lock_end_text(lock_end event_end);
    string text;
    text = $sformatf("lock end %0d: sched_running fell at core cycle %0d (%s)", event_end.number, event_end.fall,
                     event_end.cause);
    if (event_end.cause == "core reset")
      return {text, ", not measured, since the reset also clears the statistics unit"};
    if (event_end.lag < 0)
      text = {text, ", last symbol of the ended lock not measured"};
    else
      text = {text, $sformatf(", last symbol of the ended lock (%s) out of the acquisition unit %0d and at the statistics unit %0d cycles after the fall",
                              tag_text(event_end.last_tag), event_end.last_sent, event_end.lag)};
    if (event_end.relock >= 0)
      return {text, $sformatf(", relock %0d cycles after the fall", event_end.relock)};
    return {text, ", ", event_end.relock_text};
  endfunction

  // The lag is held to the relock that follows, and to the quickest relock that any stream allows
  function automatic void judge(lock_end event_end);
    int bound;
    string bound_text;
    bound = QUICKEST_RELOCK;
    bound_text = $sformatf("the quickest relock of %0d cycles", QUICKEST_RELOCK);
    if (event_end.relock >= 0 && event_end.relock < bound) begin
      bound = int'(event_end.relock);
      bound_text = $sformatf("the relock gap of %0d cycles", event_end.relock);
    end
    if (lag_bound_fault > 0) begin
      bound = lag_bound_fault;
      bound_text = $sformatf("the planted bound of %0d cycles", lag_bound_fault);
    end
    $display("NOTE %0.3f ns %s: %s", $realtime, event_end.scene, lock_end_text(event_end));
    if (event_end.lag >= bound)
      lag_fail(event_end, $sformatf("lock end %0d: the last symbol of the ended lock reached the statistics unit %0d cycles after sched_running fell, not shorter than %s",
                                    event_end.number, event_end.lag, bound_text));
  endfunction

  function automatic void close_relock(string text);
    if (relocking == null)
      return;
    relocking.relock_text = text;
    relocking.relock_closed = 1;
    if (relocking.lag >= 0)
      judge(relocking);
    relocking = null;
  endfunction

  // Lock ends still in flight when a core reset or the end of the run stops the count
  function automatic void close_lock_ends(string text);
    if (ending != null) begin
      lag_fail(ending, $sformatf("cannot run: lock end %0d: the acquisition unit sent no symbol without frame lock before %s",
                                 ending.number, text));
      ending = null;
    end
    foreach (arriving[i])
      lag_fail(arriving[i], $sformatf("cannot run: lock end %0d: the last symbol of the ended lock had not reached the statistics unit before %s",
                                      arriving[i].number, text));
    arriving.delete();
    close_relock({"no relock before ", text});
  endfunction

  // Every lock end of the run with its figures, and the counts that the scenes must give
  function automatic void report_lock_ends(int seeds);
    lock_end summary_end;
    int stops;
    int losses;
    int resets;
    int relocks;
    longint largest_lag;
    longint smallest_relock;
    int largest_at;
    int smallest_at;

    stops = 0;
    losses = 0;
    resets = 0;
    relocks = 0;
    largest_lag = -1;
    smallest_relock = -1;
    largest_at = 0;
    smallest_at = 0;
    foreach (lock_ends[i]) begin
      $display("lag, %s: %s", lock_ends[i].scene, lock_end_text(lock_ends[i]));
      if (lock_ends[i].cause == "core reset")
        resets++;
      if (lock_ends[i].lag >= 0) begin
        if (lock_ends[i].cause == "CTRL.run = 0")
          stops++;
        else
          losses++;
        if (lock_ends[i].lag > largest_lag) begin
          largest_lag = lock_ends[i].lag;
          largest_at = lock_ends[i].number;
        end
      end
      if (lock_ends[i].relock >= 0) begin
        relocks++;
        if (smallest_relock < 0 || lock_ends[i].relock < smallest_relock) begin
          smallest_relock = lock_ends[i].relock;
          smallest_at = lock_ends[i].number;
        end
      end
    end
    $display("lag summary: %0d lock ends measured (%0d by CTRL.run = 0, %0d by loss of frame lock), largest lag %0d cycles (lock end %0d); %0d relocks, smallest relock gap %0d cycles (lock end %0d); quickest relock %0d cycles; %0d lock ends by a core reset not measured",
             stops + losses, stops, losses, largest_lag, largest_at, relocks, smallest_relock, smallest_at,
             QUICKEST_RELOCK, resets);

    summary_end = new();
    summary_end.scene = scene;
    if (stops + losses == 0)
      lag_fail(summary_end, "cannot run: no fall of sched_running measured");
    if (stops != 2 * seeds)
      lag_fail(summary_end, $sformatf("cannot run: %0d lock ends by CTRL.run = 0 measured, expected %0d", stops, 2 * seeds));
    if (losses != seeds)
      lag_fail(summary_end, $sformatf("cannot run: %0d lock ends by a loss of frame lock measured, expected %0d", losses,
                                      seeds));
    if (relocks != 2 * seeds)
      lag_fail(summary_end, $sformatf("cannot run: %0d relocks measured, expected %0d", relocks, 2 * seeds));
  endfunction

  always @(negedge dut.clk_core) begin
    lock_end event_end;
    core_cycle++;

    // A core reset clears the acquisition unit, the pipeline and the statistics unit together
    if (dut.rst_core !== 1'b0) begin
      if (running_before === 1'b1) begin
        event_end = new();
        event_end.number = lock_ends.size() + 1;
        event_end.scene = lock_scene;
        event_end.cause = "core reset";
        event_end.fall = core_cycle;
        lock_ends.push_back(event_end);
        $display("NOTE %0.3f ns %s: %s", $realtime, lock_scene, lock_end_text(event_end));
      end
      close_lock_ends("the core reset");
      following = null;
      running_before = 1'b0;
      acq_locked = 0;
      stat_locked = 0;
    end else begin
      if (dut.u_acq.sched_running !== 1'b0 && dut.u_acq.sched_running !== 1'b1 && !running_unknown) begin
        running_unknown = 1;
        fail($sformatf("cannot run: sched_running is %b at core cycle %0d, outside the core reset",
                       dut.u_acq.sched_running, core_cycle));
      end

      // sched_running at the acquisition unit's output
      if (running_before === 1'b1 && dut.u_acq.sched_running === 1'b0) begin
        event_end = new();
        event_end.number = lock_ends.size() + 1;
        event_end.scene = scene;
        event_end.cause = dut.u_acq.u_frame_flywheel.run === 1'b0 ? "CTRL.run = 0" : "loss of frame lock";
        event_end.fall = core_cycle;
        lock_ends.push_back(event_end);
        ending = event_end;
        relocking = event_end;
      end
      if (running_before === 1'b0 && dut.u_acq.sched_running === 1'b1) begin
        lock_scene = scene;
        if (relocking != null)
          relocking.relock = core_cycle - relocking.fall;
        close_relock("");
      end
      running_before = dut.u_acq.sched_running;

      // The ended lock's symbols leave the acquisition unit up to its first strobe without frame lock
      if (dut.u_acq.sym_strobe === 1'b1) begin
        if (dut.u_acq.sym_tag.locked === 1'b1) begin
          acq_locked++;
          acq_tag = dut.u_acq.sym_tag;
          acq_tag_cycle = core_cycle;
        end else if (ending != null) begin
          ending.last_count = acq_locked;
          ending.last_tag = acq_tag;
          ending.last_sent = acq_tag_cycle - ending.fall;
          if (acq_locked == 0 || stat_locked >= acq_locked)
            lag_fail(ending, $sformatf("cannot run: lock end %0d: %0d symbols with frame lock sent and %0d received at the statistics unit when the acquisition unit sent its first symbol without frame lock",
                                       ending.number, acq_locked, stat_locked));
          else
            arriving.push_back(ending);
          ending = null;
        end
      end

      // The pipeline keeps its order and drops nothing, so the ended lock's last symbol is the
      // one whose count of symbols with frame lock matches the acquisition unit's. The symbol
      // after it must be without frame lock, else the two counts have slipped.
      if (dut.u_stat.s_valid === 1'b1 && following != null) begin
        if (dut.u_stat.s_tag.locked !== 1'b0)
          lag_fail(following, $sformatf("lock end %0d: the symbol after the last of the ended lock at the statistics unit has frame lock (%s)",
                                        following.number, tag_text(dut.u_stat.s_tag)));
        following = null;
      end
      if (dut.u_stat.s_valid === 1'b1 && dut.u_stat.s_tag.locked === 1'b1) begin
        stat_locked++;
        if (arriving.size() > 0 && stat_locked == arriving[0].last_count) begin
          event_end = arriving.pop_front();
          event_end.lag = core_cycle - event_end.fall;
          following = event_end;
          if (dut.u_stat.s_tag !== event_end.last_tag)
            lag_fail(event_end, $sformatf("lock end %0d: symbol %0d with frame lock at the statistics unit has the tag %h (%s), the acquisition unit sent %h (%s)",
                                          event_end.number, stat_locked, dut.u_stat.s_tag, tag_text(dut.u_stat.s_tag),
                                          event_end.last_tag, tag_text(event_end.last_tag)));
          if (event_end.relock_closed)
            judge(event_end);
        end
      end
    end
  end

  // Streams, with the figures of each frame decided without error
  int frame_starts[$];
  int frame_symbols[$];
  int frame_rings[$][8];
  logic [47:0] frame_ideal_sum[$];
  int ideal_power[8];

  function automatic string load_stream(string folder);
    int fd;
    string line;
    string problem;
    int number;
    int modulation;
    int count;
    int rings[8];
    logic [47:0] ideal_sum;

    u_source.samples.delete();
    u_source.frame_starts.delete();
    u_source.setup_words.delete();
    problem = u_source.load(folder);
    if (problem != "")
      return problem;
    frame_starts = u_source.frame_starts;

    frame_symbols.delete();
    frame_rings.delete();
    frame_ideal_sum.delete();
    foreach (ideal_power[i])
      ideal_power[i] = -1;
    fd = $fopen({folder, "/frames.txt"}, "r");
    if (fd == 0)
      return {"no ", folder, "/frames.txt"};
    while ($fgets(line, fd)) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if (line.substr(0, 4) == "ideal") begin
        if ($sscanf(line, "ideal %d %d %d %d %d %d %d %d", ideal_power[0], ideal_power[1], ideal_power[2],
                    ideal_power[3], ideal_power[4], ideal_power[5], ideal_power[6], ideal_power[7]) != 8) begin
          $fclose(fd);
          return {"unparsed line in ", folder, "/frames.txt: ", line};
        end
        continue;
      end
      if ($sscanf(line, "%d %d %d %d %d %d %d %d %d %d %d %h", number, modulation, count, rings[0], rings[1],
                  rings[2], rings[3], rings[4], rings[5], rings[6], rings[7], ideal_sum) != 12
          || number != frame_symbols.size()) begin
        $fclose(fd);
        return {"unparsed line in ", folder, "/frames.txt: ", line};
      end
      frame_symbols.push_back(count);
      frame_rings.push_back(rings);
      frame_ideal_sum.push_back(ideal_sum);
    end
    $fclose(fd);
    if (frame_symbols.size() != frame_starts.size() || ideal_power[0] < 0)
      return {"frames.txt does not match the stream in ", folder};
    return "";
  endfunction

  // Host commands
  task automatic wait_core_up();
    logic [31:0] value;
    int status;
    realtime limit;
    limit = $realtime + 4000;
    status = 1;
    while (status != 0 && $realtime < limit) begin
      u_link.read_register(REG_ID, value, status);
      if (status != 0)
        u_link.idle(20);
    end
    if (status != 0 || value != ID_VALUE)
      fail($sformatf("the core is not up after the resets: ID read status %0d value %08h", status, value));
  endtask

  task automatic send_words(logic [63:0] words[$]);
    logic [63:0] reply;
    bit answered;
    foreach (words[i])
      u_link.push(words[i]);
    foreach (words[i]) begin
      u_link.wait_answer(int'(words[i][55:48]), 20000, reply, answered);
      if (!answered || reply[63:56] != TYPE_ACK || reply[7:0] != 8'd0)
        fail($sformatf("setup write %016h answered %016h (answered %0d)", words[i], reply, answered));
    end
  endtask

  task automatic write_checked(logic [15:0] address, logic [31:0] value);
    int status;
    u_link.write_register(address, value, status);
    if (status != 0)
      fail($sformatf("WRITE %04h = %08h answered status %0d", address, value, status));
  endtask

  task automatic wait_position(int sample);
    while (u_source.running && port_position() < sample)
      @(posedge clk_a);
    if (!u_source.running)
      fail($sformatf("the stream stopped before sample %0d", sample));
  endtask

  // STATUS at a sample of the stream: 0 frame lock, 1 schedule running, 2 pilot lock, 31:24 dwell_id
  task automatic read_status(int sample, output logic [31:0] value);
    int status;
    wait_position(sample);
    u_link.read_register(REG_STATUS, value, status);
    if (status != 0) begin
      fail($sformatf("READ STATUS answered status %0d", status));
      value = '1;
    end
  endtask

  task automatic require_status(string what, int sample, logic [31:0] mask, logic [31:0] expected);
    logic [31:0] value;
    read_status(sample, value);
    if ((value & mask) != expected)
      fail($sformatf("cannot run: STATUS %08h at sample %0d, expected %s", value, sample, what));
    else
      note($sformatf("STATUS %08h at sample %0d: %s", value, sample, what));
  endtask

  // WRITE CTRL = 0x4 at CUT_SYMBOL of the first slot of a frame, and the sample on the port when
  // its answer came back
  task automatic stop_in_first_slot(int frame, output int answered_at);
    int first_data;
    first_data = frame_starts[frame] + FIRST_DATA_SAMPLES;
    wait_position(first_data + 2 * CUT_SYMBOL);
    write_checked(REG_CTRL, CTRL_STOP);
    answered_at = port_position();
    note($sformatf("CTRL = 0x4 written at sample %0d, answered at sample %0d, %0d after frame %0d's first data",
                   first_data + 2 * CUT_SYMBOL, answered_at, answered_at - first_data, frame));
    if (answered_at < 0 || answered_at >= first_data + REDUCER_ENTRIES)
      fail($sformatf("cannot run: CTRL = 0x4 answered at sample %0d, not before sample %0d, so the reduction of frame %0d may have completed first",
                     answered_at, first_data + REDUCER_ENTRIES, frame - 1));
  endtask

  function automatic void list_results(int first);
    for (int i = first; i < results.size(); i++)
      note($sformatf("result %0d at sample %0d: %s, %s", i, results[i].position, results[i].ids(), results[i].figures()));
  endfunction

  task automatic start_scene(int check, int seed, string name, string folder);
    string problem;
    scene = $sformatf("check %0d (seed %0d)", check, seed);
    scene_check = check;
    u_source.stop();
    problem = load_stream(folder);
    if (problem != "")
      $fatal(1, "CARRIER CUT FAIL %s: %s", scene, problem);
    note($sformatf("%s: %s, %0d samples, %0d frames of %0d samples", name, folder, u_source.samples.size(),
                   frame_starts.size(), u_source.frame_samples));

    // A packet open at the three resets ends with the closing run, which comes before any answer
    payload_left = 0;
    run_left = RUN_WORDS;
    pulse_resets(RESET_NS, RESET_NS, RESET_NS);
    u_link.idle(4);
    wait_core_up();
    if (run_left > 0)
      fail($sformatf("closing run after the three resets %0d words short", run_left));
    run_left = 0;
    results.delete();
    send_words(u_source.setup_words);
  endtask

  // A frame of the new lock sliced with the ideal geometry: its decisions, and so its ring counts
  // and ideal power sum, are those of the sent points, and its offsets and EVM are small
  function automatic void check_ideal(result_packet result, int frame);
    string problem;
    problem = "";
    if (result.symbols() != frame_symbols[frame])
      problem = {problem, $sformatf(", %0d symbols, sent %0d", result.symbols(), frame_symbols[frame])};
    if (result.words[2][47:0] != frame_ideal_sum[frame])
      problem = {problem, $sformatf(", word 2 %0h, the sent points give %0h", result.words[2][47:0],
                                    frame_ideal_sum[frame])};
    if (result.evm() >= EVM_LIMIT)
      problem = {problem, $sformatf(", EVM %04h (%0.2f%%), limit %04h (2%%)", result.evm(),
                                    100.0 * result.evm() / 65536, EVM_LIMIT)};
    for (int ring = 0; ring < result.rings(); ring++) begin
      if (result.ring_count(ring) != frame_rings[frame][ring])
        problem = {problem, $sformatf(", ring %0d count %0d, sent %0d", ring, result.ring_count(ring),
                                      frame_rings[frame][ring])};
      if (result.ring_offset(ring) > OFFSET_LIMIT || result.ring_offset(ring) < -OFFSET_LIMIT)
        problem = {problem, $sformatf(", ring %0d offset %0d (%04h), limit %0d", ring, result.ring_offset(ring),
                                      16'(result.ring_offset(ring)), OFFSET_LIMIT)};
      if (8 * (result.ring_power(ring) - ideal_power[ring]) > ideal_power[ring]
          || 8 * (ideal_power[ring] - result.ring_power(ring)) > ideal_power[ring])
        problem = {problem, $sformatf(", ring %0d power %0d, ideal %0d", ring, result.ring_power(ring),
                                      ideal_power[ring])};
    end
    if (problem != "")
      fail($sformatf("new lock %s not sliced with the ideal geometry%s", result.ids(), problem));
  endfunction

  // Check 1. QPSK, CTRL.run = 0 in frame 3's first slot, the beam changed to 16APSK and the
  // stream started again from entry 0.
  task automatic check_configuration_change(int seed, string folder);
    int answered_at;
    int new_first;
    int dwell_frames;
    int found_cut;
    int found_before;
    int frames_checked;
    logic [63:0] beam_word[$];
    result_packet result;

    start_scene(1, seed, "QPSK stream", {folder, $sformatf("/cut_qpsk_%0d", seed)});
    u_source.start();
    require_status("frame lock, schedule running and pilot lock in frame 3's header, dwell_id 0", frame_starts[3] + 60,
                   32'hFF00_0007, 32'h0000_0007);
    stop_in_first_slot(3, answered_at);
    u_source.stop();
    u_link.idle(1000);

    if (load_stream({folder, $sformatf("/cut_16apsk_%0d", seed)}) != "")
      $fatal(1, "CARRIER CUT FAIL %s: no 16APSK stream", scene);
    foreach (u_source.setup_words[i])
      if (u_source.setup_words[i][47:32] >= REG_BEAM && u_source.setup_words[i][47:32] < REG_BEAM + 128)
        beam_word.push_back(u_source.setup_words[i]);
    note($sformatf("16APSK stream, %0d frames; BEAM write %016h, then CTRL = 0x5", frame_starts.size(), beam_word[0]));
    send_words(beam_word);
    write_checked(REG_CTRL, CTRL_RUN);
    new_first = results.size();
    u_source.start();
    require_status("frame lock and schedule running in frame 1, dwell_id 0, so the lock is on frame 0", frame_starts[1] + 60,
                   32'hFF00_0003, 32'h0000_0003);
    dwell_frames = int'(u_source.loop_distance / u_source.frame_samples);
    wait_position(frame_starts[dwell_frames + 2] + FIRST_DATA_SAMPLES + 1400);
    u_source.stop();
    u_link.idle(200);
    list_results(0);

    // The frames cut by the stop: frame 3, and frame 2 whose reduction completed after it
    found_cut = 0;
    found_before = 0;
    foreach (results[i]) begin
      result = results[i];
      if (result.modulation() != 0)
        continue;
      if (result.frame_seq() == 3) begin
        found_cut++;
        if (result.dwell_id() != 0 || result.frame_in_dwell() != 3 || result.symbols() == 0
            || result.symbols() >= SLOT_SYMBOLS)
          fail($sformatf("the cut frame's result is %s with %0d symbols, expected dwell_id 0, frame_in_dwell 3 and fewer than %0d",
                         result.ids(), result.symbols(), SLOT_SYMBOLS));
        if (result.entered())
          fail($sformatf("the cut QPSK frame's result, %s with %0d symbols, has bit 50 set: its reduction entered the new lock's waiting reference set",
                         result.ids(), result.symbols()));
      end
      if (result.frame_seq() == 2) begin
        found_before++;
        if (result.entered())
          fail($sformatf("QPSK %s, whose reduction completed after CTRL.run = 0 ended the lock, has bit 50 set",
                         result.ids()));
      end
    end
    if (found_cut != 1)
      fail($sformatf("cannot run: %0d QPSK results of frame_seq 3, the cut frame, expected 1", found_cut));
    if (found_before != 1)
      fail($sformatf("cannot run: %0d QPSK results of frame_seq 2, expected 1", found_before));

    // The new lock: frames 0 and 1 of each dwell sliced with the ideal 16APSK geometry, and no
    // EVM far above the clean stream's
    frames_checked = 0;
    for (int i = new_first; i < results.size(); i++) begin
      result = results[i];
      if (result.modulation() != 2)
        continue;
      if (result.frame_seq() >= frame_starts.size()) begin
        fail($sformatf("new lock result of %s beyond the stream's frames", result.ids()));
        continue;
      end
      if (result.frame_in_dwell() <= 1) begin
        check_ideal(result, result.frame_seq());
        frames_checked++;
      end else if (result.evm() >= EVM_LIMIT) begin
        fail($sformatf("new lock %s: EVM %04h (%0.2f%%), above 2%% on a clean stream", result.ids(), result.evm(),
                       100.0 * result.evm() / 65536));
      end
    end
    if (frames_checked != 4)
      fail($sformatf("cannot run: %0d new lock results of frames 0 and 1 of a dwell, expected 4 (two dwells)",
                     frames_checked));
    note($sformatf("%0d results, %0d of the new lock's dwell frames 0 and 1 checked against the ideal geometry",
                   results.size(), frames_checked));
  endtask

  // Check 2. QPSK with four SOF checks missed in dwell 0, which ends the lock with pilot lock
  // standing; the relock on the next SF_ROW0 frame starts dwell_id 0 again. Then CTRL.run = 0 in
  // the first slot of the new lock's frame 3.
  task automatic check_lock_loss(int seed, string folder);
    int answered_at;
    int relock;
    int found_cut;
    int second_lock;
    int found_after;
    result_packet result;

    start_scene(2, seed, "QPSK stream with four missed SOF checks", {folder, $sformatf("/loss_qpsk_%0d", seed)});
    relock = int'(u_source.loop_distance / u_source.frame_samples);
    u_source.start();
    require_status("frame lock, schedule running and pilot lock in frame 5's first slot, dwell_id 0",
                   frame_starts[5] + FIRST_DATA_SAMPLES + 60, 32'hFF00_0007, 32'h0000_0007);
    require_status("no frame lock in frame 7, after the fourth missed SOF check", frame_starts[7] + 60,
                   32'h0000_0001, 32'h0000_0000);
    require_status($sformatf("frame lock and schedule running again in frame %0d, dwell_id 0", relock + 1),
                   frame_starts[relock + 1] + 60, 32'hFF00_0003, 32'h0000_0003);
    stop_in_first_slot(relock + 3, answered_at);
    u_source.stop();
    u_link.idle(1000);
    list_results(0);

    // The cut frame is frame 5, complete, and reduced at the next lock's first swap
    found_cut = 0;
    second_lock = -1;
    foreach (results[i]) begin
      result = results[i];
      if (result.frame_seq() == 5 && second_lock < 0) begin
        found_cut++;
        second_lock = i + 1;
        if (result.dwell_id() != 0 || result.frame_in_dwell() != 5)
          fail($sformatf("the cut frame's result is %s, expected dwell_id 0 and frame_in_dwell 5", result.ids()));
        if (result.entered())
          fail($sformatf("the result of %s, cut by the loss of frame lock and reduced in the next lock, has bit 50 set",
                         result.ids()));
      end
    end
    if (found_cut != 1)
      fail("cannot run: no result of frame_seq 5, the frame cut by the loss of frame lock");

    // Frame 2 of the second lock, whose reduction completed after CTRL.run = 0 ended that lock
    found_after = 0;
    if (second_lock >= 0)
      for (int i = second_lock; i < results.size(); i++) begin
        result = results[i];
        if (result.frame_seq() != 2)
          continue;
        found_after++;
        if (result.dwell_id() != 0 || result.frame_in_dwell() != 2)
          fail($sformatf("the second lock's frame 2 gave %s, expected dwell_id 0 and frame_in_dwell 2", result.ids()));
        if (result.entered())
          fail($sformatf("second lock %s, whose reduction completed after CTRL.run = 0 ended the lock, has bit 50 set",
                         result.ids()));
      end
    if (found_after != 1)
      fail($sformatf("cannot run: %0d results of the second lock's frame_seq 2, expected 1", found_after));
  endtask

  // Check 3. The 16APSK stream runs until the dwell log holds LOG_RECORDS records or more, then a
  // DWELL_LOG_READ is cut by the three resets after its first record, or before its last.
  task automatic check_dwell_log_cut(int seed, string folder, bit before_last);
    string label;
    logic [31:0] records;
    int status;
    int tag;
    int probe;
    int header;
    int count;
    int cut_after;
    int run_first;
    int answer_at;
    int packet_end;
    realtime limit;

    label = before_last ? "before the last record" : "after the first record";
    start_scene(3, seed, {"16APSK stream, dwell-log readout cut ", label}, {folder, $sformatf("/cut_16apsk_%0d", seed)});
    u_source.start();

    // Twenty dwells and a frame
    wait_position(frame_starts[0] + LOG_RECORDS * u_source.loop_distance + u_source.frame_samples);
    u_link.read_register(REG_DWELL_COUNT, records, status);
    if (status != 0 || records < LOG_RECORDS) begin
      fail($sformatf("cannot run: DWELL_COUNT %0d (status %0d) after %0d dwells, expected at least %0d", records,
                     status, LOG_RECORDS, LOG_RECORDS));
      u_source.stop();
      return;
    end

    // Words are taken at the rising edge, so the count is read a quarter cycle after it
    tag = u_link.push_command(OP_DWELL_LOG_READ, 16'h0000, 32'd0);
    header = -1;
    count = 0;
    cut_after = 1;
    limit = $realtime + CUT_WAIT_CYCLES * PERIOD_HOST;
    while ($realtime < limit && !u_link.answers.exists(tag)) begin
      @(posedge clk_host);
      #(PERIOD_HOST / 4);
      if (header < 0 && open_index >= 0 && beats[open_index].data[63:48] == {TYPE_DWELL_LOG, 8'(tag)}) begin
        header = open_index;
        count = int'(beats[header].data[47:32]);
        if (before_last)
          cut_after = count - 1;
      end
      if (header >= 0 && beats.size() - 1 - header >= cut_after)
        break;
    end
    if (header < 0 || count < LOG_RECORDS || beats.size() - 1 - header != cut_after) begin
      fail($sformatf("cannot run: dwell-log packet %016h (answer %016h), %0d payload words taken, expected at least %0d records and a cut after %0d",
                     (header < 0) ? 64'd0 : beats[header].data, u_link.answers.exists(tag) ? u_link.answers[tag] : 64'd0,
                     (header < 0) ? 0 : beats.size() - 1 - header, LOG_RECORDS, cut_after));
      u_source.stop();
      u_link.idle(2 * count + 100);
      return;
    end

    // The three resets together, 1 ns after the edge that took payload word cut_after
    #(RESET_AFTER_EDGE_NS - PERIOD_HOST / 4);
    note($sformatf("DWELL_COUNT %0d, dwell-log packet %016h, three resets after %0d of its %0d payload words", records,
                   beats[header].data, cut_after, count));
    payload_left = 0;
    run_left = RUN_WORDS;
    run_first = beats.size();
    pulse_resets(CUT_RESET_NS, CUT_RESET_NS, CUT_RESET_NS);

    // READ PLAN_STATUS once the ingress takes commands again. Its answer is looked for among the
    // words taken here, since a host link that takes it into the open packet never sees it.
    wait (s_axis_tready === 1'b1);
    probe = u_link.push_command(OP_READ, REG_PLAN_STATUS, 32'd0);
    answer_at = -1;
    limit = $realtime + (RUN_WORDS + 200) * PERIOD_HOST;
    while (answer_at < 0 && $realtime < limit) begin
      @(posedge clk_host);
      #(PERIOD_HOST / 4);
      for (int i = run_first; i < beats.size() && answer_at < 0; i++)
        if (beats[i].data[63:48] == {TYPE_DATA, 8'(probe)})
          answer_at = i;
    end
    u_source.stop();
    u_link.idle(20);
    if (run_left > 0)
      fail($sformatf("closing run after the three resets %0d words short", run_left));
    run_left = 0;

    // The answer is the first word after the run
    if (answer_at < 0)
      fail("no answer to READ PLAN_STATUS after the three resets");
    else if (answer_at != run_first + RUN_WORDS)
      fail($sformatf("the answer to READ PLAN_STATUS is egress word %0d after the three resets, expected word %0d, the first after the closing run",
                     answer_at - run_first + 1, RUN_WORDS + 1));
    else if (beats[answer_at].data[47:32] != REG_PLAN_STATUS || beats[answer_at].data[1:0] != 2'b00
             || beats[answer_at].last !== 1'b1)
      fail($sformatf("answer %016h with tlast %b to READ PLAN_STATUS, expected plan A, no plan pending and tlast",
                     beats[answer_at].data, beats[answer_at].last));
    else
      note($sformatf("closing run of %0d words from %0.3f to %0.3f ns, then the answer %016h", RUN_WORDS,
                     beats[run_first].at, beats[answer_at - 1].at, beats[answer_at].data));

    // The host's length rule: the packet runs to its first tlast, and is whole only with its count
    packet_end = header;
    while (packet_end < beats.size() && beats[packet_end].last !== 1'b1)
      packet_end++;
    if (packet_end == beats.size())
      fail($sformatf("dwell-log packet %016h has no word with tlast", beats[header].data));
    else if (packet_end - header == count)
      fail($sformatf("the length rule takes dwell-log packet %016h as whole: %0d payload words up to tlast, its count",
                     beats[header].data, count));
    else
      note($sformatf("dwell-log packet %016h cut: %0d payload words up to tlast against its count of %0d",
                     beats[header].data, packet_end - header, count));
    if (answer_at >= 0 && answer_at <= packet_end)
      fail($sformatf("the length rule takes the answer %016h as payload word %0d of dwell-log packet %016h",
                     beats[answer_at].data, answer_at - header, beats[header].data));
  endtask


  // Check 4. A DWELL_LOG_READ whose port stalls on its last record, or on a middle one, with
  // m_axis_tready low, and rst_host_n alone or with rst_core_n or rst_clock_n acting there.
  // m_axis_tready stays low through the release until READY_CYCLES after READ PLAN_STATUS.

  // The host link holds m_axis_tready high and takes egress words at the falling edge of
  // clk_host. The bench sets the link's own variable a quarter cycle before that edge, so that
  // the link counts exactly the words that the port transfers at the next rising edge and keeps
  // finding the answers to the bench's commands.
  task automatic set_ready(bit ready);
    @(posedge clk_host);
    #(PERIOD_HOST / 4);
    u_link.m_axis_tready = ready;
  endtask

  task automatic stalled_log_read(bit last_record, bit clock, bit core);
    string label;
    int tag;
    int probe;
    int header;
    int count;
    int stalled;
    int first;
    int waited;
    int answer_at;
    int next;
    int packet_end;
    logic [63:0] shown_data;
    logic shown_last;
    realtime limit;

    label = {"rst_host_n", (clock || core) ? "" : " alone", core ? " with rst_core_n" : "",
             clock ? " with rst_clock_n" : "", last_record ? ", last record stalled" : ", middle record stalled"};

    // The count comes from the header, and m_axis_tready falls once the words before the stalled
    // record have been taken
    tag = u_link.push_command(OP_DWELL_LOG_READ, 16'h0000, 32'd0);
    header = -1;
    count = 0;
    stalled = 0;
    limit = $realtime + CUT_WAIT_CYCLES * PERIOD_HOST;
    while ($realtime < limit && !u_link.answers.exists(tag)) begin
      @(posedge clk_host);
      #(PERIOD_HOST / 4);
      if (header < 0 && open_index >= 0 && beats[open_index].data[63:48] == {TYPE_DWELL_LOG, 8'(tag)}) begin
        header = open_index;
        count = int'(beats[header].data[47:32]);
        stalled = last_record ? count : count / 2;
      end
      if (header >= 0 && beats.size() - 1 - header >= stalled - 1)
        break;
    end
    if (header < 0 || count < STALL_RECORDS || beats.size() - 1 - header != stalled - 1) begin
      fail($sformatf("cannot run: %s: dwell-log packet %016h (answer %016h), %0d payload words taken, expected at least %0d records and %0d taken",
                     label, (header < 0) ? 64'd0 : beats[header].data,
                     u_link.answers.exists(tag) ? u_link.answers[tag] : 64'd0, (header < 0) ? 0 : beats.size() - 1 - header,
                     STALL_RECORDS, stalled - 1));
      u_link.idle(2 * count + 100);
      return;
    end
    u_link.m_axis_tready = 1'b0;

    // The port must show the stalled record and hold it
    waited = 0;
    do begin
      @(negedge clk_host);
      waited++;
    end while (m_axis_tvalid !== 1'b1 && waited < 100);
    shown_data = m_axis_tdata;
    shown_last = m_axis_tlast;
    if (m_axis_tvalid !== 1'b1 || shown_last !== last_record || shown_data[63:56] inside {TYPE_ACK, TYPE_DATA,
        TYPE_RESULT, TYPE_CAPTURE, TYPE_DWELL_LOG, 8'hEE})
      fail($sformatf("cannot run: %s: the port shows %016h with tlast %b (valid %b), expected record %0d of %0d with tlast %b",
                     label, shown_data, shown_last, m_axis_tvalid, stalled, count, last_record));
    repeat (STALL_CYCLES) begin
      @(negedge clk_host);
      if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== shown_data || m_axis_tlast !== shown_last)
        fail($sformatf("%s: stalled record %016h with tlast %b changed to %016h with tlast %b (valid %b) before the reset",
                       label, shown_data, shown_last, m_axis_tdata, m_axis_tlast, m_axis_tvalid));
    end

    // The resets, held and released together, 1 ns after a clk_host edge
    @(posedge clk_host);
    #(RESET_AFTER_EDGE_NS);
    note($sformatf("%s: dwell-log packet %016h, %0d of its %0d records taken, the port holding record %0d", label,
                   beats[header].data, stalled - 1, count, stalled));
    payload_left = 0;
    trailers_cut = last_record ? 2 : 1;
    trailers_due = trailers_cut;
    first = beats.size();
    pulse_resets(clock ? CUT_RESET_NS : 0, core ? CUT_RESET_NS : 0, CUT_RESET_NS);

    // READ PLAN_STATUS once the ingress takes commands again, and m_axis_tready high only well
    // after its answer is ready
    wait (s_axis_tready === 1'b1);
    probe = u_link.push_command(OP_READ, REG_PLAN_STATUS, 32'd0);
    u_link.idle(READY_CYCLES);
    set_ready(1);
    answer_at = -1;
    limit = $realtime + ANSWER_CYCLES * PERIOD_HOST;
    while (answer_at < 0 && $realtime < limit) begin
      @(posedge clk_host);
      #(PERIOD_HOST / 4);
      for (int i = first; i < beats.size() && answer_at < 0; i++)
        if (beats[i].data[63:48] == {TYPE_DATA, 8'(probe)} && beats[i].last === 1'b1)
          answer_at = i;
    end
    u_link.idle(20);
    if (trailers_due > 0)
      fail($sformatf("%s: %0d of %0d error trailers after the release", label, trailers_cut - trailers_due,
                     trailers_cut));
    trailers_due = 0;

    // The trailers, then the answer. Only whole result packets, which may have become ready
    // before the answer, can come between.
    next = first + trailers_cut;
    while (answer_at > next && beats[next].data[63:56] == TYPE_RESULT && next + int'(beats[next].data[47:32]) < answer_at)
      next += int'(beats[next].data[47:32]) + 1;
    if (answer_at < 0)
      fail($sformatf("%s: no answer to READ PLAN_STATUS after the release", label));
    else if (answer_at != next)
      fail($sformatf("%s: the answer to READ PLAN_STATUS is egress word %0d after the resets, expected word %0d, after the %0d error trailers%s",
                     label, answer_at - first + 1, next - first + 1, trailers_cut,
                     (next > first + trailers_cut) ? " and the result packets" : ""));
    else if (beats[answer_at].data[47:32] != REG_PLAN_STATUS || beats[answer_at].data[1:0] != 2'b00
             || beats[answer_at].last !== 1'b1)
      fail($sformatf("%s: answer %016h with tlast %b to READ PLAN_STATUS, expected plan A, no plan pending and tlast",
                     label, beats[answer_at].data, beats[answer_at].last));
    else
      note($sformatf("%s: %0d error trailer%s from %0.3f ns, then %0d words of result packets and the answer %016h at %0.3f ns",
                     label, trailers_cut, (trailers_cut == 1) ? "" : "s", beats[first].at, answer_at - first - trailers_cut,
                     beats[answer_at].data, beats[answer_at].at));

    // The host's length rule: the packet runs to its first tlast, and is whole only with its count
    packet_end = header;
    while (packet_end < beats.size() && beats[packet_end].last !== 1'b1)
      packet_end++;
    if (packet_end == beats.size())
      fail($sformatf("%s: dwell-log packet %016h has no word with tlast", label, beats[header].data));
    else if (packet_end - header == count)
      fail($sformatf("%s: the length rule takes dwell-log packet %016h as whole: %0d payload words up to tlast, its count",
                     label, beats[header].data, count));
    else
      note($sformatf("%s: dwell-log packet %016h cut: %0d payload words up to tlast against its count of %0d", label,
                     beats[header].data, packet_end - header, count));
    if (answer_at >= 0 && answer_at <= packet_end)
      fail($sformatf("%s: the length rule takes the answer %016h as payload word %0d of dwell-log packet %016h", label,
                     beats[answer_at].data, answer_at - header, beats[header].data));
    if (clock || core)
      wait_core_up();
  endtask

  // The schedule runs until the dwell log holds STALL_RECORDS records or more. rst_host_n alone
  // keeps the log, and rst_core_n or rst_clock_n clears it, so each of them ends a scene.
  task automatic check_stalled_log_read(int seed, string folder, bit clock);
    logic [31:0] records;
    int status;

    start_scene(4, seed, {"16APSK stream, dwell-log readouts stalled at rst_host_n", clock ? " with rst_clock_n" : ""},
                {folder, $sformatf("/cut_16apsk_%0d", seed)});
    u_source.start();
    wait_position(frame_starts[0] + STALL_RECORDS * u_source.loop_distance + u_source.frame_samples);
    u_link.read_register(REG_DWELL_COUNT, records, status);
    if (status != 0 || records < STALL_RECORDS) begin
      fail($sformatf("cannot run: DWELL_COUNT %0d (status %0d) after %0d dwells, expected at least %0d", records,
                     status, STALL_RECORDS, STALL_RECORDS));
      u_source.stop();
      return;
    end
    if (clock) begin
      stalled_log_read(1, 1, 0);
    end else begin
      stalled_log_read(1, 0, 0);
      stalled_log_read(0, 0, 0);
      stalled_log_read(1, 0, 1);
    end
    u_source.stop();
    u_link.idle(20);
  endtask

  initial begin
    string folder;
    int seeds;

    folder = "build/tests/carrier_cut/streams";
    seeds = 1;
    void'($value$plusargs("streams=%s", folder));
    void'($value$plusargs("seeds=%d", seeds));
    void'($value$plusargs("fault_lag_bound=%d", lag_bound_fault));
    foreach (errors[i])
      errors[i] = 0;

    for (int seed = 1; seed <= seeds; seed++) begin
      check_configuration_change(seed, folder);
      check_lock_loss(seed, folder);
      check_dwell_log_cut(seed, folder, 0);
      check_dwell_log_cut(seed, folder, 1);
      check_stalled_log_read(seed, folder, 0);
      check_stalled_log_read(seed, folder, 1);
    end

    scene = "summary";
    close_lock_ends("the end of the run");
    $display("");
    report_lock_ends(seeds);
    $display("");
    foreach (error_lines[i])
      $display("failed: %s", error_lines[i]);
    $display("check 1, configuration change after CTRL.run = 0: %0d errors", errors[1]);
    $display("check 2, loss of frame lock in dwell_id 0: %0d errors", errors[2]);
    $display("check 3, dwell-log readout cut by the three resets: %0d errors", errors[3]);
    $display("check 4, dwell-log readout stalled at a host reset: %0d errors", errors[4]);
    $display("lag of the ended lock against the relock: %0d errors", lag_errors);
    $display("bench: %0d errors", errors[0]);
    if (errors[0] + errors[1] + errors[2] + errors[3] + errors[4] + lag_errors > 0)
      $fatal(1, "CARRIER CUT FAIL (check 1 %0d, check 2 %0d, check 3 %0d, check 4 %0d, lag %0d, bench %0d errors)",
             errors[1], errors[2], errors[3], errors[4], lag_errors, errors[0]);
    $display("CARRIER CUT PASS");
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $fatal(1, "CARRIER CUT FAIL watchdog at %0.0f ns in %s", WATCHDOG_NS, scene);
  end

endmodule
