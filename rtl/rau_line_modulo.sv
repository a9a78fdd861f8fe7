module rau_line_modulo #(
  parameter int NUM_BANKS = 4
) (
  // four banks take the two low bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0] line,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]  bank,
  output logic [7:0]  index_base
);

  if (NUM_BANKS == 4) begin : g_split
    assign bank       = {1'b0, line[1:0]};
    assign index_base = line[9:2];
  end else begin : g_fold
    // Sum the base-4 digits for three banks and the base-16 digits for
    // five, since 4 and 16 are both 1 modulo the bank count.
    localparam int DIGIT_WIDTH = (NUM_BANKS == 3) ? 2 : 4;
    localparam int DIGITS      = 36 / DIGIT_WIDTH;

    logic [7:0] digit_sum;
    logic [4:0] folded;

    always_comb begin
      digit_sum = '0;
      for (int i = 0; i < DIGITS; i++) begin
        digit_sum = digit_sum + 8'(line[i*DIGIT_WIDTH +: DIGIT_WIDTH]);
      end
    end

    always_comb begin
      folded = '0;
      for (int i = 0; i < 8 / DIGIT_WIDTH; i++) begin
        folded = folded + 5'(digit_sum[i*DIGIT_WIDTH +: DIGIT_WIDTH]);
      end
    end

    assign bank = 3'(folded % 5'(NUM_BANKS));

    // The low byte of the quotient needs only the low byte of the line, so
    // its product is formed here, a cycle ahead of the rest of the quotient.
    localparam logic [7:0] INVERSE = (NUM_BANKS == 3) ? 8'hAB : 8'hCD;

    assign index_base = line[7:0] * INVERSE;
  end

endmodule
