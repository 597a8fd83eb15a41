diff -ru a/rtl/mxu_apb.sv b/rtl/mxu_apb.sv
--- a/rtl/mxu_apb.sv	2026-12-23 19:08:49.276162704 +0000
+++ b/rtl/mxu_apb.sv	2026-12-23 19:08:49.280904278 +0000
@@ -35,6 +35,7 @@
   logic busy;
   logic ready;
   logic error;
+  logic unmapped;
   logic refuse;
   logic start;
   logic finish;
@@ -56,11 +57,12 @@
     .sync_out(ready_seen)
   );
 
-  // Refuse while the core is in reset, start when the last access has settled
+  // Refuse while the core is in reset or at an unmapped offset, start when the last access has settled
   assign settled = acknowledge_seen == request_toggle;
   assign idle = !reset & !busy & !ready;
-  assign refuse = idle & apb_psel & apb_penable & !ready_seen;
-  assign start = idle & apb_psel & apb_penable & ready_seen & settled;
+  assign unmapped = apb_paddr[7:2] > 6'h05;
+  assign refuse = idle & apb_psel & apb_penable & (!ready_seen | unmapped);
+  assign start = idle & apb_psel & apb_penable & ready_seen & settled & !unmapped;
   assign finish = busy & settled;
 
   always_ff @(posedge pclk) begin
@@ -123,7 +125,8 @@
     read_data <= response_data;
   end
 
-  // Read bits 30:23 of every register as zero
-  assign apb_prdata = {read_data[23], 8'd0, read_data[22:0]};
+  // Read bits 30:25 and 23 of every register as zero, and bit 24 as the stepping in CONFIG
+  // The bridge carries no spare bit, so the stepping comes from the held address of the access.
+  assign apb_prdata = {read_data[23], 6'd0, request_address == 6'h00, 1'b0, read_data[22:0]};
 
 endmodule
diff -ru a/rtl/mxu_cmd.sv b/rtl/mxu_cmd.sv
--- a/rtl/mxu_cmd.sv	2026-12-23 19:08:49.276276076 +0000
+++ b/rtl/mxu_cmd.sv	2026-12-23 19:08:49.280184578 +0000
@@ -41,6 +41,7 @@
   output logic        overflow
 );
 
+  localparam logic [1:0] OPCODE_NOP = 2'b00;
   localparam logic [1:0] OPCODE_COMPUTE = 2'b01;
   localparam logic [1:0] OPCODE_READ = 2'b10;
 
@@ -54,6 +55,7 @@
   logic        dispatch;
   logic        head_compute;
   logic        head_read;
+  logic        head_nop;
   logic        running;
   logic        running_last;
   logic [1:0]  pending_tiles;
@@ -94,8 +96,9 @@
   assign head = entries[read_pointer];
   assign head_compute = head[49:48] == OPCODE_COMPUTE;
   assign head_read = head[49:48] == OPCODE_READ;
+  assign head_nop = head[49:48] == OPCODE_NOP;
 
-  // Hold a READ until every last tile is in the result banks
+  // Hold a READ or a NOP until every last tile is in the result banks
   assign results_pending = (pending_tiles != 2'd0) | (compute_done & running_last);
 
   always_ff @(posedge clk) begin
@@ -106,7 +109,7 @@
   end
 
   // Start the next command once the previous one completes
-  assign dispatch = (waiting != 3'd0) & (!running | compute_done | read_done) & !(head_read & results_pending);
+  assign dispatch = (waiting != 3'd0) & (!running | compute_done | read_done) & !((head_read | head_nop) & results_pending);
 
   always_ff @(posedge clk) begin
     if (reset)
@@ -122,14 +125,14 @@
       running_last <= head[47];
   end
 
-  // Complete an unknown command at its start
-  assign bad_command = dispatch & !head_compute & !head_read;
+  // Complete a NOP or an unknown command at its start, and flag only the unknown one
+  assign bad_command = dispatch & !head_compute & !head_read & !head_nop;
 
   always_ff @(posedge clk) begin
     if (reset)
       unknown_done <= 1'b0;
     else
-      unknown_done <= bad_command;
+      unknown_done <= dispatch & !head_compute & !head_read;
   end
 
   // Add the base registers to the COMPUTE fields
