module rate_bench #(
  parameter int BANKS = 3,
  parameter bit EVICT = 1'b0
) (
  input  logic clk,
  output logic finished,
  output logic failed
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int LINES = 256 * BANKS;

  logic         rst_n = 1'b0;
  logic         ig_valid = 1'b0;
  logic [95:0]  ig_flit = '0;
  logic         ig_credit;
  logic         eg_valid;
  logic [191:0] eg_flit;
  logic         eg_credit = 1'b0;
  logic [255:0] thru_e_data;
  logic [15:0]  thru_e_side;
  logic [15:0]  scan_out;

  rau #(
    .NUM_BANKS (BANKS)
  ) u_rau (
    .clk         (clk),
    .rst_n       (rst_n),
    .ig_valid    (ig_valid),
    .ig_flit     (ig_flit),
    .ig_credit   (ig_credit),
    .eg_valid    (eg_valid),
    .eg_flit     (eg_flit),
    .eg_credit   (eg_credit),
    .thru_w_data (256'd0),
    .thru_w_side (16'd0),
    .thru_e_data (thru_e_data),
    .thru_e_side (thru_e_side),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  int cycle = 0;
  int ig_credits_received = 0;
  int eg_flits_received = 0;
  int combined_received = 0;
  int last_egress_cycle = -1000000;
  int status_replies = 0;
  logic [31:0] status_value;

  // posedge monitor
  always @(posedge clk) begin
    if (ig_credit === 1'b1) begin
      ig_credits_received++;
    end
    if (eg_valid === 1'b1) begin
      eg_flits_received++;
      last_egress_cycle = cycle;
      if (eg_flit[191:190] == 2'd0) begin
        combined_received++;
      end
      if (eg_flit[191:190] == 2'd2) begin
        status_replies++;
        status_value = eg_flit[31:0];
      end
    end
    cycle++;
  end

  // egress credits always available
  logic link_up = 1'b0;
  int eg_credits_returned = 0;

  always @(negedge clk) begin
    eg_credit = 1'b0;
    if (link_up && eg_credits_returned - eg_flits_received < 15) begin
      eg_credit = 1'b1;
      eg_credits_returned++;
    end
  end

  int flits_sent = 0;

  task automatic send(input logic [95:0] flit);
    while (ig_credits_received == flits_sent) begin
      @(negedge clk);
    end
    ig_valid = 1'b1;
    ig_flit = flit;
    flits_sent++;
    @(negedge clk);
    ig_valid = 1'b0;
    ig_flit = '0;
  endtask

  // consecutive line addresses, one pass over every set and then either the same lines again or new tags
  function automatic logic [95:0] add_store(input int count);
    longint line;
    int word;
    line = EVICT ? longint'(count) : longint'(count % LINES);
    word = (count / LINES) % 4;
    return {2'd0, 22'd0, 32'h3f800000, 40'(line * 16 + word * 4)};
  endfunction

  int warmup;
  int measured;
  int minimum;
  int window_start;
  int window_flits;
  int window_credits;
  int window_lines;
  int status_sent;
  int add_stores;
  int rate_tenths;

  initial begin
    finished = 1'b0;
    failed = 1'b0;

    if (!$value$plusargs("warmup=%d", warmup)) warmup = 3000;
    if (!$value$plusargs("measured=%d", measured)) measured = 10000;
    if (!$value$plusargs("min_rate=%d", minimum)) minimum = 1000;

    // reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    link_up = 1'b1;

    // stream whenever a credit is held
    add_stores = 0;
    while (cycle < 8 + warmup + measured) begin
      if (cycle == 8 + warmup) begin
        window_start = flits_sent;
        window_credits = ig_credits_received;
        window_lines = combined_received;
      end
      if (ig_credits_received > flits_sent) begin
        ig_valid = 1'b1;
        ig_flit = add_store(add_stores);
        flits_sent++;
        add_stores++;
      end else begin
        ig_valid = 1'b0;
        ig_flit = '0;
      end
      @(negedge clk);
    end
    ig_valid = 1'b0;
    ig_flit = '0;
    window_flits = flits_sent - window_start;
    window_credits = ig_credits_received - window_credits;
    window_lines = combined_received - window_lines;

    // the decoded count must match what was sent
    send({2'd3, 22'd0, 32'd0, 36'd0, 4'd2});
    status_sent = cycle;
    while (status_replies == 0 && cycle - status_sent < 4000) begin
      @(negedge clk);
    end

    rate_tenths = int'(longint'(window_flits) * 10000 / measured);
    $display("rate banks %0d %s: %0d.%0d add-stores per 1000 cycles over %0d cycles (%0d credits returned, %0d lines sent), minimum %0d",
             BANKS, EVICT ? "new lines" : "same lines", rate_tenths / 10, rate_tenths % 10, measured,
             window_credits, window_lines, minimum);
    if (rate_tenths < minimum * 10) begin
      failed = 1'b1;
    end
    if (status_replies != 1 || status_value !== 32'(add_stores)) begin
      $display("rate banks %0d %s: status reply %0d replies, value %0d, expected %0d accepted",
               BANKS, EVICT ? "new lines" : "same lines", status_replies, status_value, add_stores);
      failed = 1'b1;
    end

    finished = 1'b1;
  end

endmodule
