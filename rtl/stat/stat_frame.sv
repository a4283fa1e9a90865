// Per-frame sums of the statistics unit. The frame that is filling adds each
// data symbol, and at the swap symbol its sums and tag move to the done
// registers, which hold them for the reducer and the result packet. The
// 48-bit sums and the ring's delta sum take two edges per symbol, which the
// two-cycle symbol spacing leaves free.
module stat_frame (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_add,
  input  logic             in_swap,
  input  logic [2:0]       in_ring,
  input  logic [15:0]      in_delta,
  input  logic [29:0]      in_err_pow,
  input  logic [15:0]      in_ideal_pow,
  input  logic             in_running,
  input  logic             in_pilot_lock,
  input  logic [4:0]       in_beam,
  input  logic [4:0]       in_sched_index,
  input  logic [2:0]       in_modulation,
  input  logic [7:0]       in_dwell_id,
  input  logic [7:0]       in_frame_in_dwell,
  input  logic [15:0]      in_frame_seq,

  output logic             done_running,
  output logic             done_pilot_lock,
  output logic [4:0]       done_beam,
  output logic [4:0]       done_sched_index,
  output logic [2:0]       done_modulation,
  output logic [7:0]       done_dwell_id,
  output logic [7:0]       done_frame_in_dwell,
  output logic [15:0]      done_frame_seq,
  output logic [31:0]      done_symbols,
  output logic [47:0]      done_err_sum,
  output logic [47:0]      done_ideal_sum,
  output logic [7:0][31:0] done_delta_sum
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
  logic [31:0]      fill_symbols;
  logic [31:0]      fill_err_low;
  logic [15:0]      fill_err_high;
  logic [31:0]      fill_ideal_low;
  logic [15:0]      fill_ideal_high;
  logic [7:0][31:0] fill_delta_sum;

  // Second-edge operands
  logic             carry_pending;
  logic             err_carry;
  logic             ideal_carry;
  logic [2:0]       delta_ring;
  logic [31:0]      delta_base;
  logic [15:0]      delta_add;

  logic [32:0] err_low_next;
  logic [32:0] ideal_low_next;
  logic [31:0] ideal_scaled;

  // Ideal power in the scale of the error power (1.0 = 2^20)
  assign ideal_scaled = {6'd0, in_ideal_pow, 10'd0};
  assign err_low_next = {1'b0, fill_err_low} + {3'd0, in_err_pow};
  assign ideal_low_next = {1'b0, fill_ideal_low} + {1'b0, ideal_scaled};

  // First edge: count, low halves, delta operand
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_running <= 1'b0;
      fill_pilot_lock <= 1'b0;
      fill_modulation <= '0;
      fill_symbols <= '0;
      fill_err_low <= '0;
      fill_ideal_low <= '0;
      carry_pending <= 1'b0;
      err_carry <= 1'b0;
      ideal_carry <= 1'b0;
    end else begin
      carry_pending <= in_add;
      if (in_swap) begin
        fill_running <= in_running;
        fill_pilot_lock <= in_pilot_lock;
        fill_modulation <= in_modulation;
      end
      if (in_add & in_swap) begin
        fill_symbols <= 32'd1;
        fill_err_low <= {2'd0, in_err_pow};
        fill_ideal_low <= ideal_scaled;
        err_carry <= 1'b0;
        ideal_carry <= 1'b0;
      end else if (in_add) begin
        fill_symbols <= fill_symbols + 32'd1;
        fill_err_low <= err_low_next[31:0];
        fill_ideal_low <= ideal_low_next[31:0];
        err_carry <= err_low_next[32];
        ideal_carry <= ideal_low_next[32];
      end else if (in_swap) begin
        fill_symbols <= '0;
        fill_err_low <= '0;
        fill_ideal_low <= '0;
        err_carry <= 1'b0;
        ideal_carry <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_add) begin
      delta_ring <= in_ring;
      delta_add <= in_delta;
      if (in_swap) begin
        delta_base <= '0;
      end else begin
        delta_base <= fill_delta_sum[in_ring];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_swap) begin
      fill_beam <= in_beam;
      fill_sched_index <= in_sched_index;
      fill_dwell_id <= in_dwell_id;
      fill_frame_in_dwell <= in_frame_in_dwell;
      fill_frame_seq <= in_frame_seq;
    end
  end

  // Second edge: high halves and the ring's delta sum
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_err_high <= '0;
      fill_ideal_high <= '0;
      fill_delta_sum <= '0;
    end else if (in_swap) begin
      fill_err_high <= '0;
      fill_ideal_high <= '0;
      fill_delta_sum <= '0;
    end else if (carry_pending) begin
      fill_err_high <= fill_err_high + {15'd0, err_carry};
      fill_ideal_high <= fill_ideal_high + {15'd0, ideal_carry};
      fill_delta_sum[delta_ring] <= delta_base + {{16{delta_add[15]}}, delta_add};
    end
  end

  // Done frame
  always_ff @(posedge clk) begin
    if (rst) begin
      done_running <= 1'b0;
      done_pilot_lock <= 1'b0;
      done_modulation <= '0;
    end else if (in_swap) begin
      done_running <= fill_running;
      done_pilot_lock <= fill_pilot_lock;
      done_modulation <= fill_modulation;
    end
  end

  always_ff @(posedge clk) begin
    if (in_swap) begin
      done_beam <= fill_beam;
      done_sched_index <= fill_sched_index;
      done_dwell_id <= fill_dwell_id;
      done_frame_in_dwell <= fill_frame_in_dwell;
      done_frame_seq <= fill_frame_seq;
      done_symbols <= fill_symbols;
      done_err_sum <= {fill_err_high, fill_err_low};
      done_ideal_sum <= {fill_ideal_high, fill_ideal_low};
      done_delta_sum <= fill_delta_sum;
    end
  end

endmodule
