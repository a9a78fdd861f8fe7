module rau_top_tb #(
  parameter int NUM_BANKS = 4
);

  localparam logic [31:0] ONE = 32'h3F800000;

  logic         clk;
  logic         rst_n;
  logic         ig_valid;
  logic [95:0]  ig_flit;
  logic         ig_credit;
  logic         eg_valid;
  logic [191:0] eg_flit;
  logic         eg_credit;
  logic [255:0] thru_w_data;
  logic [15:0]  thru_w_side;
  logic [255:0] thru_e_data;
  logic [15:0]  thru_e_side;
  logic [15:0]  scan_out;

  rau #(
    .NUM_BANKS (NUM_BANKS)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ig_valid    (ig_valid),
    .ig_flit     (ig_flit),
    .ig_credit   (ig_credit),
    .eg_valid    (eg_valid),
    .eg_flit     (eg_flit),
    .eg_credit   (eg_credit),
    .thru_w_data (thru_w_data),
    .thru_w_side (thru_w_side),
    .thru_e_data (thru_e_data),
    .thru_e_side (thru_e_side),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // cycle count and failure log
  int cycle;
  int errors;
  bit trace;

  initial begin
    trace = $test$plusargs("trace");
    if ($test$plusargs("vcd")) begin
      $dumpfile("rau_top_tb.vcd");
      $dumpvars(0, rau_top_tb);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string message);
    if (errors < 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
    errors++;
  endfunction

  // router side of the ingress link
  logic [95:0] send_queue [$];
  int          ingress_credits;
  bit          ingress_enable;
  int          ingress_rate;
  int          ingress_credit_pulses;

  // router side of the egress link
  int          egress_policy;
  int          egress_given [$];
  int          egress_received;
  int          egress_granted;
  int          first_flit_cycle;
  int          burst_left;
  logic [191:0] received [$];

  // reference of outstanding terms, by word address, holding the flag count
  // at the time each term was sent
  int          terms [logic [39:0]][$];
  int          flags_sent_ingress;
  int          flags_seen_egress;
  int          adds_sent;
  int          lines_seen;
  int          total_adds;
  int          total_lines;
  int          total_flags;
  int          total_flits;
  logic [39:0] flag_addresses [$];
  logic [31:0] flag_values [$];
  logic [39:0] status_addresses [$];
  logic [31:0] status_expect [$];
  bit          status_checked [$];
  bit          in_reset;

  // through-bus history
  logic [271:0] thru_history [$];

  // whole numbers up to 2^24 held in FP32
  function automatic int whole_value(input logic [31:0] word);
    int exponent;
    exponent = int'(word[30:23]) - 127;
    if (word[31] || exponent < 0 || exponent > 23) begin
      return -1;
    end
    return int'({1'b1, word[22:0]} >> (23 - exponent));
  endfunction

  function automatic logic [95:0] add_store(input logic [39:0] address, input logic [31:0] value);
    return {2'd0, 22'd0, value, address};
  endfunction

  function automatic logic [95:0] flag_store(input logic [39:0] address, input logic [31:0] value);
    return {2'd1, 22'd0, value, address};
  endfunction

  function automatic logic [95:0] config_write(input int register, input logic [31:0] value);
    return {2'd2, 22'd0, value, 36'd0, 4'(register)};
  endfunction

  function automatic logic [95:0] status_read(input logic [35:0] tag, input int register);
    return {2'd3, 22'd0, 32'd0, tag, 4'(register)};
  endfunction

  // queue a status read whose reply is checked against a known value
  task automatic expect_status(input int register, input logic [31:0] value, input bit check_value);
    logic [35:0] tag;
    tag = 36'($urandom);
    send_queue.push_back(status_read(tag, register));
    status_addresses.push_back({tag, 4'(register)});
    status_expect.push_back(value);
    status_checked.push_back(check_value);
  endtask

  // egress flit check
  task automatic take_flit(input logic [191:0] flit);
    logic [1:0]   kind;
    logic [3:0]   mask;
    logic [39:0]  address;
    logic [127:0] data;
    kind    = flit[191:190];
    mask    = flit[171:168];
    address = flit[167:128];
    data    = flit[127:0];
    if (flit[189:172] != 18'd0) begin
      fail("reserved egress bits not zero");
    end
    case (kind)
      2'd0: begin
        lines_seen++;
        total_lines++;
        if (address[3:0] != 4'd0 || mask == 4'd0) begin
          fail($sformatf("bad line flit address %h mask %b", address, mask));
        end
        for (int w = 0; w < 4; w++) begin
          logic [31:0] word;
          logic [39:0] word_address;
          int          count;
          word         = data[32*w +: 32];
          word_address = address + 40'(4 * w);
          if (!mask[w]) begin
            if (word != 32'd0) begin
              fail("masked-off word not zero");
            end
            continue;
          end
          count = whole_value(word);
          if (count < 1 || !terms.exists(word_address) || terms[word_address].size() < count) begin
            fail($sformatf("line %h word %0d holds %0d terms, %0d outstanding", address, w, count,
                           terms.exists(word_address) ? terms[word_address].size() : 0));
            continue;
          end
          for (int t = 0; t < count; t++) begin
            int epoch;
            epoch = terms[word_address].pop_front();
            if (epoch > flags_seen_egress) begin
              fail($sformatf("term after flag %0d left before it", epoch));
            end
          end
        end
      end
      2'd1: begin
        logic [39:0] flag_address;
        logic [31:0] flag_value;
        flags_seen_egress++;
        total_flags++;
        if (flag_addresses.size() == 0) begin
          fail("flag store that was never sent");
        end else begin
          flag_address = flag_addresses.pop_front();
          flag_value   = flag_values.pop_front();
          if (address != {flag_address[39:2], 2'd0} || mask != 4'(1 << flag_address[3:2])
              || data != (128'(flag_value) << (32 * flag_address[3:2]))) begin
            fail($sformatf("flag flit %h does not match address %h value %h", flit, flag_address, flag_value));
          end
        end
        foreach (terms[word_address]) begin
          for (int t = 0; t < terms[word_address].size(); t++) begin
            if (terms[word_address][t] < flags_seen_egress) begin
              fail($sformatf("flag %0d left before a term of %h", flags_seen_egress, word_address));
              break;
            end
          end
        end
      end
      2'd2: begin
        if (status_addresses.size() == 0) begin
          fail("status reply that was never asked for");
        end else begin
          logic [39:0] status_address;
          logic [31:0] value;
          bit          check_value;
          status_address = status_addresses.pop_front();
          value          = status_expect.pop_front();
          check_value    = status_checked.pop_front();
          if (address != status_address || mask != 4'b0001 || data[127:32] != 96'd0
              || (check_value && data[31:0] != value)) begin
            fail($sformatf("status reply %h, expected address %h value %h", flit, status_address, value));
          end
        end
      end
      default: begin
        fail("egress kind 3");
      end
    endcase
  endtask

  // One process for every port, at the falling edge. Inputs are driven for
  // the rest of the cycle before this cycle's outputs are counted, so a
  // credit seen in cycle n is used in cycle n + 1 at the earliest.
  always @(negedge clk) begin
    logic [271:0] thru_next;

    // through bus, in every cycle including resets
    if (thru_history.size() == 2) begin
      logic [271:0] sent;
      sent = thru_history.pop_front();
      if ({thru_e_data, thru_e_side} !== sent) begin
        fail("through bus is not two cycles");
      end
    end
    thru_next = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, 16'($urandom)};
    {thru_w_data, thru_w_side} <= thru_next;
    thru_history.push_back(thru_next);

    // drive ingress
    ig_valid <= 1'b0;
    ig_flit  <= {$urandom, $urandom, $urandom};
    if (!in_reset && ingress_enable && send_queue.size() != 0 && ingress_credits > 0
        && ($urandom_range(99) < ingress_rate)) begin
      logic [95:0] flit;
      flit = send_queue.pop_front();
      ig_valid <= 1'b1;
      ig_flit  <= flit;
      ingress_credits--;
      if (trace) begin
        $display("%0d ingress %h", cycle, flit);
      end
      if (first_flit_cycle < 0) begin
        first_flit_cycle = cycle;
      end
      if (flit[95:94] == 2'd0) begin
        logic [39:0] word_address;
        word_address = {flit[39:2], 2'd0};
        terms[word_address].push_back(flags_sent_ingress);
        adds_sent++;
        total_adds++;
      end else if (flit[95:94] == 2'd1) begin
        flags_sent_ingress++;
        flag_addresses.push_back(flit[39:0]);
        flag_values.push_back(flit[71:40]);
      end
    end

    // drive egress credits: 0 always, 1 bursts, 2 withheld
    eg_credit <= 1'b0;
    if (!in_reset && egress_granted - egress_received < 15) begin
      bit give;
      case (egress_policy)
        0: give = 1'b1;
        1: begin
          if (burst_left == 0 && $urandom_range(40) == 0) begin
            burst_left = $urandom_range(15, 1);
          end
          give = burst_left != 0;
          if (give) begin
            burst_left--;
          end
        end
        default: give = 1'b0;
      endcase
      if (give) begin
        eg_credit <= 1'b1;
        egress_given.push_back(cycle);
        egress_granted++;
      end
    end

    if (!in_reset) begin
      // ingress credits
      if (ig_credit) begin
        ingress_credits++;
        ingress_credit_pulses++;
      end
      if (ingress_credits > 4) begin
        fail("more than four ingress credits");
      end

      // egress flits, each on a credit returned two cycles before at least
      if (eg_valid) begin
        int credits_usable;
        credits_usable = 0;
        foreach (egress_given[i]) begin
          if (egress_given[i] <= cycle - 2) begin
            credits_usable++;
          end
        end
        if (credits_usable - egress_received < 1) begin
          fail("egress flit without a credit");
        end
        egress_received++;
        total_flits++;
        if (trace) begin
          $display("%0d egress %h", cycle, eg_flit);
        end
        take_flit(eg_flit);
      end
    end
  end

  // link state of the router, cleared with the block
  task automatic router_reset();
    ingress_credits   = 0;
    egress_given.delete();
    egress_received   = 0;
    egress_granted    = 0;
    burst_left        = 0;
    send_queue.delete();
    terms.delete();
    flag_addresses.delete();
    flag_values.delete();
    status_addresses.delete();
    status_expect.delete();
    status_checked.delete();
    flags_sent_ingress = 0;
    flags_seen_egress  = 0;
    adds_sent          = 0;
    lines_seen         = 0;
  endtask

  // tasks act just after a falling edge, behind the port process
  task automatic step();
    @(negedge clk);
    #1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) step();
  endtask

  // Reset at the minimum length and check the cycle table. Cycle r is the
  // first with rst_n low and e the first with rst_n high again.
  task automatic reset_check(input bit early_credit);
    int r;
    int e;
    int pulses [$];

    step();
    r = cycle;
    rst_n          = 1'b0;
    in_reset       = 1'b1;
    ingress_enable = 1'b0;
    router_reset();

    step();
    if (eg_valid !== 1'b0 || ig_credit !== 1'b0) begin
      fail("eg_valid or ig_credit set in the second reset cycle");
    end

    // an egress credit in r+2 is lost and one in e counts
    step();
    if (eg_valid !== 1'b0 || ig_credit !== 1'b0) begin
      fail("eg_valid or ig_credit set in reset");
    end
    if (early_credit) begin
      force eg_credit = 1'b1;
      egress_policy = 2;
    end

    step();
    e = cycle;
    if (e != r + 3) begin
      fail("reset task lost count of cycles");
    end
    rst_n    = 1'b1;
    in_reset = 1'b0;

    for (int c = e; c < e + 8; c++) begin
      if (c != e) begin
        step();
      end
      if (c == e + 1 && early_credit) begin
        release eg_credit;
        eg_credit = 1'b0;
        egress_given.push_back(e);
        egress_granted = 1;
      end
      if (c <= e + 1 && (eg_valid !== 1'b0 || ig_credit !== 1'b0)) begin
        fail($sformatf("eg_valid or ig_credit set in cycle e+%0d", c - e));
      end
      if (ig_credit === 1'b1) begin
        pulses.push_back(c - e);
      end
    end
    if (pulses.size() != 4 || pulses[0] != 2 || pulses[3] != 5) begin
      fail($sformatf("ingress credits in cycles e+%p, expected e+2 to e+5", pulses));
    end
    ingress_enable = 1'b1;
  endtask

  // reset with a status read waiting, sent on the first credit
  task automatic first_flit_check();
    int e;

    step();
    rst_n          = 1'b0;
    in_reset       = 1'b1;
    ingress_enable = 1'b0;
    router_reset();
    wait_cycles(3);
    e = cycle;
    rst_n            = 1'b1;
    in_reset         = 1'b0;
    egress_policy    = 0;
    ingress_rate     = 100;
    first_flit_cycle = -1;
    expect_status(0, 32'd0, 1'b1);
    ingress_enable = 1'b1;
    wait_cycles(12);
    if (first_flit_cycle != e + 3) begin
      fail($sformatf("first ingress flit in cycle e+%0d, expected e+3", first_flit_cycle - e));
    end
  endtask

  // wait until everything sent has been answered and drained
  task automatic drain(input int limit);
    int start;
    start = cycle;
    while ((send_queue.size() != 0 || status_addresses.size() != 0 || flag_addresses.size() != 0)
           && cycle - start < limit) begin
      step();
    end
    if (cycle - start >= limit) begin
      fail($sformatf("no progress: %0d flits queued, %0d replies and %0d flags outstanding",
                     send_queue.size(), status_addresses.size(), flag_addresses.size()));
    end
  endtask

  // a random address from a small pool whose lines meet in sets
  function automatic logic [39:0] pick_address(input int pool);
    logic [35:0] line;
    int          choice;
    choice = $urandom_range(pool - 1);
    line   = 36'(choice % 16) + 36'(NUM_BANKS * 256 * (choice / 16)) + 36'h123450;
    return {line, 2'($urandom), 2'd0};
  endfunction

  initial begin
    int status_before;
    int credits_before;
    int lines_before;
    int flags_total;

    errors         = 0;
    cycle          = 0;
    rst_n          = 1'b0;
    ig_valid       = 1'b0;
    ig_flit        = '0;
    eg_credit      = 1'b0;
    thru_w_data    = '0;
    thru_w_side    = '0;
    in_reset       = 1'b1;
    ingress_enable = 1'b0;
    ingress_rate   = 100;
    egress_policy  = 0;
    first_flit_cycle = 0;
    flags_total    = 0;
    router_reset();

    // first reset, with an egress credit in the first cycle after it
    wait_cycles(4);
    reset_check(1'b1);
    if (scan_out !== 16'd0) begin
      fail("scan_out not tied low");
    end

    // the early credit alone must allow exactly one reply
    egress_policy = 2;
    expect_status(7, 32'd0, 1'b1);
    expect_status(7, 32'd0, 1'b1);
    wait_cycles(30);
    if (egress_received != 1) begin
      fail($sformatf("%0d egress flits with one credit", egress_received));
    end

    // a second status read stops ingress while the first reply waits
    expect_status(7, 32'd0, 1'b1);
    send_queue.push_back(add_store(40'h10, ONE));
    wait_cycles(4);
    credits_before = ingress_credit_pulses;
    wait_cycles(30);
    if (ingress_credit_pulses - credits_before != 0) begin
      fail("ingress moved behind a second pending status read");
    end
    egress_policy = 0;
    drain(200);

    // configuration and status registers
    send_queue.push_back(config_write(0, 32'd5));
    expect_status(0, NUM_BANKS == 3 ? 32'd4096 : 32'd2048, 1'b1);
    send_queue.push_back(config_write(0, 32'hFF000000));
    expect_status(0, 32'd0, 1'b1);
    send_queue.push_back(config_write(1, 32'h00012345));
    expect_status(1, 32'h2345, 1'b1);
    send_queue.push_back(config_write(1, 32'd0));
    send_queue.push_back(config_write(0, 32'h00FFFFFF));
    expect_status(0, 32'h00FFFFFF, 1'b1);
    send_queue.push_back(config_write(0, 32'd0));
    expect_status(2, 32'd1, 1'b1);
    expect_status(9, 32'd0, 1'b1);
    send_queue.push_back(flag_store(40'h2000_0004, 32'hF1A6_0001));
    flags_total++;
    drain(2000);
    expect_status(4, 32'(flags_total), 1'b1);
    expect_status(3, 32'(lines_seen), 1'b1);
    drain(200);

    // random add-stores with flags and bursty egress credits
    egress_policy = 1;
    ingress_rate  = 80;
    for (int i = 0; i < 600; i++) begin
      if ($urandom_range(60) == 0) begin
        send_queue.push_back(flag_store(40'h3000_0000 + 40'(4 * i), 32'(i)));
        flags_total++;
      end else if ($urandom_range(80) == 0) begin
        expect_status(2, 32'd0, 1'b0);
      end else begin
        send_queue.push_back(add_store(pick_address(48), ONE));
      end
    end
    send_queue.push_back(flag_store(40'h3100_0000, 32'hEEEE));
    flags_total++;
    drain(40000);

    // full rate with credits always returned
    egress_policy = 0;
    ingress_rate  = 100;
    for (int i = 0; i < 400; i++) begin
      send_queue.push_back(add_store({36'(i) + 36'h4000, 4'd0}, ONE));
    end
    status_before = cycle;
    while (send_queue.size() != 0 && cycle - status_before < 2000) begin
      step();
    end
    if (cycle - status_before > 440) begin
      fail($sformatf("400 spread add-stores took %0d cycles", cycle - status_before));
    end
    send_queue.push_back(flag_store(40'h3200_0000, 32'h1));
    flags_total++;
    drain(4000);
    lines_before = lines_seen;
    expect_status(3, 32'(lines_before), 1'b1);
    expect_status(4, 32'(flags_total), 1'b1);
    drain(200);

    // Withheld egress credits around a flag: two lines a bank stay in the
    // eviction buffers after the sweep, and must still leave before the flag.
    egress_policy = 2;
    wait_cycles(20);
    for (int i = 0; i < 2 * NUM_BANKS; i++) begin
      send_queue.push_back(add_store({36'(NUM_BANKS * 256 * (i / NUM_BANKS + 1) + NUM_BANKS * 255 + i % NUM_BANKS), 4'd8}, ONE));
    end
    send_queue.push_back(flag_store(40'h3300_0008, 32'h2));
    wait_cycles(1500);
    egress_policy = 1;
    drain(20000);

    // reset in mid-traffic at the minimum length
    egress_policy = 1;
    for (int i = 0; i < 200; i++) begin
      send_queue.push_back(add_store(pick_address(40), ONE));
    end
    wait_cycles(60);
    reset_check(1'b0);
    egress_policy = 0;
    expect_status(2, 32'd0, 1'b1);
    expect_status(3, 32'd0, 1'b1);
    drain(200);

    // idle flush without a flag
    send_queue.push_back(config_write(1, 32'd40));
    for (int i = 0; i < 30; i++) begin
      send_queue.push_back(add_store(pick_address(24), ONE));
    end
    drain(400);
    wait_cycles(NUM_BANKS * 300 + 400);
    foreach (terms[word_address]) begin
      if (terms[word_address].size() != 0) begin
        fail($sformatf("idle flush left %0d terms of %h", terms[word_address].size(), word_address));
        break;
      end
    end
    send_queue.push_back(config_write(1, 32'd0));
    drain(200);

    // aging at the smallest window and the idle flush, with flags between
    send_queue.push_back(config_write(0, 32'd1));
    send_queue.push_back(config_write(1, 32'd24));
    egress_policy = 1;
    ingress_rate  = 60;
    for (int i = 0; i < 3000; i++) begin
      if ($urandom_range(700) == 0) begin
        send_queue.push_back(flag_store(40'h3500_0000 + 40'(4 * i), 32'(i)));
      end else if ($urandom_range(1) == 0) begin
        send_queue.push_back(add_store(pick_address(40), ONE));
      end else begin
        send_queue.push_back(add_store({36'h5000 + 36'($urandom_range(4095)), 2'($urandom), 2'd0}, ONE));
      end
    end
    send_queue.push_back(flag_store(40'h3600_0000, 32'h4));
    drain(60000);
    send_queue.push_back(config_write(0, 32'd0));
    send_queue.push_back(config_write(1, 32'd0));
    drain(200);

    // reset, first flit at the earliest cycle
    first_flit_check();
    drain(200);

    // closing flag drains every bank
    egress_policy = 1;
    for (int i = 0; i < 100; i++) begin
      send_queue.push_back(add_store(pick_address(64), ONE));
    end
    send_queue.push_back(flag_store(40'h3400_0000, 32'h3));
    drain(20000);

    if (errors == 0) begin
      $display("rau top, %0d banks: %0d add-stores, %0d lines, %0d flags, %0d egress flits checked",
               NUM_BANKS, total_adds, total_lines, total_flags, total_flits);
      $display("1 passed, 0 failed");
    end else begin
      $display("rau top, %0d banks: %0d errors", NUM_BANKS, errors);
      $display("0 passed, 1 failed");
      $error("rau top check failed");
    end
    $finish;
  end

  initial begin
    repeat (400000) @(posedge clk);
    $display("FAIL watchdog");
    $display("0 passed, 1 failed");
    $error("watchdog");
    $finish;
  end

endmodule
