// Integer square root of a 32-bit value, two radicand bits per cycle.
module stat_sqrt (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [31:0] value,
  output logic        busy,
  output logic [15:0] root
);

  logic [31:0] radicand;
  // Before each step the remainder is below 2^16, so its top bits only
  // matter after the last one.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] remainder;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]  steps_left;
  logic [17:0] shifted;
  logic [17:0] trial_root;
  logic [18:0] trial;

  assign shifted = {remainder[15:0], radicand[31:30]};
  assign trial_root = {root, 2'b01};
  assign trial = {1'b0, shifted} - {1'b0, trial_root};

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      steps_left <= '0;
    end else if (start) begin
      busy <= 1'b1;
      steps_left <= 5'd16;
    end else if (busy) begin
      steps_left <= steps_left - 5'd1;
      if (steps_left == 5'd1) begin
        busy <= 1'b0;
      end
    end
  end

  // Step
  always_ff @(posedge clk) begin
    if (start) begin
      radicand <= value;
      remainder <= '0;
      root <= '0;
    end else if (busy) begin
      radicand <= {radicand[29:0], 2'b00};
      if (trial[18]) begin
        remainder <= shifted;
        root <= {root[14:0], 1'b0};
      end else begin
        remainder <= trial[17:0];
        root <= {root[14:0], 1'b1};
      end
    end
  end

endmodule
