module are_lane_add (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         start,
  input  logic [63:0]  peer,
  input  logic [63:0]  local_slice,
  input  logic         result_enable,
  input  logic         result_pass,
  input  logic [63:0]  pass_data,
  output logic [127:0] sums,
  output logic [63:0]  result
);

  logic [63:0] rounded;

  for (genvar j = 0; j < 4; j++) begin : g_element
    logic [31:0] peer_wide;
    logic [31:0] local_wide;

    // a start beat adds the local element to -0, the additive identity
    assign peer_wide = start ? 32'h80000000 : {peer[16*j+:16], 16'd0};
    assign local_wide = {local_slice[16*j+:16], 16'd0};

    are_fp32_add u_add (
      .clk(clk),
      .a  (peer_wide),
      .b  (local_wide),
      .sum(sums[32*j+:32])
    );

    are_bf16_round u_round (
      .value  (sums[32*j+:32]),
      .rounded(rounded[16*j+:16])
    );
  end

  // the result register also carries forwarded beats
  logic result_clk;

  are_clock_gate u_result_gate (
    .clk      (clk),
    .enable   (result_enable),
    .scan_en  (scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result <= result_pass ? pass_data : rounded;
  end

endmodule
