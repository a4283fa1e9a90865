// Sifaka-EVM: DVB-S2X beam-hopping EVM analyzer, one receive channel.
// Samples flow acquisition -> equalizer -> carrier recovery -> statistics; the
// host unit carries configuration in and results, captures and the dwell log out.
module sifaka_evm
  import sifaka_pkg::*;
#(
  parameter int EQ_TAPS = 4
) (
  // digitizer, west
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,

  // timing block, north
  output logic        mrk_trigger,
  output logic        mrk_dwell,
  output logic        mrk_frame,

  // host link, east
  input  logic        clk_host,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  // test and reset, south
  input  logic        clk_scan,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        rst_clock_n,
  input  logic        rst_core_n,
  input  logic        rst_host_n
);

  // Clocks
  logic clk_core;
  logic clk_host_root;
  logic plan_sel;
  logic leg_a_on;
  logic leg_b_on;

  clock_switch u_clock_switch (
    .clk_a       (clk_a),
    .clk_b       (clk_b),
    .clk_scan    (clk_scan),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .rst_clock_n (rst_clock_n),
    .plan_sel    (plan_sel),
    .clk_core    (clk_core),
    .leg_a_on    (leg_a_on),
    .leg_b_on    (leg_b_on)
  );

  clock_mux_test u_host_clock_mux (
    .clk_func    (clk_host),
    .clk_test    (clk_scan),
    .test_select (scan_mode),
    .clk_out     (clk_host_root)
  );

  // Resets
  // The clock reset also resets the analyzer, so a runt pulse on clk_core
  // during a forced leg change cannot leave core state corrupt.
  logic core_reset_in_n;
  logic core_reset_sync_n;
  logic rst_core;
  logic host_reset_sync_n;
  logic rst_host;
  logic plan_reset_sync_n;
  logic rst_plan;
  logic fifo_reset_in_n;
  logic fifo_core_sync_n;
  logic fifo_host_sync_n;
  logic fifo_rst_core;
  logic fifo_rst_host;
  logic all_reset_in_n;
  logic all_reset_sync_n;
  logic rst_all;
  logic core_up_host;

  assign core_reset_in_n = rst_core_n & rst_clock_n;
  assign fifo_reset_in_n = rst_core_n & rst_host_n & rst_clock_n;

  reset_sync u_rst_sync_core (
    .clk       (clk_core),
    .rst_in_n  (core_reset_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_sync_n)
  );

  core_reset_hold u_rst_hold_core (
    .clk        (clk_core),
    .rst_sync_n (core_reset_sync_n),
    .scan_mode  (scan_mode),
    .rst_out    (rst_core)
  );

  reset_sync u_rst_sync_host (
    .clk       (clk_host_root),
    .rst_in_n  (rst_host_n),
    .scan_mode (scan_mode),
    .rst_out_n (host_reset_sync_n)
  );

  assign rst_host = ~host_reset_sync_n;

  reset_sync u_rst_sync_plan (
    .clk       (clk_host_root),
    .rst_in_n  (rst_clock_n),
    .scan_mode (scan_mode),
    .rst_out_n (plan_reset_sync_n)
  );

  assign rst_plan = ~plan_reset_sync_n;

  // All three resets at once, as at power-up, seen on the host side
  assign all_reset_in_n = rst_core_n | rst_host_n | rst_clock_n;

  reset_sync u_rst_sync_all (
    .clk       (clk_host_root),
    .rst_in_n  (all_reset_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (all_reset_sync_n)
  );

  assign rst_all = ~all_reset_sync_n;

  reset_sync u_rst_sync_fifo_core (
    .clk       (clk_core),
    .rst_in_n  (fifo_reset_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (fifo_core_sync_n)
  );

  assign fifo_rst_core = ~fifo_core_sync_n;

  reset_sync u_rst_sync_fifo_host (
    .clk       (clk_host_root),
    .rst_in_n  (fifo_reset_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (fifo_host_sync_n)
  );

  assign fifo_rst_host = ~fifo_host_sync_n;

  sync_bit u_sync_core_up (
    .clk (clk_host_root),
    .rst (rst_host),
    .d   (~rst_core),
    .q   (core_up_host)
  );

  // Analyzer
  cfg_t         cfg;
  logic [4:0]   next_sched_index;
  sched_entry_t sched_rd;
  beam_cfg_t    beam_rd;

  logic [11:0]  x_i;
  logic [11:0]  x_q;
  logic         sym_strobe;
  logic         sym_offset;
  sym_tag_t     sym_tag;
  logic         frame_lock;
  logic         sched_running;
  logic [4:0]   cur_sched_index;
  logic [4:0]   cur_beam;
  logic [7:0]   cur_dwell_id;
  logic         dlog_valid;
  logic [63:0]  dlog_record;

  logic         y_valid;
  logic [13:0]  y_i;
  logic [13:0]  y_q;
  logic [15:0]  y_pow;
  sym_tag_t     y_tag;

  logic         miss_valid;
  logic         miss_update;
  logic         miss_decided;
  logic [14:0]  miss_i;
  logic [14:0]  miss_q;
  logic [11:0]  miss_cos;
  logic [11:0]  miss_sin;
  logic         pilot_lock;
  logic         s_valid;
  sym_tag_t     s_tag;
  logic [7:0]   s_point;
  logic [2:0]   s_ring;
  logic [15:0]  s_y_pow;
  logic [15:0]  s_delta;
  logic [29:0]  s_err_pow;
  logic [15:0]  s_ideal_pow;
  logic         s_pilot_lock;

  logic         ref_load_valid;
  ring_ref_t    ref_load;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         res_last;
  logic [7:0]   res_len;
  logic         res_ready;
  logic [31:0]  symbol_count;
  logic [31:0]  frame_count;
  logic [31:0]  result_drops;
  logic         banks_clearing;

  acq #(
    .EQ_TAPS (EQ_TAPS)
  ) u_acq (
    .clk              (clk_core),
    .rst              (rst_core),
    .smp_valid        (smp_valid),
    .smp_i            (smp_i),
    .smp_q            (smp_q),
    .cfg              (cfg),
    .next_sched_index (next_sched_index),
    .sched_rd         (sched_rd),
    .beam_rd          (beam_rd),
    .x_i              (x_i),
    .x_q              (x_q),
    .sym_strobe       (sym_strobe),
    .sym_offset       (sym_offset),
    .sym_tag          (sym_tag),
    .mrk_frame        (mrk_frame),
    .mrk_dwell        (mrk_dwell),
    .frame_lock       (frame_lock),
    .sched_running    (sched_running),
    .cur_sched_index  (cur_sched_index),
    .cur_beam         (cur_beam),
    .cur_dwell_id     (cur_dwell_id),
    .dlog_valid       (dlog_valid),
    .dlog_record      (dlog_record),
    .symbol_count     (symbol_count),
    .pilot_lock       (pilot_lock)
  );

  eq #(
    .EQ_TAPS (EQ_TAPS)
  ) u_eq (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .x_i           (x_i),
    .x_q           (x_q),
    .sym_strobe    (sym_strobe),
    .sym_offset    (sym_offset),
    .sym_tag       (sym_tag),
    .cfg           (cfg),
    .miss_valid    (miss_valid),
    .miss_update   (miss_update),
    .miss_decided  (miss_decided),
    .miss_i        (miss_i),
    .miss_q        (miss_q),
    .miss_cos      (miss_cos),
    .miss_sin      (miss_sin),
    .y_valid       (y_valid),
    .y_i           (y_i),
    .y_q           (y_q),
    .y_pow         (y_pow),
    .y_tag         (y_tag)
  );

  car u_car (
    .clk               (clk_core),
    .rst               (rst_core),
    .scan_en           (scan_en),
    .y_valid           (y_valid),
    .y_i               (y_i),
    .y_q               (y_q),
    .y_pow             (y_pow),
    .y_tag             (y_tag),
    .cfg               (cfg),
    .ref_load_valid    (ref_load_valid),
    .ref_load          (ref_load),
    .miss_valid        (miss_valid),
    .miss_update       (miss_update),
    .miss_decided      (miss_decided),
    .miss_i            (miss_i),
    .miss_q            (miss_q),
    .miss_cos          (miss_cos),
    .miss_sin          (miss_sin),
    .pilot_lock        (pilot_lock),
    .s_valid           (s_valid),
    .s_tag             (s_tag),
    .s_point           (s_point),
    .s_ring            (s_ring),
    .s_y_pow           (s_y_pow),
    .s_delta           (s_delta),
    .s_err_pow         (s_err_pow),
    .s_ideal_pow       (s_ideal_pow),
    .s_pilot_lock      (s_pilot_lock)
  );

  stat u_stat (
    .clk               (clk_core),
    .rst               (rst_core),
    .scan_en           (scan_en),
    .s_valid           (s_valid),
    .s_tag             (s_tag),
    .s_point           (s_point),
    .s_ring            (s_ring),
    .s_y_pow           (s_y_pow),
    .s_delta           (s_delta),
    .s_err_pow         (s_err_pow),
    .s_ideal_pow       (s_ideal_pow),
    .s_pilot_lock      (s_pilot_lock),
    .ref_load_valid    (ref_load_valid),
    .ref_load          (ref_load),
    .sched_running     (sched_running),
    .cur_dwell_id      (cur_dwell_id),
    .res_valid         (res_valid),
    .res_data          (res_data),
    .res_last          (res_last),
    .res_len           (res_len),
    .res_ready         (res_ready),
    .symbol_count      (symbol_count),
    .frame_count       (frame_count),
    .result_drops      (result_drops),
    .banks_clearing    (banks_clearing)
  );

  host u_host (
    .clk              (clk_core),
    .rst              (rst_core),
    .clk_host         (clk_host_root),
    .rst_host         (rst_host),
    .fifo_rst_core    (fifo_rst_core),
    .fifo_rst_host    (fifo_rst_host),
    .rst_plan         (rst_plan),
    .rst_all          (rst_all),
    .scan_en          (scan_en),
    .core_up_host     (core_up_host),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tready    (s_axis_tready),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tready    (m_axis_tready),
    .plan_sel         (plan_sel),
    .leg_a_on         (leg_a_on),
    .leg_b_on         (leg_b_on),
    .cfg              (cfg),
    .next_sched_index (next_sched_index),
    .sched_rd         (sched_rd),
    .beam_rd          (beam_rd),
    .frame_lock       (frame_lock),
    .sched_running    (sched_running),
    .pilot_lock       (pilot_lock),
    .banks_clearing   (banks_clearing),
    .cur_sched_index  (cur_sched_index),
    .cur_beam         (cur_beam),
    .cur_dwell_id     (cur_dwell_id),
    .symbol_count     (symbol_count),
    .frame_count      (frame_count),
    .result_drops     (result_drops),
    .dlog_valid       (dlog_valid),
    .dlog_record      (dlog_record),
    .y_valid          (y_valid),
    .y_i              (y_i),
    .y_q              (y_q),
    .y_tag            (y_tag),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .res_last         (res_last),
    .res_len          (res_len),
    .res_ready        (res_ready),
    .mrk_trigger      (mrk_trigger)
  );

  // Scan chains are stitched in the layout; the outputs stay low until then.
  assign scan_out = 8'h00;

endmodule
