module staging_group_reset_miter
  import are_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      run_start,
  input  logic [RING_SIZE_BITS-1:0] cfg_ring_size,
  input  logic [GROUP_BITS-1:0]     cfg_group_count,
  input  logic                      gin_valid,
  input  logic [BEAT_BITS-1:0]      gin_data,
  input  logic                      local_take
);

  logic                 gold_gin_ready;
  logic                 gold_local_available;
  logic [BEAT_BITS-1:0] gold_local_beat;
  logic                 gate_gin_ready;
  logic                 gate_local_available;
  logic [BEAT_BITS-1:0] gate_local_beat;

  // scan_en is 0 in the functional mode; every other input is free in every
  // cycle, the reset included, and the script starts both copies in one
  // arbitrary state (same_start)
  are_staging u_gold (
    .core_clk       (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .run_start      (run_start),
    .cfg_ring_size  (cfg_ring_size),
    .cfg_group_count(cfg_group_count),
    .gin_valid      (gin_valid),
    .gin_ready      (gold_gin_ready),
    .gin_data       (gin_data),
    .local_available(gold_local_available),
    .local_take     (local_take),
    .local_beat     (gold_local_beat)
  );

  are_staging_mutant u_gate (
    .core_clk       (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .run_start      (run_start),
    .cfg_ring_size  (cfg_ring_size),
    .cfg_group_count(cfg_group_count),
    .gin_valid      (gin_valid),
    .gin_ready      (gate_gin_ready),
    .gin_data       (gin_data),
    .local_available(gate_local_available),
    .local_take     (local_take),
    .local_beat     (gate_local_beat)
  );

  // staging buffer cut at its four register files
  `define CUT_REGISTER_FILE(rf) \
    always_comb begin \
      assume (u_gold.rf.read_data == u_gate.rf.read_data); \
      assert (u_gold.rf.write_enable == u_gate.rf.write_enable); \
      assert (u_gold.rf.read_enable == u_gate.rf.read_enable); \
      if (u_gold.rf.write_enable) begin \
        assert (u_gold.rf.write_address == u_gate.rf.write_address); \
        assert (u_gold.rf.write_data == u_gate.rf.write_data); \
      end \
      if (u_gold.rf.read_enable) begin \
        assert (u_gold.rf.read_address == u_gate.rf.read_address); \
      end \
    end

  `CUT_REGISTER_FILE(u_stage_rf0)
  `CUT_REGISTER_FILE(u_stage_rf1)
  `CUT_REGISTER_FILE(u_stage_rf2)
  `CUT_REGISTER_FILE(u_stage_rf3)

  // ports equal in every cycle
  always_comb begin
    assert (gold_gin_ready == gate_gin_ready);
    assert (gold_local_available == gate_local_available);
    assert (gold_local_beat == gate_local_beat);
  end

endmodule
