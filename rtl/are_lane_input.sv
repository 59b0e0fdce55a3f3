module are_lane_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_valid,
  input  logic [2:0]  cmd_op,
  input  logic        cmd_to_tx,
  input  logic        cmd_to_out,
  input  logic [8:0]  cmd_word,
  input  logic        cmd_last,
  input  logic [63:0] cmd_peer,
  input  logic [63:0] cmd_local,
  input  logic        phase,
  input  logic [31:0] scale,
  output logic        reset_n,
  output logic        valid,
  output logic [2:0]  op,
  output logic        to_tx,
  output logic        to_out,
  output logic [8:0]  word,
  output logic        last,
  output logic [63:0] peer,
  output logic [63:0] local_slice,
  output logic        phase_in,
  output logic [31:0] scale_in
);

  // the reset is retimed once at the partition boundary
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= 1'b0;
    end else begin
      valid <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    op <= cmd_op;
    to_tx <= cmd_to_tx;
    to_out <= cmd_to_out;
    word <= cmd_word;
    last <= cmd_last;
    peer <= cmd_peer;
    local_slice <= cmd_local;
    phase_in <= phase;
    scale_in <= scale;
  end

endmodule
