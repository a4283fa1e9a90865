// Reset synchronizer, asserted asynchronously and released on clk
module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [STAGES-1:0] stage_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_q <= '0;
    end else begin
      stage_q <= {stage_q[STAGES-2:0], 1'b1};
    end
  end

  // Hold the reset inactive in shift
  assign rst_out_n = stage_q[STAGES-1] | scan_mode;

endmodule
