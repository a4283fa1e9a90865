// Frame flywheel. It walks the sample stream one sample a cycle, marking
// every other sample as a symbol centre and counting symbol positions through
// header, data slots and pilot blocks. In search a detection re-anchors the
// grid at SOF symbol 25 of a candidate frame, which locks if its marker is
// confirmed. Locked, it checks each SOF end one sample either side of where it
// expects it, moves the grid to a detection found there, and drops back to
// search after four misses or when run is cleared.
module frame_flywheel (
  input  logic       clk,
  input  logic       rst,
  input  logic       run,
  input  logic       detect,
  input  logic       invalid,
  input  logic [7:0] slots,
  input  logic [4:0] pilot_spacing,
  input  logic       pilots_on,
  input  logic       confirm,
  output logic       centre,
  output logic       symbol_locked,
  output logic [1:0] kind,
  output logic       known,
  output logic [1:0] ref_quadrant,
  output logic       block_start,
  output logic       first_data,
  output logic       frame_start,
  output logic       lock_start,
  output logic       frame_end,
  output logic       lose,
  output logic       sof_found,
  output logic       marker_due,
  output logic       marker_clear,
  output logic       marker_accumulate,
  output logic [5:0] marker_term,
  output logic       locked
);

  import sifaka_pkg::*;

  localparam logic [25:0] SOF_BITS = 26'h18D2E82;
  localparam logic [1:0] REGION_HEADER = 2'd0;
  localparam logic [1:0] REGION_DATA   = 2'd1;
  localparam logic [1:0] REGION_PILOT  = 2'd2;

  // Grid and position of the next centre
  logic       candidate;
  logic       centre_next;
  logic [1:0] region;
  logic [6:0] header;
  logic [6:0] slot_symbol;
  logic [7:0] slot;
  logic [4:0] group;
  logic [5:0] pilot_symbol;
  logic       window_done;
  logic       sof_invalid;
  logic [1:0] misses;
  logic       detect_1;
  logic       detect_2;

  // SOF check one sample after the expected end
  logic window;
  logic found;
  logic move_early;
  logic move_late;
  logic miss;
  logic restart;
  logic header_done;

  assign window      = locked && !centre_next && region == REGION_HEADER && header == 7'd26 && !window_done;
  assign found       = !sof_invalid && (detect_1 || detect_2 || detect);
  assign move_early  = window && found && !detect_1 && detect_2;
  assign move_late   = window && found && !detect_1 && !detect_2;
  assign miss        = window && !found;
  assign lose        = locked && (!run || (miss && misses == 2'd3));
  assign sof_found   = window && found;
  assign header_done = !centre_next && region == REGION_DATA && slot == 8'd0 && slot_symbol == 7'd0;
  assign lock_start  = !locked && candidate && header_done && confirm && run;
  assign restart     = !locked && detect && !lock_start;
  assign marker_due  = locked && header_done && !lose;

  // Symbol at this sample
  logic [1:0] symbol_region;
  logic [6:0] symbol_header;

  always_comb begin
    centre        = centre_next;
    symbol_region = region;
    symbol_header = header;
    if (restart || move_late) begin
      centre        = 1'b1;
      symbol_region = REGION_HEADER;
      symbol_header = 7'd25;
    end else if (move_early) begin
      centre        = 1'b1;
      symbol_region = REGION_HEADER;
      symbol_header = 7'd26;
    end
  end

  logic in_header;
  logic in_pilot;
  logic in_data;

  assign in_header = symbol_region == REGION_HEADER;
  assign in_pilot  = symbol_region == REGION_PILOT;
  assign in_data   = symbol_region == REGION_DATA;

  // Tag fields
  assign symbol_locked = locked && !lose;
  assign kind          = !symbol_locked ? KIND_NONE : (in_header ? KIND_HEADER : (in_pilot ? KIND_PILOT : KIND_DATA));
  assign known         = (in_header && symbol_header <= 7'd25) || in_pilot;
  assign ref_quadrant  = (in_header && symbol_header <= 7'd25) ? {SOF_BITS[5'd25 - symbol_header[4:0]], symbol_header[0]} : 2'd0;
  assign block_start   = (in_header && symbol_header == 7'd0) || (in_pilot && pilot_symbol == 6'd0);
  assign first_data    = in_data && slot == 8'd0 && slot_symbol == 7'd0;
  assign frame_start   = symbol_locked && centre && in_header && symbol_header == 7'd0;

  // Frame end after the last data symbol
  logic slot_end;
  logic last_slot;
  logic pilot_due;

  assign slot_end  = in_data && slot_symbol == 7'd89;
  assign last_slot = slot == slots - 8'd1;
  assign pilot_due = pilots_on && group == pilot_spacing - 5'd1;
  assign frame_end = symbol_locked && centre && slot_end && last_slot;

  // Marker terms for header symbols 26 to 88 read one symbol ahead. The term
  // number comes from the position register, which already holds the symbol
  // of any centre that adds a term, to keep the detection logic off the
  // accumulator's path.
  assign marker_clear      = centre && in_header && symbol_header == 7'd25;
  assign marker_accumulate = centre && in_header && symbol_header >= 7'd26 && symbol_header <= 7'd88 && (locked || candidate);
  assign marker_term       = 6'(header - 7'd25);

  // Position advance
  always_ff @(posedge clk) begin
    if (rst) begin
      centre_next  <= 1'b1;
      region       <= REGION_HEADER;
      header       <= '0;
      slot_symbol  <= '0;
      slot         <= '0;
      group        <= '0;
      pilot_symbol <= '0;
    end else begin
      centre_next <= !centre;
      if (centre) begin
        region <= symbol_region;
        header <= symbol_header;
        if (in_header) begin
          if (symbol_header == 7'd89) begin
            region      <= REGION_DATA;
            slot_symbol <= '0;
            slot        <= '0;
            group       <= '0;
          end else begin
            header <= symbol_header + 7'd1;
          end
        end else if (in_pilot) begin
          if (pilot_symbol == 6'd35) begin
            region      <= REGION_DATA;
            slot_symbol <= '0;
          end else begin
            pilot_symbol <= pilot_symbol + 6'd1;
          end
        end else if (slot_end) begin
          slot_symbol <= '0;
          if (last_slot) begin
            region <= REGION_HEADER;
            header <= '0;
          end else if (pilot_due) begin
            region       <= REGION_PILOT;
            pilot_symbol <= '0;
            group        <= '0;
            slot         <= slot + 8'd1;
          end else begin
            group <= group + 5'd1;
            slot  <= slot + 8'd1;
          end
        end else begin
          slot_symbol <= slot_symbol + 7'd1;
        end
      end
    end
  end

  // Lock state, SOF checks and misses
  always_ff @(posedge clk) begin
    if (rst) begin
      locked      <= 1'b0;
      candidate   <= 1'b0;
      window_done <= 1'b0;
      sof_invalid <= 1'b0;
      misses      <= '0;
      detect_1    <= 1'b0;
      detect_2    <= 1'b0;
    end else begin
      detect_1 <= detect;
      detect_2 <= detect_1;

      if (centre && in_header && symbol_header == 7'd0) begin
        sof_invalid <= invalid;
      end else if (region == REGION_HEADER && header <= 7'd25) begin
        sof_invalid <= sof_invalid || invalid;
      end

      if (frame_end) begin
        window_done <= 1'b0;
      end else if (window) begin
        window_done <= 1'b1;
      end

      if (window && found) begin
        misses <= '0;
      end else if (miss) begin
        misses <= misses + 2'd1;
      end

      if (lock_start) begin
        locked      <= 1'b1;
        candidate   <= 1'b0;
        window_done <= 1'b1;
        misses      <= '0;
      end else if (lose) begin
        locked <= 1'b0;
      end else if (restart) begin
        candidate <= 1'b1;
      end else if (!locked && header_done) begin
        candidate <= 1'b0;
      end
    end
  end

endmodule
