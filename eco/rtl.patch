diff -ru a/rtl/mts_trace_in.v b/rtl/mts_trace_in.v
--- a/rtl/mts_trace_in.v
+++ b/rtl/mts_trace_in.v
@@ -130,6 +130,7 @@
   wire [ENTRY_W-1:0] accepted_beat;
   wire               accepted_two;
   wire               accepted_one;
+  wire               accepted_null;
   wire               accepted_last;
   wire [11:0]        port_total;
 
@@ -137,6 +138,9 @@
   assign accepted_last = accepted_beat[E_LAST];
   assign accepted_two = &accepted_beat[E_KEEP +: 32];
   assign accepted_one = accepted_beat[E_KEEP +: 32] == 32'h0000_ffff && accepted_last;
+  // A null closing beat needs nothing at the head, which takes no record from a zero tkeep and ends
+  // the chunk on tlast for any beat
+  assign accepted_null = accepted_beat[E_KEEP +: 32] == 32'd0 && accepted_last;
   assign port_total = {1'b0, port_count} + {10'd0, accepted_two, accepted_one};
 
   always @(posedge clk) begin
@@ -152,7 +156,7 @@
       err_length <= 1'b0;
     end else begin
       accepted <= accept;
-      err_tkeep <= accepted && !accepted_two && !accepted_one;
+      err_tkeep <= accepted && !accepted_two && !accepted_one && !accepted_null;
       err_length <= accepted && port_total[11] && !accepted_last;
 
       if (accepted && (accepted_last || port_total[11]))
