// Ring references, double-buffered, and the ring decision on the symbol power.
// The buffers switch on the edge that brings the frame's first data symbol
// into the car input register, so that symbol is already sliced against the
// new set.
module ring_slicer
  import sifaka_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        symbol_valid,
  input  sym_tag_t    symbol_tag,
  input  logic [15:0] power,
  input  logic        ref_load_valid,
  input  ring_ref_t   ref_load,
  output logic [2:0]  ring,
  output logic [2:0]  modulation,
  output logic [15:0] ideal_pow,
  output logic [15:0] phase
);

  // Ideal geometry of the incoming dwell, or of QPSK in reset
  logic        load_ideal;
  logic        swap_waiting;
  logic [2:0]  ideal_modulation;
  logic [3:0]  ideal_nrings [8];
  logic [15:0] ideal_power [8];
  logic [15:0] ideal_angle [8];

  assign load_ideal = rst || (symbol_valid && symbol_tag.first_data && symbol_tag.dwell_first);
  assign ideal_modulation = rst ? 3'd0 : symbol_tag.modulation;

  for (genvar i = 0; i < 8; i++) begin : g_ideal
    ring_geometry u_geometry (
      .modulation   (ideal_modulation),
      .ring         (3'(i)),
      .nrings       (ideal_nrings[i]),
      .points       (),
      .base         (),
      .ideal_pow    (ideal_power[i]),
      .ideal_radius (),
      .ideal_phase  (ideal_angle[i]),
      .recip        (),
      .cma_pow      ()
    );
  end

  // Buffers. A load arriving with a swap lands in the emptied waiting buffer.
  logic [16:0] active_threshold [7];
  logic [15:0] active_phase [8];
  logic [15:0] active_ideal [8];
  logic [6:0]  active_mask;
  logic [2:0]  active_modulation;
  logic [16:0] waiting_threshold [7];
  logic [15:0] waiting_phase [8];
  logic        waiting_full;

  assign swap_waiting = symbol_valid && symbol_tag.first_data && !symbol_tag.dwell_first && waiting_full;

  // The active and waiting sets are clocked only when they load
  logic active_clk;
  logic waiting_clk;

  clock_gate u_active_gate (
    .clk_in     (clk),
    .enable     (load_ideal | swap_waiting),
    .force_open (rst),
    .scan_en    (scan_en),
    .clk_out    (active_clk)
  );

  clock_gate u_waiting_gate (
    .clk_in     (clk),
    .enable     (ref_load_valid),
    .force_open (rst),
    .scan_en    (scan_en),
    .clk_out    (waiting_clk)
  );

  always_ff @(posedge active_clk) begin
    if (load_ideal) begin
      for (int i = 0; i < 7; i++) begin
        active_threshold[i] <= 17'(ideal_power[i]) + 17'(ideal_power[i + 1]);
        active_mask[i] <= 4'(i + 1) < ideal_nrings[0];
      end
      for (int i = 0; i < 8; i++) begin
        active_phase[i] <= ideal_angle[i];
        active_ideal[i] <= ideal_power[i];
      end
      active_modulation <= ideal_modulation;
    end else if (swap_waiting) begin
      for (int i = 0; i < 7; i++) begin
        active_threshold[i] <= waiting_threshold[i];
      end
      for (int i = 0; i < 8; i++) begin
        active_phase[i] <= waiting_phase[i];
      end
    end
  end

  // Every load enters, because the statistics unit sends only the sets that meet the entry
  // conditions, its own dwell and lock checks included.
  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_full <= 1'b0;
    end else if (ref_load_valid) begin
      waiting_full <= 1'b1;
    end else if (load_ideal || swap_waiting) begin
      waiting_full <= 1'b0;
    end
  end

  always_ff @(posedge waiting_clk) begin
    if (ref_load_valid) begin
      for (int i = 0; i < 7; i++) begin
        waiting_threshold[i] <= 17'(ref_load.power[i]) + 17'(ref_load.power[i + 1]);
      end
      for (int i = 0; i < 8; i++) begin
        waiting_phase[i] <= ref_load.phase[i];
      end
    end
  end

  // Ring decision, 2 y_pow against the midpoints of neighbouring rings
  logic [6:0] above;
  logic [2:0] count;

  always_comb begin
    count = '0;
    for (int i = 0; i < 7; i++) begin
      above[i] = active_mask[i] && ({1'b0, power, 1'b0} > {1'b0, active_threshold[i]});
      count = count + 3'(above[i]);
    end
  end

  always_ff @(posedge clk) begin
    ring <= count;
    modulation <= active_modulation;
    ideal_pow <= active_ideal[count];
    phase <= active_phase[count];
  end

endmodule
