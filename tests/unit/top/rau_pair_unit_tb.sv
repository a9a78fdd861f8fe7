module rau_pair_unit_tb;

  logic         clk;
  logic         w_rst_n;
  logic         e_rst_n;
  logic         w_ig_credit;
  logic         e_ig_credit;
  logic         w_eg_valid;
  logic         e_eg_valid;
  logic [191:0] w_eg_flit;
  logic [191:0] e_eg_flit;
  logic [15:0]  w_scan_out;
  logic [15:0]  e_scan_out;
  logic [255:0] thru_w_data;
  logic [15:0]  thru_w_side;
  logic [255:0] thru_e_data;
  logic [15:0]  thru_e_side;

  rau_pair dut (
    .clk         (clk),
    .w_rst_n     (w_rst_n),
    .w_ig_valid  (1'b0),
    .w_ig_flit   (96'd0),
    .w_ig_credit (w_ig_credit),
    .w_eg_valid  (w_eg_valid),
    .w_eg_flit   (w_eg_flit),
    .w_eg_credit (1'b0),
    .w_scan_en   (1'b0),
    .w_scan_in   (16'd0),
    .w_scan_out  (w_scan_out),
    .e_rst_n     (e_rst_n),
    .e_ig_valid  (1'b0),
    .e_ig_flit   (96'd0),
    .e_ig_credit (e_ig_credit),
    .e_eg_valid  (e_eg_valid),
    .e_eg_flit   (e_eg_flit),
    .e_eg_credit (1'b0),
    .e_scan_en   (1'b0),
    .e_scan_in   (16'd0),
    .e_scan_out  (e_scan_out),
    .thru_w_data (thru_w_data),
    .thru_w_side (thru_w_side),
    .thru_e_data (thru_e_data),
    .thru_e_side (thru_e_side)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  int           cycle;
  int           errors;
  int           checked;
  int           w_credits;
  int           e_credits;
  int           w_resets;
  int           e_resets;
  logic [271:0] history [$];

  // four cycles across the pair, whatever either reset does
  always @(negedge clk) begin
    logic [271:0] next;
    if (history.size() == 4) begin
      logic [271:0] sent;
      sent = history.pop_front();
      checked++;
      if ({thru_e_data, thru_e_side} !== sent) begin
        if (errors < 10) begin
          $display("FAIL cycle %0d: through bus across the pair is not four cycles", cycle);
        end
        errors++;
      end
    end
    next = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, 16'($urandom)};
    {thru_w_data, thru_w_side} <= next;
    history.push_back(next);
    w_credits += int'(w_ig_credit);
    e_credits += int'(e_ig_credit);
    cycle++;
  end

  initial begin
    errors  = 0;
    checked = 0;
    cycle   = 0;
    w_rst_n = 1'b0;
    e_rst_n = 1'b0;
    repeat (4) @(negedge clk);
    w_rst_n = 1'b1;
    e_rst_n = 1'b1;
    repeat (20) @(negedge clk);

    // each instance returns its own four credits after its own reset
    if (w_credits != 4 || e_credits != 4) begin
      $display("FAIL credits after reset: west %0d, east %0d", w_credits, e_credits);
      errors++;
    end

    // resets of one instance, then of the other, then overlapping
    w_resets = 1;
    e_resets = 1;
    for (int round = 0; round < 30; round++) begin
      case (round % 3)
        0: begin
          w_rst_n = 1'b0;
          w_resets++;
        end
        1: begin
          e_rst_n = 1'b0;
          e_resets++;
        end
        default: begin
          w_rst_n = 1'b0;
          repeat ($urandom_range(3)) @(negedge clk);
          e_rst_n = 1'b0;
          w_resets++;
          e_resets++;
        end
      endcase
      repeat ($urandom_range(8, 3)) @(negedge clk);
      w_rst_n = 1'b1;
      e_rst_n = 1'b1;
      repeat ($urandom_range(16, 8)) @(negedge clk);
    end
    repeat (20) @(negedge clk);

    if (w_credits != 4 * w_resets || e_credits != 4 * e_resets) begin
      $display("FAIL credits after %0d and %0d resets: west %0d, east %0d", w_resets, e_resets, w_credits, e_credits);
      errors++;
    end
    if (w_eg_valid !== 1'b0 || e_eg_valid !== 1'b0 || w_scan_out !== 16'd0 || e_scan_out !== 16'd0) begin
      $display("FAIL idle outputs not low");
      errors++;
    end

    if (errors == 0) begin
      $display("rau pair: %0d through-bus cycles checked across %0d and %0d resets", checked, w_resets, e_resets);
      $display("1 passed, 0 failed");
    end else begin
      $display("rau pair: %0d errors", errors);
      $display("0 passed, 1 failed");
      $error("rau pair check failed");
    end
    $finish;
  end

endmodule
