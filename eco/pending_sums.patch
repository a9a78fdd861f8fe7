--- a/rtl/rau.sv
+++ b/rtl/rau.sv
@@ -79,6 +79,9 @@
   logic                                     flag_pop;
 
   logic [NUM_BANKS-1:0]                     bank_idle;
+  logic [NUM_BANKS-1:0]                     bank_adds_written;
+  logic                                     lane_empty;
+  logic                                     adds_written;
   logic [1:0]                               bank_exception [NUM_BANKS];
   logic [1:0]                               exception_raised;
   logic [NUM_BANKS-1:0]                     bank_dirty;
@@ -151,7 +154,8 @@
     .status_read    (status_read),
     .decode_address (decode_address),
     .decode_data    (decode_data),
-    .adds_accepted  (adds_accepted)
+    .adds_accepted  (adds_accepted),
+    .lane_empty     (lane_empty)
   );
 
   rau_config #(
@@ -177,6 +181,9 @@
     .reply_pop      (reply_pop)
   );
 
+  // no flit waits in the ingress buffer or the divide stage, and every bank has written each add-store pushed into it
+  assign adds_written = !head_valid && lane_empty && &bank_adds_written;
+
   rau_flush #(
     .NUM_BANKS   (NUM_BANKS),
     .EPOCH_WIDTH (EPOCH_WIDTH)
@@ -196,6 +203,7 @@
     .flag_value     (flag_value),
     .flag_pop       (flag_pop),
     .flit_arrived   (flit_arrived),
+    .adds_written   (adds_written),
     .idle_limit     (idle_limit),
     .window         (window),
     .window_value   (window_value),
@@ -225,6 +233,7 @@
       .epoch          (epoch),
       .aging_on       (aging_on),
       .idle           (bank_idle[i]),
+      .adds_written   (bank_adds_written[i]),
       .dirty_any      (bank_dirty[i]),
       .evict_valid    (evict_valid[i]),
       .evict_quotient (evict_quotient[i]),
--- a/rtl/rau_bank.sv
+++ b/rtl/rau_bank.sv
@@ -15,6 +15,7 @@
   input  logic [EPOCH_WIDTH-1:0] epoch,
   input  logic                   aging_on,
   output logic                   idle,
+  output logic                   adds_written,
   output logic                   dirty_any,
   output logic                   evict_valid,
   output logic [TAG_WIDTH+7:0]   evict_quotient,
@@ -649,4 +650,8 @@
   assign dirty_any = |dirty;
   assign idle = !head_valid && !rd_valid && !a1_valid && !a2_valid && !wb_valid && !flush_active;
 
+  // every add-store pushed into the bank has been written: none waits in the queue or in a pipeline stage
+  assign adds_written = !head_valid && !(rd_valid && rd_kind == KIND_ADD) && !(a1_valid && a1_kind == KIND_ADD)
+                     && !(a2_valid && a2_kind == KIND_ADD) && !(wb_valid && wb_kind == KIND_ADD);
+
 endmodule
--- a/rtl/rau_dispatch.sv
+++ b/rtl/rau_dispatch.sv
@@ -27,7 +27,8 @@
   output logic                 status_read,
   output logic [39:0]          decode_address,
   output logic [31:0]          decode_data,
-  output logic [31:0]          adds_accepted
+  output logic [31:0]          adds_accepted,
+  output logic                 lane_empty
 );
 
   localparam logic [1:0] KIND_ADD    = 2'd0;
@@ -41,7 +42,6 @@
   logic [7:0]                index_base;
   logic                      decode;
   logic                      lane_free;
-  logic                      lane_empty;
   logic                      add_go;
   logic                      flag_go;
   logic                      config_go;
--- a/rtl/rau_flush.sv
+++ b/rtl/rau_flush.sv
@@ -21,10 +21,14 @@
   input  logic                   flag_pop,
 
   input  logic                   flit_arrived,
+  input  logic                   adds_written,
   input  logic [15:0]            idle_limit,
 
   input  logic [23:0]            window,
+  // the epoch period reads the written register, a cycle after the write
+  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [23:0]            window_value,
+  /* verilator lint_on UNUSEDSIGNAL */
   input  logic                   window_write,
   output logic [EPOCH_WIDTH-1:0] epoch
 );
@@ -46,9 +50,11 @@
   logic                  flag_flush;
   logic [15:0]           idle_cycles_q;
   logic                  idle_fired_q;
+  logic                  quiet;
   logic                  idle_flush;
   logic                  flush_start_q;
   logic [23:0]           remaining_q;
+  logic                  window_written_q;
   logic [EPOCH_WIDTH-1:0] epoch_q;
 
   assign banks_idle    = &bank_idle;
@@ -110,13 +116,18 @@
   assign flag_value   = flag_value_q;
 
   // idle flush
+  // An idle cycle is quiet: no flit arrives, none waits in the ingress buffer or the divide stage, no flag store is
+  // in progress and every bank has written each add-store pushed into it. The count restarts in any other cycle, so
+  // a flush falls due only after every add-store of the flits before the idle period has set its line dirty, and no
+  // idle flush falls due while a flag store is in progress.
+  assign quiet = !flit_arrived && adds_written && state_q == FLAG_NONE;
   assign idle_flush = idle_limit != 16'd0 && !idle_fired_q && idle_cycles_q >= idle_limit;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       idle_cycles_q <= '0;
       idle_fired_q  <= 1'b0;
-    end else if (flit_arrived) begin
+    end else if (!quiet) begin
       idle_cycles_q <= '0;
       idle_fired_q  <= 1'b0;
     end else begin
@@ -129,26 +140,35 @@
     end
   end
 
-  // A bank extends a running pass on a later start. While the sweep of a flag store runs, ingress is held and
-  // that pass already visits every line dirty before the idle period, so its idle start is not passed on, and
-  // the flag store is not delayed by it.
+  // A bank extends a running pass on a later start.
   always_ff @(posedge clk) begin
     if (rst) begin
       flush_start_q <= 1'b0;
     end else begin
-      flush_start_q <= flag_flush || (idle_flush && state_q != FLAG_SWEEP);
+      flush_start_q <= flag_flush || idle_flush;
     end
   end
 
   assign flush_start = flush_start_q;
 
   // epoch period
+  // A window write keeps the running period unless the new window is shorter than what remains of it, or the
+  // window was or becomes 0, so writes repeated within a period do not hold the epoch back. The compare reads the
+  // written register a cycle after the write, to keep it off the decode path.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      window_written_q <= 1'b0;
+    end else begin
+      window_written_q <= window_write;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       remaining_q <= '0;
       epoch_q     <= '0;
-    end else if (window_write) begin
-      remaining_q <= window_value;
+    end else if (window_written_q && (window == 24'd0 || remaining_q == 24'd0 || window < remaining_q)) begin
+      remaining_q <= window;
     end else if (remaining_q == 24'd1) begin
       remaining_q <= window;
       epoch_q     <= epoch_q + 1'b1;
