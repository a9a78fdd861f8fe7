  // runs

  task automatic measure(pattern_t pattern, string figure, int goal);
    longint start;
    traffic(pattern, 200);
    start = adds_total;
    traffic(pattern, 1000);
    $display("FIGURE %s%s %0d", figure_prefix, figure, adds_total - start);
    if (adds_total - start < goal)
      fail($sformatf("%s is %0d, below %0d", figure, adds_total - start, goal));
  endtask

  task automatic run_workload();
    longint start;
    longint lowest;
    junk_inputs = 1'b0;
    watchdog_cycles = 20000;
    credit_mode = CREDIT_PROMPT;

    measure(PATTERN_SPREAD, "spread_adds_per_kcycle", 1000);
    ig_queue.delete();
    flush_and_wait();
    measure(PATTERN_SINGLE, "single_adds_per_kcycle", 500);
    ig_queue.delete();
    flush_and_wait();

    // two lines of one bank fill every issue cycle, which the sweeper must leave alone
    send(config_write(0, 1));
    lowest = 1000;
    for (int bank = 0; bank < num_banks; bank++) begin
      stream_bank = bank;
      traffic(PATTERN_PAIR, 200);
      start = adds_total;
      traffic(PATTERN_PAIR, 1000);
      if (adds_total - start < lowest)
        lowest = adds_total - start;
      ig_queue.delete();
    end
    $display("FIGURE %spair_adds_per_kcycle %0d", figure_prefix, lowest);
    if (lowest < 995)
      fail($sformatf("two lines of one bank with aging on took %0d add-stores in 1,000 cycles", lowest));
    send(config_write(0, 0));
    flush_and_wait();

    // mix for power
    send(config_write(0, 8192));
    send(config_write(1, 256));
    credit_mode = CREDIT_RANDOM;
    credit_rate = 90;
    traffic(PATTERN_WORKLOAD, 1500);
    send(any_flag());
    traffic(PATTERN_WORKLOAD, 1500);
  endtask

  task automatic run_mixed();
    bit heavy;
    heavy = $test$plusargs("heavy");
    watchdog_cycles = 16000;
    send(config_write(0, $urandom_range(2047, 1)));
    send(config_write(1, $urandom_range(120, 16)));
    repeat (14) begin
      random_credit_mode(heavy);
      ig_rate = ($urandom_range(2) == 0) ? 30 : 100;
      traffic(PATTERN_MIXED, $urandom_range(700, 250));
      if ($urandom_range(3) == 0) begin
        credit_mode = CREDIT_PROMPT;
        ig_queue.delete();
        repeat ($urandom_range(160, 20))
          tick();
      end
    end
    ig_rate = 100;
  endtask

  task automatic run_reset();
    watchdog_cycles = 12000;
    for (int iteration = 0; iteration < 9; iteration++) begin
      reset_prelude(iteration);
      short_reset(iteration % 3);
      wait_quiet(2000);
    end
  endtask

  // mixed traffic with the window and idle flush on, and every fourth time a flag store held by withheld credits
  task automatic reset_prelude(int iteration, int cycles = 0);
    region_line = 64'h50_0000 + iteration * 64'h1000;
    hot_line = 64'h60_0040 + iteration * 64'h1000;
    send(config_write(0, 5000 + iteration));
    send(config_write(1, 300));
    send(status_read(0));
    random_credit_mode(1'b0);
    if (cycles == 0)
      cycles = $urandom_range(400, 100);
    traffic(PATTERN_MIXED, cycles);
    if (iteration % 4 == 3) begin
      credit_mode = CREDIT_WITHHOLD;
      send(any_flag());
      repeat ($urandom_range(40, 5))
        tick();
    end
  endtask

  // Reset at the minimum length, then use each link in the first cycle that it allows.
  // Variant 0 returns one egress credit in cycle e, variant 1 returns credits only
  // during the reset, and variant 2 returns them promptly from cycle e on.
  task automatic short_reset(int variant);
    longint expect_first;
    pulse_in_reset = variant == 1;
    credit_grant = 1;
    credit_mode = (variant == 0) ? CREDIT_MANUAL : (variant == 1) ? CREDIT_WITHHOLD : CREDIT_PROMPT;
    reset_left = 3;
    repeat (3)
      tick();
    pulse_in_reset = 1'b0;
    expect_first = cycle + 3;

    // first flit as soon as the first credit arrives
    if (variant == 2) begin
      for (int i = 0; i < 24; i++)
        send(add_store(word_address(hot_line + i % 5, i % 4), small_value()));
    end else begin
      send(status_read(2));
      send(status_read(0));
      send(status_read(1));
    end
    while (first_send_after_reset < 0 && cycle < expect_first + 4)
      tick();
    if (first_send_after_reset != expect_first)
      fail($sformatf("first ingress flit after reset went in cycle e+%0d", first_send_after_reset - expect_first + 3));

    case (variant)
      0: begin
        // the single credit returned in cycle e must carry the first reply
        repeat (40)
          tick();
        if (status_expect.size() != 2)
          fail($sformatf("egress credit returned in cycle e was not counted: %0d replies due", status_expect.size()));
        credit_mode = CREDIT_PROMPT;
      end
      1: begin
        // credits returned during reset are lost, so nothing may leave yet
        repeat (40)
          tick();
        credit_mode = CREDIT_MANUAL;
        credit_grant = 1;
        repeat (20)
          tick();
        if (status_expect.size() != 2)
          fail("first status reply did not leave with one credit after reset");
        credit_mode = CREDIT_PROMPT;
      end
      default: repeat (60)
        tick();
    endcase
  endtask

  task automatic run_window();
    longint lonely_start;
    longint lonely_lines [$];
    longint pair_line;
    longint phase_start;
    longint lines_before;
    bit every_bank;
    every_bank = $test$plusargs("every_bank");
    watchdog_cycles = every_bank ? 200000 : 110000;
    credit_mode = CREDIT_PROMPT;
    send(config_write(0, 100));
    send(config_write(1, 24));
    send(status_read(0));
    send(status_read(1));
    wait_quiet(200);
    pending_limit = 2 * window_register + LONGEST_SWEEP_PASS + SWEEP_SLOT_WAIT + 128;

    // single address with idle flushes
    repeat (4) begin
      traffic(PATTERN_SINGLE, 320);
      ig_queue.delete();
      repeat ($urandom_range(40, 25))
        tick();
    end

    // same set, several tags
    repeat (4) begin
      traffic(PATTERN_SAME_SET, 320);
      ig_queue.delete();
      repeat ($urandom_range(40, 25))
        tick();
    end

    // an idle flush empties the block without a flag store
    for (int i = 0; i < 40; i++)
      send(add_store(word_address(same_set(set_line + i, i % 3), i % 4), small_value()));
    while (ig_queue.size() > 0)
      tick();
    repeat (idle_register + 1500)
      tick();
    if (terms.num() != 0)
      fail($sformatf("%0d addresses still pending %0d cycles into an idle period", terms.num(), idle_register + 1500));

    // the idle counter restarts at the next flit
    send(add_store(word_address(hot_line, 0), small_value()));
    while (ig_queue.size() > 0)
      tick();
    repeat (idle_register + 1500)
      tick();
    if (terms.num() != 0)
      fail("a second idle period did not flush the block");

    // a count above the low byte of the idle counter
    send(config_write(1, 300));
    for (int i = 0; i < 20; i++)
      send(add_store(word_address(region_line + i * 7, i % 4), small_value()));
    while (ig_queue.size() > 0)
      tick();
    repeat (300 + 1500)
      tick();
    if (terms.num() != 0)
      fail("an idle flush count of 300 did not flush the block");

    // no line ages out before a window has passed since its first term
    flush_and_wait();
    send(config_write(1, 0));
    wait_quiet(200);
    min_line_age = window_register;
    pair_line = longint'(num_banks) * 256 * 50;
    phase_start = cycle;
    while (cycle - phase_start < 3 * window_register + 200) begin
      for (int k = 0; k < 4; k++) begin
        send(add_store(word_address(pair_line, k), small_value()));
        send(add_store(word_address(pair_line, k), small_value()), 2 + k % 2);
        pair_line++;
      end
      while (ig_queue.size() > 0)
        tick();
      repeat ($urandom_range(24, 8))
        tick();
    end
    repeat (2 * window_register + 600)
      tick();
    if (terms.num() != 0)
      fail($sformatf("%0d words of forwarded pairs did not age out", terms.num()));
    min_line_age = 0;
    send(config_write(1, 24));

    // lines that only the aging sweeper of a saturated bank can take, with +every_bank for each bank in turn
    for (int turn = 0; turn < (every_bank ? num_banks : 1); turn++) begin
      stream_bank = (seed + turn) % num_banks;
      lonely_lines.delete();
      for (int i = 0; i < 2; i++)
        for (int bank = 0; bank < num_banks; bank++)
          lonely_lines.push_back(longint'(200 + 2 * turn + i) * num_banks + bank);
      foreach (lonely_lines[i])
        send(add_store(word_address(lonely_lines[i], i % 4), small_value()));
      lonely_start = cycle;
      traffic(PATTERN_ONE_BANK, int'(2 * window_register + LONGEST_SWEEP_PASS + SWEEP_SLOT_WAIT + 64));
      foreach (lonely_lines[i])
        for (int word = 0; word < 4; word++)
          if (terms.exists({lonely_lines[i][35:0], 2'(word)}))
            fail($sformatf("line %h still pending %0d cycles after its update", lonely_lines[i], cycle - lonely_start));
      ig_queue.delete();
    end

    // a window of 0 stops aging, and lines it has not reached stay pending
    wait_quiet(400);
    flush_and_wait();
    send(config_write(1, 0));
    send(config_write(0, window_register));
    lines_before = lines_seen;
    fill_lines(longint'(num_banks) * 256 * 60, num_banks * 256);
    phase_start = cycle;
    while (lines_seen == lines_before && cycle - phase_start < 2 * window_register + 600)
      tick();
    if (lines_seen == lines_before)
      fail("no line aged out of a full block");
    send(config_write(0, 0));
    lines_held_from = cycle + 100;
    repeat (1500)
      tick();
    lines_held_from = -1;
    if (terms.num() < num_banks * 128)
      fail($sformatf("only %0d lines were left pending when the window was set to 0", terms.num()));

    // sweeper visits with and without backlog
    flush_and_wait();
    aging_pass();
    for (int bank = 0; bank < num_banks; bank++)
      forced_visits(bank);
    for (int bank = 0; bank < num_banks; bank++)
      room_wait(bank);
    flush_meets_stream(5);
    flush_meets_stream(3);
  endtask

  function automatic bit line_pending(longint line);
    for (int word = 0; word < 4; word++)
      if (terms.exists({line[35:0], 2'(word)}))
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_until(longint target);
    while (cycle < target)
      tick();
  endtask

  task automatic write_window(int unsigned value, output longint written);
    send(config_write(0, value));
    while (ig_queue.size() > 0)
      tick();
    written = ig_last_send;
  endtask

  // Eight old lines in each bank and young lines on all its other sets. With no add-store
  // every cycle is free, so the sweeper visits a set a cycle and the old lines leave within one pass.
  task automatic aging_pass();
    longint written;
    longint advance;
    longint last;
    longint old_lines [$];
    longint young_lines [$];
    send(config_write(1, 0));
    flush_and_wait();
    write_window(min_window, written);
    for (int bank = 0; bank < num_banks; bank++)
      for (int set = 0; set < 256; set++)
        if (set % 32 == 7 * bank % 32) begin
          old_lines.push_back(bank_line(bank, set, 2));
          send(add_store(word_address(old_lines[$], set % 4), small_value()));
        end
    wait_until(written + window_register + 16);
    for (int set = 0; set < 256; set++)
      for (int bank = 0; bank < num_banks; bank++)
        if (set % 32 != 7 * bank % 32) begin
          young_lines.push_back(bank_line(bank, set, 2));
          send(add_store(word_address(young_lines[$], set % 4), small_value()));
        end
    track_lines = 1'b1;
    line_left.delete();
    advance = written + 2 * window_register;
    wait_until(advance + 256 + old_lines.size() + 64);
    last = 0;
    foreach (old_lines[i])
      if (line_left.exists(old_lines[i]) && line_left[old_lines[i]] > last)
        last = line_left[old_lines[i]];
    $display("aging pass: last old line left %0d cycles after the epoch advance", last - advance);
    foreach (old_lines[i])
      if (line_pending(old_lines[i]))
        fail($sformatf("old line %h of bank %0d still pending %0d cycles after the epoch advance", old_lines[i],
                       old_lines[i] % num_banks, cycle - advance));
    foreach (young_lines[i])
      if (!line_pending(young_lines[i]))
        fail($sformatf("young line %h left before its age", young_lines[i]));
    advance += window_register;
    wait_until(advance + 256 + young_lines.size() + 64);
    foreach (young_lines[i])
      if (line_pending(young_lines[i]))
        fail($sformatf("line %h still pending %0d cycles after it became old", young_lines[i], cycle - advance));
    track_lines = 1'b0;
  endtask

  // Old lines on sets 16 to 31 of one bank, which only forced visits reach while four
  // other sets of the bank take every issue cycle. Sets 0 to 15 stay clean.
  task automatic forced_visits(int bank);
    longint written;
    longint advance;
    longint first;
    longint interval;
    longint old_lines [16];
    int left;
    flush_and_wait();
    write_window(min_window, written);
    foreach (old_lines[i]) begin
      old_lines[i] = bank_line(bank, 16 + i, 1);
      send(add_store(word_address(old_lines[i], i % 4), small_value()));
    end
    advance = written + 2 * window_register;
    wait_until(advance - 150);

    track_lines = 1'b1;
    line_left.delete();
    stream_bank = bank;
    stream_set = 100;
    left = 0;
    while (left < $size(old_lines) && cycle < advance + 2000) begin
      traffic(PATTERN_ROTATE, 1);
      left = 0;
      foreach (old_lines[i])
        left += int'(line_left.exists(old_lines[i]));
    end
    ig_queue.delete();
    track_lines = 1'b0;
    if (left < $size(old_lines))
      fail($sformatf("%0d of %0d old lines of bank %0d left in %0d cycles of backlog", left, $size(old_lines), bank,
                     cycle - advance));

    // one visit each 56 cycles of backlog, plus up to four for the write port
    first = line_left[old_lines[0]];
    foreach (old_lines[i])
      if (line_left[old_lines[i]] < first)
        first = line_left[old_lines[i]];
    if (first > advance + 256 + 5 * (FORCE_LIMIT + 6) + 64)
      fail($sformatf("first old line of bank %0d left %0d cycles after the epoch advance", bank, first - advance));
    for (int i = 1; i < $size(old_lines); i++) begin
      interval = line_left[old_lines[i]] - line_left[old_lines[i - 1]];
      if (interval > 0 && (interval < FORCE_LIMIT || interval > FORCE_LIMIT + 6))
        fail($sformatf("bank %0d visited set %0d %0d cycles after set %0d with add-stores waiting throughout",
                       bank, 16 + i, interval, 15 + i));
    end
  endtask

  // Three lines held in the eviction buffer leave a sweep no room. Once the forced visit
  // is due it keeps the issue slot, so the bank and then ingress stop until egress credits return.
  task automatic room_wait(int bank);
    longint held_from;
    flush_and_wait();
    send(config_write(0, min_window));
    use_up_credits();
    for (int set = 0; set < 3; set++) begin
      send(add_store(word_address(bank_line(bank, 40 + set, 0), 0), small_value()));
      send(add_store(word_address(bank_line(bank, 40 + set, 1), 0), small_value()));
    end
    wait_quiet(200);
    repeat (50)
      tick();
    stream_bank = bank;
    stream_set = 60;
    traffic(PATTERN_HIT, 256 + FORCE_LIMIT + 100);
    held_from = ingress_sent_total;
    traffic(PATTERN_HIT, 300);
    if (ingress_sent_total != held_from)
      fail($sformatf("bank %0d took %0d more add-stores while its forced visit waited for eviction room",
                     bank, ingress_sent_total - held_from));
    ig_queue.delete();
    credit_mode = CREDIT_PROMPT;
    wait_quiet(1000);
  endtask

  // An idle flush meets add-stores to one dirty set in each bank, every third or fifth cycle.
  task automatic flush_meets_stream(int banks_used);
    longint lines [5];
    flush_and_wait();
    send(config_write(0, 0));
    send(config_write(1, 16));
    for (int bank = 0; bank < banks_used; bank++) begin
      lines[bank] = bank_line(bank, $urandom_range(255, 32), $urandom_range(7));
      send(add_store(word_address(lines[bank], bank % 4), small_value()));
    end
    while (ig_queue.size() > 0)
      tick();
    repeat (20)
      tick();
    for (int i = 0; i < 400; i++)
      send(add_store(word_address(lines[i % banks_used], i / banks_used % 4), small_value()));
    wait_quiet(2000);
    send(config_write(1, 0));
    flush_and_wait();
  endtask

  // lines of an aligned base map to distinct sets, written highest set first so that a
  // flush running up from set 0 would meet lines already written
  task automatic fill_lines(longint first, int count);
    for (int i = count - 1; i >= 0; i--)
      send(add_store(word_address(first + i, i % 4), small_value()));
    while (ig_queue.size() > 0)
      tick();
  endtask

  task automatic sparse_idle_flush(int count, int spacing);
    longint start;
    longint bound;
    longint lines_before;
    lines_before = lines_seen;
    send(config_write(1, 8));
    while (ig_queue.size() > 0)
      tick();
    start = cycle;
    bound = 8 + 256 + count + 64;
    while (terms.num() > 0 && cycle - start < bound) begin
      send(config_write(5, $urandom), spacing - 1);
      while (ig_queue.size() > 0)
        tick();
    end
    $display("idle flush with a flit every %0d cycles: %0d of %0d lines in %0d cycles",
             spacing, lines_seen - lines_before, count, cycle - start);
    if (terms.num() != 0)
      fail($sformatf("idle flush with a flit every %0d cycles left %0d of %0d lines pending after %0d cycles",
                     spacing, terms.num(), count, bound));
    send(config_write(1, 0));
  endtask

  task automatic run_idle();
    int count;
    watchdog_cycles = 12000;
    credit_mode = CREDIT_PROMPT;
    count = 768;

    // with aging and the idle flush off, from reset on, every line stays
    lines_held_from = cycle;
    fill_lines(longint'(num_banks) * 256 * 40, count);
    repeat (400)
      tick();
    if (terms.num() != count)
      fail($sformatf("%0d of %0d lines pending with aging and the idle flush off", terms.num(), count));
    lines_held_from = -1;

    // a running flush is not restarted by the flits between idle periods
    sparse_idle_flush(count, 20);
    fill_lines(longint'(num_banks) * 256 * 41, count);
    sparse_idle_flush(count, 100);

    // the lines-sent status counter past bit 17: every new line after the first fill of the sets evicts one
    if ($test$plusargs("long_count")) begin
      watchdog_cycles = cycle + 150000;
      fill_lines(longint'(num_banks) * 256 * 64, (1 << 17) + 2048);
      send(any_flag());
      send(status_read(3));
      wait_quiet(4000);
      if (lines_seen < (1 << 17))
        fail($sformatf("only %0d lines left egress, so the status counter stayed below bit 17", lines_seen));
    end
  endtask

  task automatic use_up_credits();
    credit_mode = CREDIT_WITHHOLD;
    repeat (eg_held)
      send(status_read(2));
    wait_quiet(400);
  endtask

  task automatic run_models();
    longint first;
    longint line;
    watchdog_cycles = 30000;
    credit_mode = CREDIT_PROMPT;
    send(config_write(0, 1));
    send(config_write(1, 0));
    wait_quiet(200);
    pending_limit = 2 * window_register + LONGEST_SWEEP_PASS + SWEEP_SLOT_WAIT + 128;

    // sweeper meets the write of the set it visits
    first = longint'(num_banks) * 256 * 70;
    for (int pair = 0; pair < 128; pair++)
      for (int bank = 0; bank < num_banks; bank++) begin
        line = first + bank + 2 * pair * num_banks;
        send(add_store(word_address(line, 0), small_value()), $urandom_range(6));
        send(add_store(word_address(line + num_banks, 1), small_value()), 1);
        send(add_store(word_address(line, 0), small_value()));
      end
    wait_quiet(6000);
    repeat (2 * window_register + 600)
      tick();
    if (terms.num() != 0)
      fail($sformatf("%0d words still pending two windows after the last sequence", terms.num()));

    // eviction room with egress blocked, old lines hit while sweeps are in flight
    use_up_credits();
    first = longint'(num_banks) * 256 * 71;
    for (int bank = 0; bank < num_banks; bank++)
      for (int set = 0; set < bank + 2; set++)
        send(add_store(word_address(first + bank + set * num_banks, set % 4), small_value()));
    wait_quiet(200);
    repeat (2 * window_register + 400)
      tick();
    for (int bank = 0; bank < num_banks; bank++)
      for (int set = 0; set < bank + 2; set++)
        send(add_store(word_address(first + bank + set * num_banks, set % 4), small_value()));
    repeat (300)
      tick();
    credit_mode = CREDIT_RANDOM;
    credit_rate = 10;
    wait_quiet(2000);
    flush_and_wait();

    // flag store behind lines that an idle flush left in the eviction buffers
    use_up_credits();
    send(config_write(1, 8));
    first = longint'(num_banks) * 256 * 72;
    for (int i = 0; i < 2 * num_banks; i++)
      send(add_store(word_address(first + i, i % 4), small_value()));
    repeat (300)
      tick();
    send(any_flag());
    for (int i = 0; i < 2 * num_banks; i++)
      send(add_store(word_address(first + i, i % 4), small_value()));
    repeat (300)
      tick();
    credit_mode = CREDIT_MANUAL;
    credit_grant = 2 * num_banks + 1;
    wait_quiet(400);
    if (lines_at_flag.size() == 0 || lines_at_flag[$] != lines_seen)
      fail("a line left between the flag store and the credits that followed it");
    credit_mode = CREDIT_PROMPT;
    send(config_write(1, 0));
    flush_and_wait();

    // egress credits returned in the first cycles after reset carry lines and a flag store
    pending_limit = 0;
    credit_mode = CREDIT_MANUAL;
    credit_grant = 3;
    reset_left = 3;
    repeat (3)
      tick();
    send(add_store(word_address(first, 0), small_value()));
    send(add_store(word_address(first + 1, 0), small_value()));
    send(any_flag());
    wait_quiet(2000);
    if (lines_seen != 2 || flags_seen != 1)
      fail($sformatf("%0d lines and %0d flag stores left on the three credits of cycles e to e+2", lines_seen, flags_seen));
    credit_mode = CREDIT_PROMPT;

    // the first line after a reset may come from the first bank
    reset_left = 3;
    repeat (3)
      tick();
    send(add_store(word_address(bank_line(0, 9, 0), 0), small_value()));
    send(add_store(word_address(bank_line(0, 9, 1), 1), small_value()));
    send(any_flag());
    wait_quiet(2000);
  endtask

  localparam logic [31:0] CORNERS [24] = '{
    32'h0000_0000, 32'h8000_0000, 32'h0000_0001, 32'h807f_ffff, 32'h0080_0000, 32'h8080_0000,
    32'h0080_0001, 32'h3f80_0000, 32'hbf80_0000, 32'h3f80_0001, 32'h3fc0_0000, 32'h4040_0000,
    32'h4b80_0000, 32'hcb80_0001, 32'h3380_0000, 32'h3400_0000, 32'h7f7f_ffff, 32'hff7f_ffff,
    32'h7f00_0000, 32'h7f80_0000, 32'hff80_0000, 32'h7fc0_0000, 32'h7f80_0001, 32'hffff_ffff};

  function automatic logic [31:0] corner(int index);
    return CORNERS[index];
  endfunction

  task automatic run_fp();
    logic [95:0] vectors [1024];
    logic [31:0] pair_a [$];
    logic [31:0] pair_b [$];
    logic [31:0] result;
    string path;
    int batch;
    watchdog_cycles = 16000;

    // adder against the reference vectors
    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/fp_add.hex";
    foreach (vectors[i])
      vectors[i] = '1;
    $readmemh(path, vectors);
    foreach (vectors[i]) begin
      if (vectors[i] == '1) begin
        fail($sformatf("%s holds fewer than 1024 vectors", path));
        return;
      end
      result = fadd(vectors[i][95:64], vectors[i][63:32]);
      if (result != vectors[i][31:0]) begin
        fail($sformatf("bench adder: %h + %h gives %h, vector %0d expects %h",
                       vectors[i][95:64], vectors[i][63:32], result, i, vectors[i][31:0]));
        return;
      end
    end
    $display("adder matches %0d vectors of %s", $size(vectors), path);

    // pairs through the block, one flag store per batch
    for (int i = 0; i < 24; i++)
      for (int j = 0; j < 24; j++) begin
        pair_a.push_back(corner(i));
        pair_b.push_back(corner(j));
      end
    foreach (vectors[i]) begin
      pair_a.push_back(vectors[i][95:64]);
      pair_b.push_back(vectors[i][63:32]);
    end
    batch = 0;
    for (int start = 0; start < pair_a.size(); start += 64) begin
      credit_mode = (batch % 3 == 2) ? CREDIT_RANDOM : CREDIT_PROMPT;
      credit_rate = 30;
      if (batch % 2 == 0) begin
        for (int k = start; k < start + 64 && k < pair_a.size(); k++) begin
          send(add_store(word_address(64'h70_0000 + (k - start) / 4, k % 4), pair_a[k]));
          send(add_store(word_address(64'h70_0000 + (k - start) / 4, k % 4), pair_b[k]));
        end
      end else begin
        for (int k = start; k < start + 64 && k < pair_a.size(); k++)
          send(add_store(word_address(64'h70_0000 + (k - start) / 4, k % 4), pair_a[k]));
        for (int k = start; k < start + 64 && k < pair_a.size(); k++)
          send(add_store(word_address(64'h70_0000 + (k - start) / 4, k % 4), pair_b[k]));
      end
      send(any_flag());
      batch++;
    end

    // single updates are stored in canonical form
    for (int i = 0; i < 24; i++)
      send(add_store(word_address(64'h71_0000 + i, 2), corner(i)));
    send(any_flag());

    // cancellation, then a third term
    for (int i = 0; i < 24; i++) begin
      send(add_store(word_address(64'h72_0000 + i, 0), corner(i)));
      send(add_store(word_address(64'h72_0000 + i, 0), corner(i) ^ 32'h8000_0000));
      send(add_store(word_address(64'h72_0000 + i, 0), corner(23 - i)));
    end
    wait_quiet(14000);
  endtask

  task automatic run_collide();
    longint line;
    int filler;
    watchdog_cycles = 24000;
    filler = 0;
    // Lines of tag 0, so that the other tags of a set differ from it in
    // single bits and a forwarded tag with a bit stuck at 0 aliases.
    for (int gap = 0; gap <= 5; gap++) begin
      for (int pattern = 0; pattern < 8; pattern++) begin
        if (gap % 2 == 0) begin
          credit_mode = CREDIT_PROMPT;
        end else begin
          credit_mode = CREDIT_BURST;
          burst_period = 40;
          burst_length = 3;
        end
        for (int bank = 0; bank < num_banks; bank++) begin
          line = longint'(gap * 8 + pattern + 16) * num_banks + bank;
          for (int i = 0; i < 6; i++) begin
            case (pattern)
              0: send(add_store(word_address(line, 2), small_value()), gap);
              1: begin
                // gaps filled with add-stores to the other banks
                send(add_store(word_address(line, 2), small_value()));
                for (int f = 0; f < gap; f++) begin
                  filler++;
                  send(add_store(word_address(64'h90_0000 + filler * num_banks + (bank + 1 + f % (num_banks - 1)) % num_banks,
                                              f % 4), small_value()));
                end
              end
              2: send(add_store(word_address(line, i % 4), small_value()), gap);
              3: send(add_store(word_address(same_set(line, (i % 2 == 0) ? 2 : 0), 1), small_value()), gap);
              4: send(add_store(word_address(same_set(line, i % 3), i % 4), small_value()), gap);
              5: send(add_store(word_address(same_set(line, (i / 2) % 2), i % 2), small_value()), gap);
              6: send(add_store(word_address(line, (i / 2) % 4), small_value()), gap);
              // two lines of one bank in turn, so that each word of a line is forwarded from two operations back
              default: begin
                for (int word = 0; word < 4; word++)
                  for (int turn = 0; turn < 4; turn++)
                    send(add_store(word_address(line + (turn % 2) * num_banks * 64, word), small_value()), gap);
                break;
              end
            endcase
          end
          while (ig_queue.size() > 0)
            tick();
        end
      end
      if (gap % 2 == 1)
        flush_and_wait();
    end

    // deep bank queues, one bank at a time
    for (int bank = 0; bank < num_banks; bank++) begin
      line = 64'h8A_0000 - 64'h8A_0000 % num_banks + bank;
      for (int i = 0; i < 12; i++)
        send(add_store(word_address(line + (i % 3) * num_banks * (i % 2), i % 4), small_value()));
    end
    flush_and_wait();

    // eviction buffers full while the same set keeps missing
    credit_mode = CREDIT_WITHHOLD;
    for (int i = 0; i < 24; i++)
      send(add_store(word_address(same_set(64'h88_0003, i % 6), i % 4), small_value()));
    repeat (120)
      tick();
    credit_mode = CREDIT_BURST;
    burst_period = 30;
    burst_length = 2;
    wait_quiet(3000);
  endtask

  task automatic run_flags();
    longint sent_at;
    watchdog_cycles = 14000;

    // flag store behind full eviction buffers, credits in bursts
    for (int iteration = 0; iteration < 4; iteration++) begin
      credit_mode = CREDIT_WITHHOLD;
      for (int tag = 0; tag < 6; tag++)
        for (int bank = 0; bank < num_banks; bank++)
          send(add_store(word_address(same_set(64'hA0_0010 + bank, tag), tag % 4), small_value()));
      send(status_read(2));
      send(any_flag());
      for (int tag = 0; tag < 6; tag++)
        for (int bank = 0; bank < num_banks; bank++)
          send(add_store(word_address(same_set(64'hA0_0010 + bank, 5 - tag), tag % 4), small_value()));
      send(status_read(4));
      send(status_read(3));
      repeat (100)
        tick();
      if (iteration % 2 == 0) begin
        credit_mode = CREDIT_BURST;
        burst_period = 50;
        burst_length = 3;
      end else begin
        credit_mode = CREDIT_RANDOM;
        credit_rate = 8;
      end
      wait_quiet(4000);
    end

    // flags back to back, with nothing pending, and after configuration
    credit_mode = CREDIT_RANDOM;
    credit_rate = 60;
    send(add_store(word_address(64'hA1_0000, 3), small_value()));
    send(any_flag());
    send(any_flag());
    send(config_write(0, 3000));
    send(any_flag());
    send(status_read(0));
    send(status_read(4));
    wait_quiet(3000);

    // one pending status reply does not hold ingress, a second one does
    credit_mode = CREDIT_WITHHOLD;
    repeat (eg_held)
      send(status_read(2));
    wait_quiet(200);
    send(status_read(2));
    for (int i = 0; i < 20; i++)
      send(add_store(word_address(64'hA2_0000 + i, i % 4), small_value()));
    repeat (60)
      tick();
    if (ig_queue.size() != 0)
      fail($sformatf("one pending status reply held ingress: %0d flits still queued", ig_queue.size()));
    send(status_read(3));
    for (int i = 0; i < 8; i++)
      send(add_store(word_address(64'hA2_0100 + i, i % 4), small_value()));
    while (ig_queue.size() > 8)
      tick();
    sent_at = ingress_sent_total;
    repeat (80)
      tick();
    if (ingress_sent_total - sent_at > INGRESS_ENTRIES)
      fail($sformatf("%0d flits went in behind a second status read while a reply waited",
                     ingress_sent_total - sent_at));
    credit_mode = CREDIT_MANUAL;
    credit_grant = 1;
    sent_at = ingress_sent_total;
    repeat (40)
      tick();
    if (ingress_sent_total == sent_at)
      fail("ingress did not resume after the first status reply left");
    credit_mode = CREDIT_PROMPT;
    wait_quiet(2000);

    // a status reply and a flag store both waiting for the same credit
    flush_and_wait();
    credit_mode = CREDIT_WITHHOLD;
    repeat (eg_held)
      send(status_read(2));
    wait_quiet(200);
    send(status_read(4));
    send(any_flag());
    send(status_read(4));
    repeat (700)
      tick();
    credit_mode = CREDIT_MANUAL;
    credit_grant = 3;
    wait_quiet(200);
    credit_mode = CREDIT_PROMPT;

    // flag store right behind an add-store to one of the first sets, which the sweep reaches first
    for (int bank = 0; bank < num_banks; bank++)
      for (int set = 0; set < 4; set++) begin
        send(add_store(word_address(bank_line(bank, set, $urandom_range(8, 1)), set), small_value()));
        send(any_flag());
        wait_quiet(2000);
      end
  endtask


  task automatic run_program(string name);
    case (name)
      "workload": run_workload();
      "mixed": run_mixed();
      "reset": run_reset();
      "window": run_window();
      "idle": run_idle();
      "models": run_models();
      "fp": run_fp();
      "collide": run_collide();
      "flags": run_flags();
      default: fail({"unknown test ", name});
    endcase
  endtask
