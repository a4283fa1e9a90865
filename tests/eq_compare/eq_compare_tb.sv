// Random comparison of the release 1.1 and the current equalizer at every tap count from 4 to 8
module eq_compare_tb;
  import sifaka_pkg::*;

  localparam int MIN_TAPS = 4;
  localparam int MAX_TAPS = 8;
  localparam int SIZES = MAX_TAPS - MIN_TAPS + 1;

  // The carrier's error vector of a symbol arrives 17 cycles after y_valid,
  // which is 8 edges after the acquisition unit's strobe
  localparam int MISS_LAG = 25;

  int unsigned cycles = 300_000;
  int unsigned seed = 1;
  bit          freeze_early;

  logic clk = 1'b0;

  always #1 clk = ~clk;

  // Inputs as the acquisition unit, the carrier unit and the registers drive them
  logic                  rst;
  logic                  checking;
  logic [11:0]           x_i;
  logic [11:0]           x_q;
  logic                  sym_strobe;
  logic                  sym_offset;
  sym_tag_t              sym_tag;
  cfg_t                  cfg;
  cfg_t                  cfg_new;
  logic                  freeze_next;
  logic                  miss_valid;
  logic                  miss_update;
  logic                  miss_decided;
  logic signed [14:0]    miss_i;
  logic signed [14:0]    miss_q;
  logic signed [11:0]    miss_cos;
  logic signed [11:0]    miss_sin;
  logic [MISS_LAG - 1:0] symbol_lag;
  logic                  frame_lock;
  logic                  pilot_lock;
  int                    reset_left;
  int unsigned           sample_shift;
  int unsigned           error_shift;

  // The planted fault hands the current equalizer eq_freeze one edge before the reference gets it
  always_comb begin
    cfg_new = cfg;
    if (freeze_early) begin
      cfg_new.eq_freeze = freeze_next;
    end
  end

  assign miss_valid = symbol_lag[MISS_LAG - 1];

  function automatic bit chance(input int unsigned one_in);
    return ($urandom % one_in) == 0;
  endfunction

  // Counts
  int unsigned symbols;
  int unsigned core_resets;
  int unsigned tap_resets;
  int unsigned shift_writes;
  int unsigned freeze_edges;
  int unsigned decided_errors;
  int unsigned modulus_errors;

  always @(posedge clk) begin
    // Core reset of 16 to 40 edges, the acquisition unit's chain gives zeros throughout
    if (reset_left > 0) begin
      reset_left <= reset_left - 1;
      rst <= 1'b1;
    end else if (chance(20_000)) begin
      reset_left <= 15 + int'($urandom % 25);
      rst <= 1'b1;
      core_resets <= core_resets + 1;
      sample_shift <= $urandom % 5;
      error_shift <= $urandom % 4;
    end else begin
      rst <= 1'b0;
    end

    // Samples, strobe, offset and tag
    if (rst) begin
      x_i <= '0;
      x_q <= '0;
      sym_strobe <= 1'b0;
      sym_offset <= 1'b0;
      sym_tag <= '0;
    end else begin
      if (chance(16)) begin
        x_i <= '0;
        x_q <= '0;
      end else begin
        x_i <= 12'($signed(12'($urandom)) >>> sample_shift);
        x_q <= 12'($signed(12'($urandom)) >>> sample_shift);
      end
      sym_strobe <= !sym_strobe;
      if (!sym_strobe) begin
        symbols <= symbols + 1;
        if (chance(4)) begin
          sym_offset <= !sym_offset;
        end
        sym_tag <= {$urandom, $urandom};
      end
    end

    // Error vector from the carrier unit, with frame lock and pilot lock
    // held over runs of symbols
    if (rst) begin
      symbol_lag <= '0;
    end else begin
      symbol_lag <= {symbol_lag[MISS_LAG - 2:0], sym_strobe};
    end
    if (chance(500)) begin
      frame_lock <= !frame_lock;
    end
    if (chance(700)) begin
      pilot_lock <= !pilot_lock;
    end
    miss_update <= frame_lock && !chance(8);
    miss_decided <= pilot_lock;
    miss_i <= 15'($signed(15'($urandom)) >>> error_shift);
    miss_q <= 15'($signed(15'($urandom)) >>> error_shift);
    miss_cos <= 12'($urandom);
    miss_sin <= 12'($urandom);
    if (miss_valid && miss_update) begin
      if (miss_decided) begin
        decided_errors <= decided_errors + 1;
      end else begin
        modulus_errors <= modulus_errors + 1;
      end
    end

    // Register writes at random edges: freeze, tap reset and step size
    cfg.eq_freeze <= freeze_next;
    if (chance(300)) begin
      freeze_next <= !freeze_next;
      freeze_edges <= freeze_edges + 1;
    end
    cfg.eq_reset <= chance(3000);
    if (cfg.eq_reset) begin
      tap_resets <= tap_resets + 1;
    end
    if (chance(1000)) begin
      cfg.eq_mu_shift <= chance(4) ? 5'($urandom) : 5'(4 + $urandom % 10);
      shift_writes <= shift_writes + 1;
    end
  end

  // One pair of equalizers per tap count
  int mismatches [SIZES];
  int updates [SIZES];
  int frozen_updates [SIZES];
  int weight_changes [SIZES];

  for (genvar size = 0; size < SIZES; size++) begin : g_size
    eq_compare_pair #(
      .EQ_TAPS (MIN_TAPS + size)
    ) u_pair (
      .clk            (clk),
      .rst            (rst),
      .checking       (checking),
      .x_i            (x_i),
      .x_q            (x_q),
      .sym_strobe     (sym_strobe),
      .sym_offset     (sym_offset),
      .sym_tag        (sym_tag),
      .cfg            (cfg),
      .cfg_new        (cfg_new),
      .miss_valid     (miss_valid),
      .miss_update    (miss_update),
      .miss_decided   (miss_decided),
      .miss_i         (miss_i),
      .miss_q         (miss_q),
      .miss_cos       (miss_cos),
      .miss_sin       (miss_sin),
      .mismatches     (mismatches[size]),
      .updates        (updates[size]),
      .frozen_updates (frozen_updates[size]),
      .weight_changes (weight_changes[size])
    );
  end

  int total_mismatches;

  always @(negedge clk) begin
    total_mismatches = 0;
    for (int size = 0; size < SIZES; size++) begin
      total_mismatches += mismatches[size];
    end
    if (total_mismatches >= 20) begin
      $display("EQ COMPARE FAIL after %0d mismatches", total_mismatches);
      $fatal(1, "EQ COMPARE FAIL");
    end
  end

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    freeze_early = $test$plusargs("fault_freeze_early");
    if (freeze_early) begin
      $display("NOTE fault planted: the current equalizer takes eq_freeze one edge early");
    end
    void'($urandom(seed));

    // Power-up, then the first core reset from random configuration bits
    checking = 1'b0;
    rst = 1'b1;
    reset_left = 20;
    symbols = 0;
    core_resets = 0;
    tap_resets = 0;
    shift_writes = 0;
    freeze_edges = 0;
    decided_errors = 0;
    modulus_errors = 0;
    frame_lock = 1'b1;
    pilot_lock = 1'b0;
    sample_shift = 1;
    error_shift = 1;
    freeze_next = 1'b0;
    cfg = cfg_t'({$urandom, $urandom, $urandom, $urandom});
    cfg.eq_freeze = 1'b0;
    cfg.eq_reset = 1'b0;
    cfg.eq_mu_shift = 5'd8;
    wait (reset_left == 0 && rst == 1'b0);
    @(posedge clk);
    checking = 1'b1;

    repeat (cycles) @(posedge clk);
    @(negedge clk);

    $display("");
    $display("taps  mismatches  updates  frozen at W  centre tap changes");
    for (int size = 0; size < SIZES; size++) begin
      $display("%4d  %10d  %7d  %11d  %18d", MIN_TAPS + size, mismatches[size], updates[size], frozen_updates[size],
               weight_changes[size]);
    end
    $display("");
    $display("NOTE %0d cycles, %0d symbols, %0d core resets, %0d tap resets, %0d step size writes, %0d freeze changes",
             cycles, symbols, core_resets, tap_resets, shift_writes, freeze_edges);
    $display("NOTE %0d error vectors marked for update, %0d decided and %0d constant-modulus",
             decided_errors + modulus_errors, decided_errors, modulus_errors);

    total_mismatches = 0;
    for (int size = 0; size < SIZES; size++) begin
      total_mismatches += mismatches[size];
      if (updates[size] == 0 || frozen_updates[size] == 0 || weight_changes[size] == 0) begin
        $fatal(1, "EQ COMPARE FAIL: no update activity at %0d taps", MIN_TAPS + size);
      end
    end
    if (total_mismatches > 0) begin
      $fatal(1, "EQ COMPARE FAIL (%0d mismatches)", total_mismatches);
    end
    $display("EQ COMPARE PASS");
    $finish;
  end

endmodule
