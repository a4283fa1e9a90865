// Release 1.1 equalizer RTL (commit fcc64e8), kept unchanged but for its module names as the reference for the shared-multiplier equalizer
// T/2-spaced complex equalizer. Each tap slice holds its own filter and
// update multipliers. The error is constant-modulus until pilot lock and
// decision-directed after it: the carrier unit's error vector z - d against
// the decided or known point, turned back by the derotation of the symbol.
// The update reaches the taps exactly sixteen symbols after the output it
// was computed from, so the stage count below is fixed. The taps share one
// sample line, long enough to serve the update inputs.
module eq_reference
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
  localparam int BRANCHES = (EQ_TAPS + 1) / 2;

  // The update of a symbol reads its tap inputs again 28 cycles after the filter did
  localparam int UPDATE_LAG = 28;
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

  // Sample line and strobe. Only the filter's part of the line is reset,
  // because every sample that reaches the rest has passed through it.
  logic signed [11:0] line_i [LINE];
  logic signed [11:0] line_q [LINE];
  logic               strobe;
  logic               offset;
  logic [UPDATE_LAG - 1:0] offset_delay;
  sym_tag_t           tag_in;

  // The filter's part of the line is reset; the older part, which only the
  // delayed update reads, is not.
  always_ff @(posedge clk) begin
    for (int j = EQ_TAPS + 1; j < LINE; j++) begin
      line_i[j] <= line_i[j - 1];
      line_q[j] <= line_q[j - 1];
    end
    offset_delay <= {offset_delay[UPDATE_LAG - 2:0], offset};
    if (rst) begin
      for (int j = 0; j <= EQ_TAPS; j++) begin
        line_i[j] <= '0;
        line_q[j] <= '0;
      end
      strobe <= 1'b0;
    end else begin
      line_i[0] <= x_i;
      line_q[0] <= x_q;
      for (int j = 1; j <= EQ_TAPS; j++) begin
        line_i[j] <= line_i[j - 1];
        line_q[j] <= line_q[j - 1];
      end
      strobe <= sym_strobe;
    end
  end

  always_ff @(posedge clk) begin
    if (sym_strobe) begin
      offset <= sym_offset;
      tag_in <= sym_tag;
    end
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

  // Tag, held one symbol per two cycles. y_tag changes a cycle ahead of
  // y_valid, which no user of it minds because they all sample it on y_valid.
  sym_tag_t tag_sum;
  sym_tag_t tag_square;

  always_ff @(posedge clk) begin
    if (valid[0]) begin
      tag_sum <= tag_in;
    end
    if (valid[2]) begin
      tag_square <= tag_sum;
    end
    if (valid[4]) begin
      y_tag <= tag_square;
    end
  end

  // Error tree, first level
  logic signed [13:0] err_i;
  logic signed [13:0] err_q;
  logic               err_valid;
  logic signed [13:0] branch_err_i [BRANCHES];
  logic signed [13:0] branch_err_q [BRANCHES];
  logic               branch_valid [BRANCHES];

  always_ff @(posedge clk) begin
    for (int b = 0; b < BRANCHES; b++) begin
      branch_err_i[b] <= err_i;
      branch_err_q[b] <= err_q;
      if (rst || cfg.eq_reset) begin
        branch_valid[b] <= 1'b0;
      end else begin
        branch_valid[b] <= err_valid;
      end
    end
  end

  // Tap slices
  logic signed [28:0] product_i [EQ_TAPS];
  logic signed [28:0] product_q [EQ_TAPS];

  for (genvar t = 0; t < EQ_TAPS; t++) begin : g_tap
    eq_tap_reference #(
      .INIT_I (t == CENTRE ? 24'sd2097152 : 24'sd0)
    ) u_tap (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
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
      .err_i     (branch_err_i[t / 2]),
      .err_q     (branch_err_q[t / 2]),
      .err_valid (branch_valid[t / 2]),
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

  // Symbol power, squares split into signed high and unsigned low halves
  logic signed [20:0] square_i_high;
  logic signed [20:0] square_i_low;
  logic signed [20:0] square_q_high;
  logic signed [20:0] square_q_low;
  logic signed [13:0] square_y_i;
  logic signed [13:0] square_y_q;
  logic        [27:0] power_sum;

  always_ff @(posedge clk) begin
    square_i_high <= 21'(sum_i) * 21'($signed(sum_i[13:7]));
    square_i_low <= 21'(sum_i) * 21'(signed'({1'b0, sum_i[6:0]}));
    square_q_high <= 21'(sum_q) * 21'($signed(sum_q[13:7]));
    square_q_low <= 21'(sum_q) * 21'(signed'({1'b0, sum_q[6:0]}));
    square_y_i <= sum_i;
    square_y_q <= sum_q;
  end

  assign power_sum = 28'((29'(square_i_high) <<< 7) + 29'(square_i_low) + (29'(square_q_high) <<< 7) + 29'(square_q_low));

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
  logic [15:0] cma_hold;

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

  // y times y_pow
  logic signed [13:0] hold_y_i;
  logic signed [13:0] hold_y_q;
  logic signed [8:0]  pow_high;
  logic signed [8:0]  pow_low;
  logic signed [21:0] yp_i_high;
  logic signed [21:0] yp_i_low;
  logic signed [21:0] yp_q_high;
  logic signed [21:0] yp_q_low;
  logic signed [29:0] yp_i;
  logic signed [29:0] yp_q;

  assign pow_high = signed'({1'b0, y_pow[15:8]});
  assign pow_low = signed'({1'b0, y_pow[7:0]});

  always_ff @(posedge clk) begin
    if (y_valid) begin
      hold_y_i <= y_i;
      hold_y_q <= y_q;
      cma_hold <= cma_pow;
    end
    yp_i_high <= 22'($signed(y_i)) * 22'(pow_high);
    yp_i_low <= 22'($signed(y_i)) * 22'(pow_low);
    yp_q_high <= 22'($signed(y_q)) * 22'(pow_high);
    yp_q_low <= 22'($signed(y_q)) * 22'(pow_low);
    yp_i <= (30'(yp_i_high) <<< 8) + 30'(yp_i_low);
    yp_q <= (30'(yp_q_high) <<< 8) + 30'(yp_q_low);
  end

  // y times CMA_POWER
  logic signed [8:0]  reference_high;
  logic signed [8:0]  reference_low;
  logic signed [21:0] yr_i_high;
  logic signed [21:0] yr_i_low;
  logic signed [21:0] yr_q_high;
  logic signed [21:0] yr_q_low;

  assign reference_high = signed'({1'b0, cma_hold[15:8]});
  assign reference_low = signed'({1'b0, cma_hold[7:0]});

  always_ff @(posedge clk) begin
    yr_i_high <= 22'(hold_y_i) * 22'(reference_high);
    yr_i_low <= 22'(hold_y_i) * 22'(reference_low);
    yr_q_high <= 22'(hold_y_q) * 22'(reference_high);
    yr_q_low <= 22'(hold_y_q) * 22'(reference_low);
  end

  // Constant-modulus error y (CMA_POWER - y_pow) >> 12, then slots on every
  // second cycle until the decision error of the same symbol is ready
  logic signed [31:0] gain_i;
  logic signed [31:0] gain_q;
  logic signed [13:0] cma_i [9];
  logic signed [13:0] cma_q [9];

  assign gain_i = (32'(yr_i_high) <<< 8) + 32'(yr_i_low) - 32'(yp_i);
  assign gain_q = (32'(yr_q_high) <<< 8) + 32'(yr_q_low) - 32'(yp_q);

  always_ff @(posedge clk) begin
    if (valid[8]) begin
      cma_i[0] <= clip_14(22'(gain_i >>> 12));
      cma_q[0] <= clip_14(22'(gain_q >>> 12));
    end
    for (int j = 1; j < 9; j++) begin
      if (valid[8 + 2 * j]) begin
        cma_i[j] <= cma_i[j - 1];
        cma_q[j] <= cma_q[j - 1];
      end
    end
  end

  // Carrier error vector, registered beside the taps
  logic signed [14:0] take_i;
  logic signed [14:0] take_q;
  logic signed [11:0] take_cos;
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
    if (miss_valid) begin
      take_i <= miss_i;
      take_q <= miss_q;
      take_cos <= miss_cos;
      take_sin <= miss_sin;
      take_update <= miss_update;
      take_decided <= miss_decided;
    end
  end

  // Decision error (d - z) turned back by the derotation, products with the
  // sine and cosine split into signed high and unsigned low bits
  logic signed [5:0]  cos_high;
  logic signed [6:0]  cos_low;
  logic signed [5:0]  sin_high;
  logic signed [6:0]  sin_low;
  logic signed [21:0] mic_high;
  logic signed [21:0] mic_low;
  logic signed [21:0] mqs_high;
  logic signed [21:0] mqs_low;
  logic signed [21:0] mqc_high;
  logic signed [21:0] mqc_low;
  logic signed [21:0] mis_high;
  logic signed [21:0] mis_low;
  logic               turn_valid;

  assign cos_high = take_cos[11:6];
  assign cos_low = signed'({1'b0, take_cos[5:0]});
  assign sin_high = take_sin[11:6];
  assign sin_low = signed'({1'b0, take_sin[5:0]});

  always_ff @(posedge clk) begin
    mic_high <= 22'(take_i) * 22'(cos_high);
    mic_low <= 22'(take_i) * 22'(cos_low);
    mqs_high <= 22'(take_q) * 22'(sin_high);
    mqs_low <= 22'(take_q) * 22'(sin_low);
    mqc_high <= 22'(take_q) * 22'(cos_high);
    mqc_low <= 22'(take_q) * 22'(cos_low);
    mis_high <= 22'(take_i) * 22'(sin_high);
    mis_low <= 22'(take_i) * 22'(sin_low);
    if (rst) begin
      turn_valid <= 1'b0;
    end else begin
      turn_valid <= take_valid;
    end
  end

  // Error to the taps. It is dropped for symbols that do not update and
  // while the taps are frozen, and a tap reset drops every error still on
  // its way to the taps.
  logic signed [28:0] turned_i;
  logic signed [28:0] turned_q;

  assign turned_i = (29'(mqs_high) <<< 6) + 29'(mqs_low) - (29'(mic_high) <<< 6) - 29'(mic_low);
  assign turned_q = -(29'(mqc_high) <<< 6) - 29'(mqc_low) - (29'(mis_high) <<< 6) - 29'(mis_low);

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
