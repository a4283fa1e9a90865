// Sine and cosine of a 1024-step angle from a quarter-wave table, two cycles
module sine_table (
  input  logic               clk,
  input  logic               rst,
  input  logic               load,
  input  logic [9:0]         angle,
  output logic signed [11:0] cosine,
  output logic signed [11:0] sine
);

  // Fold into the first quadrant. Reset leaves angle 0.
  logic [9:0] cosine_angle;
  logic [8:0] sine_index;
  logic [8:0] cosine_index;
  logic       sine_negate;
  logic       cosine_negate;

  assign cosine_angle = angle + 10'd256;

  always_ff @(posedge clk) begin
    if (rst) begin
      sine_index <= 9'd0;
      sine_negate <= 1'b0;
      cosine_index <= 9'd256;
      cosine_negate <= 1'b0;
    end else if (load) begin
      sine_index <= angle[8] ? 9'd256 - {1'b0, angle[7:0]} : {1'b0, angle[7:0]};
      sine_negate <= angle[9];
      cosine_index <= cosine_angle[8] ? 9'd256 - {1'b0, cosine_angle[7:0]} : {1'b0, cosine_angle[7:0]};
      cosine_negate <= cosine_angle[9];
    end
  end

  // Table and sign
  logic [10:0] sine_magnitude;
  logic [10:0] cosine_magnitude;

  quarter_sine u_sine (
    .index (sine_index),
    .value (sine_magnitude)
  );

  quarter_sine u_cosine (
    .index (cosine_index),
    .value (cosine_magnitude)
  );

  always_ff @(posedge clk) begin
    sine <= sine_negate ? -signed'({1'b0, sine_magnitude}) : signed'({1'b0, sine_magnitude});
    cosine <= cosine_negate ? -signed'({1'b0, cosine_magnitude}) : signed'({1'b0, cosine_magnitude});
  end

endmodule
