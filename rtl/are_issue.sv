module are_issue
  import are_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_n,

  input  logic                          run_start,
  input  logic [RING_SIZE_BITS-1:0]     cfg_ring_size,
  input  logic [RING_POSITION_BITS-1:0] cfg_ring_position,
  input  logic [GROUP_BITS-1:0]         cfg_group_count,

  input  logic                          peer_available,
  output logic                          peer_take,
  input  logic                          local_available,
  output logic                          local_take,
  input  logic                          credit_available,
  output logic                          tx_reserve,
  input  logic                          space_available,
  output logic                          out_reserve,

  output logic                          cmd_valid,
  output logic [2:0]                    cmd_op,
  output logic                          cmd_to_tx,
  output logic                          cmd_to_out,
  output logic [WORD_INDEX_BITS-1:0]    cmd_word,
  output logic                          cmd_last,
  output logic                          lane_phase,
  output logic [31:0]                   lane_scale,
  output logic                          transmit_cut_through,

  input  logic                          lane_out_valid,
  input  logic                          lane_out_to_tx,
  input  logic                          gout_taken,

  input  logic [63:0]                   scale,
  input  logic [1:0]                    scale_valid,
  output logic [1:0]                    scale_release,
  output logic [GROUP_BITS-1:0]         sos_group,
  output logic                          group_done
);

  localparam int CHUNK_BITS = RING_POSITION_BITS;
  localparam int PENDING_BITS = 5;

  // ring constants of the run
  logic [CHUNK_BITS-1:0] ring_last_q;
  logic [CHUNK_BITS-1:0] first_role_q;
  logic [CHUNK_BITS-1:0] first_role;

  // role of chunk 0 is (0 - p) mod N
  assign first_role = (cfg_ring_position == '0) ? '0 : CHUNK_BITS'(cfg_ring_size - RING_SIZE_BITS'(cfg_ring_position));

  always_ff @(posedge core_clk) begin
    ring_last_q <= CHUNK_BITS'(cfg_ring_size - RING_SIZE_BITS'(1));
    first_role_q <= first_role;
  end

  // schedule position
  logic running_q;
  logic all_gather_q;
  logic [GROUP_BITS-1:0] group_q;
  logic [CHUNK_BITS-1:0] chunk_q;
  logic [CHUNK_BITS-1:0] role_q;
  logic [WORD_INDEX_BITS-1:0] beat_q;

  // role flags of the current chunk
  logic start_q;
  logic store_q;
  logic forward_q;
  logic rescale_q;
  logic last_hop_q;
  logic cut_q;

  // next phase, worked out during the current one
  logic next_all_gather_q;
  logic [GROUP_BITS-1:0] next_group_q;
  logic next_final_q;

  // needs of the current chunk
  logic need_peer;
  logic need_local;
  logic need_credit;
  logic need_space;
  logic lane_to_tx;

  assign need_peer = store_q || forward_q || last_hop_q || cut_q;
  assign need_local = start_q || store_q || forward_q;
  assign need_credit = start_q || forward_q || rescale_q || cut_q;
  assign need_space = rescale_q || last_hop_q || cut_q;
  assign lane_to_tx = start_q || forward_q || rescale_q;

  // issue condition
  logic scale_ready_q;
  logic [1:0] spacing_q;
  logic lane_tx_idle_q;
  logic issue_phase;
  logic schedule_open;
  logic fire;

  // writes go to half g mod 2 in RS g and reads to half g mod 2 in AG g
  assign issue_phase = all_gather_q ? !group_q[0] : group_q[0];
  assign schedule_open = running_q && (!all_gather_q || scale_ready_q);

  assign fire = schedule_open
             && (!need_peer || peer_available)
             && (!need_local || local_available)
             && (!need_credit || credit_available)
             && (!need_space || space_available)
             && (!cut_q || lane_tx_idle_q)
             && (!rescale_q || (spacing_q == '0));

  assign peer_take = fire && need_peer;
  assign local_take = fire && need_local;
  assign tx_reserve = fire && need_credit;
  assign out_reserve = fire && need_space;

  // schedule advance
  logic beat_last;
  logic chunk_last;
  logic chunk_end;
  logic phase_end;
  logic all_gather_next;
  logic [CHUNK_BITS-1:0] role_next;

  assign beat_last = beat_q == WORD_INDEX_BITS'(CHUNK_BEATS - 1);
  assign chunk_last = chunk_q == ring_last_q;
  assign chunk_end = fire && beat_last;
  assign phase_end = chunk_end && chunk_last;

  always_comb begin
    all_gather_next = all_gather_q;
    role_next = role_q;
    if (run_start) begin
      all_gather_next = 1'b0;
      role_next = first_role;
    end else if (phase_end) begin
      all_gather_next = next_all_gather_q;
      role_next = first_role_q;
    end else if (chunk_end) begin
      if (role_q == ring_last_q) begin
        role_next = '0;
      end else begin
        role_next = role_q + CHUNK_BITS'(1);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
    end else if (run_start) begin
      running_q <= 1'b1;
    end else if (phase_end && next_final_q) begin
      running_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      all_gather_q <= 1'b0;
      group_q <= '0;
      chunk_q <= '0;
      role_q <= '0;
      beat_q <= '0;
    end else begin
      all_gather_q <= all_gather_next;
      role_q <= role_next;
      if (run_start) begin
        group_q <= '0;
        chunk_q <= '0;
        beat_q <= '0;
      end else if (phase_end) begin
        group_q <= next_group_q;
        chunk_q <= '0;
        beat_q <= '0;
      end else if (chunk_end) begin
        chunk_q <= chunk_q + CHUNK_BITS'(1);
        beat_q <= '0;
      end else if (fire) begin
        beat_q <= beat_q + WORD_INDEX_BITS'(1);
      end
    end
  end

  // role table; for N = 2 chunk p+2 is chunk p, and the last hop applies
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      store_q <= 1'b0;
      forward_q <= 1'b0;
      rescale_q <= 1'b0;
      last_hop_q <= 1'b0;
      cut_q <= 1'b0;
    end else begin
      start_q <= !all_gather_next && (role_next == CHUNK_BITS'(0));
      store_q <= !all_gather_next && (role_next == CHUNK_BITS'(1));
      forward_q <= !all_gather_next && (role_next > CHUNK_BITS'(1));
      rescale_q <= all_gather_next && (role_next == CHUNK_BITS'(1));
      if (ring_last_q == CHUNK_BITS'(1)) begin
        last_hop_q <= all_gather_next && (role_next == CHUNK_BITS'(0));
        cut_q <= all_gather_next && (role_next > CHUNK_BITS'(1));
      end else begin
        last_hop_q <= all_gather_next && (role_next == CHUNK_BITS'(2));
        cut_q <= all_gather_next && (role_next != CHUNK_BITS'(1)) && (role_next != CHUNK_BITS'(2));
      end
    end
  end

  // phase order RS0, RS1, AG0, RS2, AG1, ..., RS(G-1), AG(G-2), AG(G-1)
  logic [GROUP_BITS:0] group_plus_one;
  logic [GROUP_BITS:0] group_plus_two;
  logic [GROUP_BITS:0] group_count;

  assign group_plus_one = {1'b0, group_q} + (GROUP_BITS+1)'(1);
  assign group_plus_two = {1'b0, group_q} + (GROUP_BITS+1)'(2);
  assign group_count = {1'b0, cfg_group_count};

  always_ff @(posedge core_clk) begin
    if (!all_gather_q) begin
      next_final_q <= 1'b0;
      if ((group_q == '0) && (cfg_group_count != GROUP_BITS'(1))) begin
        next_all_gather_q <= 1'b0;
        next_group_q <= GROUP_BITS'(1);
      end else begin
        next_all_gather_q <= 1'b1;
        if (group_q == '0) begin
          next_group_q <= '0;
        end else begin
          next_group_q <= group_q - GROUP_BITS'(1);
        end
      end
    end else begin
      if (group_plus_two < group_count) begin
        next_final_q <= 1'b0;
        next_all_gather_q <= 1'b0;
        next_group_q <= group_plus_two[GROUP_BITS-1:0];
      end else if (group_plus_one < group_count) begin
        next_final_q <= 1'b0;
        next_all_gather_q <= 1'b1;
        next_group_q <= group_plus_one[GROUP_BITS-1:0];
      end else begin
        next_final_q <= 1'b1;
        next_all_gather_q <= 1'b1;
        next_group_q <= group_q;
      end
    end
  end

  // an all-gather waits for the scale of its half
  always_ff @(posedge core_clk) begin
    if (!rst_n || run_start || phase_end) begin
      scale_ready_q <= 1'b0;
    end else if (all_gather_q && scale_valid[group_q[0]]) begin
      scale_ready_q <= 1'b1;
    end
  end

  // rescale rate, one beat per RESCALE_BEAT_CYCLES cycles
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      spacing_q <= '0;
    end else if (fire && rescale_q) begin
      spacing_q <= 2'(RESCALE_BEAT_CYCLES - 1);
    end else if (spacing_q != '0) begin
      spacing_q <= spacing_q - 2'(1);
    end
  end

  // phase and scale travel with the commands, so a turn needs no drain
  logic issue_phase_q;
  logic lane_phase_q;
  logic [31:0] lane_scale_q;

  always_ff @(posedge core_clk) begin
    issue_phase_q <= issue_phase;
    lane_phase_q <= issue_phase_q;
    if (issue_phase_q) begin
      lane_scale_q <= scale[31:0];
    end else begin
      lane_scale_q <= scale[63:32];
    end
  end

  assign lane_phase = lane_phase_q;
  assign lane_scale = lane_scale_q;

  // lane beats bound for link transmit; a cut-through beat waits until none is left
  logic [PENDING_BITS-1:0] lane_tx_pending_q;
  logic [PENDING_BITS-1:0] lane_tx_pending_next;
  logic lane_tx_start;
  logic lane_tx_leave;

  assign lane_tx_start = fire && lane_to_tx;
  assign lane_tx_leave = lane_out_valid && lane_out_to_tx;

  always_comb begin
    lane_tx_pending_next = lane_tx_pending_q;
    if (lane_tx_start && !lane_tx_leave) begin
      lane_tx_pending_next = lane_tx_pending_q + PENDING_BITS'(1);
    end else if (lane_tx_leave && !lane_tx_start) begin
      lane_tx_pending_next = lane_tx_pending_q - PENDING_BITS'(1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_tx_pending_q <= '0;
      lane_tx_idle_q <= 1'b1;
    end else begin
      lane_tx_pending_q <= lane_tx_pending_next;
      lane_tx_idle_q <= lane_tx_pending_next == '0;
    end
  end

  // command stages to the lane pins
  logic [2:0] op;
  logic issue_valid_q;
  logic [2:0] issue_op_q;
  logic issue_to_tx_q;
  logic issue_to_out_q;
  logic [WORD_INDEX_BITS-1:0] issue_word_q;
  logic issue_last_q;
  logic issue_cut_q;
  logic lane_valid_q;
  logic [2:0] lane_op_q;
  logic lane_to_tx_q;
  logic lane_to_out_q;
  logic [WORD_INDEX_BITS-1:0] lane_word_q;
  logic lane_last_q;
  logic lane_cut_q;

  always_comb begin
    op = OP_PASS;
    if (start_q) begin
      op = OP_START;
    end else if (forward_q) begin
      op = OP_FORWARD;
    end else if (store_q) begin
      op = OP_STORE;
    end else if (rescale_q) begin
      op = OP_RESCALE;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
      lane_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= fire;
      lane_valid_q <= issue_valid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    issue_op_q <= op;
    issue_to_tx_q <= lane_to_tx;
    issue_to_out_q <= need_space;
    issue_word_q <= beat_q;
    issue_last_q <= store_q && beat_last;
    issue_cut_q <= cut_q;
    lane_op_q <= issue_op_q;
    lane_to_tx_q <= issue_to_tx_q;
    lane_to_out_q <= issue_to_out_q;
    lane_word_q <= issue_word_q;
    lane_last_q <= issue_last_q;
    lane_cut_q <= issue_cut_q;
  end

  assign cmd_valid = lane_valid_q;
  assign cmd_op = lane_op_q;
  assign cmd_to_tx = lane_to_tx_q;
  assign cmd_to_out = lane_to_out_q;
  assign cmd_word = lane_word_q;
  assign cmd_last = lane_last_q;

  // the cut-through copy of a pass beat goes to link transmit in the cycle
  // that the lanes get the command
  assign transmit_cut_through = lane_valid_q && lane_cut_q;

  // scalar side
  logic [1:0] scale_release_q;
  logic [GROUP_BITS-1:0] sos_group_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      scale_release_q <= '0;
    end else begin
      scale_release_q[0] <= chunk_end && rescale_q && !group_q[0];
      scale_release_q[1] <= chunk_end && rescale_q && group_q[0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (chunk_end && store_q) begin
      sos_group_q <= group_q;
    end
  end

  assign scale_release = scale_release_q;
  assign sos_group = sos_group_q;

  // a group is done when its last clipped beat has left, which is after
  // every one of its link transmit beats
  logic [WORD_INDEX_BITS-1:0] out_beat_q;
  logic [CHUNK_BITS-1:0] out_chunk_q;
  logic group_done_q;
  logic out_beat_last;
  logic out_chunk_last;

  assign out_beat_last = out_beat_q == WORD_INDEX_BITS'(CHUNK_BEATS - 1);
  assign out_chunk_last = out_chunk_q == ring_last_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n || run_start) begin
      out_beat_q <= '0;
      out_chunk_q <= '0;
      group_done_q <= 1'b0;
    end else begin
      group_done_q <= gout_taken && out_beat_last && out_chunk_last;
      if (gout_taken) begin
        out_beat_q <= out_beat_q + WORD_INDEX_BITS'(1);
        if (out_beat_last) begin
          if (out_chunk_last) begin
            out_chunk_q <= '0;
          end else begin
            out_chunk_q <= out_chunk_q + CHUNK_BITS'(1);
          end
        end
      end
    end
  end

  assign group_done = group_done_q;

endmodule
