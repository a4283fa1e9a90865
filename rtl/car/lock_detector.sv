// Pilot lock from the phase error over the first 26 symbols of each known block
module lock_detector (
  input  logic               clk,
  input  logic               rst,
  input  logic               symbol_valid,
  input  logic               locked,
  input  logic               known,
  input  logic               block_start,
  input  logic        [16:0] magnitude,
  input  logic        [21:0] threshold,
  output logic               lock
);

  localparam logic [4:0] BLOCK = 5'd26;

  logic [20:0] sum;
  logic [4:0]  count;
  logic [20:0] next_sum;
  logic [4:0]  next_count;
  logic        counting;
  logic        judge;
  logic        pass;
  logic        have_result;
  logic        last_pass;

  // The counter rests at 26 after a judgement. Loss of frame lock leaves it
  // at 0 with the old sum, so known symbols that follow before a block start
  // are counted on top of it.
  assign next_sum = (block_start ? 21'd0 : sum) + 21'(magnitude);
  assign next_count = (block_start ? 5'd0 : count) + 5'd1;
  assign counting = known && (block_start || count != BLOCK);
  assign judge = counting && next_count == BLOCK;
  assign pass = {1'b0, next_sum} < threshold;

  // Block sum
  always_ff @(posedge clk) begin
    if (rst) begin
      sum <= '0;
      count <= '0;
    end else if (symbol_valid) begin
      if (!locked) begin
        count <= '0;
      end else if (counting) begin
        sum <= next_sum;
        count <= next_count;
      end
    end
  end

  // Two passes in a row set the lock, two failures in a row clear it
  always_ff @(posedge clk) begin
    if (rst) begin
      lock <= 1'b0;
      have_result <= 1'b0;
      last_pass <= 1'b0;
    end else if (symbol_valid) begin
      if (!locked) begin
        lock <= 1'b0;
        have_result <= 1'b0;
      end else if (judge) begin
        if (have_result && last_pass == pass) begin
          lock <= pass;
        end
        have_result <= 1'b1;
        last_pass <= pass;
      end
    end
  end

endmodule
