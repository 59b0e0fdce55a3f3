module are_fp32_div
  import are_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] dividend,
  input  logic [31:0] divisor,
  output logic        done,
  output logic [31:0] quotient
);

  localparam int ITERATIONS = 25;
  localparam int COUNT_BITS = 5;
  localparam int LOW_BITS = 13;

  // operand registers, so the decode starts from flops
  logic decode_q;
  logic [31:0] dividend_q;
  logic [31:0] divisor_operand_q;

  always_ff @(posedge clk) begin
    if (start) begin
      dividend_q <= dividend;
      divisor_operand_q <= divisor;
    end
  end

  // operand classes
  logic [7:0] dividend_exponent;
  logic [7:0] divisor_exponent;
  logic dividend_zero;
  logic divisor_zero;
  logic dividend_nan;
  logic divisor_nan;
  logic dividend_infinity;
  logic divisor_infinity;
  logic sign;

  assign dividend_exponent = dividend_q[30:23];
  assign divisor_exponent = divisor_operand_q[30:23];
  assign dividend_zero = dividend_exponent == 8'd0;
  assign divisor_zero = divisor_exponent == 8'd0;
  assign dividend_nan = (dividend_exponent == 8'hff) && (dividend_q[22:0] != 23'd0);
  assign divisor_nan = (divisor_exponent == 8'hff) && (divisor_operand_q[22:0] != 23'd0);
  assign dividend_infinity = (dividend_exponent == 8'hff) && (dividend_q[22:0] == 23'd0);
  assign divisor_infinity = (divisor_exponent == 8'hff) && (divisor_operand_q[22:0] == 23'd0);
  assign sign = dividend_q[31] ^ divisor_operand_q[31];

  // significands and exponent of the quotient
  logic [23:0] dividend_significand;
  logic [23:0] divisor_significand;
  logic dividend_smaller;
  logic signed [9:0] exponent_difference;
  logic [7:0] exponent_start;

  assign dividend_significand = {1'b1, dividend_q[22:0]};
  assign divisor_significand = {1'b1, divisor_operand_q[22:0]};
  assign dividend_smaller = dividend_significand < divisor_significand;
  assign exponent_difference = $signed({2'b00, dividend_exponent}) - $signed({2'b00, divisor_exponent}) + 10'sd127;
  assign exponent_start = exponent_difference[7:0] - {7'd0, dividend_smaller};

  // rounding never carries into the exponent, so the range is known before the iteration. it is checked on
  // the difference, in parallel with the significand compare.
  logic underflow;
  logic overflow;
  logic special;
  logic [31:0] special_result;

  assign underflow = dividend_smaller ? (exponent_difference < 10'sd2) : (exponent_difference < 10'sd1);
  assign overflow = dividend_smaller ? (exponent_difference > 10'sd255) : (exponent_difference > 10'sd254);

  always_comb begin
    special = 1'b1;
    if (dividend_nan || divisor_nan || (dividend_infinity && divisor_infinity) || (dividend_zero && divisor_zero)) begin
      special_result = FP32_NAN;
    end else if (dividend_infinity || divisor_zero) begin
      special_result = {sign, 8'hff, 23'd0};
    end else if (dividend_zero || divisor_infinity) begin
      special_result = {sign, 31'd0};
    end else if (overflow) begin
      special_result = {sign, 8'hff, 23'd0};
    end else if (underflow) begin
      special_result = {sign, 31'd0};
    end else begin
      special = 1'b0;
      special_result = {sign, 31'd0};
    end
  end

  // one quotient bit every two cycles, the low half of the trial subtraction in the first and the high half
  // with the update in the second. the leading one shifts out of the quotient register.
  logic active_q;
  logic high_half_q;
  logic finish_q;
  logic done_q;
  logic [COUNT_BITS-1:0] count_q;
  logic [24:0] remainder_q;
  logic [23:0] divisor_q;
  logic [23:0] quotient_bits_q;
  logic [7:0] exponent_q;
  logic sign_q;
  logic [LOW_BITS-1:0] low_difference_q;
  logic low_borrow_q;
  logic [31:0] quotient_q;

  logic [LOW_BITS:0] low_difference;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [25-LOW_BITS:0] high_difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic trial_fits;
  logic last_step;

  assign low_difference = {1'b0, remainder_q[LOW_BITS-1:0]} - {1'b0, divisor_q[LOW_BITS-1:0]};
  assign high_difference = {1'b0, remainder_q[24:LOW_BITS]} - {2'b00, divisor_q[23:LOW_BITS]} - (26-LOW_BITS)'(low_borrow_q);
  assign trial_fits = !high_difference[25-LOW_BITS];
  assign last_step = active_q && high_half_q && (count_q == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_q <= 1'b0;
      active_q <= 1'b0;
      high_half_q <= 1'b0;
      finish_q <= 1'b0;
      done_q <= 1'b0;
      count_q <= '0;
    end else if (start) begin
      decode_q <= 1'b1;
      active_q <= 1'b0;
      high_half_q <= 1'b0;
      finish_q <= 1'b0;
      done_q <= 1'b0;
    end else if (decode_q) begin
      decode_q <= 1'b0;
      active_q <= !special;
      done_q <= special;
      count_q <= COUNT_BITS'(ITERATIONS - 1);
    end else begin
      active_q <= active_q && !last_step;
      high_half_q <= active_q && !high_half_q;
      finish_q <= last_step;
      done_q <= finish_q;
      count_q <= count_q - COUNT_BITS'(active_q && high_half_q);
    end
  end

  always_ff @(posedge clk) begin
    if (decode_q) begin
      remainder_q <= dividend_smaller ? {dividend_significand, 1'b0} : {1'b0, dividend_significand};
      divisor_q <= divisor_significand;
      quotient_bits_q <= '0;
      exponent_q <= exponent_start;
      sign_q <= sign;
    end else if (active_q && high_half_q) begin
      remainder_q <= trial_fits ? {high_difference[23-LOW_BITS:0], low_difference_q, 1'b0} : {remainder_q[23:0], 1'b0};
      quotient_bits_q <= {quotient_bits_q[22:0], trial_fits};
    end
  end

  always_ff @(posedge clk) begin
    if (active_q && !high_half_q) begin
      low_difference_q <= low_difference[LOW_BITS-1:0];
      low_borrow_q <= low_difference[LOW_BITS];
    end
  end

  // a quotient is never exactly halfway between two neighbours, so the round bit alone decides
  logic [22:0] fraction_rounded;

  assign fraction_rounded = quotient_bits_q[23:1] + 23'(quotient_bits_q[0]);

  always_ff @(posedge clk) begin
    if (decode_q && special) begin
      quotient_q <= special_result;
    end else if (finish_q) begin
      quotient_q <= {sign_q, exponent_q, fraction_rounded};
    end
  end

  assign done = done_q;
  assign quotient = quotient_q;

endmodule
