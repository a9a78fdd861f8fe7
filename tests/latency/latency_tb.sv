module latency_tb;

  timeunit 1ps;
  timeprecision 1ps;

  logic clk = 1'b0;

  always #588 clk = ~clk;

  logic [2:0] finished;
  logic [2:0] failed;

  latency_bench #(.BANKS(3)) u_banks3 (.clk(clk), .finished(finished[0]), .failed(failed[0]));
  latency_bench #(.BANKS(4)) u_banks4 (.clk(clk), .finished(finished[1]), .failed(failed[1]));
  latency_bench #(.BANKS(5)) u_banks5 (.clk(clk), .finished(finished[2]), .failed(failed[2]));

  initial begin
    wait (finished === 3'b111);
    if (failed !== 3'b000) begin
      $display("FAIL latency");
      $fatal(1, "lone add-store latency above its bound");
    end
    $display("PASS latency");
    $finish;
  end

  // watchdog
  initial begin
    repeat (400000) @(posedge clk);
    $display("FAIL latency: no result after 400000 cycles");
    $fatal(1, "watchdog");
  end

endmodule
