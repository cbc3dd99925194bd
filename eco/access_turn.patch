# Functional ECO of release 1.3: clk_core does a port write once when a
# clk_cfg reset cut its acknowledge (interface specification, sections 6.1
# and 8). Applied by make to a copy of rtl/ in build/eco/src.
diff -u a/rtl/fhi_shared.sv b/rtl/fhi_shared.sv
--- a/rtl/fhi_shared.sv
+++ b/rtl/fhi_shared.sv
@@ -53,6 +53,8 @@
   logic [15:0]          core_address;
   logic [31:0]          core_data;
   logic [5:0]           core_index;
+  logic                 core_port;
+  logic                 core_turn;
   logic                 core_usable;
   logic                 core_lost;
   logic                 core_reply;
@@ -111,6 +113,8 @@
     .core_address    (core_address),
     .core_data       (core_data),
     .core_index      (core_index),
+    .core_port       (core_port),
+    .core_turn       (core_turn),
     .core_usable     (core_usable),
     .core_lost       (core_lost),
     .core_reply      (core_reply),
@@ -144,6 +148,8 @@
     .core_address    (core_address),
     .core_data       (core_data),
     .core_index      (core_index),
+    .core_port       (core_port),
+    .core_turn       (core_turn),
     .core_usable     (core_usable),
     .core_lost       (core_lost),
     .core_reply      (core_reply),
diff -u a/rtl/shared_cdc.sv b/rtl/shared_cdc.sv
--- a/rtl/shared_cdc.sv
+++ b/rtl/shared_cdc.sv
@@ -19,6 +19,8 @@
   input  logic [15:0] core_address,
   input  logic [31:0] core_data,
   input  logic [5:0]  core_index,
+  input  logic        core_port,
+  input  logic        core_turn,
   output logic        core_usable,
   output logic        core_lost,
   output logic        core_reply,
@@ -274,7 +276,7 @@
   // Register requests, clk_cfg to clk_core
   // ------------------------------------------------------------------------
   logic        request_toggle;
-  logic [54:0] request_bus;
+  logic [56:0] request_bus;
   logic        request_toggle_core;
   logic        request_take;
   logic        request_busy;
@@ -286,7 +288,7 @@
       request_bus    <= '0;
     end else if (core_send) begin
       request_toggle <= !request_toggle;
-      request_bus    <= {core_write, core_address, core_data, core_index};
+      request_bus    <= {core_port, core_turn, core_write, core_address, core_data, core_index};
     end
   end
 
@@ -306,11 +308,41 @@
     .busy   (request_busy)
   );
 
+  // Repeated port accesses
+  // clk_core keeps the turn of the last port access that it did. A port
+  // access with that turn again is one that a clk_cfg reset cut after it was
+  // done here, and that the master still presents: a write so repeated is
+  // done as a read of its address, which changes nothing, and acknowledged.
+  // The record is kept at request_valid, so that a transfer dropped in the
+  // hold window is not taken as done.
+  logic request_port;
+  logic request_turn;
+  logic done_valid;
+  logic done_turn;
+  logic request_repeat;
+
+  assign request_repeat = request_bus[56] && done_valid && request_bus[55] == done_turn;
+
   always_ff @(posedge shared_clk) begin
     if (rst_core) begin
+      {request_port, request_turn} <= '0;
       {request_write, request_address, request_data, request_index} <= '0;
     end else if (request_take) begin
-      {request_write, request_address, request_data, request_index} <= request_bus;
+      {request_port, request_turn} <= request_bus[56:55];
+      {request_write, request_address, request_data, request_index} <= request_bus[54:0];
+      if (request_repeat) begin
+        request_write <= 1'b0;
+      end
+    end
+  end
+
+  always_ff @(posedge shared_clk) begin
+    if (rst_core) begin
+      done_valid <= 1'b0;
+      done_turn  <= 1'b0;
+    end else if (request_valid && request_port) begin
+      done_valid <= 1'b1;
+      done_turn  <= request_turn;
     end
   end
 
diff -u a/rtl/shared_regs.sv b/rtl/shared_regs.sv
--- a/rtl/shared_regs.sv
+++ b/rtl/shared_regs.sv
@@ -22,6 +22,8 @@
   output logic [15:0] core_address,
   output logic [31:0] core_data,
   output logic [5:0]  core_index,
+  output logic        core_port,
+  output logic        core_turn,
   input  logic        core_usable,
   input  logic        core_lost,
   input  logic        core_reply,
@@ -62,6 +64,7 @@
   logic             need_ref_readback;
   logic [3:0]       sequence_lane;
   logic [1:0]       sequence_register;
+  logic             port_turn;
 
   // ------------------------------------------------------------------------
   // Address decode
@@ -195,6 +198,8 @@
   assign core_address = port_core ? cfg_addr : sequence_address;
   assign core_data    = (reload_core && !sequence_finish) ? lane_image : cfg_wdata;
   assign core_index   = stage_index;
+  assign core_port    = port_core;
+  assign core_turn    = port_turn;
 
   // Bus to clk_ref
   assign ref_send  = reload_ref || readback_ref || port_ref;
@@ -335,6 +340,21 @@
     end
   end
 
+  // Access turn
+  // One bit that changes at every acknowledge of a port access to clk_core
+  // and goes to clk_core with each such access. A clk_cfg reset leaves it as
+  // it is, so that an access which the master still presents after the
+  // release carries the turn of the access that the reset cut, and clk_core
+  // takes it as a repeat. A clk_core reset clears it, together with
+  // clk_core's record of the last access.
+  always_ff @(posedge clk) begin
+    if (core_lost) begin
+      port_turn <= 1'b0;
+    end else if (!rst && waiting && !waiting_ref && core_reply && waiting_kind == KIND_PORT) begin
+      port_turn <= !port_turn;
+    end
+  end
+
   assign cfg_ack   = ~cfg_ack_n;
   assign cfg_rdata = ~cfg_rdata_n;
 
