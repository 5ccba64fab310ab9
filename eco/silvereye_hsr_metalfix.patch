Revision 2 of the spare-cell base, applied after the low-power and base patches to a copy of rtl/
in the revision's build folder (patch -p1 in that folder).

- ID reads 0x5E7E0002: the revision field's bits 0 and 1 take the other tie cell of their pair.
- STATUS bit 1 is CREDIT_ERROR (RW1C, 0 after a core reset). It is set at the end of a cycle in
  which a wave_credit pulse is counted while the credit count is 32 or more, whether or not a wave
  is sent in that cycle, and a write of 1 in the same cycle as that event leaves it set.
- The simulation assertion that the count stays at most 32 goes, since the condition is now a
  reported error. The count itself behaves as before.

The layout takes this change in metal alone, on the base's spare cells.

--- a/silvereye_hsr.sv
+++ b/silvereye_hsr.sv
@@ -330,6 +330,7 @@
     .event_tag_error    (event_tag_error),
     .event_wave         (event_wave),
     .event_scan         (event_scan),
+    .wave_credit        (wave_credit),
     .credit_count       (credit_count)
   );
 
--- a/hsr_regs.sv
+++ b/hsr_regs.sv
@@ -24,6 +24,7 @@
   input  logic        event_tag_error,
   input  logic        event_wave,
   input  logic        event_scan,
+  input  logic        wave_credit,
   input  logic [5:0]  credit_count
 );
 
@@ -70,7 +71,9 @@
   // REVISION FIELD
   logic [7:0] revision;
 
-  hsr_revision u_revision (
+  hsr_revision #(
+    .REVISION (8'h02)
+  ) u_revision (
     .revision (revision)
   );
 
@@ -82,17 +85,26 @@
   assign write_status = perform && access_write && access_address == ADDRESS_STATUS;
 
   // DEPTH_CLEAR AND STATUS
+  // CREDIT_ERROR is set by a credit pulse that is counted while the count is 32 or more, with or
+  // without a send in that cycle: the cluster then holds no wave of this block, so the pulse is a
+  // credit that it never had. The count itself goes on as before.
   logic tag_error;
+  logic credit_error;
+  logic event_credit_error;
+
+  assign event_credit_error = wave_credit && credit_count[5];
 
   always_ff @(posedge clk) begin
     if (reset) begin
       cfg_depth_clear <= DEPTH_CLEAR_RESET;
       tag_error <= 1'b0;
+      credit_error <= 1'b0;
     end else begin
       if (write_depth_clear) begin
         cfg_depth_clear <= access_write_data;
       end
       tag_error <= event_tag_error || (tag_error && !(write_status && access_write_data[0]));
+      credit_error <= event_credit_error || (credit_error && !(write_status && access_write_data[1]));
     end
   end
 
@@ -140,7 +152,7 @@
       case (access_address)
         ADDRESS_ID:          read_value = {BLOCK_ID, revision};
         ADDRESS_DEPTH_CLEAR: read_value = cfg_depth_clear;
-        ADDRESS_STATUS:      read_value = {31'd0, tag_error};
+        ADDRESS_STATUS:      read_value = {30'd0, credit_error, tag_error};
         ADDRESS_CREDITS:     read_value = {26'd0, credit_count};
         10'h004:             read_value = counter_value[0];
         10'h005:             read_value = counter_value[1];
--- a/hsr_wave_out.sv
+++ b/hsr_wave_out.sv
@@ -112,6 +112,5 @@
   assert property (@(posedge clk) disable iff (reset !== 1'b0) send_valid |=> !send_valid);
   assert property (@(posedge clk) disable iff (reset !== 1'b0) send_valid |-> credit_count != 6'd0);
   assert property (@(posedge clk) disable iff (reset !== 1'b0) fifo_write |-> fill != 6'd32);
-  assert property (@(posedge clk) disable iff (reset !== 1'b0) credit_count <= 6'd32);
 
 endmodule
