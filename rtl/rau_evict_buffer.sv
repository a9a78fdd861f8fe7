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

  logic [WIDTH-1:0]       entry [DEPTH];
  logic [COUNT_WIDTH-1:0] count;
  logic                   pop_taken;
  logic [COUNT_WIDTH-1:0] count_after_pop;

  assign head_valid = count != '0;
  assign head_data = entry[0];
  assign free_entries = COUNT_WIDTH'(DEPTH) - count;

  assign pop_taken = pop && head_valid;
  assign count_after_pop = count - COUNT_WIDTH'(pop_taken);

  // room is reserved at issue, so a push always finds a free entry
  always_ff @(posedge clk) begin
    if (rst)
      count <= '0;
    else
      count <= count_after_pop + COUNT_WIDTH'(push_valid);
  end

  // entry 0 is the head, entries move down one place on a pop
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             write;
    logic             shift;
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    assign write = push_valid && count_after_pop == COUNT_WIDTH'(i);
    if (i < DEPTH - 1) begin : g_shift
      assign shift = pop_taken && count > COUNT_WIDTH'(i + 1);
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
