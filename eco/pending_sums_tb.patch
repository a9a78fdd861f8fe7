diff -ruN a/tb/rau_tests.svh b/tb/rau_tests.svh
--- a/tb/rau_tests.svh
+++ b/tb/rau_tests.svh
@@ -300,6 +300,10 @@
       backlog_skip((seed + turn) % num_banks);
     for (int bank = 0; bank < num_banks; bank++)
       skip_rate(bank);
+
+    // +rewrite adds the window written again within its period
+    if ($test$plusargs("rewrite"))
+      pending_sums("rewrite");
   endtask
 
   function automatic bit line_pending(longint line);
@@ -314,7 +318,9 @@
       tick();
   endtask
 
+  // a write from a window of 0 starts a full epoch period, where a write of the same window keeps the running one
   task automatic write_window(int unsigned value, output longint written);
+    send(config_write(0, 0));
     send(config_write(0, value));
     while (ig_queue.size() > 0)
       tick();
@@ -533,6 +539,10 @@
     // +restart adds the cases of an idle period falling due in a running pass
     if ($test$plusargs("restart"))
       run_idle_restart();
+
+    // +quiet adds the cases of sums left pending by an idle period that fell due too early
+    if ($test$plusargs("quiet"))
+      pending_sums("quiet");
   endtask
 
   task automatic use_up_credits();
@@ -1761,6 +1771,299 @@
       fail({"unknown moment ", moment});
   endtask
 
+  // sums left pending
+
+  // a line still pending at its bound is watched until this many cycles after the last flit
+  localparam int PENDING_WATCH = 6000;
+  localparam int PENDING_REWRITE_SPACING = 1024;
+
+  longint pending_tag = 64'h300;
+  int pending_runs = 0;
+  int pending_late = 0;
+
+  // clean block, aging and idle flush off, no pass running
+  task automatic pending_rest();
+    watchdog_cycles = cycle + PENDING_WATCH + 8000;
+    credit_mode = CREDIT_PROMPT;
+    ig_rate = 100;
+    send(config_write(1, 0));
+    send(config_write(0, 0));
+    flush_and_wait();
+    repeat (32)
+      tick();
+    track_lines = 1'b1;
+    line_left.delete();
+    pending_tag += 4;
+  endtask
+
+  // flits on ingress in consecutive cycles
+  task automatic send_together(logic [95:0] flits [$], output longint first, output longint last);
+    longint sent_before;
+    while (ig_queue.size() > 0)
+      tick();
+    sent_before = ingress_sent_total;
+    foreach (flits[i])
+      send(flits[i]);
+    first = -1;
+    while (ig_queue.size() > 0) begin
+      tick();
+      if (first < 0 && ingress_sent_total > sent_before)
+        first = ig_last_send;
+    end
+    last = ig_last_send;
+    if (last - first != flits.size() - 1)
+      fail($sformatf("bench placed %0d flits over cycles %0d to %0d", flits.size(), first, last));
+  endtask
+
+  function automatic string line_place(longint line);
+    return $sformatf("%0h (bank %0d set %0d)", line, line % num_banks, line / num_banks % 256);
+  endfunction
+
+  task automatic lines_waiting(longint lines [$], output int waiting);
+    waiting = 0;
+    foreach (lines[i])
+      waiting += int'(line_pending(lines[i]));
+  endtask
+
+  // the reference is the latest of the last flit, the departure of a flag store among the flits and the first
+  // egress credit after a hold, and the first quiet cycle is taken to come at most 128 cycles after it
+  task automatic quiet_bound(string name, longint reference, longint last_flit, int expected);
+    longint lines [$];
+    longint limit;
+    longint give_up;
+    longint latest;
+    string late_lines;
+    int waiting;
+    int late;
+    if (cycle > reference + 2)
+      fail($sformatf("%s: bench reached cycle %0d, past the reference cycle %0d", name, cycle, reference));
+    wait_until(reference);
+    pending_lines(lines);
+    if (lines.size() != expected)
+      fail($sformatf("%s: %0d lines pending at the reference cycle, the case makes %0d", name, lines.size(), expected));
+    limit = reference + 128 + idle_register + 256 + lines.size() + 64;
+    give_up = (last_flit + PENDING_WATCH > limit) ? last_flit + PENDING_WATCH : limit;
+    watchdog_cycles = give_up + 2000;
+    lines_waiting(lines, waiting);
+    while (waiting > 0 && cycle <= give_up) begin
+      tick();
+      lines_waiting(lines, waiting);
+    end
+
+    latest = reference;
+    late = 0;
+    late_lines = "";
+    foreach (lines[i])
+      if (line_pending(lines[i]) || line_left[lines[i]] > limit) begin
+        late++;
+        if (late <= 4)
+          late_lines = {late_lines, " ", line_place(lines[i]),
+                        line_pending(lines[i]) ? "" : $sformatf(" left in cycle %0d", line_left[lines[i]])};
+      end else if (line_left[lines[i]] > latest) begin
+        latest = line_left[lines[i]];
+      end
+    pending_runs++;
+    if (late > 0) begin
+      pending_late++;
+      $display("pending sums %s: %0d of %0d lines still pending past the bound, %0d cycles after the last flit in cycle %0d, bound cycle %0d = reference %0d + %0d:%s",
+               name, late, lines.size(), cycle - last_flit, last_flit, limit, reference, limit - reference, late_lines);
+    end else begin
+      $display("pending sums %s: %0d lines pending at reference cycle %0d (last flit %0d), the last left egress in cycle %0d, %0d cycles after it, bound %0d",
+               name, lines.size(), reference, last_flit, latest, latest - reference, limit - reference);
+    end
+  endtask
+
+  // writes of the same window every 1,024 cycles keep the running epoch period, so every line ages out within
+  // 2W + 16,384 + 64 cycles of its first update and not before W
+  task automatic pending_rewrite();
+    longint lines [$];
+    longint first [longint];
+    bit slots [longint];
+    longint line;
+    longint written;
+    longint next_write;
+    longint limit;
+    longint give_up;
+    longint latest;
+    longint worst;
+    string late_lines;
+    int waiting;
+    int late;
+    pending_rest();
+    send(config_write(0, 2048));
+    while (ig_queue.size() > 0)
+      tick();
+    written = ig_last_send;
+
+    // one line a set, so that no conflict miss moves a line before its age
+    while (slots.size() < 20) begin
+      line = (longint'($urandom_range(15)) << 32) | longint'($urandom);
+      if (slots.exists(line % num_banks * 256 + line / num_banks % 256))
+        continue;
+      slots[line % num_banks * 256 + line / num_banks % 256] = 1'b1;
+      send(add_store(word_address(line, $urandom_range(3)), small_value()), (slots.size() == 1) ? 9 : 0);
+    end
+    while (ig_queue.size() > 0)
+      tick();
+
+    pending_lines(lines);
+    if (lines.size() != 20)
+      fail($sformatf("rewrite: %0d lines pending after 20 add-stores to lines of their own sets", lines.size()));
+    give_up = 0;
+    foreach (lines[i]) begin
+      first[lines[i]] = cycle;
+      for (int word = 0; word < 4; word++)
+        if (terms.exists({lines[i][35:0], 2'(word)}) && terms[{lines[i][35:0], 2'(word)}][0].arrival < first[lines[i]])
+          first[lines[i]] = terms[{lines[i][35:0], 2'(word)}][0].arrival;
+      if (first[lines[i]] + 2 * window_register + LONGEST_SWEEP_PASS + 64 > give_up)
+        give_up = first[lines[i]] + 2 * window_register + LONGEST_SWEEP_PASS + 64;
+    end
+    watchdog_cycles = give_up + 2000;
+    min_line_age = window_register;
+    next_write = written + PENDING_REWRITE_SPACING;
+    lines_waiting(lines, waiting);
+    while (waiting > 0 && cycle <= give_up) begin
+      if (cycle == next_write) begin
+        send(config_write(0, 2048));
+        next_write += PENDING_REWRITE_SPACING;
+      end
+      tick();
+      lines_waiting(lines, waiting);
+    end
+    min_line_age = 0;
+
+    late = 0;
+    worst = 0;
+    latest = 0;
+    late_lines = "";
+    foreach (lines[i]) begin
+      limit = first[lines[i]] + 2 * window_register + LONGEST_SWEEP_PASS + 64;
+      if (line_pending(lines[i]) || line_left[lines[i]] > limit) begin
+        late++;
+        if (late <= 4)
+          late_lines = {late_lines, " ", line_place(lines[i]), $sformatf(" first updated in cycle %0d", first[lines[i]])};
+      end else if (line_left[lines[i]] - first[lines[i]] > worst) begin
+        worst = line_left[lines[i]] - first[lines[i]];
+        latest = line_left[lines[i]];
+      end
+    end
+    pending_runs++;
+    if (late > 0) begin
+      pending_late++;
+      $display("pending sums rewrite, window %0d: %0d of %0d lines still pending past the bound of %0d cycles after the first update, in cycle %0d:%s",
+               window_register, late, lines.size(), 2 * window_register + LONGEST_SWEEP_PASS + 64, cycle, late_lines);
+    end else begin
+      $display("pending sums rewrite, window %0d: %0d lines, the latest left egress in cycle %0d, %0d cycles after its first update, bound %0d",
+               window_register, lines.size(), latest, worst, 2 * window_register + LONGEST_SWEEP_PASS + 64);
+    end
+    send(config_write(0, 0));
+  endtask
+
+  // a flag store, then three add-stores held behind it to sets 0, 2 and 4
+  task automatic pending_flag();
+    int counts [$];
+    logic [95:0] flits [$];
+    longint first;
+    longint last;
+    counts = '{61, 259, 260, 261, 262, 263};
+    foreach (counts[i]) begin
+      pending_rest();
+      flits = {config_write(1, counts[i]), any_flag()};
+      for (int k = 0; k < 3; k++)
+        flits.push_back(add_store(word_address(bank_line(k % num_banks, 2 * k, pending_tag), k), small_value()));
+      send_together(flits, first, last);
+      while (flag_expect.size() > 0)
+        tick();
+      if (flag_left_at - (first + 1) != FLAG_EXIT_CYCLES)
+        fail($sformatf("flag, count %0d: flag store into a clean block left egress %0d cycles after its flit, not %0d",
+                       counts[i], flag_left_at - (first + 1), FLAG_EXIT_CYCLES));
+      quiet_bound($sformatf("flag, count %0d", counts[i]), (flag_left_at > last) ? flag_left_at : last, last, 3);
+    end
+  endtask
+
+  // line B of bank 0 waits in the bank queue behind eight updates of one word of line A
+  task automatic pending_queue();
+    logic [95:0] flits [$];
+    longint first;
+    longint last;
+    for (int count = 1; count <= 16; count++) begin
+      pending_rest();
+      flits = {config_write(1, count)};
+      for (int k = 0; k < 8; k++)
+        flits.push_back(add_store(word_address(bank_line(0, 200, pending_tag), 0), small_value()));
+      flits.push_back(add_store(word_address(bank_line(0, 1, pending_tag), 2), small_value()));
+      send_together(flits, first, last);
+      quiet_bound($sformatf("queue, count %0d", count), last, last, 2);
+    end
+  endtask
+
+  // egress credits are held back until the block holds none, then eight conflict misses on dirty lines of sets
+  // 100 to 111 fill the eviction buffer and the bank queue, with add-stores to sets 0 to 3 behind them
+  task automatic pending_credits();
+    int counts [$];
+    int delays [$];
+    int bank;
+    longint last;
+    counts = '{37, 37, 64, 95, 95};
+    delays = '{100, 200, 150, 100, 200};
+    foreach (counts[i]) begin
+      bank = i % num_banks;
+      pending_rest();
+      for (int set = 100; set < 112; set++)
+        send(add_store(word_address(bank_line(bank, set, pending_tag), set % 4), small_value()));
+      wait_quiet(200);
+      repeat (20)
+        tick();
+      use_up_credits();
+
+      send(config_write(1, counts[i]));
+      for (int set = 100; set < 108; set++)
+        send(add_store(word_address(bank_line(bank, set, pending_tag + 1), (set + 1) % 4), small_value()));
+      for (int set = 0; set < 4; set++)
+        send(add_store(word_address(bank_line(bank, set, pending_tag), set), small_value()));
+      while (ig_queue.size() > 0)
+        tick();
+      last = ig_last_send;
+
+      // credits from some cycles after the idle period would have fallen due
+      wait_until(last + counts[i] + delays[i]);
+      credit_mode = CREDIT_PROMPT;
+      quiet_bound($sformatf("credits, bank %0d, count %0d, credits %0d cycles after it", bank, counts[i], delays[i]),
+                  cycle, last, 24);
+    end
+  endtask
+
+  task automatic pending_sums(string name);
+    pending_runs = 0;
+    pending_late = 0;
+    if (name == "all" || name == "rewrite")
+      pending_rewrite();
+    if (name == "all" || name == "quiet" || name == "flag")
+      pending_flag();
+    if (name == "all" || name == "quiet" || name == "queue")
+      pending_queue();
+    if (name == "all" || name == "quiet" || name == "credits")
+      pending_credits();
+    if (pending_runs == 0)
+      fail({"unknown case ", name});
+    track_lines = 1'b0;
+    line_left.delete();
+    if (pending_late > 0)
+      fail($sformatf("pending sums %s: %0d of %0d runs left lines still pending past the bound", name, pending_late,
+                     pending_runs));
+    $display("pending sums %s: %0d runs within the bound", name, pending_runs);
+    send(config_write(1, 0));
+    send(config_write(0, 0));
+  endtask
+
+  // +case=rewrite, flag, queue or credits runs one case, +case=quiet the three of the idle flush
+  task automatic run_pending_sums();
+    string name;
+    if (!$value$plusargs("case=%s", name))
+      name = "all";
+    pending_sums(name);
+  endtask
+
 
   task automatic run_program(string name);
     case (name)
@@ -1777,6 +2080,7 @@
       "flag_exit": run_flag_exit();
       "backlog_skip": run_backlog_skip();
       "idle_restart": run_idle_restart();
+      "pending_sums": run_pending_sums();
       default: fail({"unknown test ", name});
     endcase
   endtask
