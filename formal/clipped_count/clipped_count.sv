module are_scalar_clipped_count (
  input logic        core_clk,
  input logic        rst_n,
  input logic        run_start,
  input logic        divide_write,
  input logic [31:0] quotient,
  input logic        write_scale,
  input logic [31:0] write_value,
  input logic [7:0]  clipped
);

  // below 1.0: negative, or a magnitude below 1.0's
  logic quotient_clipped;
  logic scale_clipped;

  assign quotient_clipped = divide_write && (quotient[31] || (quotient[30:0] < 31'h3f800000));
  assign scale_clipped = write_scale && (write_value[31] || (write_value[30:0] < 31'h3f800000));

  // previous cycle
  logic previous_valid = 1'b0;
  logic previous_clear;
  logic previous_clipped;
  logic [7:0] previous_count;

  always_ff @(posedge core_clk) begin
    previous_valid <= 1'b1;
    previous_clear <= !rst_n || run_start;
    previous_clipped <= quotient_clipped;
    previous_count <= clipped;
  end

  // count transitions
  always_comb begin
    if (previous_valid) begin
      if (previous_clear) begin
        clear: assert (clipped == 8'd0);
      end else if (previous_count == 8'd255) begin
        saturate: assert (clipped == 8'd255);
      end else if (previous_clipped) begin
        count: assert (clipped == previous_count + 8'd1);
      end else begin
        hold: assert (clipped == previous_count);
      end
    end
  end

`ifdef FROM_RESET
  // power-up
  always_comb begin
    if (!previous_valid) begin
      assume (!rst_n);
    end
  end

  // a nonfinite sum taken in the divide step's last cycle would write 1.0
  // while the step counts. the unit takes sums only while its engine is idle,
  // so this is proved from reset and not from any state
  always_comb begin
    if (previous_valid) begin
      scale_written: assert (quotient_clipped == scale_clipped);
    end
  end

  always_comb begin
    if (previous_valid && quotient_clipped) begin
      nan_not_counted: assert ((quotient[30:23] != 8'hff) || (quotient[22:0] == 23'd0));
    end
  end

  always_comb begin
    if (previous_valid && rst_n && !run_start) begin
      divide_counted: cover (quotient_clipped);
    end
  end
`endif

endmodule

// the connections are read in the scalar unit's scope
bind are_scalar are_scalar_clipped_count u_clipped_count (
  .divide_write((engine_state_q == ENGINE_DIVIDE) && divide_done),
  .*
);
