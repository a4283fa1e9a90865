// Superframe marker check. One differential per header symbol 27 to 89 is
// added into G with the sign of its Walsh-Hadamard row, and its magnitude
// into F. The flywheel clears the sums at SOF symbol 25 and adds a term at
// each later header centre; confirm is valid three cycles after the last term.
module marker_correlator (
  input  logic               clk,
  input  logic               rst,
  input  logic               clear,
  input  logic               accumulate,
  input  logic [5:0]         term,
  input  logic [5:0]         row,
  input  logic signed [12:0] d_i,
  input  logic signed [12:0] d_q,
  input  logic [13:0]        magnitude,
  input  logic [7:0]         threshold,
  output logic               confirm
);

  // Sign of term j: tau_j = (1 - 2 w_j)(1 - 2 w_(j-1)), negated for even j
  logic [5:0] term_before;
  logic       bit_now;
  logic       bit_before;
  logic       negative;

  assign term_before = term - 6'd1;
  assign bit_now     = ^(row & term);
  assign bit_before  = ^(row & term_before);
  assign negative    = bit_now ^ bit_before ^ !term[0];

  // Sums
  logic signed [18:0] sum_i;
  logic signed [18:0] sum_q;
  logic [18:0]        sum_magnitude;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      sum_i         <= '0;
      sum_q         <= '0;
      sum_magnitude <= '0;
    end else if (accumulate) begin
      sum_i         <= sum_i + 19'($signed(d_i ^ {13{negative}})) + 19'(negative);
      sum_q         <= sum_q + 19'($signed(d_q ^ {13{negative}})) + 19'(negative);
      sum_magnitude <= sum_magnitude + 19'(magnitude);
    end
  end

  // Metric and threshold product
  logic [19:0] metric;
  logic [22:0] scaled_low;
  logic [22:0] scaled_high;
  logic        energy;

  always_ff @(posedge clk) begin
    if (rst) begin
      metric      <= '0;
      scaled_low  <= '0;
      scaled_high <= '0;
      energy      <= 1'b0;
    end else begin
      energy      <= sum_magnitude != '0;
      metric      <= 20'(sum_i ^ {19{sum_i[18]}}) + 20'(sum_i[18]) + 20'(sum_q ^ {19{sum_q[18]}}) + 20'(sum_q[18]);
      scaled_low  <= 23'(sum_magnitude) * 23'(threshold[3:0]);
      scaled_high <= 23'(sum_magnitude) * 23'(threshold[7:4]);
    end
  end

  // Threshold test
  logic [26:0] scaled;

  assign scaled = 27'(scaled_low) + {scaled_high, 4'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      confirm <= 1'b0;
    end else begin
      confirm <= energy & ({2'b0, metric, 5'b0} >= scaled);
    end
  end

endmodule
