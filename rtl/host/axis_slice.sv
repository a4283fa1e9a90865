// Egress register slice. The port outputs come straight from flops, and a skid register takes
// the word handed over in the cycle the port stalls, so the upstream ready is a flop as well.
module axis_slice (
  input  logic        clk,
  input  logic        rst,
  input  logic        up_valid,
  input  logic [63:0] up_data,
  input  logic        up_last,
  output logic        up_ready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  logic out_valid_q;
  logic [63:0] out_data_q;
  logic out_last_q;
  logic skid_valid_q;
  logic [63:0] skid_data_q;
  logic skid_last_q;
  logic advance;

  assign advance = ~out_valid_q | m_axis_tready;
  assign up_ready = ~skid_valid_q;

  // Port register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      out_data_q <= '0;
      out_last_q <= 1'b0;
    end else if (advance) begin
      if (skid_valid_q) begin
        out_valid_q <= 1'b1;
        out_data_q <= skid_data_q;
        out_last_q <= skid_last_q;
      end else if (up_valid) begin
        out_valid_q <= 1'b1;
        out_data_q <= up_data;
        out_last_q <= up_last;
      end else begin
        out_valid_q <= 1'b0;
      end
    end
  end

  // Skid register
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid_q <= 1'b0;
    end else if (advance) begin
      skid_valid_q <= 1'b0;
    end else if (up_valid & ~skid_valid_q) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (~advance & up_valid & ~skid_valid_q) begin
      skid_data_q <= up_data;
      skid_last_q <= up_last;
    end
  end

  assign m_axis_tdata = out_data_q;
  // Valid drops with the asynchronously asserted reset, so no word leaves while in reset
  assign m_axis_tvalid = out_valid_q & ~rst;
  assign m_axis_tlast = out_last_q;

endmodule
