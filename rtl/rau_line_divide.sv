module rau_line_divide #(
  parameter int NUM_BANKS      = 4,
  parameter int QUOTIENT_WIDTH = 34
) (
  // the quotient depends on the low bits of the line only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]               line,
  input  logic [2:0]                bank,
  input  logic [7:0]                index_base,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [QUOTIENT_WIDTH-1:0] quotient
);

  if (NUM_BANKS == 4) begin : g_shift
    assign quotient = line[QUOTIENT_WIDTH+1:2];
  end else begin : g_inverse
    // Line minus bank is an exact multiple of the bank count, so the
    // quotient is that difference times the inverse of the bank count
    // modulo 2^QUOTIENT_WIDTH. The bank term is folded into one constant,
    // which joins the partial products of the multiplier.
    localparam logic [35:0] INVERSE = (NUM_BANKS == 3) ? 36'hAAAAAAAAB : 36'hCCCCCCCCD;

    logic [QUOTIENT_WIDTH-1:0] inverse;
    logic [QUOTIENT_WIDTH-1:0] offset;
    // its low bits come from the narrow product below
    /* verilator lint_off UNUSEDSIGNAL */
    logic [QUOTIENT_WIDTH-1:0] product;
    /* verilator lint_on UNUSEDSIGNAL */

    assign inverse = INVERSE[QUOTIENT_WIDTH-1:0];

    always_comb begin
      offset = '0;
      for (int b = 1; b < NUM_BANKS; b++) begin
        if (bank == 3'(b)) begin
          offset = QUOTIENT_WIDTH'(0) - QUOTIENT_WIDTH'(b) * inverse;
        end
      end
    end

    assign product = line[QUOTIENT_WIDTH-1:0] * inverse + offset;

    // The set index starts from the product of the line's low byte, formed
    // in the decode stage, because the banks decode it in the cycle of the
    // push and the full product settles late.
    assign quotient[QUOTIENT_WIDTH-1:8] = product[QUOTIENT_WIDTH-1:8];
    assign quotient[7:0]                = index_base + offset[7:0];
  end

endmodule
