// Differential product d[n] = sat_13((x[n] conj(x[n-2]) + 128) >> 8), three cycles
module differential (
  input  logic               clk,
  input  logic               rst,
  input  logic signed [11:0] x_i,
  input  logic signed [11:0] x_q,
  input  logic signed [11:0] x2_i,
  input  logic signed [11:0] x2_q,
  output logic signed [12:0] d_i,
  output logic signed [12:0] d_q
);

  // Each 12x12 product is split on the second operand into a signed high
  // half and an unsigned low half of six bits, so a stage holds one 12x6 array.
  logic signed [5:0]  x2_i_high;
  logic signed [6:0]  x2_i_low;
  logic signed [5:0]  x2_q_high;
  logic signed [6:0]  x2_q_low;

  assign x2_i_high = x2_i[11:6];
  assign x2_i_low  = {1'b0, x2_i[5:0]};
  assign x2_q_high = x2_q[11:6];
  assign x2_q_low  = {1'b0, x2_q[5:0]};

  // Partial products
  logic signed [17:0] ii_high;
  logic signed [17:0] ii_low;
  logic signed [17:0] qq_high;
  logic signed [17:0] qq_low;
  logic signed [17:0] qi_high;
  logic signed [17:0] qi_low;
  logic signed [17:0] iq_high;
  logic signed [17:0] iq_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      ii_high <= '0;
      ii_low  <= '0;
      qq_high <= '0;
      qq_low  <= '0;
      qi_high <= '0;
      qi_low  <= '0;
      iq_high <= '0;
      iq_low  <= '0;
    end else begin
      ii_high <= 18'(x_i * x2_i_high);
      ii_low  <= 18'(x_i * x2_i_low);
      qq_high <= 18'(x_q * x2_q_high);
      qq_low  <= 18'(x_q * x2_q_low);
      qi_high <= 18'(x_q * x2_i_high);
      qi_low  <= 18'(x_q * x2_i_low);
      iq_high <= 18'(x_i * x2_q_high);
      iq_low  <= 18'(x_i * x2_q_low);
    end
  end

  // Sums at full width, shifted
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= 17'((((25'(ii_high) + 25'(qq_high)) <<< 6) + 25'(ii_low) + 25'(qq_low) + 25'sd128) >>> 8);
      sum_q <= 17'((((25'(qi_high) - 25'(iq_high)) <<< 6) + 25'(qi_low) - 25'(iq_low) + 25'sd128) >>> 8);
    end
  end

  // Saturate
  function automatic logic signed [12:0] saturate(input logic signed [16:0] value);
    if (value[16:12] != {5{value[12]}}) begin
      return value[16] ? 13'sh1000 : 13'sh0fff;
    end
    return value[12:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      d_i <= '0;
      d_q <= '0;
    end else begin
      d_i <= saturate(sum_i);
      d_q <= saturate(sum_q);
    end
  end

endmodule
