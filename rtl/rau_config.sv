module rau_config #(
  parameter int NUM_BANKS = 4
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        config_write,
  input  logic        status_read,
  input  logic [39:0] decode_address,
  // registers take their value from the low 24 or 16 bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] decode_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [31:0] adds_accepted,
  input  logic [31:0] lines_sent,
  input  logic [31:0] flags_sent,

  output logic [23:0] window,
  output logic [23:0] window_value,
  output logic        window_write,
  output logic [15:0] idle_limit,

  output logic        reply_valid,
  output logic [39:0] reply_address,
  output logic [31:0] reply_value,
  input  logic        reply_pop
);

  // The epoch must not wrap between two visits of the aging sweeper, so a
  // short window is raised to the smallest that allows a full pass.
  localparam logic [23:0] WINDOW_MIN = (NUM_BANKS == 3) ? 24'd4096 : 24'd2048;

  logic [23:0] window_q;
  logic [15:0] idle_limit_q;
  logic [3:0]  register;
  logic [31:0] status_value;
  logic        reply_valid_q;
  logic [39:0] reply_address_q;
  logic [31:0] reply_value_q;

  assign register = decode_address[3:0];

  // configuration registers
  always_comb begin
    window_value = decode_data[23:0];
    if (window_value != 24'd0 && window_value < WINDOW_MIN) begin
      window_value = WINDOW_MIN;
    end
  end

  assign window_write = config_write && register == 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_q     <= '0;
      idle_limit_q <= '0;
    end else begin
      if (window_write) begin
        window_q <= window_value;
      end
      if (config_write && register == 4'd1) begin
        idle_limit_q <= decode_data[15:0];
      end
    end
  end

  assign window     = window_q;
  assign idle_limit = idle_limit_q;

  // status read mux
  always_comb begin
    case (register)
      4'd0:    status_value = {8'd0, window_q};
      4'd1:    status_value = {16'd0, idle_limit_q};
      4'd2:    status_value = adds_accepted;
      4'd3:    status_value = lines_sent;
      4'd4:    status_value = flags_sent;
      default: status_value = 32'd0;
    endcase
  end

  // status reply
  always_ff @(posedge clk) begin
    if (rst) begin
      reply_valid_q <= 1'b0;
    end else if (status_read) begin
      reply_valid_q <= 1'b1;
    end else if (reply_pop) begin
      reply_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (status_read) begin
      reply_address_q <= decode_address;
      reply_value_q   <= status_value;
    end
  end

  assign reply_valid   = reply_valid_q;
  assign reply_address = reply_address_q;
  assign reply_value   = reply_value_q;

endmodule
