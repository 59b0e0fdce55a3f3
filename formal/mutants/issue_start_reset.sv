module issue_start_reset_miter
  import are_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic                          run_start,
  input  logic [RING_SIZE_BITS-1:0]     cfg_ring_size,
  input  logic [RING_POSITION_BITS-1:0] cfg_ring_position,
  input  logic [GROUP_BITS-1:0]         cfg_group_count,
  input  logic                          peer_available,
  input  logic                          local_available,
  input  logic                          credit_available,
  input  logic                          space_available,
  input  logic                          lane_out_valid,
  input  logic                          lane_out_to_tx,
  input  logic                          gout_taken,
  input  logic [63:0]                   scale,
  input  logic [1:0]                    scale_valid
);

  // the outputs of each copy, in the order of the port list
  typedef struct packed {
    logic                       peer_take;
    logic                       local_take;
    logic                       tx_reserve;
    logic                       out_reserve;
    logic                       cmd_valid;
    logic [2:0]                 cmd_op;
    logic                       cmd_to_tx;
    logic                       cmd_to_out;
    logic [WORD_INDEX_BITS-1:0] cmd_word;
    logic                       cmd_last;
    logic                       lane_phase;
    logic [31:0]                lane_scale;
    logic                       transmit_cut_through;
    logic [1:0]                 scale_release;
    logic [GROUP_BITS-1:0]      sos_group;
    logic                       group_done;
  } issue_outputs_t;

  issue_outputs_t gold;
  issue_outputs_t gate;

  // every input is free in every cycle, the reset included, and the script
  // starts both copies in one arbitrary state (same_start)
  are_issue u_gold (
    .*,
    .peer_take           (gold.peer_take),
    .local_take          (gold.local_take),
    .tx_reserve          (gold.tx_reserve),
    .out_reserve         (gold.out_reserve),
    .cmd_valid           (gold.cmd_valid),
    .cmd_op              (gold.cmd_op),
    .cmd_to_tx           (gold.cmd_to_tx),
    .cmd_to_out          (gold.cmd_to_out),
    .cmd_word            (gold.cmd_word),
    .cmd_last            (gold.cmd_last),
    .lane_phase          (gold.lane_phase),
    .lane_scale          (gold.lane_scale),
    .transmit_cut_through(gold.transmit_cut_through),
    .scale_release       (gold.scale_release),
    .sos_group           (gold.sos_group),
    .group_done          (gold.group_done)
  );

  are_issue_mutant u_gate (
    .*,
    .peer_take           (gate.peer_take),
    .local_take          (gate.local_take),
    .tx_reserve          (gate.tx_reserve),
    .out_reserve         (gate.out_reserve),
    .cmd_valid           (gate.cmd_valid),
    .cmd_op              (gate.cmd_op),
    .cmd_to_tx           (gate.cmd_to_tx),
    .cmd_to_out          (gate.cmd_to_out),
    .cmd_word            (gate.cmd_word),
    .cmd_last            (gate.cmd_last),
    .lane_phase          (gate.lane_phase),
    .lane_scale          (gate.lane_scale),
    .transmit_cut_through(gate.transmit_cut_through),
    .scale_release       (gate.scale_release),
    .sos_group           (gate.sos_group),
    .group_done          (gate.group_done)
  );

  // a cycle without cmd_valid carries no command, so its operation and its
  // link transmit flag are compared only with cmd_valid; every other output
  // is compared in every cycle. EVERY_CYCLE compares them in every cycle too,
  // which the mutant fails during a reset.
  always_comb begin
    assert (gold.cmd_valid == gate.cmd_valid);
`ifdef EVERY_CYCLE
    assert (gold.cmd_op == gate.cmd_op);
    assert (gold.cmd_to_tx == gate.cmd_to_tx);
`else
    if (gold.cmd_valid) begin
      assert (gold.cmd_op == gate.cmd_op);
      assert (gold.cmd_to_tx == gate.cmd_to_tx);
    end
`endif
    assert (gold.peer_take == gate.peer_take);
    assert (gold.local_take == gate.local_take);
    assert (gold.tx_reserve == gate.tx_reserve);
    assert (gold.out_reserve == gate.out_reserve);
    assert (gold.cmd_to_out == gate.cmd_to_out);
    assert (gold.cmd_word == gate.cmd_word);
    assert (gold.cmd_last == gate.cmd_last);
    assert (gold.lane_phase == gate.lane_phase);
    assert (gold.lane_scale == gate.lane_scale);
    assert (gold.transmit_cut_through == gate.transmit_cut_through);
    assert (gold.scale_release == gate.scale_release);
    assert (gold.sos_group == gate.sos_group);
    assert (gold.group_done == gate.group_done);
  end

endmodule
