module are_bf16_square (
  input  logic [14:0] magnitude,
  output logic [31:0] square
);

  logic        zero;
  logic        top;
  logic [7:0]  significand;
  logic [15:0] product;
  logic [9:0]  exponent;
  logic [22:0] fraction;

  assign zero = magnitude[14:7] == 8'd0;
  assign top = magnitude[14:7] == 8'hff;
  assign significand = {1'b1, magnitude[6:0]};
  assign product = significand * significand;

  // the product of two 8-bit significands is exact in FP32
  assign exponent = {1'b0, magnitude[14:7], 1'b0} - 10'd127 + 10'(product[15]);
  assign fraction = product[15] ? {product[14:0], 8'd0} : {product[13:0], 9'd0};

  always_comb begin
    if (top && magnitude[6:0] != 7'd0) begin
      square = 32'h7fc00000;
    end else if (top) begin
      square = 32'h7f800000;
    end else if (zero || exponent[9] || exponent == 10'd0) begin
      square = 32'd0;
    end else if (exponent >= 10'd255) begin
      square = 32'h7f800000;
    end else begin
      square = {1'b0, exponent[7:0], fraction};
    end
  end

endmodule
