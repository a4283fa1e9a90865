// Shares the egress between answers and FIFO packets, each sent whole in the order it became
// ready. A FIFO packet counts as ready when its header reaches the FIFO output, and the answers
// queued before that go first. A FIFO packet cut by a FIFO reset or by the core going down is
// ended with the error trailer, and so is a packet left open at the port by a host reset, which
// the port_open flag remembers across every reset but the whole-block reset. Either way the
// trailers are counted as they enter the egress slice, and no other word enters until the last
// of them has. The whole-block reset instead starts a closing run of trailers, one longer than
// the longest payload.
module egress_mux (
  input  logic        clk_host,
  input  logic        rst_host,
  input  logic        rst_all,
  input  logic        fifo_rst_host,
  input  logic        core_up,

  input  logic        answer_valid,
  input  logic [56:0] answer_word,
  input  logic [3:0]  answer_count,
  output logic        answer_pop,

  input  logic        fifo_valid,
  input  logic [64:0] fifo_word,
  output logic        fifo_pop,

  output logic        up_valid,
  output logic [63:0] up_data,
  output logic        up_last,
  input  logic        up_ready,

  input  logic        port_valid,
  input  logic        port_ready,
  input  logic        port_last,
  input  logic [10:0] port_count
);

  localparam logic [63:0] TRAILER = 64'hEE00_0000_0000_0000;
  localparam logic [10:0] RUN_WORDS = 11'd1025;

  logic in_packet_q;
  logic cut_q;
  logic skip_q;
  logic [10:0] words_due_q;
  logic port_open_q;
  logic [10:0] port_words_due_q;
  logic [10:0] run_words_q;
  logic [10:0] port_run_words_q;
  logic run_due;
  logic port_run_due;
  logic noted_q;
  logic [3:0] ahead_q;
  logic trailer_due;
  logic trailer_last;
  logic start_fifo;
  logic send_answer;
  logic send_trailer;
  logic forward;
  logic drop;
  logic [63:0] answer_data;

  assign run_due = (run_words_q != 11'd0);
  assign port_run_due = (port_run_words_q != 11'd0);
  assign trailer_due = cut_q | run_due;
  assign start_fifo = ~in_packet_q
                    & ~trailer_due
                    & ~skip_q
                    & core_up
                    & fifo_valid
                    & (noted_q ? (ahead_q == 4'd0) : ~answer_valid);
  assign send_answer = ~in_packet_q & ~trailer_due & answer_valid & ~start_fifo;
  assign send_trailer = ~in_packet_q & trailer_due & ~rst_all;
  assign forward = in_packet_q & fifo_valid & ~fifo_rst_host & core_up;
  assign drop = skip_q & fifo_valid;

  // A cut packet never has its header's length, so a cut that leaves exactly one payload word
  // missing is closed by two trailers, the first without tlast. The closing run has tlast on its
  // last word only.
  assign trailer_last = run_due ? (run_words_q == 11'd1) : (words_due_q != 11'd1);

  assign answer_data = {answer_word[56] ? 8'h82 : 8'h81, answer_word[55:0]};

  always_comb begin
    up_valid = 1'b0;
    up_data = answer_data;
    up_last = 1'b1;
    if (send_trailer) begin
      up_valid = 1'b1;
      up_data = TRAILER;
      up_last = trailer_last;
    end else if (start_fifo | forward) begin
      up_valid = 1'b1;
      up_data = fifo_word[63:0];
      up_last = fifo_word[64];
    end else if (send_answer) begin
      up_valid = 1'b1;
    end
  end

  assign answer_pop = send_answer & up_ready;
  assign fifo_pop = ((start_fifo | forward) & up_ready) | drop;

  // Packet state. A host reset empties the egress slice, so a packet open at the port is cut
  // there, and its trailers are due from the release on. The port does not move while the host
  // side is in reset (its valid falls with the reset), so the port record read at the last reset
  // edge is settled.
  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      in_packet_q <= 1'b0;
      cut_q <= port_open_q & ~rst_all;
    end else if (in_packet_q & (fifo_rst_host | ~core_up)) begin
      in_packet_q <= 1'b0;
      cut_q <= 1'b1;
    end else if ((start_fifo | forward) & up_ready) begin
      in_packet_q <= ~fifo_word[64];
    end else if (send_trailer & up_ready & trailer_last) begin
      cut_q <= 1'b0;
    end
  end

  // Payload words still due from the packet being sent or cut, counted as they enter the slice.
  // After a host reset they are those still due at the port. No payload count exceeds 1,024, so
  // header bits 42:32 hold it.
  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      words_due_q <= port_words_due_q;
    end else if (start_fifo & up_ready) begin
      words_due_q <= fifo_word[42:32];
    end else if ((forward | send_trailer) & up_ready) begin
      words_due_q <= words_due_q - 11'd1;
    end
  end

  // Rest of a packet cut by the core going down. Its words may still come once the clock runs
  // again, so they are popped and dropped up to its last word.
  always_ff @(posedge clk_host) begin
    if (rst_host | fifo_rst_host) begin
      skip_q <= 1'b0;
    end else if (in_packet_q & ~core_up) begin
      skip_q <= 1'b1;
    end else if (drop & fifo_word[64]) begin
      skip_q <= 1'b0;
    end
  end

  // Arrival order of the next FIFO packet against the queued answers
  always_ff @(posedge clk_host) begin
    if (rst_host | fifo_rst_host) begin
      noted_q <= 1'b0;
      ahead_q <= '0;
    end else if (start_fifo & up_ready) begin
      noted_q <= 1'b0;
    end else if (~in_packet_q & ~skip_q & fifo_valid & ~noted_q) begin
      noted_q <= 1'b1;
      ahead_q <= answer_count - {3'd0, answer_pop};
    end else if (noted_q & answer_pop & (ahead_q != 4'd0)) begin
      ahead_q <= ahead_q - 4'd1;
    end
  end

  // Packet open at the port, with its payload words still due. Only the reset of all three
  // resets together clears them, because after any other reset they decide the trailers. That
  // one must clear them: power-up asserts the three together from an unknown state, and the
  // block cannot tell it from the same reset in mid-traffic.
  always_ff @(posedge clk_host) begin
    if (rst_all) begin
      port_open_q <= 1'b0;
      port_words_due_q <= '0;
    end else if (port_valid & port_ready & ~port_run_due) begin
      port_open_q <= ~port_last;
      port_words_due_q <= port_open_q ? (port_words_due_q - 11'd1) : port_count;
    end
  end

  // Closing run after the whole-block reset. It must close a packet open at the port at any of
  // its words, and the block keeps no record of one across that reset, so the run is 1,025
  // trailers: any open packet then runs past its header's count, and with none open the host
  // discards the run. Its words are counted at the port, so that a host reset during the run
  // restarts the sending side from the words that have not yet left.
  always_ff @(posedge clk_host) begin
    if (rst_all) begin
      port_run_words_q <= RUN_WORDS;
    end else if (port_valid & port_ready & port_run_due) begin
      port_run_words_q <= port_run_words_q - 11'd1;
    end
  end

  always_ff @(posedge clk_host) begin
    if (rst_all) begin
      run_words_q <= RUN_WORDS;
    end else if (rst_host) begin
      run_words_q <= port_run_words_q;
    end else if (run_due & send_trailer & up_ready) begin
      run_words_q <= run_words_q - 11'd1;
    end
  end

endmodule
