module rau_dispatch #(
  parameter int NUM_BANKS      = 4,
  parameter int TAG_WIDTH      = 26,
  parameter int QUOTIENT_WIDTH = TAG_WIDTH + 8
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 head_valid,
  // bits [93:72] are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]          head_flit,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 head_pop,

  output logic [NUM_BANKS-1:0] push_valid,
  output logic [TAG_WIDTH-1:0] push_tag,
  output logic [7:0]           push_index,
  output logic [1:0]           push_word,
  output logic [31:0]          push_value,
  input  logic [NUM_BANKS-1:0] push_ready,

  input  logic                 flush_busy,
  output logic                 flag_take,
  input  logic                 reply_pending,
  output logic                 config_write,
  output logic                 status_read,
  output logic [39:0]          decode_address,
  output logic [31:0]          decode_data,
  output logic [31:0]          adds_accepted
);

  localparam logic [1:0] KIND_ADD    = 2'd0;
  localparam logic [1:0] KIND_FLAG   = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;
  localparam logic [1:0] KIND_STATUS = 2'd3;

  logic [1:0]                kind;
  logic [35:0]               line;
  logic [2:0]                bank;
  logic [7:0]                index_base;
  logic                      decode;
  logic                      lane_free;
  logic                      lane_empty;
  logic                      add_go;
  logic                      flag_go;
  logic                      config_go;
  logic                      status_go;

  assign kind           = head_flit[95:94];
  assign line           = head_flit[39:4];
  assign decode_address = head_flit[39:0];
  assign decode_data    = head_flit[71:40];

  rau_line_modulo #(
    .NUM_BANKS (NUM_BANKS)
  ) u_modulo (
    .line       (line),
    .bank       (bank),
    .index_base (index_base)
  );

  // decode stage
  assign decode    = head_valid && !rst && !flush_busy && lane_free;
  assign flag_go   = decode && kind == KIND_FLAG && lane_empty;
  assign config_go = decode && kind == KIND_CONFIG;
  assign status_go = decode && kind == KIND_STATUS && !reply_pending;
  assign head_pop  = add_go || flag_go || config_go || status_go;

  assign flag_take    = flag_go;
  assign config_write = config_go;
  assign status_read  = status_go;

  if (NUM_BANKS == 4) begin : g_direct
    logic [QUOTIENT_WIDTH-1:0] quotient;

    rau_line_divide #(
      .NUM_BANKS      (NUM_BANKS),
      .QUOTIENT_WIDTH (QUOTIENT_WIDTH)
    ) u_divide (
      .line       (line),
      .bank       (bank),
      .index_base (index_base),
      .quotient   (quotient)
    );

    assign lane_free  = 1'b1;
    assign lane_empty = 1'b1;
    assign add_go     = decode && kind == KIND_ADD && push_ready[bank[1:0]];

    for (genvar i = 0; i < NUM_BANKS; i++) begin : g_push
      assign push_valid[i] = add_go && bank == 3'(i);
    end

    assign push_tag   = quotient[QUOTIENT_WIDTH-1:8];
    assign push_index = quotient[7:0];
    assign push_word  = head_flit[3:2];
    assign push_value = head_flit[71:40];
  end else begin : g_divided
    logic                      held_q;
    logic [35:0]               held_line_q;
    logic [2:0]                held_bank_q;
    logic [7:0]                held_index_q;
    logic [1:0]                held_word_q;
    logic [31:0]               held_value_q;
    logic                      held_ready;
    logic                      held_push;
    logic [QUOTIENT_WIDTH-1:0] quotient;

    // divide stage
    always_comb begin
      held_ready = 1'b0;
      for (int i = 0; i < NUM_BANKS; i++) begin
        if (held_bank_q == 3'(i)) begin
          held_ready = push_ready[i];
        end
      end
    end

    assign held_push  = held_q && held_ready;
    assign lane_free  = !held_q || held_push;
    assign lane_empty = !held_q;
    assign add_go     = decode && kind == KIND_ADD;

    always_ff @(posedge clk) begin
      if (rst) begin
        held_q <= 1'b0;
      end else if (lane_free) begin
        held_q <= add_go;
      end
    end

    always_ff @(posedge clk) begin
      if (add_go) begin
        held_line_q  <= line;
        held_bank_q  <= bank;
        held_index_q <= index_base;
        held_word_q  <= head_flit[3:2];
        held_value_q <= head_flit[71:40];
      end
    end

    rau_line_divide #(
      .NUM_BANKS      (NUM_BANKS),
      .QUOTIENT_WIDTH (QUOTIENT_WIDTH)
    ) u_divide (
      .line       (held_line_q),
      .bank       (held_bank_q),
      .index_base (held_index_q),
      .quotient   (quotient)
    );

    for (genvar i = 0; i < NUM_BANKS; i++) begin : g_push
      assign push_valid[i] = held_push && held_bank_q == 3'(i);
    end

    assign push_tag   = quotient[QUOTIENT_WIDTH-1:8];
    assign push_index = quotient[7:0];
    assign push_word  = held_word_q;
    assign push_value = held_value_q;
  end

  // add-stores accepted
  always_ff @(posedge clk) begin
    if (rst) begin
      adds_accepted <= '0;
    end else if (add_go) begin
      adds_accepted <= adds_accepted + 32'd1;
    end
  end

endmodule
