module are_fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // classify, subnormals read as zero
  logic        a_zero;
  logic        b_zero;
  logic        a_top;
  logic        b_top;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_top = a[30:23] == 8'hff;
  assign b_top = b[30:23] == 8'hff;
  assign a_nan = a_top && a[22:0] != 23'd0;
  assign b_nan = b_top && b[22:0] != 23'd0;
  assign a_inf = a_top && a[22:0] == 23'd0;
  assign b_inf = b_top && b[22:0] == 23'd0;
  assign a_magnitude = a_zero ? 31'd0 : a[30:0];
  assign b_magnitude = b_zero ? 31'd0 : b[30:0];

  // order by magnitude
  logic        swap;
  logic [31:0] larger;
  logic [22:0] smaller_fraction;
  logic        larger_zero;
  logic        smaller_zero;
  logic [7:0]  exponent_difference;

  assign swap = b_magnitude > a_magnitude;
  assign larger = swap ? b : a;
  assign smaller_fraction = swap ? a[22:0] : b[22:0];
  assign larger_zero = swap ? b_zero : a_zero;
  assign smaller_zero = swap ? a_zero : b_zero;
  assign exponent_difference = swap ? b[30:23] - a[30:23] : a[30:23] - b[30:23];

  // stage 1
  logic        sign_1;
  logic [7:0]  exponent_1;
  logic [23:0] larger_significand_1;
  logic [23:0] smaller_significand_1;
  logic [4:0]  shift_1;
  logic        subtract_1;
  logic        nan_1;
  logic        inf_1;
  logic        inf_sign_1;

  always_ff @(posedge clk) begin
    sign_1 <= larger[31];
    exponent_1 <= larger[30:23];
    larger_significand_1 <= larger_zero ? 24'd0 : {1'b1, larger[22:0]};
    smaller_significand_1 <= smaller_zero ? 24'd0 : {1'b1, smaller_fraction};
    shift_1 <= exponent_difference > 8'd27 ? 5'd27 : exponent_difference[4:0];
    subtract_1 <= a[31] ^ b[31];
    nan_1 <= a_nan || b_nan || (a_inf && b_inf && a[31] != b[31]);
    inf_1 <= a_inf || b_inf;
    inf_sign_1 <= a_inf ? a[31] : b[31];
  end

  // align with guard, round and sticky bits
  logic [50:0] shifted;
  logic [26:0] aligned;
  logic [27:0] total;

  assign shifted = {smaller_significand_1, 27'd0} >> shift_1;
  assign aligned = {shifted[50:25], shifted[24:0] != 25'd0};
  assign total = subtract_1 ? {1'b0, larger_significand_1, 3'd0} - {1'b0, aligned}
                            : {1'b0, larger_significand_1, 3'd0} + {1'b0, aligned};

  // stage 2
  logic        sign_2;
  logic [7:0]  exponent_2;
  logic [27:0] total_2;
  logic        subtract_2;
  logic        nan_2;
  logic        inf_2;
  logic        inf_sign_2;

  always_ff @(posedge clk) begin
    sign_2 <= sign_1;
    exponent_2 <= exponent_1;
    total_2 <= total;
    subtract_2 <= subtract_1;
    nan_2 <= nan_1;
    inf_2 <= inf_1;
    inf_sign_2 <= inf_sign_1;
  end

  // normalize in steps of 16, 8, 4, 2 and 1, counting the leading zeros
  logic [4:0]  leading_zeros;
  logic [27:0] shifted_16;
  logic [27:0] shifted_8;
  logic [27:0] shifted_4;
  logic [27:0] shifted_2;
  logic [26:0] normalized;

  assign leading_zeros[4] = total_2[27:12] == 16'd0;
  assign shifted_16 = leading_zeros[4] ? {total_2[11:0], 16'd0} : total_2;
  assign leading_zeros[3] = shifted_16[27:20] == 8'd0;
  assign shifted_8 = leading_zeros[3] ? {shifted_16[19:0], 8'd0} : shifted_16;
  assign leading_zeros[2] = shifted_8[27:24] == 4'd0;
  assign shifted_4 = leading_zeros[2] ? {shifted_8[23:0], 4'd0} : shifted_8;
  assign leading_zeros[1] = shifted_4[27:26] == 2'd0;
  assign shifted_2 = leading_zeros[1] ? {shifted_4[25:0], 2'd0} : shifted_4;
  assign leading_zeros[0] = !shifted_2[27];

  // the leading one is dropped
  assign normalized = leading_zeros[0] ? {shifted_2[25:0], 1'b0} : shifted_2[26:0];

  // stage 3
  logic        sign_3;
  logic [9:0]  exponent_3;
  logic [26:0] normalized_3;
  logic        zero_3;
  logic        subtract_3;
  logic        nan_3;
  logic        inf_3;
  logic        inf_sign_3;

  always_ff @(posedge clk) begin
    sign_3 <= sign_2;
    exponent_3 <= 10'(exponent_2) + 10'd1 - 10'(leading_zeros);
    normalized_3 <= normalized;
    zero_3 <= total_2 == 28'd0;
    subtract_3 <= subtract_2;
    nan_3 <= nan_2;
    inf_3 <= inf_2;
    inf_sign_3 <= inf_sign_2;
  end

  // round to nearest even, a carry out of the fraction moves into the exponent
  logic        round_up;
  logic [32:0] rounded;
  logic [9:0]  exponent;

  assign round_up = normalized_3[3] && (normalized_3[2:0] != 3'd0 || normalized_3[4]);
  assign rounded = {exponent_3, normalized_3[26:4]} + 33'(round_up);
  assign exponent = rounded[32:23];

  // special results, overflow and flush of tiny results
  logic [31:0] result;

  always_comb begin
    if (nan_3) begin
      result = 32'h7fc00000;
    end else if (inf_3) begin
      result = {inf_sign_3, 8'hff, 23'd0};
    end else if (zero_3) begin
      result = {sign_3 && !subtract_3, 31'd0};
    end else if (exponent[9] || exponent == 10'd0) begin
      result = {sign_3, 31'd0};
    end else if (exponent >= 10'd255) begin
      result = {sign_3, 8'hff, 23'd0};
    end else begin
      result = {sign_3, exponent[7:0], rounded[22:0]};
    end
  end

  // stage 4
  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule
