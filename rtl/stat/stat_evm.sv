// EVM of a frame, floor(sqrt(min(2^32 - 1, floor(2^32 err / ideal)))), and 0 for an ideal sum
// of 0. A restoring division of err followed by 32 zero bits gives one ratio bit per cycle. Its
// first step divides err itself, and a quotient bit there means err is not below ideal, so the
// ratio saturates and the root is 65535. The square root then runs in the same registers: the
// ratio shifts out as the radicand, the low remainder bits hold the root's remainder and the
// root builds up in the result.
module stat_evm (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [47:0] err_sum,
  input  logic [47:0] ideal_sum,
  output logic        busy,
  output logic [15:0] evm
);

  localparam logic [1:0] EVM_IDLE = 2'd0;
  localparam logic [1:0] EVM_DIVIDE = 2'd1;
  localparam logic [1:0] EVM_ROOT = 2'd2;

  logic [1:0]  state;
  logic [5:0]  steps;
  logic [47:0] remainder;
  logic [31:0] ratio;

  // Division step
  // The shifted remainder is below 2 ideal, and below ideal wherever it is kept, so 48 bits
  // hold it.
  logic [48:0] shifted;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [49:0] trial;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        below;

  assign shifted = {remainder, ratio[31]};
  assign trial = {1'b0, shifted} - {2'b00, ideal_sum};
  assign below = trial[49];

  // Root step
  logic [17:0] root_remainder;
  logic [15:0] root_next;

  stat_sqrt u_sqrt (
    .remainder      (remainder[15:0]),
    .radicand_pair  (ratio[31:30]),
    .root           (evm),
    .next_remainder (root_remainder),
    .next_root      (root_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= EVM_IDLE;
      busy <= 1'b0;
      evm <= '0;
    end else if (start) begin
      steps <= '0;
      remainder <= {1'b0, err_sum[47:1]};
      ratio <= {err_sum[0], 31'd0};
      evm <= '0;
      if (ideal_sum == 48'd0) begin
        busy <= 1'b0;
        state <= EVM_IDLE;
      end else begin
        busy <= 1'b1;
        state <= EVM_DIVIDE;
      end
    end else begin
      case (state)
        EVM_DIVIDE: begin
          steps <= steps + 6'd1;
          ratio <= {ratio[30:0], ~below};
          if (below) begin
            remainder <= shifted[47:0];
          end else begin
            remainder <= trial[47:0];
          end
          if ((steps == 6'd0) & ~below) begin
            evm <= 16'hFFFF;
            busy <= 1'b0;
            state <= EVM_IDLE;
          end else if (steps == 6'd32) begin
            remainder <= '0;
            steps <= '0;
            state <= EVM_ROOT;
          end
        end
        EVM_ROOT: begin
          steps <= steps + 6'd1;
          ratio <= {ratio[29:0], 2'b00};
          remainder[17:0] <= root_remainder;
          evm <= root_next;
          if (steps == 6'd15) begin
            busy <= 1'b0;
            state <= EVM_IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
