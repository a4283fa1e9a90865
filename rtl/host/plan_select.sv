// Plan select for the clock switch, with a one-deep pending plan. A plan write during a switch
// is held and applied once the running leg, synchronized into clk_host, equals the select. After
// rst_plan the start of leg A counts as a switch in progress until leg A is seen on or 16 cycles
// have passed, so a plan B write never overlaps leg A's start and still works with clk_a absent.
module plan_select (
  input  logic       clk_host,
  input  logic       rst_plan,
  input  logic       plan_write,
  input  logic       plan_value,
  input  logic       leg_a_on,
  input  logic       leg_b_on,
  output logic       plan_sel,
  output logic [5:0] plan_status
);

  logic [1:0] leg_sync;
  logic leg_a_sync;
  logic leg_b_sync;
  logic select_q;
  logic pending_valid_q;
  logic pending_plan_q;
  logic switching_q;
  logic leg_matches;
  logic done;
  logic apply;
  logic apply_value;
  logic [3:0] startup_count_q;
  logic starting_q;
  logic startup_timeout;

  sync_bit #(
    .WIDTH (2)
  ) u_sync_legs (
    .clk (clk_host),
    .rst (rst_plan),
    .d   ({leg_b_on, leg_a_on}),
    .q   (leg_sync)
  );

  assign leg_a_sync = leg_sync[0];
  assign leg_b_sync = leg_sync[1];
  assign leg_matches = select_q ? (leg_b_sync & ~leg_a_sync) : (leg_a_sync & ~leg_b_sync);
  assign startup_timeout = starting_q & (startup_count_q == 4'd15);
  assign done = switching_q & (leg_matches | startup_timeout);

  // A plan write in the cycle the switch is done is newer than the pending plan
  assign apply = (plan_write & (~switching_q | done)) | (done & pending_valid_q);
  assign apply_value = plan_write ? plan_value : pending_plan_q;

  always_ff @(posedge clk_host) begin
    if (rst_plan) begin
      select_q <= 1'b0;
      switching_q <= 1'b1;
      pending_valid_q <= 1'b0;
      pending_plan_q <= 1'b0;
    end else begin
      if (apply) begin
        select_q <= apply_value;
        switching_q <= (apply_value != select_q);
        pending_valid_q <= 1'b0;
      end else if (plan_write) begin
        pending_valid_q <= 1'b1;
        pending_plan_q <= plan_value;
      end else if (done) begin
        switching_q <= 1'b0;
      end
    end
  end

  // Start-up count; the start-up ends at the first done
  always_ff @(posedge clk_host) begin
    if (rst_plan) begin
      startup_count_q <= '0;
      starting_q <= 1'b1;
    end else begin
      if (done) begin
        starting_q <= 1'b0;
      end
      if (startup_count_q != 4'd15) begin
        startup_count_q <= startup_count_q + 4'd1;
      end
    end
  end

  assign plan_sel = select_q;
  assign plan_status = {switching_q, leg_b_sync, leg_a_sync,
                        pending_plan_q & pending_valid_q, pending_valid_q, select_q};

endmodule
