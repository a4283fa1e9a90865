// Egress sink with AXI4-Stream protocol and packet framing checks
`timescale 1ns/1ps
module axis_egress_monitor (
  input  logic [63:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  output logic        tready
);
  import sifaka_evm_tb_pkg::*;

  // Ready policy: 0 always, 1 random, 2 stalled
  int ready_mode = 0;
  int ready_percent = 80;

  bit checking = 0;
  string errors[$];
  egress_packet packets[$];
  longint words_accepted = 0;

  // Protocol state
  bit stalled = 0;
  logic [63:0] stalled_data;
  logic stalled_last;

  // Framing state
  egress_packet current;
  bit in_packet = 0;
  int packet_words = 0;
  logic [7:0] packet_type;
  bit in_trailers = 0;              // trailer words that end no packet, up to the one with tlast
  realtime last_close = -1.0e9;

  initial tready = 1'b0;

  function void error(string text);
    errors.push_back(text);
  endfunction

  function logic [7:0] current_type();
    return in_packet ? packet_type : 8'h00;
  endfunction

  function void close_packet();
    packets.push_back(current);
    in_packet = 0;
    last_close = $realtime;
  endfunction

  function void take_word(logic [63:0] data, logic last, realtime last_reset);
    int position;
    // After a reset, with no packet since, trailer words that end no packet
    // are dropped, up to the one with tlast
    if (!in_packet && (in_trailers || (data == TRAILER_WORD && last_reset >= last_close - 40.0))) begin
      if (data != TRAILER_WORD)
        error($sformatf("trailer words outside a packet ended by %016h", data));
      in_trailers = !last;
      return;
    end
    if (!in_packet) begin
      current = new();
      current.cut = 0;
      current.start = $realtime;
      current.words.push_back(data);
      packet_type = data[63:56];
      in_packet = 1;
      case (packet_type)
        TYPE_ACK, TYPE_DATA: begin
          packet_words = 1;
          if (packet_type == TYPE_ACK && data[7:0] > STATUS_OVERFLOW)
            error($sformatf("ACK with unknown status %0d (%016h)", data[7:0], data));
        end
        TYPE_RESULT: begin
          packet_words = 1 + int'(data[47:32]);
          if (data[55:48] != 0)
            error($sformatf("result header with nonzero bits 55:48 (%016h)", data));
          if (packet_words < 6 || packet_words > 13)
            error($sformatf("result header with payload count %0d (%016h)", packet_words - 1, data));
        end
        TYPE_CAPTURE: begin
          packet_words = 1 + int'(data[47:32]);
          if (packet_words > 1025)
            error($sformatf("capture header with payload count %0d (%016h)", packet_words - 1, data));
        end
        TYPE_DWELL: begin
          packet_words = 1 + int'(data[47:32]);
          if (packet_words > 257)
            error($sformatf("dwell log header with payload count %0d (%016h)", packet_words - 1, data));
        end
        TYPE_TRAILER: begin
          packet_words = 1;
          error($sformatf("error trailer outside a packet (%016h)", data));
        end
        default: begin
          packet_words = 1;
          error($sformatf("unknown packet type %02h (%016h)", packet_type, data));
        end
      endcase
    end else begin
      current.words.push_back(data);
    end
    position = current.words.size() - 1;

    // A cut packet never has its header's length. Error trailer words end
    // it: one with tlast before the last word's place, or a run from that
    // place on whose final word has tlast. A packet of its header's length
    // is whole, whatever its last word holds.
    if (position > 0 && data == TRAILER_WORD && last && position < packet_words - 1) begin
      current.cut = 1;
      void'(current.words.pop_back());
      close_packet();
      return;
    end
    if (position > 0 && position >= packet_words - 1 && !(position == packet_words - 1 && last)) begin
      if (data != TRAILER_WORD) begin
        if (position == packet_words - 1)
          error($sformatf("type %02h packet of %0d words without tlast on its last word", packet_type, packet_words));
        else
          error($sformatf("type %02h packet of %0d words runs on with %016h", packet_type, packet_words, data));
        close_packet();
        return;
      end
      if (last) begin
        current.cut = 1;
        while (current.words.size() > packet_words - 1)
          void'(current.words.pop_back());
        close_packet();
      end
      return;
    end

    // A result's count follows from its modulation
    if (packet_type == TYPE_RESULT && position == 1 && packet_words != 5 + ring_count(data[53:51]))
      error($sformatf("result with payload count %0d for modulation %0d", packet_words - 1, data[53:51]));

    if (position == packet_words - 1) begin
      if (!last)
        error($sformatf("type %02h packet of %0d words without tlast on its last word", packet_type, packet_words));
      close_packet();
    end else if (last) begin
      error($sformatf("type %02h packet ended by tlast at word %0d of %0d", packet_type, position, packet_words));
      close_packet();
    end
  endfunction

  // Called just before each clk_host rising edge
  function void pre_edge(bit host_reset, realtime last_reset);
    if (checking && $isunknown(tvalid))
      error("m_axis_tvalid unknown");
    if (checking && tvalid && ($isunknown(tdata) || $isunknown(tlast)))
      error($sformatf("m_axis_tdata or tlast unknown while valid (%016h)", tdata));

    // Held while stalled
    if (checking && stalled && !host_reset) begin
      if (!tvalid)
        error("m_axis_tvalid dropped before the transfer");
      else if (tdata !== stalled_data || tlast !== stalled_last)
        error($sformatf("m_axis_tdata changed while stalled (%016h to %016h)", stalled_data, tdata));
    end
    stalled = tvalid && !tready && !host_reset;
    stalled_data = tdata;
    stalled_last = tlast;

    if (tvalid && tready) begin
      words_accepted++;
      take_word(tdata, tlast, last_reset);
    end
  endfunction

  // Called a little after each clk_host rising edge
  function void post_edge();
    case (ready_mode)
      1:       tready = ($urandom_range(99) < ready_percent);
      2:       tready = 1'b0;
      default: tready = 1'b1;
    endcase
  endfunction

endmodule
