// Ingress driver for host command packets
`timescale 1ns/1ps
module axis_command_source (
  output logic [63:0] tdata,
  output logic        tvalid,
  output logic        tlast,
  input  logic        tready
);

  logic [63:0] word_queue[$];
  bit last_queue[$];

  // Commands in flight, limited so that the core-side queue never overflows
  // by accident. Answers are counted by the bench as they arrive.
  int sent = 0;
  int answered = 0;
  int limit = 6;
  bit hold = 0;
  bit mid_packet = 0;

  // Transfer seen at the coming edge
  bit accepted = 0;
  logic [63:0] accepted_word;
  bit accepted_last;

  initial begin
    tdata = '0;
    tvalid = 1'b0;
    tlast = 1'b0;
  end

  function void push(logic [63:0] word, bit last = 1);
    word_queue.push_back(word);
    last_queue.push_back(last);
  endfunction

  function int pending();
    return word_queue.size();
  endfunction

  function int in_flight();
    return sent - answered;
  endfunction

  function void note_answer();
    answered++;
  endfunction

  // Forget commands whose answers a host reset may have lost
  function void forget_in_flight();
    answered = sent;
  endfunction

  function void flush();
    word_queue.delete();
    last_queue.delete();
    mid_packet = 0;
  endfunction

  // Called just before each clk_host rising edge
  function void pre_edge();
    accepted = 0;
    if (tvalid && tready && word_queue.size() > 0) begin
      accepted = 1;
      accepted_word = word_queue.pop_front();
      accepted_last = last_queue.pop_front();
      mid_packet = !accepted_last;
      if (accepted_last)
        sent++;
    end
  endfunction

  // Called a little after each clk_host rising edge. A presented word stays
  // until it is taken.
  function void post_edge();
    if (tvalid && !accepted && word_queue.size() > 0)
      return;
    if (word_queue.size() > 0 && (mid_packet || (!hold && in_flight() < limit))) begin
      tdata = word_queue[0];
      tlast = last_queue[0];
      tvalid = 1'b1;
    end else begin
      tvalid = 1'b0;
      tlast = 1'b0;
    end
  endfunction

endmodule
