module tb_fp32_add;

  import "DPI-C" function int unsigned fp32_reference_add(input int unsigned augend, input int unsigned addend);

  logic        clk = 1'b0;
  logic        load;
  logic [31:0] augend;
  logic [31:0] addend;
  logic [31:0] sum;

  rau_fp32_add u_dut (
    .clk    (clk),
    .scan_en(1'b0),
    .load   (load),
    .augend (augend),
    .addend (addend),
    .sum    (sum)
  );

  always #5 clk = ~clk;

  // operands drawn to reach every special case and close exponents often
  function automatic logic [31:0] draw(input logic [31:0] other);
    logic [31:0] value;
    int          pick;
    value = $urandom;
    pick = $urandom_range(0, 15);
    case (pick)
      0: value[30:23] = 8'd0;
      1: value[30:23] = 8'hff;
      2: value[30:0] = 31'd0;
      3: value = {~other[31], other[30:0]};
      4: value[30:23] = other[30:23];
      5: value[30:23] = other[30:23] + 8'($urandom_range(0, 2)) - 8'd1;
      6: value[30:23] = 8'($urandom_range(250, 254));
      7: value[30:23] = 8'($urandom_range(1, 3));
      8: value = {~other[31], other[30:1], ~other[0]};
      9: value[30:23] = other[30:23] - 8'($urandom_range(20, 30));
      default: ;
    endcase
    return value;
  endfunction

  int unsigned errors = 0;
  int unsigned checked = 0;
  logic [31:0] expected;
  logic [31:0] pending;
  logic        pending_valid = 1'b0;
  int          count = 400000;

  logic [95:0] cases [1024];
  string       case_file;

  // directed cases, each {augend, addend, sum}
  task automatic run_cases();
    int loaded;
    loaded = 0;
    for (int i = 0; i < 1024; i++)
      cases[i] = 'x;
    $readmemh(case_file, cases);
    for (int i = 0; i < 1024; i++) begin
      if ($isunknown(cases[i]))
        continue;
      @(negedge clk);
      augend = cases[i][95:64];
      addend = cases[i][63:32];
      load = 1'b1;
      @(negedge clk);
      load = 1'b0;
      loaded++;
      if (sum !== cases[i][31:0] || fp32_reference_add(augend, addend) != cases[i][31:0]) begin
        errors++;
        $display("case %0d: %h + %h gave %h, expected %h", i, augend, addend, sum, cases[i][31:0]);
      end
    end
    $display("fp32 add: %0d directed cases", loaded);
    if (loaded == 0)
      errors++;
  endtask

  initial begin
    void'($value$plusargs("count=%d", count));
    if ($value$plusargs("cases=%s", case_file))
      run_cases();
    load = 1'b0;
    augend = '0;
    addend = '0;
    repeat (count) begin
      @(negedge clk);
      if (pending_valid) begin
        checked++;
        if (sum !== pending) begin
          errors++;
          if (errors < 10)
            $display("mismatch: sum %h expected %h", sum, pending);
        end
      end
      augend = draw($urandom);
      addend = draw(augend);
      load = 1'b1;
      expected = fp32_reference_add(augend, addend);
      pending = expected;
      pending_valid = 1'b1;
    end
    @(negedge clk);
    if (sum !== pending)
      errors++;
    checked++;
    $display("fp32 add: %0d checked, %0d errors", checked, errors);
    if (errors != 0)
      $fatal(1, "fp32 add mismatches");
    $finish;
  end

endmodule
