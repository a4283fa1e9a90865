// Carries one queued command at a time from clk_host to clk_core by a four-phase request and
// acknowledge. The command and answer fields are held stable while their strobe is high and
// cross without synchronizers. The host side issues only after the core has been up for 16
// cycles, abandons a request with CORE_DOWN when the core goes down, and issues again only after
// the acknowledge has fallen. The core side ignores the request after its reset until it has
// seen it low through its flushed synchronizer.
module reg_crossing (
  input  logic        clk_host,
  input  logic        rst_host,
  input  logic        core_up,
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_kind,
  input  logic [7:0]  cmd_tag,
  input  logic [15:0] cmd_addr,
  input  logic [31:0] cmd_data,
  output logic        cmd_pop,
  output logic        answer_valid,
  output logic [56:0] answer_word,
  input  logic        answer_ready,

  input  logic        clk,
  input  logic        rst,
  output logic        req_valid,
  output logic [1:0]  req_kind,
  output logic [7:0]  req_tag,
  output logic [15:0] req_addr,
  output logic [31:0] req_data,
  input  logic        rsp_valid,
  input  logic [1:0]  rsp_answer,
  input  logic [2:0]  rsp_status,
  input  logic [31:0] rsp_data
);

  localparam logic [1:0] ANSWER_ACK = 2'd1;
  localparam logic [1:0] ANSWER_DATA = 2'd2;
  localparam logic [2:0] STATUS_CORE_DOWN = 3'd1;

  typedef enum logic [2:0] {
    CORE_FLUSH,
    CORE_WAIT_LOW,
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  core_state_t core_state_q;
  logic [1:0] flush_count_q;
  logic request_sync;
  logic ack_q;
  logic req_valid_q;
  logic [1:0] req_kind_q;
  logic [7:0] req_tag_q;
  logic [15:0] req_addr_q;
  logic [31:0] req_data_q;
  logic [1:0] rsp_answer_q;
  logic [2:0] rsp_status_q;
  logic [31:0] rsp_data_q;
  logic take;

  logic [4:0] up_count_q;
  logic up_steady;
  logic waiting_q;
  logic request_q;
  logic [1:0] bundle_kind_q;
  logic [7:0] bundle_tag_q;
  logic [15:0] bundle_addr_q;
  logic [31:0] bundle_data_q;
  logic ack_sync;
  logic answer_valid_q;
  logic [56:0] answer_word_q;
  logic slot_free;
  logic refuse;
  logic issue;
  logic abandon;
  logic complete;

  // Host side
  always_ff @(posedge clk_host) begin
    if (rst_host | ~core_up) begin
      up_count_q <= '0;
    end else if (up_count_q != 5'd16) begin
      up_count_q <= up_count_q + 5'd1;
    end
  end

  assign up_steady = (up_count_q == 5'd16);

  sync_bit u_sync_ack (
    .clk (clk_host),
    .rst (rst_host),
    .d   (ack_q),
    .q   (ack_sync)
  );

  assign slot_free = ~answer_valid_q | answer_ready;
  assign refuse = ~waiting_q & cmd_valid & slot_free & ~core_up;
  assign issue = ~waiting_q & cmd_valid & slot_free & core_up & up_steady & ~ack_sync;
  assign abandon = waiting_q & ~core_up;
  assign complete = waiting_q & core_up & ack_sync;
  assign cmd_pop = refuse | issue;

  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      waiting_q <= 1'b0;
      request_q <= 1'b0;
    end else if (issue) begin
      waiting_q <= 1'b1;
      request_q <= 1'b1;
    end else if (abandon | complete) begin
      waiting_q <= 1'b0;
      request_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_host) begin
    if (issue) begin
      bundle_kind_q <= cmd_kind;
      bundle_tag_q <= cmd_tag;
      bundle_addr_q <= cmd_addr;
      bundle_data_q <= cmd_data;
    end
  end

  // Answer slot
  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      answer_valid_q <= 1'b0;
      answer_word_q <= '0;
    end else if (refuse) begin
      answer_valid_q <= 1'b1;
      answer_word_q <= {1'b0, cmd_tag, cmd_addr, 29'd0, STATUS_CORE_DOWN};
    end else if (abandon) begin
      answer_valid_q <= 1'b1;
      answer_word_q <= {1'b0, bundle_tag_q, bundle_addr_q, 29'd0, STATUS_CORE_DOWN};
    end else if (complete & (rsp_answer_q == ANSWER_DATA)) begin
      answer_valid_q <= 1'b1;
      answer_word_q <= {1'b1, bundle_tag_q, bundle_addr_q, rsp_data_q};
    end else if (complete & (rsp_answer_q == ANSWER_ACK)) begin
      answer_valid_q <= 1'b1;
      answer_word_q <= {1'b0, bundle_tag_q, bundle_addr_q, 29'd0, rsp_status_q};
    end else if (answer_ready) begin
      answer_valid_q <= 1'b0;
    end
  end

  assign answer_valid = answer_valid_q;
  assign answer_word = answer_word_q;

  // Core side
  sync_bit u_sync_request (
    .clk (clk),
    .rst (rst),
    .d   (request_q),
    .q   (request_sync)
  );

  assign take = (core_state_q == CORE_IDLE) & request_sync;

  // The synchronizer reads low right after reset, so its stages are flushed before a low counts
  always_ff @(posedge clk) begin
    if (rst) begin
      core_state_q <= CORE_FLUSH;
      flush_count_q <= '0;
      ack_q <= 1'b0;
    end else begin
      case (core_state_q)
        CORE_FLUSH: begin
          flush_count_q <= flush_count_q + 2'd1;
          if (flush_count_q == 2'd3) begin
            core_state_q <= CORE_WAIT_LOW;
          end
        end
        CORE_WAIT_LOW: begin
          if (~request_sync) begin
            core_state_q <= CORE_IDLE;
          end
        end
        CORE_IDLE: begin
          if (request_sync) begin
            core_state_q <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (rsp_valid) begin
            core_state_q <= CORE_ACK;
            ack_q <= 1'b1;
          end
        end
        default: begin
          if (~request_sync) begin
            core_state_q <= CORE_IDLE;
            ack_q <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid_q <= 1'b0;
    end else begin
      req_valid_q <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      req_kind_q <= bundle_kind_q;
      req_tag_q <= bundle_tag_q;
      req_addr_q <= bundle_addr_q;
      req_data_q <= bundle_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if ((core_state_q == CORE_BUSY) & rsp_valid) begin
      rsp_answer_q <= rsp_answer;
      rsp_status_q <= rsp_status;
      rsp_data_q <= rsp_data;
    end
  end

  assign req_valid = req_valid_q;
  assign req_kind = req_kind_q;
  assign req_tag = req_tag_q;
  assign req_addr = req_addr_q;
  assign req_data = req_data_q;

endmodule
