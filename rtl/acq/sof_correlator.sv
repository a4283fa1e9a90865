// Start-of-frame correlator. Every sample, the differentials of the last 25
// symbol spacings are correlated against the SOF's differential signs (A, B)
// and against their own magnitudes (E). A sample whose metric M = |A| + |B|
// passes the threshold and is a local peak is flagged as a detection, the
// centre of SOF symbol 25. The flag for sample n leaves five cycles after
// d[n] enters.
module sof_correlator (
  input  logic               clk,
  input  logic               rst,
  input  logic signed [12:0] d_i,
  input  logic signed [12:0] d_q,
  input  logic [7:0]         threshold,
  output logic               detect,
  output logic signed [12:0] lead_d_i,
  output logic signed [12:0] lead_d_q,
  output logic [13:0]        lead_magnitude
);

  localparam int unsigned LINE = 50;
  localparam logic [25:0] SOF_BITS = 26'h18D2E82;

  // Sign of term k is negative when sigma_k = -1
  function automatic logic sigma_negative(input int k);
    logic bit_now;
    logic bit_before;
    bit_now    = SOF_BITS[25 - k];
    bit_before = SOF_BITS[26 - k];
    return (bit_now ^ bit_before) ^ (k % 2 == 0);
  endfunction

  // Differential delay line, tap m holds d[n - m] for the newest n
  logic signed [12:0] line_i [1:LINE];
  logic signed [12:0] line_q [1:LINE];
  logic signed [12:0] tap_i  [0:LINE];
  logic signed [12:0] tap_q  [0:LINE];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int m = 1; m <= LINE; m++) begin
        line_i[m] <= '0;
        line_q[m] <= '0;
      end
    end else begin
      line_i[1] <= d_i;
      line_q[1] <= d_q;
      for (int m = 2; m <= LINE; m++) begin
        line_i[m] <= line_i[m - 1];
        line_q[m] <= line_q[m - 1];
      end
    end
  end

  always_comb begin
    tap_i[0] = d_i;
    tap_q[0] = d_q;
    for (int m = 1; m <= LINE; m++) begin
      tap_i[m] = line_i[m];
      tap_q[m] = line_q[m];
    end
  end

  // Correlation, five groups of five terms
  logic signed [15:0] group_i_next [0:4];
  logic signed [15:0] group_q_next [0:4];
  logic signed [15:0] group_i [0:4];
  logic signed [15:0] group_q [0:4];

  always_comb begin
    for (int g = 0; g < 5; g++) begin
      group_i_next[g] = '0;
      group_q_next[g] = '0;
      for (int m = 0; m < 5; m++) begin
        if (sigma_negative(5 * g + m + 1)) begin
          group_i_next[g] = group_i_next[g] - 16'(tap_i[2 * (24 - 5 * g - m)]);
          group_q_next[g] = group_q_next[g] - 16'(tap_q[2 * (24 - 5 * g - m)]);
        end else begin
          group_i_next[g] = group_i_next[g] + 16'(tap_i[2 * (24 - 5 * g - m)]);
          group_q_next[g] = group_q_next[g] + 16'(tap_q[2 * (24 - 5 * g - m)]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int g = 0; g < 5; g++) begin
        group_i[g] <= '0;
        group_q[g] <= '0;
      end
    end else begin
      for (int g = 0; g < 5; g++) begin
        group_i[g] <= group_i_next[g];
        group_q[g] <= group_q_next[g];
      end
    end
  end

  logic signed [17:0] corr_a;
  logic signed [17:0] corr_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_a <= '0;
      corr_b <= '0;
    end else begin
      corr_a <= 18'(group_i[0]) + 18'(group_i[1]) + 18'(group_i[2]) + 18'(group_i[3]) + 18'(group_i[4]);
      corr_b <= 18'(group_q[0]) + 18'(group_q[1]) + 18'(group_q[2]) + 18'(group_q[3]) + 18'(group_q[4]);
    end
  end

  // Power as a running sum over every other sample
  function automatic logic [13:0] magnitude(input logic signed [12:0] value_i,
                                            input logic signed [12:0] value_q);
    logic [12:0] abs_i;
    logic [12:0] abs_q;
    abs_i = value_i[12] ? 13'(-value_i) : 13'(value_i);
    abs_q = value_q[12] ? 13'(-value_q) : 13'(value_q);
    return 14'(abs_i) + 14'(abs_q);
  endfunction

  logic [13:0] newest_magnitude;
  logic [13:0] oldest_magnitude;
  logic [13:0] lead_magnitude_1;
  logic [17:0] power;
  logic [17:0] power_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      newest_magnitude <= '0;
      oldest_magnitude <= '0;
      lead_magnitude_1 <= '0;
      lead_magnitude   <= '0;
      power            <= '0;
      power_1          <= '0;
    end else begin
      newest_magnitude <= magnitude(tap_i[0], tap_q[0]);
      oldest_magnitude <= magnitude(tap_i[LINE], tap_q[LINE]);
      lead_magnitude_1 <= newest_magnitude;
      lead_magnitude   <= lead_magnitude_1;
      power            <= power_1 + 18'(newest_magnitude) - 18'(oldest_magnitude);
      power_1          <= power;
    end
  end

  // The marker correlator reads the line three taps down, beside the magnitude
  assign lead_d_i = tap_i[3];
  assign lead_d_q = tap_q[3];

  // Metric and threshold product
  logic [18:0] metric;
  logic [21:0] scaled_low;
  logic [21:0] scaled_high;
  logic        power_nonzero;

  always_ff @(posedge clk) begin
    if (rst) begin
      metric        <= '0;
      scaled_low    <= '0;
      scaled_high   <= '0;
      power_nonzero <= 1'b0;
    end else begin
      metric        <= 19'(corr_a ^ {18{corr_a[17]}}) + 19'(corr_a[17]) + 19'(corr_b ^ {18{corr_b[17]}}) + 19'(corr_b[17]);
      scaled_low    <= 22'(power) * 22'(threshold[3:0]);
      scaled_high   <= 22'(power) * 22'(threshold[7:4]);
      power_nonzero <= power != '0;
    end
  end

  // Threshold test, then the peak test once the next metric is known
  logic [25:0] scaled;
  logic        candidate;
  logic [18:0] metric_1;
  logic [18:0] metric_2;

  assign scaled = 26'(scaled_low) + {scaled_high, 4'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate <= 1'b0;
      metric_1  <= '0;
      metric_2  <= '0;
      detect    <= 1'b0;
    end else begin
      candidate <= power_nonzero && {2'b0, metric, 5'b0} >= scaled;
      metric_1  <= metric;
      metric_2  <= metric_1;
      detect    <= candidate && metric_1 >= metric_2 && metric_1 > metric;
    end
  end

endmodule
