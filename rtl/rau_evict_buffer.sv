module rau_evict_buffer #(
  parameter int WIDTH = 166,
  parameter int DEPTH = 4,
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   push_valid,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [WIDTH-1:0]       head_data,
  output logic [COUNT_WIDTH-1:0] free_entries
);

  logic [COUNT_WIDTH-1:0] count;

  // the queue's ready flag has no use here, room is reserved at issue
  /* verilator lint_off PINCONNECTEMPTY */
  rau_bank_queue #(
    .WIDTH(WIDTH),
    .DEPTH(DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push_valid(push_valid),
    .push_data (push_data),
    .push_ready(),
    .pop       (pop && head_valid),
    .head_valid(head_valid),
    .head_data (head_data),
    .count     (count)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign free_entries = COUNT_WIDTH'(DEPTH) - count;

endmodule
