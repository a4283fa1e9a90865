// Hop schedule position, dwell and frame counters, and the dwell log record
module hop_schedule (
  input  logic                     clk,
  input  logic                     rst,
  input  logic [5:0]               sched_len,
  input  logic                     locked,
  input  logic                     lock_start,
  input  logic                     frame_end,
  input  logic                     lose,
  input  logic                     sof_found,
  input  logic                     marker_due,
  input  logic                     confirm,
  input  logic [31:0]              first_count,
  input  logic                     pilot_lock,
  input  sifaka_pkg::sched_entry_t sched_rd,
  input  sifaka_pkg::beam_cfg_t    beam_rd,
  output logic [4:0]               next_sched_index,
  output logic [4:0]               sched_index,
  output logic [4:0]               beam,
  output logic [2:0]               modulation,
  output logic [7:0]               slots,
  output logic [4:0]               pilot_spacing,
  output logic                     pilots_on,
  output logic [7:0]               dwell_id,
  output logic [7:0]               frame_in_dwell,
  output logic [15:0]              frame_seq,
  output logic                     dlog_valid,
  output logic [63:0]              dlog_record
);

  logic [7:0] frames;
  logic       marker_ok;
  logic       dwell_end;
  logic [5:0] following;
  logic [7:0] frames_seen;

  assign dwell_end = frame_end && frame_in_dwell == frames - 8'd1;
  assign following = 6'(sched_index) + 6'd1;

  // Next entry, wrapping at the schedule length
  always_ff @(posedge clk) begin
    if (rst || !locked || lose) begin
      next_sched_index <= '0;
    end else begin
      next_sched_index <= (following >= sched_len) ? 5'd0 : following[4:0];
    end
  end

  // Dwell state, taken from the table reads at each dwell start
  always_ff @(posedge clk) begin
    if (rst || lose) begin
      sched_index    <= '0;
      beam           <= '0;
      modulation     <= '0;
      slots          <= 8'd4;
      pilot_spacing  <= 5'd16;
      pilots_on      <= 1'b0;
      frames         <= 8'd1;
      dwell_id       <= '0;
      frame_in_dwell <= '0;
      frame_seq      <= '0;
      marker_ok      <= 1'b0;
    end else if (lock_start || dwell_end) begin
      sched_index    <= next_sched_index;
      beam           <= sched_rd.beam;
      frames         <= sched_rd.frames;
      modulation     <= beam_rd.modulation;
      slots          <= (beam_rd.slots < 8'd4) ? 8'd4 : beam_rd.slots;
      pilot_spacing  <= (beam_rd.pilot_spacing == '0) ? 5'd16 : beam_rd.pilot_spacing;
      pilots_on      <= beam_rd.pilots_on;
      dwell_id       <= lock_start ? 8'd0 : dwell_id + 8'd1;
      frame_in_dwell <= '0;
      frame_seq      <= lock_start ? 16'd0 : frame_seq + 16'd1;
      marker_ok      <= lock_start;
    end else begin
      if (frame_end) begin
        frame_in_dwell <= frame_in_dwell + 8'd1;
        frame_seq      <= frame_seq + 16'd1;
      end
      if (marker_due && frame_in_dwell == '0) begin
        marker_ok <= confirm;
      end
    end
  end

  // Frames of the dwell whose SOF was found, the locking frame included
  always_ff @(posedge clk) begin
    if (rst || lose) begin
      frames_seen <= '0;
    end else if (lock_start) begin
      frames_seen <= 8'd1;
    end else if (dwell_end) begin
      frames_seen <= '0;
    end else if (sof_found) begin
      frames_seen <= frames_seen + 8'd1;
    end
  end

  // Carrier lock over the dwell. The pilot lock fell in a cycle when it was 1 in the cycle
  // before and is 0 in this one. lock_lost holds the falls from the dwell's first cycle up to
  // the cycle before this one; it is cleared in the cycle that starts a dwell (lock_start is
  // seen while locked is still 0, a dwell end or loss makes the record) and in reset. Neither
  // register has a reset value: no record is made before the frame lock that clears them.
  logic lock_prev;
  logic lock_lost;
  logic lock_lost_now;

  assign lock_lost_now = lock_lost || (lock_prev && !pilot_lock);

  always_ff @(posedge clk) begin
    lock_prev <= pilot_lock;
    if (rst || !locked || lose || dwell_end) begin
      lock_lost <= 1'b0;
    end else begin
      lock_lost <= lock_lost_now;
    end
  end

  // Dwell log record at each dwell end
  always_ff @(posedge clk) begin
    if (rst) begin
      dlog_valid  <= 1'b0;
      dlog_record <= '0;
    end else begin
      dlog_valid <= lose || dwell_end;
      if (lose || dwell_end) begin
        dlog_record <= {beam, sched_index, marker_ok, lose, frames_seen, dwell_id,
                        pilot_lock, lock_lost_now, 2'd0, first_count};
      end
    end
  end

endmodule
