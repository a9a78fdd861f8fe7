module rau_flush #(
  parameter int NUM_BANKS   = 4,
  parameter int EPOCH_WIDTH = 4
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   flag_take,
  input  logic [39:0]            decode_address,
  input  logic [31:0]            decode_data,
  output logic                   flush_busy,

  input  logic [NUM_BANKS-1:0]   bank_idle,
  input  logic [NUM_BANKS-1:0]   bank_dirty,
  input  logic [NUM_BANKS-1:0]   evict_empty,
  output logic                   flush_start,

  output logic                   flag_valid,
  output logic [39:0]            flag_address,
  output logic [31:0]            flag_value,
  input  logic                   flag_pop,

  input  logic                   flit_arrived,
  input  logic [15:0]            idle_limit,

  input  logic [23:0]            window,
  input  logic [23:0]            window_value,
  input  logic                   window_write,
  output logic [EPOCH_WIDTH-1:0] epoch
);

  typedef enum logic [2:0] {
    FLAG_NONE,
    FLAG_DRAIN,
    FLAG_SWEEP,
    FLAG_SEND,
    FLAG_SENT
  } flag_state_t;

  flag_state_t           state_q;
  logic [1:0]            settle_q;
  logic [39:0]           flag_address_q;
  logic [31:0]           flag_value_q;
  logic                  banks_idle;
  logic                  banks_drained;
  logic                  flag_flush;
  logic [15:0]           idle_cycles_q;
  logic                  idle_fired_q;
  logic                  idle_flush;
  logic                  flush_start_q;
  logic [23:0]           remaining_q;
  logic [EPOCH_WIDTH-1:0] epoch_q;

  assign banks_idle    = &bank_idle;
  assign banks_drained = banks_idle && &evict_empty && !(|bank_dirty);

  // flag store sequence
  // The bank status may lag a push or a flush pulse by a cycle or two, so
  // every wait ignores it until the settle count has run out.
  assign flag_flush = state_q == FLAG_DRAIN && settle_q == 2'd0 && banks_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q  <= FLAG_NONE;
      settle_q <= '0;
    end else begin
      if (settle_q != 2'd0) begin
        settle_q <= settle_q - 2'd1;
      end
      case (state_q)
        FLAG_NONE: begin
          if (flag_take) begin
            state_q  <= FLAG_DRAIN;
            settle_q <= 2'd3;
          end
        end
        FLAG_DRAIN: begin
          if (flag_flush) begin
            state_q  <= FLAG_SWEEP;
            settle_q <= 2'd3;
          end
        end
        FLAG_SWEEP: begin
          if (settle_q == 2'd0 && banks_drained) begin
            state_q <= FLAG_SEND;
          end
        end
        FLAG_SEND: begin
          if (flag_pop) begin
            state_q <= FLAG_SENT;
          end
        end
        default: begin
          state_q <= FLAG_NONE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (flag_take) begin
      flag_address_q <= decode_address;
      flag_value_q   <= decode_data;
    end
  end

  assign flush_busy   = state_q != FLAG_NONE;
  assign flag_valid   = state_q == FLAG_SEND;
  assign flag_address = flag_address_q;
  assign flag_value   = flag_value_q;

  // idle flush
  assign idle_flush = idle_limit != 16'd0 && !idle_fired_q && idle_cycles_q >= idle_limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_cycles_q <= '0;
      idle_fired_q  <= 1'b0;
    end else if (flit_arrived) begin
      idle_cycles_q <= '0;
      idle_fired_q  <= 1'b0;
    end else begin
      if (idle_cycles_q != 16'hFFFF) begin
        idle_cycles_q <= idle_cycles_q + 16'd1;
      end
      if (idle_flush) begin
        idle_fired_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_start_q <= 1'b0;
    end else begin
      flush_start_q <= flag_flush || idle_flush;
    end
  end

  assign flush_start = flush_start_q;

  // epoch period
  always_ff @(posedge clk) begin
    if (rst) begin
      remaining_q <= '0;
      epoch_q     <= '0;
    end else if (window_write) begin
      remaining_q <= window_value;
    end else if (remaining_q == 24'd1) begin
      remaining_q <= window;
      epoch_q     <= epoch_q + 1'b1;
    end else if (remaining_q != 24'd0) begin
      remaining_q <= remaining_q - 24'd1;
    end
  end

  assign epoch = epoch_q;

endmodule
