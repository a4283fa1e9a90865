// Ingress port registers. The pins go straight to flops, and a word counts as received when
// tvalid was high at an edge where tready was high, which is known one cycle later.
module axis_ingress (
  input  logic        clk,
  input  logic        rst,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic        beat_last
);

  logic [63:0] data_q;
  logic valid_q;
  logic last_q;
  logic ready_q;
  logic ready_seen_q;

  // Port flops
  always_ff @(posedge clk) begin
    data_q <= s_axis_tdata;
    valid_q <= s_axis_tvalid;
    last_q <= s_axis_tlast;
  end

  // Ready is low only in reset
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      ready_seen_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      ready_seen_q <= ready_q;
    end
  end

  // The synchronized reset asserts asynchronously, so ready drops at once and no word is taken
  // on the edge that starts the reset.
  assign s_axis_tready = ready_q & ~rst;
  assign beat_valid = valid_q & ready_seen_q;
  assign beat_data = data_q;
  assign beat_last = last_q;

endmodule
