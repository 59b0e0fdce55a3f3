module are_bf16_round (
  input  logic [31:0] value,
  output logic [15:0] rounded
);

  logic        zero;
  logic        nan;
  logic        round_up;
  logic [14:0] magnitude;

  assign zero = value[30:23] == 8'd0;
  assign nan = value[30:23] == 8'hff && value[22:0] != 23'd0;
  assign round_up = value[15] && (value[14:0] != 15'd0 || value[16]);

  // a carry out of the fraction moves into the exponent, up to infinity
  assign magnitude = value[30:16] + 15'(round_up);

  always_comb begin
    if (nan) begin
      rounded = 16'h7fc0;
    end else if (zero) begin
      rounded = {value[31], 15'd0};
    end else begin
      rounded = {value[31], magnitude};
    end
  end

endmodule
