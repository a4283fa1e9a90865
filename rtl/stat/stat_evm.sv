// EVM of a frame, floor(sqrt(min(2^32 - 1, floor(2^32 err / ideal)))), and 0
// for an ideal sum of 0. The ratio is a restoring division whose 49-bit trial
// subtraction takes three edges per bit: the low 24 bits, the high bits with
// the low borrow, and then the choice of remainder. Its first pass compares
// err with ideal unshifted, and saturates when err is not smaller.
module stat_evm (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [47:0] err_sum,
  input  logic [47:0] ideal_sum,
  output logic        busy,
  output logic [15:0] evm
);

  localparam logic [2:0] EVM_IDLE = 3'd0;
  localparam logic [2:0] EVM_ZERO = 3'd1;
  localparam logic [2:0] EVM_LOW = 3'd2;
  localparam logic [2:0] EVM_HIGH = 3'd3;
  localparam logic [2:0] EVM_SELECT = 3'd4;
  localparam logic [2:0] EVM_ROOT_START = 3'd5;
  localparam logic [2:0] EVM_ROOT = 3'd6;

  logic [2:0]  state;
  logic        compare;
  logic [5:0]  steps_left;
  logic [47:0] remainder;
  logic [31:0] ratio;
  logic [23:0] low_diff;
  logic        low_borrow;
  logic [23:0] high_diff;
  logic        high_borrow;
  logic [48:0] trial_operand;
  logic [24:0] low_trial;
  logic        root_busy;
  logic [15:0] root;

  // Bit 24 of a high half without borrow is always zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0] high_trial;
  /* verilator lint_on UNUSEDSIGNAL */

  // Trial subtraction
  assign trial_operand = compare ? {1'b0, remainder} : {remainder, 1'b0};
  assign low_trial = {1'b0, trial_operand[23:0]} - {1'b0, ideal_sum[23:0]};
  assign high_trial = {1'b0, trial_operand[48:24]} - {2'b00, ideal_sum[47:24]} - {25'd0, low_borrow};

  always_ff @(posedge clk) begin
    if (state == EVM_LOW) begin
      low_diff <= low_trial[23:0];
      low_borrow <= low_trial[24];
    end
    if (state == EVM_HIGH) begin
      high_diff <= high_trial[23:0];
      high_borrow <= high_trial[25];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= EVM_IDLE;
      busy <= 1'b0;
      evm <= '0;
    end else if (start) begin
      state <= EVM_ZERO;
      busy <= 1'b1;
      compare <= 1'b1;
      steps_left <= 6'd32;
      remainder <= err_sum;
      ratio <= '0;
    end else begin
      case (state)
        EVM_ZERO: begin
          if (ideal_sum == 48'd0) begin
            evm <= '0;
            busy <= 1'b0;
            state <= EVM_IDLE;
          end else begin
            state <= EVM_LOW;
          end
        end
        EVM_LOW: begin
          state <= EVM_HIGH;
        end
        EVM_HIGH: begin
          state <= EVM_SELECT;
        end
        EVM_SELECT: begin
          if (compare) begin
            compare <= 1'b0;
            if (high_borrow) begin
              state <= EVM_LOW;
            end else begin
              ratio <= 32'hFFFF_FFFF;
              state <= EVM_ROOT_START;
            end
          end else begin
            if (high_borrow) begin
              remainder <= trial_operand[47:0];
              ratio <= {ratio[30:0], 1'b0};
            end else begin
              remainder <= {high_diff, low_diff};
              ratio <= {ratio[30:0], 1'b1};
            end
            steps_left <= steps_left - 6'd1;
            if (steps_left == 6'd1) begin
              state <= EVM_ROOT_START;
            end else begin
              state <= EVM_LOW;
            end
          end
        end
        EVM_ROOT_START: begin
          state <= EVM_ROOT;
        end
        EVM_ROOT: begin
          if (~root_busy) begin
            evm <= root;
            busy <= 1'b0;
            state <= EVM_IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Square root
  stat_sqrt u_sqrt (
    .clk   (clk),
    .rst   (rst),
    .start (state == EVM_ROOT_START),
    .value (ratio),
    .busy  (root_busy),
    .root  (root)
  );

endmodule
