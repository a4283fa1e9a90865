// Release 1.1 equalizer tap RTL (commit fcc64e8), kept unchanged but for its module name as the reference
// One equalizer tap: filter product and delayed LMS update
module eq_tap_reference #(
  parameter logic signed [23:0] INIT_I = 24'sd0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic signed [11:0] near_i,
  input  logic signed [11:0] near_q,
  input  logic signed [11:0] far_i,
  input  logic signed [11:0] far_q,
  input  logic               offset,
  input  logic signed [11:0] old_near_i,
  input  logic signed [11:0] old_near_q,
  input  logic signed [11:0] old_far_i,
  input  logic signed [11:0] old_far_q,
  input  logic               old_offset,
  output logic signed [28:0] product_i,
  output logic signed [28:0] product_q,
  input  logic signed [13:0] err_i,
  input  logic signed [13:0] err_q,
  input  logic               err_valid,
  input  logic        [4:0]  mu_shift,
  input  logic               freeze,
  input  logic               tap_reset
);

  function automatic logic signed [23:0] clip_24(input logic signed [27:0] value);
    if (value > 28'sd8388607) begin
      return 24'sd8388607;
    end
    if (value < -28'sd8388608) begin
      return -24'sd8388608;
    end
    return value[23:0];
  endfunction

  logic signed [11:0] x_i;
  logic signed [11:0] x_q;
  logic signed [11:0] old_i;
  logic signed [11:0] old_q;
  logic signed [23:0] w_i;
  logic signed [23:0] w_q;

  // Tap inputs of the filter and, 12 cycles later, of the update. Both are
  // taken every cycle, and only the capture after a strobe is used.
  always_ff @(posedge clk) begin
    x_i <= offset ? far_i : near_i;
    x_q <= offset ? far_q : near_q;
    old_i <= old_offset ? old_far_i : old_near_i;
    old_q <= old_offset ? old_far_q : old_near_q;
  end

  // Filter partial products, the coefficient split into signed high and unsigned low bytes
  logic signed [7:0]  w_i_high;
  logic signed [7:0]  w_q_high;
  logic signed [8:0]  w_i_low;
  logic signed [8:0]  w_q_low;
  logic signed [19:0] ii_high;
  logic signed [19:0] ii_low;
  logic signed [19:0] qq_high;
  logic signed [19:0] qq_low;
  logic signed [19:0] iq_high;
  logic signed [19:0] iq_low;
  logic signed [19:0] qi_high;
  logic signed [19:0] qi_low;

  assign w_i_high = w_i[23:16];
  assign w_q_high = w_q[23:16];
  assign w_i_low = signed'({1'b0, w_i[15:8]});
  assign w_q_low = signed'({1'b0, w_q[15:8]});

  always_ff @(posedge clk) begin
    ii_high <= 20'(x_i) * 20'(w_i_high);
    ii_low <= 20'(x_i) * 20'(w_i_low);
    qq_high <= 20'(x_q) * 20'(w_q_high);
    qq_low <= 20'(x_q) * 20'(w_q_low);
    iq_high <= 20'(x_q) * 20'(w_i_high);
    iq_low <= 20'(x_q) * 20'(w_i_low);
    qi_high <= 20'(x_i) * 20'(w_q_high);
    qi_low <= 20'(x_i) * 20'(w_q_low);
  end

  // Complex product W X
  always_ff @(posedge clk) begin
    product_i <= (29'(ii_high) <<< 8) + 29'(ii_low) - (29'(qq_high) <<< 8) - 29'(qq_low);
    product_q <= (29'(iq_high) <<< 8) + 29'(iq_low) + (29'(qi_high) <<< 8) + 29'(qi_low);
  end

  // Error tree, second level
  logic signed [13:0] tap_err_i;
  logic signed [13:0] tap_err_q;
  logic        [3:0]  update_valid;

  always_ff @(posedge clk) begin
    tap_err_i <= err_i;
    tap_err_q <= err_q;
    if (rst || tap_reset) begin
      update_valid <= '0;
    end else begin
      update_valid <= {update_valid[2:0], err_valid};
    end
  end

  // Update clock, open while an update is in flight or the taps are reset
  logic update_clk;
  logic update_enable;

  assign update_enable = (|update_valid) | tap_reset;

  clock_gate u_update_gate (
    .clk_in     (clk),
    .enable     (update_enable),
    .force_open (rst),
    .scan_en    (scan_en),
    .clk_out    (update_clk)
  );

  // Update partial products, e conj(X) with X split into signed high and unsigned low bits
  logic signed [5:0]  old_i_high;
  logic signed [5:0]  old_q_high;
  logic signed [6:0]  old_i_low;
  logic signed [6:0]  old_q_low;
  logic signed [19:0] ei_xi_high;
  logic signed [19:0] ei_xi_low;
  logic signed [19:0] eq_xq_high;
  logic signed [19:0] eq_xq_low;
  logic signed [19:0] eq_xi_high;
  logic signed [19:0] eq_xi_low;
  logic signed [19:0] ei_xq_high;
  logic signed [19:0] ei_xq_low;

  assign old_i_high = old_i[11:6];
  assign old_q_high = old_q[11:6];
  assign old_i_low = signed'({1'b0, old_i[5:0]});
  assign old_q_low = signed'({1'b0, old_q[5:0]});

  always_ff @(posedge update_clk) begin
    ei_xi_high <= 20'(tap_err_i) * 20'(old_i_high);
    ei_xi_low <= 20'(tap_err_i) * 20'(old_i_low);
    eq_xq_high <= 20'(tap_err_q) * 20'(old_q_high);
    eq_xq_low <= 20'(tap_err_q) * 20'(old_q_low);
    eq_xi_high <= 20'(tap_err_q) * 20'(old_i_high);
    eq_xi_low <= 20'(tap_err_q) * 20'(old_i_low);
    ei_xq_high <= 20'(tap_err_i) * 20'(old_q_high);
    ei_xq_low <= 20'(tap_err_i) * 20'(old_q_low);
  end

  // Correlation sums
  logic signed [26:0] correlation_i;
  logic signed [26:0] correlation_q;

  always_ff @(posedge update_clk) begin
    correlation_i <= (27'(ei_xi_high) <<< 6) + 27'(ei_xi_low) + (27'(eq_xq_high) <<< 6) + 27'(eq_xq_low);
    correlation_q <= (27'(eq_xi_high) <<< 6) + 27'(eq_xi_low) - (27'(ei_xq_high) <<< 6) - 27'(ei_xq_low);
  end

  // Step size
  logic signed [23:0] step_i;
  logic signed [23:0] step_q;

  always_ff @(posedge update_clk) begin
    step_i <= clip_24(28'(correlation_i >>> mu_shift));
    step_q <= clip_24(28'(correlation_q >>> mu_shift));
  end

  // Tap accumulator
  always_ff @(posedge update_clk) begin
    if (rst || tap_reset) begin
      w_i <= INIT_I;
      w_q <= '0;
    end else if (update_valid[3] && !freeze) begin
      w_i <= clip_24(28'(w_i) + 28'(step_i));
      w_q <= clip_24(28'(w_q) + 28'(step_q));
    end
  end

endmodule
