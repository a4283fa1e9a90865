// Per-frame sums of the statistics unit, added straight from the symbol ports. The frame that
// is filling adds each data symbol, and at the swap symbol its tag and sums move to the done
// registers, which hold them for the reducer and the result packet while the next frame fills.
// The delta sums move to the reducer's ring slots instead, and the symbol count is found by the
// reducer as the sum of the bank's counts. The high 16 bits of the 48-bit sums take the carry
// one edge later, which the two-cycle symbol spacing leaves free.
module stat_frame (
  input  logic             clk,
  input  logic             rst,

  input  logic             take_add,
  input  logic             take_swap,
  input  logic [2:0]       s_ring,
  input  logic [15:0]      s_delta,
  input  logic [29:0]      s_err_pow,
  input  logic [15:0]      s_ideal_pow,
  input  logic             s_running,
  input  logic             s_pilot_lock,
  input  logic [4:0]       s_beam,
  input  logic [4:0]       s_sched_index,
  input  logic [2:0]       s_modulation,
  input  logic [7:0]       s_dwell_id,
  input  logic [7:0]       s_frame_in_dwell,
  input  logic [15:0]      s_frame_seq,

  output logic [7:0][31:0] fill_delta_sum,
  output logic             done_running,
  output logic             done_pilot_lock,
  output logic [4:0]       done_beam,
  output logic [4:0]       done_sched_index,
  output logic [2:0]       done_modulation,
  output logic [7:0]       done_dwell_id,
  output logic [7:0]       done_frame_in_dwell,
  output logic [15:0]      done_frame_seq,
  output logic [47:0]      done_err_sum,
  output logic [47:0]      done_ideal_sum
);

  // Filling frame
  logic             fill_running;
  logic             fill_pilot_lock;
  logic [4:0]       fill_beam;
  logic [4:0]       fill_sched_index;
  logic [2:0]       fill_modulation;
  logic [7:0]       fill_dwell_id;
  logic [7:0]       fill_frame_in_dwell;
  logic [15:0]      fill_frame_seq;
  logic [31:0]      fill_err_low;
  logic [15:0]      fill_err_high;
  logic [31:0]      fill_ideal_low;
  logic [15:0]      fill_ideal_high;

  logic carry_pending;
  logic err_carry;
  logic ideal_carry;

  logic [32:0] err_low_next;
  logic [32:0] ideal_low_next;
  logic [31:0] ideal_scaled;
  logic [31:0] delta_base;
  logic [31:0] delta_next;

  // Ideal power in the scale of the error power (1.0 = 2^20)
  assign ideal_scaled = {6'd0, s_ideal_pow, 10'd0};
  assign err_low_next = {1'b0, fill_err_low} + {3'd0, s_err_pow};
  assign ideal_low_next = {1'b0, fill_ideal_low} + {1'b0, ideal_scaled};

  // Count and low halves
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_running <= 1'b0;
      fill_pilot_lock <= 1'b0;
      fill_modulation <= '0;
      fill_err_low <= '0;
      fill_ideal_low <= '0;
      carry_pending <= 1'b0;
      err_carry <= 1'b0;
      ideal_carry <= 1'b0;
    end else begin
      carry_pending <= take_add;
      if (take_swap) begin
        fill_running <= s_running;
        fill_pilot_lock <= s_pilot_lock;
        fill_modulation <= s_modulation;
      end
      if (take_add & take_swap) begin
        fill_err_low <= {2'd0, s_err_pow};
        fill_ideal_low <= ideal_scaled;
        err_carry <= 1'b0;
        ideal_carry <= 1'b0;
      end else if (take_add) begin
        fill_err_low <= err_low_next[31:0];
        fill_ideal_low <= ideal_low_next[31:0];
        err_carry <= err_low_next[32];
        ideal_carry <= ideal_low_next[32];
      end else if (take_swap) begin
        fill_err_low <= '0;
        fill_ideal_low <= '0;
        err_carry <= 1'b0;
        ideal_carry <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_swap) begin
      fill_beam <= s_beam;
      fill_sched_index <= s_sched_index;
      fill_dwell_id <= s_dwell_id;
      fill_frame_in_dwell <= s_frame_in_dwell;
      fill_frame_seq <= s_frame_seq;
    end
  end

  // High halves
  always_ff @(posedge clk) begin
    if (rst | take_swap) begin
      fill_err_high <= '0;
      fill_ideal_high <= '0;
    end else if (carry_pending) begin
      fill_err_high <= fill_err_high + {15'd0, err_carry};
      fill_ideal_high <= fill_ideal_high + {15'd0, ideal_carry};
    end
  end

  // Delta sum of the symbol's ring
  assign delta_base = take_swap ? 32'd0 : fill_delta_sum[s_ring];
  assign delta_next = delta_base + {{16{s_delta[15]}}, s_delta};

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_delta_sum <= '0;
    end else begin
      for (int r = 0; r < 8; r++) begin
        if (take_add & (s_ring == 3'(r))) begin
          fill_delta_sum[r] <= delta_next;
        end else if (take_swap) begin
          fill_delta_sum[r] <= '0;
        end
      end
    end
  end

  // Done frame
  always_ff @(posedge clk) begin
    if (rst) begin
      done_running <= 1'b0;
      done_pilot_lock <= 1'b0;
      done_modulation <= '0;
    end else if (take_swap) begin
      done_running <= fill_running;
      done_pilot_lock <= fill_pilot_lock;
      done_modulation <= fill_modulation;
    end
  end

  always_ff @(posedge clk) begin
    if (take_swap) begin
      done_beam <= fill_beam;
      done_sched_index <= fill_sched_index;
      done_dwell_id <= fill_dwell_id;
      done_frame_in_dwell <= fill_frame_in_dwell;
      done_frame_seq <= fill_frame_seq;
      done_err_sum <= {fill_err_high, fill_err_low};
      done_ideal_sum <= {fill_ideal_high, fill_ideal_low};
    end
  end

endmodule
