--- a/rtl/dbf_ahb_slave.sv
+++ b/rtl/dbf_ahb_slave.sv
@@ -16,7 +16,7 @@
   output logic [2:0]  register_index,
   output logic [31:0] register_wdata,
   input  logic [31:0] register_rdata,
-  output logic        tile_access,
+  input  logic        commit_due,
   input  logic        commit,
   output logic [7:0]  cfg_sel,
   output logic        cfg_write,
@@ -34,7 +34,9 @@
     READ_TILE_WAIT,
     READ_TILE_CAPTURE,
     ERROR_FIRST,
-    ERROR_LAST
+    ERROR_LAST,
+    WRITE_TILE_WAIT,
+    READ_TILE_WAIT_COMMIT
   } slave_state_t;
 
   localparam logic [6:0] COMMIT_WORD = 7'h3F;
@@ -54,6 +56,7 @@
   logic rdata_load;
   logic rdata_clk;
   logic [31:0] tile_rdata;
+  logic tile_access;
 
   // address phase decode
   assign accept = ahb_hsel && ahb_htrans[1] && ahb_hready;
@@ -89,6 +92,13 @@
           state <= IDLE;
           ahb_hreadyout <= 1'b1;
         end
+        WRITE_TILE_WAIT: begin
+          state <= WRITE_TILE;
+          ahb_hreadyout <= 1'b1;
+        end
+        READ_TILE_WAIT_COMMIT: begin
+          state <= READ_TILE_ISSUE;
+        end
         ERROR_FIRST: begin
           state <= ERROR_LAST;
           ahb_hreadyout <= 1'b1;
@@ -98,10 +108,18 @@
             state <= ERROR_FIRST;
             ahb_hreadyout <= 1'b0;
             ahb_hresp <= 1'b1;
+          end else if (accept && ahb_hwrite && !global_hit && commit_due) begin
+            state <= WRITE_TILE_WAIT;
+            ahb_hreadyout <= 1'b0;
+            ahb_hresp <= 1'b0;
           end else if (accept && ahb_hwrite) begin
             state <= global_hit ? WRITE_GLOBAL : WRITE_TILE;
             ahb_hreadyout <= 1'b1;
             ahb_hresp <= 1'b0;
+          end else if (accept && !global_hit && commit_due) begin
+            state <= READ_TILE_WAIT_COMMIT;
+            ahb_hreadyout <= 1'b0;
+            ahb_hresp <= 1'b0;
           end else if (accept) begin
             state <= global_hit ? READ_GLOBAL : READ_TILE_ISSUE;
             ahb_hreadyout <= 1'b0;
@@ -129,7 +147,8 @@
   assign register_index = word[2:0];
   assign register_wdata = ahb_hwdata;
 
-  // configuration bus to the tiles, where an apply writes the commit word in all of them
+  // configuration bus to the tiles, where an apply writes the commit word in all of them.
+  // A tile access that would meet the commit waits one cycle, so the two never share a cycle.
   assign tile_access = (state == WRITE_TILE) || (state == READ_TILE_ISSUE);
   assign cfg_load = tile_access || commit;
 
--- a/rtl/dbf_global_regs.sv
+++ b/rtl/dbf_global_regs.sv
@@ -8,7 +8,7 @@
   input  logic [31:0] write_data,
   input  logic [2:0]  read_index,
   output logic [31:0] read_data,
-  input  logic        tile_access,
+  output logic        commit_due,
   output logic        commit,
   output logic        request,
   output logic        commit_flag,
@@ -116,9 +116,11 @@
   assign apply_write = write && (write_index == INDEX_APPLY) && write_data[0];
   assign busy = (apply_state != APPLY_IDLE);
 
-  // The commit waits for a cycle in which the slave makes no tile access,
-  // because it takes the configuration bus to write COMMIT in every tile.
-  assign commit = (apply_state == APPLY_COMMIT) && !tile_access;
+  // The commit takes the configuration bus in the cycle after the hold is
+  // seen. commit_due warns the slave a cycle ahead, so that it holds a tile
+  // access off the bus with one wait state instead of delaying the commit.
+  assign commit_due = (apply_state == APPLY_REQUEST) && hold_seen;
+  assign commit = (apply_state == APPLY_COMMIT);
 
   always_comb begin
     apply_next = apply_state;
@@ -139,9 +141,7 @@
         end
       end
       APPLY_COMMIT: begin
-        if (commit) begin
-          apply_next = APPLY_WRITTEN;
-        end
+        apply_next = APPLY_WRITTEN;
       end
       APPLY_WRITTEN: begin
         apply_next = APPLY_FLAG;
--- a/rtl/dbf_top.sv
+++ b/rtl/dbf_top.sv
@@ -99,7 +99,7 @@
   logic commit_valid;
   logic hold;
   logic acknowledge;
-  logic tile_access;
+  logic commit_due;
   logic request_ready;
   logic serve_at_tick;
   logic load_head;
@@ -621,7 +621,7 @@
     .register_index (register_index),
     .register_wdata (register_wdata),
     .register_rdata (register_rdata),
-    .tile_access    (tile_access),
+    .commit_due     (commit_due),
     .commit         (commit),
     .cfg_sel        (cfg_sel),
     .cfg_write      (cfg_write),
@@ -640,7 +640,7 @@
     .write_data             (register_wdata),
     .read_index             (register_index),
     .read_data              (register_rdata),
-    .tile_access            (tile_access),
+    .commit_due             (commit_due),
     .commit                 (commit),
     .request                (request),
     .commit_flag            (commit_flag),
