// Proportional-integral loop filter and 32-bit phase accumulator
module loop_filter (
  input  logic               clk,
  input  logic               rst,
  input  logic               error_valid,
  input  logic signed [15:0] error,
  input  logic        [4:0]  ki_shift,
  input  logic        [4:0]  kp_shift,
  output logic               angle_load,
  output logic        [9:0]  angle
);

  logic signed [31:0] scaled;
  logic signed [31:0] integral;
  logic signed [31:0] frequency;
  logic signed [31:0] step;
  logic               step_valid;

  assign scaled = {error, 16'd0};
  assign integral = frequency + (scaled >>> ki_shift);

  // Integral path, and the phase step F + P summed with it
  always_ff @(posedge clk) begin
    if (rst) begin
      frequency <= '0;
      step_valid <= 1'b0;
    end else begin
      if (error_valid) begin
        frequency <= integral;
      end
      step_valid <= error_valid;
    end
    step <= integral + (scaled >>> kp_shift);
  end

  // Phase accumulator. It holds the phase plus half a table step, so the
  // table angle, rounded to 1024 steps, is its top ten bits.
  localparam logic [31:0] HALF_STEP = 32'h0020_0000;

  logic [31:0] rounded;
  logic [31:0] rounded_next;

  assign rounded_next = rounded + step;

  always_ff @(posedge clk) begin
    if (rst) begin
      rounded <= HALF_STEP;
    end else if (step_valid) begin
      rounded <= rounded_next;
    end
  end

  assign angle_load = step_valid;
  assign angle = rounded_next[31:22];

endmodule
