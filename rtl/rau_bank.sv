module rau_bank #(
  parameter int TAG_WIDTH   = 26,
  parameter int EPOCH_WIDTH = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   push_valid,
  input  logic [TAG_WIDTH-1:0]   push_tag,
  input  logic [7:0]             push_index,
  input  logic [1:0]             push_word,
  input  logic [31:0]            push_value,
  output logic                   push_ready,
  input  logic                   flush_start,
  input  logic [EPOCH_WIDTH-1:0] epoch,
  input  logic                   aging_on,
  output logic                   idle,
  output logic                   dirty_any,
  output logic                   evict_valid,
  output logic [TAG_WIDTH+7:0]   evict_quotient,
  output logic [3:0]             evict_mask,
  output logic [127:0]           evict_data,
  input  logic                   evict_pop,
  output logic                   evict_empty
);

  localparam int OP_WIDTH = TAG_WIDTH + 8 + 2 + 32;
  localparam int ENTRY_WIDTH = TAG_WIDTH + 4 + EPOCH_WIDTH;
  localparam int EVICT_WIDTH = TAG_WIDTH + 8 + 4 + 128;

  localparam logic [1:0] KIND_ADD = 2'd0;
  localparam logic [1:0] KIND_FLUSH = 2'd1;
  localparam logic [1:0] KIND_AGE = 2'd2;

  // The sweeper takes its slot after 56 cycles of backlog rather than 64. It may then wait up
  // to four more for the writes ahead of it to leave the port, and a pass of 256 sets must
  // still finish within 16,384 cycles (256 x 61 = 15,616).
  localparam int FORCE_LIMIT = 56;

  // pipeline state used by the issue checks
  logic                   rd_valid;
  logic [1:0]             rd_kind;
  logic [7:0]             rd_index;
  logic [TAG_WIDTH-1:0]   rd_tag;
  logic [1:0]             rd_word;
  logic [31:0]            rd_value;
  logic                   rd_read;
  logic                   rd_forward_wb;
  logic                   rd_forward_wb2;

  logic                   a1_valid;
  logic [1:0]             a1_kind;
  logic [7:0]             a1_index;
  logic [TAG_WIDTH-1:0]   a1_tag;
  logic [1:0]             a1_word;
  logic [31:0]            a1_value;
  logic                   a1_forward_wb;
  logic                   a1_forward_wb2;
  logic [11:0]            a1_word_select;

  logic                   a2_valid;
  logic [1:0]             a2_kind;
  logic [7:0]             a2_index;
  logic [TAG_WIDTH-1:0]   a2_tag;
  logic [1:0]             a2_word;
  logic                   a2_evict;
  logic                   a2_fresh;
  logic                   a2_use_sum;
  logic [31:0]            a2_canonical;
  logic [127:0]           a2_data;
  logic [TAG_WIDTH-1:0]   a2_line_tag;
  logic [3:0]             a2_word_valid;
  logic [EPOCH_WIDTH-1:0] a2_line_epoch;

  logic                   wb_valid;
  logic [1:0]             wb_kind;
  logic [7:0]             wb_index;
  logic [127:0]           wb_data;
  logic [TAG_WIDTH-1:0]   wb_tag;
  logic [3:0]             wb_word_valid;
  logic [EPOCH_WIDTH-1:0] wb_epoch;

  logic [127:0]           wb2_data;
  logic [TAG_WIDTH-1:0]   wb2_tag;
  logic [3:0]             wb2_word_valid;
  logic [EPOCH_WIDTH-1:0] wb2_epoch;

  logic [255:0]           dirty;
  logic [255:0]           dirty_after;
  logic [2:0]             evict_free;

  // queue
  logic                   head_valid;
  logic [OP_WIDTH-1:0]    head_data;
  logic [TAG_WIDTH-1:0]   head_tag;
  logic [7:0]             head_index;
  logic [1:0]             head_word;
  logic [31:0]            head_value;
  logic                   add_issue;

  // issue needs only the head of the queue, not its fill level
  /* verilator lint_off PINCONNECTEMPTY */
  rau_bank_queue #(
    .WIDTH(OP_WIDTH),
    .DEPTH(8)
  ) u_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push_valid(push_valid),
    .push_data ({push_tag, push_index, push_word, push_value}),
    .push_ready(push_ready),
    .pop       (add_issue),
    .head_valid(head_valid),
    .head_data (head_data),
    .count     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign {head_tag, head_index, head_word, head_value} = head_data;

  // sweep sources
  logic       flush_active;
  logic [7:0] flush_pointer;
  logic [7:0] aging_pointer;
  logic       flush_pending;
  logic       aging_blocked;
  logic       aging_pending;
  logic       sweep_pending;
  logic [7:0] sweep_index;
  logic [1:0] sweep_kind;
  logic       flush_dirty;
  logic       aging_dirty;

  assign flush_pending = flush_active && flush_dirty;
  assign aging_blocked = rd_valid && rd_index == aging_pointer;
  assign aging_pending = aging_on && aging_dirty && !aging_blocked;
  assign sweep_pending = flush_pending || aging_pending;
  assign sweep_index = flush_pending ? flush_pointer : aging_pointer;
  assign sweep_kind = flush_pending ? KIND_FLUSH : KIND_AGE;

  // set index hazards
  logic head_same_rd;
  logic head_same_a1;
  logic head_same_a2;
  logic sweep_same_rd;
  logic sweep_same_a1;
  logic sweep_same_a2;
  logic port_busy;

  assign head_same_rd = rd_valid && rd_index == head_index;
  assign head_same_a1 = a1_valid && a1_index == head_index;
  assign head_same_a2 = a2_valid && a2_index == head_index;
  assign sweep_same_rd = rd_valid && rd_index == sweep_index;
  assign sweep_same_a1 = a1_valid && a1_index == sweep_index;
  assign sweep_same_a2 = a2_valid && a2_index == sweep_index;
  assign port_busy = wb_valid && wb_kind == KIND_ADD;

  // eviction room
  logic [3:0] may_evict;
  logic       add_room;
  logic       sweep_room;

  assign may_evict = 4'(rd_valid) + 4'(a1_valid) + 4'(a2_valid && a2_evict);
  assign add_room = {1'b0, evict_free} > may_evict;
  assign sweep_room = {1'b0, evict_free} >= may_evict + 4'd2;

  // issue select
  logic       head_ready;
  logic [5:0] backlog_count;
  logic       force_sweep;
  logic       sweep_issue;
  logic       issue_valid;
  logic [1:0] issue_kind;
  logic [7:0] issue_index;
  logic       issue_same_a1;
  logic       issue_same_a2;
  logic       issue_read;

  assign head_ready = head_valid
                   && !head_same_rd
                   && (head_same_a1 || head_same_a2 || !port_busy)
                   && add_room;
  assign force_sweep = sweep_pending && backlog_count >= 6'(FORCE_LIMIT);
  assign sweep_issue = sweep_pending
                    && !sweep_same_rd
                    && (sweep_same_a1 || sweep_same_a2 || !port_busy)
                    && sweep_room
                    // keep off the set of an add-store being pushed, so that it can issue next cycle
                    && !(push_valid && push_index == sweep_index)
                    && (force_sweep || !head_ready);
  assign add_issue = head_ready && !force_sweep;

  assign issue_valid = add_issue || sweep_issue;
  assign issue_kind = sweep_issue ? sweep_kind : KIND_ADD;
  assign issue_index = sweep_issue ? sweep_index : head_index;
  assign issue_same_a1 = sweep_issue ? sweep_same_a1 : head_same_a1;
  assign issue_same_a2 = sweep_issue ? sweep_same_a2 : head_same_a2;
  assign issue_read = issue_valid && !issue_same_a1 && !issue_same_a2;

  // sweep pointers and backlog
  logic flush_begin;
  logic flush_advance;
  logic aging_advance;

  // a flush that is already running finishes its pass, so that idle flushes
  // between sparse flits still reach the last sets
  assign flush_begin = flush_start && !flush_active;
  assign flush_advance = flush_active && (!flush_dirty || (sweep_issue && flush_pending));
  assign aging_advance = aging_on && (!aging_dirty || aging_blocked || (sweep_issue && !flush_pending));

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_active <= 1'b0;
      flush_pointer <= 8'd0;
    end else if (flush_begin) begin
      flush_active <= 1'b1;
      flush_pointer <= 8'd0;
    end else if (flush_advance) begin
      flush_pointer <= flush_pointer + 8'd1;
      if (flush_pointer == 8'd255)
        flush_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      aging_pointer <= 8'd0;
    else if (aging_advance)
      aging_pointer <= aging_pointer + 8'd1;
  end

  // The dirty bits under both pointers are looked up a cycle ahead, for the set under the
  // pointer and the next one, to keep the 256-way selects out of the issue decision.
  logic [7:0] flush_following;
  logic [7:0] aging_following;
  logic       flush_stay_dirty;
  logic       flush_next_dirty;
  logic       flush_first_dirty;
  logic       aging_stay_dirty;
  logic       aging_next_dirty;

  assign flush_following = flush_pointer + 8'd1;
  assign aging_following = aging_pointer + 8'd1;
  assign flush_stay_dirty = dirty_after[flush_pointer];
  assign flush_next_dirty = dirty_after[flush_following];
  assign flush_first_dirty = dirty_after[0];
  assign aging_stay_dirty = dirty_after[aging_pointer];
  assign aging_next_dirty = dirty_after[aging_following];

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_dirty <= 1'b0;
      aging_dirty <= 1'b0;
    end else begin
      flush_dirty <= flush_begin ? flush_first_dirty : flush_advance ? flush_next_dirty : flush_stay_dirty;
      aging_dirty <= aging_advance ? aging_next_dirty : aging_stay_dirty;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || sweep_issue || !sweep_pending)
      backlog_count <= 6'd0;
    else if ((head_valid || push_valid) && backlog_count < 6'(FORCE_LIMIT))
      backlog_count <= backlog_count + 6'd1;
  end

  // SRAM port, the write of WB always has it
  logic                   sram_write;
  logic                   sram_enable;
  logic [7:0]             sram_address;
  logic [127:0]           data_read;
  logic [ENTRY_WIDTH-1:0] entry_read;

  assign sram_write = wb_valid && wb_kind == KIND_ADD;
  assign sram_enable = sram_write || issue_read;
  assign sram_address = sram_write ? wb_index : issue_index;

  rau_sram_data u_data_ram (
    .clk         (clk),
    .chip_enable (sram_enable),
    .write_enable(sram_write),
    .address     (sram_address),
    .write_data  (wb_data),
    .read_data   (data_read)
  );

  rau_sram_tag u_tag_ram (
    .clk         (clk),
    .chip_enable (sram_enable),
    .write_enable(sram_write),
    .address     (sram_address),
    .write_data  ({wb_tag, wb_word_valid, wb_epoch}),
    .read_data   (entry_read)
  );

  // RD stage register
  logic rd_clk;

  rau_clock_gate u_rd_gate (
    .clk        (clk),
    .enable     (issue_valid),
    .test_enable(scan_en),
    .gated_clk  (rd_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      rd_valid <= 1'b0;
    else
      rd_valid <= issue_valid;
  end

  always_ff @(posedge rd_clk) begin
    rd_kind <= issue_kind;
    rd_index <= issue_index;
    rd_tag <= head_tag;
    rd_word <= head_word;
    rd_value <= head_value;
    rd_read <= issue_read;
    rd_forward_wb <= issue_same_a1;
    rd_forward_wb2 <= !issue_same_a1 && issue_same_a2;
  end

  // capture of the line read, a clean set reads as empty
  logic                   capture_clk;
  logic [127:0]           capture_data;
  logic [TAG_WIDTH-1:0]   capture_tag;
  logic [3:0]             capture_word_valid;
  logic [EPOCH_WIDTH-1:0] capture_epoch;
  logic [TAG_WIDTH-1:0]   read_tag;
  logic [3:0]             read_word_valid;
  logic [EPOCH_WIDTH-1:0] read_epoch;

  assign {read_tag, read_word_valid, read_epoch} = entry_read;

  rau_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (rd_valid && rd_read),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= data_read;
    capture_tag <= read_tag;
    capture_word_valid <= read_word_valid & {4{dirty[rd_index]}};
    capture_epoch <= read_epoch;
  end

  // A1 stage register
  logic a1_clk;

  rau_clock_gate u_a1_gate (
    .clk        (clk),
    .enable     (rd_valid),
    .test_enable(scan_en),
    .gated_clk  (a1_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      a1_valid <= 1'b0;
    else
      a1_valid <= rd_valid;
  end

  // one select per source and word for the adder operand, to keep the line select fanout off it
  logic [3:0] rd_word_decoded;
  logic       rd_from_capture;

  assign rd_word_decoded = 4'b0001 << rd_word;
  assign rd_from_capture = !rd_forward_wb && !rd_forward_wb2;

  always_ff @(posedge a1_clk) begin
    a1_word_select <= {rd_word_decoded & {4{rd_from_capture}},
                       rd_word_decoded & {4{rd_forward_wb2}},
                       rd_word_decoded & {4{rd_forward_wb}}};
    a1_kind <= rd_kind;
    a1_index <= rd_index;
    a1_tag <= rd_tag;
    a1_word <= rd_word;
    a1_value <= rd_value;
    a1_forward_wb <= rd_forward_wb;
    a1_forward_wb2 <= rd_forward_wb2;
  end

  // forward mux
  logic [127:0]           operand_data;
  logic [TAG_WIDTH-1:0]   operand_tag;
  logic [3:0]             operand_word_valid;
  logic [EPOCH_WIDTH-1:0] operand_epoch;

  always_comb begin
    if (a1_forward_wb) begin
      operand_data = wb_data;
      operand_tag = wb_tag;
      operand_word_valid = wb_word_valid;
      operand_epoch = wb_epoch;
    end else if (a1_forward_wb2) begin
      operand_data = wb2_data;
      operand_tag = wb2_tag;
      operand_word_valid = wb2_word_valid;
      operand_epoch = wb2_epoch;
    end else begin
      operand_data = capture_data;
      operand_tag = capture_tag;
      operand_word_valid = capture_word_valid;
      operand_epoch = capture_epoch;
    end
  end

  logic [31:0] operand_word;

  always_comb begin
    operand_word = 32'd0;
    for (int w = 0; w < 4; w++)
      operand_word = operand_word
                   | ({32{a1_word_select[w]}} & wb_data[32*w +: 32])
                   | ({32{a1_word_select[4+w]}} & wb2_data[32*w +: 32])
                   | ({32{a1_word_select[8+w]}} & capture_data[32*w +: 32]);
  end

  // hit, age and eviction, beside the adder
  logic                   line_dirty;
  logic                   tag_match;
  logic [EPOCH_WIDTH-1:0] line_age;
  logic                   line_old;
  logic                   evict_decision;
  logic                   fresh_line;

  assign line_dirty = |operand_word_valid;
  assign tag_match = operand_tag == a1_tag;
  assign line_age = epoch - operand_epoch;
  assign line_old = line_age >= EPOCH_WIDTH'(2);

  always_comb begin
    case (a1_kind)
      KIND_ADD: evict_decision = line_dirty && (!tag_match || line_old);
      KIND_FLUSH: evict_decision = line_dirty;
      default: evict_decision = line_dirty && line_old;
    endcase
  end

  assign fresh_line = !line_dirty || evict_decision;

  // canonical addend for a first update
  logic [31:0] canonical;

  always_comb begin
    if (a1_value[30:23] == 8'd0)
      canonical = {a1_value[31], 31'd0};
    else if (a1_value[30:23] == 8'hff && a1_value[22:0] != 23'd0)
      canonical = 32'h7fc00000;
    else
      canonical = a1_value;
  end

  // adder, A1 and A2
  logic [31:0] sum;

  rau_fp32_add u_adder (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (a1_valid),
    .augend (operand_word),
    .addend (a1_value),
    .sum    (sum)
  );

  // A2 stage register
  logic a2_clk;

  rau_clock_gate u_a2_gate (
    .clk        (clk),
    .enable     (a1_valid),
    .test_enable(scan_en),
    .gated_clk  (a2_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      a2_valid <= 1'b0;
    else
      a2_valid <= a1_valid;
  end

  always_ff @(posedge a2_clk) begin
    a2_kind <= a1_kind;
    a2_index <= a1_index;
    a2_tag <= a1_tag;
    a2_word <= a1_word;
    a2_evict <= evict_decision;
    a2_fresh <= fresh_line;
    a2_use_sum <= !fresh_line && operand_word_valid[a1_word];
    a2_canonical <= canonical;
    a2_data <= operand_data;
    a2_line_tag <= operand_tag;
    a2_word_valid <= operand_word_valid;
    a2_line_epoch <= operand_epoch;
  end

  // merge
  logic [31:0]            new_word;
  logic [127:0]           merged_data;
  logic [TAG_WIDTH-1:0]   merged_tag;
  logic [3:0]             merged_word_valid;
  logic [EPOCH_WIDTH-1:0] merged_epoch;
  logic [3:0]             word_select;

  assign new_word = a2_use_sum ? sum : a2_canonical;
  assign word_select = 4'b0001 << a2_word;

  always_comb begin
    for (int w = 0; w < 4; w++)
      merged_data[32*w +: 32] = (a2_kind == KIND_ADD && word_select[w]) ? new_word : a2_data[32*w +: 32];
  end

  always_comb begin
    if (a2_kind == KIND_ADD) begin
      merged_tag = a2_tag;
      merged_word_valid = (a2_fresh ? 4'b0000 : a2_word_valid) | word_select;
      merged_epoch = a2_fresh ? epoch : a2_line_epoch;
    end else begin
      merged_tag = a2_line_tag;
      merged_word_valid = a2_evict ? 4'b0000 : a2_word_valid;
      merged_epoch = a2_line_epoch;
    end
  end

  // eviction buffer
  logic [127:0]           evict_masked;
  logic [EVICT_WIDTH-1:0] evict_head;

  always_comb begin
    for (int w = 0; w < 4; w++)
      evict_masked[32*w +: 32] = a2_word_valid[w] ? a2_data[32*w +: 32] : 32'd0;
  end

  rau_evict_buffer #(
    .WIDTH(EVICT_WIDTH),
    .DEPTH(4)
  ) u_evict (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push_valid  (a2_valid && a2_evict),
    .push_data   ({a2_line_tag, a2_index, a2_word_valid, evict_masked}),
    .pop         (evict_pop),
    .head_valid  (evict_valid),
    .head_data   (evict_head),
    .free_entries(evict_free)
  );

  assign {evict_quotient, evict_mask, evict_data} = evict_head;
  assign evict_empty = !evict_valid;

  // WB stage register
  logic wb_clk;

  rau_clock_gate u_wb_gate (
    .clk        (clk),
    .enable     (a2_valid),
    .test_enable(scan_en),
    .gated_clk  (wb_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      wb_valid <= 1'b0;
    else
      wb_valid <= a2_valid;
  end

  always_ff @(posedge wb_clk) begin
    wb_kind <= a2_kind;
    wb_index <= a2_index;
    wb_data <= merged_data;
    wb_tag <= merged_tag;
    wb_word_valid <= merged_word_valid;
    wb_epoch <= merged_epoch;
  end

  // second forward register
  logic wb2_clk;

  rau_clock_gate u_wb2_gate (
    .clk        (clk),
    .enable     (wb_valid),
    .test_enable(scan_en),
    .gated_clk  (wb2_clk)
  );

  always_ff @(posedge wb2_clk) begin
    wb2_data <= wb_data;
    wb2_tag <= wb_tag;
    wb2_word_valid <= wb_word_valid;
    wb2_epoch <= wb_epoch;
  end

  // dirty bits, in pipeline order
  always_comb begin
    dirty_after = dirty;
    if (wb_valid)
      dirty_after[wb_index] = |wb_word_valid;
  end

  always_ff @(posedge clk) begin
    if (rst)
      dirty <= '0;
    else
      dirty <= dirty_after;
  end

  assign dirty_any = |dirty;
  assign idle = !head_valid && !rd_valid && !a1_valid && !a2_valid && !wb_valid && !flush_active;

endmodule
