--- a/rtl/dbf_ahb_slave.sv
+++ b/rtl/dbf_ahb_slave.sv
@@ -22,7 +22,8 @@
   output logic        cfg_write,
   output logic [6:0]  cfg_addr,
   output logic [31:0] cfg_wdata,
-  input  logic [31:0] cfg_rdata [8]
+  input  logic [31:0] cfg_rdata [8],
+  output logic        error_response
 );
 
   typedef enum logic [3:0] {
@@ -134,6 +135,9 @@
     end
   end
 
+  // the first cycle of each ERROR response, for the sticky status bit
+  assign error_response = (state == ERROR_FIRST);
+
   // address of the transfer in its data phase
   always_ff @(posedge clk) begin
     if (accept && ready_state) begin
--- a/rtl/dbf_global_regs.sv
+++ b/rtl/dbf_global_regs.sv
@@ -24,10 +24,11 @@
   input  logic        mirror_locked,
   input  logic        sample_reset,
   input  logic        overflow_seen,
-  input  logic        underflow_seen
+  input  logic        underflow_seen,
+  input  logic        error_response
 );
 
-  localparam logic [31:0] DESIGN_ID = 32'h0DBF_0001;
+  localparam logic [31:0] DESIGN_ID = 32'h0DBF_0002;
 
   localparam logic [2:0] INDEX_ID = 3'd0;
   localparam logic [2:0] INDEX_CONTROL = 3'd1;
@@ -63,6 +64,7 @@
   logic fifo_overflow;
   logic fifo_underflow;
   logic apply_dropped;
+  logic bus_error;
 
   // staged registers and the armed bank
   assign staged_write = write && ((write_index == INDEX_CONTROL)
@@ -206,10 +208,12 @@
       fifo_overflow <= 1'b0;
       fifo_underflow <= 1'b0;
       apply_dropped <= 1'b0;
+      bus_error <= 1'b0;
     end else begin
       fifo_overflow <= overflow_seen || (fifo_overflow && !(status_write && write_data[0]));
       fifo_underflow <= underflow_seen || (fifo_underflow && !(status_write && write_data[1]));
       apply_dropped <= (apply_write && busy) || (apply_dropped && !(status_write && write_data[2]));
+      bus_error <= error_response || (bus_error && !(status_write && write_data[5]));
     end
   end
 
@@ -222,7 +226,7 @@
       INDEX_PULSE_FRAMES: read_data = {16'd0, pulse_frames};
       INDEX_BANK_ARM: read_data = {31'd0, bank_arm};
       INDEX_APPLY: read_data = {31'd0, busy};
-      INDEX_STATUS: read_data = {27'd0, mirror_locked, sample_reset, apply_dropped, fifo_underflow, fifo_overflow};
+      INDEX_STATUS: read_data = {26'd0, bus_error, mirror_locked, sample_reset, apply_dropped, fifo_underflow, fifo_overflow};
       INDEX_FRAME_COUNT: read_data = mirror_frame_count;
       INDEX_PULSE_COUNT: read_data = mirror_pulse_count;
       default: read_data = '0;
--- a/rtl/dbf_top.sv
+++ b/rtl/dbf_top.sv
@@ -41,6 +41,7 @@
   logic fabric_rst_synced_n;
   logic top_sample_rst_n;
   logic top_fabric_rst_n;
+  logic error_response;
   logic [7:0] tile_sample_rst_n;
   logic [7:0] tile_fabric_rst_n;
   logic [47:0] tile_sample_data [8];
@@ -628,7 +629,8 @@
     .cfg_write      (cfg_write),
     .cfg_addr       (cfg_addr),
     .cfg_wdata      (cfg_wdata),
-    .cfg_rdata      (cfg_rdata)
+    .cfg_rdata      (cfg_rdata),
+    .error_response (error_response)
   );
 
   dbf_global_regs u_global_regs (
@@ -657,7 +659,8 @@
     .mirror_locked          (mirror_locked),
     .sample_reset           (sample_reset),
     .overflow_seen          (overflow_seen),
-    .underflow_seen         (underflow_seen)
+    .underflow_seen         (underflow_seen),
+    .error_response         (error_response)
   );
 
   dbf_mirror u_mirror (
