module rau_bank_queue #(
  parameter int WIDTH = 68,
  parameter int DEPTH = 8,
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   push_valid,
  input  logic [WIDTH-1:0]       push_data,
  output logic                   push_ready,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [WIDTH-1:0]       head_data,
  output logic [COUNT_WIDTH-1:0] count
);

  logic [WIDTH-1:0]       entry [DEPTH];
  logic [COUNT_WIDTH-1:0] count_after_pop;
  logic [COUNT_WIDTH-1:0] count_next;

  assign head_valid = count != '0;
  assign head_data = entry[0];

  assign count_after_pop = count - COUNT_WIDTH'(pop);
  assign count_next = count_after_pop + COUNT_WIDTH'(push_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      push_ready <= 1'b0;
    end else begin
      count <= count_next;
      push_ready <= count_next < COUNT_WIDTH'(DEPTH);
    end
  end

  // entry 0 is the head, entries move down one place on a pop
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             write;
    logic             shift;
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    assign write = push_valid && count_after_pop == COUNT_WIDTH'(i);
    if (i < DEPTH - 1) begin : g_shift
      assign shift = pop && count > COUNT_WIDTH'(i + 1);
    end else begin : g_last
      assign shift = 1'b0;
    end

    rau_clock_gate u_gate (
      .clk        (clk),
      .enable     (write || shift),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    if (i < DEPTH - 1) begin : g_load
      always_ff @(posedge entry_clk)
        stored <= write ? push_data : entry[i + 1];
    end else begin : g_load
      always_ff @(posedge entry_clk)
        stored <= push_data;
    end

    assign entry[i] = stored;
  end

endmodule
