module line_split_tb;

  logic [35:0] line;
  logic [2:0]  bank [3:5];
  logic [7:0]  index_base [3:5];
  logic [34:0] quotient_3;
  logic [33:0] quotient_4;
  logic [33:0] quotient_5;
  int          errors;
  int          checked;

  rau_line_modulo #(.NUM_BANKS(3)) u_modulo_3 (.line(line), .bank(bank[3]), .index_base(index_base[3]));
  rau_line_modulo #(.NUM_BANKS(4)) u_modulo_4 (.line(line), .bank(bank[4]), .index_base(index_base[4]));
  rau_line_modulo #(.NUM_BANKS(5)) u_modulo_5 (.line(line), .bank(bank[5]), .index_base(index_base[5]));

  rau_line_divide #(.NUM_BANKS(3), .QUOTIENT_WIDTH(35)) u_divide_3 (.line(line), .bank(bank[3]), .index_base(index_base[3]), .quotient(quotient_3));
  rau_line_divide #(.NUM_BANKS(4), .QUOTIENT_WIDTH(34)) u_divide_4 (.line(line), .bank(bank[4]), .index_base(index_base[4]), .quotient(quotient_4));
  rau_line_divide #(.NUM_BANKS(5), .QUOTIENT_WIDTH(34)) u_divide_5 (.line(line), .bank(bank[5]), .index_base(index_base[5]), .quotient(quotient_5));

  // compare with exact integer division
  task automatic check(input logic [35:0] value);
    longint unsigned quotient [3:5];
    line = value;
    #1;
    quotient[3] = longint'(quotient_3);
    quotient[4] = longint'(quotient_4);
    quotient[5] = longint'(quotient_5);
    for (int n = 3; n <= 5; n++) begin
      longint unsigned expect_quotient;
      longint unsigned expect_bank;
      expect_quotient = longint'(value) / longint'(n);
      expect_bank     = longint'(value) % longint'(n);
      if (quotient[n] != expect_quotient || longint'(bank[n]) != expect_bank) begin
        if (errors < 10) begin
          $display("FAIL line %09h banks %0d: quotient %0h bank %0d, expected %0h %0d",
                   value, n, quotient[n], bank[n], expect_quotient, expect_bank);
        end
        errors++;
      end
    end
    checked++;
  endtask

  initial begin
    longint unsigned seed_value;
    errors  = 0;
    checked = 0;

    // every value below 2^20 and every value in the top 2^16
    for (longint unsigned v = 0; v < (1 << 20); v++) begin
      check(36'(v));
    end
    for (longint unsigned v = 0; v < (1 << 16); v++) begin
      check(36'hFFFFFFFFF - 36'(v));
    end

    // powers of two and their neighbours, and multiples of the bank counts
    for (int shift = 0; shift < 36; shift++) begin
      for (int delta = -6; delta <= 6; delta++) begin
        check(36'((longint'(1) << shift) + longint'(delta)));
      end
      for (int n = 3; n <= 5; n++) begin
        longint unsigned multiple;
        multiple = ((longint'(1) << shift) / longint'(n)) * longint'(n);
        for (int delta = -1; delta <= 1; delta++) begin
          check(36'(multiple + longint'(delta)));
        end
      end
    end

    // alternating and sparse patterns
    check(36'h555555555);
    check(36'hAAAAAAAAA);
    check(36'h333333333);
    check(36'hCCCCCCCCC);
    check(36'h0F0F0F0F0);
    check(36'hF0F0F0F0F);

    // random values
    seed_value = 64'h9E3779B97F4A7C15;
    for (int i = 0; i < 1000000; i++) begin
      seed_value = seed_value * 64'd6364136223846793005 + 64'd1442695040888963407;
      check(seed_value[63:28]);
    end

    if (errors == 0) begin
      $display("line split: %0d values checked at 3, 4 and 5 banks", checked);
      $display("1 passed, 0 failed");
    end else begin
      $display("line split: %0d of %0d values wrong", errors, checked);
      $display("0 passed, 1 failed");
      $error("line split mismatch");
    end
    $finish;
  end

endmodule
