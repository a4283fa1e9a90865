// Restoring divider, one quotient bit per step, most significant first. The quotient register
// starts with the dividend, and the divisor must hold still while stepping.
module stat_divider #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             load,
  input  logic             step,
  input  logic [WIDTH-1:0] dividend,
  input  logic [WIDTH-1:0] divisor,
  output logic [WIDTH-1:0] quotient
);

  logic [WIDTH-1:0] remainder;
  logic [WIDTH:0]   shifted;
  logic [WIDTH+1:0] trial;

  assign shifted = {remainder, quotient[WIDTH-1]};
  assign trial = {1'b0, shifted} - {2'b00, divisor};

  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= '0;
      quotient <= dividend;
    end else if (step) begin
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
