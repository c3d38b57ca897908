// =============================================================================
// rwv_pkg.sv  -  Dibang-RWV constants and shared types
// =============================================================================

package rwv_pkg;

  // Sizes
  localparam int TRACKS     = 16;
  localparam int LANES      = 8;
  localparam int BANKS      = 8;
  localparam int SLOTS      = 4;
  localparam int PAIR_BYTES = 480;
  localparam int PAIR_WORDS = 60;
  localparam int CW_BYTES   = 240;
  localparam int CHECK_BYTES = 10;
  localparam int SNAP_BITS  = 384;

  // Record cause bits
  localparam int CAUSE_SYMBOLS  = 0;
  localparam int CAUSE_BURST    = 1;
  localparam int CAUSE_DISAGREE = 2;
  localparam int CAUSE_CUT      = 3;
  localparam int CAUSE_UNREAD   = 4;

  // Domain states
  localparam logic [1:0] DOMAIN_STOPPED  = 2'd0;
  localparam logic [1:0] DOMAIN_STARTING = 2'd1;
  localparam logic [1:0] DOMAIN_RUNNING  = 2'd2;

  // Syndromes S9..S0, syndrome j in element [j]
  typedef logic [CHECK_BYTES-1:0][7:0] syndrome_t;

  // Compare result of one pair
  typedef struct packed {
    logic [7:0] count0;
    logic [7:0] count1;
    logic [7:0] pos00;
    logic [7:0] pos01;
    logic [7:0] pos10;
    logic [7:0] pos11;
    logic [8:0] burst;
  } cmp_result_t;

endpackage
