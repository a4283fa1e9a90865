// Command parser. Each received word is registered on a gated clock that runs only when a word
// arrives, then decoded: host-side registers, plan commands and refusals are answered here, and
// register accesses and readouts go to the command queue. A packet of more than one word is
// answered BAD_COMMAND at its last word with the tag and address of its first word.
module cmd_parser (
  input  logic        clk_host,
  input  logic        rst_host,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        beat_last,
  input  logic        core_up,
  input  logic        queue_full,
  input  logic [5:0]  plan_status,
  input  logic [31:0] host_status,
  output logic        answer_valid,
  output logic [56:0] answer_word,
  output logic        enqueue,
  output logic [1:0]  enqueue_kind,
  output logic [7:0]  enqueue_tag,
  output logic [15:0] enqueue_addr,
  output logic [31:0] enqueue_data,
  output logic        plan_write,
  output logic        plan_value,
  output logic        overflow
);

  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_PLAN = 8'h03;
  localparam logic [7:0] OP_CAPTURE_READ = 8'h10;
  localparam logic [7:0] OP_DWELL_LOG_READ = 8'h11;

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_CORE_DOWN = 3'd1;
  localparam logic [2:0] STATUS_BAD_COMMAND = 3'd2;
  localparam logic [2:0] STATUS_BAD_ADDRESS = 3'd3;
  localparam logic [2:0] STATUS_OVERFLOW = 3'd5;

  localparam logic [15:0] ADDR_PLAN_STATUS = 16'h8000;
  localparam logic [15:0] ADDR_HOST_STATUS = 16'h8004;

  logic clk_parse;
  logic valid_q;
  logic [63:0] word_q;
  logic last_q;
  logic continued_q;
  logic in_packet_q;
  logic [7:0] first_tag_q;
  logic [15:0] first_addr_q;

  logic [7:0] opcode;
  logic [7:0] tag;
  logic [15:0] addr;
  logic [31:0] data;
  logic single;
  logic multi_end;
  logic host_addr;
  logic core_bound;
  logic host_read;
  logic host_write;
  logic unknown;
  logic refused;
  logic [2:0] status;

  clock_gate u_gate (
    .clk_in     (clk_host),
    .enable     (beat_valid),
    .force_open (rst_host),
    .scan_en    (scan_en),
    .clk_out    (clk_parse)
  );

  // Received word
  always_ff @(posedge clk_host) begin
    if (rst_host) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= beat_valid;
    end
  end

  always_ff @(posedge clk_parse) begin
    if (rst_host) begin
      word_q <= '0;
      last_q <= 1'b0;
      continued_q <= 1'b0;
      in_packet_q <= 1'b0;
      first_tag_q <= '0;
      first_addr_q <= '0;
    end else if (beat_valid) begin
      word_q <= beat_data;
      last_q <= beat_last;
      continued_q <= in_packet_q;
      in_packet_q <= ~beat_last;
      if (~in_packet_q) begin
        first_tag_q <= beat_data[55:48];
        first_addr_q <= beat_data[47:32];
      end
    end
  end

  // Decode
  assign opcode = word_q[63:56];
  assign tag = word_q[55:48];
  assign addr = word_q[47:32];
  assign data = word_q[31:0];
  assign single = valid_q & last_q & ~continued_q;
  assign multi_end = valid_q & last_q & continued_q;
  assign host_addr = addr[15];

  assign core_bound = (((opcode == OP_WRITE) | (opcode == OP_READ)) & ~host_addr)
                    | (opcode == OP_CAPTURE_READ)
                    | (opcode == OP_DWELL_LOG_READ);
  assign host_read = (opcode == OP_READ) & host_addr;
  assign host_write = (opcode == OP_WRITE) & host_addr;
  assign unknown = ~core_bound & ~host_read & ~host_write & (opcode != OP_PLAN);
  assign refused = ~core_up | queue_full;

  // Answers given here
  always_comb begin
    status = STATUS_OK;
    if (unknown) begin
      status = STATUS_BAD_COMMAND;
    end else if (host_write) begin
      status = STATUS_BAD_ADDRESS;
    end else if (host_read & (addr != ADDR_PLAN_STATUS) & (addr != ADDR_HOST_STATUS)) begin
      status = STATUS_BAD_ADDRESS;
    end else if (core_bound & ~core_up) begin
      status = STATUS_CORE_DOWN;
    end else if (core_bound) begin
      status = STATUS_OVERFLOW;
    end
  end

  always_comb begin
    answer_valid = multi_end | (single & ~(core_bound & ~refused));
    answer_word = {1'b0, tag, addr, 29'd0, status};
    if (multi_end) begin
      answer_word = {1'b0, first_tag_q, first_addr_q, 29'd0, STATUS_BAD_COMMAND};
    end else if (host_read & (addr == ADDR_PLAN_STATUS)) begin
      answer_word = {1'b1, tag, addr, 26'd0, plan_status};
    end else if (host_read & (addr == ADDR_HOST_STATUS)) begin
      answer_word = {1'b1, tag, addr, host_status};
    end
  end

  // Queued commands and plan writes
  assign enqueue = single & core_bound & ~refused;
  always_comb begin
    case (opcode)
      OP_WRITE: enqueue_kind = 2'd0;
      OP_READ: enqueue_kind = 2'd1;
      OP_CAPTURE_READ: enqueue_kind = 2'd2;
      default: enqueue_kind = 2'd3;
    endcase
  end

  assign enqueue_tag = tag;
  assign enqueue_addr = addr;
  assign enqueue_data = data;
  assign overflow = single & core_bound & core_up & queue_full;
  assign plan_write = single & (opcode == OP_PLAN);
  assign plan_value = data[0];

endmodule
