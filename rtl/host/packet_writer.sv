// Core-side writer of the result FIFO. A result packet is admitted whole, only when the FIFO has
// room for all res_len words and no readout is in progress, and its words then follow on
// consecutive cycles. Readout words go in one at a time as room allows, never inside a result.
// A FIFO reset in the middle of a result keeps taking its words, without writing them, so that
// the statistics unit always sees the packet through.
module packet_writer (
  input  logic        clk,
  input  logic        rst,
  input  logic        fifo_rst,

  input  logic        res_valid,
  input  logic [63:0] res_data,
  input  logic        res_last,
  input  logic [7:0]  res_len,
  output logic        res_ready,

  input  logic        capture_reading,
  input  logic        capture_valid,
  input  logic [63:0] capture_data,
  input  logic        capture_last,
  output logic        capture_ready,

  input  logic        dwell_log_reading,
  input  logic        dwell_log_valid,
  input  logic [63:0] dwell_log_data,
  input  logic        dwell_log_last,
  output logic        dwell_log_ready,

  output logic        write_en,
  output logic [64:0] write_data,
  input  logic [5:0]  write_free
);

  typedef enum logic [1:0] {
    WRITER_IDLE,
    WRITER_RESULT,
    WRITER_DISCARD
  } writer_state_t;

  writer_state_t state_q;
  logic idle;
  logic admit;
  logic take;
  logic result_write;
  logic readout_ready;
  logic readout_write;

  assign idle = (state_q == WRITER_IDLE);

  // Results
  assign admit = idle & ~capture_reading & ~dwell_log_reading & ~fifo_rst & (res_len <= {2'd0, write_free});
  assign res_ready = admit | ~idle;
  assign take = res_valid & res_ready;
  assign result_write = take & ~fifo_rst & (admit | (state_q == WRITER_RESULT));

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= WRITER_IDLE;
    end else begin
      case (state_q)
        WRITER_IDLE: begin
          if (take & ~res_last) begin
            state_q <= WRITER_RESULT;
          end
        end
        WRITER_RESULT: begin
          if (take & res_last) begin
            state_q <= WRITER_IDLE;
          end else if (fifo_rst) begin
            state_q <= WRITER_DISCARD;
          end
        end
        default: begin
          if (take & res_last) begin
            state_q <= WRITER_IDLE;
          end
        end
      endcase
    end
  end

  // Readouts, one at a time
  assign readout_ready = idle & ~fifo_rst & (write_free != 6'd0);
  assign capture_ready = readout_ready & capture_reading;
  assign dwell_log_ready = readout_ready & ~capture_reading & dwell_log_reading;
  assign readout_write = (capture_ready & capture_valid) | (dwell_log_ready & dwell_log_valid);

  always_comb begin
    write_en = result_write | readout_write;
    write_data = {res_last, res_data};
    if (~result_write & capture_reading) begin
      write_data = {capture_last, capture_data};
    end else if (~result_write) begin
      write_data = {dwell_log_last, dwell_log_data};
    end
  end

endmodule
