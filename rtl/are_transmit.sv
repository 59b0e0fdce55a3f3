module are_transmit
  import are_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  output logic                 ltx_valid,
  output logic [BEAT_BITS-1:0] ltx_data,
  input  logic                 ltx_credit,
  input  logic                 tx_reserve,
  output logic                 credit_available,
  input  logic                 cut_through_valid,
  input  logic [BEAT_BITS-1:0] peer_beat,
  input  logic                 lane_out_valid,
  input  logic                 lane_out_to_tx,
  input  logic [BEAT_BITS-1:0] lane_out_data
);

  // credit counter, one credit for each free entry of the peer's receive buffer
  logic credit_in_q;
  logic [CREDIT_BITS-1:0] credit_count_q;
  logic [CREDIT_BITS-1:0] credit_count_next;
  logic credit_available_q;
  logic credit_full;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_in_q <= 1'b0;
    end else begin
      credit_in_q <= ltx_credit;
    end
  end

  // a credit beyond the peer's depth is dropped
  assign credit_full = credit_count_q == CREDIT_BITS'(RX_DEPTH);

  always_comb begin
    credit_count_next = credit_count_q;
    if (tx_reserve && !credit_in_q) begin
      credit_count_next = credit_count_q - CREDIT_BITS'(1);
    end else if (credit_in_q && !tx_reserve && !credit_full) begin
      credit_count_next = credit_count_q + CREDIT_BITS'(1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_count_q <= CREDIT_BITS'(RX_DEPTH);
      credit_available_q <= 1'b1;
    end else begin
      credit_count_q <= credit_count_next;
      credit_available_q <= credit_count_next != '0;
    end
  end

  assign credit_available = credit_available_q;

  // output register, loaded from the lanes or the cut-through
  logic lane_beat;
  logic load;
  logic valid_q;
  logic data_clk;
  logic [BEAT_BITS-1:0] data_q;

  assign lane_beat = lane_out_valid && lane_out_to_tx;
  assign load = lane_beat || cut_through_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= load;
    end
  end

  are_clock_gate u_data_gate (
    .clk      (core_clk),
    .enable   (load),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  // the issue never lets both sources meet in one cycle
  always_ff @(posedge data_clk) begin
    if (lane_beat) begin
      data_q <= lane_out_data;
    end else begin
      data_q <= peer_beat;
    end
  end

  assign ltx_valid = valid_q && rst_n;
  assign ltx_data = data_q;

endmodule
