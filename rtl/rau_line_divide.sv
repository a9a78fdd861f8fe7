module rau_line_divide #(
  parameter int NUM_BANKS      = 4,
  parameter int QUOTIENT_WIDTH = 34
) (
  // the quotient depends on the low bits of the base only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]               base,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [QUOTIENT_WIDTH-1:0] quotient
);

  if (NUM_BANKS == 4) begin : g_shift
    assign quotient = base[QUOTIENT_WIDTH+1:2];
  end else begin : g_inverse
    // The base is an exact multiple of the bank count, so its quotient is
    // the product with the bank count's inverse modulo 2^QUOTIENT_WIDTH.
    localparam logic [35:0] INVERSE = (NUM_BANKS == 3) ? 36'hAAAAAAAAB : 36'hCCCCCCCCD;

    assign quotient = base[QUOTIENT_WIDTH-1:0] * INVERSE[QUOTIENT_WIDTH-1:0];
  end

endmodule
