module are_lane
  import are_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out,
  input  logic                        cmd_valid,
  input  logic [2:0]                  cmd_op,
  input  logic                        cmd_to_tx,
  input  logic                        cmd_to_out,
  input  logic [8:0]                  cmd_word,
  input  logic                        cmd_last,
  input  logic [63:0]                 cmd_peer,
  input  logic [63:0]                 cmd_local,
  input  logic                        phase,
  input  logic [31:0]                 scale,
  output logic                        out_valid,
  output logic                        out_to_tx,
  output logic                        out_to_out,
  output logic [63:0]                 out_data,
  output logic                        sos_valid,
  output logic [31:0]                 sos_sum
);

  // chains are stitched by the flow
  assign scan_out = '0;

  // input registers
  logic        reset_n;
  logic        valid_in;
  logic [2:0]  op_in;
  logic        to_tx_in;
  logic        to_out_in;
  logic [8:0]  word_in;
  logic        last_in;
  logic [63:0] peer_in;
  logic [63:0] local_in;
  logic        phase_in;
  logic [31:0] scale_in;

  are_lane_input u_input (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_op     (cmd_op),
    .cmd_to_tx  (cmd_to_tx),
    .cmd_to_out (cmd_to_out),
    .cmd_word   (cmd_word),
    .cmd_last   (cmd_last),
    .cmd_peer   (cmd_peer),
    .cmd_local  (cmd_local),
    .phase      (phase),
    .scale      (scale),
    .reset_n    (reset_n),
    .valid      (valid_in),
    .op         (op_in),
    .to_tx      (to_tx_in),
    .to_out     (to_out_in),
    .word       (word_in),
    .last       (last_in),
    .peer       (peer_in),
    .local_slice(local_in),
    .phase_in   (phase_in),
    .scale_in   (scale_in)
  );

  // command tags, stage s holds the command of cycle c+s
  localparam int LAST_STAGE = LANE_LATENCY - 1;
  localparam int WRITE_STAGE = FP32_ADD_LATENCY;
  localparam int LOAD_STAGE = 3;
  localparam int SUM_STAGE = FP32_ADD_LATENCY + 1;

  wire [LAST_STAGE:1]      stage_valid;
  wire [LAST_STAGE:1][2:0] stage_op;
  wire [LAST_STAGE:1]      stage_to_tx;
  wire [LAST_STAGE:1]      stage_to_out;

  wire [WRITE_STAGE:1][8:0] stage_word;
  wire [WRITE_STAGE:1]      stage_phase;

  wire [LANE_RESULT_STAGE:1]      stage_first;
  wire [LANE_RESULT_STAGE:1]      stage_last;
  wire [LANE_RESULT_STAGE:1][1:0] stage_slot;

  assign stage_valid[1] = valid_in;
  assign stage_op[1] = op_in;
  assign stage_to_tx[1] = to_tx_in;
  assign stage_to_out[1] = to_out_in;
  assign stage_word[1] = word_in;
  assign stage_phase[1] = phase_in;
  assign stage_first[1] = word_in[8:2] == 7'd0;
  assign stage_last[1] = last_in;
  assign stage_slot[1] = word_in[1:0];

  for (genvar s = 2; s <= LAST_STAGE; s++) begin : g_stage
    logic       valid;
    logic [2:0] op;
    logic       to_tx;
    logic       to_out;

    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        valid <= 1'b0;
      end else begin
        valid <= stage_valid[s-1];
      end
    end

    always_ff @(posedge core_clk) begin
      op <= stage_op[s-1];
      to_tx <= stage_to_tx[s-1];
      to_out <= stage_to_out[s-1];
    end

    assign stage_valid[s] = valid;
    assign stage_op[s] = op;
    assign stage_to_tx[s] = to_tx;
    assign stage_to_out[s] = to_out;

    if (s <= WRITE_STAGE) begin : g_address
      logic [8:0] word;
      logic       half;

      always_ff @(posedge core_clk) begin
        word <= stage_word[s-1];
        half <= stage_phase[s-1];
      end

      assign stage_word[s] = word;
      assign stage_phase[s] = half;
    end

    if (s <= LANE_RESULT_STAGE) begin : g_store
      logic       first;
      logic       last;
      logic [1:0] slot;

      always_ff @(posedge core_clk) begin
        first <= stage_first[s-1];
        last <= stage_last[s-1];
        slot <= stage_slot[s-1];
      end

      assign stage_first[s] = first;
      assign stage_last[s] = last;
      assign stage_slot[s] = slot;
    end
  end

  // commands decoded at the stages that act on them
  logic pass_valid;
  logic start_beat;
  logic read_valid;
  logic load_valid;
  logic write_valid;
  logic result_enable;
  logic result_pass;
  logic store_valid;
  logic line_valid;
  logic result_valid;
  logic result_rescale;

  assign pass_valid = stage_valid[1] && stage_op[1] == OP_PASS;
  assign start_beat = stage_op[1] == OP_START;
  assign read_valid = stage_valid[1] && stage_op[1] == OP_RESCALE;
  assign load_valid = stage_valid[LOAD_STAGE] && stage_op[LOAD_STAGE] == OP_RESCALE;
  assign write_valid = stage_valid[WRITE_STAGE] && stage_op[WRITE_STAGE] == OP_STORE;
  assign result_enable = stage_valid[SUM_STAGE] && stage_op[SUM_STAGE] != OP_RESCALE;
  assign result_pass = stage_op[SUM_STAGE] == OP_PASS;
  assign store_valid = stage_valid[LANE_RESULT_STAGE] && stage_op[LANE_RESULT_STAGE] == OP_STORE;
  assign line_valid = stage_valid[LANE_RESULT_STAGE]
                   && (stage_op[LANE_RESULT_STAGE] == OP_START
                    || stage_op[LANE_RESULT_STAGE] == OP_FORWARD
                    || stage_op[LANE_RESULT_STAGE] == OP_PASS);
  assign result_valid = stage_valid[LAST_STAGE] && stage_op[LAST_STAGE] != OP_STORE;
  assign result_rescale = stage_op[LAST_STAGE] == OP_RESCALE;

  // add, and the forwarded peer slice
  logic [63:0]  pass_data;
  logic [127:0] sums;
  logic [63:0]  result;

  are_lane_pass u_pass (
    .clk       (core_clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .pass_valid(pass_valid),
    .peer      (peer_in),
    .pass_data (pass_data)
  );

  are_lane_add u_add (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .start        (start_beat),
    .peer         (peer_in),
    .local_slice  (local_in),
    .result_enable(result_enable),
    .result_pass  (result_pass),
    .pass_data    (pass_data),
    .sums         (sums),
    .result       (result)
  );

  // store to half phase, read from half ~phase
  logic [127:0] read_data;

  are_lane_memory u_memory (
    .clk        (core_clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .write_valid(write_valid),
    .write_half (stage_phase[WRITE_STAGE]),
    .write_word (stage_word[WRITE_STAGE]),
    .write_data (sums),
    .read_valid (read_valid),
    .read_half  (!stage_phase[1]),
    .read_word  (stage_word[1]),
    .read_data  (read_data)
  );

  // sum of squares of the stored values rounded to BF16
  are_lane_sum_squares u_sum_squares (
    .clk        (core_clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .store_valid(store_valid),
    .store_first(stage_first[LANE_RESULT_STAGE]),
    .store_slot (stage_slot[LANE_RESULT_STAGE]),
    .store_last (stage_last[LANE_RESULT_STAGE]),
    .rounded    (result),
    .sos_valid  (sos_valid),
    .sos_sum    (sos_sum)
  );

  // rescale of the read half
  logic [63:0] rescaled;

  are_lane_rescale u_rescale (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .capture_scale(read_valid),
    .scale        (scale_in),
    .load         (load_valid),
    .read_data    (read_data),
    .result       (rescaled)
  );

  // output registers

  are_lane_output u_output (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .line_valid    (line_valid),
    .line_data     (result),
    .result_valid  (result_valid),
    .result_rescale(result_rescale),
    .result_to_tx  (stage_to_tx[LAST_STAGE]),
    .result_to_out (stage_to_out[LAST_STAGE]),
    .rescale_data  (rescaled),
    .out_valid     (out_valid),
    .out_to_tx     (out_to_tx),
    .out_to_out    (out_to_out),
    .out_data      (out_data)
  );

endmodule
