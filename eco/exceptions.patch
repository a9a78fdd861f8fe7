diff -ruN a/rtl/rau.sv b/rtl/rau.sv
--- a/rtl/rau.sv	2026-12-24 17:37:32.208755139 +0000
+++ b/rtl/rau.sv	2026-12-24 17:37:40.931399892 +0000
@@ -79,6 +79,8 @@
   logic                                     flag_pop;
 
   logic [NUM_BANKS-1:0]                     bank_idle;
+  logic [1:0]                               bank_exception [NUM_BANKS];
+  logic [1:0]                               exception_raised;
   logic [NUM_BANKS-1:0]                     bank_dirty;
   logic [NUM_BANKS-1:0]                     evict_valid;
   logic [NUM_BANKS-1:0][QUOTIENT_WIDTH-1:0] evict_quotient;
@@ -164,6 +166,7 @@
     .adds_accepted  (adds_accepted),
     .lines_sent     (lines_sent),
     .flags_sent     (flags_sent),
+    .exception_raised(exception_raised),
     .window         (window),
     .window_value   (window_value),
     .window_write   (window_write),
@@ -228,10 +231,18 @@
       .evict_mask     (evict_mask[i]),
       .evict_data     (evict_data[i]),
       .evict_pop      (evict_pop[i]),
-      .evict_empty    (evict_empty[i])
+      .evict_empty    (evict_empty[i]),
+      .exception      (bank_exception[i])
     );
   end
 
+  // exceptions of every bank in one cycle
+  always_comb begin
+    exception_raised = 2'b00;
+    for (int i = 0; i < NUM_BANKS; i++)
+      exception_raised = exception_raised | bank_exception[i];
+  end
+
   rau_egress #(
     .NUM_BANKS      (NUM_BANKS),
     .QUOTIENT_WIDTH (QUOTIENT_WIDTH)
diff -ruN a/rtl/rau_bank.sv b/rtl/rau_bank.sv
--- a/rtl/rau_bank.sv	2026-12-24 17:37:32.208877128 +0000
+++ b/rtl/rau_bank.sv	2026-12-24 17:37:40.931182635 +0000
@@ -21,7 +21,8 @@
   output logic [3:0]             evict_mask,
   output logic [127:0]           evict_data,
   input  logic                   evict_pop,
-  output logic                   evict_empty
+  output logic                   evict_empty,
+  output logic [1:0]             exception
 );
 
   localparam int OP_WIDTH = TAG_WIDTH + 8 + 2 + 32;
@@ -458,14 +459,18 @@
 
   // adder, A1 and A2
   logic [31:0] sum;
+  logic        sum_nan;
+  logic        sum_overflow;
 
   rau_fp32_add u_adder (
-    .clk    (clk),
-    .scan_en(scan_en),
-    .load   (a1_valid),
-    .augend (operand_word),
-    .addend (a1_value),
-    .sum    (sum)
+    .clk         (clk),
+    .scan_en     (scan_en),
+    .load        (a1_valid),
+    .augend      (operand_word),
+    .addend      (a1_value),
+    .sum         (sum),
+    .sum_nan     (sum_nan),
+    .sum_overflow(sum_overflow)
   );
 
   // A2 stage register
@@ -528,6 +533,23 @@
     end
   end
 
+  // arithmetic exceptions of the new word, bit 0 NaN and bit 1 overflow
+  logic       a2_add;
+  logic       new_nan;
+  logic [1:0] exception_q;
+
+  assign a2_add = a2_valid && a2_kind == KIND_ADD;
+  assign new_nan = a2_use_sum ? sum_nan : a2_canonical[30:22] == 9'h1ff;
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      exception_q <= 2'b00;
+    else
+      exception_q <= {a2_add && a2_use_sum && sum_overflow, a2_add && new_nan};
+  end
+
+  assign exception = exception_q;
+
   // eviction buffer
   logic [127:0]           evict_masked;
   logic [EVICT_WIDTH-1:0] evict_head;
diff -ruN a/rtl/rau_config.sv b/rtl/rau_config.sv
--- a/rtl/rau_config.sv	2026-12-24 17:37:32.209084687 +0000
+++ b/rtl/rau_config.sv	2026-12-24 17:37:40.931632138 +0000
@@ -15,6 +15,7 @@
   input  logic [31:0] adds_accepted,
   input  logic [31:0] lines_sent,
   input  logic [31:0] flags_sent,
+  input  logic [1:0]  exception_raised,
 
   output logic [23:0] window,
   output logic [23:0] window_value,
@@ -35,6 +36,8 @@
   logic [15:0] idle_limit_q;
   logic [3:0]  register;
   logic [31:0] status_value;
+  logic [1:0]  exceptions_q;
+  logic        exception_clear;
   logic        reply_valid_q;
   logic [39:0] reply_address_q;
   logic [31:0] reply_value_q;
@@ -76,10 +79,22 @@
       4'd2:    status_value = adds_accepted;
       4'd3:    status_value = lines_sent;
       4'd4:    status_value = flags_sent;
+      4'd5:    status_value = {30'd0, exceptions_q};
       default: status_value = 32'd0;
     endcase
   end
 
+  // exception status, cleared by the read that returns it
+  // An exception raised in the cycle of that read is kept for the next read, so that none is lost.
+  assign exception_clear = status_read && register == 4'd5;
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      exceptions_q <= 2'b00;
+    else
+      exceptions_q <= (exception_clear ? 2'b00 : exceptions_q) | exception_raised;
+  end
+
   // status reply
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ruN a/rtl/rau_fp32_add.sv b/rtl/rau_fp32_add.sv
--- a/rtl/rau_fp32_add.sv	2026-12-24 17:37:32.209388367 +0000
+++ b/rtl/rau_fp32_add.sv	2026-12-24 18:30:03.160373866 +0000
@@ -4,7 +4,9 @@
   input  logic        load,
   input  logic [31:0] augend,
   input  logic [31:0] addend,
-  output logic [31:0] sum
+  output logic [31:0] sum,
+  output logic        sum_nan,
+  output logic        sum_overflow
 );
 
   // Shift the mantissa of one operand to the exponent of the other, with guard, round and
@@ -138,6 +140,18 @@
   assign rounded = {1'b0, normalized[26:4]} + {23'd0, round_up};
   assign final_exponent = normal_exponent + {9'd0, rounded[23]};
 
+  // exceptions of the sum
+  // The stage register holds the magnitude sum, so two finite terms reach infinity only from
+  // an exponent of 254, with a carry or with a rounding carry. This is taken from the stage
+  // register and does not wait for the round.
+  logic round_carry;
+
+  assign round_carry = stage_sum[26] && (&stage_sum[25:2]);
+
+  assign sum_nan = stage_nan;
+  assign sum_overflow = !stage_nan && !stage_infinite && stage_exponent == 8'd254
+                     && (stage_sum[27] || round_carry);
+
   // pack
   always_comb begin
     if (stage_nan)
