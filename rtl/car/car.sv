// Carrier recovery. Each equalized symbol is derotated by the oscillator,
// its angle taken by a CORDIC, and its ring and sector decided against the
// active references. The phase error of known symbols, or of data symbols
// once pilots lock, drives a PI loop filter and the oscillator. The loop is
// exactly 16 cycles long, so symbol k is derotated with the phase after
// symbol k - 8. The error vector z - d against the ideal or known point goes
// to the equalizer on stage 16 with the sine and cosine that derotated the
// symbol. Stage numbers below count cycles from the input register, which
// the derotator's multipliers share with it.
module car
  import sifaka_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        y_valid,
  input  logic [13:0] y_i,
  input  logic [13:0] y_q,
  input  logic [15:0] y_pow,
  input  sym_tag_t    y_tag,
  input  cfg_t        cfg,
  input  logic        ref_load_valid,
  input  ring_ref_t   ref_load,
  output logic        miss_valid,
  output logic        miss_update,
  output logic        miss_decided,
  output logic signed [14:0] miss_i,
  output logic signed [14:0] miss_q,
  output logic signed [11:0] miss_cos,
  output logic signed [11:0] miss_sin,
  output logic        pilot_lock,
  output logic        s_valid,
  output sym_tag_t    s_tag,
  output logic [7:0]  s_point,
  output logic [2:0]  s_ring,
  output logic [15:0] s_y_pow,
  output logic [15:0] s_delta,
  output logic [29:0] s_err_pow,
  output logic [15:0] s_ideal_pow,
  output logic        s_pilot_lock
);

  function automatic logic signed [13:0] clip_14(input logic signed [16:0] value);
    if (value > 17'sd8191) begin
      return 14'sd8191;
    end
    if (value < -17'sd8192) begin
      return -14'sd8192;
    end
    return value[13:0];
  endfunction

  // Symbols arrive every other cycle, so a value that must survive several
  // stages moves through a register every second stage (a slot). Slot j of a
  // chain loads on the stage that its comment names.
  typedef struct packed {
    logic [5:0]  points;
    logic [14:0] recip;
    logic [7:0]  base;
    logic [11:0] radius;
    logic [15:0] ideal_phase;
  } ring_constants_t;

  typedef struct packed {
    logic [2:0]  ring;
    logic [15:0] ideal_pow;
  } decision_t;

  // Stage 0, input register
  logic               in_valid;
  logic [15:0]        in_pow;
  sym_tag_t           in_tag;
  logic [17:1]        valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      valid <= '0;
    end else begin
      in_valid <= y_valid;
      valid <= {valid[16:1], in_valid};
    end
    if (y_valid) begin
      in_pow <= y_pow;
      in_tag <= y_tag;
    end
  end

  // Stage 1, ring decision
  logic [2:0]  slice_ring;
  logic [2:0]  slice_modulation;
  logic [15:0] slice_ideal_pow;
  logic [15:0] slice_phase;

  ring_slicer u_slicer (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .symbol_valid      (y_valid),
    .symbol_tag        (y_tag),
    .power             (in_pow),
    .ref_load_valid    (ref_load_valid),
    .ref_load          (ref_load),
    .ring              (slice_ring),
    .modulation        (slice_modulation),
    .ideal_pow         (slice_ideal_pow),
    .phase             (slice_phase)
  );

  // Stages 0 to 2, derotation by the oscillator. The products are taken
  // straight from the equalizer's output register, and the sum is clipped
  // a cycle later.
  logic signed [11:0] nco_cos;
  logic signed [11:0] nco_sin;
  logic signed [5:0]  cos_high;
  logic signed [6:0]  cos_low;
  logic signed [5:0]  sin_high;
  logic signed [6:0]  sin_low;
  logic signed [19:0] ic_high;
  logic signed [19:0] ic_low;
  logic signed [19:0] qs_high;
  logic signed [19:0] qs_low;
  logic signed [19:0] qc_high;
  logic signed [19:0] qc_low;
  logic signed [19:0] is_high;
  logic signed [19:0] is_low;
  logic signed [26:0] rotated_i;
  logic signed [26:0] rotated_q;
  logic signed [15:0] scaled_i;
  logic signed [15:0] scaled_q;
  logic signed [13:0] z_i;
  logic signed [13:0] z_q;

  assign cos_high = nco_cos[11:6];
  assign cos_low = signed'({1'b0, nco_cos[5:0]});
  assign sin_high = nco_sin[11:6];
  assign sin_low = signed'({1'b0, nco_sin[5:0]});

  always_ff @(posedge clk) begin
    ic_high <= 20'($signed(y_i)) * 20'(cos_high);
    ic_low <= 20'($signed(y_i)) * 20'(cos_low);
    qs_high <= 20'($signed(y_q)) * 20'(sin_high);
    qs_low <= 20'($signed(y_q)) * 20'(sin_low);
    qc_high <= 20'($signed(y_q)) * 20'(cos_high);
    qc_low <= 20'($signed(y_q)) * 20'(cos_low);
    is_high <= 20'($signed(y_i)) * 20'(sin_high);
    is_low <= 20'($signed(y_i)) * 20'(sin_low);
  end

  assign rotated_i = (27'(ic_high) <<< 6) + 27'(ic_low) + (27'(qs_high) <<< 6) + 27'(qs_low);
  assign rotated_q = (27'(qc_high) <<< 6) + 27'(qc_low) - (27'(is_high) <<< 6) - 27'(is_low);

  always_ff @(posedge clk) begin
    scaled_i <= 16'(rotated_i >>> 11);
    scaled_q <= 16'(rotated_q >>> 11);
    z_i <= clip_14(17'(scaled_i));
    z_q <= clip_14(17'(scaled_q));
  end

  // Stage 2, constants of the decided ring
  logic [8:0]      rom_points;
  logic [7:0]      rom_base;
  logic [15:0]     rom_radius;
  logic [15:0]     rom_phase;
  logic [15:0]     rom_recip;
  ring_constants_t constants [1:7];
  logic [15:0]     reference_phase;

  ring_geometry u_geometry (
    .modulation   (slice_modulation),
    .ring         (slice_ring),
    .nrings       (),
    .points       (rom_points),
    .base         (rom_base),
    .ideal_pow    (),
    .ideal_radius (rom_radius),
    .ideal_phase  (rom_phase),
    .recip        (rom_recip),
    .cma_pow      ()
  );

  // Slots on stages 2, 4, 6, 8, 10, 12 and 14
  always_ff @(posedge clk) begin
    if (valid[1]) begin
      constants[1] <= '{
        points: rom_points[5:0],
        recip: rom_recip[14:0],
        base: rom_base,
        radius: rom_radius[11:0],
        ideal_phase: rom_phase
      };
      reference_phase <= slice_phase;
    end
    for (int j = 2; j <= 7; j++) begin
      if (valid[2 * j - 1]) begin
        constants[j] <= constants[j - 1];
      end
    end
  end

  // Stage 3, 32768 - phi_r M_r for the sector decision. Slots on 3, 5, 7 and 9.
  logic signed [23:0] sector_offset [1:4];

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      sector_offset[1] <= 24'sd32768 - 24'(reference_phase) * 24'(constants[1].points);
    end
    for (int j = 2; j <= 4; j++) begin
      if (valid[2 * j]) begin
        sector_offset[j] <= sector_offset[j - 1];
      end
    end
  end

  // Stages 3 to 9, angle
  logic [15:0] theta;

  cordic_vector u_cordic (
    .clk   (clk),
    .z_i   (z_i),
    .z_q   (z_q),
    .theta (theta)
  );

  // Stage 10, sector and known-symbol error. With v = theta M_r - phi_r M_r +
  // 32768, the sector is v >> 16 taken modulo M_r and rho is v - 32768 in
  // 16 bits, which the modulo 65536 of the definition leaves unchanged.
  logic signed [23:0] sector_value;
  logic signed [7:0]  sector_high;
  logic signed [15:0] rho;
  logic signed [15:0] known_error;
  logic [15:0]        theta_slot [1:2];
  sym_tag_t           tag_slot [1:8];

  assign sector_value = 24'(theta) * 24'(constants[4].points) + sector_offset[4];

  always_ff @(posedge clk) begin
    sector_high <= sector_value[23:16];
    rho <= {~sector_value[15], sector_value[14:0]};
    if (valid[9]) begin
      known_error <= theta - 16'd8192 - {tag_slot[4].ref_quadrant, 14'd0};
    end
  end

  // Theta slots on stages 10 and 12
  always_ff @(posedge clk) begin
    if (valid[9]) begin
      theta_slot[1] <= theta;
    end
    if (valid[11]) begin
      theta_slot[2] <= theta_slot[1];
    end
  end

  // Stage 11, point index and rho RECIP_r in two halves
  logic signed [7:0]  points_signed;
  logic signed [7:0]  wrapped;
  logic [5:0]         sector;
  logic [7:0]         point;
  logic signed [23:0] rho_recip_high;
  logic signed [24:0] rho_recip_low;

  assign points_signed = signed'({2'b00, constants[5].points});
  assign wrapped = sector_high < 8'sd0 ? sector_high + points_signed : (sector_high >= points_signed ? sector_high - points_signed : sector_high);

  always_ff @(posedge clk) begin
    sector <= wrapped[5:0];
    point <= constants[5].base + 8'(wrapped);
    rho_recip_high <= 24'(rho) * 24'(signed'({1'b0, constants[5].recip[14:8]}));
    rho_recip_low <= 25'(rho) * 25'(signed'({1'b0, constants[5].recip[7:0]}));
  end

  // Stage 12, phase error and the ideal point's angle. The pilot lock that
  // applies to a symbol follows the lock detector only at data symbols.
  logic signed [30:0] rho_recip;
  logic signed [15:0] dd_error;
  logic signed [15:0] phase_error;
  logic [15:0]        alpha;
  logic               symbol_lock;

  assign rho_recip = (31'(rho_recip_high) <<< 8) + 31'(rho_recip_low);
  assign dd_error = 16'(rho_recip >>> 16);

  always_ff @(posedge clk) begin
    if (tag_slot[5].known) begin
      phase_error <= known_error;
    end else if (tag_slot[5].kind == KIND_DATA && cfg.dd_enable && pilot_lock) begin
      phase_error <= dd_error;
    end else begin
      phase_error <= '0;
    end
    alpha <= constants[5].ideal_phase + 16'(sector) * 16'(constants[5].recip);
  end

  // Header and pilot symbols keep the lock of the last data symbol, so the
  // register holds it between data symbols and clears on an unlocked symbol.
  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_lock <= 1'b0;
    end else if (valid[11]) begin
      if (!tag_slot[5].locked) begin
        symbol_lock <= 1'b0;
      end else if (tag_slot[5].kind == KIND_DATA) begin
        symbol_lock <= pilot_lock;
      end
    end
  end

  // Stages 13 and 14, loop filter and oscillator phase
  logic [9:0]  nco_angle;
  logic        nco_step;

  loop_filter u_loop_filter (
    .clk         (clk),
    .rst         (rst),
    .error_valid (valid[12]),
    .error       (phase_error),
    .ki_shift    (cfg.ki_shift),
    .kp_shift    (cfg.kp_shift),
    .angle_load  (nco_step),
    .angle       (nco_angle)
  );

  // Stage 13, pilot lock. Only known symbols count towards it, and their
  // phase error is the known-symbol error, so its magnitude is taken a cycle
  // early to keep the sum and the judgement in one cycle.
  logic [16:0] known_magnitude;

  always_ff @(posedge clk) begin
    known_magnitude <= known_error[15] ? 17'd0 - 17'(known_error) : 17'(known_error);
  end

  lock_detector u_lock (
    .clk          (clk),
    .rst          (rst),
    .symbol_valid (valid[12]),
    .locked       (tag_slot[6].locked),
    .known        (tag_slot[6].known),
    .block_start  (tag_slot[6].block_start),
    .magnitude    (known_magnitude),
    .threshold    (cfg.lock_threshold),
    .lock         (pilot_lock)
  );

  // Stages 14 and 15, sine table. The table folds the new angle as the
  // oscillator takes it, so the derotator has it a cycle before stage 16.
  sine_table u_nco_table (
    .clk    (clk),
    .rst    (rst),
    .load   (nco_step),
    .angle  (nco_angle),
    .cosine (nco_cos),
    .sine   (nco_sin)
  );

  // Stage 13, error angle and the ideal point's table angle
  logic signed [15:0] delta;
  logic [15:0]        delta_slot [1:2];
  logic [9:0]         ideal_angle;
  logic signed [11:0] ideal_cos;
  logic signed [11:0] ideal_sin;

  // A known symbol is measured against its own point, at the outer radius
  assign ideal_angle = tag_slot[6].known ? {tag_slot[6].ref_quadrant, 8'd128} : alpha[15:6] + 10'(alpha[5]);

  always_ff @(posedge clk) begin
    if (valid[12]) begin
      delta <= theta_slot[2] - alpha;
    end
    if (valid[14]) begin
      delta_slot[1] <= delta;
    end
    if (valid[16]) begin
      delta_slot[2] <= delta_slot[1];
    end
  end

  // Stages 13 and 14, ideal point's cosine and sine
  sine_table u_ideal_table (
    .clk    (clk),
    .rst    (1'b0),
    .load   (1'b1),
    .angle  (ideal_angle),
    .cosine (ideal_cos),
    .sine   (ideal_sin)
  );

  // Stage 15, ideal point d = R_IDEAL (cos, sin) >> 11, radius in two halves
  logic [11:0]        point_radius;
  logic signed [6:0]  radius_high;
  logic signed [6:0]  radius_low;
  logic signed [18:0] dc_high;
  logic signed [18:0] dc_low;
  logic signed [18:0] ds_high;
  logic signed [18:0] ds_low;

  assign point_radius = tag_slot[7].known ? 12'd2048 : constants[7].radius;
  assign radius_high = signed'({1'b0, point_radius[11:6]});
  assign radius_low = signed'({1'b0, point_radius[5:0]});

  always_ff @(posedge clk) begin
    dc_high <= 19'(ideal_cos) * 19'(radius_high);
    dc_low <= 19'(ideal_cos) * 19'(radius_low);
    ds_high <= 19'(ideal_sin) * 19'(radius_high);
    ds_low <= 19'(ideal_sin) * 19'(radius_low);
  end

  // z slots on stages 3, 5, ..., 15
  logic signed [13:0] z_slot_i [1:7];
  logic signed [13:0] z_slot_q [1:7];

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      z_slot_i[1] <= z_i;
      z_slot_q[1] <= z_q;
    end
    for (int j = 2; j <= 7; j++) begin
      if (valid[2 * j]) begin
        z_slot_i[j] <= z_slot_i[j - 1];
        z_slot_q[j] <= z_slot_q[j - 1];
      end
    end
  end

  // Stage 16, error vector z - d
  logic signed [24:0] ideal_i;
  logic signed [24:0] ideal_q;

  assign ideal_i = (25'(dc_high) <<< 6) + 25'(dc_low);
  assign ideal_q = (25'(ds_high) <<< 6) + 25'(ds_low);

  always_ff @(posedge clk) begin
    miss_i <= 15'(z_slot_i[7]) - 15'(ideal_i >>> 11);
    miss_q <= 15'(z_slot_q[7]) - 15'(ideal_q >>> 11);
  end

  // Stage 17, squares in signed high and unsigned low halves
  logic signed [22:0] miss_i_high;
  logic signed [22:0] miss_i_low;
  logic signed [22:0] miss_q_high;
  logic signed [22:0] miss_q_low;
  logic        [29:0] miss_power;

  always_ff @(posedge clk) begin
    miss_i_high <= 23'(miss_i) * 23'($signed(miss_i[14:7]));
    miss_i_low <= 23'(miss_i) * 23'(signed'({1'b0, miss_i[6:0]}));
    miss_q_high <= 23'(miss_q) * 23'($signed(miss_q[14:7]));
    miss_q_low <= 23'(miss_q) * 23'(signed'({1'b0, miss_q[6:0]}));
  end

  assign miss_power = 30'((31'(miss_i_high) <<< 7) + 31'(miss_i_low) + (31'(miss_q_high) <<< 7) + 31'(miss_q_low));

  // Per-symbol slots on stages 2, 4, ..., 16: tag, power and decision
  logic [15:0] pow_slot [1:8];
  decision_t   decision_slot [1:8];
  logic [7:0]  point_slot [1:3];
  logic        lock_slot [1:2];

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      tag_slot[1] <= in_tag;
      pow_slot[1] <= in_pow;
      decision_slot[1] <= '{ring: slice_ring, ideal_pow: slice_ideal_pow};
    end
    for (int j = 2; j <= 8; j++) begin
      if (valid[2 * j - 1]) begin
        tag_slot[j] <= tag_slot[j - 1];
        pow_slot[j] <= pow_slot[j - 1];
        decision_slot[j] <= decision_slot[j - 1];
      end
    end
    if (valid[11]) begin
      point_slot[1] <= point;
    end
    for (int j = 2; j <= 3; j++) begin
      if (valid[2 * j + 9]) begin
        point_slot[j] <= point_slot[j - 1];
      end
    end
    if (valid[13]) begin
      lock_slot[1] <= symbol_lock;
    end
    if (valid[15]) begin
      lock_slot[2] <= lock_slot[1];
    end
  end

  // Oscillator sine and cosine of each symbol, slots on stages 0, 2, ..., 16
  logic signed [11:0] cos_slot [1:9];
  logic signed [11:0] sin_slot [1:9];

  always_ff @(posedge clk) begin
    if (y_valid) begin
      cos_slot[1] <= nco_cos;
      sin_slot[1] <= nco_sin;
    end
    for (int j = 2; j <= 9; j++) begin
      if (valid[2 * j - 3]) begin
        cos_slot[j] <= cos_slot[j - 1];
        sin_slot[j] <= sin_slot[j - 1];
      end
    end
  end

  // Stage 16, error vector to the equalizer. A symbol updates the taps when
  // it is locked, and after pilot lock only when its point is known or decided.
  assign miss_valid = valid[16];
  assign miss_update = tag_slot[8].locked && (!lock_slot[2] || tag_slot[8].known || tag_slot[8].kind == KIND_DATA);
  assign miss_decided = lock_slot[2];
  assign miss_cos = cos_slot[9];
  assign miss_sin = sin_slot[9];

  // Stage 18, outputs to the statistics unit
  always_ff @(posedge clk) begin
    if (rst) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= valid[17];
    end
    s_tag <= tag_slot[8];
    s_point <= point_slot[3];
    s_ring <= decision_slot[8].ring;
    s_ideal_pow <= decision_slot[8].ideal_pow;
    s_y_pow <= pow_slot[8];
    s_delta <= delta_slot[2];
    s_err_pow <= 30'(miss_power >> 2);
    s_pilot_lock <= lock_slot[2];
  end

endmodule
