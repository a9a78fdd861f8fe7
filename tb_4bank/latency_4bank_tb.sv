module latency_4bank_tb;

  timeunit 1ps;
  timeprecision 1ps;

  logic clk = 1'b0;

  always #588 clk = ~clk;

  logic finished;
  logic failed;

  latency_bench #(.BANKS(4)) u_bench (.clk(clk), .finished(finished), .failed(failed));

  // The bench holds each phase to an upper bound. Here every lone add-store, in every phase,
  // must be written on exactly the expected edge, so an early write fails as well.
  int expected_edge;
  int checked = 0;
  int off_edge = 0;

  initial begin
    if (!$value$plusargs("edge=%d", expected_edge))
      expected_edge = 7;
  end

  // the bench counts a completion at the write edge, before it sets up the next add-store
  always @(u_bench.lone_completed) begin
    if (u_bench.lone_completed != checked) begin
      checked = u_bench.lone_completed;
      if (u_bench.lone_edges != expected_edge) begin
        off_edge++;
        if (off_edge <= 5)
          $display("latency rau_4bank: add-store of cycle %0d to bank %0d set %0d written at edge %0d, expected %0d",
                   u_bench.lone_cycle, u_bench.lone_bank, u_bench.lone_index, u_bench.lone_edges, expected_edge);
      end
    end
  end

  initial begin
    wait (finished === 1'b1);
    @(negedge clk);
    $display("latency rau_4bank: %0d lone add-stores, %0d of them off edge %0d", checked, off_edge, expected_edge);
    if (failed !== 1'b0 || off_edge != 0 || checked == 0) begin
      $display("FAIL latency");
      $fatal(1, "lone add-store not written on edge %0d", expected_edge);
    end
    $display("PASS latency");
    $finish;
  end

  // watchdog
  initial begin
    repeat (200000) @(posedge clk);
    $display("FAIL latency: no result after 200000 cycles");
    $fatal(1, "watchdog");
  end

endmodule
