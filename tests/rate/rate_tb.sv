module rate_tb;

  timeunit 1ps;
  timeprecision 1ps;

  logic clk = 1'b0;

  always #588 clk = ~clk;

  logic [3:0] finished;
  logic [3:0] failed;

  rate_bench #(.BANKS(3), .EVICT(1'b0)) u_banks3_same (.clk(clk), .finished(finished[0]), .failed(failed[0]));
  rate_bench #(.BANKS(3), .EVICT(1'b1)) u_banks3_new (.clk(clk), .finished(finished[1]), .failed(failed[1]));
  rate_bench #(.BANKS(5), .EVICT(1'b0)) u_banks5_same (.clk(clk), .finished(finished[2]), .failed(failed[2]));
  rate_bench #(.BANKS(5), .EVICT(1'b1)) u_banks5_new (.clk(clk), .finished(finished[3]), .failed(failed[3]));

  initial begin
    wait (finished === 4'b1111);
    if (failed !== 4'b0000) begin
      $display("FAIL rate");
      $fatal(1, "spread-address rate below one add-store a cycle");
    end
    $display("PASS rate");
    $finish;
  end

  // watchdog
  initial begin
    repeat (200000) @(posedge clk);
    $display("FAIL rate: no result after 200000 cycles");
    $fatal(1, "watchdog");
  end

endmodule
