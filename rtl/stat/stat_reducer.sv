// Reducer of the idle statistics bank, on its own gated clock. It sweeps the
// bank in entry order, writing each entry back as zero, and sums power and
// count per ring of the frame's modulation. Each ring is divided as soon as
// its last point is in, while the EVM ratio and its square root run from the
// start, and busy falls once every result is final.
module stat_reducer (
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  input  logic             bank,
  input  logic [2:0]       modulation,
  input  logic [7:0][31:0] delta_sum,
  input  logic [47:0]      err_sum,
  input  logic [47:0]      ideal_sum,
  input  logic [63:0]      bank0_rdata,
  input  logic [63:0]      bank1_rdata,

  output logic             busy,
  output logic [1:0]       ram_select,
  output logic             ram_write,
  output logic [7:0]       ram_addr,

  output logic [3:0]       nrings,
  output logic [7:0][15:0] ring_power,
  output logic [7:0][15:0] ring_offset,
  output logic [7:0][15:0] ring_phase,
  output logic [7:0][31:0] ring_count,
  output logic [15:0]      evm,
  output logic             rings_counted
);

  // Sweep geometry
  logic [2:0]  sweep_ring;
  logic [8:0]  sweep_points;
  logic [7:0]  sweep_base;

  /* verilator lint_off PINCONNECTEMPTY */
  ring_geometry u_sweep_geometry (
    .modulation   (modulation),
    .ring         (sweep_ring),
    .nrings       (nrings),
    .points       (sweep_points),
    .base         (sweep_base),
    .ideal_pow    (),
    .ideal_radius (),
    .ideal_phase  (),
    .recip        (),
    .cma_pow      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Sweep
  // Even steps read an entry and odd steps write it back as zero. ring_last
  // follows sweep_ring one edge later, which the two steps per entry allow.
  logic       setup;
  logic       sweep_active;
  logic       sweep_done;
  logic       sweep_past;
  logic [8:0] sweep_step;
  logic [8:0] ring_last;
  logic [7:0] sweep_entry;
  logic       sweep_at_last;
  logic       sweep_last_ring;

  assign sweep_entry = sweep_step[8:1];
  assign sweep_at_last = ({1'b0, sweep_entry} == ring_last) & ~sweep_past;
  assign sweep_last_ring = ({1'b0, sweep_ring} + 4'd1) == nrings;

  logic       issue_read;
  logic       issue_in_mod;
  logic       issue_last;
  logic [2:0] issue_ring;

  always_ff @(posedge clk) begin
    ring_last <= {1'b0, sweep_base} + sweep_points - 9'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      setup <= 1'b0;
      sweep_active <= 1'b0;
      sweep_done <= 1'b0;
      sweep_past <= 1'b0;
      sweep_step <= '0;
      sweep_ring <= '0;
      ram_select <= '0;
      ram_write <= 1'b0;
      ram_addr <= '0;
      issue_read <= 1'b0;
    end else if (start) begin
      setup <= 1'b1;
      sweep_active <= 1'b0;
      sweep_done <= 1'b0;
      sweep_past <= 1'b0;
      sweep_step <= '0;
      sweep_ring <= '0;
      ram_select <= '0;
      issue_read <= 1'b0;
    end else begin
      setup <= 1'b0;
      if (setup) begin
        sweep_active <= 1'b1;
      end
      issue_read <= sweep_active & ~sweep_step[0];
      if (sweep_active) begin
        ram_select <= {bank, ~bank};
        ram_write <= sweep_step[0];
        ram_addr <= sweep_entry;
        sweep_step <= sweep_step + 9'd1;
        if (sweep_step == 9'd511) begin
          sweep_active <= 1'b0;
          sweep_done <= 1'b1;
        end
        if (~sweep_step[0] & sweep_at_last) begin
          if (sweep_last_ring) begin
            sweep_past <= 1'b1;
          end else begin
            sweep_ring <= sweep_ring + 3'd1;
          end
        end
      end else begin
        ram_select <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_active & ~sweep_step[0]) begin
      issue_in_mod <= ~sweep_past;
      issue_last <= sweep_at_last;
      issue_ring <= sweep_ring;
    end
  end

  // Read data
  logic        fetch_read;
  logic        fetch_in_mod;
  logic        fetch_last;
  logic [2:0]  fetch_ring;
  logic        capture_valid;
  logic        capture_last;
  logic [2:0]  capture_ring;
  logic [31:0] capture_power;
  logic [31:0] capture_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_read <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      fetch_read <= issue_read;
      capture_valid <= fetch_read & fetch_in_mod;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read) begin
      fetch_in_mod <= issue_in_mod;
      fetch_last <= issue_last;
      fetch_ring <= issue_ring;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_read) begin
      capture_last <= fetch_last;
      capture_ring <= fetch_ring;
      if (bank) begin
        capture_power <= bank1_rdata[63:32];
        capture_count <= bank1_rdata[31:0];
      end else begin
        capture_power <= bank0_rdata[63:32];
        capture_count <= bank0_rdata[31:0];
      end
    end
  end

  // Ring sums
  logic             store_pending;
  logic [2:0]       store_ring;
  logic [31:0]      ring_power_acc;
  logic [31:0]      ring_count_acc;
  logic [7:0][31:0] ring_sum;
  logic [3:0]       rings_done;
  logic             result_write;
  logic [2:0]       result_ring;
  logic [31:0]      result_value;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      store_pending <= 1'b0;
      ring_power_acc <= '0;
      ring_count_acc <= '0;
      ring_sum <= '0;
      ring_count <= '0;
      rings_done <= '0;
    end else begin
      if (result_write) begin
        ring_sum[result_ring] <= result_value;
      end
      store_pending <= capture_valid & capture_last;
      if (capture_valid) begin
        ring_power_acc <= ring_power_acc + capture_power;
        ring_count_acc <= ring_count_acc + capture_count;
      end
      if (store_pending) begin
        ring_sum[store_ring] <= ring_power_acc;
        ring_count[store_ring] <= ring_count_acc;
        ring_power_acc <= '0;
        ring_count_acc <= '0;
        rings_done <= {1'b0, store_ring} + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      store_ring <= capture_ring;
    end
  end

  // Ring division
  // Both quotients share the count as divisor. The delta sum is divided by
  // magnitude and the sign put back, so the offset truncates toward zero.
  localparam logic [1:0] DIV_IDLE = 2'd0;
  localparam logic [1:0] DIV_START = 2'd1;
  localparam logic [1:0] DIV_RUN = 2'd2;
  localparam logic [1:0] DIV_FINISH = 2'd3;

  logic [1:0]  div_state;
  logic [3:0]  div_index;
  logic [2:0]  div_ring;
  logic [31:0] div_power;
  logic [31:0] div_delta;
  logic        div_negative;
  logic [31:0] div_count;
  logic [15:0] div_offset;
  logic [15:0] div_offset_q;
  logic [31:0] ring_delta;
  logic        div_ready;
  logic        power_busy;
  logic        delta_busy;
  // Only the low 16 quotient bits are reported. The dividers still run all
  // 32 steps, so the division is exact for any count.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] power_quotient;
  logic [31:0] delta_quotient;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] div_ideal_phase;

  assign div_ring = div_index[2:0];
  assign ring_delta = delta_sum[div_ring];
  assign div_ready = (div_index < nrings) & (div_index < rings_done);

  /* verilator lint_off PINCONNECTEMPTY */
  ring_geometry u_divide_geometry (
    .modulation   (modulation),
    .ring         (div_ring),
    .nrings       (),
    .points       (),
    .base         (),
    .ideal_pow    (),
    .ideal_radius (),
    .ideal_phase  (div_ideal_phase),
    .recip        (),
    .cma_pow      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk) begin
    if (rst | start) begin
      div_state <= DIV_IDLE;
      div_index <= '0;
      rings_counted <= 1'b1;
      ring_phase <= '0;
    end else begin
      case (div_state)
        DIV_IDLE: begin
          if (div_ready) begin
            div_power <= ring_sum[div_ring];
            div_negative <= ring_delta[31];
            if (ring_delta[31]) begin
              div_delta <= -ring_delta;
            end else begin
              div_delta <= ring_delta;
            end
            div_count <= ring_count[div_ring];
            if (ring_count[div_ring] == 32'd0) begin
              rings_counted <= 1'b0;
              div_state <= DIV_FINISH;
            end else begin
              div_state <= DIV_START;
            end
          end
        end
        DIV_START: begin
          div_state <= DIV_RUN;
        end
        DIV_RUN: begin
          if (~power_busy & ~delta_busy) begin
            div_offset_q <= div_offset;
            div_state <= DIV_FINISH;
          end
        end
        default: begin
          if (div_count != 32'd0) begin
            ring_phase[div_ring] <= div_ideal_phase + div_offset_q;
          end
          div_index <= div_index + 4'd1;
          div_state <= DIV_IDLE;
        end
      endcase
    end
  end

  assign div_offset = div_negative ? -delta_quotient[15:0] : delta_quotient[15:0];
  assign result_write = (div_state == DIV_RUN) & ~power_busy & ~delta_busy;
  assign result_ring = div_ring;
  assign result_value = {power_quotient[15:0], div_offset};

  for (genvar r = 0; r < 8; r++) begin : g_ring_result
    assign ring_power[r] = ring_sum[r][31:16];
    assign ring_offset[r] = ring_sum[r][15:0];
  end

  stat_divider #(
    .WIDTH (32)
  ) u_power_divider (
    .clk      (clk),
    .rst      (rst),
    .start    (div_state == DIV_START),
    .dividend (div_power),
    .divisor  (div_count),
    .busy     (power_busy),
    .quotient (power_quotient)
  );

  stat_divider #(
    .WIDTH (32)
  ) u_delta_divider (
    .clk      (clk),
    .rst      (rst),
    .start    (div_state == DIV_START),
    .dividend (div_delta),
    .divisor  (div_count),
    .busy     (delta_busy),
    .quotient (delta_quotient)
  );

  // EVM
  logic evm_busy;

  stat_evm u_evm (
    .clk       (clk),
    .rst       (rst),
    .start     (start),
    .err_sum   (err_sum),
    .ideal_sum (ideal_sum),
    .busy      (evm_busy),
    .evm       (evm)
  );

  // Completion
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (~setup & sweep_done & (ram_select == 2'b00) & (div_state == DIV_IDLE) & (div_index == nrings) & ~evm_busy) begin
      busy <= 1'b0;
    end
  end

endmodule
