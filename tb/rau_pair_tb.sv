`timescale 1ns/1ps

module rau_pair_tb;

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

  rau_pair dut (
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

  rau_pair_router west (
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

  rau_pair_router east (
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

  // the longer program of the two sets the limit
  always @(posedge clk)
    if (west.cycle > west.watchdog_cycles && west.cycle > east.watchdog_cycles)
      fail($sformatf("watchdog: no end after %0d cycles", west.cycle));

  // through bus

  localparam int THROUGH_LATENCY = 4;

  logic [271:0] beats [$];
  logic [271:0] expected;
  longint through_checked = 0;

  always @(negedge clk) begin
    if (beats.size() == THROUGH_LATENCY) begin
      expected = beats.pop_front();
      if ({thru_e_data, thru_e_side} !== expected)
        fail($sformatf("through bus: east %h/%h, expected %h/%h from %0d cycles before",
                       thru_e_side, thru_e_data, expected[15:0], expected[271:16], THROUGH_LATENCY));
      through_checked++;
    end
    for (int i = 0; i < 8; i++)
      thru_w_data[32 * i +: 32] = $urandom;
    thru_w_side = 16'($urandom);
    beats.push_back({thru_w_data, thru_w_side});
  end

  // what each instance does while the other is in reset

  typedef enum {NOBODY, WEST_ALONE, EAST_ALONE} alone_t;

  alone_t alone = NOBODY;
  longint west_reset_checked = 0;
  longint east_reset_checked = 0;
  longint west_alone = 0;
  longint east_alone = 0;
  longint east_in_during_west = 0;
  longint east_out_during_west = 0;
  longint west_in_during_east = 0;
  longint west_out_during_east = 0;

  always @(posedge clk) begin
    if (through_checked > 0) begin
      west_reset_checked += longint'(!w_rst_n);
      east_reset_checked += longint'(!e_rst_n);
    end
    west_alone += longint'(!w_rst_n && e_rst_n);
    east_alone += longint'(!e_rst_n && w_rst_n);
    if (alone == WEST_ALONE) begin
      east_in_during_west += longint'(e_ig_valid);
      east_out_during_west += longint'(e_eg_valid);
    end
    if (alone == EAST_ALONE) begin
      west_in_during_east += longint'(w_ig_valid);
      west_out_during_east += longint'(w_eg_valid);
    end
  end

  // One instance resets in the traffic of the other, which keeps its credits prompt so
  // that it has flits to show on both links until the reset instance is back.
  task automatic lone_reset(bit east_side, int iteration);
    if (east_side) begin
      west.credit_mode = west.CREDIT_PROMPT;
      west.ig_rate = 100;
    end else begin
      east.credit_mode = east.CREDIT_PROMPT;
      east.ig_rate = 100;
    end
    fork
      begin
        if (east_side)
          east.reset_prelude(iteration);
        else
          west.reset_prelude(iteration);
        alone = east_side ? EAST_ALONE : WEST_ALONE;
        if (east_side)
          east.short_reset(iteration % 3);
        else
          west.short_reset(iteration % 3);
        alone = NOBODY;
        if (east_side)
          east.wait_quiet(2000);
        else
          west.wait_quiet(2000);
      end
      if (east_side)
        west.traffic(west.PATTERN_MIXED, 100000);
      else
        east.traffic(east.PATTERN_MIXED, 100000);
    join_any
    disable fork;

    // the other instance still holds every term, credit and count from before
    if (east_side) begin
      west.send(west.status_read(2));
      west.send(west.status_read(3));
      west.send(west.status_read(4));
      west.flush_and_wait();
    end else begin
      east.send(east.status_read(2));
      east.send(east.status_read(3));
      east.send(east.status_read(4));
      east.flush_and_wait();
    end
  endtask

  // both reset together at the minimum length, each using its links in the first cycles allowed
  task automatic reset_both(int iteration);
    fork
      west.short_reset(iteration % 3);
      east.short_reset((iteration + 1) % 3);
    join
    if (west.reset_start != east.reset_start || west.reset_end != east.reset_end ||
        west.reset_end - west.reset_start != 3)
      fail($sformatf("resets not together at the minimum length: west cycles %0d to %0d, east %0d to %0d",
                     west.reset_start, west.reset_end, east.reset_start, east.reset_end));
    fork
      west.wait_quiet(2000);
      east.wait_quiet(2000);
    join
  endtask

  // from mid-traffic, with credits and flag stores held at random
  task automatic joint_reset(int iteration);
    int cycles;
    fork
      west.reset_prelude(iteration);
      east.reset_prelude(iteration + 2);
    join
    cycles = $urandom_range(200, 1);
    fork
      west.traffic(west.PATTERN_MIXED, cycles);
      east.traffic(east.PATTERN_MIXED, cycles);
    join
    reset_both(iteration);
  endtask

  task automatic run_resets();
    west.watchdog_cycles = 40000;
    east.watchdog_cycles = 40000;
    reset_both(0);
    for (int iteration = 0; iteration < 8; iteration++)
      lone_reset(iteration % 2 == 1, iteration);
    for (int iteration = 0; iteration < 6; iteration++)
      joint_reset(iteration);

    $display("while west was reset alone east took %0d flits and sent %0d, and west %0d and %0d while east was",
             east_in_during_west, east_out_during_west, west_in_during_east, west_out_during_east);
    if (west_alone == 0 || east_alone == 0)
      fail("an instance was never reset alone");
    if (east_in_during_west == 0 || east_out_during_west == 0 || west_in_during_east == 0 || west_out_during_east == 0)
      fail($sformatf("an instance stopped while the other was in reset: east %0d in %0d out, west %0d in %0d out",
                     east_in_during_west, east_out_during_west, west_in_during_east, west_out_during_east));
    if (west_reset_checked == 0 || east_reset_checked == 0)
      fail("no through-bus cycle was checked during a reset");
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
      num_banks = 5;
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
        west.run_program(west_program);
        east.run_program(east_program);
      join
    end

    fork
      west.finish_checks();
      east.finish_checks();
    join
    if (through_checked == 0)
      fail("no through-bus cycle was checked");
    $display("checked %0d through-bus cycles, %0d of them in a west and %0d in an east reset",
             through_checked, west_reset_checked, east_reset_checked);
    $display("west: %0d flits in, %0d out, %0d cycles in reset alone; east: %0d in, %0d out, %0d alone",
             west.ingress_sent_total, west.egress_total, west_alone,
             east.ingress_sent_total, east.egress_total, east_alone);
    $display("BENCH PASS");
    $finish;
  end

endmodule

module rau_pair_router (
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

endmodule
