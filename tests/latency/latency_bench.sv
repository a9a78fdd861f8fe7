module latency_bench #(
  parameter int BANKS = 4
) (
  input  logic clk,
  output logic finished,
  output logic failed
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int SETS = 256;
  localparam int FILLED_SETS = 192;
  localparam int TIMEOUT = 64;
  localparam int WINDOW = (BANKS == 3) ? 4096 : 2048;

  localparam int QUIET = 0;
  localparam int FLUSH = 1;
  localparam int AGING = 2;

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

  // data sram write strobes
  logic [BANKS-1:0] ram_write;
  logic [7:0]       ram_address [BANKS];

  for (genvar i = 0; i < BANKS; i++) begin : g_probe
    assign ram_write[i] = u_rau.g_bank[i].u_bank.u_data_ram.u_macro.ce_in
                        & u_rau.g_bank[i].u_bank.u_data_ram.u_macro.we_in;
    assign ram_address[i] = u_rau.g_bank[i].u_bank.u_data_ram.u_macro.addr_in;
  end

  int cycle = 0;
  int ig_credits_received = 0;
  int eg_flits_received = 0;
  int last_egress_cycle = -1000000;
  int ram_writes = 0;

  int lone_issued = 0;
  int lone_completed = 0;
  int lone_bank;
  int lone_index;
  int lone_cycle;
  int lone_edges;

  int trace_from = -1;
  int trace_to = -1;

  initial begin
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
  end

  // posedge monitor
  always @(posedge clk) begin
    if (cycle >= trace_from && cycle <= trace_to) begin
      $display("latency banks %0d cycle %0d: ig_valid %b ig_credit %b eg_valid %b eg_credit %b sram writes %b",
               BANKS, cycle, ig_valid, ig_credit, eg_valid, eg_credit, ram_write);
    end

    if (ig_credit === 1'b1) begin
      ig_credits_received++;
    end
    if (eg_valid === 1'b1) begin
      eg_flits_received++;
      last_egress_cycle = cycle;
    end
    ram_writes += $countones(ram_write);

    if (lone_issued != lone_completed) begin
      if (ram_write[lone_bank] === 1'b1 && ram_address[lone_bank] === 8'(lone_index)) begin
        lone_edges = cycle - lone_cycle + 1;
        lone_completed++;
      end else if (cycle - lone_cycle + 1 >= TIMEOUT) begin
        lone_edges = TIMEOUT;
        lone_completed++;
      end
    end

    cycle++;
  end

  // egress credit return
  logic link_up = 1'b0;
  int eg_credits_returned = 0;

  always @(negedge clk) begin
    eg_credit = 1'b0;
    if (link_up && eg_credits_returned - eg_flits_received < 15) begin
      eg_credit = 1'b1;
      eg_credits_returned++;
    end
  end

  // flits
  function automatic logic [95:0] add_store(input logic [39:0] address, input logic [31:0] addend);
    return {2'd0, 22'd0, addend, address};
  endfunction

  function automatic logic [95:0] config_write(input int register, input int value);
    return {2'd2, 22'd0, 32'(value), 36'd0, 4'(register)};
  endfunction

  function automatic logic [39:0] byte_address(input int bank, input int index, input int tag, input int word);
    longint line;
    line = (longint'(tag) * SETS + index) * BANKS + bank;
    return 40'(line * 16 + word * 4);
  endfunction

  // seeded xorshift, identical in every simulator
  int unsigned random_state;

  function automatic int draw(input int range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % range);
  endfunction

  int flits_sent = 0;
  int add_stores_sent = 0;

  task automatic idle(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic send(input logic [95:0] flit);
    while (ig_credits_received == flits_sent) begin
      @(negedge clk);
    end
    ig_valid = 1'b1;
    ig_flit = flit;
    flits_sent++;
    if (flit[95:94] == 2'd0) begin
      add_stores_sent++;
    end
    @(negedge clk);
    ig_valid = 1'b0;
    ig_flit = '0;
  endtask

  task automatic fill(input int tag);
    for (int index = 0; index < FILLED_SETS; index++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        send(add_store(byte_address(bank, index, tag, index % 4), 32'h3f800000));
      end
    end
  endtask

  task automatic wait_quiet(input int span);
    while (cycle - last_egress_cycle < span) begin
      @(negedge clk);
    end
  endtask

  // results by phase
  int bound;
  int worst [3];
  int samples [3];
  int beside_egress [3];
  int late [3];
  string phase_name [3] = '{"quiet", "flush", "aging"};

  task automatic lone(input int phase, input int bank, input int index, input int tag, input int word);
    int flits_before;

    // lone means every earlier add-store has been written and the ingress buffer is empty
    while (ram_writes < add_stores_sent || ig_credits_received - flits_sent < 4) begin
      @(negedge clk);
    end
    flits_before = eg_flits_received;
    lone_bank = bank;
    lone_index = index;
    lone_cycle = cycle;
    lone_issued++;
    send(add_store(byte_address(bank, index, tag, word), 32'h40000000));
    while (lone_completed != lone_issued) begin
      @(negedge clk);
    end

    samples[phase]++;
    if (lone_edges > worst[phase]) begin
      worst[phase] = lone_edges;
    end
    if (eg_flits_received != flits_before || last_egress_cycle >= lone_cycle - 8) begin
      beside_egress[phase]++;
    end
    if (lone_edges > bound) begin
      late[phase]++;
      if (late[phase] <= 5) begin
        $display("latency banks %0d: %s add-store in cycle %0d to bank %0d set %0d written at edge %0d",
                 BANKS, phase_name[phase], lone_cycle, bank, index, lone_edges);
      end
    end
  endtask

  // one lone add-store at a random gap, to a filled set (same or other tag) or an empty one
  task automatic lone_random(input int phase, input int tag, input int gaps);
    int kind;
    int bank;
    int index;

    idle(draw(gaps));
    kind = draw(3);
    bank = draw(BANKS);
    if (kind == 2) begin
      index = FILLED_SETS + draw(SETS - FILLED_SETS);
    end else begin
      index = draw(FILLED_SETS);
    end
    lone(phase, bank, index, (kind == 1) ? tag + 1000 : tag, draw(4));
  endtask

  int idle_count;
  int spread;
  int rounds;
  int per_round;
  int adjust;
  int phase_start;
  int aging_egress;

  initial begin
    finished = 1'b0;
    failed = 1'b0;

    if (!$value$plusargs("idle_count=%d", idle_count)) idle_count = 8;
    if (!$value$plusargs("spread=%d", spread)) spread = 96;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 24;
    if (!$value$plusargs("per_round=%d", per_round)) per_round = 20;
    if (!$value$plusargs("bound_adjust=%d", adjust)) adjust = 0;
    bound = ((BANKS == 4) ? 7 : 8) + adjust;
    random_state = 32'h9e3779b9 ^ BANKS;

    // reset
    idle(4);
    rst_n = 1'b1;
    link_up = 1'b1;
    idle(8);

    // lone add-stores on an idle block
    for (int n = 0; n < 24; n++) begin
      idle(draw(8));
      lone(QUIET, draw(BANKS), draw(SETS), 3, draw(4));
    end

    // idle flush at a small count, window at its minimum
    send(config_write(0, 1));
    send(config_write(1, idle_count));
    for (int round = 0; round < rounds; round++) begin
      wait_quiet(64);
      fill(10 + round);
      idle(idle_count + 2 + draw(40));
      for (int n = 0; n < per_round; n++) begin
        lone_random(FLUSH, 10 + round, spread);
      end
    end

    // aging sweeps alone, over three windows
    send(config_write(1, 0));
    wait_quiet(64);
    fill(40);
    phase_start = cycle;
    aging_egress = eg_flits_received;
    while (cycle - phase_start < 3 * WINDOW) begin
      lone_random(AGING, 40, spread / 4);
    end
    aging_egress = eg_flits_received - aging_egress;

    // report
    for (int phase = QUIET; phase <= AGING; phase++) begin
      $display("latency banks %0d: %s worst edge %0d over %0d add-stores (%0d beside egress traffic), bound %0d",
               BANKS, phase_name[phase], worst[phase], samples[phase], beside_egress[phase], bound);
      if (worst[phase] > bound) begin
        failed = 1'b1;
      end
    end
    $display("latency banks %0d: %0d egress flits during the aging phase", BANKS, aging_egress);

    // the flush and aging figures prove nothing unless sweeps were running
    if (beside_egress[FLUSH] < samples[FLUSH] / 4) begin
      $display("latency banks %0d: too few add-stores met idle-flush traffic", BANKS);
      failed = 1'b1;
    end
    if (aging_egress <= samples[AGING]) begin
      $display("latency banks %0d: no aging evictions seen", BANKS);
      failed = 1'b1;
    end

    finished = 1'b1;
  end

endmodule
