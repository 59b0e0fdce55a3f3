module sum_squares_inf_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        store_valid,
  input  logic        store_first,
  input  logic [1:0]  store_slot,
  input  logic        store_last,
  input  logic [63:0] rounded
);

  logic        gold_sos_valid;
  logic [31:0] gold_sos_sum;
  logic        gate_sos_valid;
  logic [31:0] gate_sos_sum;

  // scan_en is 0 in the functional mode; every other input is free in every
  // cycle, the store tags and the reset included. The proof starts both
  // copies from zeros, and so covers every state that the unit reaches from
  // there: every value it then holds is +0, a square (whose sign the square
  // clears) or a sum of such values, so no addition meets operands of unlike
  // sign, which the lost infinity needs. From a start with negative values,
  // as power-up may leave in the accumulators, the mutant differs unless the
  // first four words of a chunk overwrite them before use, as the lane
  // command rules require; that case is not proved here.
  are_lane_sum_squares u_gold (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .store_valid(store_valid),
    .store_first(store_first),
    .store_slot (store_slot),
    .store_last (store_last),
    .rounded    (rounded),
    .sos_valid  (gold_sos_valid),
    .sos_sum    (gold_sos_sum)
  );

  are_lane_sum_squares_mutant u_gate (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .store_valid(store_valid),
    .store_first(store_first),
    .store_slot (store_slot),
    .store_last (store_last),
    .rounded    (rounded),
    .sos_valid  (gate_sos_valid),
    .sos_sum    (gate_sos_sum)
  );

  // ports equal in every cycle
  always_comb begin
    assert (gold_sos_valid == gate_sos_valid);
    assert (gold_sos_sum == gate_sos_sum);
  end

endmodule
