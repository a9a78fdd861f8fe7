// Four-bank derivative of the accumulator: the release 1.2 function (the frozen RTL with the exception-status
// change applied) at four banks, as a macro of its own name, so that it can share a library with rau.
module rau_4bank (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ig_valid,
  input  logic [95:0]  ig_flit,
  output logic         ig_credit,

  output logic         eg_valid,
  output logic [191:0] eg_flit,
  input  logic         eg_credit,

  input  logic [255:0] thru_w_data,
  input  logic [15:0]  thru_w_side,
  output logic [255:0] thru_e_data,
  output logic [15:0]  thru_e_side,

  input  logic         scan_en,
  // chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  rau #(
    .NUM_BANKS (4)
  ) u_rau (
    .clk         (clk),
    .rst_n       (rst_n),
    .ig_valid    (ig_valid),
    .ig_flit     (ig_flit),
    .ig_credit   (ig_credit),
    .eg_valid    (eg_valid),
    .eg_flit     (eg_flit),
    .eg_credit   (eg_credit),
    .thru_w_data (thru_w_data),
    .thru_w_side (thru_w_side),
    .thru_e_data (thru_e_data),
    .thru_e_side (thru_e_side),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
