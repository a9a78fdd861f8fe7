module rau_reset #(
  parameter int COPIES = 5
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic              link_rst,
  output logic              link_stop,
  output logic [COPIES-1:0] core_rst
);

  logic              pin_q;
  logic [COPIES-1:0] first_q;
  logic [COPIES-1:0] second_q;

  // pin register, also the reset of both link ends
  always_ff @(posedge clk) begin
    pin_q <= !rst_n;
  end

  // two stages of fixed depth, one copy per register group
  always_ff @(posedge clk) begin
    first_q  <= {COPIES{pin_q}};
    second_q <= first_q;
  end

  assign link_rst = pin_q;
  assign core_rst = second_q;

  // The port-facing valid and credit registers must clear one edge before
  // the pin register has taken the reset, so they also see rst_n itself.
  assign link_stop = pin_q | !rst_n;

endmodule
