--- a/rtl/rau_flush.sv
+++ b/rtl/rau_flush.sv
@@ -119,9 +119,11 @@
   // An idle cycle is quiet: no flit arrives, none waits in the ingress buffer or the divide stage, no flag store is
   // in progress and every bank has written each add-store pushed into it. The count restarts in any other cycle, so
   // a flush falls due only after every add-store of the flits before the idle period has set its line dirty, and no
-  // idle flush falls due while a flag store is in progress.
+  // idle flush falls due while a flag store is in progress. A flush that falls due starts a pass only while a bank
+  // holds a dirty line: a quiet block gains none, so an idle period over a clean block starts no pass, and a flag
+  // store that arrives in it meets none.
   assign quiet = !flit_arrived && adds_written && state_q == FLAG_NONE;
-  assign idle_flush = idle_limit != 16'd0 && !idle_fired_q && idle_cycles_q >= idle_limit;
+  assign idle_flush = idle_limit != 16'd0 && !idle_fired_q && idle_cycles_q >= idle_limit && |bank_dirty;
 
   always_ff @(posedge clk) begin
     if (rst) begin
