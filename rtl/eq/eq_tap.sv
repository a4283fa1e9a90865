// One equalizer tap: one complex multiplier for the filter product and the delayed LMS update
module eq_tap #(
  parameter logic signed [23:0] INIT_I = 24'sd0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               filter,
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

  logic signed [23:0] w_i;
  logic signed [23:0] w_q;
  logic signed [23:0] next_w_i;
  logic signed [23:0] next_w_q;
  logic signed [23:0] step_i;
  logic signed [23:0] step_q;
  logic        [4:0]  update_valid;

  // Update valids, one per stage from the operands to the step
  always_ff @(posedge clk) begin
    if (rst || tap_reset) begin
      update_valid <= '0;
    end else begin
      update_valid <= {update_valid[3:0], err_valid};
    end
  end

  // Tap accumulator's next value. The filter's factor is taken from it, so that
  // an update written at an edge is used by the filter operands taken there.
  always_comb begin
    if (rst || tap_reset) begin
      next_w_i = INIT_I;
      next_w_q = '0;
    end else if (update_valid[4] && !freeze) begin
      next_w_i = clip_24(28'(w_i) + 28'(step_i));
      next_w_q = clip_24(28'(w_q) + 28'(step_q));
    end else begin
      next_w_i = w_i;
      next_w_q = w_q;
    end
  end

  // Operands: W >> 8 and the filter's sample at the edge after a strobe, else
  // the error and the update's sample. The error goes in with its parts
  // swapped, j conj(e), so that the complex product is j conj(e conj(X)).
  logic signed [11:0] x_i;
  logic signed [11:0] x_q;
  logic signed [15:0] factor_i;
  logic signed [15:0] factor_q;

  always_ff @(posedge clk) begin
    if (filter) begin
      x_i <= offset ? far_i : near_i;
      x_q <= offset ? far_q : near_q;
      factor_i <= next_w_i[23:8];
      factor_q <= next_w_q[23:8];
    end else begin
      x_i <= old_offset ? old_far_i : old_near_i;
      x_q <= old_offset ? old_far_q : old_near_q;
      factor_i <= 16'(err_q);
      factor_q <= 16'(err_i);
    end
  end

  // Partial products, the factor split into signed high and unsigned low bytes
  logic signed [7:0]  factor_i_high;
  logic signed [7:0]  factor_q_high;
  logic signed [8:0]  factor_i_low;
  logic signed [8:0]  factor_q_low;
  logic signed [19:0] ii_high;
  logic signed [19:0] ii_low;
  logic signed [19:0] qq_high;
  logic signed [19:0] qq_low;
  logic signed [19:0] iq_high;
  logic signed [19:0] iq_low;
  logic signed [19:0] qi_high;
  logic signed [19:0] qi_low;

  assign factor_i_high = factor_i[15:8];
  assign factor_q_high = factor_q[15:8];
  assign factor_i_low = signed'({1'b0, factor_i[7:0]});
  assign factor_q_low = signed'({1'b0, factor_q[7:0]});

  always_ff @(posedge clk) begin
    ii_high <= 20'(x_i) * 20'(factor_i_high);
    ii_low <= 20'(x_i) * 20'(factor_i_low);
    qq_high <= 20'(x_q) * 20'(factor_q_high);
    qq_low <= 20'(x_q) * 20'(factor_q_low);
    iq_high <= 20'(x_q) * 20'(factor_i_high);
    iq_low <= 20'(x_q) * 20'(factor_i_low);
    qi_high <= 20'(x_i) * 20'(factor_q_high);
    qi_low <= 20'(x_i) * 20'(factor_q_low);
  end

  // Complex product, W X for the filter
  always_ff @(posedge clk) begin
    product_i <= (29'(ii_high) <<< 8) + 29'(ii_low) - (29'(qq_high) <<< 8) - 29'(qq_low);
    product_q <= (29'(iq_high) <<< 8) + 29'(iq_low) + (29'(qi_high) <<< 8) + 29'(qi_low);
  end

  // Update clock, open while an update is past its product or the taps are reset
  logic update_clk;
  logic update_enable;

  assign update_enable = (|update_valid[4:2]) | tap_reset;

  clock_gate u_update_gate (
    .clk_in     (clk),
    .enable     (update_enable),
    .force_open (rst),
    .scan_en    (scan_en),
    .clk_out    (update_clk)
  );

  // Correlation e conj(X), crossed back from the complex product
  logic signed [26:0] correlation_i;
  logic signed [26:0] correlation_q;

  always_ff @(posedge update_clk) begin
    correlation_i <= product_q[26:0];
    correlation_q <= product_i[26:0];
  end

  // Step size
  always_ff @(posedge update_clk) begin
    step_i <= clip_24(28'(correlation_i >>> mu_shift));
    step_q <= clip_24(28'(correlation_q >>> mu_shift));
  end

  // Tap accumulator
  always_ff @(posedge update_clk) begin
    w_i <= next_w_i;
    w_q <= next_w_q;
  end

endmodule
