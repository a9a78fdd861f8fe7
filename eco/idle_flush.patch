diff -ruN a/rtl/rau_bank.sv b/rtl/rau_bank.sv
--- a/rtl/rau_bank.sv
+++ b/rtl/rau_bank.sv
@@ -201,12 +201,17 @@
 
   // sweep pointers and backlog
   logic flush_begin;
+  logic flush_again;
   logic flush_advance;
   logic aging_advance;
+  logic [7:0] flush_last;
 
-  // a flush that is already running finishes its pass, so that idle flushes
-  // between sparse flits still reach the last sets
+  // A flush start that arrives while a pass runs extends the pass rather than being dropped: the pass goes on
+  // from the set under its pointer, wraps past set 255 and ends at the set before it, so every set is visited
+  // once more after the start. A set that is skipped as clean in the cycle of the start may take a write in
+  // that cycle, so it is visited again.
   assign flush_begin = flush_start && !flush_active;
+  assign flush_again = flush_start && flush_active;
   assign flush_advance = flush_active && (!flush_dirty || (sweep_issue && flush_pending));
   assign aging_advance = aging_on && (!aging_dirty || aging_blocked || (sweep_issue && !flush_pending));
 
@@ -214,13 +219,20 @@
     if (rst) begin
       flush_active <= 1'b0;
       flush_pointer <= 8'd0;
+      flush_last <= 8'd255;
     end else if (flush_begin) begin
       flush_active <= 1'b1;
       flush_pointer <= 8'd0;
-    end else if (flush_advance) begin
-      flush_pointer <= flush_pointer + 8'd1;
-      if (flush_pointer == 8'd255)
-        flush_active <= 1'b0;
+      flush_last <= 8'd255;
+    end else begin
+      if (flush_advance) begin
+        flush_pointer <= flush_pointer + 8'd1;
+        if (flush_pointer == flush_last && !flush_again)
+          flush_active <= 1'b0;
+      end
+      // the last set is the one before the set that the pointer holds after this cycle
+      if (flush_again)
+        flush_last <= flush_advance ? flush_pointer : flush_pointer - 8'd1;
     end
   end
 
diff -ruN a/rtl/rau_flush.sv b/rtl/rau_flush.sv
--- a/rtl/rau_flush.sv
+++ b/rtl/rau_flush.sv
@@ -129,11 +129,14 @@
     end
   end
 
+  // A bank extends a running pass on a later start. While the sweep of a flag store runs, ingress is held and
+  // that pass already visits every line dirty before the idle period, so its idle start is not passed on, and
+  // the flag store is not delayed by it.
   always_ff @(posedge clk) begin
     if (rst) begin
       flush_start_q <= 1'b0;
     end else begin
-      flush_start_q <= flag_flush || idle_flush;
+      flush_start_q <= flag_flush || (idle_flush && state_q != FLAG_SWEEP);
     end
   end
 
