// Proportional-integral loop filter and 32-bit phase accumulator
module loop_filter (
  input  logic               clk,
  input  logic               rst,
  input  logic               error_valid,
  input  logic signed [15:0] error,
  input  logic        [4:0]  ki_shift,
  input  logic        [4:0]  kp_shift,
  output logic        [31:0] phase
);

  logic signed [31:0] scaled;
  logic signed [31:0] frequency;
  logic signed [31:0] proportional;
  logic               step_valid;

  assign scaled = {error, 16'd0};

  // Integral path
  always_ff @(posedge clk) begin
    if (rst) begin
      frequency <= '0;
      step_valid <= 1'b0;
    end else begin
      if (error_valid) begin
        frequency <= frequency + (scaled >>> ki_shift);
      end
      step_valid <= error_valid;
    end
    proportional <= scaled >>> kp_shift;
  end

  // Phase accumulator
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else if (step_valid) begin
      phase <= phase + frequency + proportional;
    end
  end

endmodule
