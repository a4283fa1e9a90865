// Acquisition. Samples are registered at the port, zeroed when invalid and
// passed to the equalizer through a fixed delay. Their differentials feed the
// SOF correlator and the marker correlator, whose detections steer the frame
// flywheel. The flywheel's per-sample view of the frame becomes the symbol
// tags, which leave with the free-running strobe two to three cycles after
// the flywheel has seen their centre sample.
module acq
  import sifaka_pkg::*;
#(
  parameter int EQ_TAPS = 6
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               smp_valid,
  input  logic [11:0]        smp_i,
  input  logic [11:0]        smp_q,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t               cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]         next_sched_index,
  input  sched_entry_t       sched_rd,
  input  beam_cfg_t          beam_rd,
  output logic [11:0]        x_i,
  output logic [11:0]        x_q,
  output logic               sym_strobe,
  output logic               sym_offset,
  output sym_tag_t           sym_tag,
  output logic               mrk_frame,
  output logic               mrk_dwell,
  output logic               frame_lock,
  output logic               sched_running,
  output logic [4:0]         cur_sched_index,
  output logic [4:0]         cur_beam,
  output logic [7:0]         cur_dwell_id,
  output logic               dlog_valid,
  output logic [63:0]        dlog_record,
  input  logic [31:0]        symbol_count,
  input  logic               pilot_lock
);

  // The flywheel sees sample n nine cycles after the port register holds it.
  // The output tap is chosen so that the tag's centre sample sits t_c samples
  // behind the newest sample on x_i, x_q at the strobe.
  localparam int unsigned CENTRE_TAP = EQ_TAPS / 2 - 1;
  localparam int unsigned FLYWHEEL_LAG = 9;
  localparam int unsigned OUTPUT_TAP = FLYWHEEL_LAG + 1 - CENTRE_TAP;
  localparam int unsigned CHAIN = (OUTPUT_TAP > 2) ? OUTPUT_TAP : 2;

  // Port registers
  logic        port_valid;
  logic [11:0] port_i;
  logic [11:0] port_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_i     <= '0;
      port_q     <= '0;
    end else begin
      port_valid <= smp_valid;
      port_i     <= smp_i;
      port_q     <= smp_q;
    end
  end

  // Sample delay line, invalid samples as zero
  logic [11:0] chain_i [0:CHAIN];
  logic [11:0] chain_q [0:CHAIN];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k <= CHAIN; k++) begin
        chain_i[k] <= '0;
        chain_q[k] <= '0;
      end
    end else begin
      chain_i[0] <= port_valid ? port_i : 12'd0;
      chain_q[0] <= port_valid ? port_q : 12'd0;
      for (int k = 1; k <= CHAIN; k++) begin
        chain_i[k] <= chain_i[k - 1];
        chain_q[k] <= chain_q[k - 1];
      end
    end
  end

  assign x_i = chain_i[OUTPUT_TAP];
  assign x_q = chain_q[OUTPUT_TAP];

  // Invalid flags, aligned with the flywheel
  logic [FLYWHEEL_LAG:1] invalid_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      invalid_line <= '0;
    end else begin
      invalid_line <= {invalid_line[FLYWHEEL_LAG-1:1], !port_valid};
    end
  end

  // Correlators
  logic signed [12:0] d_i;
  logic signed [12:0] d_q;
  logic               detect;
  logic signed [12:0] lead_d_i;
  logic signed [12:0] lead_d_q;
  logic [13:0]        lead_magnitude;

  differential u_differential (
    .clk  (clk),
    .rst  (rst),
    .x_i  (chain_i[0]),
    .x_q  (chain_q[0]),
    .x2_i (chain_i[2]),
    .x2_q (chain_q[2]),
    .d_i  (d_i),
    .d_q  (d_q)
  );

  sof_correlator u_sof_correlator (
    .clk            (clk),
    .rst            (rst),
    .d_i            (d_i),
    .d_q            (d_q),
    .threshold      (cfg.acq_threshold),
    .detect         (detect),
    .lead_d_i       (lead_d_i),
    .lead_d_q       (lead_d_q),
    .lead_magnitude (lead_magnitude)
  );

  logic       confirm;
  logic       marker_clear;
  logic       marker_accumulate;
  logic [5:0] marker_term;
  logic [5:0] marker_row;
  logic       locked;

  always_ff @(posedge clk) begin
    if (rst) begin
      marker_row <= '0;
    end else begin
      marker_row <= (locked && cur_sched_index != '0) ? cfg.sf_row1 : cfg.sf_row0;
    end
  end

  marker_correlator u_marker_correlator (
    .clk        (clk),
    .rst        (rst),
    .clear      (marker_clear),
    .accumulate (marker_accumulate),
    .term       (marker_term),
    .row        (marker_row),
    .d_i        (lead_d_i),
    .d_q        (lead_d_q),
    .magnitude  (lead_magnitude),
    .threshold  (cfg.marker_threshold),
    .confirm    (confirm)
  );

  // Flywheel and schedule
  logic [7:0]  slots;
  logic [4:0]  pilot_spacing;
  logic        pilots_on;
  logic        centre;
  logic        symbol_locked;
  logic [1:0]  kind;
  logic        known;
  logic [1:0]  ref_quadrant;
  logic        block_start;
  logic        first_data;
  logic        frame_start;
  logic        lock_start;
  logic        frame_end;
  logic        lose;
  logic        sof_found;
  logic        marker_due;
  logic [2:0]  modulation;
  logic [7:0]  frame_in_dwell;
  logic [15:0] frame_seq;
  logic [31:0] first_count;

  frame_flywheel u_frame_flywheel (
    .clk               (clk),
    .rst               (rst),
    .run               (cfg.run),
    .detect            (detect),
    .invalid           (invalid_line[FLYWHEEL_LAG]),
    .slots             (slots),
    .pilot_spacing     (pilot_spacing),
    .pilots_on         (pilots_on),
    .confirm           (confirm),
    .centre            (centre),
    .symbol_locked     (symbol_locked),
    .kind              (kind),
    .known             (known),
    .ref_quadrant      (ref_quadrant),
    .block_start       (block_start),
    .first_data        (first_data),
    .frame_start       (frame_start),
    .lock_start        (lock_start),
    .frame_end         (frame_end),
    .lose              (lose),
    .sof_found         (sof_found),
    .marker_due        (marker_due),
    .marker_clear      (marker_clear),
    .marker_accumulate (marker_accumulate),
    .marker_term       (marker_term),
    .locked            (locked)
  );

  hop_schedule u_hop_schedule (
    .clk              (clk),
    .rst              (rst),
    .sched_len        (cfg.sched_len),
    .locked           (locked),
    .lock_start       (lock_start),
    .frame_end        (frame_end),
    .lose             (lose),
    .sof_found        (sof_found),
    .marker_due       (marker_due),
    .confirm          (confirm),
    .first_count      (first_count),
    .pilot_lock       (pilot_lock),
    .sched_rd         (sched_rd),
    .beam_rd          (beam_rd),
    .next_sched_index (next_sched_index),
    .sched_index      (cur_sched_index),
    .beam             (cur_beam),
    .modulation       (modulation),
    .slots            (slots),
    .pilot_spacing    (pilot_spacing),
    .pilots_on        (pilots_on),
    .dwell_id         (cur_dwell_id),
    .frame_in_dwell   (frame_in_dwell),
    .frame_seq        (frame_seq),
    .dlog_valid       (dlog_valid),
    .dlog_record      (dlog_record)
  );

  assign frame_lock    = locked;
  assign sched_running = locked;

  // Tag of the flywheel's sample
  sym_tag_t sample_tag;

  always_comb begin
    sample_tag = '0;
    if (symbol_locked) begin
      sample_tag.locked         = 1'b1;
      sample_tag.kind           = kind;
      sample_tag.known          = known;
      sample_tag.ref_quadrant   = ref_quadrant;
      sample_tag.block_start    = block_start;
      sample_tag.first_data     = first_data;
      sample_tag.dwell_first    = first_data && frame_in_dwell == '0;
      sample_tag.running        = 1'b1;
      sample_tag.beam           = cur_beam;
      sample_tag.sched_index    = cur_sched_index;
      sample_tag.modulation     = modulation;
      sample_tag.dwell_id       = cur_dwell_id;
      sample_tag.frame_in_dwell = frame_in_dwell;
      sample_tag.frame_seq      = frame_seq;
    end
  end

  logic     sample_centre;
  sym_tag_t sample_tag_q;
  sym_tag_t previous_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_centre <= 1'b0;
      sample_tag_q  <= '0;
      previous_tag  <= '0;
    end else begin
      sample_centre <= centre;
      sample_tag_q  <= sample_tag;
      if (sample_centre) begin
        previous_tag <= sample_tag_q;
      end
    end
  end

  // Strobe and tag output. A strobe takes the later of its two candidate
  // samples when that is a centre, else the earlier one.
  always_ff @(posedge clk) begin
    if (rst) begin
      sym_strobe <= 1'b0;
      sym_offset <= 1'b0;
      sym_tag    <= '0;
    end else begin
      sym_strobe <= !sym_strobe;
      if (!sym_strobe) begin
        sym_offset <= !sample_centre;
        sym_tag    <= sample_centre ? sample_tag_q : previous_tag;
      end
    end
  end

  // Markers to the timing block
  always_ff @(posedge clk) begin
    if (rst) begin
      mrk_frame <= 1'b0;
      mrk_dwell <= 1'b0;
    end else begin
      mrk_frame <= frame_start;
      mrk_dwell <= frame_start && frame_in_dwell == '0;
    end
  end

  // Symbol count at each dwell's first symbol as it leaves. The acquisition
  // dwell's first symbol left before lock, so its count is taken 90 symbols
  // later at the first data symbol.
  logic first_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_count <= '0;
      first_taken <= 1'b0;
    end else if (sym_strobe) begin
      if (!sym_tag.locked) begin
        first_taken <= 1'b0;
      end else if (sym_tag.kind == KIND_HEADER && sym_tag.block_start && sym_tag.frame_in_dwell == '0) begin
        first_count <= symbol_count;
        first_taken <= 1'b1;
      end else if (sym_tag.dwell_first) begin
        if (!first_taken) begin
          first_count <= symbol_count - 32'd90;
        end
        first_taken <= 1'b0;
      end
    end
  end

endmodule
