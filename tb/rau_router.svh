  // The including module declares clk and the link, reset and scan signals of one
  // instance under the port names of rau, and calls drive_link and monitor_link at each falling edge.

  localparam logic [31:0] CANONICAL_NAN = 32'h7fc0_0000;
  localparam int INGRESS_ENTRIES = 4;
  localparam int EGRESS_CREDITS = 15;
  localparam int LONGEST_SWEEP_PASS = 16384;
  localparam int SWEEP_SLOT_WAIT = 64;
  localparam int FORCE_LIMIT = 56;

  localparam logic [1:0] KIND_ADD = 2'd0;
  localparam logic [1:0] KIND_FLAG = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;
  localparam logic [1:0] KIND_STATUS = 2'd3;

  // run settings

  string test_name;
  int unsigned seed;
  int num_banks;
  int unsigned min_window;
  bit junk_inputs = 1'b1;
  bit trace = $test$plusargs("trace");
  longint watchdog_cycles = 30000;
  string figure_prefix = "";

  task automatic settings(string name, int unsigned seed_value, int banks, string prefix = "");
    test_name = name;
    seed = seed_value;
    num_banks = banks;
    min_window = (num_banks == 3) ? 4096 : 2048;
    figure_prefix = prefix;
  endtask

  // fp32 addition

  function automatic bit is_nan(logic [31:0] x);
    return x[30:23] == 8'hff && x[22:0] != 0;
  endfunction

  function automatic bit is_inf(logic [31:0] x);
    return x[30:23] == 8'hff && x[22:0] == 0;
  endfunction

  function automatic logic [31:0] canonical(logic [31:0] x);
    if (x[30:23] == 8'h00)
      return {x[31], 31'd0};
    if (is_nan(x))
      return CANONICAL_NAN;
    return x;
  endfunction

  function automatic logic [31:0] fadd(logic [31:0] a_in, logic [31:0] b_in);
    logic [31:0] a, b, major, minor;
    logic [63:0] major_mant, minor_mant, sum, remainder, half, mant;
    logic sign;
    int distance, msb, shift, exponent;

    a = canonical(a_in);
    b = canonical(b_in);

    // specials
    if (is_nan(a) || is_nan(b))
      return CANONICAL_NAN;
    if (is_inf(a) && is_inf(b))
      return (a[31] == b[31]) ? a : CANONICAL_NAN;
    if (is_inf(a))
      return a;
    if (is_inf(b))
      return b;
    if (a[30:0] == 0 && b[30:0] == 0)
      return {a[31] & b[31], 31'd0};
    if (a[30:0] == 0)
      return b;
    if (b[30:0] == 0)
      return a;

    // align below 27 guard bits
    if (a[30:0] >= b[30:0]) begin
      major = a;
      minor = b;
    end else begin
      major = b;
      minor = a;
    end
    major_mant = {41'd1, major[22:0]} << 27;
    minor_mant = {41'd1, minor[22:0]};
    distance = int'(major[30:23]) - int'(minor[30:23]);
    // beyond 27 bits the smaller operand is under a quarter ulp, so a sticky bit rounds the same
    if (distance <= 27)
      minor_mant = minor_mant << (27 - distance);
    else
      minor_mant = 64'd1;

    if (major[31] == minor[31])
      sum = major_mant + minor_mant;
    else
      sum = major_mant - minor_mant;
    if (sum == 0)
      return 32'd0;
    sign = major[31];

    // normalize and round to nearest even
    msb = 63;
    while (!sum[msb])
      msb--;
    exponent = int'(major[30:23]) + msb - 50;
    if (msb > 23) begin
      shift = msb - 23;
      remainder = sum & ((64'd1 << shift) - 1);
      half = 64'd1 << (shift - 1);
      mant = sum >> shift;
      if (remainder > half || (remainder == half && mant[0]))
        mant = mant + 1;
      if (mant[24]) begin
        mant = mant >> 1;
        exponent = exponent + 1;
      end
    end else begin
      mant = sum << (23 - msb);
    end

    if (exponent >= 255)
      return {sign, 8'hff, 23'd0};
    if (exponent <= 0)
      return {sign, 31'd0};
    return {sign, exponent[7:0], mant[22:0]};
  endfunction

  // n quarters as fp32, exact for n below 2^24
  function automatic logic [31:0] quarters(int unsigned n);
    int msb;
    logic [31:0] shifted;
    msb = 31;
    while (!n[msb])
      msb--;
    shifted = n << (23 - msb);
    return {1'b0, 8'(127 + msb - 2), shifted[22:0]};
  endfunction

  function automatic logic [31:0] small_value();
    return quarters($urandom_range(64, 1));
  endfunction

  // cycle state

  longint cycle = 0;
  int reset_left = 0;
  bit reset_seen_low = 1'b0;
  longint reset_start = -100;
  longint reset_end = -100;
  bit initial_reset_done = 1'b0;

  // ingress side of the router

  typedef struct {
    logic [95:0] flit;
    int gap;
  } ingress_item_t;

  ingress_item_t ig_queue [$];
  int ig_credits = 0;
  int ig_rate = 100;
  longint ig_last_send = -1000;
  longint first_send_after_reset = -1;
  longint ingress_sent_total = 0;
  longint adds_total = 0;
  longint adds_since_reset = 0;
  longint term_sequence = 0;

  // egress side of the router

  typedef enum {CREDIT_PROMPT, CREDIT_WITHHOLD, CREDIT_RANDOM, CREDIT_BURST, CREDIT_MANUAL} credit_mode_t;

  credit_mode_t credit_mode = CREDIT_PROMPT;
  int credit_rate = 50;
  int burst_period = 64;
  int burst_length = 8;
  int credit_grant = 0;
  bit pulse_in_reset = 1'b0;
  int eg_held = 0;
  int eg_usable = 0;
  bit pulse_now = 1'b0;
  bit pulse_delay_1 = 1'b0;
  bit pulse_delay_2 = 1'b0;
  longint lines_seen = 0;
  longint flags_seen = 0;
  longint egress_total = 0;
  longint eg_last_flit = -1;
  longint stall_start = 0;

  // scoreboard

  typedef bit [37:0] word_address_t;

  typedef struct packed {
    logic [31:0] value;
    longint sequence_number;
    longint arrival;
  } term_t;

  typedef struct {
    logic [95:0] flit;
    longint sequence_number;
  } flag_expect_t;

  typedef struct {
    logic [39:0] address;
    int number;
    logic [31:0] value;
    longint lines_low;
    longint flags_low;
    int flags_ahead;
  } status_expect_t;

  term_t terms [word_address_t][$];
  int positions [word_address_t][$];
  flag_expect_t flag_expect [$];
  longint lines_at_flag [$];
  int flags_in = 0;
  status_expect_t status_expect [$];
  int unsigned window_register = 0;
  int unsigned idle_register = 0;
  longint pending_limit = 0;
  longint min_line_age = 0;
  longint lines_held_from = -1;
  bit track_lines = 1'b0;
  longint line_left [longint];

  task automatic fail(string message);
    $display("BENCH FAIL cycle %0d (%s): %s", cycle, test_name, message);
    $fatal(1, "%s", message);
  endtask

  function automatic string show_terms(word_address_t address);
    string text;
    text = "";
    if (!terms.exists(address))
      return "none";
    foreach (positions[address][i])
      text = {text, $sformatf(" position %0d", positions[address][i])};
    text = {text, " terms"};
    foreach (terms[address][i])
      if (i < 12)
        text = {text, $sformatf(" %h", terms[address][i].value)};
    if (terms[address].size() > 12)
      text = {text, $sformatf(" ... (%0d)", terms[address].size())};
    return text;
  endfunction

  function automatic void record_term(logic [39:0] address, logic [31:0] value);
    word_address_t key;
    term_t term;
    key = address[39:2];
    term.value = value;
    term.sequence_number = term_sequence;
    term.arrival = cycle;
    term_sequence++;
    if (!terms.exists(key)) begin
      terms[key] = {};
      positions[key] = {0};
    end
    terms[key].push_back(term);
  endfunction

  // drop the terms that every candidate position has passed
  function automatic void trim(word_address_t key);
    int lowest;
    lowest = positions[key][0];
    foreach (positions[key][i])
      if (positions[key][i] < lowest)
        lowest = positions[key][i];
    repeat (lowest)
      void'(terms[key].pop_front());
    foreach (positions[key][i])
      positions[key][i] -= lowest;
    if (terms[key].size() == 0) begin
      terms.delete(key);
      positions.delete(key);
    end
  endfunction

  // a sum may match folds of several lengths when a term is absorbed by
  // rounding, so every length that matches is kept as a candidate.
  task automatic check_word(word_address_t key, logic [31:0] value);
    int next [$];
    logic [31:0] fold;
    bit known;
    if (!terms.exists(key)) begin
      fail($sformatf("partial sum %h for address %h with no pending term", value, {key, 2'b00}));
      return;
    end
    foreach (positions[key][i]) begin
      for (int k = positions[key][i]; k < terms[key].size(); k++) begin
        if (k == positions[key][i])
          fold = canonical(terms[key][k].value);
        else
          fold = fadd(fold, terms[key][k].value);
        if (fold == value) begin
          known = 1'b0;
          foreach (next[j])
            if (next[j] == k + 1)
              known = 1'b1;
          if (!known)
            next.push_back(k + 1);
        end
      end
    end
    if (next.size() == 0) begin
      fail($sformatf("partial sum %h for address %h matches no in-order fold of pending terms:%s",
                     value, {key, 2'b00}, show_terms(key)));
      return;
    end
    positions[key] = next;
    trim(key);
  endtask

  // every term older than the flag must have left, and none newer
  task automatic check_flag_order(longint flag_sequence);
    word_address_t keys [$];
    int boundary;
    bit found;
    foreach (terms[key])
      keys.push_back(key);
    foreach (keys[n]) begin
      boundary = 0;
      while (boundary < terms[keys[n]].size() && terms[keys[n]][boundary].sequence_number < flag_sequence)
        boundary++;
      found = 1'b0;
      foreach (positions[keys[n]][i])
        if (positions[keys[n]][i] == boundary)
          found = 1'b1;
      if (!found) begin
        fail($sformatf("flag store left with address %h not at its %0d older terms:%s",
                       {keys[n], 2'b00}, boundary, show_terms(keys[n])));
        return;
      end
      positions[keys[n]] = {boundary};
      trim(keys[n]);
    end
  endtask

  task automatic check_pending_time();
    foreach (terms[key])
      if (cycle - terms[key][0].arrival > pending_limit) begin
        fail($sformatf("term %h of address %h pending since cycle %0d, over %0d cycles",
                       terms[key][0].value, {key, 2'b00}, terms[key][0].arrival, pending_limit));
        return;
      end
  endtask

  // ingress decode as the block must see it

  task automatic ingress_accepted(logic [95:0] flit);
    logic [1:0] kind;
    logic [31:0] data;
    logic [39:0] address;
    status_expect_t status;
    kind = flit[95:94];
    data = flit[71:40];
    address = flit[39:0];
    ingress_sent_total++;
    if (trace)
      $display("%0d in  %h", cycle, flit);
    ig_last_send = cycle;
    if (first_send_after_reset < 0)
      first_send_after_reset = cycle;

    case (kind)
      KIND_ADD: begin
        record_term(address, data);
        adds_since_reset++;
        adds_total++;
      end
      KIND_FLAG: begin
        flag_expect.push_back('{flit: flit, sequence_number: term_sequence});
        flags_in++;
      end
      KIND_CONFIG: begin
        if (address[3:0] == 4'd0) begin
          window_register = data[23:0];
          if (window_register != 0 && window_register < min_window)
            window_register = min_window;
        end else if (address[3:0] == 4'd1) begin
          idle_register = data[15:0];
        end
      end
      KIND_STATUS: begin
        status.address = address;
        status.number = address[3:0];
        status.lines_low = lines_seen;
        status.flags_low = flags_seen;
        status.flags_ahead = flags_in;
        case (address[3:0])
          4'd0: status.value = window_register;
          4'd1: status.value = idle_register;
          4'd2: status.value = adds_since_reset[31:0];
          default: status.value = 32'd0;
        endcase
        status_expect.push_back(status);
      end
    endcase
  endtask

  task automatic check_egress(logic [191:0] flit);
    logic [1:0] kind;
    logic [3:0] mask;
    logic [39:0] address;
    logic [127:0] data;
    logic [31:0] word;
    flag_expect_t flag;
    status_expect_t status;
    logic [39:0] flag_address;
    longint low, high;
    longint first_update;
    word_address_t key;
    kind = flit[191:190];
    mask = flit[171:168];
    address = flit[167:128];
    data = flit[127:0];
    egress_total++;
    if (trace)
      $display("%0d out %h", cycle, flit);
    eg_last_flit = cycle;

    if ($isunknown(flit)) begin
      fail($sformatf("egress flit has unknown bits: %h", flit));
      return;
    end
    if (flit[189:172] != 0) begin
      fail($sformatf("egress reserved bits set: %h", flit));
      return;
    end

    case (kind)
      2'd0: begin
        if (address[3:0] != 0 || mask == 0) begin
          fail($sformatf("combined add-store with bad address or empty mask: %h", flit));
          return;
        end

        // only a conflict miss, a flag store or an idle flush may move a line while these are set
        if (lines_held_from >= 0 && cycle >= lines_held_from)
          fail($sformatf("line %h left with aging and the idle flush off and no conflict or flag store", address));
        if (min_line_age > 0) begin
          first_update = cycle;
          for (int i = 0; i < 4; i++) begin
            key = {address[39:4], 2'(i)};
            if (mask[i] && terms.exists(key) && terms[key][0].arrival < first_update)
              first_update = terms[key][0].arrival;
          end
          if (cycle - first_update < min_line_age)
            fail($sformatf("line %h aged out %0d cycles after its first term, under the window of %0d",
                           address, cycle - first_update, min_line_age));
        end

        for (int i = 0; i < 4; i++) begin
          word = data[32 * i +: 32];
          if (mask[i])
            check_word({address[39:4], 2'(i)}, word);
          else if (word != 0)
            fail($sformatf("combined add-store word %0d outside the mask is not zero: %h", i, flit));
        end
        if (track_lines)
          line_left[longint'(address[39:4])] = cycle;
        lines_seen++;
      end

      2'd1: begin
        if (flag_expect.size() == 0) begin
          fail($sformatf("flag store that was never sent: %h", flit));
          return;
        end
        flag = flag_expect.pop_front();
        flag_address = {flag.flit[39:2], 2'b00};
        if (address != flag_address || mask != 4'b0001 << flag.flit[3:2] ||
            data != {96'd0, flag.flit[71:40]} << (32 * flag.flit[3:2])) begin
          fail($sformatf("flag store %h does not match the one sent, %h", flit, flag.flit));
          return;
        end
        check_flag_order(flag.sequence_number);
        lines_at_flag.push_back(lines_seen);
        flags_seen++;
      end

      2'd2: begin
        if (status_expect.size() == 0) begin
          fail($sformatf("status reply with no status read: %h", flit));
          return;
        end
        status = status_expect.pop_front();
        if (address != status.address || mask != 4'b0001 || data[127:32] != 0) begin
          fail($sformatf("status reply %h has wrong fields for read of %h", flit, status.address));
          return;
        end
        // a status read waits behind every older flag store, and so does its value
        if (status.flags_ahead > lines_at_flag.size()) begin
          fail($sformatf("status reply %h left before an older flag store", flit));
          return;
        end
        if (status.flags_ahead > 0) begin
          if (status.lines_low < lines_at_flag[status.flags_ahead - 1])
            status.lines_low = lines_at_flag[status.flags_ahead - 1];
          if (status.flags_low < status.flags_ahead)
            status.flags_low = status.flags_ahead;
        end
        if (status.number == 3 || status.number == 4) begin
          low = (status.number == 3) ? status.lines_low : status.flags_low;
          high = (status.number == 3) ? lines_seen : flags_seen;
          if (longint'(data[31:0]) < low || longint'(data[31:0]) > high)
            fail($sformatf("status register %0d reads %0d, outside %0d to %0d", status.number, data[31:0], low, high));
        end else if (data[31:0] != status.value) begin
          fail($sformatf("status register %0d reads %h, expected %h", status.number, data[31:0], status.value));
        end
      end

      default: fail($sformatf("egress flit of unused kind 3: %h", flit));
    endcase
  endtask

  task automatic clear_for_reset();
    terms.delete();
    positions.delete();
    flag_expect.delete();
    status_expect.delete();
    lines_at_flag.delete();
    flags_in = 0;
    ig_queue.delete();
    ig_credits = 0;
    eg_held = 0;
    eg_usable = 0;
    pulse_now = 1'b0;
    pulse_delay_1 = 1'b0;
    pulse_delay_2 = 1'b0;
    adds_since_reset = 0;
    lines_seen = 0;
    flags_seen = 0;
    window_register = 0;
    idle_register = 0;
    first_send_after_reset = -1;
  endtask

  // inputs for the current cycle

  task automatic drive_link();
    bit want;

    if (reset_left > 0) begin
      rst_n = 1'b0;
      reset_left--;
    end else begin
      rst_n = 1'b1;
    end

    scan_en = 1'b0;
    scan_in = junk_inputs ? 16'($urandom) : 16'd0;

    ig_valid = 1'b0;
    if (junk_inputs)
      ig_flit = {$urandom, $urandom, $urandom};
    if (rst_n && ig_queue.size() > 0 && ig_credits > 0 &&
        cycle > ig_last_send + ig_queue[0].gap &&
        (ig_rate >= 100 || $urandom_range(99) < ig_rate)) begin
      ig_valid = 1'b1;
      ig_flit = ig_queue[0].flit;
      void'(ig_queue.pop_front());
      ig_credits--;
      ingress_accepted(ig_flit);
    end

    want = 1'b0;
    if (!rst_n) begin
      want = pulse_in_reset;
    end else begin
      case (credit_mode)
        CREDIT_PROMPT: want = 1'b1;
        CREDIT_WITHHOLD: want = 1'b0;
        CREDIT_RANDOM: want = $urandom_range(99) < credit_rate;
        CREDIT_BURST: want = (cycle % burst_period) < burst_length;
        CREDIT_MANUAL: want = credit_grant > 0;
      endcase
      if (eg_held >= EGRESS_CREDITS)
        want = 1'b0;
    end
    eg_credit = want;
    pulse_now = rst_n && want;
    if (pulse_now) begin
      eg_held++;
      if (credit_mode == CREDIT_MANUAL)
        credit_grant--;
    end
  endtask

  // outputs of the current cycle

  task automatic monitor_link();
    bit judged;
    judged = initial_reset_done || (reset_seen_low && cycle > reset_start);

    // reset cycle table
    if (!rst_n) begin
      if (!reset_seen_low)
        reset_start = cycle;
      if (cycle >= reset_start + 1 && (eg_valid !== 1'b0 || ig_credit !== 1'b0))
        fail($sformatf("eg_valid %b ig_credit %b in reset cycle %0d", eg_valid, ig_credit, cycle - reset_start));
    end else begin
      if (reset_seen_low) begin
        reset_end = cycle;
        initial_reset_done = 1'b1;
        if (reset_end - reset_start < 3)
          fail("bench drove a reset shorter than the minimum");
      end
      if (cycle <= reset_end + 1 && (eg_valid !== 1'b0 || ig_credit !== 1'b0))
        fail($sformatf("eg_valid %b ig_credit %b in cycle e+%0d", eg_valid, ig_credit, cycle - reset_end));
      if (cycle >= reset_end + 2 && cycle <= reset_end + 5 && ig_credit !== 1'b1)
        fail($sformatf("no ingress credit in cycle e+%0d", cycle - reset_end));
    end
    reset_seen_low = !rst_n;

    if (judged && ($isunknown(eg_valid) || $isunknown(ig_credit)))
      fail($sformatf("eg_valid %b ig_credit %b unknown", eg_valid, ig_credit));

    // ingress credits
    if (rst_n && ig_credit === 1'b1) begin
      ig_credits++;
      if (ig_credits > INGRESS_ENTRIES)
        fail("more ingress credits returned than flits sent plus four");
    end

    // egress credits and flits
    eg_usable += pulse_delay_2;
    if (judged && eg_valid === 1'b1) begin
      if (eg_usable <= 0)
        fail($sformatf("eg_valid without an egress credit: %h", eg_flit));
      eg_usable--;
      eg_held--;
      check_egress(eg_flit);
    end
    pulse_delay_2 = pulse_delay_1;
    pulse_delay_1 = pulse_now;

    // a due flag store or reply must move while the block holds credits.
    // 2,000 cycles covers a full flag sweep that finds no dirty line.
    if (flag_expect.size() + status_expect.size() == 0 || eg_held == 0)
      stall_start = cycle;
    else if (cycle - stall_start > 2000 && cycle - eg_last_flit > 2000)
      fail($sformatf("egress stalled since cycle %0d with %0d credits held, %0d flags and %0d replies due, last flit out at %0d",
                     stall_start, eg_held, flag_expect.size(), status_expect.size(), eg_last_flit));

    if (pending_limit > 0 && cycle % 128 == 0)
      check_pending_time();

    if (!rst_n)
      clear_for_reset();
  endtask

  // test code runs after each rising edge and sets up the next cycle
  task automatic tick();
    @(posedge clk);
  endtask

  // flits

  function automatic logic [95:0] make_flit(logic [1:0] kind, logic [31:0] data, logic [39:0] address);
    logic [21:0] reserved;
    reserved = junk_inputs ? 22'($urandom) : 22'd0;
    return {kind, reserved, data, address};
  endfunction

  function automatic logic [39:0] word_address(longint line, int word);
    logic [39:0] address;
    address = {line[35:0], 2'(word), 2'b00};
    if (junk_inputs)
      address[1:0] = 2'($urandom);
    return address;
  endfunction

  function automatic logic [95:0] add_store(logic [39:0] address, logic [31:0] value);
    return make_flit(KIND_ADD, value, address);
  endfunction

  function automatic logic [95:0] flag_store(logic [39:0] address, logic [31:0] value);
    return make_flit(KIND_FLAG, value, address);
  endfunction

  function automatic logic [95:0] config_write(int number, logic [31:0] value);
    logic [39:0] address;
    address = {36'd0, 4'(number)};
    if (junk_inputs)
      address[39:4] = {$urandom, $urandom};
    return make_flit(KIND_CONFIG, value, address);
  endfunction

  function automatic logic [95:0] status_read(int number);
    logic [39:0] address;
    address = {36'd0, 4'(number)};
    if (junk_inputs)
      address[39:4] = {$urandom, $urandom};
    return make_flit(KIND_STATUS, $urandom, address);
  endfunction

  function automatic logic [95:0] any_flag();
    return flag_store(word_address(longint'($urandom_range(1 << 20)), $urandom_range(3)), $urandom);
  endfunction

  task automatic send(logic [95:0] flit, int gap = 0);
    ingress_item_t item;
    item.flit = flit;
    item.gap = gap;
    ig_queue.push_back(item);
  endtask

  task automatic wait_quiet(int limit);
    int waited;
    waited = 0;
    while (ig_queue.size() > 0 || flag_expect.size() > 0 || status_expect.size() > 0) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("no progress in %0d cycles: %0d flits queued, %0d flags and %0d replies due, %0d ingress and %0d egress credits held, last flit in at %0d and out at %0d",
                       limit, ig_queue.size(), flag_expect.size(), status_expect.size(),
                       ig_credits, eg_held, ig_last_send, eg_last_flit));
        return;
      end
    end
  endtask

  task automatic flush_and_wait(int limit = 6000);
    send(any_flag());
    wait_quiet(limit);
  endtask

  // every term must leave before a last flag store
  task automatic finish_checks();
    pending_limit = 0;
    credit_mode = CREDIT_PROMPT;
    ig_rate = 100;
    flush_and_wait();
    repeat (32)
      tick();
    if (terms.num() != 0)
      fail($sformatf("%0d addresses still hold terms after the last flag store", terms.num()));
    if (egress_total == 0)
      fail("no egress flit was checked");
  endtask

  // traffic patterns

  typedef enum {PATTERN_SPREAD, PATTERN_SINGLE, PATTERN_WORKLOAD, PATTERN_MIXED, PATTERN_SAME_SET, PATTERN_ONE_BANK, PATTERN_PAIR,
                PATTERN_ROTATE, PATTERN_HIT} pattern_t;

  longint spread_line = 64'h10_0000;
  longint hot_line = 64'h20_0040;
  longint set_line = 64'h30_0007;
  longint region_line = 64'h40_0000;
  longint stream_index = 0;
  int stream_bank = 0;
  int stream_set = 0;

  // tags of one set that differ in low, middle and high bits
  localparam longint TAG_STEPS [6] = '{0, 1, 128, 8193, 64'h200_0000, 64'h155_5555};

  function automatic longint same_set(longint line, int tag_index);
    return line + TAG_STEPS[tag_index] * num_banks * 256;
  endfunction

  function automatic longint bank_line(int bank, int set, longint tag);
    return (tag * 256 + set) * num_banks + bank;
  endfunction

  function automatic logic [95:0] mixed_add();
    int choice;
    choice = $urandom_range(99);
    if (choice < 30) begin
      spread_line++;
      return add_store(word_address(spread_line, $urandom_range(3)), small_value());
    end
    if (choice < 50)
      return add_store(word_address(hot_line + $urandom_range(3), 0), small_value());
    if (choice < 62)
      return add_store(word_address(hot_line, $urandom_range(3)), small_value());
    if (choice < 78)
      return add_store(word_address(same_set(set_line, $urandom_range(3)), $urandom_range(3)), small_value());
    return add_store(word_address(region_line + $urandom_range(63), $urandom_range(3)), small_value());
  endfunction

  function automatic logic [95:0] mixed_flit();
    int choice;
    int number;
    choice = $urandom_range(999);
    if (choice < 2)
      return any_flag();
    if (choice < 14) begin
      number = ($urandom_range(3) == 0) ? $urandom_range(15) : $urandom_range(1);
      case ($urandom_range(3))
        0: return config_write(number, 0);
        1: return config_write(number, {$urandom} & 32'hff00_07ff);
        2: return config_write(number, $urandom_range(9000, 2000) | 32'hff00_0000 * $urandom_range(1));
        default: return config_write(number, $urandom_range(200, 8) | 32'hffff_0000 * $urandom_range(1));
      endcase
    end
    if (choice < 44)
      return status_read($urandom_range(7));
    return mixed_add();
  endfunction

  function automatic logic [95:0] pattern_flit(pattern_t pattern);
    case (pattern)
      PATTERN_SPREAD: begin
        spread_line++;
        return add_store(word_address(spread_line, int'(spread_line % 4)), small_value());
      end
      PATTERN_SINGLE: return add_store(word_address(hot_line, 1), small_value());
      PATTERN_WORKLOAD: begin
        if ($urandom_range(999) < 15)
          return status_read($urandom_range(4, 2));
        return mixed_add();
      end
      PATTERN_MIXED: return mixed_flit();
      PATTERN_SAME_SET:
        return add_store(word_address(same_set(set_line, $urandom_range(2)), $urandom_range(3)), small_value());
      PATTERN_PAIR: begin
        stream_index++;
        return add_store(word_address(64'h50_0000 - 64'h50_0000 % num_banks + stream_bank
                                      + (stream_index % 2) * num_banks, 1), small_value());
      end
      PATTERN_ONE_BANK: begin
        stream_index++;
        return add_store(word_address(longint'(stream_index % 128) * num_banks + stream_bank, $urandom_range(3)),
                         small_value());
      end
      // four sets in turn, each read from the SRAM
      PATTERN_ROTATE: begin
        stream_index++;
        return add_store(word_address(bank_line(stream_bank, stream_set + int'(stream_index % 4), 0),
                                      int'(stream_index / 4 % 4)), small_value());
      end
      PATTERN_HIT: begin
        stream_index++;
        return add_store(word_address(bank_line(stream_bank, stream_set, 0), int'(stream_index % 4)), small_value());
      end
      default: return any_flag();
    endcase
  endfunction

  task automatic traffic(pattern_t pattern, int cycles);
    repeat (cycles) begin
      while (ig_queue.size() < INGRESS_ENTRIES)
        send(pattern_flit(pattern));
      tick();
    end
  endtask

  task automatic random_credit_mode(bit heavy);
    case ($urandom_range(heavy ? 5 : 3))
      0: credit_mode = CREDIT_PROMPT;
      1: begin
        credit_mode = CREDIT_RANDOM;
        credit_rate = $urandom_range(90, 20);
      end
      2: begin
        credit_mode = CREDIT_BURST;
        burst_period = $urandom_range(80, 16);
        burst_length = $urandom_range(burst_period / 2, 1);
      end
      3: credit_mode = CREDIT_PROMPT;
      4: begin
        credit_mode = CREDIT_RANDOM;
        credit_rate = $urandom_range(15, 3);
      end
      default: credit_mode = CREDIT_WITHHOLD;
    endcase
  endtask

