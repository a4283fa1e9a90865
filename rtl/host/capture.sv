// Capture buffer. While armed, equalized symbols are taken in pairs into one word, written every
// four cycles into a 1,024-word circular buffer over four banks (word w in bank w[9:8], row
// w[7:0]). POST_COUNT more words follow the word that holds the trigger symbol, and the capture
// then stops as done. A readout sends the words written since arm,
// oldest first, behind a header that gives the trigger word's index in the payload.
module capture
  import sifaka_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        abort,

  input  logic        y_valid,
  input  logic [13:0] y_i,
  input  logic [13:0] y_q,
  // Only the fields that mark frame and dwell starts are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  sym_tag_t    y_tag,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        arm,
  input  logic        force_trigger,
  input  logic [1:0]  arm_source,
  input  logic [9:0]  arm_post,
  input  logic        read_start,
  input  logic [7:0]  read_tag,

  output logic        armed,
  output logic        triggered,
  output logic        done,
  output logic [10:0] words,
  output logic        reading,

  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_last,
  input  logic        out_ready,

  output logic        mrk_trigger
);

  localparam logic [1:0] SOURCE_ARM = 2'd0;
  localparam logic [1:0] SOURCE_FRAME = 2'd1;
  localparam logic [1:0] SOURCE_DWELL = 2'd2;

  // Control, on the free-running clock
  logic armed_q;
  logic triggered_q;
  logic stopping_q;
  logic done_q;
  logic mrk_trigger_q;
  logic [1:0] source_q;
  logic [9:0] post_q;

  // Datapath, on the gated clock
  logic clk_capture;
  logic gate_enable;
  logic have_low_q;
  logic [31:0] low_q;
  logic [63:0] word_q;
  logic write_q;
  logic [9:0] write_addr_q;
  logic wrapped_q;
  logic [10:0] post_left_q;
  logic [9:0] trigger_addr_q;

  logic symbol;
  logic [31:0] symbol_pair;
  logic frame_start;
  logic dwell_start;
  logic source_hit;
  logic fire_at_arm;
  logic fire;
  logic word_complete;
  logic counting;
  logic [10:0] left_now;
  logic next_even_q;
  logic even_position;
  logic keep_word;
  logic last_word;
  logic stop;

  logic read_en;
  logic [9:0] read_addr;
  logic [1:0] read_bank_q;
  logic [63:0] bank_rdata [4];
  logic [3:0] bank_write;
  logic [3:0] bank_enable;
  logic [7:0] bank_addr;
  logic [9:0] first_addr;
  logic [10:0] count;
  logic [9:0] trigger_index;
  logic [63:0] header;

  // Trigger conditions
  assign symbol = y_valid & armed_q;
  assign symbol_pair = {{2{y_q[13]}}, y_q, {2{y_i[13]}}, y_i};
  assign frame_start = y_tag.locked & (y_tag.kind == KIND_HEADER) & y_tag.block_start;
  assign dwell_start = frame_start & y_tag.running & (y_tag.frame_in_dwell == 8'd0);
  assign source_hit = symbol
                    & (((source_q == SOURCE_FRAME) & frame_start) | ((source_q == SOURCE_DWELL) & dwell_start));
  assign fire_at_arm = arm & ((arm_source == SOURCE_ARM) | force_trigger);
  assign fire = ~arm & armed_q & ~triggered_q & (source_hit | force_trigger);

  // Frame position parity. Frames, pilot blocks and data start at even positions, so the
  // pairs follow the strobe and realign at every start that the tag marks.
  assign even_position = (y_tag.locked & (y_tag.first_data | y_tag.block_start)) | next_even_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_even_q <= 1'b1;
    end else if (y_valid) begin
      next_even_q <= ~even_position;
    end
  end

  // Word count after the trigger. The trigger word holds the trigger symbol (or, for arm and
  // force, is the next word to complete) and POST_COUNT words follow it.
  assign word_complete = symbol & ~even_position & have_low_q;
  assign counting = triggered_q | fire;
  assign left_now = triggered_q ? post_left_q : ({1'b0, post_q} + 11'd1);
  assign keep_word = word_complete & ~arm;
  assign last_word = keep_word & counting & (left_now == 11'd1);
  assign stop = last_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed_q <= 1'b0;
      triggered_q <= 1'b0;
      stopping_q <= 1'b0;
      done_q <= 1'b0;
      mrk_trigger_q <= 1'b0;
      source_q <= '0;
      post_q <= '0;
    end else begin
      mrk_trigger_q <= fire_at_arm | fire;
      if (arm) begin
        armed_q <= 1'b1;
        triggered_q <= fire_at_arm;
        stopping_q <= 1'b0;
        done_q <= 1'b0;
        source_q <= arm_source;
        post_q <= arm_post;
      end else begin
        if (fire) begin
          triggered_q <= 1'b1;
        end
        // Done waits for the last word's write, which moves the word count one edge later
        stopping_q <= stop;
        if (stop) begin
          armed_q <= 1'b0;
        end
        if (stopping_q) begin
          done_q <= 1'b1;
        end
      end
    end
  end

  // Word assembly and write pointer
  assign gate_enable = armed_q | arm | write_q;

  clock_gate u_gate (
    .clk_in     (clk),
    .enable     (gate_enable),
    .force_open (rst),
    .scan_en    (scan_en),
    .clk_out    (clk_capture)
  );

  always_ff @(posedge clk_capture) begin
    if (rst) begin
      have_low_q <= 1'b0;
      write_q <= 1'b0;
      write_addr_q <= '0;
      wrapped_q <= 1'b0;
      post_left_q <= '0;
      trigger_addr_q <= '0;
    end else if (arm) begin
      have_low_q <= 1'b0;
      write_q <= 1'b0;
      write_addr_q <= '0;
      wrapped_q <= 1'b0;
      post_left_q <= {1'b0, arm_post} + 11'd1;
      trigger_addr_q <= '0;
    end else begin
      write_q <= keep_word;
      if (symbol) begin
        have_low_q <= even_position;
      end
      if (write_q) begin
        write_addr_q <= write_addr_q + 10'd1;
        if (write_addr_q == 10'd1023) begin
          wrapped_q <= 1'b1;
        end
      end
      if (fire) begin
        trigger_addr_q <= write_addr_q + {9'd0, write_q};
        post_left_q <= {1'b0, post_q} + 11'd1 - {10'd0, keep_word};
      end else if (triggered_q & keep_word) begin
        post_left_q <= post_left_q - 11'd1;
      end
    end
  end

  always_ff @(posedge clk_capture) begin
    if (symbol & even_position) begin
      low_q <= symbol_pair;
    end
    if (word_complete) begin
      word_q <= {symbol_pair, low_q};
    end
  end

  // Banks
  assign bank_addr = write_q ? write_addr_q[7:0] : read_addr[7:0];

  for (genvar bank = 0; bank < 4; bank++) begin : g_select
    assign bank_write[bank] = write_q & (write_addr_q[9:8] == 2'(bank));
    assign bank_enable[bank] = bank_write[bank] | (read_en & (read_addr[9:8] == 2'(bank)));
  end

  sram_256x64 u_bank0 (
    .clk   (clk),
    .ce    (bank_enable[0]),
    .we    (bank_write[0]),
    .addr  (bank_addr),
    .wdata (word_q),
    .rdata (bank_rdata[0])
  );

  sram_256x64 u_bank1 (
    .clk   (clk),
    .ce    (bank_enable[1]),
    .we    (bank_write[1]),
    .addr  (bank_addr),
    .wdata (word_q),
    .rdata (bank_rdata[1])
  );

  sram_256x64 u_bank2 (
    .clk   (clk),
    .ce    (bank_enable[2]),
    .we    (bank_write[2]),
    .addr  (bank_addr),
    .wdata (word_q),
    .rdata (bank_rdata[2])
  );

  sram_256x64 u_bank3 (
    .clk   (clk),
    .ce    (bank_enable[3]),
    .we    (bank_write[3]),
    .addr  (bank_addr),
    .wdata (word_q),
    .rdata (bank_rdata[3])
  );

  // Readout
  assign first_addr = wrapped_q ? write_addr_q : 10'd0;
  assign count = wrapped_q ? 11'd1024 : {1'b0, write_addr_q};
  assign trigger_index = triggered_q ? (trigger_addr_q - first_addr) : 10'd0;
  assign header = {8'h91, read_tag, 5'd0, count, triggered_q, 21'd0, trigger_index};

  always_ff @(posedge clk) begin
    if (read_en) begin
      read_bank_q <= read_addr[9:8];
    end
  end

  readout_engine #(
    .ADDR_WIDTH (10)
  ) u_readout (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .abort      (abort),
    .start      (read_start),
    .header     (header),
    .count      (count),
    .first_addr (first_addr),
    .hold_reads (write_q),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (bank_rdata[read_bank_q]),
    .busy       (reading),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_last   (out_last),
    .out_ready  (out_ready)
  );

  assign armed = armed_q;
  assign triggered = triggered_q;
  assign done = done_q;
  assign words = count;
  assign mrk_trigger = mrk_trigger_q;

endmodule
