module lane_idle_fields_miter
  import are_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  input  logic                        cmd_valid,
  input  logic [2:0]                  gold_cmd_op,
  input  logic [2:0]                  gate_cmd_op,
  input  logic                        gold_cmd_to_tx,
  input  logic                        gate_cmd_to_tx,
  input  logic                        cmd_to_out,
  input  logic [8:0]                  cmd_word,
  input  logic                        cmd_last,
  input  logic [63:0]                 cmd_peer,
  input  logic [63:0]                 cmd_local,
  input  logic                        phase,
  input  logic [31:0]                 scale
);

  typedef struct packed {
    logic [LANE_SCAN_CHAINS-1:0] scan_out;
    logic                        out_valid;
    logic                        out_to_tx;
    logic                        out_to_out;
    logic [63:0]                 out_data;
    logic                        sos_valid;
    logic [31:0]                 sos_sum;
  } lane_outputs_t;

  lane_outputs_t gold;
  lane_outputs_t gate;

  // two copies of the lane, whose operation and link transmit flag may
  // differ in every cycle without cmd_valid, as the issue unit's start
  // register without its reset makes them; scan_en is 0 in the functional
  // mode, and the script starts both copies in one arbitrary state
  are_lane u_gold (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .scan_in   (scan_in),
    .scan_out  (gold.scan_out),
    .cmd_valid (cmd_valid),
    .cmd_op    (gold_cmd_op),
    .cmd_to_tx (gold_cmd_to_tx),
    .cmd_to_out(cmd_to_out),
    .cmd_word  (cmd_word),
    .cmd_last  (cmd_last),
    .cmd_peer  (cmd_peer),
    .cmd_local (cmd_local),
    .phase     (phase),
    .scale     (scale),
    .out_valid (gold.out_valid),
    .out_to_tx (gold.out_to_tx),
    .out_to_out(gold.out_to_out),
    .out_data  (gold.out_data),
    .sos_valid (gold.sos_valid),
    .sos_sum   (gold.sos_sum)
  );

  are_lane u_gate (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .scan_in   (scan_in),
    .scan_out  (gate.scan_out),
    .cmd_valid (cmd_valid),
    .cmd_op    (gate_cmd_op),
    .cmd_to_tx (gate_cmd_to_tx),
    .cmd_to_out(cmd_to_out),
    .cmd_word  (cmd_word),
    .cmd_last  (cmd_last),
    .cmd_peer  (cmd_peer),
    .cmd_local (cmd_local),
    .phase     (phase),
    .scale     (scale),
    .out_valid (gate.out_valid),
    .out_to_tx (gate.out_to_tx),
    .out_to_out(gate.out_to_out),
    .out_data  (gate.out_data),
    .sos_valid (gate.sos_valid),
    .sos_sum   (gate.sos_sum)
  );

  // a cycle with cmd_valid carries one command to both copies. ANY_CYCLE lets
  // the fields differ with cmd_valid too, which the lanes fail.
`ifndef ANY_CYCLE
  always_comb begin
    if (cmd_valid) begin
      assume (gold_cmd_op == gate_cmd_op);
      assume (gold_cmd_to_tx == gate_cmd_to_tx);
    end
  end
`endif

  // lane memory cut at its four SRAMs
  `define CUT_RAM(ram) \
    always_comb begin \
      assume (u_gold.u_memory.ram.read_data == u_gate.u_memory.ram.read_data); \
      assert (u_gold.u_memory.ram.enable == u_gate.u_memory.ram.enable); \
      if (u_gold.u_memory.ram.enable) begin \
        assert (u_gold.u_memory.ram.write_enable == u_gate.u_memory.ram.write_enable); \
        assert (u_gold.u_memory.ram.address == u_gate.u_memory.ram.address); \
        if (u_gold.u_memory.ram.write_enable) begin \
          assert (u_gold.u_memory.ram.write_data == u_gate.u_memory.ram.write_data); \
        end \
      end \
    end

  `CUT_RAM(u_ram0)
  `CUT_RAM(u_ram1)
  `CUT_RAM(u_ram2)
  `CUT_RAM(u_ram3)

  // ports equal in every cycle
  always_comb begin
    assert (gold.scan_out == gate.scan_out);
    assert (gold.out_valid == gate.out_valid);
    assert (gold.out_to_tx == gate.out_to_tx);
    assert (gold.out_to_out == gate.out_to_out);
    assert (gold.out_data == gate.out_data);
    assert (gold.sos_valid == gate.sos_valid);
    assert (gold.sos_sum == gate.sos_sum);
  end

endmodule
