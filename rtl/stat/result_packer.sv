// Result packet of a reduced frame, offered word by word to the host unit's
// packet writer. The header word and the payload fields are copied from the
// reducer and the done frame when a result is loaded. A result that is still waiting when the next one
// arrives is replaced and counted as dropped, while one whose header has been
// taken is finished first and the new result is copied after its last word.
module result_packer (
  input  logic             clk,
  input  logic             rst,

  input  logic             result_new,
  input  logic [4:0]       beam,
  input  logic [4:0]       sched_index,
  input  logic [2:0]       modulation,
  input  logic [7:0]       dwell_id,
  input  logic [7:0]       frame_in_dwell,
  input  logic [15:0]      frame_seq,
  input  logic             loaded,
  input  logic [31:0]      symbols,
  input  logic [47:0]      err_sum,
  input  logic [47:0]      ideal_sum,
  input  logic [15:0]      evm,
  input  logic [3:0]       nrings,
  input  logic [7:0][15:0] ring_power,
  input  logic [7:0][15:0] ring_offset,
  input  logic [7:0][31:0] ring_count,

  output logic             res_valid,
  output logic [63:0]      res_data,
  output logic             res_last,
  output logic [7:0]       res_len,
  input  logic             res_ready,
  output logic [31:0]      result_drops
);

  // Held packet
  logic [4:0]       held_beam;
  logic [4:0]       held_sched_index;
  logic [2:0]       held_modulation;
  logic             held_loaded;
  logic [31:0]      held_symbols;
  logic [47:0]      held_err_sum;
  logic [47:0]      held_ideal_sum;
  logic [15:0]      held_evm;
  logic [3:0]       held_nrings;
  logic [7:0][15:0] held_power;
  logic [7:0][15:0] held_offset;
  logic [7:0][31:0] held_count;

  // Sequencing
  logic       sending;
  logic       pending;
  logic       take;
  logic       load;
  logic [3:0] word_index;
  logic [3:0] next_index;
  logic [3:0] last_index;
  logic [3:0] load_last_index;
  logic [63:0] next_word;
  logic [63:0] header_word;

  assign take = res_valid & res_ready;
  assign next_index = word_index + 4'd1;
  assign last_index = held_nrings + 4'd4;
  assign load_last_index = nrings + 4'd4;

  // A new result is copied at once unless a packet is on its way out, and a
  // deferred one as soon as that packet's last word is taken.
  assign load = (result_new & ~sending & ~take) | (pending & ~res_valid);

  assign header_word = {8'h90, 8'h00, 12'd0, load_last_index, frame_seq, dwell_id, frame_in_dwell};

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
      sending <= 1'b0;
      pending <= 1'b0;
      word_index <= '0;
      result_drops <= '0;
    end else begin
      if (result_new & res_valid & ~sending & ~take) begin
        result_drops <= result_drops + 32'd1;
      end
      if (result_new & (sending | take)) begin
        pending <= 1'b1;
      end else if (load) begin
        pending <= 1'b0;
      end
      if (load) begin
        res_valid <= 1'b1;
        res_last <= 1'b0;
        sending <= 1'b0;
        word_index <= '0;
      end else if (take) begin
        sending <= ~res_last;
        res_valid <= ~res_last;
        res_last <= next_index == last_index;
        word_index <= next_index;
      end
    end
  end

  // Output word
  always_ff @(posedge clk) begin
    if (load) begin
      res_data <= header_word;
      res_len <= {4'd0, load_last_index} + 8'd1;
    end else if (take) begin
      res_data <= next_word;
    end
  end

  always_comb begin
    case (next_index)
      4'd1: next_word = {held_beam, held_sched_index, held_modulation, held_loaded, 18'd0, held_symbols};
      4'd2: next_word = {16'd0, held_err_sum};
      4'd3: next_word = {16'd0, held_ideal_sum};
      4'd4: next_word = {48'd0, held_evm};
      4'd5: next_word = {held_power[0], held_offset[0], held_count[0]};
      4'd6: next_word = {held_power[1], held_offset[1], held_count[1]};
      4'd7: next_word = {held_power[2], held_offset[2], held_count[2]};
      4'd8: next_word = {held_power[3], held_offset[3], held_count[3]};
      4'd9: next_word = {held_power[4], held_offset[4], held_count[4]};
      4'd10: next_word = {held_power[5], held_offset[5], held_count[5]};
      4'd11: next_word = {held_power[6], held_offset[6], held_count[6]};
      4'd12: next_word = {held_power[7], held_offset[7], held_count[7]};
      default: next_word = '0;
    endcase
  end

  // Field copy
  always_ff @(posedge clk) begin
    if (load) begin
      held_beam <= beam;
      held_sched_index <= sched_index;
      held_modulation <= modulation;
      held_loaded <= loaded;
      held_symbols <= symbols;
      held_err_sum <= err_sum;
      held_ideal_sum <= ideal_sum;
      held_evm <= evm;
      held_nrings <= nrings;
      held_power <= ring_power;
      held_offset <= ring_offset;
      held_count <= ring_count;
    end
  end

endmodule
