diff -u a/rtl/ocu_cluster.sv b/rtl/ocu_cluster.sv
--- a/rtl/ocu_cluster.sv
+++ b/rtl/ocu_cluster.sv
@@ -55,6 +55,7 @@
   logic [DRAW_ID_BITS-1:0]     draw_id;
   logic [BV_BITS-1:0]          draw_bv;
   logic                        draw_predicated;
+  logic                        draw_speculate_disable;
   logic                        qbegin_valid;
   logic [SLOT_BITS-1:0]        qbegin_slot;
   logic                        qend_valid;
@@ -107,6 +108,7 @@
     .draw_id             (draw_id),
     .draw_bv             (draw_bv),
     .draw_predicated     (draw_predicated),
+    .draw_speculate_disable (draw_speculate_disable),
     .qbegin_valid        (qbegin_valid),
     .qbegin_slot         (qbegin_slot),
     .qend_valid          (qend_valid),
@@ -171,6 +173,7 @@
     .draw_id             (draw_id),
     .draw_bv             (draw_bv),
     .draw_predicated     (draw_predicated),
+    .draw_speculate_disable (draw_speculate_disable),
     .qbegin_valid        (qbegin_valid),
     .qbegin_slot         (qbegin_slot),
     .qend_valid          (qend_valid),
diff -u a/rtl/ocu_cmd_decode.sv b/rtl/ocu_cmd_decode.sv
--- a/rtl/ocu_cmd_decode.sv
+++ b/rtl/ocu_cmd_decode.sv
@@ -17,6 +17,7 @@
   output logic [DRAW_ID_BITS-1:0] draw_id,
   output logic [BV_BITS-1:0]      draw_bv,
   output logic                    draw_predicated,
+  output logic                    draw_speculate_disable,
   output logic                    qbegin_valid,
   output logic [SLOT_BITS-1:0]    qbegin_slot,
   output logic                    qend_valid,
@@ -46,6 +47,9 @@
   logic [BV_BITS-1:0]      head_bv;
   logic [SLOT_BITS-1:0]    head_slot;
 
+  logic                    speculate_write;
+  logic                    speculate_disable;
+
   logic                    wait_draw;
   logic                    wait_qbegin;
   logic                    wait_qend;
@@ -54,6 +58,7 @@
   logic [DRAW_ID_BITS-1:0] wait_id;
   logic [BV_BITS-1:0]      wait_bv;
   logic                    wait_predicated;
+  logic                    wait_speculate_disable;
   logic [SLOT_BITS-1:0]    wait_slot;
 
   // port register; only the fields that some command uses are kept
@@ -102,6 +107,18 @@
     config_value <= port_low[1:0];
   end
 
+  // speculate_disable acts on draws, so it is written when the CONFIG_WRITE leaves the port
+  // register, in command order; every draw is stamped with it as it leaves the port register
+  assign speculate_write = port_valid & (port_op == OP_CONFIG_WRITE) & (port_address == REG_CULL_CONTROL);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      speculate_disable <= 1'b0;
+    end else if (speculate_write) begin
+      speculate_disable <= port_low[2];
+    end
+  end
+
   // decode register, the head of the queue to the predicate block
   assign head_valid = draw_valid | qbegin_valid | qend_valid;
   assign head_leaves = (draw_valid & draw_ready) | qbegin_valid | (qend_valid & qend_ready);
@@ -131,11 +148,13 @@
         draw_id <= wait_id;
         head_bv <= wait_bv;
         draw_predicated <= wait_predicated;
+        draw_speculate_disable <= wait_speculate_disable;
         head_slot <= wait_slot;
       end else begin
         draw_id <= port_low;
         head_bv <= port_bv;
         draw_predicated <= port_predicated;
+        draw_speculate_disable <= speculate_disable;
         head_slot <= port_slot;
       end
     end
@@ -173,6 +192,7 @@
       wait_id <= port_low;
       wait_bv <= port_bv;
       wait_predicated <= port_predicated;
+      wait_speculate_disable <= speculate_disable;
       wait_slot <= port_slot;
     end
   end
diff -u a/rtl/ocu_predicate.sv b/rtl/ocu_predicate.sv
--- a/rtl/ocu_predicate.sv
+++ b/rtl/ocu_predicate.sv
@@ -13,6 +13,7 @@
   input  logic [DRAW_ID_BITS-1:0]    draw_id,
   input  logic [BV_BITS-1:0]         draw_bv,
   input  logic                       draw_predicated,
+  input  logic                       draw_speculate_disable,
 
   input  logic                       qbegin_valid,
   input  logic [SLOT_BITS-1:0]       qbegin_slot,
@@ -71,6 +72,7 @@
 
   logic d1_valid;
   logic d1_predicated;
+  logic d1_speculate_disable;
   logic [DRAW_ID_BITS-1:0] d1_id;
   logic [BV_BITS-1:0] d1_bv;
 
@@ -126,6 +128,7 @@
 
   always_ff @(posedge clk) begin
     d1_predicated <= draw_predicated;
+    d1_speculate_disable <= draw_speculate_disable;
     d1_id <= draw_id;
     d1_bv <= draw_bv;
   end
@@ -141,7 +144,8 @@
 
   always_ff @(posedge clk) begin
     d2_predicated <= d1_predicated;
-    d2_open <= |open;
+    // a draw under speculate_disable is decided as if a slot were open
+    d2_open <= |open | d1_speculate_disable;
     d2_id <= d1_id;
     d2_bv <= d1_bv;
     d2_match <= {search_younger, search_match};
