module are_lane_pass
  import are_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pass_valid,
  input  logic [63:0] peer,
  output logic [63:0] pass_data
);

  // delay by the adder latency, so a forwarded beat meets the sums
  wire [FP32_ADD_LATENCY-1:0] stage_valid;
  wire [FP32_ADD_LATENCY:0][63:0] stage_data;

  assign stage_valid[0] = pass_valid;
  assign stage_data[0] = peer;

  for (genvar s = 1; s <= FP32_ADD_LATENCY; s++) begin : g_stage
    logic        stage_clk;
    logic [63:0] data;

    if (s < FP32_ADD_LATENCY) begin : g_valid
      logic valid;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid <= 1'b0;
        end else begin
          valid <= stage_valid[s-1];
        end
      end

      assign stage_valid[s] = valid;
    end

    are_clock_gate u_gate (
      .clk      (clk),
      .enable   (stage_valid[s-1]),
      .scan_en  (scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      data <= stage_data[s-1];
    end

    assign stage_data[s] = data;
  end

  assign pass_data = stage_data[FP32_ADD_LATENCY];

endmodule
