diff -ru a/rtl/dsce.sv b/rtl/dsce.sv
--- a/rtl/dsce.sv
+++ b/rtl/dsce.sv
@@ -78,6 +78,7 @@
 
   logic        rate_error;
   logic        line_error;
+  logic        slice_skipped;
   logic        block_coded;
 
   dsce_reg_bridge u_reg_bridge (
@@ -111,6 +112,7 @@
     .reg_rdata        (reg_rdata),
     .rate_error       (rate_error),
     .line_error       (line_error),
+    .slice_skipped    (slice_skipped),
     .block_coded      (block_coded),
     .ctrl_enable      (ctrl_enable),
     .ctrl_bpp8        (ctrl_bpp8),
@@ -167,7 +169,8 @@
     .slice_rc_shift   (slice_rc_shift),
     .slice_close      (slice_close),
     .rate_error       (rate_error),
-    .line_error       (line_error)
+    .line_error       (line_error),
+    .slice_skipped    (slice_skipped)
   );
 
   logic   ycc_valid_s01;
diff -ru a/rtl/dsce_input.sv b/rtl/dsce_input.sv
--- a/rtl/dsce_input.sv
+++ b/rtl/dsce_input.sv
@@ -35,7 +35,8 @@
   output logic        slice_close,
 
   output logic        rate_error,
-  output logic        line_error
+  output logic        line_error,
+  output logic        slice_skipped
 );
 
   // port registers
@@ -174,6 +175,9 @@
   assign slice_close = slice_close_q;
 
   assign rate_error = check & early;
+  // a slice that starts while ENABLE is 0 is not coded; the start is seen
+  // whether or not its pixel came too soon after another one
+  assign slice_skipped = slice_open & ~ctrl_enable;
   assign line_error = structure_error | early_slice;
 
   assign pix_accept_s00 = check & ~early & (slice_open | (~halted_q & ~structure_error));
diff -ru a/rtl/dsce_regs.sv b/rtl/dsce_regs.sv
--- a/rtl/dsce_regs.sv
+++ b/rtl/dsce_regs.sv
@@ -14,6 +14,7 @@
 
   input  logic        rate_error,
   input  logic        line_error,
+  input  logic        slice_skipped,
   input  logic        block_coded,
 
   output logic        ctrl_enable,
@@ -122,16 +123,16 @@
   assign rc_qp_shift      = rc_qp_shift_q;
 
   // status, an event wins over a clearing write
-  logic [1:0] status_q;
-  logic [1:0] status_clear;
+  logic [2:0] status_q;
+  logic [2:0] status_clear;
 
-  assign status_clear = status_write ? reg_wdata[1:0] : 2'b00;
+  assign status_clear = status_write ? reg_wdata[2:0] : 3'b000;
 
   always_ff @(posedge clk) begin
     if (!rst_n)
       status_q <= '0;
     else
-      status_q <= (status_q & ~status_clear) | {line_error, rate_error};
+      status_q <= (status_q & ~status_clear) | {slice_skipped, line_error, rate_error};
   end
 
   // coded blocks
@@ -154,7 +155,7 @@
       AddrRcBufferSize:  reg_rdata = {16'd0, rc_buffer_size_q};
       AddrRcInitFullness: reg_rdata = {16'd0, rc_init_fullness_q};
       AddrRcQpShift:     reg_rdata = {28'd0, rc_qp_shift_q};
-      AddrStatus:        reg_rdata = {30'd0, status_q};
+      AddrStatus:        reg_rdata = {29'd0, status_q};
       AddrBlockCount:    reg_rdata = block_count_q;
       default:           reg_rdata = '0;
     endcase
