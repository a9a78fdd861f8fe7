diff -ruN a/tb/rau_tests.svh b/tb/rau_tests.svh
--- a/tb/rau_tests.svh
+++ b/tb/rau_tests.svh
@@ -897,6 +897,10 @@
       end
 
     flag_exit(4);
+
+    // +flag_idle adds flag stores into a clean block around the moment an idle period falls due
+    if ($test$plusargs("flag_idle"))
+      flag_idle_short();
   endtask
 
   // flag store exit
@@ -2214,6 +2218,256 @@
     pending_sums(name);
   endtask
 
+  // flag stores into a clean idle block
+
+  // Flag store A goes into a clean block at rest in the cycle after the idle count is written, and flag store B
+  // follows k cycles after the cycle in which A is due to leave, so that the idle period after A can fall due
+  // before B arrives. Neither may meet a pass. A miss is shown when it is seen and fails the program at its end, so
+  // that a failing log holds every latency.
+  localparam int FLAG_IDLE_SETTLE = 300;
+
+  longint flag_idle_tag = 64'h500;
+  int flag_idle_runs = 0;
+  int flag_idle_stores = 0;
+  int flag_idle_missed = 0;
+  string flag_idle_first_miss = "";
+
+  task automatic flag_idle_judge(longint flit, longint left, string place, longint expected = FLAG_EXIT_CYCLES);
+    string message;
+    flag_idle_stores++;
+    if (left - flit == expected)
+      return;
+    message = $sformatf("flag idle: flag store left after %0d cycles, not %0d (%s)", left - flit, expected, place);
+    $display("%s", message);
+    if (flag_idle_missed == 0)
+      flag_idle_first_miss = message;
+    flag_idle_missed++;
+  endtask
+
+  // The count is set to 0 after each run. A pass that an idle period after the last flag store may have started
+  // has ended when the settle time runs out, so the next run starts at rest.
+  task automatic flag_idle_rest();
+    send(config_write(1, 0));
+    wait_quiet(2000);
+    repeat (FLAG_IDLE_SETTLE)
+      tick();
+  endtask
+
+  task automatic flag_idle_pair(int count, int k, string place = "");
+    logic [95:0] flits [$];
+    longint first;
+    longint a_flit;
+    longint a_left;
+    longint b_flit;
+    longint flags_before;
+    if (place == "")
+      place = $sformatf("count %0d, k %0d", count, k);
+    watchdog_cycles = cycle + 2 * FLAG_EXIT_CYCLES + k + 4000;
+    flags_before = flags_seen;
+    flits = {config_write(1, count), any_flag()};
+    send_together(flits, first, a_flit);
+    send_at(a_flit + FLAG_EXIT_CYCLES + k, any_flag());
+    b_flit = ig_last_send;
+    while (flags_seen == flags_before && cycle < a_flit + 2000)
+      tick();
+    if (flags_seen == flags_before)
+      fail($sformatf("flag idle: flag store A still held 2000 cycles after its flit (%s)", place));
+    a_left = flag_left_at;
+    wait_quiet(2000);
+    flag_idle_judge(a_flit, a_left, {place, ", store A"});
+    flag_idle_judge(b_flit, flag_left_at, place);
+    flag_idle_runs++;
+    flag_idle_rest();
+  endtask
+
+  // The block is made clean by an idle flush of four lines in one bank, or in every bank where bank is negative.
+  // The idle period begins within 128 cycles of the last flit, and its pass must have sent every line within
+  // C + 256 + N + 64 cycles of that. The flag stores follow.
+  task automatic flag_idle_swept(int count, int bank, int k);
+    longint last;
+    int lines;
+    string banks;
+    if (bank < 0)
+      banks = "every bank";
+    else
+      banks = $sformatf("bank %0d", bank);
+    watchdog_cycles = cycle + count + 4000;
+    send(config_write(1, count));
+    lines = 0;
+    for (int line_bank = 0; line_bank < num_banks; line_bank++)
+      if (bank < 0 || line_bank == bank)
+        for (int step = 0; step < 4; step++) begin
+          send(add_store(word_address(bank_line(line_bank, 64 * step + 3 * line_bank + 5, flag_idle_tag), step),
+                         small_value()));
+          lines++;
+        end
+    flag_idle_tag++;
+    while (ig_queue.size() > 0)
+      tick();
+    last = ig_last_send;
+    wait_until(last + 128 + count + 256 + lines + 64);
+    if (terms.num() != 0)
+      fail($sformatf("flag idle: %0d of %0d lines still pending %0d cycles after the last add-store (count %0d, %s)",
+                     terms.num(), lines, cycle - last, count, banks));
+    flag_idle_pair(count, k, $sformatf("count %0d, k %0d, after an idle flush of %s", count, k, banks));
+  endtask
+
+  // A configuration write or a status read restarts the idle period over the clean block, and a flag store follows
+  // k cycles after it, inside the pass that the period would start over a clean block. The idle period after the
+  // count write has fallen due, and any pass of it has ended, before the restart.
+  task automatic flag_idle_restart(int count, bit status, int k);
+    longint restart;
+    string place;
+    if (status)
+      place = $sformatf("count %0d, k %0d after a status read", count, k);
+    else
+      place = $sformatf("count %0d, k %0d after a configuration write", count, k);
+    watchdog_cycles = cycle + count + FLAG_IDLE_SETTLE + k + FLAG_EXIT_CYCLES + 4000;
+    send(config_write(1, count));
+    wait_quiet(200);
+    repeat (count + FLAG_IDLE_SETTLE)
+      tick();
+    send_at(cycle, status ? status_read(4) : config_write(0, 0));
+    restart = ig_last_send;
+    send_at(restart + k, any_flag());
+    wait_quiet(2000);
+    flag_idle_judge(ig_last_send, flag_left_at, place);
+    flag_idle_runs++;
+    flag_idle_rest();
+  endtask
+
+  // An idle flush pass sweeps lines of the first sets and runs on over the clean block, a configuration write
+  // restarts the idle period, and that period falls due while the pass still runs over a clean block, which must
+  // not extend it. The flag store arrives after the pass has reached set 255 and before the end of an extended pass.
+  task automatic flag_idle_midpass(int count);
+    longint last;
+    longint restart;
+    string place;
+    place = $sformatf("count %0d, k %0d after a configuration write in a pass over a clean block", count, count + 230);
+    watchdog_cycles = cycle + 2 * count + 4000;
+    send(config_write(1, count));
+    for (int bank = 0; bank < num_banks; bank++)
+      send(add_store(word_address(bank_line(bank, bank % 2, flag_idle_tag), bank % 4), small_value()));
+    flag_idle_tag++;
+    while (ig_queue.size() > 0)
+      tick();
+    last = ig_last_send;
+    wait_until(last + count + 60);
+    if (terms.num() != 0)
+      fail($sformatf("flag idle: %0d lines still pending %0d cycles after the last add-store (count %0d)", terms.num(),
+                     cycle - last, count));
+    send_at(cycle, config_write(0, 0));
+    restart = ig_last_send;
+    send_at(restart + count + 230, any_flag());
+    wait_quiet(2000);
+    flag_idle_judge(ig_last_send, flag_left_at, place);
+    flag_idle_runs++;
+    flag_idle_rest();
+  endtask
+
+  // A flag store right behind add-stores to a line in set 200 and up of every bank sweeps them out. No idle period
+  // falls due while it is in progress, so it leaves the same number of cycles after its flit with the idle flush
+  // off and at every count; a count that ran during its sweep would extend the sweep past those lines.
+  task automatic flag_idle_dirty(int count, input longint reference, output longint latency);
+    logic [95:0] flits [$];
+    longint first;
+    longint flag_flit;
+    string place;
+    place = $sformatf("count %0d, flag store behind add-stores to %0d lines in sets 200 and up", count, num_banks);
+    watchdog_cycles = cycle + count + FLAG_IDLE_SETTLE + 4000;
+    send(config_write(1, count));
+    wait_quiet(200);
+    repeat (count + FLAG_IDLE_SETTLE)
+      tick();
+    flits = {};
+    for (int bank = 0; bank < num_banks; bank++)
+      flits.push_back(add_store(word_address(bank_line(bank, 200 + 11 * bank, flag_idle_tag), bank % 4), small_value()));
+    flag_idle_tag++;
+    flits.push_back(any_flag());
+    send_together(flits, first, flag_flit);
+    wait_quiet(2000);
+    if (terms.num() != 0)
+      fail($sformatf("flag idle: %0d lines still pending after the flag store (%s)", terms.num(), place));
+    latency = flag_left_at - flag_flit;
+    if (reference >= 0)
+      flag_idle_judge(flag_flit, flag_left_at, place, reference);
+    else
+      $display("flag idle: flag store behind add-stores left after %0d cycles with the idle flush off", latency);
+    flag_idle_runs++;
+    flag_idle_rest();
+  endtask
+
+  task automatic flag_idle_behind(int counts [$]);
+    longint reference;
+    longint latency;
+    flag_idle_dirty(0, -1, reference);
+    foreach (counts[i])
+      flag_idle_dirty(counts[i], reference, latency);
+  endtask
+
+  task automatic flag_idle_begin();
+    credit_mode = CREDIT_PROMPT;
+    ig_rate = 100;
+    send(config_write(1, 0));
+    send(config_write(0, 0));
+    flush_and_wait();
+    repeat (FLAG_IDLE_SETTLE)
+      tick();
+    flag_idle_runs = 0;
+    flag_idle_stores = 0;
+    flag_idle_missed = 0;
+  endtask
+
+  task automatic flag_idle_end();
+    if (flag_idle_missed > 0)
+      fail($sformatf("%s, %0d of %0d flag stores missed their latency", flag_idle_first_miss, flag_idle_missed,
+                     flag_idle_stores));
+    $display("flag idle: %0d runs at %0d cycles, %0d flag stores", flag_idle_runs, FLAG_EXIT_CYCLES, flag_idle_stores);
+  endtask
+
+  // The distances straddle the cycle in which the count runs out after A and the end of a pass started then. At a
+  // count of 32 they give the k of 40, 60, 100, 200, 250 and 280 inside that pass.
+  task automatic run_flag_idle();
+    int counts [$];
+    int distances [$];
+    counts = '{3, 8, 32, 200};
+    distances = '{-1, 0, 1, 2, 8, 28, 68, 128, 168, 218, 248, 252, 253, 254, 258, 600};
+    flag_idle_begin();
+    foreach (counts[i]) begin
+      flag_idle_pair(counts[i], 0);
+      flag_idle_pair(counts[i], 1);
+      foreach (distances[j])
+        flag_idle_pair(counts[i], counts[i] + distances[j]);
+    end
+
+    flag_idle_swept(32, num_banks - 1, 40);
+    flag_idle_swept(3, 1, 100);
+    flag_idle_swept(8, -1, 200);
+    flag_idle_swept(200, 0, 300);
+
+    flag_idle_restart(32, 1'b0, 40);
+    flag_idle_restart(32, 1'b1, 150);
+    flag_idle_restart(3, 1'b1, 10);
+    flag_idle_restart(200, 1'b0, 420);
+
+    flag_idle_midpass(3);
+    flag_idle_midpass(8);
+    flag_idle_midpass(32);
+
+    flag_idle_behind('{1, 3, 16, 100});
+    flag_idle_end();
+  endtask
+
+  // a short subset for the flags program
+  task automatic flag_idle_short();
+    flag_idle_begin();
+    flag_idle_pair(32, 40);
+    flag_idle_pair(3, 200);
+    flag_idle_restart(8, 1'b1, 60);
+    flag_idle_behind('{16});
+    flag_idle_end();
+  endtask
+
 
   task automatic run_program(string name);
     case (name)
@@ -2231,6 +2485,7 @@
       "backlog_skip": run_backlog_skip();
       "idle_restart": run_idle_restart();
       "pending_sums": run_pending_sums();
+      "flag_idle": run_flag_idle();
       default: fail({"unknown test ", name});
     endcase
   endtask
