// the adder's overflow flag against its own packed sum, one cycle after any pair of operands
module overflow_proof (
  input logic        clk,
  input logic [31:0] augend,
  input logic [31:0] addend
);

  logic [31:0] sum;
  logic        sum_nan;
  logic        sum_overflow;

  rau_fp32_add dut (
    .clk         (clk),
    .scan_en     (1'b0),
    .load        (1'b1),
    .augend      (augend),
    .addend      (addend),
    .sum         (sum),
    .sum_nan     (sum_nan),
    .sum_overflow(sum_overflow)
  );

  logic        past_valid = 1'b0;
  logic [31:0] augend_q;
  logic [31:0] addend_q;
  logic        special_q;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    augend_q <= augend;
    addend_q <= addend;
  end

  assign special_q = augend_q[30:23] == 8'hff || addend_q[30:23] == 8'hff;

  always_comb begin
    if (past_valid) begin
      assert (sum_overflow == (!special_q && sum[30:0] == 31'h7f800000));
      assert (sum_nan == (sum == 32'h7fc00000));
    end
  end

endmodule
