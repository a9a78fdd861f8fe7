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
@@ -1761,6 +1771,449 @@
       fail({"unknown moment ", moment});
   endtask
 
+  // sums left pending
+
+  // a line still pending at its bound is watched until this many cycles after the last flit
+  localparam int PENDING_WATCH = 6000;
+  localparam int PENDING_REWRITE_SPACING = 1024;
+  localparam int PENDING_SHORTEN_DELAY = 1000;
+  localparam int PENDING_WRITE_RUN = 18000;
+  localparam int PENDING_STOP_WATCH = 40000;
+
+  longint pending_tag = 64'h300;
+  int pending_runs = 0;
+  int pending_late = 0;
+  int pending_early = 0;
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
+  // The reference is the latest of the last flit, the departure of a flag store among the flits and the first
+  // egress credit after a hold, and the first quiet cycle is taken to come at most 128 cycles after it. No cycle up
+  // to the reference is quiet, so a line that only the idle flush moves (all but those in moved) must not leave
+  // egress before the count has run after it.
+  task automatic quiet_bound(string name, longint reference, longint last_flit, int expected, longint moved [$] = {});
+    longint lines [$];
+    longint limit;
+    longint give_up;
+    longint latest;
+    string late_lines;
+    string early_lines;
+    int waiting;
+    int late;
+    int early;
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
+
+    early = 0;
+    early_lines = "";
+    foreach (lines[i])
+      if (!line_pending(lines[i]) && line_left[lines[i]] <= reference + idle_register && !(lines[i] inside {moved})) begin
+        early++;
+        if (early <= 4)
+          early_lines = {early_lines, " ", line_place(lines[i]), $sformatf(" left in cycle %0d", line_left[lines[i]])};
+      end
+    pending_runs++;
+    if (early > 0) begin
+      pending_early++;
+      $display("pending sums %s: %0d of %0d lines left egress by cycle %0d, before an idle flush count of %0d could run after the reference %0d:%s",
+               name, early, lines.size(), reference + idle_register, idle_register, reference, early_lines);
+    end
+    if (late > 0) begin
+      pending_late++;
+      $display("pending sums %s: %0d of %0d lines still pending past the bound, %0d cycles after the last flit in cycle %0d, bound cycle %0d = reference %0d + %0d:%s",
+               name, late, lines.size(), cycle - last_flit, last_flit, limit, reference, limit - reference, late_lines);
+    end else if (early == 0) begin
+      $display("pending sums %s: %0d lines pending at reference cycle %0d (last flit %0d), the last left egress in cycle %0d, %0d cycles after it, bound %0d",
+               name, lines.size(), reference, last_flit, latest, latest - reference, limit - reference);
+    end
+  endtask
+
+  // twenty lines, one a set, so that no conflict miss moves a line before its age
+  task automatic spread_lines(output longint lines [$]);
+    bit slots [longint];
+    longint line;
+    while (slots.size() < 20) begin
+      line = (longint'($urandom_range(15)) << 32) | longint'($urandom);
+      if (slots.exists(line % num_banks * 256 + line / num_banks % 256))
+        continue;
+      slots[line % num_banks * 256 + line / num_banks % 256] = 1'b1;
+      send(add_store(word_address(line, $urandom_range(3)), small_value()), (slots.size() == 1) ? 9 : 0);
+    end
+    while (ig_queue.size() > 0)
+      tick();
+    pending_lines(lines);
+    if (lines.size() != 20)
+      fail($sformatf("rewrite: %0d lines pending after 20 add-stores to lines of their own sets", lines.size()));
+  endtask
+
+  // Every line leaves egress within 2W + 16,384 + 64 cycles of its start and not before W after its first update.
+  // With a spacing, the same window is written again every spacing cycles from next_write on.
+  task automatic aging_bound(string name, longint lines [$], longint start [longint], int spacing = 0,
+                             longint next_write = 0);
+    longint limit;
+    longint give_up;
+    longint latest;
+    longint worst;
+    string late_lines;
+    int waiting;
+    int late;
+    give_up = 0;
+    foreach (lines[i])
+      if (start[lines[i]] + 2 * window_register + LONGEST_SWEEP_PASS + 64 > give_up)
+        give_up = start[lines[i]] + 2 * window_register + LONGEST_SWEEP_PASS + 64;
+    watchdog_cycles = give_up + 2000;
+    min_line_age = window_register;
+    lines_waiting(lines, waiting);
+    while (waiting > 0 && cycle <= give_up) begin
+      if (spacing > 0 && cycle == next_write) begin
+        send(config_write(0, window_register));
+        next_write += spacing;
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
+      limit = start[lines[i]] + 2 * window_register + LONGEST_SWEEP_PASS + 64;
+      if (line_pending(lines[i]) || line_left[lines[i]] > limit) begin
+        late++;
+        if (late <= 4)
+          late_lines = {late_lines, " ", line_place(lines[i]), $sformatf(" from cycle %0d", start[lines[i]])};
+      end else if (line_left[lines[i]] - start[lines[i]] > worst) begin
+        worst = line_left[lines[i]] - start[lines[i]];
+        latest = line_left[lines[i]];
+      end
+    end
+    pending_runs++;
+    if (late > 0) begin
+      pending_late++;
+      $display("pending sums %s: %0d of %0d lines still pending past the bound of %0d cycles, in cycle %0d:%s",
+               name, late, lines.size(), 2 * window_register + LONGEST_SWEEP_PASS + 64, cycle, late_lines);
+    end else begin
+      $display("pending sums %s: %0d lines, the latest left egress in cycle %0d, %0d cycles after its start, bound %0d",
+               name, lines.size(), latest, worst, 2 * window_register + LONGEST_SWEEP_PASS + 64);
+    end
+    send(config_write(0, 0));
+  endtask
+
+  // writes of the same window every 1,024 cycles keep the running epoch period, so every line ages out within
+  // 2W + 16,384 + 64 cycles of its first update
+  task automatic rewrite_spaced();
+    longint lines [$];
+    longint first [longint];
+    longint written;
+    pending_rest();
+    send(config_write(0, 2048));
+    while (ig_queue.size() > 0)
+      tick();
+    written = ig_last_send;
+    spread_lines(lines);
+    foreach (lines[i]) begin
+      first[lines[i]] = cycle;
+      for (int word = 0; word < 4; word++)
+        if (terms.exists({lines[i][35:0], 2'(word)}) && terms[{lines[i][35:0], 2'(word)}][0].arrival < first[lines[i]])
+          first[lines[i]] = terms[{lines[i][35:0], 2'(word)}][0].arrival;
+    end
+    aging_bound($sformatf("rewrite, window %0d written every %0d cycles", window_register, PENDING_REWRITE_SPACING),
+                lines, first, PENDING_REWRITE_SPACING, written + PENDING_REWRITE_SPACING);
+  endtask
+
+  // a shorter window written while lines are pending in a long period shortens the period, so they leave within
+  // 2W + 16,384 + 64 cycles of the write
+  task automatic rewrite_shorten();
+    longint lines [$];
+    longint start [longint];
+    pending_rest();
+    send(config_write(0, 65536));
+    while (ig_queue.size() > 0)
+      tick();
+    spread_lines(lines);
+    repeat (PENDING_SHORTEN_DELAY)
+      tick();
+    send(config_write(0, 2048));
+    while (ig_queue.size() > 0)
+      tick();
+    foreach (lines[i])
+      start[lines[i]] = ig_last_send;
+    aging_bound($sformatf("rewrite, window 65536 shortened to %0d after %0d cycles", window_register,
+                          PENDING_SHORTEN_DELAY), lines, start);
+  endtask
+
+  // From a window of 0, writes of one window in consecutive cycles keep the period that the first of them started,
+  // so lines pending from before it leave within 2W + 16,384 + 64 cycles of that write. The second write falls in
+  // the first cycle of the period, when what remains equals the window.
+  task automatic rewrite_consecutive();
+    logic [95:0] flits [$];
+    longint lines [$];
+    longint start [longint];
+    longint first;
+    longint last;
+    pending_rest();
+    spread_lines(lines);
+    repeat (PENDING_WRITE_RUN)
+      flits.push_back(config_write(0, 2048));
+    watchdog_cycles = cycle + PENDING_WRITE_RUN + 8000;
+    send_together(flits, first, last);
+    foreach (lines[i])
+      start[lines[i]] = first;
+    aging_bound($sformatf("rewrite, window %0d written in %0d consecutive cycles", window_register, PENDING_WRITE_RUN),
+                lines, start);
+  endtask
+
+  // A write of 0 stops the epoch. Lines one epoch old at the write are hit by add-stores a window after the next
+  // advance would have come, and again at the end of the watch, and none may leave egress while the idle flush is off.
+  task automatic rewrite_stop();
+    longint lines [$];
+    longint written;
+    longint stopped;
+    longint saved_limit;
+    string left_lines;
+    int left;
+    pending_rest();
+
+    // the lines are meant to stay pending past the window's bound, so the run's own bound is held off until a
+    // flag store has taken them
+    saved_limit = pending_limit;
+    pending_limit = 0;
+    send(config_write(0, 2048));
+    while (ig_queue.size() > 0)
+      tick();
+    written = ig_last_send;
+    spread_lines(lines);
+    wait_until(written + window_register + window_register / 2);
+    send(config_write(0, 0));
+    while (ig_queue.size() > 0)
+      tick();
+    stopped = ig_last_send;
+    watchdog_cycles = stopped + PENDING_STOP_WATCH + 4000;
+
+    // hits, the first a window after the second advance would have come
+    wait_until(written + 3 * window_register);
+    foreach (lines[i])
+      send(add_store(word_address(lines[i], $urandom_range(3)), small_value()));
+    wait_until(stopped + PENDING_STOP_WATCH);
+    foreach (lines[i])
+      send(add_store(word_address(lines[i], $urandom_range(3)), small_value()));
+    while (ig_queue.size() > 0)
+      tick();
+    repeat (256)
+      tick();
+
+    left = 0;
+    left_lines = "";
+    foreach (lines[i])
+      if (line_left.exists(lines[i])) begin
+        left++;
+        if (left <= 4)
+          left_lines = {left_lines, " ", line_place(lines[i]), $sformatf(" left in cycle %0d", line_left[lines[i]])};
+      end
+    pending_runs++;
+    if (left > 0) begin
+      pending_early++;
+      $display("pending sums rewrite, window 0 written in cycle %0d: %0d of %0d lines left egress with aging stopped:%s",
+               stopped, left, lines.size(), left_lines);
+    end else begin
+      $display("pending sums rewrite, window 0 written in cycle %0d: %0d lines one epoch old, hit twice, still pending %0d cycles after it",
+               stopped, lines.size(), cycle - stopped);
+    end
+    flush_and_wait();
+    pending_limit = saved_limit;
+  endtask
+
+  task automatic pending_rewrite();
+    rewrite_spaced();
+    rewrite_shorten();
+    rewrite_consecutive();
+    rewrite_stop();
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
+  // Line B of bank 0 waits in the bank queue behind eight updates of one word of line A. On set 0, where a pass
+  // from rest starts, B is written last of all sets that the pass visits.
+  task automatic pending_queue();
+    logic [95:0] flits [$];
+    longint first;
+    longint last;
+    for (int set = 1; set >= 0; set--)
+      for (int count = 1; count <= ((set == 1) ? 16 : 4); count++) begin
+        pending_rest();
+        flits = {config_write(1, count)};
+        for (int k = 0; k < 8; k++)
+          flits.push_back(add_store(word_address(bank_line(0, 200, pending_tag), 0), small_value()));
+        flits.push_back(add_store(word_address(bank_line(0, set, pending_tag), 2), small_value()));
+        send_together(flits, first, last);
+        quiet_bound($sformatf("queue, B on set %0d, count %0d", set, count), last, last, 2);
+      end
+  endtask
+
+  // Egress credits are held back until the block holds none, then conflict misses on dirty lines of sets 100 to
+  // 111 fill the eviction buffer and the bank queue, with add-stores to sets 0 to 3 behind them. With eight misses
+  // some add-stores still wait on ingress, with six all wait in the bank queue.
+  task automatic pending_credits();
+    int counts [$];
+    int delays [$];
+    int misses [$];
+    int bank;
+    longint last;
+    longint moved [$];
+    counts = '{37, 37, 64, 95, 95, 95, 150};
+    delays = '{100, 200, 150, 100, 200, 150, 200};
+    misses = '{8, 8, 8, 8, 8, 6, 6};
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
+      moved.delete();
+      for (int set = 100; set < 100 + misses[i]; set++) begin
+        send(add_store(word_address(bank_line(bank, set, pending_tag + 1), (set + 1) % 4), small_value()));
+        moved.push_back(bank_line(bank, set, pending_tag));
+      end
+      for (int set = 0; set < 4; set++)
+        send(add_store(word_address(bank_line(bank, set, pending_tag), set), small_value()));
+      while (ig_queue.size() > 0)
+        tick();
+      last = ig_last_send;
+
+      // credits from some cycles after the idle period would have fallen due
+      wait_until(last + counts[i] + delays[i]);
+      credit_mode = CREDIT_PROMPT;
+      quiet_bound($sformatf("credits, bank %0d, %0d misses, count %0d, credits %0d cycles after it", bank, misses[i],
+                            counts[i], delays[i]), cycle, last, 16 + misses[i], moved);
+    end
+  endtask
+
+  task automatic pending_sums(string name);
+    pending_runs = 0;
+    pending_late = 0;
+    pending_early = 0;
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
+    if (pending_late > 0 || pending_early > 0)
+      fail($sformatf("pending sums %s: %0d of %0d runs left lines still pending past the bound, %0d let lines leave before they were due",
+                     name, pending_late, pending_runs, pending_early));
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
@@ -1777,6 +2230,7 @@
       "flag_exit": run_flag_exit();
       "backlog_skip": run_backlog_skip();
       "idle_restart": run_idle_restart();
+      "pending_sums": run_pending_sums();
       default: fail({"unknown test ", name});
     endcase
   endtask
