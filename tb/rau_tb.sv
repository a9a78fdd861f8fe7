`timescale 1ns/1ps

module rau_tb;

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

  rau dut (
    .clk(clk),
    .rst_n(rst_n),
    .ig_valid(ig_valid),
    .ig_flit(ig_flit),
    .ig_credit(ig_credit),
    .eg_valid(eg_valid),
    .eg_flit(eg_flit),
    .eg_credit(eg_credit),
    .thru_w_data(thru_w_data),
    .thru_w_side(thru_w_side),
    .thru_e_data(thru_e_data),
    .thru_e_side(thru_e_side),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "rau_router.svh"
  `include "rau_tests.svh"

  // clock and watchdog

  real period_ns;
  longint rising_edges = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    rising_edges = rising_edges + 1;
    if (rising_edges > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: no end after %0d cycles", rising_edges);
      $fatal(1, "watchdog");
    end
  end

  // through bus and links at each falling edge

  logic [255:0] thru_data_history [2];
  logic [15:0] thru_side_history [2];

  always @(negedge clk) begin
    for (int i = 0; i < 8; i++)
      thru_w_data[32 * i +: 32] = $urandom;
    thru_w_side = 16'($urandom);
    drive_link();

    if (cycle >= 2 && (thru_e_data !== thru_data_history[1] || thru_e_side !== thru_side_history[1]))
      fail($sformatf("through bus: east %h/%h, expected %h/%h from cycle %0d", thru_e_side, thru_e_data,
                     thru_side_history[1], thru_data_history[1], cycle - 2));
    thru_data_history[1] = thru_data_history[0];
    thru_side_history[1] = thru_side_history[0];
    thru_data_history[0] = thru_w_data;
    thru_side_history[0] = thru_w_side;
    monitor_link();
    cycle++;
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("banks=%d", num_banks))
      num_banks = 4;
    void'($urandom(seed));
    settings(test_name, seed, num_banks);

    reset_left = 4;
    repeat (12)
      tick();

    run_program(test_name);
    finish_checks();
    $display("BENCH PASS");
    $finish;
  end

endmodule
