diff -ruN a/rtl/rau.sv b/rtl/rau.sv
--- a/rtl/rau.sv
+++ b/rtl/rau.sv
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
--- a/rtl/rau_bank.sv
+++ b/rtl/rau_bank.sv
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
--- a/rtl/rau_config.sv
+++ b/rtl/rau_config.sv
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
--- a/rtl/rau_fp32_add.sv
+++ b/rtl/rau_fp32_add.sv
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
diff -ruN a/tb/rau_banks_tb.sv b/tb/rau_banks_tb.sv
--- a/tb/rau_banks_tb.sv
+++ b/tb/rau_banks_tb.sv
@@ -0,0 +1,47 @@
+`timescale 1ns/1ps
+
+module rau_banks_tb #(
+  parameter int NUM_BANKS = 5
+);
+
+  localparam int BUILT_BANKS = NUM_BANKS;
+
+  logic clk = 1'b1;
+  logic rst_n = 1'b0;
+  logic ig_valid = 1'b0;
+  logic [95:0] ig_flit = '0;
+  logic ig_credit;
+  logic eg_valid;
+  logic [191:0] eg_flit;
+  logic eg_credit = 1'b0;
+  logic [255:0] thru_w_data = '0;
+  logic [15:0] thru_w_side = '0;
+  logic [255:0] thru_e_data;
+  logic [15:0] thru_e_side;
+  logic scan_en = 1'b0;
+  logic [15:0] scan_in = '0;
+  logic [15:0] scan_out;
+
+  rau #(
+    .NUM_BANKS(NUM_BANKS)
+  ) dut (
+    .clk(clk),
+    .rst_n(rst_n),
+    .ig_valid(ig_valid),
+    .ig_flit(ig_flit),
+    .ig_credit(ig_credit),
+    .eg_valid(eg_valid),
+    .eg_flit(eg_flit),
+    .eg_credit(eg_credit),
+    .thru_w_data(thru_w_data),
+    .thru_w_side(thru_w_side),
+    .thru_e_data(thru_e_data),
+    .thru_e_side(thru_e_side),
+    .scan_en(scan_en),
+    .scan_in(scan_in),
+    .scan_out(scan_out)
+  );
+
+  `include "rau_bench.svh"
+
+endmodule
diff -ruN a/tb/rau_bench.svh b/tb/rau_bench.svh
--- a/tb/rau_bench.svh
+++ b/tb/rau_bench.svh
@@ -0,0 +1,66 @@
+  `include "rau_router.svh"
+  `include "rau_tests.svh"
+
+  // clock and watchdog
+
+  real period_ns;
+  longint rising_edges = 0;
+
+  initial begin
+    if (!$value$plusargs("period_ns=%f", period_ns))
+      period_ns = 1.176;
+    forever #(period_ns / 2.0) clk = ~clk;
+  end
+
+  always @(posedge clk) begin
+    rising_edges = rising_edges + 1;
+    if (rising_edges > watchdog_cycles) begin
+      $display("BENCH FAIL watchdog: no end after %0d cycles", rising_edges);
+      $fatal(1, "watchdog");
+    end
+  end
+
+  // through bus and links at each falling edge
+
+  logic [255:0] thru_data_history [2];
+  logic [15:0] thru_side_history [2];
+
+  always @(negedge clk) begin
+    for (int i = 0; i < 8; i++)
+      thru_w_data[32 * i +: 32] = $urandom;
+    thru_w_side = 16'($urandom);
+    drive_link();
+
+    if (cycle >= 2 && (thru_e_data !== thru_data_history[1] || thru_e_side !== thru_side_history[1]))
+      fail($sformatf("through bus: east %h/%h, expected %h/%h from cycle %0d", thru_e_side, thru_e_data,
+                     thru_side_history[1], thru_data_history[1], cycle - 2));
+    thru_data_history[1] = thru_data_history[0];
+    thru_side_history[1] = thru_side_history[0];
+    thru_data_history[0] = thru_w_data;
+    thru_side_history[0] = thru_w_side;
+    monitor_link();
+    cycle++;
+  end
+
+  initial begin : main
+    if (!$value$plusargs("test=%s", test_name))
+      test_name = "workload";
+    if (!$value$plusargs("seed=%d", seed))
+      seed = 1;
+    if (!$value$plusargs("banks=%d", num_banks))
+      num_banks = BUILT_BANKS;
+    if (num_banks != BUILT_BANKS)
+      fail($sformatf("+banks=%0d, but the block was built with %0d banks", num_banks, BUILT_BANKS));
+    void'($urandom(seed));
+    settings(test_name, seed, num_banks);
+
+    reset_left = 4;
+    repeat (12)
+      tick();
+
+    run_program(test_name);
+    finish_checks();
+    $display("%0d cycles", cycle);
+    $display("BENCH PASS");
+    $finish;
+  end
diff -ruN a/tb/rau_router.svh b/tb/rau_router.svh
--- a/tb/rau_router.svh
+++ b/tb/rau_router.svh
@@ -13,12 +13,17 @@
   localparam logic [1:0] KIND_CONFIG = 2'd2;
   localparam logic [1:0] KIND_STATUS = 2'd3;
 
+  localparam logic [1:0] EXCEPTION_NAN = 2'b01;
+  localparam logic [1:0] EXCEPTION_OVERFLOW = 2'b10;
+
   // run settings
 
   string test_name;
   int unsigned seed;
   int num_banks;
   int unsigned min_window;
+  // cycles from a lone add-store to the first read of register 5 that returns its exception
+  int exception_gap;
   bit junk_inputs = 1'b1;
   bit trace = $test$plusargs("trace");
   longint watchdog_cycles = 30000;
@@ -29,6 +34,7 @@
     seed = seed_value;
     num_banks = banks;
     min_window = (num_banks == 3) ? 4096 : 2048;
+    exception_gap = (num_banks == 4) ? 6 : 7;
     figure_prefix = prefix;
   endtask
 
@@ -127,6 +133,20 @@
     return {sign, exponent[7:0], mant[22:0]};
   endfunction
 
+  function automatic logic [1:0] sum_exceptions(logic [31:0] stored, logic [31:0] addend);
+    logic [31:0] sum;
+    sum = fadd(stored, addend);
+    if (is_nan(sum))
+      return EXCEPTION_NAN;
+    if (is_inf(sum) && !is_inf(stored) && !is_nan(stored) && !is_inf(addend) && !is_nan(addend))
+      return EXCEPTION_OVERFLOW;
+    return 2'b00;
+  endfunction
+
+  function automatic logic [1:0] first_exceptions(logic [31:0] addend);
+    return is_nan(addend) ? EXCEPTION_NAN : 2'b00;
+  endfunction
+
   // n quarters as fp32, exact for n below 2^24
   function automatic logic [31:0] quarters(int unsigned n);
     int msb;
@@ -153,9 +173,11 @@
 
   // ingress side of the router
 
+  // delay is the wait of an add-store in its bank beyond the lone latency, -1 where unknown
   typedef struct {
     logic [95:0] flit;
     int gap;
+    int delay;
   } ingress_item_t;
 
   ingress_item_t ig_queue [$];
@@ -187,6 +209,7 @@
   longint flags_seen = 0;
   longint egress_total = 0;
   longint eg_last_flit = -1;
+  longint flag_left_at = -1;
   longint stall_start = 0;
 
   // scoreboard
@@ -208,6 +231,7 @@
     logic [39:0] address;
     int number;
     logic [31:0] value;
+    logic [31:0] allowed;
     longint lines_low;
     longint flags_low;
     int flags_ahead;
@@ -227,6 +251,25 @@
   bit track_lines = 1'b0;
   longint line_left [longint];
 
+  // arithmetic exceptions against the words that the block holds
+
+  typedef struct {
+    logic [1:0] bits;
+    longint due;
+    bit exact;
+    int flags_before;
+  } exception_t;
+
+  logic [31:0] held_words [word_address_t];
+  longint held_lines [int];
+  exception_t exceptions_pending [$];
+  exception_t exceptions_optional [$];
+  int accepted_delay = -1;
+  longint add_arrivals [$];
+  longint exceptions_raised = 0;
+  longint exception_read_arrivals [$];
+  logic [31:0] exception_replies [$];
+
   task automatic fail(string message);
     $display("BENCH FAIL cycle %0d (%s): %s", cycle, test_name, message);
     $fatal(1, "%s", message);
@@ -349,6 +392,73 @@
       end
   endtask
 
+  // Words are held until a conflict miss or a flag store. Aging and idle flushes are not
+  // followed, so tests that raise exceptions keep the window and the idle flush at 0.
+  function automatic logic [1:0] hold_term(logic [39:0] address, logic [31:0] value);
+    word_address_t key;
+    longint line;
+    int slot;
+    logic [1:0] bits;
+    key = address[39:2];
+    line = longint'(address[39:4]);
+    slot = int'(line % num_banks) * 256 + int'(line / num_banks % 256);
+    if (held_lines.exists(slot) && held_lines[slot] != line)
+      for (int word = 0; word < 4; word++)
+        held_words.delete({held_lines[slot][35:0], 2'(word)});
+    held_lines[slot] = line;
+    if (!held_words.exists(key)) begin
+      held_words[key] = canonical(value);
+      return first_exceptions(value);
+    end
+    bits = sum_exceptions(held_words[key], value);
+    held_words[key] = fadd(held_words[key], value);
+    return bits;
+  endfunction
+
+  task automatic raise_exceptions(logic [1:0] bits);
+    exception_t raised;
+    if (bits == 0)
+      return;
+    raised.bits = bits;
+    raised.exact = accepted_delay >= 0;
+    raised.due = cycle + exception_gap + (raised.exact ? accepted_delay : 0);
+    raised.flags_before = flags_in;
+    exceptions_pending.push_back(raised);
+    exceptions_raised++;
+  endtask
+
+  // Register 5 as a read sees it. An exception must be in the reply once a flag store lies
+  // between its add-store and the read, or when its bank timing is known and it is due. One not
+  // yet due stays out only if the read is decoded in the cycle after its arrival, which a flag
+  // store or a reply ahead of it prevents. Otherwise it may be in this reply or a later one.
+  task automatic read_exceptions(output logic [31:0] required, output logic [31:0] allowed);
+    exception_t waiting [$];
+    bit prompt;
+    prompt = flag_expect.size() == 0 && status_expect.size() == 0;
+    required = 0;
+    allowed = 0;
+    foreach (exceptions_optional[i]) begin
+      allowed[1:0] |= exceptions_optional[i].bits;
+      if (exceptions_optional[i].flags_before >= flags_in)
+        waiting.push_back(exceptions_optional[i]);
+    end
+    exceptions_optional = waiting;
+    waiting.delete();
+    foreach (exceptions_pending[i]) begin
+      if (exceptions_pending[i].flags_before < flags_in ||
+          (exceptions_pending[i].exact && cycle >= exceptions_pending[i].due)) begin
+        required[1:0] |= exceptions_pending[i].bits;
+      end else if (cycle >= exceptions_pending[i].due || (exceptions_pending[i].exact && !prompt)) begin
+        allowed[1:0] |= exceptions_pending[i].bits;
+        exceptions_optional.push_back(exceptions_pending[i]);
+      end else begin
+        waiting.push_back(exceptions_pending[i]);
+      end
+    end
+    exceptions_pending = waiting;
+    allowed |= required;
+  endtask
+
   // ingress decode as the block must see it
 
   task automatic ingress_accepted(logic [95:0] flit);
@@ -368,11 +478,17 @@
 
     case (kind)
       KIND_ADD: begin
+        add_arrivals.push_back(cycle);
+        if (add_arrivals.size() > 8)
+          void'(add_arrivals.pop_front());
+        raise_exceptions(hold_term(address, data));
         record_term(address, data);
         adds_since_reset++;
         adds_total++;
       end
       KIND_FLAG: begin
+        held_words.delete();
+        held_lines.delete();
         flag_expect.push_back('{flit: flit, sequence_number: term_sequence});
         flags_in++;
       end
@@ -391,10 +507,15 @@
         status.lines_low = lines_seen;
         status.flags_low = flags_seen;
         status.flags_ahead = flags_in;
+        status.allowed = 0;
         case (address[3:0])
           4'd0: status.value = window_register;
           4'd1: status.value = idle_register;
           4'd2: status.value = adds_since_reset[31:0];
+          4'd5: begin
+            read_exceptions(status.value, status.allowed);
+            exception_read_arrivals.push_back(cycle);
+          end
           default: status.value = 32'd0;
         endcase
         status_expect.push_back(status);
@@ -479,6 +600,7 @@
           return;
         end
         check_flag_order(flag.sequence_number);
+        flag_left_at = cycle;
         lines_at_flag.push_back(lines_seen);
         flags_seen++;
       end
@@ -504,7 +626,16 @@
           if (status.flags_low < status.flags_ahead)
             status.flags_low = status.flags_ahead;
         end
-        if (status.number == 3 || status.number == 4) begin
+        if (status.number == 5) begin
+          exception_replies.push_back(data[31:0]);
+          if (data[31:2] != 0)
+            fail($sformatf("exception register reads %h, with bits above bit 1 set", data[31:0]));
+          else if ((data[31:0] & status.value) != status.value)
+            fail($sformatf("exception register reads %h, missing bits %b that were due in this reply",
+                           data[31:0], status.value[1:0] & ~data[1:0]));
+          else if ((data[31:0] & ~status.allowed) != 0)
+            fail($sformatf("exception register reads %h, but only bits %b could be set", data[31:0], status.allowed[1:0]));
+        end else if (status.number == 3 || status.number == 4) begin
           low = (status.number == 3) ? status.lines_low : status.flags_low;
           high = (status.number == 3) ? lines_seen : flags_seen;
           if (longint'(data[31:0]) < low || longint'(data[31:0]) > high)
@@ -538,6 +669,10 @@
     window_register = 0;
     idle_register = 0;
     first_send_after_reset = -1;
+    held_words.delete();
+    held_lines.delete();
+    exceptions_pending.delete();
+    exceptions_optional.delete();
   endtask
 
   // inputs for the current cycle
@@ -563,6 +698,7 @@
         (ig_rate >= 100 || $urandom_range(99) < ig_rate)) begin
       ig_valid = 1'b1;
       ig_flit = ig_queue[0].flit;
+      accepted_delay = ig_queue[0].delay;
       void'(ig_queue.pop_front());
       ig_credits--;
       ingress_accepted(ig_flit);
@@ -703,10 +839,11 @@
     return flag_store(word_address(longint'($urandom_range(1 << 20)), $urandom_range(3)), $urandom);
   endfunction
 
-  task automatic send(logic [95:0] flit, int gap = 0);
+  task automatic send(logic [95:0] flit, int gap = 0, int delay = -1);
     ingress_item_t item;
     item.flit = flit;
     item.gap = gap;
+    item.delay = delay;
     ig_queue.push_back(item);
   endtask
 
diff -ruN a/tb/rau_tb.sv b/tb/rau_tb.sv
--- a/tb/rau_tb.sv
+++ b/tb/rau_tb.sv
@@ -2,6 +2,10 @@
 
 module rau_tb;
 
+  // The block is built at its default bank count, since the sign-off bench may not override
+  // a design parameter. rau_banks_tb builds the other counts.
+  localparam int BUILT_BANKS = 5;
+
   logic clk = 1'b1;
   logic rst_n = 1'b0;
   logic ig_valid = 1'b0;
@@ -36,68 +40,6 @@
     .scan_out(scan_out)
   );
 
-  `include "rau_router.svh"
-  `include "rau_tests.svh"
-
-  // clock and watchdog
-
-  real period_ns;
-  longint rising_edges = 0;
-
-  initial begin
-    if (!$value$plusargs("period_ns=%f", period_ns))
-      period_ns = 1.176;
-    forever #(period_ns / 2.0) clk = ~clk;
-  end
-
-  always @(posedge clk) begin
-    rising_edges = rising_edges + 1;
-    if (rising_edges > watchdog_cycles) begin
-      $display("BENCH FAIL watchdog: no end after %0d cycles", rising_edges);
-      $fatal(1, "watchdog");
-    end
-  end
-
-  // through bus and links at each falling edge
-
-  logic [255:0] thru_data_history [2];
-  logic [15:0] thru_side_history [2];
-
-  always @(negedge clk) begin
-    for (int i = 0; i < 8; i++)
-      thru_w_data[32 * i +: 32] = $urandom;
-    thru_w_side = 16'($urandom);
-    drive_link();
-
-    if (cycle >= 2 && (thru_e_data !== thru_data_history[1] || thru_e_side !== thru_side_history[1]))
-      fail($sformatf("through bus: east %h/%h, expected %h/%h from cycle %0d", thru_e_side, thru_e_data,
-                     thru_side_history[1], thru_data_history[1], cycle - 2));
-    thru_data_history[1] = thru_data_history[0];
-    thru_side_history[1] = thru_side_history[0];
-    thru_data_history[0] = thru_w_data;
-    thru_side_history[0] = thru_w_side;
-    monitor_link();
-    cycle++;
-  end
-
-  initial begin : main
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "workload";
-    if (!$value$plusargs("seed=%d", seed))
-      seed = 1;
-    if (!$value$plusargs("banks=%d", num_banks))
-      num_banks = 4;
-    void'($urandom(seed));
-    settings(test_name, seed, num_banks);
-
-    reset_left = 4;
-    repeat (12)
-      tick();
-
-    run_program(test_name);
-    finish_checks();
-    $display("BENCH PASS");
-    $finish;
-  end
+  `include "rau_bench.svh"
 
 endmodule
diff -ruN a/tb/rau_tests.svh b/tb/rau_tests.svh
--- a/tb/rau_tests.svh
+++ b/tb/rau_tests.svh
@@ -54,19 +54,24 @@
 
   task automatic run_mixed();
     bit heavy;
+    int rounds;
     heavy = $test$plusargs("heavy");
-    watchdog_cycles = 16000;
-    send(config_write(0, $urandom_range(2047, 1)));
-    send(config_write(1, $urandom_range(120, 16)));
-    repeat (14) begin
-      random_credit_mode(heavy);
-      ig_rate = ($urandom_range(2) == 0) ? 30 : 100;
-      traffic(PATTERN_MIXED, $urandom_range(700, 250));
-      if ($urandom_range(3) == 0) begin
-        credit_mode = CREDIT_PROMPT;
-        ig_queue.delete();
-        repeat ($urandom_range(160, 20))
-          tick();
+    if (!$value$plusargs("rounds=%d", rounds))
+      rounds = 1;
+    watchdog_cycles = 16000 * rounds;
+    repeat (rounds) begin
+      send(config_write(0, $urandom_range(2047, 1)));
+      send(config_write(1, $urandom_range(120, 16)));
+      repeat (14) begin
+        random_credit_mode(heavy);
+        ig_rate = ($urandom_range(2) == 0) ? 30 : 100;
+        traffic(PATTERN_MIXED, $urandom_range(700, 250));
+        if ($urandom_range(3) == 0) begin
+          credit_mode = CREDIT_PROMPT;
+          ig_queue.delete();
+          repeat ($urandom_range(160, 20))
+            tick();
+        end
       end
     end
     ig_rate = 100;
@@ -162,7 +167,7 @@
     longint lines_before;
     bit every_bank;
     every_bank = $test$plusargs("every_bank");
-    watchdog_cycles = every_bank ? 200000 : 110000;
+    watchdog_cycles = every_bank ? 200000 + 18000 * num_banks : 122000 + 6000 * num_banks;
     credit_mode = CREDIT_PROMPT;
     send(config_write(0, 100));
     send(config_write(1, 24));
@@ -289,6 +294,12 @@
       room_wait(bank);
     flush_meets_stream(5);
     flush_meets_stream(3);
+
+    // a skipped set restarts the backlog count
+    for (int turn = 0; turn < (every_bank ? num_banks : 1); turn++)
+      backlog_skip((seed + turn) % num_banks);
+    for (int bank = 0; bank < num_banks; bank++)
+      skip_rate(bank);
   endtask
 
   function automatic bit line_pending(longint line);
@@ -870,6 +881,565 @@
         send(any_flag());
         wait_quiet(2000);
       end
+
+    flag_exit(4);
+  endtask
+
+  // flag store exit
+
+  localparam int FLAG_EXIT_CYCLES = 265;
+
+  // Flag stores into an idle block without dirty lines, each after a flag store or another
+  // way of emptying the block, so the sweep of every set finds nothing to send.
+  task automatic flag_exit(int tries);
+    longint sent_at;
+    credit_mode = CREDIT_PROMPT;
+    for (int i = 0; i < tries; i++) begin
+      case (i % 4)
+        1: begin
+          send(config_write(1, 16));
+          for (int bank = 0; bank < num_banks; bank++)
+            send(add_store(word_address(bank_line(bank, 3 * bank + 1, 6), bank % 4), small_value()));
+          while (ig_queue.size() > 0)
+            tick();
+          repeat (16 + 256 + 64)
+            tick();
+          send(config_write(1, 0));
+        end
+        2: send(config_write(0, min_window));
+        3: send(config_write(0, 0));
+        default: ;
+      endcase
+      wait_quiet(3000);
+      repeat ($urandom_range(40, 4))
+        tick();
+      if (terms.num() != 0)
+        fail($sformatf("%0d addresses still pending before the flag store into an idle block", terms.num()));
+      send(any_flag());
+      while (ig_queue.size() > 0)
+        tick();
+      sent_at = ig_last_send;
+      wait_quiet(1000);
+      if (flag_left_at - sent_at != FLAG_EXIT_CYCLES)
+        fail($sformatf("flag store into an idle block left egress in cycle %0d after its ingress flit, not %0d",
+                       flag_left_at - sent_at, FLAG_EXIT_CYCLES));
+    end
+  endtask
+
+  task automatic run_flag_exit();
+    watchdog_cycles = 8000;
+    flag_exit(8);
+  endtask
+
+  // backlog count after a skip
+
+  // Old lines on sets 16 to 39 of one bank leave by forced visits while four other sets take
+  // every issue cycle. Once a visit is seen, an add-store is sent to the old line two sets on, timed
+  // to reach its bank soon after the sweeper's next visit, when the sweeper waits at that set.
+  // The add-store evicts the line itself, the sweeper skips the set, and it must then count a
+  // full backlog again before it visits the line after it.
+  task automatic backlog_skip(int bank);
+    longint written;
+    longint advance;
+    longint old_lines [24];
+    longint visited;
+    longint hit_left;
+    longint next_left;
+    int first;
+    int trial;
+    int conclusive;
+    bit found;
+    flush_and_wait();
+    send(config_write(1, 0));
+    write_window(min_window, written);
+    foreach (old_lines[i]) begin
+      old_lines[i] = bank_line(bank, 16 + i, 1);
+      send(add_store(word_address(old_lines[i], i % 4), small_value()));
+    end
+    advance = written + 2 * window_register;
+    wait_until(advance - 150);
+
+    track_lines = 1'b1;
+    line_left.delete();
+    stream_bank = bank;
+    stream_set = 100;
+    trial = 0;
+    conclusive = 0;
+    while (cycle < advance + 256 + 64 * $size(old_lines)) begin
+      traffic(PATTERN_ROTATE, 1);
+
+      // a visit with three old lines after it
+      found = 1'b0;
+      for (int i = 0; i + 3 < $size(old_lines); i++)
+        if (line_left.exists(old_lines[i]) && !line_left.exists(old_lines[i + 1]) &&
+            !line_left.exists(old_lines[i + 2]) && !line_left.exists(old_lines[i + 3])) begin
+          found = 1'b1;
+          first = i;
+        end
+      if (!found)
+        continue;
+
+      traffic(PATTERN_ROTATE, 30 + (13 * trial + 7 * bank) % 40);
+      send(add_store(word_address(old_lines[first + 2], first % 4), small_value()));
+      trial++;
+      while (!line_left.exists(old_lines[first + 3]) && cycle < advance + 256 + 64 * $size(old_lines))
+        traffic(PATTERN_ROTATE, 1);
+      if (!line_left.exists(old_lines[first + 1]) || !line_left.exists(old_lines[first + 2]) ||
+          !line_left.exists(old_lines[first + 3])) begin
+        fail($sformatf("old lines of sets %0d to %0d in bank %0d did not leave under backlog", 17 + first, 19 + first, bank));
+        break;
+      end
+      visited = line_left[old_lines[first + 1]];
+      hit_left = line_left[old_lines[first + 2]];
+      next_left = line_left[old_lines[first + 3]];
+      $display("backlog skip, bank %0d: hit line left %0d cycles after a visit, the next visit %0d cycles after it",
+               bank, hit_left - visited, next_left - hit_left);
+
+      // a hit before that visit or after the sweeper's own visit of the set tells nothing
+      if (hit_left <= visited || hit_left - visited >= FORCE_LIMIT)
+        continue;
+      conclusive++;
+      if (next_left - hit_left < FORCE_LIMIT)
+        fail($sformatf("bank %0d visited set %0d %0d cycles after an add-store hit set %0d, at which the sweeper waited",
+                       bank, 19 + first, next_left - hit_left, 18 + first));
+    end
+    ig_queue.delete();
+    track_lines = 1'b0;
+    if (conclusive < 2)
+      fail($sformatf("only %0d of %0d add-stores in bank %0d hit the set at which the sweeper waited", conclusive, trial, bank));
+    send(config_write(0, 0));
+    flush_and_wait();
+  endtask
+
+  task automatic run_backlog_skip();
+    watchdog_cycles = 26000 * num_banks;
+    for (int bank = 0; bank < num_banks; bank++) begin
+      backlog_skip(bank);
+      skip_rate(bank);
+    end
+  endtask
+
+  // rate of a walk that the sweeper skips
+
+  task automatic walk_sets(int bank, int cycles, inout int step);
+    repeat (cycles) begin
+      while (ig_queue.size() < INGRESS_ENTRIES) begin
+        send(add_store(word_address(bank_line(bank, step % 256, 3), step / 256 % 4), small_value()));
+        step++;
+      end
+      tick();
+    end
+  endtask
+
+  // Add-stores walk the sets of one bank in order, each read from the SRAM, as fast as the bank
+  // takes them, so after the first pass every set is dirty and the bank always has a backlog. With
+  // aging on, the walk catches up with the sweeper within a pass and then holds each set that the
+  // sweeper waits at a few cycles after it arrives. Every such skip restarts the backlog count, so
+  // no visit is forced and the bank takes as many add-stores as with aging off. The window is set
+  // so long that no line ages during the walk.
+  task automatic skip_rate(int bank);
+    longint taken [2];
+    longint start;
+    int step;
+    flush_and_wait();
+    send(config_write(1, 0));
+    for (int aging = 0; aging < 2; aging++) begin
+      send(config_write(0, aging ? 32'hff_ffff : 0));
+      step = 0;
+      walk_sets(bank, 1100, step);
+      start = ingress_sent_total;
+      walk_sets(bank, 1024, step);
+      taken[aging] = ingress_sent_total - start;
+      ig_queue.delete();
+    end
+    $display("skip rate, bank %0d: %0d add-stores in 1024 cycles with aging off, %0d with aging on", bank, taken[0],
+             taken[1]);
+
+    // the count can cut a burst of reads at another place, which is worth two add-stores
+    if (taken[1] + 2 < taken[0])
+      fail($sformatf("bank %0d took %0d add-stores in 1024 cycles of a walk over its sets with aging on, %0d with aging off",
+                     bank, taken[1], taken[0]));
+    send(config_write(0, 0));
+    flush_and_wait();
+  endtask
+
+  // arithmetic exceptions
+
+  localparam logic [31:0] LARGEST = 32'h7f7f_ffff;
+  localparam logic [31:0] PLUS_INFINITY = 32'h7f80_0000;
+  localparam logic [31:0] MINUS_INFINITY = 32'hff80_0000;
+  localparam logic [31:0] NAN_ADDEND = 32'hff80_0123;
+
+  int exception_slot = 0;
+
+  // each call gives a new word of tag 5 in the bank, on sets in turn
+  function automatic logic [39:0] exception_word(int bank);
+    exception_slot++;
+    return word_address(bank_line(bank, exception_slot % 256, 5), exception_slot / 256 % 4);
+  endfunction
+
+  task automatic exception_flush();
+    flush_and_wait();
+    exception_slot = 0;
+  endtask
+
+  task automatic expect_exceptions(logic [1:0] bits, string what);
+    logic [31:0] reply;
+    wait_quiet(3000);
+    if (exception_replies.size() == 0) begin
+      fail($sformatf("%s: no reply of the exception register", what));
+      return;
+    end
+    reply = exception_replies.pop_front();
+    if (reply != {30'd0, bits})
+      fail($sformatf("%s: exception register reads %h, expected %h", what, reply, bits));
+  endtask
+
+  task automatic settle();
+    while (ig_queue.size() > 0)
+      tick();
+    repeat (exception_gap + 4)
+      tick();
+  endtask
+
+  // one exception from lone add-stores, a NaN addend or the largest value added twice
+  task automatic raise_lone(int bank, logic [1:0] kind);
+    logic [39:0] address;
+    address = exception_word(bank);
+    if (kind == EXCEPTION_NAN) begin
+      send(add_store(address, NAN_ADDEND), 0, 0);
+    end else begin
+      send(add_store(address, LARGEST), 0, 0);
+      send(add_store(address, LARGEST), 8, 0);
+    end
+  endtask
+
+  // A word takes one or two terms from lone add-stores and register 5 is read after both are
+  // written. The reference adder gives the bits, and a case that intends other bits stops the run.
+  task automatic exception_case(int bank, logic [31:0] first, logic [31:0] second, bit single, logic [1:0] intended);
+    logic [39:0] address;
+    logic [1:0] expected;
+    string what;
+    address = exception_word(bank);
+    if (single) begin
+      expected = first_exceptions(second);
+      what = $sformatf("first update %h", second);
+    end else begin
+      expected = first_exceptions(first) | sum_exceptions(canonical(first), second);
+      what = $sformatf("%h + %h", first, second);
+    end
+    if (expected != intended) begin
+      fail($sformatf("%s: reference gives exception bits %b, the case expects %b", what, expected, intended));
+      return;
+    end
+    if (!single)
+      send(add_store(address, first), 0, 0);
+    send(add_store(address, second), 8, 0);
+    send(status_read(5), exception_gap + 2);
+    expect_exceptions(expected, what);
+  endtask
+
+  task automatic exception_values();
+    int bank;
+    logic [31:0] firsts [$];
+    logic [31:0] seconds [$];
+    logic [1:0] bits [$];
+    bit singles [$];
+
+    // NaN sums and NaN first updates
+    firsts = {PLUS_INFINITY, MINUS_INFINITY, 32'h3f80_0000, 32'h7fc0_0000, 0, 0, PLUS_INFINITY, 32'hc2c8_0000, 0};
+    seconds = {MINUS_INFINITY, PLUS_INFINITY, 32'h7f80_0001, 32'h3f80_0000, NAN_ADDEND, 32'h7f80_0001, 32'h7fc0_0000,
+               32'hffff_ffff, 32'h7fc0_0000};
+    bits = {EXCEPTION_NAN, EXCEPTION_NAN, EXCEPTION_NAN, EXCEPTION_NAN, EXCEPTION_NAN, EXCEPTION_NAN, EXCEPTION_NAN,
+            EXCEPTION_NAN, EXCEPTION_NAN};
+    singles = {0, 0, 0, 0, 1, 1, 0, 0, 1};
+
+    // overflow at an exponent of 254, with a carry or by rounding
+    firsts = {firsts, LARGEST, 32'hff7f_ffff, 32'h7f00_0000, LARGEST, LARGEST, 32'h7f00_0000, 32'hff7f_ffff};
+    seconds = {seconds, LARGEST, 32'hff7f_ffff, 32'h7f00_0000, 32'h7300_0000, 32'h7300_0001, 32'h7eff_ffff, 32'hf300_0000};
+    bits = {bits, EXCEPTION_OVERFLOW, EXCEPTION_OVERFLOW, EXCEPTION_OVERFLOW, EXCEPTION_OVERFLOW, EXCEPTION_OVERFLOW,
+            EXCEPTION_OVERFLOW, EXCEPTION_OVERFLOW};
+    singles = {singles, 0, 0, 0, 0, 0, 0, 0};
+
+    // sums that end at or round to the largest value
+    firsts = {firsts, LARGEST, 32'h7f7f_fffe, 32'h7f7f_fffe, 32'h7f7f_fffe, 32'hff7f_ffff};
+    seconds = {seconds, 32'h72ff_ffff, 32'h7380_0000, 32'h7300_0000, 32'h7340_0000, 32'hf2ff_ffff};
+    bits = {bits, 2'b00, 2'b00, 2'b00, 2'b00, 2'b00};
+    singles = {singles, 0, 0, 0, 0, 0};
+
+    // Two terms of exponent 253 sum to the largest value at most, with nothing to round,
+    // so a carry with a rounding carry from 253 cannot be reached and these set no bit.
+    firsts = {firsts, 32'h7eff_ffff, 32'h7e80_0000, 32'h7eff_ffff, 32'h7eff_ffff, 32'hfeff_ffff};
+    seconds = {seconds, 32'h7eff_ffff, 32'h7e80_0000, 32'h7e7f_ffff, 32'h7eff_fffe, 32'hfeff_ffff};
+    bits = {bits, 2'b00, 2'b00, 2'b00, 2'b00, 2'b00};
+    singles = {singles, 0, 0, 0, 0, 0};
+
+    // subtraction near the largest value
+    firsts = {firsts, LARGEST, LARGEST, 32'hff7f_ffff, LARGEST, 32'h7f00_0000};
+    seconds = {seconds, 32'hbf80_0000, 32'hff7f_ffff, LARGEST, 32'hf300_0000, 32'hfeff_ffff};
+    bits = {bits, 2'b00, 2'b00, 2'b00, 2'b00, 2'b00};
+    singles = {singles, 0, 0, 0, 0, 0};
+
+    // infinities with finite terms, infinite first updates and flushed results
+    firsts = {firsts, PLUS_INFINITY, MINUS_INFINITY, LARGEST, PLUS_INFINITY, 0, 0, 32'h0080_0000, 32'h0000_0001,
+              32'h0080_0001, 32'h8080_0000};
+    seconds = {seconds, 32'h3f80_0000, LARGEST, PLUS_INFINITY, PLUS_INFINITY, PLUS_INFINITY, MINUS_INFINITY,
+               32'h8080_0001, 32'h0000_0001, 32'h8080_0000, 32'h8000_0001};
+    bits = {bits, 2'b00, 2'b00, 2'b00, 2'b00, 2'b00, 2'b00, 2'b00, 2'b00, 2'b00, 2'b00};
+    singles = {singles, 0, 0, 0, 0, 1, 1, 0, 0, 0, 0};
+
+    foreach (firsts[i]) begin
+      bank = i % num_banks;
+      exception_case(bank, firsts[i], seconds[i], singles[i], bits[i]);
+    end
+
+    // both bits in one reply, and several of one kind give one bit
+    raise_lone(0, EXCEPTION_NAN);
+    raise_lone(1 % num_banks, EXCEPTION_OVERFLOW);
+    raise_lone(2 % num_banks, EXCEPTION_NAN);
+    settle();
+    send(status_read(5));
+    expect_exceptions(EXCEPTION_NAN | EXCEPTION_OVERFLOW, "NaN and overflow");
+    send(status_read(5));
+    expect_exceptions(2'b00, "read after the read that cleared both bits");
+
+    // reads of the other registers clear nothing
+    raise_lone(3 % num_banks, EXCEPTION_OVERFLOW);
+    settle();
+    for (int number = 0; number < 16; number++)
+      if (number != 5)
+        send(status_read(number), 2);
+    send(status_read(5));
+    expect_exceptions(EXCEPTION_OVERFLOW, "read of register 5 behind reads of every other register");
+    exception_flush();
+  endtask
+
+  task automatic lone_term(logic [39:0] address, logic [31:0] value, logic [1:0] bits, string what);
+    send(add_store(address, value), 8, 0);
+    send(status_read(5), exception_gap + 2);
+    expect_exceptions(bits, what);
+  endtask
+
+  // First updates of words whose SRAM or forwarded line still holds an old value, left by a
+  // conflict miss or a flag store. The old value is no term of the new sum and raises nothing.
+  task automatic stale_first_updates(int bank);
+    longint old_line;
+    longint new_line;
+    old_line = bank_line(bank, 200, 7);
+    new_line = bank_line(bank, 200, 8);
+    lone_term(word_address(old_line, 1), LARGEST, 2'b00, "largest value as a first update");
+    lone_term(word_address(old_line, 2), PLUS_INFINITY, 2'b00, "infinity as a first update");
+    lone_term(word_address(old_line, 3), NAN_ADDEND, EXCEPTION_NAN, "NaN as a first update");
+    lone_term(word_address(new_line, 1), LARGEST, 2'b00, "largest value as the first update after a conflict miss");
+    lone_term(word_address(old_line, 2), MINUS_INFINITY, 2'b00, "minus infinity as the first update after a conflict miss");
+    lone_term(word_address(new_line, 3), 32'h3f80_0000, 2'b00, "finite first update after a conflict miss on a NaN word");
+    lone_term(word_address(old_line, 1), LARGEST, 2'b00, "largest value as the first update after two conflict misses");
+    flush_and_wait();
+    lone_term(word_address(old_line, 1), LARGEST, 2'b00, "largest value as the first update after a flag store");
+    lone_term(word_address(old_line, 1), LARGEST, EXCEPTION_OVERFLOW, "largest value added to itself after a flag store");
+    flush_and_wait();
+  endtask
+
+  // A lone add-store raises an exception and a read of register 5 arrives gap cycles after it.
+  // The first reply holds it from the gap that the lone latency gives, and the second reply
+  // otherwise. An older exception, of the same kind or the other, is cleared by the first read.
+  task automatic read_gap(int bank, int gap, logic [1:0] kind, logic [1:0] older);
+    logic [39:0] address;
+    longint read_at;
+    bit in_first;
+    address = exception_word(bank);
+    if (older != 0)
+      raise_lone((bank + 1) % num_banks, older);
+    if (kind == EXCEPTION_OVERFLOW)
+      send(add_store(address, LARGEST), 0, 0);
+    settle();
+
+    send(add_store(address, (kind == EXCEPTION_NAN) ? NAN_ADDEND : LARGEST), 0, 0);
+    send(status_read(5), gap - 1);
+    send(status_read(5), 2 * exception_gap);
+    wait_quiet(400);
+    read_at = exception_read_arrivals[$ - 1];
+    if (read_at - add_arrivals[$] != gap)
+      fail($sformatf("read of register 5 went in %0d cycles after the add-store, not %0d", read_at - add_arrivals[$], gap));
+    in_first = gap >= exception_gap;
+    expect_exceptions(older | (in_first ? kind : 2'b00), $sformatf("read %0d cycles after an exception in bank %0d", gap, bank));
+    expect_exceptions(in_first ? 2'b00 : kind, $sformatf("second read after a read %0d cycles behind an exception in bank %0d",
+                                                         gap, bank));
+  endtask
+
+  // Bank a takes a term and then, back to back, a term that raises an exception, which waits a
+  // cycle behind the first. Bank b takes a lone exception in the next cycle, so both write in one
+  // cycle. The read is decoded in that cycle or the next.
+  task automatic same_cycle(int first_bank, int second_bank, logic [1:0] first_kind, logic [1:0] second_kind, int offset);
+    logic [39:0] first_address;
+    logic [39:0] second_address;
+    longint read_at;
+    first_address = exception_word(first_bank);
+    second_address = exception_word(second_bank);
+    if (second_kind == EXCEPTION_OVERFLOW) begin
+      send(add_store(second_address, LARGEST), 0, 0);
+      settle();
+    end
+
+    if (first_kind == EXCEPTION_OVERFLOW) begin
+      send(add_store(first_address, LARGEST), 0, 0);
+      send(add_store(first_address, LARGEST), 0, 1);
+    end else begin
+      send(add_store(first_address, PLUS_INFINITY), 0, 0);
+      send(add_store(first_address, MINUS_INFINITY), 0, 1);
+    end
+    send(add_store(second_address, (second_kind == EXCEPTION_NAN) ? NAN_ADDEND : LARGEST), 0, 0);
+    send(status_read(5), exception_gap + offset - 1);
+    send(status_read(5), 2 * exception_gap);
+    wait_quiet(400);
+    read_at = exception_read_arrivals[$ - 1];
+    if (add_arrivals[$] - add_arrivals[$ - 2] != 2 || read_at - add_arrivals[$] != exception_gap + offset)
+      fail($sformatf("bench placed the add-stores %0d cycles apart and the read %0d cycles behind them",
+                     add_arrivals[$] - add_arrivals[$ - 2], read_at - add_arrivals[$]));
+    expect_exceptions((offset >= 0) ? first_kind | second_kind : 2'b00,
+                      $sformatf("read behind exceptions of banks %0d and %0d in one cycle", first_bank, second_bank));
+    expect_exceptions((offset >= 0) ? 2'b00 : first_kind | second_kind,
+                      $sformatf("second read behind exceptions of banks %0d and %0d in one cycle", first_bank, second_bank));
+  endtask
+
+  // traffic of small terms with exceptions among it, collected by a flag store and a read
+  task automatic exception_traffic(bit reads_between);
+    logic [39:0] address;
+    logic [1:0] raised;
+    int reads;
+    raised = 0;
+    reads = 0;
+    credit_mode = CREDIT_RANDOM;
+    credit_rate = 60;
+    for (int i = 0; i < 600; i++) begin
+      case ($urandom_range(99))
+        0, 1: begin
+          send(add_store(exception_word($urandom_range(num_banks - 1)), NAN_ADDEND));
+          raised |= EXCEPTION_NAN;
+        end
+        2: begin
+          address = exception_word($urandom_range(num_banks - 1));
+          send(add_store(address, PLUS_INFINITY));
+          send(add_store(address, MINUS_INFINITY));
+          raised |= EXCEPTION_NAN;
+        end
+        3: begin
+          address = exception_word($urandom_range(num_banks - 1));
+          send(add_store(address, LARGEST));
+          send(add_store(address, LARGEST));
+          raised |= EXCEPTION_OVERFLOW;
+        end
+        4, 5, 6, 7: begin
+          if (reads_between) begin
+            send(status_read(5));
+            reads++;
+          end else begin
+            send(status_read(($urandom_range(1) == 0) ? $urandom_range(4) : $urandom_range(15, 6)));
+          end
+        end
+        default: send(mixed_add());
+      endcase
+      while (ig_queue.size() > INGRESS_ENTRIES)
+        tick();
+    end
+    send(any_flag());
+    send(status_read(5));
+    send(status_read(5));
+    credit_mode = CREDIT_PROMPT;
+    wait_quiet(6000);
+    repeat (reads)
+      void'(exception_replies.pop_front());
+    if (!reads_between)
+      expect_exceptions(raised, "read behind a flag store after traffic");
+    else
+      void'(exception_replies.pop_front());
+    expect_exceptions(2'b00, "second read behind a flag store after traffic");
+    exception_flush();
+  endtask
+
+  task automatic run_exceptions();
+    logic [1:0] kinds [2];
+    watchdog_cycles = 60000;
+    credit_mode = CREDIT_PROMPT;
+    kinds = '{EXCEPTION_NAN, EXCEPTION_OVERFLOW};
+    exception_replies.delete();
+
+    // nothing after reset
+    send(status_read(5));
+    expect_exceptions(2'b00, "read after reset");
+
+    exception_values();
+    for (int bank = 0; bank < num_banks; bank++)
+      stale_first_updates(bank);
+
+    // read gaps over the boundary, in every bank, with the register clear or already set
+    for (int bank = 0; bank < num_banks; bank++) begin
+      foreach (kinds[k])
+        for (int older = 0; older < 3; older++)
+          for (int gap = 1; gap <= exception_gap + 2; gap++)
+            read_gap(bank, gap, kinds[k], (older == 0) ? 2'b00 : (older == 1) ? kinds[k] : kinds[1 - k]);
+      exception_flush();
+    end
+
+    // exceptions of two banks in one cycle
+    for (int step = 1; step < num_banks; step++) begin
+      for (int bank = 0; bank < num_banks; bank++)
+        for (int offset = -1; offset <= 0; offset++)
+          same_cycle(bank, (bank + step) % num_banks, kinds[(bank + step) % 2], kinds[bank / 2 % 2], offset);
+      exception_flush();
+    end
+
+    // reset clears the register and exceptions still in the pipeline
+    for (int delay = 0; delay <= exception_gap + 2; delay++) begin
+      raise_lone(delay % num_banks, EXCEPTION_OVERFLOW);
+      settle();
+      raise_lone((delay + 1) % num_banks, EXCEPTION_NAN);
+      while (ig_queue.size() > 0)
+        tick();
+      repeat (delay)
+        tick();
+      reset_left = 3;
+      repeat (3)
+        tick();
+      exception_slot = 0;
+      send(status_read(5));
+      expect_exceptions(2'b00, $sformatf("read after a reset %0d cycles behind an exception", delay));
+    end
+    raise_lone(0, EXCEPTION_NAN);
+    settle();
+    send(status_read(5));
+    expect_exceptions(EXCEPTION_NAN, "first exception after a reset");
+
+    // With egress credits withheld the first reply waits, and a read behind it is decoded only
+    // after that reply has been sent, so it returns an exception raised after its own arrival.
+    use_up_credits();
+    raise_lone(1 % num_banks, EXCEPTION_NAN);
+    settle();
+    send(status_read(5));
+    raise_lone(2 % num_banks, EXCEPTION_OVERFLOW);
+    send(status_read(5));
+    while (ig_queue.size() > 0)
+      tick();
+    if (exception_read_arrivals[$] - add_arrivals[$] >= exception_gap)
+      fail($sformatf("the read behind a held reply arrived %0d cycles after the add-store, when its exception was due",
+                     exception_read_arrivals[$] - add_arrivals[$]));
+    for (int i = 0; i < 6; i++)
+      send(add_store(word_address(region_line + i, i % 4), small_value()));
+    send(status_read(5));
+    repeat (200)
+      tick();
+    if (exception_replies.size() != 0)
+      fail("a reply of the exception register left with egress credits withheld");
+    credit_mode = CREDIT_PROMPT;
+    expect_exceptions(EXCEPTION_NAN, "reply held by withheld credits");
+    expect_exceptions(EXCEPTION_OVERFLOW, "read behind a held reply, arrived before its exception was due");
+    expect_exceptions(2'b00, "read behind two held replies");
+    exception_flush();
+
+    // traffic
+    exception_traffic(1'b0);
+    exception_traffic(1'b1);
+    $display("exceptions: %0d raised, %0d replies of register 5", exceptions_raised, exception_read_arrivals.size());
   endtask
 
 
@@ -884,6 +1454,9 @@
       "fp": run_fp();
       "collide": run_collide();
       "flags": run_flags();
+      "exceptions": run_exceptions();
+      "flag_exit": run_flag_exit();
+      "backlog_skip": run_backlog_skip();
       default: fail({"unknown test ", name});
     endcase
   endtask
