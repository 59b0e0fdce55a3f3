module are_rescale_mul (
  input  logic        clk,
  input  logic [31:0] value,
  input  logic [31:0] scale,
  output logic [15:0] product
);

  // classify, subnormals read as zero
  logic        value_zero;
  logic        scale_zero;
  logic        value_top;
  logic        scale_top;
  logic        value_nan;
  logic        scale_nan;
  logic [23:0] value_significand;
  logic [23:0] scale_significand;

  assign value_zero = value[30:23] == 8'd0;
  assign scale_zero = scale[30:23] == 8'd0;
  assign value_top = value[30:23] == 8'hff;
  assign scale_top = scale[30:23] == 8'hff;
  assign value_nan = value_top && value[22:0] != 23'd0;
  assign scale_nan = scale_top && scale[22:0] != 23'd0;
  assign value_significand = {1'b1, value[22:0]};
  assign scale_significand = {1'b1, scale[22:0]};

  // stage 1, the significand product in three parts
  logic        sign_1;
  logic [9:0]  exponent_1;
  logic        nan_1;
  logic        inf_1;
  logic        zero_1;
  logic [31:0] high_1;
  logic [31:0] middle_1;
  logic [31:0] low_1;

  always_ff @(posedge clk) begin
    sign_1 <= value[31] ^ scale[31];
    exponent_1 <= 10'(value[30:23]) + 10'(scale[30:23]) - 10'd127;
    nan_1 <= value_nan || scale_nan || (value_top && scale_zero) || (scale_top && value_zero);
    inf_1 <= value_top || scale_top;
    zero_1 <= value_zero || scale_zero;
    high_1 <= value_significand * scale_significand[23:16];
    middle_1 <= value_significand * scale_significand[15:8];
    low_1 <= value_significand * scale_significand[7:0];
  end

  // stage 2, the exact 48-bit product
  logic        sign_2;
  logic [9:0]  exponent_2;
  logic        nan_2;
  logic        inf_2;
  logic        zero_2;
  logic [47:0] full_2;

  always_ff @(posedge clk) begin
    sign_2 <= sign_1;
    exponent_2 <= exponent_1;
    nan_2 <= nan_1;
    inf_2 <= inf_1;
    zero_2 <= zero_1;
    full_2 <= {high_1, 16'd0} + {8'd0, middle_1, 8'd0} + {16'd0, low_1};
  end

  // one rounding to 8 significant bits, a carry moves into the exponent
  logic [6:0]  fraction;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [9:0]  unrounded_exponent;
  logic [16:0] rounded;
  logic [9:0]  exponent;

  assign fraction = full_2[47] ? full_2[46:40] : full_2[45:39];
  assign guard = full_2[47] ? full_2[39] : full_2[38];
  assign sticky = full_2[47] ? full_2[38:0] != 39'd0 : full_2[37:0] != 38'd0;
  assign round_up = guard && (sticky || fraction[0]);
  assign unrounded_exponent = exponent_2 + 10'(full_2[47]);
  assign rounded = {unrounded_exponent, fraction} + 17'(round_up);
  assign exponent = rounded[16:7];

  // special results, overflow and flush of tiny results
  logic [15:0] result;

  always_comb begin
    if (nan_2) begin
      result = 16'h7fc0;
    end else if (inf_2) begin
      result = {sign_2, 15'h7f80};
    end else if (zero_2 || exponent[9] || exponent == 10'd0) begin
      result = {sign_2, 15'd0};
    end else if (exponent >= 10'd255) begin
      result = {sign_2, 15'h7f80};
    end else begin
      result = {sign_2, exponent[7:0], rounded[6:0]};
    end
  end

  // stage 3
  always_ff @(posedge clk) begin
    product <= result;
  end

endmodule
