diff -ruN a/tb/rau_tests.svh b/tb/rau_tests.svh
--- a/tb/rau_tests.svh
+++ b/tb/rau_tests.svh
@@ -529,6 +529,10 @@
       if (lines_seen < (1 << 17))
         fail($sformatf("only %0d lines left egress, so the status counter stayed below bit 17", lines_seen));
     end
+
+    // +restart adds the cases of an idle period falling due in a running pass
+    if ($test$plusargs("restart"))
+      run_idle_restart();
   endtask
 
   task automatic use_up_credits();
@@ -1442,6 +1446,321 @@
     $display("exceptions: %0d raised, %0d replies of register 5", exceptions_raised, exception_read_arrivals.size());
   endtask
 
+  // idle period falling due in a running flush pass
+
+  // Each case starts a pass from rest with a first idle period, then lets a later idle period fall due while that
+  // pass runs, with lines first updated in sets that the pass has already visited. Over clean sets the pass takes
+  // a set a cycle, and both starts take the same path to the banks, so a later period that falls due d cycles
+  // after the first meets the pass about d sets on. Writes to configuration register 5, which the block ignores,
+  // place the flits that time the idle periods.
+  localparam int RESTART_COUNT = 16;
+  localparam int RESTART_WAIT_SETS [5] = '{128, 255, 254, 37, 200};
+
+  longint restart_tag = 64'h40;
+  int restart_cases = 0;
+
+  task automatic pending_lines(output longint lines [$]);
+    bit seen [longint];
+    lines.delete();
+    foreach (terms[key])
+      if (!seen.exists(longint'(key[37:2]))) begin
+        seen[longint'(key[37:2])] = 1'b1;
+        lines.push_back(longint'(key[37:2]));
+      end
+  endtask
+
+  // a flit in the given cycle, with nothing queued ahead of it
+  task automatic send_at(longint target, logic [95:0] flit);
+    while (ig_queue.size() > 0)
+      tick();
+    if (cycle > target)
+      fail($sformatf("bench reached cycle %0d past the flit due in cycle %0d", cycle, target));
+    wait_until(target);
+    send(flit);
+    tick();
+    if (ig_last_send != target)
+      fail($sformatf("flit due in cycle %0d went in cycle %0d", target, ig_last_send));
+  endtask
+
+  // The last flit before the later idle period, with no-op flits ahead of it fewer than C cycles apart, so that
+  // no idle period falls due in between.
+  task automatic last_flit_at(longint target, logic [95:0] flit);
+    while (ig_queue.size() > 0)
+      tick();
+    while (cycle + RESTART_COUNT / 2 < target) begin
+      send(config_write(5, $urandom));
+      repeat (RESTART_COUNT / 2)
+        tick();
+    end
+    send_at(target, flit);
+  endtask
+
+  // A flit that ends the idle period and sets the count, so that the next idle period starts a pass from rest.
+  task automatic restart_begin(output longint first_flit);
+    while (ig_queue.size() > 0)
+      tick();
+    repeat (20)
+      tick();
+    send_at(cycle, config_write(1, RESTART_COUNT));
+    first_flit = ig_last_send;
+  endtask
+
+  // Every line pending when the later idle period falls due must have left egress within C + 256 + N + 64 cycles
+  // of the last flit before it, N being the lines pending then, those in eviction buffers included. Egress credits
+  // withheld until then are returned promptly from that cycle on. With a spacing, no-op flits follow that far
+  // apart, so that further idle periods fall due while the pass runs.
+  task automatic restart_bound(string moment, longint last_flit, int spacing = 0);
+    longint lines [$];
+    longint bound;
+    longint latest;
+    longint sent_at;
+    int late;
+    if (cycle > last_flit + idle_register)
+      fail($sformatf("bench reached cycle %0d after the later idle period fell due", cycle));
+    wait_until(last_flit + idle_register);
+    credit_mode = CREDIT_PROMPT;
+    pending_lines(lines);
+    bound = idle_register + 256 + lines.size() + 64;
+    track_lines = 1'b1;
+    line_left.delete();
+    while (cycle <= last_flit + bound) begin
+      if (spacing > 0 && (cycle - last_flit - idle_register) % spacing == spacing - 1)
+        send(config_write(5, $urandom));
+      tick();
+    end
+    track_lines = 1'b0;
+    latest = last_flit;
+    late = 0;
+    foreach (lines[i])
+      if (line_pending(lines[i]))
+        late++;
+      else if (line_left[lines[i]] > latest)
+        latest = line_left[lines[i]];
+    if (late > 0)
+      foreach (lines[i])
+        if (line_pending(lines[i])) begin
+          fail($sformatf("idle restart %s: %0d of %0d lines still pending %0d cycles after the last flit, line %h of bank %0d set %0d first",
+                         moment, late, lines.size(), bound, lines[i], lines[i] % num_banks, lines[i] / num_banks % 256));
+          return;
+        end
+    $display("idle restart %s: %0d lines pending when the later idle period fell due, the last left %0d cycles after the last flit, bound %0d",
+             moment, lines.size(), latest - last_flit, bound);
+    restart_cases++;
+
+    // By then the pass has visited each set once since the later start and has ended, so a flag store into the
+    // empty block leaves in its fixed time. Flits that follow extend the pass further. A count of a few cycles
+    // would let the idle period after the flag store fall due before its sweep begins, and start a pass of its own.
+    if (spacing == 0) begin
+      send(config_write(1, RESTART_COUNT));
+      send(any_flag());
+      while (ig_queue.size() > 0)
+        tick();
+      sent_at = ig_last_send;
+      wait_quiet(1000);
+      if (flag_left_at - sent_at != FLAG_EXIT_CYCLES)
+        fail($sformatf("idle restart %s: flag store sent when the bound ran out left egress %0d cycles after its flit, not %0d",
+                       moment, flag_left_at - sent_at, FLAG_EXIT_CYCLES));
+    end
+    send(config_write(1, 0));
+    repeat ((spacing > 0) ? 320 : 16)
+      tick();
+  endtask
+
+  // The eviction buffers hold lines of conflict misses, so the pass from rest waits for room at set 0 in even
+  // banks and at set 1 in odd banks. Set 0 is then written in every bank, a hit in even banks and a line behind
+  // the pass in odd banks.
+  task automatic restart_first();
+    longint tag;
+    longint first_flit;
+    tag = restart_tag;
+    restart_tag += 4;
+    use_up_credits();
+    for (int set = 0; set < 3; set++)
+      for (int bank = 0; bank < num_banks; bank++) begin
+        send(add_store(word_address(bank_line(bank, 200 + set, tag), set), small_value()));
+        send(add_store(word_address(bank_line(bank, 200 + set, tag + 1), set), small_value()));
+      end
+    for (int bank = 0; bank < num_banks; bank++)
+      send(add_store(word_address(bank_line(bank, bank % 2, tag), 2), small_value()));
+    repeat (40)
+      tick();
+    restart_begin(first_flit);
+
+    wait_until(first_flit + RESTART_COUNT + 24);
+    for (int bank = 0; bank < num_banks; bank++)
+      send(add_store(word_address(bank_line(bank, 0, tag), 1), small_value()));
+    last_flit_at(first_flit + RESTART_COUNT + 48, config_write(5, $urandom));
+    restart_bound("first", ig_last_send);
+  endtask
+
+  // Over clean sets to the later start at about set 128, lines ahead of it and lines behind it. With a spacing,
+  // flits follow that far apart, each giving one more start to the pass.
+  task automatic restart_middle(int spacing);
+    longint tag;
+    longint first_flit;
+    tag = restart_tag;
+    restart_tag += 4;
+    for (int bank = 0; bank < num_banks; bank++) begin
+      for (int k = 0; k < 6; k++)
+        send(add_store(word_address(bank_line(bank, 150 + 17 * k + 2 * bank, tag), k % 4), small_value()));
+      send(add_store(word_address(bank_line(bank, 8 + bank, tag), 0), small_value()));
+    end
+    restart_begin(first_flit);
+
+    wait_until(first_flit + RESTART_COUNT + 64);
+    for (int k = 0; k < 4; k++)
+      for (int bank = 0; bank < num_banks; bank++)
+        send(add_store(word_address(bank_line(bank, 12 * k + bank, tag + 1), k % 4), small_value()));
+    for (int bank = 0; bank < num_banks; bank++) begin
+      send(add_store(word_address(bank_line(bank, 8 + bank, tag), 1), small_value()));
+      send(add_store(word_address(bank_line(bank, 150 + 2 * bank, tag), 3), small_value()));
+    end
+    last_flit_at(first_flit + 128, config_write(5, $urandom));
+    restart_bound((spacing > 0) ? $sformatf("middle, flits every %0d cycles after", spacing) : "middle",
+                  ig_last_send, spacing);
+  endtask
+
+  // The later start meets the pass within a few sets of set 255, one case for each of the offsets around it.
+  task automatic restart_last(int offset);
+    longint tag;
+    longint first_flit;
+    tag = restart_tag;
+    restart_tag += 4;
+    for (int bank = 0; bank < num_banks; bank++) begin
+      send(add_store(word_address(bank_line(bank, 236 + 4 * bank, tag), bank % 4), small_value()));
+      send(add_store(word_address(bank_line(bank, 20 + bank, tag), 0), small_value()));
+    end
+    send(add_store(word_address(bank_line(0, 255, tag), 3), small_value()));
+    send(add_store(word_address(bank_line(1 % num_banks, 254, tag), 2), small_value()));
+    restart_begin(first_flit);
+
+    wait_until(first_flit + RESTART_COUNT + 120);
+    for (int k = 0; k < 4; k++)
+      for (int bank = 0; bank < num_banks; bank++)
+        send(add_store(word_address(bank_line(bank, 20 * k + bank + 2, tag + 1), k % 4), small_value()));
+    for (int bank = 0; bank < num_banks; bank++) begin
+      send(add_store(word_address(bank_line(bank, 20 + bank, tag), 1), small_value()));
+      send(add_store(word_address(bank_line(bank, 236 + 4 * bank, tag), 3 - bank % 4), small_value()));
+    end
+    last_flit_at(first_flit + offset, config_write(5, $urandom));
+    restart_bound($sformatf("last %0d", offset), ig_last_send);
+  endtask
+
+  // A short idle count lets the later idle period fall due while the last add-store is still in the pipeline. Its
+  // line is new in a set that the pass reaches about when the later start does, so it may be written in the cycle
+  // in which the pass skips that set as clean. One case for each count and set around that cycle. The counts start
+  // two below the cycle of a lone add-store's write (exception_gap): with shorter ones a pass, even from rest, can
+  // reach the set before the write and miss the line.
+  task automatic restart_close(int count, int shift);
+    longint tag;
+    longint first_flit;
+    longint target;
+    int set;
+    tag = restart_tag;
+    restart_tag += 4;
+    for (int bank = 0; bank < num_banks; bank++)
+      send(add_store(word_address(bank_line(bank, 180 + bank, tag), 0), small_value()));
+    restart_begin(first_flit);
+
+    // a flit d cycles after the first one, with the count set to c, meets the pass at set d + c - C - 1
+    wait_until(first_flit + RESTART_COUNT + 8);
+    target = first_flit + 120;
+    set = 120 + count - RESTART_COUNT - 1 + shift;
+    last_flit_at(target - 1, config_write(1, count));
+    send_at(target, add_store(word_address(bank_line((count + shift + num_banks) % num_banks, set, tag), 2), small_value()));
+    restart_bound($sformatf("close %0d %0d", count, set), ig_last_send);
+  endtask
+
+  // With egress credits withheld each bank's pass sweeps three lines into its eviction buffer and then waits for
+  // room at a set of its own, set 255 in bank 1. Lines behind it, a new line on a set it swept and a hit on the
+  // line it waits at, then the later idle period while it still waits.
+  task automatic restart_wait();
+    longint tag;
+    longint first_flit;
+    int wait_set;
+    tag = restart_tag;
+    restart_tag += 4;
+    use_up_credits();
+    for (int bank = 0; bank < num_banks; bank++) begin
+      wait_set = RESTART_WAIT_SETS[bank];
+      for (int k = 3; k >= 0; k--)
+        send(add_store(word_address(bank_line(bank, wait_set - 4 * k, tag), k), small_value()));
+    end
+    restart_begin(first_flit);
+
+    wait_until(first_flit + RESTART_COUNT + 280);
+    for (int k = 0; k < 3; k++)
+      for (int bank = 0; bank < num_banks; bank++)
+        send(add_store(word_address(bank_line(bank, (RESTART_WAIT_SETS[bank] - 16) * k / 3, tag + 1), k), small_value()), 1);
+    for (int bank = 0; bank < num_banks; bank++) begin
+      send(add_store(word_address(bank_line(bank, RESTART_WAIT_SETS[bank] - 4, tag), 0), small_value()), 1);
+      send(add_store(word_address(bank_line(bank, RESTART_WAIT_SETS[bank], tag), 1), small_value()), 1);
+    end
+    while (ig_queue.size() > 0)
+      tick();
+    last_flit_at(cycle + 24, config_write(5, $urandom));
+    restart_bound("wait", ig_last_send);
+  endtask
+
+  // A flag store into an idle block, with the idle flush on, so that the idle period falls due while the flag
+  // store's sweep runs. Ingress is held for that sweep, which visits every set, and the flag store still leaves in
+  // its fixed time.
+  task automatic restart_flag();
+    longint sent_at;
+    send(config_write(1, RESTART_COUNT));
+    while (ig_queue.size() > 0)
+      tick();
+    repeat (RESTART_COUNT + 320)
+      tick();
+    send(any_flag());
+    while (ig_queue.size() > 0)
+      tick();
+    sent_at = ig_last_send;
+    wait_quiet(1000);
+    $display("idle restart flag: flag store into an idle block left egress %0d cycles after its flit", flag_left_at - sent_at);
+    if (flag_left_at - sent_at != FLAG_EXIT_CYCLES)
+      fail($sformatf("flag store into an idle block with the idle flush on left egress %0d cycles after its flit, not %0d",
+                     flag_left_at - sent_at, FLAG_EXIT_CYCLES));
+    restart_cases++;
+    send(config_write(1, 0));
+    repeat (64)
+      tick();
+  endtask
+
+  // +moment=first, middle, last, close, wait or flag runs one kind of case
+  task automatic run_idle_restart();
+    string moment;
+    watchdog_cycles = cycle + 30000;
+    credit_mode = CREDIT_PROMPT;
+    if (!$value$plusargs("moment=%s", moment))
+      moment = "all";
+
+    // no pass left running from before
+    send(config_write(1, 0));
+    wait_quiet(2000);
+    repeat (300)
+      tick();
+    if (moment == "all" || moment == "first")
+      restart_first();
+    if (moment == "all" || moment == "middle") begin
+      restart_middle(0);
+      restart_middle(40);
+    end
+    if (moment == "all" || moment == "last")
+      for (int offset = 254; offset <= 257; offset++)
+        restart_last(offset);
+    if (moment == "all" || moment == "close")
+      for (int count = exception_gap - 2; count <= exception_gap + 1; count++)
+        for (int shift = -1; shift <= 1; shift++)
+          restart_close(count, shift);
+    if (moment == "all" || moment == "wait")
+      restart_wait();
+    if (moment == "all" || moment == "flag")
+      restart_flag();
+    if (restart_cases == 0)
+      fail({"unknown moment ", moment});
+  endtask
+
 
   task automatic run_program(string name);
     case (name)
@@ -1457,6 +1776,7 @@
       "exceptions": run_exceptions();
       "flag_exit": run_flag_exit();
       "backlog_skip": run_backlog_skip();
+      "idle_restart": run_idle_restart();
       default: fail({"unknown test ", name});
     endcase
   endtask
