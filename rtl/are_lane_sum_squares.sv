module are_lane_sum_squares
  import are_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        store_valid,
  input  logic        store_first,
  input  logic [1:0]  store_slot,
  input  logic        store_last,
  input  logic [63:0] rounded,
  output logic        sos_valid,
  output logic [31:0] sos_sum
);

  // a missing module stops elaboration, since four accumulators hide at most four adder stages
  if (FP32_ADD_LATENCY > SOS_ACCUMULATORS) begin : g_unsupported
    are_fp32_add_latency_exceeds_accumulators u_unsupported ();
  end

  // squares of the rounded elements
  logic [127:0] squares;
  logic [127:0] squares_next;
  logic         squares_clk;

  for (genvar j = 0; j < 4; j++) begin : g_square
    are_bf16_square u_square (
      .magnitude(rounded[16*j+:15]),
      .square   (squares_next[32*j+:32])
    );
  end

  are_clock_gate u_squares_gate (
    .clk      (clk),
    .enable   (store_valid),
    .scan_en  (scan_en),
    .gated_clk(squares_clk)
  );

  always_ff @(posedge squares_clk) begin
    squares <= squares_next;
  end

  // adder tree, ((sq0 + sq1) + (sq2 + sq3))
  logic [31:0] pair_low;
  logic [31:0] pair_high;
  logic [31:0] total;

  are_fp32_add u_pair_low (
    .clk(clk),
    .a  (squares[31:0]),
    .b  (squares[63:32]),
    .sum(pair_low)
  );

  are_fp32_add u_pair_high (
    .clk(clk),
    .a  (squares[95:64]),
    .b  (squares[127:96]),
    .sum(pair_high)
  );

  are_fp32_add u_total (
    .clk(clk),
    .a  (pair_low),
    .b  (pair_high),
    .sum(total)
  );

  // beat tags along the tree
  localparam int TREE_DEPTH = 1 + 2 * FP32_ADD_LATENCY;

  wire [TREE_DEPTH:0]      tree_valid;
  wire [TREE_DEPTH:0]      tree_first;
  wire [TREE_DEPTH:0]      tree_last;
  wire [TREE_DEPTH:0][1:0] tree_slot;

  assign tree_valid[0] = store_valid;
  assign tree_first[0] = store_first;
  assign tree_last[0] = store_last;
  assign tree_slot[0] = store_slot;

  for (genvar s = 1; s <= TREE_DEPTH; s++) begin : g_tree_stage
    logic       valid;
    logic       first;
    logic       last;
    logic [1:0] slot;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= tree_valid[s-1];
      end
    end

    always_ff @(posedge clk) begin
      first <= tree_first[s-1];
      last <= tree_last[s-1];
      slot <= tree_slot[s-1];
    end

    assign tree_valid[s] = valid;
    assign tree_first[s] = first;
    assign tree_last[s] = last;
    assign tree_slot[s] = slot;
  end

  // steps of the final sum after the last beat, ((acc0 + acc1) + (acc2 + acc3))
  localparam int STEP_LOW = FP32_ADD_LATENCY + 1;
  localparam int STEP_HIGH = FP32_ADD_LATENCY + 2;
  localparam int STEP_FINAL = 2 * FP32_ADD_LATENCY + 3;
  localparam int FINAL_CYCLES = 3 * FP32_ADD_LATENCY + 3;

  logic                  beat_valid;
  logic [FINAL_CYCLES:1] final_step;

  assign beat_valid = tree_valid[TREE_DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_step <= '0;
    end else begin
      final_step <= {final_step[FINAL_CYCLES-1:1], beat_valid && tree_last[TREE_DEPTH]};
    end
  end

  // four interleaved accumulators, slot = word index mod 4
  wire [FP32_ADD_LATENCY:0]      write_valid;
  wire [FP32_ADD_LATENCY:0][1:0] write_slot;

  wire [3:0][31:0] accumulator;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic        bypass;
  logic        issue_write;
  logic [1:0]  issue_slot;
  logic [31:0] accumulated;

  // the previous sum of a slot is taken straight from the adder when it
  // leaves in the cycle of the next beat of that slot, and the select is
  // registered to keep the compare out of the loop
  always_ff @(posedge clk) begin
    bypass <= write_valid[FP32_ADD_LATENCY-1] && write_slot[FP32_ADD_LATENCY-1] == tree_slot[TREE_DEPTH-1];
  end

  always_comb begin
    if (final_step[STEP_LOW]) begin
      operand_a = accumulator[0];
      operand_b = accumulator[1];
    end else if (final_step[STEP_HIGH]) begin
      operand_a = accumulator[2];
      operand_b = accumulator[3];
    end else if (final_step[STEP_FINAL]) begin
      operand_a = accumulator[0];
      operand_b = accumulator[2];
    end else if (tree_first[TREE_DEPTH]) begin
      operand_a = 32'd0;
      operand_b = total;
    end else if (bypass) begin
      operand_a = accumulated;
      operand_b = total;
    end else begin
      operand_a = accumulator[tree_slot[TREE_DEPTH]];
      operand_b = total;
    end
  end

  assign issue_write = beat_valid || final_step[STEP_LOW] || final_step[STEP_HIGH];
  assign issue_slot = beat_valid ? tree_slot[TREE_DEPTH] : {final_step[STEP_HIGH], 1'b0};

  are_fp32_add u_accumulate (
    .clk(clk),
    .a  (operand_a),
    .b  (operand_b),
    .sum(accumulated)
  );

  // write back when the sum leaves the adder
  assign write_valid[0] = issue_write;
  assign write_slot[0] = issue_slot;

  for (genvar s = 1; s <= FP32_ADD_LATENCY; s++) begin : g_write_stage
    logic       valid;
    logic [1:0] slot;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= write_valid[s-1];
      end
    end

    always_ff @(posedge clk) begin
      slot <= write_slot[s-1];
    end

    assign write_valid[s] = valid;
    assign write_slot[s] = slot;
  end

  for (genvar k = 0; k < 4; k++) begin : g_accumulator
    logic        accumulator_clk;
    logic [31:0] value;

    are_clock_gate u_gate (
      .clk      (clk),
      .enable   (write_valid[FP32_ADD_LATENCY] && write_slot[FP32_ADD_LATENCY] == 2'(k)),
      .scan_en  (scan_en),
      .gated_clk(accumulator_clk)
    );

    always_ff @(posedge accumulator_clk) begin
      value <= accumulated;
    end

    assign accumulator[k] = value;
  end

  // partial sum out
  logic capture;
  logic sos_clk;

  assign capture = final_step[FINAL_CYCLES];

  are_clock_gate u_sum_gate (
    .clk      (clk),
    .enable   (capture),
    .scan_en  (scan_en),
    .gated_clk(sos_clk)
  );

  always_ff @(posedge sos_clk) begin
    sos_sum <= accumulated;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sos_valid <= 1'b0;
    end else begin
      sos_valid <= capture;
    end
  end

endmodule
