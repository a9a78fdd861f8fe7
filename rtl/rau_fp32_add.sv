module rau_fp32_add (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load,
  input  logic [31:0] augend,
  input  logic [31:0] addend,
  output logic [31:0] sum
);

  // Shift the mantissa of one operand to the exponent of the other, with guard, round and
  // sticky bits below. Only the operand of smaller magnitude is used, and then the difference
  // is never negative.
  function automatic logic [26:0] align(input logic [30:0] operand, input logic [7:0] exponent);
    logic [7:0]  difference;
    logic [4:0]  distance;
    logic [53:0] moved;
    difference = exponent - operand[30:23];
    distance = difference > 8'd27 ? 5'd27 : difference[4:0];
    moved = {operand[30:23] != 8'd0, operand[22:0], 30'd0} >> distance;
    return {moved[53:28], moved[27] | (|moved[26:0])};
  endfunction

  // unpack, subnormal operands read as zero
  logic        augend_zero;
  logic        addend_zero;
  logic        augend_special;
  logic        addend_special;
  logic        augend_nan;
  logic        addend_nan;
  logic        augend_infinite;
  logic        addend_infinite;
  logic [31:0] augend_flushed;
  logic [31:0] addend_flushed;

  assign augend_zero = augend[30:23] == 8'd0;
  assign addend_zero = addend[30:23] == 8'd0;
  assign augend_special = augend[30:23] == 8'hff;
  assign addend_special = addend[30:23] == 8'hff;
  assign augend_nan = augend_special && augend[22:0] != 23'd0;
  assign addend_nan = addend_special && addend[22:0] != 23'd0;
  assign augend_infinite = augend_special && augend[22:0] == 23'd0;
  assign addend_infinite = addend_special && addend[22:0] == 23'd0;
  assign augend_flushed = augend_zero ? {augend[31], 31'd0} : augend;
  assign addend_flushed = addend_zero ? {addend[31], 31'd0} : addend;

  // align both ways at once, so that the magnitude compare only selects the result
  logic        swap;
  logic [31:0] greater;
  logic [26:0] augend_aligned;
  logic [26:0] addend_aligned;
  logic [26:0] aligned;

  assign swap = addend_flushed[30:0] > augend_flushed[30:0];
  assign greater = swap ? addend_flushed : augend_flushed;

  assign augend_aligned = align(augend_flushed[30:0], addend_flushed[30:23]);
  assign addend_aligned = align(addend_flushed[30:0], augend_flushed[30:23]);

  assign aligned = swap ? augend_aligned : addend_aligned;

  // add or subtract magnitudes
  logic        subtract;
  logic [27:0] greater_extended;
  logic [27:0] raw_sum;

  assign subtract = augend_flushed[31] ^ addend_flushed[31];
  assign greater_extended = {1'b0, greater[30:23] != 8'd0, greater[22:0], 3'b000};
  assign raw_sum = subtract ? greater_extended - {1'b0, aligned} : greater_extended + {1'b0, aligned};

  // special results
  logic result_nan;
  logic result_infinite;
  logic infinite_sign;
  logic zero_sign;

  assign result_nan = augend_nan || addend_nan || (augend_infinite && addend_infinite && augend[31] != addend[31]);
  assign result_infinite = augend_infinite || addend_infinite;
  assign infinite_sign = augend_infinite ? augend[31] : addend[31];
  assign zero_sign = subtract ? 1'b0 : greater[31];

  // stage register
  logic        stage_clk;
  logic        stage_sign;
  logic [7:0]  stage_exponent;
  logic [27:0] stage_sum;
  logic        stage_nan;
  logic        stage_infinite;
  logic        stage_infinite_sign;
  logic        stage_zero_sign;

  rau_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_sign <= greater[31];
    stage_exponent <= greater[30:23];
    stage_sum <= raw_sum;
    stage_nan <= result_nan;
    stage_infinite <= result_infinite;
    stage_infinite_sign <= infinite_sign;
    stage_zero_sign <= zero_sign;
  end

  // normalize
  // normalize, each step shifts by a power of two while the top bits are zero
  logic [27:0] step16;
  logic [27:0] step8;
  logic [27:0] step4;
  logic [27:0] step2;
  logic [4:0]  leading_zeros;
  logic [26:0] normalized;
  logic [9:0]  normal_exponent;

  assign leading_zeros[4] = stage_sum[27:12] == 16'd0;
  assign step16 = leading_zeros[4] ? {stage_sum[11:0], 16'd0} : stage_sum;
  assign leading_zeros[3] = step16[27:20] == 8'd0;
  assign step8 = leading_zeros[3] ? {step16[19:0], 8'd0} : step16;
  assign leading_zeros[2] = step8[27:24] == 4'd0;
  assign step4 = leading_zeros[2] ? {step8[23:0], 4'd0} : step8;
  assign leading_zeros[1] = step4[27:26] == 2'd0;
  assign step2 = leading_zeros[1] ? {step4[25:0], 2'd0} : step4;
  assign leading_zeros[0] = !step2[27];

  // the leading one leaves the top and stays implicit
  assign normalized = leading_zeros[0] ? {step2[25:0], 1'b0} : step2[26:0];
  assign normal_exponent = {2'b00, stage_exponent} + 10'd1 - {5'd0, leading_zeros};

  // round to nearest even
  logic        round_up;
  logic [23:0] rounded;
  logic [9:0]  final_exponent;

  assign round_up = normalized[3] && (normalized[4] || (|normalized[2:0]));
  assign rounded = {1'b0, normalized[26:4]} + {23'd0, round_up};
  assign final_exponent = normal_exponent + {9'd0, rounded[23]};

  // pack
  always_comb begin
    if (stage_nan)
      sum = 32'h7fc00000;
    else if (stage_infinite)
      sum = {stage_infinite_sign, 8'hff, 23'd0};
    else if (stage_sum == 28'd0)
      sum = {stage_zero_sign, 31'd0};
    else if (normal_exponent[9] || normal_exponent == 10'd0)
      sum = {stage_sign, 31'd0};
    else if (final_exponent >= 10'd255)
      sum = {stage_sign, 8'hff, 23'd0};
    else
      sum = {stage_sign, final_exponent[7:0], rounded[22:0]};
  end

endmodule
