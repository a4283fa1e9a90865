// Release 1.1 and current equalizer side by side on the same inputs, compared at every falling edge
module eq_compare_pair
  import sifaka_pkg::*;
#(
  parameter int EQ_TAPS = 6
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               checking,
  input  logic [11:0]        x_i,
  input  logic [11:0]        x_q,
  input  logic               sym_strobe,
  input  logic               sym_offset,
  input  sym_tag_t           sym_tag,
  input  cfg_t               cfg,
  input  cfg_t               cfg_new,
  input  logic               miss_valid,
  input  logic               miss_update,
  input  logic               miss_decided,
  input  logic signed [14:0] miss_i,
  input  logic signed [14:0] miss_q,
  input  logic signed [11:0] miss_cos,
  input  logic signed [11:0] miss_sin,
  output int                 mismatches,
  output int                 updates,
  output int                 frozen_updates,
  output int                 weight_changes
);

  logic        ref_y_valid;
  logic [13:0] ref_y_i;
  logic [13:0] ref_y_q;
  logic [15:0] ref_y_pow;
  sym_tag_t    ref_y_tag;
  logic        new_y_valid;
  logic [13:0] new_y_i;
  logic [13:0] new_y_q;
  logic [15:0] new_y_pow;
  sym_tag_t    new_y_tag;

  eq_reference #(
    .EQ_TAPS (EQ_TAPS)
  ) reference (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .x_i          (x_i),
    .x_q          (x_q),
    .sym_strobe   (sym_strobe),
    .sym_offset   (sym_offset),
    .sym_tag      (sym_tag),
    .cfg          (cfg),
    .miss_valid   (miss_valid),
    .miss_update  (miss_update),
    .miss_decided (miss_decided),
    .miss_i       (miss_i),
    .miss_q       (miss_q),
    .miss_cos     (miss_cos),
    .miss_sin     (miss_sin),
    .y_valid      (ref_y_valid),
    .y_i          (ref_y_i),
    .y_q          (ref_y_q),
    .y_pow        (ref_y_pow),
    .y_tag        (ref_y_tag)
  );

  eq #(
    .EQ_TAPS (EQ_TAPS)
  ) shared (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .x_i          (x_i),
    .x_q          (x_q),
    .sym_strobe   (sym_strobe),
    .sym_offset   (sym_offset),
    .sym_tag      (sym_tag),
    .cfg          (cfg_new),
    .miss_valid   (miss_valid),
    .miss_update  (miss_update),
    .miss_decided (miss_decided),
    .miss_i       (miss_i),
    .miss_q       (miss_q),
    .miss_cos     (miss_cos),
    .miss_sin     (miss_sin),
    .y_valid      (new_y_valid),
    .y_i          (new_y_i),
    .y_q          (new_y_q),
    .y_pow        (new_y_pow),
    .y_tag        (new_y_tag)
  );

  // Tap weights of both designs
  logic [47:0] ref_weight [EQ_TAPS];
  logic [47:0] new_weight [EQ_TAPS];

  for (genvar t = 0; t < EQ_TAPS; t++) begin : g_weight
    assign ref_weight[t] = {reference.g_tap[t].u_tap.w_i, reference.g_tap[t].u_tap.w_q};
    assign new_weight[t] = {shared.g_tap[t].u_tap.w_i, shared.g_tap[t].u_tap.w_q};
  end

  task automatic report(input string what, input logic [63:0] expected, input logic [63:0] seen);
    mismatches++;
    if (mismatches <= 10) begin
      $display("ERROR %0t: mismatch at %0d taps in %s, release 1.1 %h, now %h", $time, EQ_TAPS, what, expected,
               seen);
    end
  endtask

  // y, y_pow and y_tag are compared in the cycle of y_valid, the only one in
  // which any unit reads them
  initial begin
    mismatches = 0;
    updates = 0;
    frozen_updates = 0;
    weight_changes = 0;
  end

  logic [47:0] centre_before;

  always @(negedge clk) begin
    if (checking) begin
      if (ref_y_valid !== new_y_valid) begin
        report("y_valid", 64'(ref_y_valid), 64'(new_y_valid));
      end
      if (ref_y_valid === 1'b1) begin
        if ({ref_y_i, ref_y_q} !== {new_y_i, new_y_q} || $isunknown({new_y_i, new_y_q})) begin
          report("y", 64'({ref_y_i, ref_y_q}), 64'({new_y_i, new_y_q}));
        end
        if (ref_y_pow !== new_y_pow || $isunknown(new_y_pow)) begin
          report("y_pow", 64'(ref_y_pow), 64'(new_y_pow));
        end
        if (ref_y_tag !== new_y_tag || $isunknown(new_y_tag)) begin
          report("y_tag", 64'(ref_y_tag), 64'(new_y_tag));
        end
      end
      for (int t = 0; t < EQ_TAPS; t++) begin
        if (ref_weight[t] !== new_weight[t] || $isunknown(new_weight[t])) begin
          report($sformatf("weight %0d", t), 64'(ref_weight[t]), 64'(new_weight[t]));
        end
      end

      // Activity, so that a pass means something
      if (shared.g_tap[0].u_tap.update_valid[4] === 1'b1) begin
        if (cfg.eq_freeze) begin
          frozen_updates++;
        end else begin
          updates++;
        end
      end
      if (ref_weight[EQ_TAPS / 2 - 1] !== centre_before) begin
        weight_changes++;
      end
    end
    centre_before = ref_weight[EQ_TAPS / 2 - 1];
  end

endmodule
