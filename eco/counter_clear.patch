diff -ru a/rtl/fhi_shared.sv b/rtl/fhi_shared.sv
--- a/rtl/fhi_shared.sv
+++ b/rtl/fhi_shared.sv
@@ -34,7 +34,8 @@
   output logic                       bc_valid,
   output logic [2:0]                 bc_lane,
   output logic [RULE_W-1:0]          bc_rule,
-  output logic                       swap_pulse
+  output logic                       swap_pulse,
+  output logic                       counter_clear
 );
 
   // ------------------------------------------------------------------------
@@ -241,6 +242,16 @@
     .swap_pulse      (swap_pulse)
   );
 
+  // Counter clear, COMMAND bit 4
+  // Decoded from the command address and data bit 4 without the write
+  // qualifier, which a repeat after a clk_cfg reset turns off: a clear means
+  // something only at the time of its acknowledge, so a clear that such a
+  // reset cut clears again when the master presents it again. A COMMAND read
+  // never reaches clk_core, so a COMMAND access here is always a write. The
+  // pulse lasts the one cycle of program_request, and only lanes whose clock
+  // runs take it.
+  assign counter_clear = program_request && !request_address[4] && request_data[4];
+
   // ------------------------------------------------------------------------
   // Timebase, clk_ref
   // ------------------------------------------------------------------------
diff -ru a/rtl/inkster_fhi.sv b/rtl/inkster_fhi.sv
--- a/rtl/inkster_fhi.sv
+++ b/rtl/inkster_fhi.sv
@@ -48,6 +48,7 @@
   logic [2:0]                 bc_lane;
   logic [RULE_W-1:0]          bc_rule;
   logic                       swap_pulse;
+  logic                       counter_clear;
 
   fhi_shared #(
     .NUM_LANES (NUM_LANES)
@@ -77,7 +78,8 @@
     .bc_valid    (bc_valid),
     .bc_lane     (bc_lane),
     .bc_rule     (bc_rule),
-    .swap_pulse  (swap_pulse)
+    .swap_pulse  (swap_pulse),
+    .counter_clear (counter_clear)
   );
 
   // Chains are stitched after synthesis
@@ -161,6 +163,7 @@
     lane_control u_control (
       .clk          (clk),
       .rst          (rst),
+      .clear        (counter_clear),
       .run          (set_run),
       .active       (active),
       .parked       (lane_parked[k]),
diff -ru a/rtl/lane_control.sv b/rtl/lane_control.sv
--- a/rtl/lane_control.sv
+++ b/rtl/lane_control.sv
@@ -6,6 +6,7 @@
 (
   input  logic        clk,
   input  logic        rst,
+  input  logic        clear,
   input  logic        run,
   output logic        active,
   output logic        parked,
@@ -61,8 +62,10 @@
   // ------------------------------------------------------------------------
   // Counters
   // ------------------------------------------------------------------------
-  // Cleared by reset only. Each event enters as the carry into its adder,
-  // which holds the count with no load enable.
+  // Cleared by reset and by the counter clear command, in the one cycle of
+  // the clear, which counts no event. Each event enters as the carry into
+  // its adder, which holds the count with no load enable. A parked lane's
+  // clock is stopped, so it keeps its counts through a clear.
   logic [31:0] blocks;
   logic [15:0] gearbox;
   logic [15:0] lockloss;
@@ -76,7 +79,7 @@
   logic [31:0] hits_n;
 
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst || clear) begin
       blocks_n   <= '1;
       gearbox_n  <= '1;
       lockloss_n <= '1;
diff -ru a/rtl/shared_regs.sv b/rtl/shared_regs.sv
--- a/rtl/shared_regs.sv
+++ b/rtl/shared_regs.sv
@@ -41,7 +41,11 @@
   input  logic        frame_strobe
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h494B, 8'(NUM_LANES), 8'h00};
+  // ID [7:0] is the metal revision: 0 for release 2.0, 1 for release 2.1,
+  // the fix in metal alone. It reads only with the acknowledged local read
+  // of ID, like every other bit of the register.
+  localparam logic [7:0]  METAL_REVISION = 8'd1;
+  localparam logic [31:0] ID_VALUE       = {16'h494B, 8'(NUM_LANES), METAL_REVISION};
 
   // Transfer kinds
   localparam logic [1:0] KIND_PORT     = 2'd0;
