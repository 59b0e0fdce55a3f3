module are_fp32_sqrt
  import are_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] operand,
  output logic        done,
  output logic [31:0] result
);

  localparam int ROOT_BITS = 25;
  localparam int COUNT_BITS = 5;
  localparam int LOW_BITS = 15;

  // operand classes
  logic [7:0] exponent;
  logic [22:0] fraction;
  logic is_zero;
  logic is_nan;
  logic is_infinity;
  logic special;
  logic [31:0] special_result;

  assign exponent = operand[30:23];
  assign fraction = operand[22:0];
  assign is_zero = exponent == 8'd0;
  assign is_nan = (exponent == 8'hff) && (fraction != 23'd0);
  assign is_infinity = (exponent == 8'hff) && (fraction == 23'd0);
  assign special = is_zero || is_nan || is_infinity || operand[31];

  always_comb begin
    if (is_zero) begin
      special_result = {operand[31], 31'd0};
    end else if (is_infinity && !operand[31]) begin
      special_result = operand;
    end else begin
      special_result = FP32_NAN;
    end
  end

  // an even exponent field means an odd unbiased exponent, so the significand is doubled
  logic [25:0] radicand_start;
  logic [7:0] exponent_start;

  assign radicand_start = exponent[0] ? {1'b0, 1'b1, fraction, 1'b0} : {1'b1, fraction, 2'b00};
  assign exponent_start = 8'(({1'b0, exponent} + 9'd127) >> 1);

  // one root bit every two cycles, the low half of the trial subtraction in the first and the high half
  // with the update in the second.
  logic active_q;
  logic high_half_q;
  logic finish_q;
  logic done_q;
  logic [COUNT_BITS-1:0] count_q;
  logic [25:0] radicand_q;
  logic [26:0] remainder_q;
  logic [ROOT_BITS-1:0] root_q;
  logic [7:0] exponent_q;
  logic [LOW_BITS-1:0] low_difference_q;
  logic low_borrow_q;
  logic [31:0] result_q;

  logic [28:0] trial_remainder;
  logic [28:0] trial_subtrahend;
  logic [LOW_BITS:0] low_difference;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [29-LOW_BITS:0] high_difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic trial_fits;
  logic last_step;

  assign trial_remainder = {remainder_q, radicand_q[25:24]};
  assign trial_subtrahend = {2'b00, root_q, 2'b01};
  assign low_difference = {1'b0, trial_remainder[LOW_BITS-1:0]} - {1'b0, trial_subtrahend[LOW_BITS-1:0]};
  assign high_difference = {1'b0, trial_remainder[28:LOW_BITS]} - {1'b0, trial_subtrahend[28:LOW_BITS]} - (30-LOW_BITS)'(low_borrow_q);
  assign trial_fits = !high_difference[29-LOW_BITS];
  assign last_step = active_q && high_half_q && (count_q == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      high_half_q <= 1'b0;
      finish_q <= 1'b0;
      done_q <= 1'b0;
      count_q <= '0;
    end else if (start) begin
      active_q <= !special;
      high_half_q <= 1'b0;
      finish_q <= 1'b0;
      done_q <= special;
      count_q <= COUNT_BITS'(ROOT_BITS - 1);
    end else begin
      active_q <= active_q && !last_step;
      high_half_q <= active_q && !high_half_q;
      finish_q <= last_step;
      done_q <= finish_q;
      count_q <= count_q - COUNT_BITS'(active_q && high_half_q);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      radicand_q <= radicand_start;
      remainder_q <= '0;
      root_q <= '0;
      exponent_q <= exponent_start;
    end else if (active_q && high_half_q) begin
      radicand_q <= {radicand_q[23:0], 2'b00};
      remainder_q <= trial_fits ? {high_difference[26-LOW_BITS:0], low_difference_q} : trial_remainder[26:0];
      root_q <= {root_q[ROOT_BITS-2:0], trial_fits};
    end
  end

  always_ff @(posedge clk) begin
    if (active_q && !high_half_q) begin
      low_difference_q <= low_difference[LOW_BITS-1:0];
      low_borrow_q <= low_difference[LOW_BITS];
    end
  end

  // a root is never exactly halfway between two neighbours, so the round bit alone decides. the root of the
  // largest significand stays below 2 after rounding.
  logic [22:0] fraction_rounded;

  assign fraction_rounded = root_q[23:1] + 23'(root_q[0]);

  always_ff @(posedge clk) begin
    if (start && special) begin
      result_q <= special_result;
    end else if (finish_q) begin
      result_q <= {1'b0, exponent_q, fraction_rounded};
    end
  end

  assign done = done_q;
  assign result = result_q;

endmodule
