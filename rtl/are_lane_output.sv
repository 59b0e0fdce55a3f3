module are_lane_output
  import are_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        line_valid,
  input  logic [63:0] line_data,
  input  logic        result_valid,
  input  logic        result_rescale,
  input  logic        result_to_tx,
  input  logic        result_to_out,
  input  logic [63:0] rescale_data,
  output logic        out_valid,
  output logic        out_to_tx,
  output logic        out_to_out,
  output logic [63:0] out_data
);

  // sums and forwarded beats wait here for the rescale latency
  localparam int LINE_DEPTH = LANE_LATENCY - 1 - LANE_RESULT_STAGE;

  wire [LINE_DEPTH-1:0] stage_valid;
  wire [LINE_DEPTH:0][63:0] stage_data;

  assign stage_valid[0] = line_valid;
  assign stage_data[0] = line_data;

  for (genvar s = 1; s <= LINE_DEPTH; s++) begin : g_stage
    logic        stage_clk;
    logic [63:0] data;

    if (s < LINE_DEPTH) begin : g_valid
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

  // output registers
  logic data_clk;

  are_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (result_valid),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= result_rescale ? rescale_data : stage_data[LINE_DEPTH];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_to_tx <= 1'b0;
      out_to_out <= 1'b0;
    end else begin
      out_valid <= result_valid;
      out_to_tx <= result_valid && result_to_tx;
      out_to_out <= result_valid && result_to_out;
    end
  end

endmodule
