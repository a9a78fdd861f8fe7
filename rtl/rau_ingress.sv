module rau_ingress (
  input  logic        clk,
  input  logic        link_rst,
  input  logic        link_stop,
  input  logic        scan_en,

  input  logic        ig_valid,
  input  logic [95:0] ig_flit,
  output logic        ig_credit,
  input  logic        eg_credit,

  output logic        flit_arrived,
  output logic        head_valid,
  output logic [95:0] head_flit,
  input  logic        head_pop,
  output logic        eg_credit_seen
);

  logic [95:0] entries [4];
  logic [3:0]  entry_load;
  logic [3:0]  entry_clk;
  logic [1:0]  write_ptr_q;
  logic [1:0]  read_ptr_q;
  logic [2:0]  count_q;
  logic [2:0]  owed_q;
  logic        credit_q;
  logic        eg_credit_q;
  logic        write;
  logic        pop;
  logic        return_credit;

  assign write = ig_valid && !link_rst;
  assign pop   = head_pop && head_valid;

  // flit buffer entries
  for (genvar i = 0; i < 4; i++) begin : g_entry
    assign entry_load[i] = write && (write_ptr_q == 2'(i));

    rau_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [95:0] entry_q;

    always_ff @(posedge entry_clk[i]) begin
      entry_q <= ig_flit;
    end

    assign entries[i] = entry_q;
  end

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (link_rst) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
    end else begin
      if (write) begin
        write_ptr_q <= write_ptr_q + 2'd1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 2'd1;
      end
      count_q <= count_q + 3'(write) - 3'(pop);
    end
  end

  assign head_valid = count_q != 3'd0;
  assign head_flit  = entries[read_ptr_q];

  // credit return
  // The owed count starts at four so the router receives its credits one a
  // cycle from the first cycle after the link leaves reset.
  assign return_credit = pop || (owed_q != 3'd0);

  always_ff @(posedge clk) begin
    if (link_rst) begin
      owed_q <= 3'd4;
    end else begin
      owed_q <= owed_q + 3'(pop) - 3'(return_credit);
    end
  end

  always_ff @(posedge clk) begin
    if (link_stop) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= return_credit;
    end
  end

  assign ig_credit = credit_q;

  // Egress credits are captured without reset so that a credit returned
  // by the router in the first cycle after reset is still counted.
  always_ff @(posedge clk) begin
    eg_credit_q <= eg_credit;
  end

  assign eg_credit_seen = eg_credit_q;
  assign flit_arrived   = write;

endmodule
