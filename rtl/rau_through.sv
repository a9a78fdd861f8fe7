module rau_through (
  input  logic         clk,
  input  logic [255:0] west_data,
  input  logic [15:0]  west_side,
  output logic [255:0] east_data,
  output logic [15:0]  east_side
);

  logic [255:0] west_data_q;
  logic [15:0]  west_side_q;
  logic [255:0] east_data_q;
  logic [15:0]  east_side_q;

  // west edge column
  always_ff @(posedge clk) begin
    west_data_q <= west_data;
    west_side_q <= west_side;
  end

  // east edge column
  always_ff @(posedge clk) begin
    east_data_q <= west_data_q;
    east_side_q <= west_side_q;
  end

  assign east_data = east_data_q;
  assign east_side = east_side_q;

endmodule
