module rau_pair (
  input  logic         clk,

  input  logic         w_rst_n,
  input  logic         w_ig_valid,
  input  logic [95:0]  w_ig_flit,
  output logic         w_ig_credit,
  output logic         w_eg_valid,
  output logic [191:0] w_eg_flit,
  input  logic         w_eg_credit,
  input  logic         w_scan_en,
  input  logic [15:0]  w_scan_in,
  output logic [15:0]  w_scan_out,

  input  logic         e_rst_n,
  input  logic         e_ig_valid,
  input  logic [95:0]  e_ig_flit,
  output logic         e_ig_credit,
  output logic         e_eg_valid,
  output logic [191:0] e_eg_flit,
  input  logic         e_eg_credit,
  input  logic         e_scan_en,
  input  logic [15:0]  e_scan_in,
  output logic [15:0]  e_scan_out,

  input  logic [255:0] thru_w_data,
  input  logic [15:0]  thru_w_side,
  output logic [255:0] thru_e_data,
  output logic [15:0]  thru_e_side
);

  logic [255:0] middle_data;
  logic [15:0]  middle_side;

  rau u_west (
    .clk         (clk),
    .rst_n       (w_rst_n),
    .ig_valid    (w_ig_valid),
    .ig_flit     (w_ig_flit),
    .ig_credit   (w_ig_credit),
    .eg_valid    (w_eg_valid),
    .eg_flit     (w_eg_flit),
    .eg_credit   (w_eg_credit),
    .thru_w_data (thru_w_data),
    .thru_w_side (thru_w_side),
    .thru_e_data (middle_data),
    .thru_e_side (middle_side),
    .scan_en     (w_scan_en),
    .scan_in     (w_scan_in),
    .scan_out    (w_scan_out)
  );

  rau u_east (
    .clk         (clk),
    .rst_n       (e_rst_n),
    .ig_valid    (e_ig_valid),
    .ig_flit     (e_ig_flit),
    .ig_credit   (e_ig_credit),
    .eg_valid    (e_eg_valid),
    .eg_flit     (e_eg_flit),
    .eg_credit   (e_eg_credit),
    .thru_w_data (middle_data),
    .thru_w_side (middle_side),
    .thru_e_data (thru_e_data),
    .thru_e_side (thru_e_side),
    .scan_en     (e_scan_en),
    .scan_in     (e_scan_in),
    .scan_out    (e_scan_out)
  );

endmodule
