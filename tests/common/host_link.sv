// Host link for the project's own benches: one-word commands in, answers and packets out
`timescale 1ns/1ps
module host_link #(
  parameter bit IDLE_UNKNOWN = 0
) (
  input  logic        clk,
  output logic [63:0] s_axis_tdata,
  output logic        s_axis_tvalid,
  output logic        s_axis_tlast,
  input  logic        s_axis_tready,
  input  logic [63:0] m_axis_tdata,
  input  logic        m_axis_tvalid,
  input  logic        m_axis_tlast,
  output logic        m_axis_tready
);

  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_PLAN = 8'h03;
  localparam logic [7:0] TYPE_ACK = 8'h81;
  localparam logic [7:0] TYPE_DATA = 8'h82;
  localparam logic [7:0] TYPE_RESULT = 8'h90;
  localparam logic [63:0] TRAILER_WORD = 64'hEE00_0000_0000_0000;

  logic [63:0] queue[$];
  int gaps[$];
  logic [63:0] answers[int];
  realtime accept_times[int];
  bit transfer_next = 0;
  int next_tag = 'h40;

  // Egress packet state
  int payload_left = 0;
  bit in_result = 0;
  int results = 0;
  int cut_packets = 0;
  int unknown_words = 0;
  longint words = 0;

  initial begin
    s_axis_tdata = IDLE_UNKNOWN ? 'x : '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
  end

  function automatic void take(logic [63:0] word, logic last);
    words++;
    if (payload_left > 0) begin
      // A reset of either FIFO side closes a cut packet with one trailer word
      if (word === TRAILER_WORD && last === 1'b1) begin
        payload_left = 0;
        in_result = 0;
        cut_packets++;
        return;
      end
      payload_left--;
      if (payload_left == 0 && in_result) begin
        results++;
        in_result = 0;
      end
      return;
    end
    case (word[63:56])
      TYPE_ACK, TYPE_DATA: answers[int'(word[55:48])] = word;
      8'h90, 8'h91, 8'h92: begin
        payload_left = int'(word[47:32]);
        in_result = (word[63:56] == TYPE_RESULT);
        if (payload_left == 0 && in_result) begin
          results++;
          in_result = 0;
        end
      end
      8'hEE: cut_packets++;
      default: unknown_words++;
    endcase
  endfunction

  // Inputs change and outputs are read at the falling edge, half a cycle from the DUT's edge
  always @(negedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready)
      take(m_axis_tdata, m_axis_tlast);
    if (transfer_next) begin
      void'(queue.pop_front());
      void'(gaps.pop_front());
    end
    if (queue.size() > 0 && gaps[0] > 0) begin
      gaps[0]--;
      s_axis_tdata = IDLE_UNKNOWN ? 'x : '0;
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
    end else if (queue.size() > 0) begin
      s_axis_tdata = queue[0];
      s_axis_tvalid = 1'b1;
      s_axis_tlast = 1'b1;
    end else begin
      s_axis_tdata = IDLE_UNKNOWN ? 'x : '0;
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
    end
    transfer_next = s_axis_tvalid && s_axis_tready === 1'b1;
  end

  always @(posedge clk)
    if (transfer_next)
      accept_times[int'(queue[0][55:48])] = $realtime;

  function automatic int new_tag();
    int tag;
    tag = next_tag;
    next_tag = (next_tag == 'hFF) ? 'h40 : next_tag + 1;
    answers.delete(tag);
    accept_times.delete(tag);
    return tag;
  endfunction

  // Queue a word as it stands, for commands that carry their own tag
  function automatic void push(logic [63:0] word);
    answers.delete(int'(word[55:48]));
    accept_times.delete(int'(word[55:48]));
    queue.push_back(word);
    gaps.push_back(0);
  endfunction

  // gap idle cycles go before the word once the one ahead of it has been taken
  function automatic int push_command(logic [7:0] opcode, logic [15:0] address, logic [31:0] data,
                                      int gap = 0);
    int tag;
    tag = new_tag();
    queue.push_back({opcode, 8'(tag), address, data});
    gaps.push_back(gap);
    return tag;
  endfunction

  task automatic wait_accepted(int tag, output realtime when);
    while (!accept_times.exists(tag))
      @(posedge clk);
    when = accept_times[tag];
  endtask

  task automatic wait_answer(int tag, realtime timeout_ns, output logic [63:0] reply, output bit answered);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (!answers.exists(tag) && $realtime < limit)
      @(posedge clk);
    answered = answers.exists(tag);
    reply = answered ? answers[tag] : '0;
  endtask

  // Status 0 is OK; 256 means no answer came
  task automatic read_register(logic [15:0] address, output logic [31:0] value, output int status,
                               input realtime timeout_ns = 4000);
    int tag;
    logic [63:0] reply;
    bit answered;
    tag = push_command(OP_READ, address, 32'd0);
    wait_answer(tag, timeout_ns, reply, answered);
    value = reply[31:0];
    if (!answered)
      status = 256;
    else if (reply[63:56] == TYPE_DATA)
      status = 0;
    else
      status = int'(reply[7:0]);
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] value, output int status,
                                input realtime timeout_ns = 4000);
    int tag;
    logic [63:0] reply;
    bit answered;
    tag = push_command(OP_WRITE, address, value);
    wait_answer(tag, timeout_ns, reply, answered);
    status = answered ? int'(reply[7:0]) : 256;
  endtask

  function automatic int send_plan(int plan, int gap = 0);
    return push_command(OP_PLAN, 16'h0000, 32'(plan), gap);
  endfunction

  task automatic idle(int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

endmodule
