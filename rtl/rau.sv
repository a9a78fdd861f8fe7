module rau #(
  parameter int NUM_BANKS = 5
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ig_valid,
  input  logic [95:0]  ig_flit,
  output logic         ig_credit,

  output logic         eg_valid,
  output logic [191:0] eg_flit,
  input  logic         eg_credit,

  input  logic [255:0] thru_w_data,
  input  logic [15:0]  thru_w_side,
  output logic [255:0] thru_e_data,
  output logic [15:0]  thru_e_side,

  input  logic         scan_en,
  // chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int TAG_WIDTH      = (NUM_BANKS == 3) ? 27 : 26;
  localparam int EPOCH_WIDTH    = (NUM_BANKS == 3) ? 3 : 4;
  localparam int QUOTIENT_WIDTH = TAG_WIDTH + 8;

  if (NUM_BANKS < 3 || NUM_BANKS > 5) begin : g_illegal
    $error("NUM_BANKS must be 3, 4 or 5");
  end

  logic                                     link_rst;
  logic                                     link_stop;
  logic [NUM_BANKS:0]                       core_rst;
  logic                                     rst;

  logic                                     flit_arrived;
  logic                                     head_valid;
  logic [95:0]                              head_flit;
  logic                                     head_pop;
  logic                                     eg_credit_seen;

  logic [NUM_BANKS-1:0]                     push_valid;
  logic [TAG_WIDTH-1:0]                     push_tag;
  logic [7:0]                               push_index;
  logic [1:0]                               push_word;
  logic [31:0]                              push_value;
  logic [NUM_BANKS-1:0]                     push_ready;

  logic                                     flush_busy;
  logic                                     flag_take;
  logic                                     config_write;
  logic                                     status_read;
  logic [39:0]                              decode_address;
  logic [31:0]                              decode_data;
  logic [31:0]                              adds_accepted;
  logic [31:0]                              lines_sent;
  logic [31:0]                              flags_sent;

  logic [23:0]                              window;
  logic [23:0]                              window_value;
  logic                                     window_write;
  logic [15:0]                              idle_limit;
  logic                                     reply_valid;
  logic [39:0]                              reply_address;
  logic [31:0]                              reply_value;
  logic                                     reply_pop;

  logic                                     flush_start;
  logic                                     aging_on;
  logic [EPOCH_WIDTH-1:0]                   epoch;
  logic                                     flag_valid;
  logic [39:0]                              flag_address;
  logic [31:0]                              flag_value;
  logic                                     flag_pop;

  logic [NUM_BANKS-1:0]                     bank_idle;
  logic [NUM_BANKS-1:0]                     bank_dirty;
  logic [NUM_BANKS-1:0]                     evict_valid;
  logic [NUM_BANKS-1:0][QUOTIENT_WIDTH-1:0] evict_quotient;
  logic [NUM_BANKS-1:0][3:0]                evict_mask;
  logic [NUM_BANKS-1:0][127:0]              evict_data;
  logic [NUM_BANKS-1:0]                     evict_pop;
  logic [NUM_BANKS-1:0]                     evict_empty;

  assign scan_out = '0;

  // reset tree, one core copy per bank and one for the rest
  rau_reset #(
    .COPIES (NUM_BANKS + 1)
  ) u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .link_rst  (link_rst),
    .link_stop (link_stop),
    .core_rst  (core_rst)
  );

  assign rst = core_rst[NUM_BANKS];

  rau_through u_through (
    .clk       (clk),
    .west_data (thru_w_data),
    .west_side (thru_w_side),
    .east_data (thru_e_data),
    .east_side (thru_e_side)
  );

  rau_ingress u_ingress (
    .clk            (clk),
    .link_rst       (link_rst),
    .link_stop      (link_stop),
    .scan_en        (scan_en),
    .ig_valid       (ig_valid),
    .ig_flit        (ig_flit),
    .ig_credit      (ig_credit),
    .eg_credit      (eg_credit),
    .flit_arrived   (flit_arrived),
    .head_valid     (head_valid),
    .head_flit      (head_flit),
    .head_pop       (head_pop),
    .eg_credit_seen (eg_credit_seen)
  );

  rau_dispatch #(
    .NUM_BANKS      (NUM_BANKS),
    .TAG_WIDTH      (TAG_WIDTH),
    .QUOTIENT_WIDTH (QUOTIENT_WIDTH)
  ) u_dispatch (
    .clk            (clk),
    .rst            (rst),
    .head_valid     (head_valid),
    .head_flit      (head_flit),
    .head_pop       (head_pop),
    .push_valid     (push_valid),
    .push_tag       (push_tag),
    .push_index     (push_index),
    .push_word      (push_word),
    .push_value     (push_value),
    .push_ready     (push_ready),
    .flush_busy     (flush_busy),
    .flag_take      (flag_take),
    .reply_pending  (reply_valid),
    .config_write   (config_write),
    .status_read    (status_read),
    .decode_address (decode_address),
    .decode_data    (decode_data),
    .adds_accepted  (adds_accepted)
  );

  rau_config #(
    .NUM_BANKS (NUM_BANKS)
  ) u_config (
    .clk            (clk),
    .rst            (rst),
    .config_write   (config_write),
    .status_read    (status_read),
    .decode_address (decode_address),
    .decode_data    (decode_data),
    .adds_accepted  (adds_accepted),
    .lines_sent     (lines_sent),
    .flags_sent     (flags_sent),
    .window         (window),
    .window_value   (window_value),
    .window_write   (window_write),
    .idle_limit     (idle_limit),
    .reply_valid    (reply_valid),
    .reply_address  (reply_address),
    .reply_value    (reply_value),
    .reply_pop      (reply_pop)
  );

  rau_flush #(
    .NUM_BANKS   (NUM_BANKS),
    .EPOCH_WIDTH (EPOCH_WIDTH)
  ) u_flush (
    .clk            (clk),
    .rst            (rst),
    .flag_take      (flag_take),
    .decode_address (decode_address),
    .decode_data    (decode_data),
    .flush_busy     (flush_busy),
    .bank_idle      (bank_idle),
    .bank_dirty     (bank_dirty),
    .evict_empty    (evict_empty),
    .flush_start    (flush_start),
    .flag_valid     (flag_valid),
    .flag_address   (flag_address),
    .flag_value     (flag_value),
    .flag_pop       (flag_pop),
    .flit_arrived   (flit_arrived),
    .idle_limit     (idle_limit),
    .window         (window),
    .window_value   (window_value),
    .window_write   (window_write),
    .epoch          (epoch)
  );

  // aging pauses while a flag store drains, or its sweeps keep some bank busy
  // forever and the flag store is never released
  assign aging_on = window != 24'd0 && !flush_busy;

  for (genvar i = 0; i < NUM_BANKS; i++) begin : g_bank
    rau_bank #(
      .TAG_WIDTH   (TAG_WIDTH),
      .EPOCH_WIDTH (EPOCH_WIDTH)
    ) u_bank (
      .clk            (clk),
      .rst            (core_rst[i]),
      .scan_en        (scan_en),
      .push_valid     (push_valid[i]),
      .push_tag       (push_tag),
      .push_index     (push_index),
      .push_word      (push_word),
      .push_value     (push_value),
      .push_ready     (push_ready[i]),
      .flush_start    (flush_start),
      .epoch          (epoch),
      .aging_on       (aging_on),
      .idle           (bank_idle[i]),
      .dirty_any      (bank_dirty[i]),
      .evict_valid    (evict_valid[i]),
      .evict_quotient (evict_quotient[i]),
      .evict_mask     (evict_mask[i]),
      .evict_data     (evict_data[i]),
      .evict_pop      (evict_pop[i]),
      .evict_empty    (evict_empty[i])
    );
  end

  rau_egress #(
    .NUM_BANKS      (NUM_BANKS),
    .QUOTIENT_WIDTH (QUOTIENT_WIDTH)
  ) u_egress (
    .clk            (clk),
    .rst            (rst),
    .link_rst       (link_rst),
    .link_stop      (link_stop),
    .scan_en        (scan_en),
    .evict_valid    (evict_valid),
    .evict_quotient (evict_quotient),
    .evict_mask     (evict_mask),
    .evict_data     (evict_data),
    .evict_pop      (evict_pop),
    .flag_valid     (flag_valid),
    .flag_address   (flag_address),
    .flag_value     (flag_value),
    .flag_pop       (flag_pop),
    .reply_valid    (reply_valid),
    .reply_address  (reply_address),
    .reply_value    (reply_value),
    .reply_pop      (reply_pop),
    .eg_credit_seen (eg_credit_seen),
    .eg_valid       (eg_valid),
    .eg_flit        (eg_flit),
    .lines_sent     (lines_sent),
    .flags_sent     (flags_sent)
  );

endmodule
