// T/2-spaced complex equalizer. Each tap slice has one complex multiplier,
// which forms the filter product in one cycle of the symbol and the update
// product in the other. The error is constant-modulus until pilot lock and
// decision-directed after it: the carrier unit's error vector z - d against
// the decided or known point, turned back by the derotation of the symbol.
// The update reaches the taps exactly sixteen symbols after the output it
// was computed from, and its operands must fall on the edges between the
// filter's, so the stage count below is fixed. The taps share one sample
// line, long enough to serve the update inputs.
module eq
  import sifaka_pkg::*;
#(
  parameter int EQ_TAPS = 6
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [11:0] x_i,
  input  logic [11:0] x_q,
  input  logic        sym_strobe,
  input  logic        sym_offset,
  input  sym_tag_t    sym_tag,
  input  cfg_t        cfg,
  input  logic        miss_valid,
  input  logic        miss_update,
  input  logic        miss_decided,
  input  logic signed [14:0] miss_i,
  input  logic signed [14:0] miss_q,
  input  logic signed [11:0] miss_cos,
  input  logic signed [11:0] miss_sin,
  output logic        y_valid,
  output logic [13:0] y_i,
  output logic [13:0] y_q,
  output logic [15:0] y_pow,
  output sym_tag_t    y_tag
);

  localparam int CENTRE = EQ_TAPS / 2 - 1;

  // The update of a symbol reads its tap inputs again 27 cycles after the filter did
  localparam int UPDATE_LAG = 27;
  localparam int LINE = EQ_TAPS + UPDATE_LAG + 1;

  function automatic logic signed [13:0] clip_14(input logic signed [21:0] value);
    if (value > 22'sd8191) begin
      return 14'sd8191;
    end
    if (value < -22'sd8192) begin
      return -14'sd8192;
    end
    return value[13:0];
  endfunction

  // Sample line and strobe. The line has no reset of its own. It shifts
  // through the core reset, which lasts at least 16 edges while the
  // acquisition unit's sample chain gives zeros, so the filter's elements 0
  // to EQ_TAPS are zero when the reset ends. The older elements can keep
  // samples from before the reset (X after power-up) for up to EQ_TAPS + 28
  // edges, which only the update operands of cycles without an update read.
  logic signed [11:0] line_i [LINE];
  logic signed [11:0] line_q [LINE];
  logic               strobe;
  logic               offset;
  logic [UPDATE_LAG - 1:0] offset_delay;

  always_ff @(posedge clk) begin
    line_i[0] <= x_i;
    line_q[0] <= x_q;
    for (int j = 1; j < LINE; j++) begin
      line_i[j] <= line_i[j - 1];
      line_q[j] <= line_q[j - 1];
    end
    offset_delay <= {offset_delay[UPDATE_LAG - 2:0], offset};
    if (rst) begin
      strobe <= 1'b0;
    end else begin
      strobe <= sym_strobe;
    end
  end

  always_ff @(posedge clk) begin
    offset <= sym_offset;
  end

  // Stage valids, index = cycles after the tap inputs are captured
  logic [24:0] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[23:0], strobe};
    end
  end

  // Tag line. It steps every cycle, so y_tag is the tag taken with the strobe
  // and changes together with y_valid, whatever the strobe spacing.
  sym_tag_t tag_line [7];

  always_ff @(posedge clk) begin
    tag_line[0] <= sym_tag;
    for (int j = 1; j < 7; j++) begin
      tag_line[j] <= tag_line[j - 1];
    end
    y_tag <= tag_line[6];
  end

  // Error to the taps
  logic signed [13:0] err_i;
  logic signed [13:0] err_q;
  logic               err_valid;

  // Tap slices
  logic signed [28:0] product_i [EQ_TAPS];
  logic signed [28:0] product_q [EQ_TAPS];

  for (genvar t = 0; t < EQ_TAPS; t++) begin : g_tap
    eq_tap #(
      .INIT_I (t == CENTRE ? 24'sd2097152 : 24'sd0)
    ) u_tap (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .filter    (strobe),
      .near_i    (line_i[t]),
      .near_q    (line_q[t]),
      .far_i     (line_i[t + 1]),
      .far_q     (line_q[t + 1]),
      .offset    (offset),
      .old_near_i (line_i[t + UPDATE_LAG]),
      .old_near_q (line_q[t + UPDATE_LAG]),
      .old_far_i  (line_i[t + UPDATE_LAG + 1]),
      .old_far_q  (line_q[t + UPDATE_LAG + 1]),
      .old_offset (offset_delay[UPDATE_LAG - 1]),
      .product_i (product_i[t]),
      .product_q (product_q[t]),
      .err_i     (err_i),
      .err_q     (err_q),
      .err_valid (err_valid),
      .mu_shift  (cfg.eq_mu_shift),
      .freeze    (cfg.eq_freeze),
      .tap_reset (cfg.eq_reset)
    );
  end

  // Sum over the taps
  logic signed [31:0] product_sum_i;
  logic signed [31:0] product_sum_q;
  logic signed [31:0] total_i;
  logic signed [31:0] total_q;

  always_comb begin
    product_sum_i = '0;
    product_sum_q = '0;
    for (int t = 0; t < EQ_TAPS; t++) begin
      product_sum_i = product_sum_i + 32'(product_i[t]);
      product_sum_q = product_sum_q + 32'(product_q[t]);
    end
  end

  always_ff @(posedge clk) begin
    total_i <= product_sum_i;
    total_q <= product_sum_q;
  end

  logic signed [13:0] sum_i;
  logic signed [13:0] sum_q;

  always_ff @(posedge clk) begin
    sum_i <= clip_14(22'(total_i >>> 11));
    sum_q <= clip_14(22'(total_q >>> 11));
  end

  // Symbol power
  logic        [26:0] square_i;
  logic        [26:0] square_q;
  logic signed [13:0] square_y_i;
  logic signed [13:0] square_y_q;
  logic        [27:0] power_sum;

  always_ff @(posedge clk) begin
    square_i <= 27'(28'(sum_i) * 28'(sum_i));
    square_q <= 27'(28'(sum_q) * 28'(sum_q));
    square_y_i <= sum_i;
    square_y_q <= sum_q;
  end

  assign power_sum = 28'(square_i) + 28'(square_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      y_valid <= 1'b0;
    end else begin
      y_valid <= valid[5];
    end
    y_i <= square_y_i;
    y_q <= square_y_q;
    // y_pow cannot exceed 32768 (both components at -8192), so the clip at 65535 is left out.
    y_pow <= power_sum[27:12];
  end

  // Constant-modulus power of the symbol's modulation
  logic [15:0] cma_pow;

  ring_geometry u_cma (
    .modulation   (y_tag.modulation),
    .ring         (3'd0),
    .nrings       (),
    .points       (),
    .base         (),
    .ideal_pow    (),
    .ideal_radius (),
    .ideal_phase  (),
    .recip        (),
    .cma_pow      (cma_pow)
  );

  // Operands of the rotation and of the constant-modulus product, which
  // share one set of multipliers. In the cycle of y_valid the registers take
  // y and the gain g = CMA_POWER - y_pow, in the cycle of miss_valid the
  // carrier's error vector and its table entries. miss_valid follows each
  // y_valid by 17 cycles and strobes are two cycles apart, so the two valids
  // are never high together.
  logic signed [14:0] take_i;
  logic signed [14:0] take_q;
  logic signed [17:0] take_factor;
  logic signed [11:0] take_sin;
  logic               take_valid;
  logic               take_update;
  logic               take_decided;

  always_ff @(posedge clk) begin
    if (rst) begin
      take_valid <= 1'b0;
    end else begin
      take_valid <= miss_valid;
    end
    if (y_valid) begin
      take_i <= 15'($signed(y_i));
      take_q <= 15'($signed(y_q));
      take_factor <= 18'(cma_pow) - 18'(y_pow);
    end else begin
      take_i <= miss_i;
      take_q <= miss_q;
      take_factor <= 18'(miss_cos);
    end
    take_sin <= miss_sin;
    if (miss_valid) begin
      take_update <= miss_update;
      take_decided <= miss_decided;
    end
  end

  // Rotation of the decision error (d - z) and the product y g. The factor,
  // gain or cosine, is split into a signed high and an unsigned low byte,
  // the sine into signed high and unsigned low bits at bit 6.
  logic signed [9:0]  factor_high;
  logic signed [8:0]  factor_low;
  logic signed [5:0]  sin_high;
  logic signed [6:0]  sin_low;
  logic signed [24:0] mic_high;
  logic signed [22:0] mic_low;
  logic signed [20:0] mqs_high;
  logic signed [20:0] mqs_low;
  logic signed [24:0] mqc_high;
  logic signed [22:0] mqc_low;
  logic signed [20:0] mis_high;
  logic signed [20:0] mis_low;
  logic               turn_valid;

  assign factor_high = take_factor[17:8];
  assign factor_low = signed'({1'b0, take_factor[7:0]});
  assign sin_high = take_sin[11:6];
  assign sin_low = signed'({1'b0, take_sin[5:0]});

  always_ff @(posedge clk) begin
    mic_high <= 25'(take_i) * 25'(factor_high);
    mic_low <= 23'(take_i) * 23'(factor_low);
    mqs_high <= 21'(take_q) * 21'(sin_high);
    mqs_low <= 21'(take_q) * 21'(sin_low);
    mqc_high <= 25'(take_q) * 25'(factor_high);
    mqc_low <= 23'(take_q) * 23'(factor_low);
    mis_high <= 21'(take_i) * 21'(sin_high);
    mis_low <= 21'(take_i) * 21'(sin_low);
    if (rst) begin
      turn_valid <= 1'b0;
    end else begin
      turn_valid <= take_valid;
    end
  end

  // Constant-modulus error y g >> 12, then slots that move on every second
  // edge until the decision error of the same symbol is ready. The slots
  // share a clock gated by the stage valids 8, 10, ... 24 in place of an
  // enable on each bit, so the gate opens only at a symbol's even edges 10
  // to 26. Lock, eq_freeze and eq_reset must never close it, or a symbol
  // would meet another symbol's error at edge 27.
  logic signed [31:0] cma_product_i;
  logic signed [31:0] cma_product_q;
  logic signed [13:0] cma_i [9];
  logic signed [13:0] cma_q [9];
  logic               slot_enable;
  logic               slot_clk;

  assign cma_product_i = (32'(mic_high) <<< 8) + 32'(mic_low);
  assign cma_product_q = (32'(mqc_high) <<< 8) + 32'(mqc_low);

  always_comb begin
    slot_enable = 1'b0;
    for (int j = 0; j < 9; j++) begin
      slot_enable = slot_enable | valid[8 + 2 * j];
    end
  end

  clock_gate u_slot_gate (
    .clk_in     (clk),
    .enable     (slot_enable),
    .force_open (rst),
    .scan_en    (scan_en),
    .clk_out    (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    cma_i[0] <= clip_14(22'(cma_product_i >>> 12));
    cma_q[0] <= clip_14(22'(cma_product_q >>> 12));
    for (int j = 1; j < 9; j++) begin
      cma_i[j] <= cma_i[j - 1];
      cma_q[j] <= cma_q[j - 1];
    end
  end

  // Error to the taps' operands, one register for all of them. It is dropped
  // for symbols that do not update and while the taps are frozen, and a tap
  // reset drops every error still on its way to the taps.
  logic signed [28:0] turned_i;
  logic signed [28:0] turned_q;

  assign turned_i = (29'(mqs_high) <<< 6) + 29'(mqs_low) - (29'(mic_high) <<< 8) - 29'(mic_low);
  assign turned_q = -(29'(mqc_high) <<< 8) - 29'(mqc_low) - (29'(mis_high) <<< 6) - 29'(mis_low);

  always_ff @(posedge clk) begin
    if (take_decided) begin
      err_i <= clip_14(22'(turned_i >>> 11));
      err_q <= clip_14(22'(turned_q >>> 11));
    end else begin
      err_i <= cma_i[8];
      err_q <= cma_q[8];
    end
    if (rst || cfg.eq_reset) begin
      err_valid <= 1'b0;
    end else begin
      err_valid <= turn_valid && take_update && !cfg.eq_freeze;
    end
  end

endmodule
