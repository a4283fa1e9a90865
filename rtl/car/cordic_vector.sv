// Vectoring CORDIC: angle of z in 14 iterations, two per cycle, seven cycles
module cordic_vector (
  input  logic               clk,
  input  logic signed [13:0] z_i,
  input  logic signed [13:0] z_q,
  output logic [15:0]        theta
);

  localparam int STAGES = 7;
  localparam logic [15:0] ATAN [14] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
  };

  logic signed [17:0] x_stage [STAGES];
  logic signed [17:0] y_stage [STAGES];
  logic [15:0]        angle_stage [STAGES];

  // Half-plane fold merged with iteration 0. A vector with z_i < 0 is negated
  // and starts at half a turn, so x after iteration 0 is one of the four sums
  // of plus or minus z_i and z_q, picked by the signs.
  logic signed [17:0] plus_plus;
  logic signed [17:0] plus_minus;
  logic signed [17:0] minus_plus;
  logic signed [17:0] minus_minus;
  logic               left;
  logic               upper;
  logic signed [17:0] x_first;
  logic signed [17:0] y_first;
  logic [15:0]        angle_first;
  logic signed [17:0] x_second;
  logic signed [17:0] y_second;
  logic [15:0]        angle_second;

  assign plus_plus = 18'(z_i) + 18'(z_q);
  assign plus_minus = 18'(z_i) - 18'(z_q);
  assign minus_plus = 18'(z_q) - 18'(z_i);
  assign minus_minus = -18'(z_i) - 18'(z_q);
  assign left = z_i[13];
  assign upper = left ? (z_q <= 14'sd0) : (z_q >= 14'sd0);

  always_comb begin
    case ({left, upper})
      2'b00: begin
        x_first = plus_minus;
        y_first = plus_plus;
        angle_first = 16'd0 - ATAN[0];
      end
      2'b01: begin
        x_first = plus_plus;
        y_first = minus_plus;
        angle_first = ATAN[0];
      end
      2'b10: begin
        x_first = minus_plus;
        y_first = minus_minus;
        angle_first = 16'd32768 - ATAN[0];
      end
      default: begin
        x_first = minus_minus;
        y_first = plus_minus;
        angle_first = 16'd32768 + ATAN[0];
      end
    endcase
    if (!y_first[17]) begin
      x_second = x_first + (y_first >>> 1);
      y_second = y_first - (x_first >>> 1);
      angle_second = angle_first + ATAN[1];
    end else begin
      x_second = x_first - (y_first >>> 1);
      y_second = y_first + (x_first >>> 1);
      angle_second = angle_first - ATAN[1];
    end
  end

  always_ff @(posedge clk) begin
    x_stage[0] <= x_second;
    y_stage[0] <= y_second;
    angle_stage[0] <= angle_second;
  end

  // Iterations 2 to 13
  for (genvar s = 1; s < STAGES; s++) begin : g_stage
    localparam int EVEN = 2 * s;
    localparam int ODD = 2 * s + 1;

    logic signed [17:0] x_even;
    logic signed [17:0] y_even;
    logic [15:0]        angle_even;
    logic signed [17:0] x_odd;
    logic signed [17:0] y_odd;
    logic [15:0]        angle_odd;

    always_comb begin
      if (!y_stage[s - 1][17]) begin
        x_even = x_stage[s - 1] + (y_stage[s - 1] >>> EVEN);
        y_even = y_stage[s - 1] - (x_stage[s - 1] >>> EVEN);
        angle_even = angle_stage[s - 1] + ATAN[EVEN];
      end else begin
        x_even = x_stage[s - 1] - (y_stage[s - 1] >>> EVEN);
        y_even = y_stage[s - 1] + (x_stage[s - 1] >>> EVEN);
        angle_even = angle_stage[s - 1] - ATAN[EVEN];
      end
      if (!y_even[17]) begin
        x_odd = x_even + (y_even >>> ODD);
        y_odd = y_even - (x_even >>> ODD);
        angle_odd = angle_even + ATAN[ODD];
      end else begin
        x_odd = x_even - (y_even >>> ODD);
        y_odd = y_even + (x_even >>> ODD);
        angle_odd = angle_even - ATAN[ODD];
      end
    end

    always_ff @(posedge clk) begin
      x_stage[s] <= x_odd;
      y_stage[s] <= y_odd;
      angle_stage[s] <= angle_odd;
    end
  end

  assign theta = angle_stage[STAGES - 1];

endmodule
