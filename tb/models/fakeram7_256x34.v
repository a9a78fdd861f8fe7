module fakeram7_256x34 (
  output reg  [33:0] rd_out,
  input  wire [7:0] addr_in,
  input  wire we_in,
  input  wire [33:0] wd_in,
  input  wire clk,
  input  wire ce_in
);

  reg [33:0] memory [0:255];
  integer i;

  // an unknown control pin spoils the whole array, as a real macro may write anywhere
  always @(posedge clk) begin
    if ((^ce_in) === 1'bx || (ce_in && ((^addr_in) === 1'bx || (^we_in) === 1'bx))) begin
      for (i = 0; i < 256; i = i + 1)
        memory[i] <= {34{1'bx}};
      rd_out <= {34{1'bx}};
    end else if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {34{1'bx}};
    end
  end

endmodule
