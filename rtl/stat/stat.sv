// Statistics unit. Every data symbol of a running schedule is added into its
// point's entry of the accumulating bank by a read-modify-write, and into the
// frame's own sums. At each first_data the banks swap, and the reducer sweeps
// the idle bank behind its own clock gate, clears it and turns the frame into
// a result packet and, where it qualifies, the carrier unit's next references.
module stat
  import sifaka_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         s_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  sym_tag_t     s_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]   s_point,
  input  logic [2:0]   s_ring,
  input  logic [15:0]  s_y_pow,
  input  logic [15:0]  s_delta,
  input  logic [29:0]  s_err_pow,
  input  logic [15:0]  s_ideal_pow,
  input  logic         s_pilot_lock,

  output logic         ref_load_valid,
  output ring_ref_t    ref_load,
  input  logic         sched_running,
  input  logic [7:0]   cur_dwell_id,

  output logic         res_valid,
  output logic [63:0]  res_data,
  output logic         res_last,
  output logic [7:0]   res_len,
  input  logic         res_ready,

  output logic [31:0]  symbol_count,
  output logic [31:0]  frame_count,
  output logic [31:0]  result_drops,
  output logic         banks_clearing
);

  // Symbol counter
  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_count <= '0;
    end else if (s_valid) begin
      symbol_count <= symbol_count + 32'd1;
    end
  end

  // Bank clearing after reset
  logic [7:0] clear_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      banks_clearing <= 1'b1;
      clear_addr <= '0;
    end else if (banks_clearing) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'd255) begin
        banks_clearing <= 1'b0;
      end
    end
  end

  // Symbol intake
  // While the banks are being cleared a symbol is counted but neither added
  // nor allowed to swap the banks, because both ports belong to the clear.
  logic take;
  logic take_add;
  logic take_swap;

  assign take = s_valid & ~banks_clearing;
  assign take_add = take & s_tag.locked & s_tag.running & (s_tag.kind == KIND_DATA);
  assign take_swap = take & s_tag.locked & s_tag.first_data;

  logic        acc_bank;
  logic        in_add;
  logic        in_swap;
  logic        in_bank;
  logic [7:0]  in_point;
  logic [15:0] in_y_pow;

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_bank <= 1'b0;
      in_add <= 1'b0;
      in_swap <= 1'b0;
      in_bank <= 1'b0;
    end else begin
      in_add <= take_add;
      in_swap <= take_swap;
      if (take_swap) begin
        acc_bank <= ~acc_bank;
      end
      if (take) begin
        in_bank <= acc_bank ^ take_swap;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_valid) begin
      in_point <= s_point;
      in_y_pow <= s_y_pow;
    end
  end

  // Read-modify-write of the accumulating bank
  logic [1:0]   rmw_read;
  logic [7:0]   rmw_read_addr;
  logic [1:0]   rmw_write;
  logic [7:0]   rmw_write_addr;
  logic [127:0] rmw_write_data;
  logic [127:0] bank0_rdata;
  logic [127:0] bank1_rdata;

  stat_accumulate u_accumulate (
    .clk         (clk),
    .rst         (rst),
    .in_add      (in_add),
    .in_bank     (in_bank),
    .in_point    (in_point),
    .in_y_pow    (in_y_pow),
    .bank0_rdata (bank0_rdata),
    .bank1_rdata (bank1_rdata),
    .read        (rmw_read),
    .read_addr   (rmw_read_addr),
    .write       (rmw_write),
    .write_addr  (rmw_write_addr),
    .write_data  (rmw_write_data)
  );

  // Per-frame sums
  logic             frame_running;
  logic             frame_pilot_lock;
  logic [4:0]       frame_beam;
  logic [4:0]       frame_sched_index;
  logic [2:0]       frame_modulation;
  logic [7:0]       frame_dwell_id;
  logic [7:0]       frame_in_dwell;
  logic [15:0]      frame_seq;
  logic [47:0]      frame_err_sum;
  logic [47:0]      frame_ideal_sum;
  logic [7:0][31:0] fill_delta_sum;

  stat_frame u_frame (
    .clk                 (clk),
    .rst                 (rst),
    .take_add            (take_add),
    .take_swap           (take_swap),
    .s_ring              (s_ring),
    .s_delta             (s_delta),
    .s_err_pow           (s_err_pow),
    .s_ideal_pow         (s_ideal_pow),
    .s_running           (s_tag.running),
    .s_pilot_lock        (s_pilot_lock),
    .s_beam              (s_tag.beam),
    .s_sched_index       (s_tag.sched_index),
    .s_modulation        (s_tag.modulation),
    .s_dwell_id          (s_tag.dwell_id),
    .s_frame_in_dwell    (s_tag.frame_in_dwell),
    .s_frame_seq         (s_tag.frame_seq),
    .fill_delta_sum      (fill_delta_sum),
    .done_running        (frame_running),
    .done_pilot_lock     (frame_pilot_lock),
    .done_beam           (frame_beam),
    .done_sched_index    (frame_sched_index),
    .done_modulation     (frame_modulation),
    .done_dwell_id       (frame_dwell_id),
    .done_frame_in_dwell (frame_in_dwell),
    .done_frame_seq      (frame_seq),
    .done_err_sum        (frame_err_sum),
    .done_ideal_sum      (frame_ideal_sum)
  );

  // Reducer start
  // The old bank's last write lands two edges after the swap symbol enters,
  // so the start is delayed by two edges and the sweep's first read follows
  // three gated edges later.
  logic swap_delay;
  logic reduce_start;
  logic reduce_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      swap_delay <= 1'b0;
      reduce_start <= 1'b0;
      reduce_bank <= 1'b0;
    end else begin
      swap_delay <= in_swap;
      reduce_start <= swap_delay;
      if (in_swap) begin
        reduce_bank <= ~in_bank;
      end
    end
  end

  // Reducer behind its clock gate
  // The gate also opens for the swap symbol, whose edge moves the delta sums into the ring
  // slots.
  logic             reducer_clk;
  logic             reducer_busy;
  logic [1:0]       reducer_select;
  logic             reducer_write;
  logic [7:0]       reducer_addr;
  logic [7:0][15:0] ring_power;
  logic [7:0][15:0] ring_phase;
  logic [7:0][31:0] ring_count;
  logic [15:0]      common_offset;
  logic [15:0]      reducer_evm;
  logic [31:0]      reducer_symbols;
  logic             reducer_rings_counted;

  clock_gate u_reducer_clock_gate (
    .clk_in     (clk),
    .enable     (take_swap | reduce_start | reducer_busy),
    .force_open (rst),
    .scan_en    (scan_en),
    .clk_out    (reducer_clk)
  );

  stat_reducer u_reducer (
    .clk            (reducer_clk),
    .rst            (rst),
    .start          (reduce_start),
    .bank           (reduce_bank),
    .load           (take_swap),
    .modulation     (frame_modulation),
    .delta_sum      (fill_delta_sum),
    .err_sum        (frame_err_sum),
    .ideal_sum      (frame_ideal_sum),
    .bank0_rdata    (bank0_rdata[63:0]),
    .bank1_rdata    (bank1_rdata[63:0]),
    .busy           (reducer_busy),
    .ram_select     (reducer_select),
    .ram_write      (reducer_write),
    .ram_addr       (reducer_addr),
    .ring_power     (ring_power),
    .ring_phase     (ring_phase),
    .ring_count     (ring_count),
    .common_offset  (common_offset),
    .evm            (reducer_evm),
    .symbols        (reducer_symbols),
    .rings_counted  (reducer_rings_counted)
  );

  // Frames of an ended lock
  // Dwell ids restart at every lock, so a frame cut by the end of its lock, which waits in the
  // filling bank for the next lock's first swap, can carry the id of the new lock's dwell. We
  // flag the filling and the reduced frame while the schedule is not running, move the flag with
  // the frame at the swap, and let no flagged reduction enter the references.
  logic fill_lock_ended;
  logic frame_lock_ended;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_lock_ended <= 1'b1;
      frame_lock_ended <= 1'b1;
    end else if (take_swap) begin
      fill_lock_ended <= ~sched_running;
      frame_lock_ended <= fill_lock_ended | ~sched_running;
    end else if (~sched_running) begin
      fill_lock_ended <= 1'b1;
      frame_lock_ended <= 1'b1;
    end
  end

  // Reduction complete
  logic reducer_busy_q;
  logic reduce_done;
  logic ref_ok;
  logic result_new;
  logic result_loaded;

  assign reduce_done = reducer_busy_q & ~reducer_busy;
  assign ref_ok = reducer_rings_counted & frame_pilot_lock & sched_running & ~frame_lock_ended &
                  (frame_dwell_id == cur_dwell_id);

  always_ff @(posedge clk) begin
    if (rst) begin
      reducer_busy_q <= 1'b0;
      frame_count <= '0;
      ref_load_valid <= 1'b0;
      result_new <= 1'b0;
      result_loaded <= 1'b0;
    end else begin
      reducer_busy_q <= reducer_busy;
      ref_load_valid <= reduce_done & frame_running & ref_ok;
      result_new <= reduce_done & frame_running;
      if (reduce_done & frame_running) begin
        frame_count <= frame_count + 32'd1;
        result_loaded <= ref_ok;
      end
    end
  end

  // The reference set takes the measured phases less their common offset, because a common
  // offset would otherwise return through the carrier loop and grow from frame to frame.
  assign ref_load.power = ring_power;

  for (genvar r = 0; r < 8; r++) begin : g_reference_phase
    assign ref_load.phase[r] = ring_phase[r] - common_offset;
  end

  // Result packet
  result_packer u_packer (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .result_new     (result_new),
    .beam           (frame_beam),
    .sched_index    (frame_sched_index),
    .modulation     (frame_modulation),
    .dwell_id       (frame_dwell_id),
    .frame_in_dwell (frame_in_dwell),
    .frame_seq      (frame_seq),
    .loaded         (result_loaded),
    .symbols        (reducer_symbols),
    .err_sum        (frame_err_sum),
    .ideal_sum      (frame_ideal_sum),
    .evm            (reducer_evm),
    .ring_power     (ring_power),
    .ring_phase     (ring_phase),
    .ring_count     (ring_count),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_last       (res_last),
    .res_len        (res_len),
    .res_ready      (res_ready),
    .result_drops   (result_drops)
  );

  // Bank ports
  // The accumulating bank sees the read-modify-write, the idle bank the
  // reducer, and both the clear. Write data is zero for all but the
  // read-modify-write.
  logic         bank0_ce;
  logic         bank0_we;
  logic [7:0]   bank0_addr;
  logic [127:0] bank0_wdata;
  logic         bank1_ce;
  logic         bank1_we;
  logic [7:0]   bank1_addr;
  logic [127:0] bank1_wdata;

  assign bank0_ce = rmw_read[0] | rmw_write[0] | reducer_select[0] | banks_clearing;
  assign bank0_we = rmw_write[0] | (reducer_select[0] & reducer_write) | banks_clearing;
  assign bank0_wdata = rmw_write_data & {128{rmw_write[0]}};

  always_comb begin
    if (rmw_write[0]) begin
      bank0_addr = rmw_write_addr;
    end else if (rmw_read[0]) begin
      bank0_addr = rmw_read_addr;
    end else if (banks_clearing) begin
      bank0_addr = clear_addr;
    end else begin
      bank0_addr = reducer_addr;
    end
  end

  assign bank1_ce = rmw_read[1] | rmw_write[1] | reducer_select[1] | banks_clearing;
  assign bank1_we = rmw_write[1] | (reducer_select[1] & reducer_write) | banks_clearing;
  assign bank1_wdata = rmw_write_data & {128{rmw_write[1]}};

  always_comb begin
    if (rmw_write[1]) begin
      bank1_addr = rmw_write_addr;
    end else if (rmw_read[1]) begin
      bank1_addr = rmw_read_addr;
    end else if (banks_clearing) begin
      bank1_addr = clear_addr;
    end else begin
      bank1_addr = reducer_addr;
    end
  end

  sram_256x128 u_bank0 (
    .clk   (clk),
    .ce    (bank0_ce),
    .we    (bank0_we),
    .addr  (bank0_addr),
    .wdata (bank0_wdata),
    .rdata (bank0_rdata)
  );

  sram_256x128 u_bank1 (
    .clk   (clk),
    .ce    (bank1_ce),
    .we    (bank1_we),
    .addr  (bank1_addr),
    .wdata (bank1_wdata),
    .rdata (bank1_rdata)
  );

endmodule
