// Stretches the synchronized core reset over 16 clk_core edges after its release
module core_reset_hold (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic scan_mode,
  output logic rst_out
);

  logic [3:0] count_q;
  logic hold_q;

  // Hold over counts 0 to 15
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      count_q <= 4'd0;
      hold_q <= 1'b1;
    end else if (hold_q) begin
      count_q <= count_q + 4'd1;
      hold_q <= ~&count_q;
    end
  end

  // Released in shift, like every synchronized reset
  assign rst_out = hold_q & ~scan_mode;

endmodule
