module are_lane_rescale
  import are_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         capture_scale,
  input  logic [31:0]  scale,
  input  logic         load,
  input  logic [127:0] read_data,
  output logic [63:0]  result
);

  localparam int PRODUCT_BITS = 16 * RESCALE_MULS;

  // a missing module stops elaboration, since only 1, 2 and 4 multipliers divide the slice
  if (RESCALE_MULS != 1 && RESCALE_MULS != 2 && RESCALE_MULS != 4) begin : g_unsupported
    are_rescale_muls_must_be_1_2_or_4 u_unsupported ();
  end

  // scale of the beat, taken with its command
  logic [31:0] scale_held;
  logic        scale_clk;

  are_clock_gate u_scale_gate (
    .clk      (clk),
    .enable   (capture_scale),
    .scan_en  (scan_en),
    .gated_clk(scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scale_held <= scale;
  end

  // stored word, fed to the multipliers RESCALE_MULS elements a cycle
  logic [127:0] operands;

  if (RESCALE_MULS == 4) begin : g_parallel
    logic operands_clk;

    are_clock_gate u_operands_gate (
      .clk      (clk),
      .enable   (load),
      .scan_en  (scan_en),
      .gated_clk(operands_clk)
    );

    always_ff @(posedge operands_clk) begin
      operands <= read_data;
    end
  end else begin : g_serial
    always_ff @(posedge clk) begin
      operands <= load ? read_data : operands >> (32 * RESCALE_MULS);
    end
  end

  logic [PRODUCT_BITS-1:0] products;

  for (genvar k = 0; k < RESCALE_MULS; k++) begin : g_multiplier
    are_rescale_mul u_mul (
      .clk    (clk),
      .value  (operands[32*k+:32]),
      .scale  (scale_held),
      .product(products[16*k+:16])
    );
  end

  // earlier elements wait for the last group
  if (RESCALE_MULS == 4) begin : g_direct
    assign result = products;
  end else begin : g_collect
    logic [63-PRODUCT_BITS:0] held;

    always_ff @(posedge clk) begin
      held <= (64-PRODUCT_BITS)'({products, held} >> PRODUCT_BITS);
    end

    assign result = {products, held};
  end

endmodule
