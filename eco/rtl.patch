Release 1.2 RTL change: the WARN_LIMIT and WARN_PAIRS registers of the margin
counter, against the RTL of release 1.1. Made with diff -ruN and applied with
patch -p1 by make eco-sources.

diff -ru a/rtl/dibang_rwv.sv b/rtl/dibang_rwv.sv
--- a/rtl/dibang_rwv.sv	2026-12-21 15:36:39.932523560 +0000
+++ b/rtl/dibang_rwv.sv	2026-12-21 15:36:40.142928981 +0000
@@ -185,6 +185,7 @@
   logic                 snap_ack;
   logic [7:0]           sym_limit;
   logic [8:0]           burst_limit;
+  logic [7:0]           warn_limit;
   logic                 rec_fire;
   logic [4:0]           rec_cause;
 
@@ -192,6 +193,7 @@
   logic [3:0]           grade_track;
   logic [1:0]           grade_slot;
   logic [2:0]           grade_cause;
+  logic                 grade_warn;
 
   rwv_ring_node #(
     .RING_NODE (RING_NODE)
@@ -224,6 +226,7 @@
     .snap_ack_raw (snap_ack),
     .sym_limit    (sym_limit),
     .burst_limit  (burst_limit),
+    .warn_limit   (warn_limit),
     .cmd_stop_a   (cmd_stop[0]),
     .cmd_start_a  (cmd_start[0]),
     .cmd_stop_b   (cmd_stop[1]),
@@ -236,7 +239,8 @@
     .fill_b       (fill[1]),
     .rec_fire     (rec_fire),
     .rec_cause    (rec_cause),
-    .grade_fire   (grade_valid)
+    .grade_fire   (grade_valid),
+    .grade_warn   (grade_warn)
   );
 
   // ===========================================================================
@@ -529,6 +533,7 @@
     .rst_n        (rst_n),
     .sym_limit    (sym_limit),
     .burst_limit  (burst_limit),
+    .warn_limit   (warn_limit),
     .result_valid (result_valid),
     .result_cw    (result_cw),
     .result_track (result_track),
@@ -539,7 +544,8 @@
     .grade_valid  (grade_valid),
     .grade_track  (grade_track),
     .grade_slot   (grade_slot),
-    .grade_cause  (grade_cause)
+    .grade_cause  (grade_cause),
+    .grade_warn   (grade_warn)
   );
 
 endmodule
diff -ru a/rtl/rwv_core_regs.sv b/rtl/rwv_core_regs.sv
--- a/rtl/rwv_core_regs.sv	2026-12-21 15:36:39.932815760 +0000
+++ b/rtl/rwv_core_regs.sv	2026-12-21 15:36:40.142259957 +0000
@@ -22,6 +22,7 @@
   input  logic                  snap_ack_raw,
   output logic [7:0]            sym_limit,
   output logic [8:0]            burst_limit,
+  output logic [7:0]            warn_limit,
   output logic                  cmd_stop_a,
   output logic                  cmd_start_a,
   output logic                  cmd_stop_b,
@@ -34,7 +35,8 @@
   input  logic [LANES-1:0][5:0] fill_b,
   input  logic                  rec_fire,
   input  logic [4:0]            rec_cause,
-  input  logic                  grade_fire
+  input  logic                  grade_fire,
+  input  logic                  grade_warn
 );
 
   localparam logic [7:0] ADDR_CONTROL     = 8'h01;
@@ -46,9 +48,12 @@
   localparam logic [7:0] ADDR_CUTS        = 8'h07;
   localparam logic [7:0] ADDR_PEAK_FILL   = 8'h08;
   localparam logic [7:0] ADDR_DISAGREE    = 8'h09;
+  localparam logic [7:0] ADDR_WARN_LIMIT  = 8'h0A;
+  localparam logic [7:0] ADDR_WARN_PAIRS  = 8'h0B;
 
   localparam logic [7:0] SYM_LIMIT_RESET   = 8'd2;
   localparam logic [8:0] BURST_LIMIT_RESET = 9'd4;
+  localparam logic [7:0] WARN_LIMIT_RESET  = 8'd1;
 
   // ===========================================================================
   // Crossings
@@ -129,6 +134,14 @@
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      warn_limit <= WARN_LIMIT_RESET;
+    end else if (capture && wr_addr == ADDR_WARN_LIMIT) begin
+      warn_limit <= wr_data[7:0];
+    end
+  end
+
   // Commands
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -153,6 +166,7 @@
   logic [15:0] cut_records;
   logic [15:0] unread_records;
   logic [15:0] disagree_records;
+  logic [15:0] warn_pairs;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -161,6 +175,7 @@
       cut_records      <= '0;
       unread_records   <= '0;
       disagree_records <= '0;
+      warn_pairs       <= '0;
     end else begin
       if (rec_fire) begin
         records <= records + 1'b1;
@@ -168,6 +183,9 @@
       if (grade_fire) begin
         pairs <= pairs + 1'b1;
       end
+      if (grade_fire && grade_warn) begin
+        warn_pairs <= warn_pairs + 1'b1;
+      end
       if (rec_fire && rec_cause[CAUSE_CUT]) begin
         cut_records <= cut_records + 1'b1;
       end
@@ -257,6 +275,8 @@
   logic [5:0]  snap_peak_a;
   logic [5:0]  snap_peak_b;
   logic [15:0] snap_disagree_records;
+  logic [7:0]  snap_warn_limit;
+  logic [15:0] snap_warn_pairs;
   logic        snap_load;
 
   assign snap_load = !snap_req && !snap_ack_seen && settled;
@@ -286,6 +306,8 @@
       snap_peak_a           <= '0;
       snap_peak_b           <= '0;
       snap_disagree_records <= '0;
+      snap_warn_limit       <= '0;
+      snap_warn_pairs       <= '0;
     end else if (snap_load) begin
       snap_state_a          <= state_a;
       snap_state_b          <= state_b;
@@ -300,6 +322,8 @@
       snap_peak_a           <= peak_a;
       snap_peak_b           <= peak_b;
       snap_disagree_records <= disagree_records;
+      snap_warn_limit       <= warn_limit;
+      snap_warn_pairs       <= warn_pairs;
     end
   end
 
@@ -318,6 +342,8 @@
     snap_data[32*ADDR_PEAK_FILL   +  0 +: 6]  = snap_peak_a;
     snap_data[32*ADDR_PEAK_FILL   +  8 +: 6]  = snap_peak_b;
     snap_data[32*ADDR_DISAGREE    +  0 +: 16] = snap_disagree_records;
+    snap_data[32*ADDR_WARN_LIMIT  +  0 +: 8]  = snap_warn_limit;
+    snap_data[32*ADDR_WARN_PAIRS  +  0 +: 16] = snap_warn_pairs;
   end
 
 endmodule
diff -ru a/rtl/rwv_grader.sv b/rtl/rwv_grader.sv
--- a/rtl/rwv_grader.sv	2026-12-21 15:36:39.932964094 +0000
+++ b/rtl/rwv_grader.sv	2026-12-21 15:36:40.141758892 +0000
@@ -10,6 +10,7 @@
 
   input  logic [7:0] sym_limit,
   input  logic [8:0] burst_limit,
+  input  logic [7:0] warn_limit,
 
   input  logic       result_valid,
   input  logic       result_cw,
@@ -22,7 +23,8 @@
   output logic       grade_valid,
   output logic [3:0] grade_track,
   output logic [1:0] grade_slot,
-  output logic [2:0] grade_cause
+  output logic [2:0] grade_cause,
+  output logic       grade_warn
 );
 
   // ---------------------------------------------------------------------------
@@ -59,6 +61,13 @@
   assign grade_cause[CAUSE_BURST]    = result_burst > burst_limit;
   assign grade_cause[CAUSE_DISAGREE] = !agree0_q || !result_agree;
 
+  // Margin: the larger count above the warning limit, the pair still passing
+  // on symbol errors
+  logic over_warn;
+
+  assign over_warn  = count0_q > warn_limit || result_count > warn_limit;
+  assign grade_warn = over_warn && !grade_cause[CAUSE_SYMBOLS];
+
   // ---------------------------------------------------------------------------
   // Checks
   // ---------------------------------------------------------------------------
diff -ru a/rtl/rwv_pkg.sv b/rtl/rwv_pkg.sv
--- a/rtl/rwv_pkg.sv	2026-12-21 15:36:39.933071297 +0000
+++ b/rtl/rwv_pkg.sv	2026-12-21 15:36:40.141502559 +0000
@@ -13,7 +13,7 @@
   localparam int PAIR_WORDS = 60;
   localparam int CW_BYTES   = 240;
   localparam int CHECK_BYTES = 10;
-  localparam int SNAP_BITS  = 320;
+  localparam int SNAP_BITS  = 384;
 
   // Record cause bits
   localparam int CAUSE_SYMBOLS  = 0;
diff -ru a/rtl/rwv_ring_node.sv b/rtl/rwv_ring_node.sv
--- a/rtl/rwv_ring_node.sv	2026-12-21 15:36:39.933447957 +0000
+++ b/rtl/rwv_ring_node.sv	2026-12-21 15:36:40.142546047 +0000
@@ -36,6 +36,8 @@
   localparam logic [7:0] ADDR_CUTS        = 8'h07;
   localparam logic [7:0] ADDR_PEAK_FILL   = 8'h08;
   localparam logic [7:0] ADDR_DISAGREE    = 8'h09;
+  localparam logic [7:0] ADDR_WARN_LIMIT  = 8'h0A;
+  localparam logic [7:0] ADDR_WARN_PAIRS  = 8'h0B;
 
   localparam int ACK_BIT = 10;
 
@@ -106,6 +108,8 @@
   logic [5:0]  peak_a;
   logic [5:0]  peak_b;
   logic [15:0] disagree;
+  logic [7:0]  warn_limit;
+  logic [15:0] warn_pairs;
 
   assign snap_capture = snap_req_seen && !snap_ack;
 
@@ -131,6 +135,8 @@
       peak_a      <= '0;
       peak_b      <= '0;
       disagree    <= '0;
+      warn_limit  <= '0;
+      warn_pairs  <= '0;
     end else if (snap_capture) begin
       state_a     <= snap_data[32*ADDR_STATUS      +  0 +: 2];
       state_b     <= snap_data[32*ADDR_STATUS      +  2 +: 2];
@@ -144,6 +150,8 @@
       peak_a      <= snap_data[32*ADDR_PEAK_FILL   +  0 +: 6];
       peak_b      <= snap_data[32*ADDR_PEAK_FILL   +  8 +: 6];
       disagree    <= snap_data[32*ADDR_DISAGREE    +  0 +: 16];
+      warn_limit  <= snap_data[32*ADDR_WARN_LIMIT  +  0 +: 8];
+      warn_pairs  <= snap_data[32*ADDR_WARN_PAIRS  +  0 +: 16];
     end
   end
 
@@ -183,6 +191,8 @@
       ADDR_CUTS:        register_value = cuts;
       ADDR_PEAK_FILL:   register_value = {18'd0, peak_b, 2'd0, peak_a};
       ADDR_DISAGREE:    register_value = {16'd0, disagree};
+      ADDR_WARN_LIMIT:  register_value = {24'd0, warn_limit};
+      ADDR_WARN_PAIRS:  register_value = {16'd0, warn_pairs};
       default:          register_value = '0;
     endcase
   end
