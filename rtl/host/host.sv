// Host unit. The clk_host side takes command words from the ingress, answers what it can at
// once and queues register accesses and readouts for the core side, which it reaches by a
// request and acknowledge crossing. The core side holds the registers, the capture buffer and
// the dwell log, and writes results and readouts into the result FIFO, whose packets share the
// egress with the answers.
module host
  import sifaka_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         clk_host,
  input  logic         rst_host,
  input  logic         fifo_rst_core,
  input  logic         fifo_rst_host,
  input  logic         rst_plan,
  input  logic         rst_all,
  input  logic         scan_en,
  input  logic         core_up_host,

  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  output logic         plan_sel,
  input  logic         leg_a_on,
  input  logic         leg_b_on,

  output cfg_t         cfg,
  input  logic [4:0]   next_sched_index,
  output sched_entry_t sched_rd,
  output beam_cfg_t    beam_rd,

  input  logic         frame_lock,
  input  logic         sched_running,
  input  logic         pilot_lock,
  input  logic         banks_clearing,
  input  logic [4:0]   cur_sched_index,
  input  logic [4:0]   cur_beam,
  input  logic [7:0]   cur_dwell_id,
  input  logic [31:0]  symbol_count,
  input  logic [31:0]  frame_count,
  input  logic [31:0]  result_drops,

  input  logic         dlog_valid,
  input  logic [63:0]  dlog_record,

  input  logic         y_valid,
  input  logic [13:0]  y_i,
  input  logic [13:0]  y_q,
  input  sym_tag_t     y_tag,

  input  logic         res_valid,
  input  logic [63:0]  res_data,
  input  logic         res_last,
  input  logic [7:0]   res_len,
  output logic         res_ready,

  output logic         mrk_trigger
);

  // Ingress and parser
  logic beat_valid;
  logic [63:0] beat_data;
  logic beat_last;
  logic clock_seen;
  logic core_up;
  logic [5:0] plan_status;
  logic [31:0] host_status;
  logic parser_answer_valid;
  logic [56:0] parser_answer_word;
  logic enqueue;
  logic [1:0] enqueue_kind;
  logic [7:0] enqueue_tag;
  logic [15:0] enqueue_addr;
  logic [31:0] enqueue_data;
  logic plan_write;
  logic plan_value;
  logic overflow;

  // Command queue and crossing
  logic [57:0] command_head;
  logic command_empty;
  logic command_full;
  logic command_pop;
  logic crossing_answer_valid;
  logic [56:0] crossing_answer_word;
  logic crossing_answer_ready;
  logic req_valid;
  logic [1:0] req_kind;
  logic [7:0] req_tag;
  logic [15:0] req_addr;
  logic [31:0] req_data;
  logic rsp_valid;
  logic [1:0] rsp_answer;
  logic [2:0] rsp_status;
  logic [31:0] rsp_data;

  // Answer queue
  logic answer_push;
  logic [56:0] answer_push_word;
  logic answer_pop;
  logic [56:0] answer_head;
  logic answer_empty;
  logic answer_full;
  logic [3:0] answer_count;
  logic [15:0] dropped_q;
  logic [15:0] overflowed_q;

  // Capture and dwell log
  logic capture_arm;
  logic capture_force;
  logic [1:0] capture_source;
  logic [9:0] capture_post;
  logic capture_read;
  logic dwell_log_read;
  logic [7:0] read_tag;
  logic capture_armed;
  logic capture_triggered;
  logic capture_done;
  logic [10:0] capture_words;
  logic capture_reading;
  logic capture_valid;
  logic [63:0] capture_data;
  logic capture_last;
  logic capture_ready;
  logic dwell_log_reading;
  logic [31:0] dwell_count;
  logic dwell_log_valid;
  logic [63:0] dwell_log_data;
  logic dwell_log_last;
  logic dwell_log_ready;

  // Result FIFO and egress
  logic fifo_write_en;
  logic [64:0] fifo_write_data;
  logic [5:0] fifo_write_free;
  logic fifo_read_en;
  logic fifo_read_valid;
  logic [64:0] fifo_read_data;
  logic up_valid;
  logic [63:0] up_data;
  logic up_last;
  logic up_ready;

  axis_ingress u_ingress (
    .clk           (clk_host),
    .rst           (rst_host),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last)
  );

  // The clock monitor keeps watching through a host reset, so that the first command after it
  // finds the core up.
  clock_monitor u_clock_monitor (
    .clk        (clk),
    .rst        (rst),
    .clk_host   (clk_host),
    .rst_host   (rst_plan),
    .clock_seen (clock_seen)
  );

  assign core_up = core_up_host & clock_seen;

  cmd_parser u_parser (
    .clk_host     (clk_host),
    .rst_host     (rst_host),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .core_up      (core_up),
    .queue_full   (command_full),
    .plan_status  (plan_status),
    .host_status  (host_status),
    .answer_valid (parser_answer_valid),
    .answer_word  (parser_answer_word),
    .enqueue      (enqueue),
    .enqueue_kind (enqueue_kind),
    .enqueue_tag  (enqueue_tag),
    .enqueue_addr (enqueue_addr),
    .enqueue_data (enqueue_data),
    .plan_write   (plan_write),
    .plan_value   (plan_value),
    .overflow     (overflow)
  );

  plan_select u_plan_select (
    .clk_host    (clk_host),
    .rst_plan    (rst_plan),
    .plan_write  (plan_write),
    .plan_value  (plan_value),
    .leg_a_on    (leg_a_on),
    .leg_b_on    (leg_b_on),
    .plan_sel    (plan_sel),
    .plan_status (plan_status)
  );

  // Commands for the core side
  reg_fifo #(
    .WIDTH (58),
    .DEPTH (8)
  ) u_command_queue (
    .clk       (clk_host),
    .rst       (rst_host),
    .scan_en   (scan_en),
    .push      (enqueue),
    .push_data ({enqueue_kind, enqueue_tag, enqueue_addr, enqueue_data}),
    .pop       (command_pop),
    .head      (command_head),
    .empty     (command_empty),
    .full      (command_full),
    /* verilator lint_off PINCONNECTEMPTY */
    .count     ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  reg_crossing u_crossing (
    .clk_host     (clk_host),
    .rst_host     (rst_host),
    .core_up      (core_up),
    .cmd_valid    (~command_empty),
    .cmd_kind     (command_head[57:56]),
    .cmd_tag      (command_head[55:48]),
    .cmd_addr     (command_head[47:32]),
    .cmd_data     (command_head[31:0]),
    .cmd_pop      (command_pop),
    .answer_valid (crossing_answer_valid),
    .answer_word  (crossing_answer_word),
    .answer_ready (crossing_answer_ready),
    .clk          (clk),
    .rst          (rst),
    .req_valid    (req_valid),
    .req_kind     (req_kind),
    .req_tag      (req_tag),
    .req_addr     (req_addr),
    .req_data     (req_data),
    .rsp_valid    (rsp_valid),
    .rsp_answer   (rsp_answer),
    .rsp_status   (rsp_status),
    .rsp_data     (rsp_data)
  );

  // Answers. The parser's answer cannot wait, so it goes first and is dropped when the queue
  // is full, while the crossing's answer waits in its slot.
  assign answer_push = parser_answer_valid | crossing_answer_valid;
  assign answer_push_word = parser_answer_valid ? parser_answer_word : crossing_answer_word;
  assign crossing_answer_ready = ~parser_answer_valid & ~answer_full;

  reg_fifo #(
    .WIDTH (57),
    .DEPTH (8)
  ) u_answer_queue (
    .clk       (clk_host),
    .rst       (rst_host),
    .scan_en   (scan_en),
    .push      (answer_push),
    .push_data (answer_push_word),
    .pop       (answer_pop),
    .head      (answer_head),
    .empty     (answer_empty),
    .full      (answer_full),
    .count     (answer_count)
  );

  // Host status counters
  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      dropped_q <= '0;
      overflowed_q <= '0;
    end else begin
      if (parser_answer_valid & answer_full & (dropped_q != 16'hFFFF)) begin
        dropped_q <= dropped_q + 16'd1;
      end
      if (overflow & (overflowed_q != 16'hFFFF)) begin
        overflowed_q <= overflowed_q + 16'd1;
      end
    end
  end

  assign host_status = {overflowed_q, dropped_q};

  // Core side
  config_regs u_config (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .req_valid         (req_valid),
    .req_kind          (req_kind),
    .req_tag           (req_tag),
    .req_addr          (req_addr),
    .req_data          (req_data),
    .rsp_valid         (rsp_valid),
    .rsp_answer        (rsp_answer),
    .rsp_status        (rsp_status),
    .rsp_data          (rsp_data),
    .cfg               (cfg),
    .next_sched_index  (next_sched_index),
    .sched_rd          (sched_rd),
    .beam_rd           (beam_rd),
    .frame_lock        (frame_lock),
    .sched_running     (sched_running),
    .pilot_lock        (pilot_lock),
    .banks_clearing    (banks_clearing),
    .cur_sched_index   (cur_sched_index),
    .cur_beam          (cur_beam),
    .cur_dwell_id      (cur_dwell_id),
    .symbol_count      (symbol_count),
    .frame_count       (frame_count),
    .result_drops      (result_drops),
    .dwell_count       (dwell_count),
    .capture_armed     (capture_armed),
    .capture_triggered (capture_triggered),
    .capture_done      (capture_done),
    .capture_words     (capture_words),
    .capture_reading   (capture_reading),
    .dwell_log_reading (dwell_log_reading),
    .capture_arm       (capture_arm),
    .capture_force     (capture_force),
    .capture_source    (capture_source),
    .capture_post      (capture_post),
    .capture_read      (capture_read),
    .dwell_log_read    (dwell_log_read),
    .read_tag          (read_tag)
  );

  capture u_capture (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .abort         (fifo_rst_core),
    .y_valid       (y_valid),
    .y_i           (y_i),
    .y_q           (y_q),
    .y_tag         (y_tag),
    .arm           (capture_arm),
    .force_trigger (capture_force),
    .arm_source    (capture_source),
    .arm_post      (capture_post),
    .read_start    (capture_read),
    .read_tag      (read_tag),
    .armed         (capture_armed),
    .triggered     (capture_triggered),
    .done          (capture_done),
    .words         (capture_words),
    .reading       (capture_reading),
    .out_valid     (capture_valid),
    .out_data      (capture_data),
    .out_last      (capture_last),
    .out_ready     (capture_ready),
    .mrk_trigger   (mrk_trigger)
  );

  dwell_log u_dwell_log (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .abort        (fifo_rst_core),
    .record_valid (dlog_valid),
    .record       (dlog_record),
    .read_start   (dwell_log_read),
    .read_tag     (read_tag),
    .reading      (dwell_log_reading),
    .dwell_count  (dwell_count),
    .out_valid    (dwell_log_valid),
    .out_data     (dwell_log_data),
    .out_last     (dwell_log_last),
    .out_ready    (dwell_log_ready)
  );

  packet_writer u_writer (
    .clk               (clk),
    .rst               (rst),
    .fifo_rst          (fifo_rst_core),
    .res_valid         (res_valid),
    .res_data          (res_data),
    .res_last          (res_last),
    .res_len           (res_len),
    .res_ready         (res_ready),
    .capture_reading   (capture_reading),
    .capture_valid     (capture_valid),
    .capture_data      (capture_data),
    .capture_last      (capture_last),
    .capture_ready     (capture_ready),
    .dwell_log_reading (dwell_log_reading),
    .dwell_log_valid   (dwell_log_valid),
    .dwell_log_data    (dwell_log_data),
    .dwell_log_last    (dwell_log_last),
    .dwell_log_ready   (dwell_log_ready),
    .write_en          (fifo_write_en),
    .write_data        (fifo_write_data),
    .write_free        (fifo_write_free)
  );

  // Result FIFO
  async_fifo u_result_fifo (
    .clk_write  (clk),
    .rst_write  (fifo_rst_core),
    .scan_en    (scan_en),
    .write_en   (fifo_write_en),
    .write_data (fifo_write_data),
    .write_free (fifo_write_free),
    .clk_read   (clk_host),
    .rst_read   (fifo_rst_host),
    .read_en    (fifo_read_en),
    .read_valid (fifo_read_valid),
    .read_data  (fifo_read_data)
  );

  // Egress
  egress_mux u_egress_mux (
    .clk_host      (clk_host),
    .rst_host      (rst_host),
    .rst_all       (rst_all),
    .fifo_rst_host (fifo_rst_host),
    .core_up       (core_up),
    .answer_valid  (~answer_empty),
    .answer_word   (answer_head),
    .answer_count  (answer_count),
    .answer_pop    (answer_pop),
    .fifo_valid    (fifo_read_valid),
    .fifo_word     (fifo_read_data),
    .fifo_pop      (fifo_read_en),
    .up_valid      (up_valid),
    .up_data       (up_data),
    .up_last       (up_last),
    .up_ready      (up_ready),
    .port_valid    (m_axis_tvalid),
    .port_ready    (m_axis_tready),
    .port_last     (m_axis_tlast),
    .port_count    (m_axis_tdata[42:32])
  );

  axis_slice u_egress (
    .clk           (clk_host),
    .rst           (rst_host),
    .up_valid      (up_valid),
    .up_data       (up_data),
    .up_last       (up_last),
    .up_ready      (up_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

endmodule
