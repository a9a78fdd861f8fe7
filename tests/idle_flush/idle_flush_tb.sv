`timescale 1ns/1ps

module idle_flush_tb;

  parameter int BANKS = 5;
  localparam int BUILT_BANKS = BANKS;
  localparam int IDLE_COUNT = 24;
  localparam int FIRST_LINES = 20;
  localparam int LATE_LINES = 40;

  logic clk = 1'b1;
  logic rst_n = 1'b0;
  logic ig_valid = 1'b0;
  logic [95:0] ig_flit = '0;
  logic ig_credit;
  logic eg_valid;
  logic [191:0] eg_flit;
  logic eg_credit = 1'b0;
  logic [255:0] thru_w_data = '0;
  logic [15:0] thru_w_side = '0;
  logic [255:0] thru_e_data;
  logic [15:0] thru_e_side;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  rau #(.NUM_BANKS(BANKS)) dut (.*);

  `include "rau_router.svh"
  `include "rau_tests.svh"

  real period_ns = 1.176;
  initial forever #(period_ns / 2.0) clk = ~clk;

  always @(negedge clk) begin
    drive_link();
    monitor_link();
    cycle++;
  end

  // An idle period starts a flush pass; lines then written to the lowest sets, behind that pass, must still leave
  // within the interface manual's bound after the next idle period, which falls due while the pass runs.
  initial begin
    longint last_flit;
    int bound;
    settings("idle_flush", 1, BUILT_BANKS);
    reset_left = 4;
    repeat (12)
      tick();
    credit_mode = CREDIT_PROMPT;
    send(config_write(1, IDLE_COUNT));

    for (int i = 0; i < FIRST_LINES; i++)
      send(add_store(word_address(longint'(num_banks) * 256 * 9 + 100 * num_banks + i, 0), small_value()));
    while (ig_queue.size() > 0)
      tick();
    repeat (IDLE_COUNT + 6)
      tick();

    for (int i = 0; i < LATE_LINES; i++)
      send(add_store(word_address(longint'(num_banks) * 256 * 3 + i, 1), small_value()));
    while (ig_queue.size() > 0)
      tick();
    last_flit = cycle;

    bound = IDLE_COUNT + 256 + LATE_LINES + 64;
    repeat (bound)
      tick();
    $display("idle flush: %0d banks, %0d words pending %0d cycles after the last flit, bound %0d cycles",
             BANKS, terms.num(), cycle - last_flit, bound);
    if (terms.num() != 0)
      $error("idle flush: words still pending past the bound");
    else
      $display("idle flush: PASS");
    $finish;
  end

endmodule
