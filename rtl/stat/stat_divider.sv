// Restoring divider, one quotient bit per cycle, most significant first. The
// divisor must hold still while busy.
module stat_divider #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  input  logic [WIDTH-1:0] dividend,
  input  logic [WIDTH-1:0] divisor,
  output logic             busy,
  output logic [WIDTH-1:0] quotient
);

  localparam int COUNT_WIDTH = $clog2(WIDTH + 1);

  logic [WIDTH-1:0]       remainder;
  logic [COUNT_WIDTH-1:0] steps_left;
  logic [WIDTH:0]         shifted;
  logic [WIDTH+1:0]       trial;

  assign shifted = {remainder, quotient[WIDTH-1]};
  assign trial = {1'b0, shifted} - {2'b00, divisor};

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      steps_left <= '0;
    end else if (start) begin
      busy <= 1'b1;
      steps_left <= COUNT_WIDTH'(WIDTH);
    end else if (busy) begin
      steps_left <= steps_left - 1'b1;
      if (steps_left == COUNT_WIDTH'(1)) begin
        busy <= 1'b0;
      end
    end
  end

  // Step
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= '0;
      quotient <= dividend;
    end else if (busy) begin
      if (trial[WIDTH+1]) begin
        remainder <= shifted[WIDTH-1:0];
        quotient <= {quotient[WIDTH-2:0], 1'b0};
      end else begin
        remainder <= trial[WIDTH-1:0];
        quotient <= {quotient[WIDTH-2:0], 1'b1};
      end
    end
  end

endmodule
