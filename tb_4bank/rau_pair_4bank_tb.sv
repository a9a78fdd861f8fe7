`timescale 1ns/1ps

module rau_pair_4bank_tb;

  localparam int BUILT_BANKS = 4;
  localparam int THROUGH_LATENCY = 4;

  logic clk = 1'b1;
  logic w_rst_n;
  logic w_ig_valid;
  logic [95:0] w_ig_flit;
  logic w_ig_credit;
  logic w_eg_valid;
  logic [191:0] w_eg_flit;
  logic w_eg_credit;
  logic w_scan_en;
  logic [15:0] w_scan_in;
  logic [15:0] w_scan_out;
  logic e_rst_n;
  logic e_ig_valid;
  logic [95:0] e_ig_flit;
  logic e_ig_credit;
  logic e_eg_valid;
  logic [191:0] e_eg_flit;
  logic e_eg_credit;
  logic e_scan_en;
  logic [15:0] e_scan_in;
  logic [15:0] e_scan_out;
  logic [255:0] thru_w_data = '0;
  logic [15:0] thru_w_side = '0;
  logic [255:0] thru_e_data;
  logic [15:0] thru_e_side;

  rau_pair_4bank dut (
    .clk(clk),
    .w_rst_n(w_rst_n),
    .w_ig_valid(w_ig_valid),
    .w_ig_flit(w_ig_flit),
    .w_ig_credit(w_ig_credit),
    .w_eg_valid(w_eg_valid),
    .w_eg_flit(w_eg_flit),
    .w_eg_credit(w_eg_credit),
    .w_scan_en(w_scan_en),
    .w_scan_in(w_scan_in),
    .w_scan_out(w_scan_out),
    .e_rst_n(e_rst_n),
    .e_ig_valid(e_ig_valid),
    .e_ig_flit(e_ig_flit),
    .e_ig_credit(e_ig_credit),
    .e_eg_valid(e_eg_valid),
    .e_eg_flit(e_eg_flit),
    .e_eg_credit(e_eg_credit),
    .e_scan_en(e_scan_en),
    .e_scan_in(e_scan_in),
    .e_scan_out(e_scan_out),
    .thru_w_data(thru_w_data),
    .thru_w_side(thru_w_side),
    .thru_e_data(thru_e_data),
    .thru_e_side(thru_e_side)
  );

  rau_pair_4bank_link west (
    .clk(clk),
    .rst_n(w_rst_n),
    .ig_valid(w_ig_valid),
    .ig_flit(w_ig_flit),
    .ig_credit(w_ig_credit),
    .eg_valid(w_eg_valid),
    .eg_flit(w_eg_flit),
    .eg_credit(w_eg_credit),
    .scan_en(w_scan_en),
    .scan_in(w_scan_in)
  );

  rau_pair_4bank_link east (
    .clk(clk),
    .rst_n(e_rst_n),
    .ig_valid(e_ig_valid),
    .ig_flit(e_ig_flit),
    .ig_credit(e_ig_credit),
    .eg_valid(e_eg_valid),
    .eg_flit(e_eg_flit),
    .eg_credit(e_eg_credit),
    .scan_en(e_scan_en),
    .scan_in(e_scan_in)
  );

  string test_name;

  task automatic fail(string message);
    $display("BENCH FAIL cycle %0d (%s): %s", west.cycle, test_name, message);
    $fatal(1, "%s", message);
  endtask

  // clock and watchdog

  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    if (west.cycle > west.watchdog_cycles && west.cycle > east.watchdog_cycles)
      fail($sformatf("watchdog: no end after %0d cycles", west.cycle));

  // through bus
  // A new beat goes in at the west port in every cycle, and the east port must show the beat of
  // four cycles before in every cycle, whatever either instance is doing.

  logic [271:0] beats [THROUGH_LATENCY];
  logic [271:0] beat;
  longint beats_sent = 0;
  longint through_checked = 0;
  longint checked_in_west_reset = 0;
  longint checked_in_east_reset = 0;

  function automatic logic [271:0] next_beat();
    logic [271:0] value;
    for (int i = 0; i < 9; i++)
      value[32 * i +: 32] = $urandom;
    // every tenth beat a plain pattern: all zeros, all ones or one bit set
    case ($urandom_range(29))
      0: value = '0;
      1: value = '1;
      2: value = 272'd1 << $urandom_range(271);
      default: ;
    endcase
    return value;
  endfunction

  always @(negedge clk) begin
    if (beats_sent >= THROUGH_LATENCY) begin
      if ({thru_e_data, thru_e_side} !== beats[THROUGH_LATENCY - 1])
        fail($sformatf("through bus: east port %h/%h, expected %h/%h from the west port %0d cycles before",
                       thru_e_side, thru_e_data, beats[THROUGH_LATENCY - 1][15:0], beats[THROUGH_LATENCY - 1][271:16],
                       THROUGH_LATENCY));
      through_checked++;
      checked_in_west_reset += longint'(!w_rst_n);
      checked_in_east_reset += longint'(!e_rst_n);
    end
    for (int i = THROUGH_LATENCY - 1; i > 0; i--)
      beats[i] = beats[i - 1];
    beat = next_beat();
    {thru_w_data, thru_w_side} = beat;
    beats[0] = beat;
    beats_sent++;
  end

  // what each instance takes and sends while the other is in reset alone

  longint west_alone = 0;
  longint east_alone = 0;
  longint east_flits_in = 0;
  longint east_flits_out = 0;
  longint west_flits_in = 0;
  longint west_flits_out = 0;

  always @(posedge clk) begin
    if (!w_rst_n && e_rst_n) begin
      west_alone++;
      east_flits_in += longint'(e_ig_valid);
      east_flits_out += longint'(e_eg_valid);
    end
    if (!e_rst_n && w_rst_n) begin
      east_alone++;
      west_flits_in += longint'(w_ig_valid);
      west_flits_out += longint'(w_eg_valid);
    end
  end

  // resets

  // One instance is reset at the minimum length in its own mixed traffic, while the other keeps
  // its credits prompt and its ingress full. The other must keep its counts and terms.
  task automatic reset_alone(bit east_side, int iteration);
    if (east_side) begin
      west.credit_mode = west.CREDIT_PROMPT;
      west.ig_rate = 100;
    end else begin
      east.credit_mode = east.CREDIT_PROMPT;
      east.ig_rate = 100;
    end
    fork
      begin
        if (east_side) begin
          east.reset_prelude(iteration);
          east.short_reset(iteration % 3);
          east.wait_quiet(2000);
        end else begin
          west.reset_prelude(iteration);
          west.short_reset(iteration % 3);
          west.wait_quiet(2000);
        end
      end
      if (east_side)
        west.traffic(west.PATTERN_MIXED, 100000);
      else
        east.traffic(east.PATTERN_MIXED, 100000);
    join_any
    disable fork;

    if (east_side) begin
      west.send(west.status_read(2));
      west.send(west.status_read(4));
      west.flush_and_wait();
    end else begin
      east.send(east.status_read(2));
      east.send(east.status_read(4));
      east.flush_and_wait();
    end
  endtask

  // both from mid-traffic, at the minimum length and in the same cycles
  task automatic reset_together(int iteration);
    int cycles;
    cycles = $urandom_range(300, 1);
    fork
      west.traffic(west.PATTERN_MIXED, cycles);
      east.traffic(east.PATTERN_MIXED, cycles);
    join
    fork
      west.short_reset(iteration % 3);
      east.short_reset((iteration + 2) % 3);
    join
    if (west.reset_start != east.reset_start || west.reset_end - west.reset_start != 3 ||
        east.reset_end - east.reset_start != 3)
      fail($sformatf("resets not together at the minimum length: west cycles %0d to %0d, east %0d to %0d",
                     west.reset_start, west.reset_end, east.reset_start, east.reset_end));
    fork
      west.wait_quiet(2000);
      east.wait_quiet(2000);
    join
  endtask

  task automatic run_resets();
    west.watchdog_cycles = 50000;
    east.watchdog_cycles = 50000;
    west.reset_left = 3;
    east.reset_left = 3;
    repeat (12)
      @(posedge clk);
    for (int iteration = 0; iteration < 10; iteration++)
      reset_alone(iteration % 2 == 0, iteration);
    for (int iteration = 0; iteration < 6; iteration++)
      reset_together(iteration);

    $display("west reset alone for %0d cycles, while east took %0d flits and sent %0d", west_alone, east_flits_in,
             east_flits_out);
    $display("east reset alone for %0d cycles, while west took %0d flits and sent %0d", east_alone, west_flits_in,
             west_flits_out);
    if (west_alone == 0 || east_alone == 0)
      fail("an instance was never reset alone");
    if (east_flits_in == 0 || east_flits_out == 0 || west_flits_in == 0 || west_flits_out == 0)
      fail("an instance stopped its links while the other was in reset");
    if (checked_in_west_reset == 0 || checked_in_east_reset == 0)
      fail("no through-bus beat was checked during a reset of each instance");
  endtask

  initial begin : main
    string west_program;
    string east_program;
    int unsigned seed;
    int num_banks;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "pair";
    if (!$value$plusargs("west=%s", west_program))
      west_program = (test_name == "pair") ? "mixed" : test_name;
    if (!$value$plusargs("east=%s", east_program))
      east_program = (test_name == "pair") ? "mixed" : test_name;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("banks=%d", num_banks))
      num_banks = BUILT_BANKS;
    if (test_name == "pair")
      test_name = {west_program, "/", east_program};
    if (num_banks != BUILT_BANKS)
      fail($sformatf("+banks=%0d, but the pair was built with %0d banks", num_banks, BUILT_BANKS));
    void'($urandom(seed));
    west.settings({"west ", west_program}, seed, num_banks, "west_");
    east.settings({"east ", east_program}, seed + 1, num_banks, "east_");

    if (test_name == "resets") begin
      run_resets();
    end else begin
      west.reset_left = 3;
      east.reset_left = 3;
      repeat (12)
        @(posedge clk);
      fork
        west.run(west_program);
        east.run(east_program);
      join
    end

    fork
      west.finish_checks();
      east.finish_checks();
    join
    if (through_checked < 100)
      fail($sformatf("only %0d through-bus beats were checked", through_checked));
    $display("through bus: %0d beats checked, %0d during a west and %0d during an east reset", through_checked,
             checked_in_west_reset, checked_in_east_reset);
    $display("west: %0d flits in, %0d out; east: %0d in, %0d out", west.ingress_sent_total, west.egress_total,
             east.ingress_sent_total, east.egress_total);
    $display("BENCH PASS");
    $finish;
  end

endmodule

// the router end of one instance's links, with the project's scoreboard and programs
module rau_pair_4bank_link (
  input  logic clk,
  output logic rst_n = 1'b0,
  output logic ig_valid = 1'b0,
  output logic [95:0] ig_flit = '0,
  input  logic ig_credit,
  input  logic eg_valid,
  input  logic [191:0] eg_flit,
  output logic eg_credit = 1'b0,
  output logic scan_en = 1'b0,
  output logic [15:0] scan_in = '0
);

  `include "rau_router.svh"
  `include "rau_tests.svh"

  always @(negedge clk) begin
    drive_link();
    monitor_link();
    cycle++;
  end

  // reference of fp32 addition
  // The exact sum of the two terms is formed as an integer in units of 2^-149 and rounded to 24
  // significant bits, nearest with ties to even, as the interface manual states it. It shares no
  // code with the scoreboard's adder, and each is checked against the other and the vectors.

  localparam int EXACT_WIDTH = 284;

  typedef logic signed [EXACT_WIDTH-1:0] exact_t;

  typedef struct {
    logic [31:0] sum;
    bit overflow;
    bit all_ones;
    bit tie;
    bit round_up;
    bit rounding_carry;
    bit magnitude_carry;
    int exponent_before;
  } rounding_t;

  function automatic exact_t exact_value(logic [31:0] x);
    exact_t magnitude;
    if (x[30:23] == 8'd0)
      return '0;
    magnitude = exact_t'({1'b1, x[22:0]}) <<< (int'(x[30:23]) - 1);
    return x[31] ? -magnitude : magnitude;
  endfunction

  function automatic rounding_t reference_add(logic [31:0] a, logic [31:0] b);
    rounding_t result;
    bit a_nan;
    bit b_nan;
    bit a_infinite;
    bit b_infinite;
    bit sign;
    exact_t total;
    exact_t magnitude;
    exact_t remainder;
    exact_t half;
    exact_t one;
    logic [24:0] significand;
    int top;
    int dropped;
    int exponent;
    result = '{sum: 32'd0, exponent_before: 0, default: 1'b0};
    a_nan = a[30:23] == 8'hff && a[22:0] != 23'd0;
    b_nan = b[30:23] == 8'hff && b[22:0] != 23'd0;
    a_infinite = a[30:23] == 8'hff && a[22:0] == 23'd0;
    b_infinite = b[30:23] == 8'hff && b[22:0] == 23'd0;

    if (a_nan || b_nan || (a_infinite && b_infinite && a[31] != b[31])) begin
      result.sum = 32'h7fc0_0000;
      return result;
    end
    if (a_infinite || b_infinite) begin
      result.sum = a_infinite ? a : b;
      return result;
    end

    total = exact_value(a) + exact_value(b);
    if (total == 0) begin
      // two zeros keep the sign only if both are negative, and a cancellation gives +0
      if (a[30:23] == 8'd0 && b[30:23] == 8'd0)
        result.sum = {a[31] & b[31], 31'd0};
      return result;
    end
    sign = total < 0;
    magnitude = sign ? -total : total;
    top = EXACT_WIDTH - 1;
    while (!magnitude[top])
      top--;

    // below the smallest normal the exact sum is flushed to a zero of its sign
    if (top < 23) begin
      result.sum = {sign, 31'd0};
      return result;
    end

    dropped = top - 23;
    one = 1;
    significand = 25'(magnitude >>> dropped);
    remainder = magnitude & ((one <<< dropped) - 1);
    half = (dropped > 0) ? one <<< (dropped - 1) : '0;
    result.all_ones = significand[23:0] == 24'hff_ffff;
    result.tie = dropped > 0 && remainder == half;
    result.exponent_before = top - 22;
    result.magnitude_carry = result.exponent_before > int'(a[30:23]) && result.exponent_before > int'(b[30:23]);
    result.round_up = dropped > 0 && (remainder > half || (result.tie && significand[0]));
    if (result.round_up)
      significand = significand + 25'd1;
    if (significand[24]) begin
      significand = significand >> 1;
      dropped++;
      result.rounding_carry = 1'b1;
    end
    exponent = dropped + 1;
    if (exponent >= 255) begin
      result.overflow = 1'b1;
      result.sum = {sign, 8'hff, 23'd0};
      return result;
    end
    result.sum = {sign, exponent[7:0], significand[22:0]};
    return result;
  endfunction

  // the reference against the scoreboard's adder and the vectors, before any flit
  task automatic check_reference();
    logic [95:0] vectors [1024];
    rounding_t expected;
    foreach (vectors[i])
      vectors[i] = '1;
    $readmemh("tests/cases/fp_add.hex", vectors);
    foreach (vectors[i]) begin
      if (vectors[i] == '1) begin
        fail("tests/cases/fp_add.hex holds fewer than 1024 vectors");
        return;
      end
      expected = reference_add(vectors[i][95:64], vectors[i][63:32]);
      if (expected.sum != vectors[i][31:0] || fadd(vectors[i][95:64], vectors[i][63:32]) != vectors[i][31:0]) begin
        fail($sformatf("references: %h + %h gives %h and %h, vector %0d expects %h", vectors[i][95:64],
                       vectors[i][63:32], expected.sum, fadd(vectors[i][95:64], vectors[i][63:32]), i, vectors[i][31:0]));
        return;
      end
    end
  endtask

  // terms whose sums round across the last place

  localparam int KIND_ALL_ONES = 0;
  localparam int KIND_BORROW = 1;
  localparam int KIND_SAME_EXPONENT = 2;
  localparam int KIND_TIE = 3;
  localparam int KIND_NEAR = 4;

  // the order in which each bank takes the kinds, all-ones sums most often
  localparam int KIND_ORDER [8] = '{KIND_ALL_ONES, KIND_TIE, KIND_ALL_ONES, KIND_SAME_EXPONENT, KIND_ALL_ONES, KIND_BORROW,
                                    KIND_ALL_ONES, KIND_NEAR};

  // The larger term has significand MA and exponent e, the smaller MB and exponent e - d. With
  // MA = 2^24 - 1 - (MB >> d), their exact sum is all ones in 24 bits, with the d low bits of MB
  // below the rounding point, so those bits decide between a tie, more or less than half, and none.
  function automatic logic [23:0] low_bits(int distance, int pattern);
    logic [23:0] significand;
    logic [23:0] half;
    significand = {1'b1, 23'($urandom)};
    if (distance == 0 || distance > 23)
      return significand;
    half = 24'd1 << (distance - 1);
    case (pattern)
      0: significand = (significand & ~((half << 1) - 24'd1)) | half;
      1: significand = (significand & ~((half << 1) - 24'd1)) | (half + 24'(distance > 1));
      2: significand = (significand & ~((half << 1) - 24'd1)) | (half - 24'd1);
      3: significand = significand & ~((half << 1) - 24'd1);
      4: significand = significand | ((half << 1) - 24'd1);
      default: ;
    endcase
    return significand;
  endfunction

  function automatic int case_exponent();
    case ($urandom_range(9))
      0, 1, 2, 3, 4: return 254;
      5: return 253;
      6: return $urandom_range(30, 1);
      default: return $urandom_range(254, 1);
    endcase
  endfunction

  task automatic rounding_terms(int kind, output logic [31:0] first, output logic [31:0] second);
    int exponent;
    int distance;
    bit sign;
    logic [23:0] larger;
    logic [23:0] smaller;
    logic [31:0] swap;
    exponent = case_exponent();
    sign = 1'($urandom);
    case (kind)
      KIND_ALL_ONES: begin
        distance = ($urandom_range(3) == 0) ? $urandom_range(27, 1) : $urandom_range(4, 1);
        if (distance > exponent - 1)
          distance = exponent - 1;
        if (distance == 0) begin
          smaller = 24'hff_ffff;
          larger = 24'hff_ffff;
        end else begin
          smaller = (distance == 24 && $urandom_range(1) == 0) ? 24'h80_0000 : low_bits(distance, $urandom_range(5));
          larger = 24'hff_ffff - (smaller >> distance);
        end
        first = {sign, 8'(exponent), larger[22:0]};
        second = {sign, 8'(exponent - distance), smaller[22:0]};
      end
      // a power of two less a term 24 to 26 places below it, all ones after the borrow
      KIND_BORROW: begin
        distance = $urandom_range(26, 24);
        if (exponent <= distance)
          exponent = distance + 1 + $urandom_range(254 - distance - 1);
        smaller = ($urandom_range(2) == 0) ? 24'h80_0000 : {1'b1, 23'($urandom)};
        first = {sign, 8'(exponent), 23'd0};
        second = {!sign, 8'(exponent - distance), smaller[22:0]};
      end
      // carry out of the significand, with the dropped bit a tie or zero
      KIND_SAME_EXPONENT: begin
        distance = $urandom_range(1);
        if (exponent == 1)
          distance = 0;
        larger = {1'b1, 23'($urandom)};
        smaller = {1'b1, 23'($urandom)};
        first = {sign, 8'(exponent), larger[22:0]};
        second = {sign, 8'(exponent - distance), smaller[22:0]};
      end
      // half a unit in the last place of a random significand, exactly, or a little more or less
      KIND_TIE: begin
        distance = 24;
        if (exponent <= distance)
          exponent = 25 + $urandom_range(229);
        larger = {1'b1, 23'($urandom)};
        case ($urandom_range(3))
          0, 1: smaller = 24'h80_0000;
          2: smaller = 24'h80_0001;
          default: smaller = {1'b1, 23'($urandom)};
        endcase
        first = {sign, 8'(exponent), larger[22:0]};
        second = {($urandom_range(3) == 0) ? !sign : sign, 8'(exponent - distance), smaller[22:0]};
      end
      // the largest significand with random terms a few places below it
      default: begin
        distance = $urandom_range(6);
        if (distance > exponent - 1)
          distance = exponent - 1;
        larger = ($urandom_range(1) == 0) ? 24'hff_ffff : 24'hff_fffe;
        smaller = {1'b1, 23'($urandom)};
        first = {sign, 8'(exponent), larger[22:0]};
        second = {($urandom_range(4) == 0) ? !sign : sign, 8'(exponent - distance), smaller[22:0]};
      end
    endcase
    if ($urandom_range(1) == 0) begin
      swap = first;
      first = second;
      second = swap;
    end
  endtask

  // Each case is a fresh word that takes the two terms as lone add-stores, and register 5 is read
  // once both are written. The sums are checked on egress at each flag store, and the overflow bit
  // against the reference. Every bank must meet all-ones sums at exponent 254 that round up past the
  // largest value and that do not, and ties of both outcomes.
  int rounding_cases = 640;
  int all_ones_top_up [4];
  int all_ones_top_down [4];
  int ties_up [4];
  int ties_down [4];
  int rounding_carries [4];
  int magnitude_carries [4];
  int overflows [4];

  task automatic run_rounding();
    logic [31:0] first;
    logic [31:0] second;
    rounding_t expected;
    int bank;
    watchdog_cycles = 60000;
    credit_mode = CREDIT_PROMPT;
    void'($value$plusargs("rounding_cases=%d", rounding_cases));
    exception_replies.delete();
    check_reference();

    for (int i = 0; i < rounding_cases; i++) begin
      bank = i % num_banks;
      rounding_terms(KIND_ORDER[i / num_banks % $size(KIND_ORDER)], first, second);
      expected = reference_add(first, second);
      if (expected.sum != fadd(first, second))
        fail($sformatf("references: %h + %h gives %h and %h", first, second, expected.sum, fadd(first, second)));
      if (expected.all_ones && expected.exponent_before == 254) begin
        if (expected.round_up)
          all_ones_top_up[bank]++;
        else
          all_ones_top_down[bank]++;
      end
      if (expected.tie && expected.round_up)
        ties_up[bank]++;
      if (expected.tie && !expected.round_up)
        ties_down[bank]++;
      rounding_carries[bank] += int'(expected.rounding_carry);
      magnitude_carries[bank] += int'(expected.magnitude_carry);
      overflows[bank] += int'(expected.overflow);
      exception_case(bank, first, second, 1'b0, expected.overflow ? EXCEPTION_OVERFLOW : 2'b00);
      if (i % 64 == 63)
        exception_flush();
    end
    exception_flush();

    for (bank = 0; bank < num_banks; bank++) begin
      $display("%s, bank %0d: all ones at exponent 254 %0d rounded up and %0d not, ties %0d up and %0d down, %0d rounding and %0d magnitude carries, %0d overflows",
               test_name, bank, all_ones_top_up[bank], all_ones_top_down[bank], ties_up[bank], ties_down[bank],
               rounding_carries[bank], magnitude_carries[bank], overflows[bank]);
      if (all_ones_top_up[bank] == 0 || all_ones_top_down[bank] == 0 || ties_up[bank] == 0 || ties_down[bank] == 0 ||
          rounding_carries[bank] == 0 || magnitude_carries[bank] == 0)
        fail($sformatf("bank %0d met too few of the rounding cases", bank));
    end
  endtask

  // Aging at the smallest window, with the idle flush off. Lines first updated in every value of
  // the epoch leave no sooner than a window after their first update and within the longest pending
  // time, old lines leave in one pass of the sweeper, forced visits come at their interval under
  // backlog and wait for eviction room, and a flag store into an idle block with aging on leaves in
  // its fixed time.
  task automatic run_aging();
    longint line;
    longint start;
    watchdog_cycles = cycle + 160000;
    credit_mode = CREDIT_PROMPT;
    send(config_write(1, 0));
    send(config_write(0, 1));
    send(status_read(0));
    wait_quiet(200);
    pending_limit = 2 * window_register + LONGEST_SWEEP_PASS + SWEEP_SLOT_WAIT + 128;

    // pairs of add-stores to new lines over seventeen windows, so that the 4-bit epoch wraps
    min_line_age = window_register;
    line = longint'(num_banks) * 256 * 80;
    start = cycle;
    while (cycle - start < 17 * window_register) begin
      for (int word = 0; word < 4; word++) begin
        send(add_store(word_address(line, word), small_value()));
        send(add_store(word_address(line, word), small_value()), 2 + word % 2);
        line++;
      end
      while (ig_queue.size() > 0)
        tick();
      repeat ($urandom_range(24, 8))
        tick();
    end
    repeat (2 * window_register + 600)
      tick();
    if (terms.num() != 0)
      fail($sformatf("%0d words did not age out within two windows of the last add-store", terms.num()));
    min_line_age = 0;

    aging_pass();
    for (int bank = 0; bank < num_banks; bank++)
      forced_visits(bank);
    for (int bank = 0; bank < num_banks; bank++)
      room_wait(bank);
    // A flag store meets young lines in every set of every bank with aging on, so the sweeper
    // could visit a dirty set in every cycle. The flag store must still leave behind every line.
    flush_and_wait();
    send(config_write(0, 32'h00ff_ffff));
    fill_lines(longint'(num_banks) * 256 * 90, num_banks * 256);
    repeat (100)
      tick();
    flush_and_wait();
    if (terms.num() != 0)
      fail($sformatf("%0d words pending after a flag store into a full block with aging on", terms.num()));

    send(config_write(0, 0));
    flush_and_wait();
    flag_exit(8);
    pending_limit = 0;
  endtask

  // The window program of the macro's bench, whose idle flushes fall due between its phases and while earlier
  // passes still run, followed by the aging program, which adds the epoch wrap and the flag store into a full block.
  task automatic run_window_aging();
    run_window();
    flush_and_wait();
    run_aging();
  endtask

  task automatic run(string name);
    case (name)
      "rounding": run_rounding();
      "aging": run_aging();
      "window": run_window_aging();
      default: run_program(name);
    endcase
  endtask

endmodule
