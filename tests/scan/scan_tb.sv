`timescale 1ns/10ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 8192;
  localparam int PATTERN_BITS = 512;
  localparam real SHIFT_PERIOD = 10.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [191:0] eg_flit;
  wire [255:0] thru_e_data;
  wire [15:0] thru_e_side;
  wire eg_valid;
  wire ig_credit;

  // functional inputs are held quiet, and reset stays off because shift never selects the D inputs
  rau dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ig_valid(1'b0),
    .ig_flit(96'd0),
    .ig_credit(ig_credit),
    .eg_valid(eg_valid),
    .eg_flit(eg_flit),
    .eg_credit(1'b0),
    .thru_w_data(256'd0),
    .thru_w_side(16'd0),
    .thru_e_data(thru_e_data),
    .thru_e_side(thru_e_side)
  );

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  int length [CHAINS];
  int shift_cycles;
  int failures = 0;
  logic sent [CHAINS][MAX_LENGTH + PATTERN_BITS];
  logic seen [CHAINS][MAX_LENGTH + PATTERN_BITS];

  // chain file
  task automatic read_chains(string path);
    int file;
    int chain;
    int position;
    string line;
    string name;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open chain file %s", path);
    foreach (length[i])
      length[i] = 0;
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%d %d %s", chain, position, name) != 3 || chain < 0 || chain >= CHAINS)
        $fatal(1, "bad line in %s: %s", path, line);
      if (position != length[chain])
        $fatal(1, "chain %0d lists position %0d after %0d flops", chain, position, length[chain]);
      length[chain]++;
    end
    $fclose(file);
  endtask

  // source chain, delay in clock edges and polarity that explain what came out, or a delay of 0 when none does
  function automatic int measured_length(int chain, output int source, output logic inverted);
    for (int delay = 1; delay <= shift_cycles - PATTERN_BITS / 2; delay++)
      for (source = 0; source < CHAINS; source++)
        for (int polarity = 0; polarity < 2; polarity++) begin
          bit match;
          match = 1;
          for (int cycle = delay - 1; cycle < shift_cycles && match; cycle++)
            match = seen[chain][cycle] === (sent[source][cycle - delay + 1] ^ polarity[0]);
          if (match) begin
            inverted = polarity[0];
            return delay;
          end
        end
    source = -1;
    inverted = 1'bx;
    return 0;
  endfunction

  initial begin
    string chain_file;
    int length_adjust;
    int longest;

    if (!$value$plusargs("chains=%s", chain_file))
      $fatal(1, "no +chains=FILE given");
    if (!$value$plusargs("length_adjust=%d", length_adjust))
      length_adjust = 0;
    read_chains(chain_file);
    longest = 0;
    foreach (length[i]) begin
      if (length[i] == 0)
        $fatal(1, "chain %0d has no flops in %s", i, chain_file);
      length[i] += length_adjust;
      if (length[i] > longest)
        longest = length[i];
    end
    if (longest > MAX_LENGTH)
      $fatal(1, "a chain of %0d flops is longer than the testbench holds", longest);
    shift_cycles = longest + PATTERN_BITS;

    // shift
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      logic [CHAINS-1:0] bits;
      bits = $urandom();
      scan_in = bits;
      foreach (length[i])
        sent[i][cycle] = bits[i];
      @(posedge clk);
      @(negedge clk);
      foreach (length[i])
        seen[i][cycle] = scan_out[i];
    end

    // compare
    foreach (length[i]) begin
      int unknown;
      int wrong;
      int first_wrong;
      logic parity;
      unknown = 0;
      wrong = 0;
      first_wrong = -1;
      parity = length[i] % 2;
      for (int cycle = length[i] - 1; cycle < shift_cycles; cycle++) begin
        logic expected;
        expected = sent[i][cycle - length[i] + 1] ^ parity;
        if ($isunknown(seen[i][cycle]))
          unknown++;
        else if (seen[i][cycle] !== expected) begin
          wrong++;
          if (first_wrong < 0)
            first_wrong = cycle;
        end
      end
      if (unknown == 0 && wrong == 0)
        $display("chain %2d: %0d flops, %s, %0d bits compared", i, length[i],
                 parity ? "inverting" : "non-inverting", shift_cycles - length[i] + 1);
      else begin
        logic inverted;
        int delay;
        int source;
        failures++;
        delay = measured_length(i, source, inverted);
        if (unknown > 0)
          $error("chain %0d: %0d unknown bits at scan_out[%0d] after the flush", i, unknown, i);
        if (wrong > 0)
          $error("chain %0d: %0d wrong bits at scan_out[%0d] after the flush, the first in cycle %0d",
                 i, wrong, i, first_wrong);
        if (delay > 0)
          $error("chain %0d: scan_out[%0d] follows scan_in[%0d] after %0d edges%s, where %0d were expected",
                 i, i, source, delay, inverted ? " inverted" : "", length[i]);
        else
          $error("chain %0d: scan_out[%0d] follows no scan input at any delay", i, i);
      end
    end

    if (failures > 0)
      $fatal(1, "scan shift: %0d of %0d chains failed", failures, CHAINS);
    $display("scan shift: %0d chains passed, %0d cycles", CHAINS, shift_cycles);
    $finish;
  end

endmodule
