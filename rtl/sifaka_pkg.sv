// Shared types of the analyzer units
package sifaka_pkg;

  // Configuration registers, core side
  typedef struct packed {
    logic        run;
    logic        dd_enable;
    logic        eq_freeze;
    logic        eq_reset;
    logic [7:0]  acq_threshold;
    logic [7:0]  marker_threshold;
    logic [5:0]  sf_row0;
    logic [5:0]  sf_row1;
    logic [4:0]  kp_shift;
    logic [4:0]  ki_shift;
    logic [4:0]  eq_mu_shift;
    logic [21:0] lock_threshold;
    logic [5:0]  sched_len;
  } cfg_t;

  // Beam table entry
  typedef struct packed {
    logic [2:0] modulation;
    logic [7:0] slots;
    logic [4:0] pilot_spacing;
    logic       pilots_on;
  } beam_cfg_t;

  // Hop schedule entry
  typedef struct packed {
    logic [4:0] beam;
    logic [7:0] frames;
  } sched_entry_t;

  // Per-symbol tag from acquisition
  typedef struct packed {
    logic        locked;
    logic [1:0]  kind;
    logic        known;
    logic [1:0]  ref_quadrant;
    logic        block_start;
    logic        first_data;
    logic        dwell_first;
    logic        running;
    logic [4:0]  beam;
    logic [4:0]  sched_index;
    logic [2:0]  modulation;
    logic [7:0]  dwell_id;
    logic [7:0]  frame_in_dwell;
    logic [15:0] frame_seq;
  } sym_tag_t;

  localparam logic [1:0] KIND_NONE   = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_PILOT  = 2'd2;
  localparam logic [1:0] KIND_DATA   = 2'd3;

  // Ring reference set, eight rings
  typedef struct packed {
    logic [7:0][15:0] power;
    logic [7:0][15:0] phase;
  } ring_ref_t;

endpackage
