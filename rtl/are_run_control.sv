module are_run_control
  import are_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic                          start_req,
  output logic                          start_ack,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0]                   fab_ring,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [GROUP_BITS-1:0]         fab_groups,
  input  logic [31:0]                   fab_max_norm,
  input  logic [31:0]                   fab_eps,
  output logic                          run_start,
  output logic [RING_SIZE_BITS-1:0]     cfg_ring_size,
  output logic [RING_POSITION_BITS-1:0] cfg_ring_position,
  output logic [GROUP_BITS-1:0]         cfg_group_count,
  output logic [31:0]                   cfg_max_norm,
  output logic [31:0]                   cfg_eps,
  input  logic                          group_done,
  input  logic                          nonfinite,
  output logic                          run_active,
  output logic                          status_req,
  input  logic                          status_ack,
  output logic [GROUP_BITS:0]           status_word,
  output logic                          core_busy
);

  // handshake inputs from the fabric clock
  logic start_request_sync;
  logic status_ack_sync;

  are_sync u_start_req_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (start_req),
    .q     (start_request_sync)
  );

  are_sync u_status_ack_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  // start handshake and configuration snapshot
  logic start_ack_q;
  logic run_start_q;
  logic core_busy_q;
  logic accept;

  assign accept = start_request_sync && !start_ack_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      start_ack_q <= 1'b0;
      run_start_q <= 1'b0;
    end else begin
      start_ack_q <= accept || (start_ack_q && start_request_sync);
      run_start_q <= accept;
    end
  end

  // the fabric holds these registers while start_req is high, so they are sampled on the synchronized request
  logic [RING_SIZE_BITS-1:0] ring_size_q;
  logic [RING_POSITION_BITS-1:0] ring_position_q;
  logic [GROUP_BITS-1:0] group_count_q;
  logic [31:0] max_norm_q;
  logic [31:0] eps_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ring_size_q <= RING_SIZE_BITS'(2);
      ring_position_q <= '0;
      group_count_q <= GROUP_BITS'(1);
    end else if (accept) begin
      ring_size_q <= fab_ring[RING_SIZE_BITS-1:0];
      ring_position_q <= fab_ring[8+RING_POSITION_BITS-1:8];
      group_count_q <= fab_groups;
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept) begin
      max_norm_q <= fab_max_norm;
      eps_q <= fab_eps;
    end
  end

  // group count of the run
  logic run_active_q;
  logic [GROUP_BITS-1:0] groups_done_q;
  logic last_group;

  assign last_group = (groups_done_q + GROUP_BITS'(1)) == group_count_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      run_active_q <= 1'b0;
      groups_done_q <= '0;
    end else if (accept) begin
      run_active_q <= 1'b1;
      groups_done_q <= '0;
    end else if (run_active_q && group_done) begin
      run_active_q <= !last_group;
      groups_done_q <= groups_done_q + GROUP_BITS'(1);
    end
  end

  // status word, one four-phase handshake for each new word. the word changes only after the fabric has
  // dropped its acknowledge.
  logic status_req_q;
  logic [GROUP_BITS:0] status_word_q;
  logic refresh_q;
  logic [GROUP_BITS:0] current_word;
  logic update_needed;
  logic raise_request;

  assign current_word = {nonfinite, groups_done_q};
  assign update_needed = refresh_q || (core_busy_q && (current_word != status_word_q));
  assign raise_request = !status_req_q && !status_ack_sync && !start_ack_q && update_needed;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      status_req_q <= 1'b0;
      refresh_q <= 1'b0;
    end else begin
      if (status_req_q && status_ack_sync && update_needed) begin
        status_req_q <= 1'b0;
      end else if (raise_request) begin
        status_req_q <= 1'b1;
      end
      if (accept) begin
        refresh_q <= 1'b1;
      end else if (raise_request) begin
        refresh_q <= 1'b0;
      end
    end
  end

  // no reset, because the fabric may still sample the word for a few cycles after a core reset drops the request
  always_ff @(posedge core_clk) begin
    if (raise_request) begin
      status_word_q <= current_word;
    end
  end

  // busy ends once the fabric has seen the final word
  logic finished;

  assign finished = !run_active_q && !start_ack_q && status_req_q && status_ack_sync && !update_needed;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      core_busy_q <= 1'b0;
    end else if (accept) begin
      core_busy_q <= 1'b1;
    end else if (finished) begin
      core_busy_q <= 1'b0;
    end
  end

  assign start_ack = start_ack_q;
  assign run_start = run_start_q;
  assign cfg_ring_size = ring_size_q;
  assign cfg_ring_position = ring_position_q;
  assign cfg_group_count = group_count_q;
  assign cfg_max_norm = max_norm_q;
  assign cfg_eps = eps_q;
  assign run_active = run_active_q;
  assign status_req = status_req_q;
  assign status_word = status_word_q;
  assign core_busy = core_busy_q;

endmodule
