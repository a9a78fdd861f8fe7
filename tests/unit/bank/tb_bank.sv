module tb_bank;

  parameter int TAG_WIDTH = 26;
  parameter int EPOCH_WIDTH = 4;

  import "DPI-C" function int unsigned fp32_reference_add(input int unsigned augend, input int unsigned addend);
  import "DPI-C" function int unsigned fp32_reference_canonical(input int unsigned value);

  typedef longint unsigned key_t;

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic                   push_valid = 1'b0;
  logic [TAG_WIDTH-1:0]   push_tag = '0;
  logic [7:0]             push_index = '0;
  logic [1:0]             push_word = '0;
  logic [31:0]            push_value = '0;
  logic                   push_ready;
  logic                   flush_start = 1'b0;
  logic [EPOCH_WIDTH-1:0] epoch = '0;
  logic                   aging_on = 1'b0;
  logic                   idle;
  logic                   dirty_any;
  logic                   evict_valid;
  logic [TAG_WIDTH+7:0]   evict_quotient;
  logic [3:0]             evict_mask;
  logic [127:0]           evict_data;
  logic                   evict_pop = 1'b0;
  logic                   evict_empty;

  rau_bank #(
    .TAG_WIDTH  (TAG_WIDTH),
    .EPOCH_WIDTH(EPOCH_WIDTH)
  ) u_bank (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .push_valid    (push_valid),
    .push_tag      (push_tag),
    .push_index    (push_index),
    .push_word     (push_word),
    .push_value    (push_value),
    .push_ready    (push_ready),
    .flush_start   (flush_start),
    .epoch         (epoch),
    .aging_on      (aging_on),
    .idle          (idle),
    .dirty_any     (dirty_any),
    .evict_valid   (evict_valid),
    .evict_quotient(evict_quotient),
    .evict_mask    (evict_mask),
    .evict_data    (evict_data),
    .evict_pop     (evict_pop),
    .evict_empty   (evict_empty)
  );

  always #5 clk = ~clk;

  longint unsigned cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // scoreboard: every term of a word address, and how many have left in evicted lines
  int unsigned terms [key_t][$];
  int          consumed [key_t];
  int unsigned errors = 0;
  int unsigned evictions = 0;
  int unsigned pop_percent = 100;

  function automatic key_t word_key(input logic [TAG_WIDTH-1:0] tag, input logic [7:0] index, input logic [1:0] word);
    return key_t'({tag, index, word});
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // an evicted word must be the sum of the next unsent terms of its address, in order
  task automatic check_eviction();
    logic [TAG_WIDTH-1:0] tag;
    logic [7:0]           index;
    logic [31:0]          value;
    logic [31:0]          total;
    key_t                 key;
    int                   start;
    int                   length;
    bit                   found;
    tag = evict_quotient[TAG_WIDTH+7:8];
    index = evict_quotient[7:0];
    evictions++;
    if (evict_mask == 4'b0000)
      fail("eviction with an empty mask");
    for (int w = 0; w < 4; w++) begin
      value = evict_data[32*w +: 32];
      if (!evict_mask[w]) begin
        if (value != 32'd0)
          fail($sformatf("set %0d word %0d outside the mask is %h", index, w, value));
        continue;
      end
      key = word_key(tag, index, 2'(w));
      if (!terms.exists(key) || consumed[key] >= terms[key].size()) begin
        fail($sformatf("set %0d tag %h word %0d evicted %h with no term pending", index, tag, w, value));
        continue;
      end
      start = consumed[key];
      total = fp32_reference_canonical(terms[key][start]);
      length = 1;
      found = total == value;
      while (!found && start + length < terms[key].size()) begin
        total = fp32_reference_add(total, terms[key][start+length]);
        length++;
        found = total == value;
      end
      if (found)
        consumed[key] = start + length;
      else
        fail($sformatf("set %0d tag %h word %0d evicted %h, no prefix of %0d pending terms matches",
                       index, tag, w, value, terms[key].size() - start));
    end
  endtask

  always @(negedge clk) begin
    evict_pop = 1'b0;
    if (!rst && evict_valid && $urandom_range(0, 99) < pop_percent) begin
      check_eviction();
      evict_pop = 1'b1;
    end
  end

  // port and pipeline monitors
  int unsigned     sram_reads = 0;
  int unsigned     sram_writes = 0;
  int unsigned     ready_low = 0;
  longint unsigned watch_cycle = 0;
  logic [7:0]      watch_index = '0;
  bit              watch_active = 1'b0;
  int              watch_latency = -1;

  always @(negedge clk) begin
    if (!rst) begin
      if (u_bank.u_data_ram.u_macro.ce_in !== u_bank.u_tag_ram.u_macro.ce_in)
        fail("data and tag SRAM enables differ");
      if (u_bank.u_data_ram.u_macro.ce_in === 1'bx || u_bank.u_data_ram.u_macro.we_in === 1'bx)
        fail("unknown SRAM control");
      if (u_bank.u_data_ram.u_macro.ce_in && !u_bank.u_data_ram.u_macro.we_in)
        sram_reads++;
      if (u_bank.u_data_ram.u_macro.ce_in && u_bank.u_data_ram.u_macro.we_in) begin
        sram_writes++;
        if (watch_active && u_bank.u_data_ram.u_macro.addr_in == watch_index) begin
          watch_latency = int'(cycle - watch_cycle);
          watch_active = 1'b0;
        end
      end
      if (u_bank.a2_valid && u_bank.a2_evict && u_bank.evict_free == 3'd0 && !evict_pop)
        fail("eviction into a full buffer");
      if (!push_ready)
        ready_low++;
    end
  end

  longint unsigned trace_from = 0;
  longint unsigned trace_to = 0;

  always @(negedge clk)
    if (cycle >= trace_from && cycle < trace_to)
      $display("trace %0d: push %b ready %b head %b/%0d add %b sweep %b force %b pend %b count %0d free %0d may %0d busy %b rd %b/%0d q %0d",
               cycle, push_valid, push_ready, u_bank.head_valid, u_bank.head_index, u_bank.add_issue, u_bank.sweep_issue,
               u_bank.force_sweep, u_bank.sweep_pending, u_bank.backlog_count, u_bank.evict_free, u_bank.may_evict,
               u_bank.port_busy, u_bank.rd_valid, u_bank.rd_index, u_bank.u_queue.count);

  // stimulus helpers, each called and returning at a falling edge
  function automatic logic [31:0] random_value();
    logic [31:0] value;
    value = $urandom;
    value[30:23] = 8'($urandom_range(120, 134));
    return value;
  endfunction

  task automatic push(input logic [TAG_WIDTH-1:0] tag, input logic [7:0] index, input logic [1:0] word,
                      input logic [31:0] value);
    key_t key;
    while (!push_ready)
      @(negedge clk);
    key = word_key(tag, index, word);
    if (!consumed.exists(key))
      consumed[key] = 0;
    terms[key].push_back(value);
    push_valid = 1'b1;
    push_tag = tag;
    push_index = index;
    push_word = word;
    push_value = value;
    @(negedge clk);
    push_valid = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic drain();
    int guard;
    guard = 0;
    while (!(idle && evict_empty) && guard < 100000) begin
      @(negedge clk);
      guard++;
    end
    wait_cycles(2);
    if (!(idle && evict_empty))
      fail("bank did not drain");
  endtask

  task automatic flush_all();
    int guard;
    flush_start = 1'b1;
    @(negedge clk);
    flush_start = 1'b0;
    guard = 0;
    while (!(idle && evict_empty && !dirty_any) && guard < 100000) begin
      @(negedge clk);
      guard++;
    end
    if (dirty_any)
      fail("dirty sets remain after a flush");
    foreach (terms[key])
      if (consumed[key] != terms[key].size())
        fail($sformatf("word %h: %0d of %0d terms sent", key, consumed[key], terms[key].size()));
  endtask

  task automatic expect_evictions(input int unsigned start, input int unsigned count, input string what);
    if (evictions - start != count)
      fail($sformatf("%s: %0d evictions, expected %0d", what, evictions - start, count));
  endtask

  task automatic phase(input string name);
    $display("cycle %0d: %s", cycle, name);
  endtask

  // forced sweeps must clear old sets within a pass even when a stream leaves no free cycle
  task automatic saturated_aging();
    longint unsigned start;
    int              remaining;
    phase("aging pass under a saturating two-line stream");
    epoch = '0;
    for (int s = 2; s < 256; s++)
      push(TAG_WIDTH'(7), 8'(s), 2'(s), random_value());
    drain();
    epoch = EPOCH_WIDTH'(2);
    aging_on = 1'b1;
    start = cycle;
    remaining = 254;
    while (remaining > 0 && cycle - start < 20000) begin
      push(TAG_WIDTH'(9), 8'd0, 2'd0, random_value());
      push(TAG_WIDTH'(9), 8'd1, 2'd1, random_value());
      remaining = 0;
      for (int s = 2; s < 256; s++)
        remaining += int'(u_bank.dirty[s]);
    end
    $display("  %0d cycles to clear 254 old sets, %0d left", cycle - start, remaining);
    if (remaining != 0 || cycle - start > 16384)
      fail("aging pass took longer than 16,384 cycles");
    aging_on = 1'b0;
    drain();
  endtask

  int unsigned evictions_before;
  int unsigned reads_before;
  int unsigned writes_before;
  int unsigned ready_before;
  int          seed = 1;
  int          pushed;
  int          spread_period [2] = '{4, 3};

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($urandom(seed));

    wait_cycles(4);
    rst = 1'b0;
    wait_cycles(2);

    phase("same address at gaps 0 to 5");
    for (int gap = 0; gap <= 5; gap++) begin
      evictions_before = evictions;
      for (int n = 0; n < 12; n++) begin
        push(TAG_WIDTH'(gap + 1), 8'(10 + gap), 2'(gap), random_value());
        wait_cycles(gap);
      end
      drain();
      expect_evictions(evictions_before, 0, "same address without conflict");
    end
    evictions_before = evictions;
    flush_all();
    expect_evictions(evictions_before, 6, "flush after same-address runs");

    phase("other words of one line");
    evictions_before = evictions;
    for (int n = 0; n < 40; n++) begin
      push(TAG_WIDTH'(3), 8'd20, 2'($urandom_range(0, 3)), random_value());
      wait_cycles($urandom_range(0, 4));
    end
    flush_all();
    expect_evictions(evictions_before, 1, "one line, several words");

    phase("other tags in one set");
    for (int gap = 0; gap <= 5; gap++) begin
      evictions_before = evictions;
      for (int n = 0; n < 10; n++) begin
        push(TAG_WIDTH'(100 + n), 8'd30, 2'(n), random_value());
        wait_cycles(gap);
      end
      drain();
      expect_evictions(evictions_before, 9, "conflict misses");
      flush_all();
    end

    phase("old-line hit");
    epoch = EPOCH_WIDTH'(0);
    evictions_before = evictions;
    push(TAG_WIDTH'(5), 8'd40, 2'd1, random_value());
    drain();
    epoch = EPOCH_WIDTH'(1);
    push(TAG_WIDTH'(5), 8'd40, 2'd1, random_value());
    drain();
    expect_evictions(evictions_before, 0, "hit one epoch old");
    epoch = EPOCH_WIDTH'(2);
    push(TAG_WIDTH'(5), 8'd40, 2'd2, random_value());
    drain();
    expect_evictions(evictions_before, 1, "hit two epochs old");
    epoch = {EPOCH_WIDTH{1'b1}};
    push(TAG_WIDTH'(5), 8'd40, 2'd2, random_value());
    push(TAG_WIDTH'(5), 8'd40, 2'd2, random_value());
    drain();
    expect_evictions(evictions_before, 2, "epoch wrapped");
    flush_all();

    phase("single address every two cycles");
    evictions_before = evictions;
    reads_before = sram_reads;
    writes_before = sram_writes;
    ready_before = ready_low;
    for (int n = 0; n < 1000; n++) begin
      push(TAG_WIDTH'(11), 8'd50, 2'd3, random_value());
      wait_cycles(1);
    end
    drain();
    $display("  %0d reads, %0d writes, push_ready low %0d cycles", sram_reads - reads_before,
             sram_writes - writes_before, ready_low - ready_before);
    if (sram_reads - reads_before != 1 || sram_writes - writes_before != 1000 || ready_low != ready_before)
      fail("single-address stream is not one read and one write per term");
    flush_all();

    foreach (spread_period[i]) begin
      phase($sformatf("one add-store every %0d cycles over all sets", spread_period[i]));
      ready_before = ready_low;
      for (int n = 0; n < 3000; n++) begin
        push(TAG_WIDTH'($urandom_range(0, 3)), 8'($urandom), 2'($urandom), random_value());
        wait_cycles(spread_period[i] - 1);
      end
      drain();
      if (ready_low != ready_before)
        fail("spread traffic did not keep up");
      flush_all();
    end

    phase("sweeps during a single-address stream");
    for (int s = 0; s < 256; s += 3)
      push(TAG_WIDTH'(21), 8'(s), 2'(s), random_value());
    drain();
    aging_on = 1'b1;
    ready_before = ready_low;
    for (int n = 0; n < 3000; n++) begin
      push(TAG_WIDTH'(12), 8'd60, 2'(n % 3), random_value());
      if (n % 200 == 199)
        epoch = epoch + EPOCH_WIDTH'(1);
      if (n % 700 == 350) begin
        flush_start = 1'b1;
        @(negedge clk);
        flush_start = 1'b0;
      end else begin
        wait_cycles(1);
      end
      if (n % 97 == 0)
        push(TAG_WIDTH'(22 + n % 5), 8'($urandom), 2'($urandom), random_value());
    end
    drain();
    if (ready_low != ready_before)
      fail($sformatf("the stream stalled behind sweeps for %0d cycles", ready_low - ready_before));
    aging_on = 1'b0;
    flush_all();

    phase("lone add-stores while sweeps run");
    for (int s = 0; s < 256; s++)
      push(TAG_WIDTH'(31), 8'(s), 2'(s), random_value());
    drain();
    aging_on = 1'b1;
    epoch = epoch + EPOCH_WIDTH'(2);
    flush_start = 1'b1;
    @(negedge clk);
    flush_start = 1'b0;
    for (int n = 0; n < 40; n++) begin
      wait_cycles($urandom_range(6, 20));
      // half of them go to the set that a sweep is about to take
      watch_index = n % 2 == 0 ? u_bank.sweep_index : 8'($urandom);
      watch_cycle = cycle;
      watch_active = 1'b1;
      watch_latency = -1;
      push(TAG_WIDTH'(32), watch_index, 2'd0, random_value());
      wait_cycles(8);
      if (watch_latency != 5)
        fail($sformatf("lone add-store to set %0d written %0d cycles after its push", watch_index, watch_latency));
    end
    aging_on = 1'b0;
    drain();
    flush_all();

    phase("eviction buffer full with evict_pop low");
    pop_percent = 0;
    evictions_before = evictions;
    ready_before = ready_low;
    pushed = 0;
    while (push_ready && pushed < 40) begin
      push(TAG_WIDTH'(200 + pushed), 8'(70 + pushed % 3), 2'(pushed), random_value());
      pushed++;
    end
    wait_cycles(20);
    $display("  %0d add-stores taken before the queue filled", pushed);
    if (u_bank.evict_free != 3'd0 || ready_low == ready_before)
      fail("a blocked egress did not fill the buffer and the queue");
    if (!evict_valid)
      fail("no eviction offered");
    pop_percent = 30;
    for (; pushed < 40; pushed++)
      push(TAG_WIDTH'(200 + pushed), 8'(70 + pushed % 3), 2'(pushed), random_value());
    drain();
    pop_percent = 100;
    flush_all();
    expect_evictions(evictions_before, 40, "all lines of the blocked run");

    phase("random traffic with random sweeps and pops");
    pop_percent = 60;
    aging_on = 1'b1;
    for (int n = 0; n < 20000; n++) begin
      push(TAG_WIDTH'($urandom_range(0, 2)), 8'($urandom_range(0, 7)), 2'($urandom), random_value());
      wait_cycles($urandom_range(0, 3) == 0 ? $urandom_range(0, 6) : 0);
      if ($urandom_range(0, 299) == 0)
        epoch = epoch + EPOCH_WIDTH'(1);
      if ($urandom_range(0, 999) == 0) begin
        flush_start = 1'b1;
        @(negedge clk);
        flush_start = 1'b0;
      end
    end
    aging_on = 1'b0;
    drain();
    pop_percent = 100;
    flush_all();

    saturated_aging();
    flush_all();

    // the SRAMs keep their lines over a reset, and only the cleared dirty bits make them empty
    phase("reset in mid-traffic");
    aging_on = 1'b1;
    for (int n = 0; n < 300; n++)
      push(TAG_WIDTH'($urandom_range(0, 1)), 8'($urandom_range(0, 15)), 2'($urandom), random_value());
    rst = 1'b1;
    wait_cycles(3);
    terms.delete();
    consumed.delete();
    rst = 1'b0;
    if (dirty_any || !idle || !evict_empty)
      fail("state left over after reset");
    evictions_before = evictions;
    for (int n = 0; n < 300; n++)
      push(TAG_WIDTH'($urandom_range(0, 1)), 8'($urandom_range(0, 15)), 2'($urandom), random_value());
    aging_on = 1'b0;
    drain();
    flush_all();

    $display("bank: %0d evictions checked, %0d errors", evictions, errors);
    if (errors != 0)
      $fatal(1, "bank unit test failed");
    $finish;
  end

endmodule
