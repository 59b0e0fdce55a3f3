module scalar_group_load_miter
  import are_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  run_start,
  input  logic [31:0]           cfg_max_norm,
  input  logic [31:0]           cfg_eps,
  input  logic                  lane_sos_valid,
  input  logic [LANES*32-1:0]   lane_sos_sum,
  input  logic [GROUP_BITS-1:0] sos_group,
  input  logic                  sc_out_ready,
  input  logic                  sc_in_valid,
  input  logic [63:0]           sc_in_data,
  input  logic [1:0]            scale_release
);

  typedef struct packed {
    logic        sc_out_valid;
    logic [63:0] sc_out_data;
    logic        sc_in_ready;
    logic [63:0] scale;
    logic [1:0]  scale_valid;
    logic        nonfinite;
  } scalar_outputs_t;

  scalar_outputs_t gold;
  scalar_outputs_t gate;

  are_scalar u_gold (
    .*,
    .sc_out_valid(gold.sc_out_valid),
    .sc_out_data (gold.sc_out_data),
    .sc_in_ready (gold.sc_in_ready),
    .scale       (gold.scale),
    .scale_valid (gold.scale_valid),
    .nonfinite   (gold.nonfinite)
  );

  are_scalar_mutant u_gate (
    .*,
    .sc_out_valid(gate.sc_out_valid),
    .sc_out_data (gate.sc_out_data),
    .sc_in_ready (gate.sc_in_ready),
    .scale       (gate.scale),
    .scale_valid (gate.scale_valid),
    .nonfinite   (gate.nonfinite)
  );

  // the script starts both copies in one arbitrary state (same_start), and
  // they leave it through a core reset, as at power-up, so that no local sum
  // is in flight without its lanes' pulse
  logic first_cycle = 1'b1;

  always_ff @(posedge core_clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // the issue unit records sos_group at the last store beat of a chunk, 33
  // cycles before the lanes' sos_valid, and next at the last store beat of
  // the next store chunk, at least 512 cycles later, so the group number
  // holds for the 16 cycles after each sos_valid pulse; the sum leaves the
  // adder 12 cycles after the pulse. FREE_GROUP lets the group number change
  // in any cycle, which the mutant fails.
  logic [15:0] recent_sos_valid = '0;
  logic [GROUP_BITS-1:0] previous_sos_group;

  always_ff @(posedge core_clk) begin
    recent_sos_valid <= {recent_sos_valid[14:0], lane_sos_valid};
    previous_sos_group <= sos_group;
  end

`ifndef FREE_GROUP
  always_comb begin
    if (recent_sos_valid != '0) begin
      assume (sos_group == previous_sos_group);
    end
  end
`endif

  // sc_out_data is defined only while sc_out_valid is high, every other
  // output in every cycle
  always_comb begin
    assert (gold.sc_out_valid == gate.sc_out_valid);
    if (gold.sc_out_valid) begin
      assert (gold.sc_out_data == gate.sc_out_data);
    end
    assert (gold.sc_in_ready == gate.sc_in_ready);
    assert (gold.scale == gate.scale);
    assert (gold.scale_valid == gate.scale_valid);
    assert (gold.nonfinite == gate.nonfinite);
  end

endmodule
