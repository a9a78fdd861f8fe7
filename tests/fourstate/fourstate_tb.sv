module fourstate_tb #(
  parameter int BANKS = 4
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int RESET_START = 2;

  logic clk = 1'b0;

  always #588 clk = ~clk;

  // every input known from time zero
  logic         rst_n = 1'b1;
  logic         ig_valid = 1'b0;
  logic [95:0]  ig_flit = '0;
  logic         ig_credit;
  logic         eg_valid;
  logic [191:0] eg_flit;
  logic         eg_credit = 1'b0;
  logic [255:0] thru_w_data = '0;
  logic [15:0]  thru_w_side = '0;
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
    .thru_w_data (thru_w_data),
    .thru_w_side (thru_w_side),
    .thru_e_data (thru_e_data),
    .thru_e_side (thru_e_side),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  int cycle = 0;
  int reset_cycles;
  int reset_end = 1000000;
  int errors = 0;

  task automatic error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("fourstate: cycle %0d: %s", cycle, message);
    end
  endtask

  // seeded xorshift for the through bus
  int unsigned random_state = 32'h2545f491;

  function automatic logic [31:0] draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  logic [271:0] thru_sent [int];

  always @(negedge clk) begin
    for (int i = 0; i < 8; i++) begin
      thru_w_data[32 * i +: 32] = draw();
    end
    thru_w_side = draw();
    thru_sent[cycle] = {thru_w_side, thru_w_data};
  end

  initial begin
    thru_sent[0] = '0;
  end

  // output checks and egress capture
  int ig_credits_received = 0;
  int eg_flits_received = 0;
  int flags_received = 0;
  int credit_cycles [$];
  logic [191:0] received [$];

  always @(posedge clk) begin
    if (scan_out !== 16'd0) begin
      error($sformatf("scan_out is %b, not tied low", scan_out));
    end

    // link outputs are cleared from the second reset cycle on
    if (cycle > RESET_START && cycle < reset_end && {ig_credit, eg_valid} !== 2'b00) begin
      error($sformatf("ig_credit %b eg_valid %b during reset", ig_credit, eg_valid));
    end

    if (cycle >= reset_end) begin
      if ($isunknown({ig_credit, eg_valid})) begin
        error($sformatf("ig_credit %b eg_valid %b after reset", ig_credit, eg_valid));
      end
      if (eg_valid === 1'b1 && $isunknown(eg_flit)) begin
        error($sformatf("eg_flit %h has unknown bits", eg_flit));
      end
    end

    if (cycle >= 2 && {thru_e_side, thru_e_data} !== thru_sent[cycle - 2]) begin
      error("through bus differs from the west side two cycles earlier");
    end

    // the router's ends of both links are reset with the block
    if (cycle >= reset_end && ig_credit === 1'b1) begin
      ig_credits_received++;
      credit_cycles.push_back(cycle);
    end
    if (cycle >= reset_end && eg_valid === 1'b1) begin
      eg_flits_received++;
      received.push_back(eg_flit);
      if (eg_flit[191:190] === 2'd1) begin
        flags_received++;
      end
    end

    cycle++;
  end

  // egress credits from the first cycle after reset
  int eg_credits_returned = 0;

  always @(negedge clk) begin
    eg_credit = 1'b0;
    if (cycle >= reset_end && eg_credits_returned - eg_flits_received < 15) begin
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

  // small integers add exactly in binary32
  function automatic logic [31:0] float_of(input int value);
    int msb;
    if (value == 0) begin
      return 32'd0;
    end
    msb = $clog2(value + 1) - 1;
    return {1'b0, 8'(127 + msb), 23'((value << (23 - msb)) & 32'h7fffff)};
  endfunction

  // expected egress, one group of combined add-stores ahead of each flag store
  logic        set_used [int];
  logic [35:0] set_line [int];
  int          set_sum [int][4];
  logic [3:0]  set_mask [int];
  logic [191:0] expected [$];
  logic [191:0] expected_group [$][$];
  logic [191:0] expected_flags [$];
  logic [191:0] expected_status [$];
  int add_stores = 0;

  function automatic logic [191:0] line_flit(input int key);
    logic [127:0] data;
    data = '0;
    for (int word = 0; word < 4; word++) begin
      if (set_mask[key][word]) begin
        data[32 * word +: 32] = float_of(set_sum[key][word]);
      end
    end
    return {2'd0, 18'd0, set_mask[key], 40'({set_line[key], 4'd0}), data};
  endfunction

  task automatic add(input logic [39:0] address, input int value);
    logic [35:0] line;
    int word;
    int key;

    line = address[39:4];
    word = address[3:2];
    key = int'(line % BANKS) * 256 + int'((line / BANKS) % 256);
    if (set_used.exists(key) && set_used[key] && set_line[key] != line) begin
      expected.push_back(line_flit(key));
      set_used[key] = 1'b0;
    end
    if (!set_used.exists(key) || !set_used[key]) begin
      set_used[key] = 1'b1;
      set_line[key] = line;
      set_mask[key] = 4'd0;
      for (int i = 0; i < 4; i++) begin
        set_sum[key][i] = 0;
      end
    end
    set_mask[key][word] = 1'b1;
    set_sum[key][word] += value;
    add_stores++;
    send({2'd0, 22'd0, float_of(value), address});
  endtask

  task automatic flag(input logic [39:0] address, input logic [31:0] value);
    logic [127:0] data;

    foreach (set_used[key]) begin
      if (set_used[key]) begin
        expected.push_back(line_flit(key));
        set_used[key] = 1'b0;
      end
    end
    expected_group.push_back(expected);
    expected.delete();
    data = '0;
    data[32 * address[3:2] +: 32] = value;
    expected_flags.push_back({2'd1, 18'd0, 4'(1 << address[3:2]), address[39:2], 2'b00, data});
    send({2'd1, 22'd0, value, address});
  endtask

  task automatic status_read(input logic [39:0] address, input int value);
    expected_status.push_back({2'd2, 18'd0, 4'b0001, address, 96'd0, 32'(value)});
    send({2'd3, 22'd0, 32'd0, address});
  endtask

  task automatic idle(input int count);
    repeat (count) @(negedge clk);
  endtask

  // compare egress with the expected groups
  task automatic check_egress();
    int group;
    logic [191:0] pending [$];
    logic found;

    group = 0;
    pending = expected_group[0];
    foreach (received[n]) begin
      case (received[n][191:190])
        2'd0: begin
          found = 1'b0;
          foreach (pending[i]) begin
            if (!found && pending[i] === received[n]) begin
              pending.delete(i);
              found = 1'b1;
            end
          end
          if (!found) begin
            error($sformatf("unexpected combined add-store %h", received[n]));
          end
        end
        2'd1: begin
          if (group >= expected_flags.size()) begin
            error($sformatf("unexpected flag store %h", received[n]));
          end else begin
            if (received[n] !== expected_flags[group]) begin
              error($sformatf("flag store %h, expected %h", received[n], expected_flags[group]));
            end
            foreach (pending[i]) begin
              error($sformatf("combined add-store %h missing ahead of flag store %0d", pending[i], group));
            end
            group++;
            if (group < expected_group.size()) begin
              pending = expected_group[group];
            end else begin
              pending.delete();
            end
          end
        end
        2'd2: begin
          if (expected_status.size() == 0) begin
            error($sformatf("unexpected status reply %h", received[n]));
          end else begin
            if (received[n] !== expected_status[0]) begin
              error($sformatf("status reply %h, expected %h", received[n], expected_status[0]));
            end
            void'(expected_status.pop_front());
          end
        end
        default: begin
          error($sformatf("egress flit of unknown kind %h", received[n]));
        end
      endcase
    end
    if (group != expected_flags.size()) begin
      error($sformatf("%0d of %0d flag stores received", group, expected_flags.size()));
    end
    if (expected_status.size() != 0) begin
      error("status reply missing");
    end
  endtask

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 3;

    // reset from an unknown state at the minimum length
    idle(RESET_START);
    rst_n = 1'b0;
    idle(reset_cycles);
    rst_n = 1'b1;
    reset_end = cycle;

    // words of one line, then one address back to back and at gaps of 2 and 5
    add(40'h1000, 1);
    add(40'h1004, 2);
    add(40'h1008, 3);
    add(40'h100c, 4);
    for (int n = 1; n <= 4; n++) begin
      add(40'h2004, n);
    end
    add(40'h3008, 5);
    idle(2);
    add(40'h3008, 6);
    add(40'h400c, 7);
    idle(5);
    add(40'h400c, 8);

    // conflict miss in bank 2, set 5
    add(40'((((1 * 256 + 5) * BANKS) + 2) * 16), 9);
    add(40'((((2 * 256 + 5) * BANKS) + 2) * 16 + 4), 10);

    // consecutive lines
    for (int n = 0; n < 16; n++) begin
      add(40'h8000 + 40'(n * 16), n % 5 + 1);
    end

    status_read(40'h12_3456_7892, add_stores);
    flag(40'hab_c008, 32'h1234_5678);
    add(40'h1000, 3);
    add(40'h9000, 2);
    flag(40'hde_f004, 32'h0000_beef);

    // drain
    while (flags_received < expected_flags.size() && cycle < reset_end + 5000) begin
      idle(1);
    end
    idle(20);

    check_egress();

    // the four ingress credits follow reset at e + 2 to e + 5
    if (credit_cycles.size() < 4) begin
      error($sformatf("%0d ingress credits after reset", credit_cycles.size()));
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (credit_cycles[i] != reset_end + 2 + i) begin
          error($sformatf("ingress credit %0d in cycle e + %0d, expected e + %0d",
                          i, credit_cycles[i] - reset_end, 2 + i));
        end
      end
    end

    $display("fourstate: %0d cycles, %0d add-stores, %0d egress flits, %0d errors",
             cycle, add_stores, received.size(), errors);
    if (errors != 0) begin
      $display("FAIL fourstate");
      $fatal(1, "unknown control output or wrong egress");
    end
    $display("PASS fourstate");
    $finish;
  end

  // watchdog
  initial begin
    repeat (20000) @(posedge clk);
    $display("FAIL fourstate: no result after 20000 cycles");
    $fatal(1, "watchdog");
  end

endmodule
