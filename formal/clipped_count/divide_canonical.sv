module are_fp32_div_canonical (
  input logic        clk,
  input logic        active_q,
  input logic        finish_q,
  input logic        done_q,
  input logic [7:0]  exponent_q,
  input logic [31:0] quotient_q
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (started) begin
      if (active_q || finish_q) begin
        exponent_range: assert (exponent_q != 8'hff);
      end
      if (done_q) begin
        canonical_nan: assert (!quotient_q[31] || (quotient_q[30:23] != 8'hff) || (quotient_q[22:0] == 23'd0));
      end
    end
  end

endmodule

// the divide unit's own invariants, which the induction of nan_not_counted
// needs
bind are_fp32_div are_fp32_div_canonical u_canonical (.*);
