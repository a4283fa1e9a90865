// Tells clk_host whether clk_core has toggled within the last 16 clk_host cycles
module clock_monitor (
  input  logic clk,
  input  logic rst,
  input  logic clk_host,
  input  logic rst_host,
  output logic clock_seen
);

  logic [2:0] divider_q;
  logic toggle_sync;
  logic toggle_last_q;
  logic [4:0] seen_count_q;

  // Divided toggle, so that its changes are slower than clk_host and cannot alias
  always_ff @(posedge clk) begin
    if (rst) begin
      divider_q <= '0;
    end else begin
      divider_q <= divider_q + 3'd1;
    end
  end

  sync_bit u_sync_toggle (
    .clk (clk_host),
    .rst (rst_host),
    .d   (divider_q[2]),
    .q   (toggle_sync)
  );

  // Change detector and hold count
  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      toggle_last_q <= 1'b0;
      seen_count_q <= '0;
    end else begin
      toggle_last_q <= toggle_sync;
      if (toggle_sync != toggle_last_q) begin
        seen_count_q <= 5'd16;
      end else if (seen_count_q != '0) begin
        seen_count_q <= seen_count_q - 5'd1;
      end
    end
  end

  assign clock_seen = (seen_count_q != '0);

endmodule
