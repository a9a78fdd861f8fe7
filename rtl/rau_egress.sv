module rau_egress #(
  parameter int NUM_BANKS      = 4,
  parameter int QUOTIENT_WIDTH = 34
) (
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     link_rst,
  input  logic                                     link_stop,
  input  logic                                     scan_en,

  input  logic [NUM_BANKS-1:0]                     evict_valid,
  input  logic [NUM_BANKS-1:0][QUOTIENT_WIDTH-1:0] evict_quotient,
  input  logic [NUM_BANKS-1:0][3:0]                evict_mask,
  input  logic [NUM_BANKS-1:0][127:0]              evict_data,
  output logic [NUM_BANKS-1:0]                     evict_pop,

  input  logic                                     flag_valid,
  // a flag addresses a whole word
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]                              flag_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                              flag_value,
  output logic                                     flag_pop,

  input  logic                                     reply_valid,
  input  logic [39:0]                              reply_address,
  input  logic [31:0]                              reply_value,
  output logic                                     reply_pop,

  input  logic                                     eg_credit_seen,
  output logic                                     eg_valid,
  output logic [191:0]                             eg_flit,

  output logic [31:0]                              lines_sent,
  output logic [31:0]                              flags_sent
);

  localparam logic [1:0] KIND_LINE  = 2'd0;
  localparam logic [1:0] KIND_FLAG  = 2'd1;
  localparam logic [1:0] KIND_REPLY = 2'd2;

  logic [3:0]                credits_q;
  logic                      credit_ready;
  logic                      send;
  logic                      line_pop;
  logic [2:0]                last_q;
  logic [2:0]                grant;
  logic                      grant_found;
  logic [3:0]                candidate;
  logic [NUM_BANKS-1:0]      granted;
  logic [3:0]                line_mask;
  logic [127:0]              line_data;
  logic [NUM_BANKS-1:0][35:0] head_line;
  logic [35:0]               line;
  logic [191:0]              line_flit;
  logic [191:0]              flag_flit;
  logic [191:0]              reply_flit;
  logic [191:0]              next_flit;
  logic [3:0]                flag_mask;
  logic [127:0]              flag_data;
  logic                      flit_clk;
  logic [191:0]              flit_q;
  logic                      valid_q;

  // credit counter
  assign credit_ready = credits_q != 4'd0 || eg_credit_seen;

  always_ff @(posedge clk) begin
    if (link_rst) begin
      credits_q <= '0;
    end else begin
      credits_q <= credits_q + 4'(eg_credit_seen) - 4'(send);
    end
  end

  // round robin over the eviction buffers
  always_comb begin
    grant       = last_q;
    grant_found = 1'b0;
    candidate   = '0;
    for (int offset = 1; offset <= NUM_BANKS; offset++) begin
      candidate = 4'(last_q) + 4'(offset);
      if (candidate >= 4'(NUM_BANKS)) begin
        candidate = candidate - 4'(NUM_BANKS);
      end
      for (int i = 0; i < NUM_BANKS; i++) begin
        if (!grant_found && evict_valid[i] && candidate == 4'(i)) begin
          grant       = 3'(i);
          grant_found = 1'b1;
        end
      end
    end
  end

  for (genvar i = 0; i < NUM_BANKS; i++) begin : g_grant
    assign granted[i] = grant_found && grant == 3'(i);
  end

  // flag first, then the status reply, then lines
  assign send      = !link_rst && credit_ready && (flag_valid || reply_valid || grant_found);
  assign flag_pop  = send && flag_valid;
  assign reply_pop = send && !flag_valid && reply_valid;
  assign line_pop  = send && !flag_valid && !reply_valid;
  assign evict_pop = line_pop ? granted : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_q <= 3'(NUM_BANKS - 1);
    end else if (line_pop) begin
      last_q <= grant;
    end
  end

  // line address of every head entry, ahead of the grant
  for (genvar i = 0; i < NUM_BANKS; i++) begin : g_line
    if (NUM_BANKS == 4) begin : g_concat
      assign head_line[i] = {evict_quotient[i], 2'(i)};
    end else begin : g_multiply
      assign head_line[i] = 36'(evict_quotient[i]) * 36'(NUM_BANKS) + 36'(i);
    end
  end

  // granted head entry
  always_comb begin
    line      = '0;
    line_mask = '0;
    line_data = '0;
    for (int i = 0; i < NUM_BANKS; i++) begin
      if (granted[i]) begin
        line      = line | head_line[i];
        line_mask = line_mask | evict_mask[i];
        line_data = line_data | evict_data[i];
      end
    end
  end

  // flit formats
  assign line_flit  = {KIND_LINE, 18'd0, line_mask, line, 4'd0, line_data};

  assign flag_mask  = 4'd1 << flag_address[3:2];
  assign flag_data  = {96'd0, flag_value} << {flag_address[3:2], 5'd0};
  assign flag_flit  = {KIND_FLAG, 18'd0, flag_mask, flag_address[39:2], 2'd0, flag_data};

  assign reply_flit = {KIND_REPLY, 18'd0, 4'b0001, reply_address, 96'd0, reply_value};

  always_comb begin
    if (flag_valid) begin
      next_flit = flag_flit;
    end else if (reply_valid) begin
      next_flit = reply_flit;
    end else begin
      next_flit = line_flit;
    end
  end

  // output register
  rau_clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    flit_q <= next_flit;
  end

  // A flit taken in the first cycle of a reset is dropped here. It is lost
  // with everything else, and rst_n stays off the wide send logic.
  always_ff @(posedge clk) begin
    if (link_stop) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= send;
    end
  end

  assign eg_valid = valid_q;
  assign eg_flit  = flit_q;

  // sent counters
  always_ff @(posedge clk) begin
    if (rst) begin
      lines_sent <= '0;
      flags_sent <= '0;
    end else begin
      if (line_pop) begin
        lines_sent <= lines_sent + 32'd1;
      end
      if (flag_pop) begin
        flags_sent <= flags_sent + 32'd1;
      end
    end
  end

endmodule
