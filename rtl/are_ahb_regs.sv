module are_ahb_regs
  import are_pkg::*;
(
  input  logic                  fab_clk,
  input  logic                  rst_n,
  input  logic                  ahb_hsel,
  input  logic [7:0]            ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]            ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic [31:0]           ahb_hrdata,
  output logic [13:0]           fab_ring,
  output logic [GROUP_BITS-1:0] fab_groups,
  output logic [31:0]           fab_max_norm,
  output logic [31:0]           fab_eps,
  output logic                  start_req,
  input  logic                  start_ack,
  input  logic                  status_req,
  input  logic [GROUP_BITS:0]   status_word,
  input  logic                  core_busy,
  input  logic                  core_in_reset,
  output logic                  status_ack
);

  localparam int WRITE_CONTROL = 0;
  localparam int WRITE_RING = 1;
  localparam int WRITE_GROUPS = 2;
  localparam int WRITE_MAX_NORM = 3;
  localparam int WRITE_EPS = 4;

  typedef enum logic [2:0] {
    BUS_RESUME,
    BUS_IDLE,
    BUS_WRITE,
    BUS_ERROR_FIRST,
    BUS_ERROR_SECOND
  } bus_state_t;

  // handshake inputs from the core clock
  logic start_ack_sync;
  logic status_req_sync;
  logic core_busy_sync;
  logic core_in_reset_sync;

  // these keep sampling through a fabric reset, so the core's state is known in the first cycle after it.
  are_sync u_start_ack_sync (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (start_ack),
    .q     (start_ack_sync)
  );

  are_sync u_status_req_sync (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (status_req),
    .q     (status_req_sync)
  );

  are_sync u_core_busy_sync (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (core_busy),
    .q     (core_busy_sync)
  );

  are_sync u_core_in_reset_sync (
    .clk   (fab_clk),
    .rst_n (1'b1),
    .d     (core_in_reset),
    .q     (core_in_reset_sync)
  );

  // address phase decode
  logic address_phase;
  logic [5:0] word_address;
  logic select_control;
  logic select_status;
  logic select_ring;
  logic select_groups;
  logic select_max_norm;
  logic select_eps;
  logic mapped;
  logic access_error;

  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign word_address = ahb_haddr[7:2];
  assign select_control = word_address == REG_CONTROL[7:2];
  assign select_status = word_address == REG_STATUS[7:2];
  assign select_ring = word_address == REG_RING[7:2];
  assign select_groups = word_address == REG_GROUPS[7:2];
  assign select_max_norm = word_address == REG_MAX_NORM[7:2];
  assign select_eps = word_address == REG_EPS[7:2];
  assign mapped = select_control || select_status || select_ring || select_groups || select_max_norm || select_eps;
  assign access_error = !mapped || (ahb_haddr[1:0] != 2'b00) || (ahb_hsize != 3'b010);

  // an address phase that completes while this slave is in reset leaves this flop set, because it has no reset.
  logic pending_q;

  always_ff @(posedge fab_clk) begin
    if (ahb_hready) begin
      pending_q <= ahb_hsel && ahb_htrans[1];
    end
  end

  // refusal inside a reset. the record can power up set with no transfer behind it, and where this slave alone
  // drives HREADY nothing refreshes it, so an IDLE or BUSY to this slave during a reset ends a recorded data
  // phase with the two-cycle ERROR. neither flop has a reset, and both settle within two cycles of a reset.
  logic refuse_first_q;
  logic refuse_second_q;
  logic refuse_start;
  logic hresp_q;

  // an ERROR response already begun is not refused again
  assign refuse_start = !rst_n && pending_q && !ahb_hready && ahb_hsel && !ahb_htrans[1] && !refuse_first_q && !refuse_second_q
    && !hresp_q;

  always_ff @(posedge fab_clk) begin
    refuse_first_q <= refuse_start;
    refuse_second_q <= refuse_first_q;
  end

  // registers
  logic [RING_SIZE_BITS-1:0] ring_size_q;
  logic [RING_POSITION_BITS-1:0] ring_position_q;
  logic [GROUP_BITS-1:0] groups_q;
  logic [31:0] max_norm_q;
  logic [31:0] eps_q;
  logic start_req_q;
  logic await_new_word_q;
  logic status_ack_q;
  logic [GROUP_BITS-1:0] status_groups_q;
  logic status_nonfinite_q;
  logic busy;

  assign busy = start_req_q || start_ack_sync || core_busy_sync;

  // write data phase: checked in its first cycle, committed in its last
  // kept in the binary code written here, since the reset's next state depends on the state: a one-hot
  // recoding left codes that power up illegal without a way out through the reset
  (* fsm_encoding = "none" *) bus_state_t state_q;
  bus_state_t state_next;
  logic hreadyout_q;
  logic [31:0] hrdata_q;
  logic [31:0] hwdata_q;
  logic [4:0] write_select_q;
  logic write_address_error_q;
  logic commit_q;
  logic [4:0] commit_select_q;

  logic address_open;
  logic write_accept;
  logic read_accept;
  logic [RING_SIZE_BITS-1:0] ring_size_value;
  logic [RING_POSITION_BITS-1:0] ring_position_value;
  logic ring_invalid;
  logic groups_invalid;
  logic write_configuration;
  logic write_start;
  logic write_error;
  logic start_commit;

  assign address_open = (state_q == BUS_IDLE) || (state_q == BUS_ERROR_SECOND) || ((state_q == BUS_RESUME) && !refuse_first_q && (!pending_q || refuse_second_q));
  assign write_accept = address_open && address_phase && ahb_hwrite;
  assign read_accept = address_open && address_phase && !ahb_hwrite;

  assign ring_size_value = ahb_hwdata[RING_SIZE_BITS-1:0];
  assign ring_position_value = ahb_hwdata[8+RING_POSITION_BITS-1:8];
  assign ring_invalid = (ring_size_value < RING_SIZE_BITS'(2)) || (ring_size_value > RING_SIZE_BITS'(MAX_RING_SIZE)) || ({1'b0, ring_position_value} >= ring_size_value);
  assign groups_invalid = ahb_hwdata[GROUP_BITS-1:0] == '0;
  assign write_configuration = write_select_q[WRITE_RING] || write_select_q[WRITE_GROUPS] || write_select_q[WRITE_MAX_NORM] || write_select_q[WRITE_EPS];
  assign write_start = write_select_q[WRITE_CONTROL] && ahb_hwdata[0];
  assign write_error = write_address_error_q
    || (write_configuration && busy)
    || (write_start && (busy || core_in_reset_sync))
    || (write_select_q[WRITE_RING] && ring_invalid)
    || (write_select_q[WRITE_GROUPS] && groups_invalid);
  assign start_commit = commit_q && commit_select_q[WRITE_CONTROL] && hwdata_q[0];

  always_comb begin
    state_next = BUS_IDLE;
    case (state_q)
      BUS_WRITE: begin
        if (write_error) begin
          state_next = BUS_ERROR_FIRST;
        end
      end
      BUS_ERROR_FIRST: begin
        state_next = BUS_ERROR_SECOND;
      end
      default: begin
        // a refusal that runs on past the release edge ends the recorded data phase itself
        if ((state_q == BUS_RESUME) && refuse_first_q) begin
          state_next = BUS_RESUME;
        end else if ((state_q == BUS_RESUME) && pending_q && !refuse_second_q) begin
          state_next = BUS_ERROR_FIRST;
        end else if (write_accept) begin
          state_next = BUS_WRITE;
        end else if (read_accept && access_error) begin
          state_next = BUS_ERROR_FIRST;
        end
      end
    endcase
  end

  // a reset that strikes the first cycle of an ERROR response ends the response with its second cycle
  always_ff @(posedge fab_clk) begin
    if (!rst_n) begin
      state_q <= (state_q == BUS_ERROR_FIRST) ? BUS_ERROR_SECOND : BUS_RESUME;
      hreadyout_q <= state_q == BUS_ERROR_FIRST;
      hresp_q <= state_q == BUS_ERROR_FIRST;
      commit_q <= 1'b0;
    end else begin
      state_q <= state_next;
      hreadyout_q <= (state_next == BUS_IDLE) || (state_next == BUS_ERROR_SECOND);
      hresp_q <= (state_next == BUS_ERROR_FIRST) || (state_next == BUS_ERROR_SECOND);
      commit_q <= (state_q == BUS_WRITE) && !write_error;
    end
  end

  always_ff @(posedge fab_clk) begin
    hwdata_q <= ahb_hwdata;
    if (write_accept) begin
      write_select_q <= {select_eps, select_max_norm, select_groups, select_ring, select_control};
      write_address_error_q <= access_error || select_status;
    end
    if (state_q == BUS_WRITE) begin
      commit_select_q <= write_select_q;
    end
  end

  // read data, taken from the address phase
  logic [31:0] status_value;
  logic [31:0] read_value;

  // a status read behind a start write already shows the started run. in the first cycle after a reset the
  // status word is taken at the same edge as the read, so busy covers it.
  always_comb begin
    status_value = {status_groups_q, 14'd0, status_nonfinite_q, busy || ((state_q == BUS_RESUME) && status_req_sync)};
    if (start_commit) begin
      status_value = 32'h00000001;
    end
    read_value = 32'd0;
    if (select_status) begin
      read_value = status_value;
    end else if (select_ring) begin
      read_value = {18'd0, ring_position_q, 1'b0, ring_size_q};
    end else if (select_groups) begin
      read_value = {16'd0, groups_q};
    end else if (select_max_norm) begin
      read_value = max_norm_q;
    end else if (select_eps) begin
      read_value = eps_q;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (read_accept) begin
      hrdata_q <= access_error ? 32'd0 : read_value;
    end
  end

  // in reset, high unless a recorded transfer waits; the second cycle of an ERROR response keeps its own
  assign ahb_hreadyout = refuse_second_q || ((rst_n || (state_q == BUS_ERROR_SECOND)) ? hreadyout_q : !pending_q);
  assign ahb_hresp = hresp_q || refuse_first_q || refuse_second_q;
  assign ahb_hrdata = hrdata_q;

  // configuration registers
  always_ff @(posedge fab_clk) begin
    if (!rst_n) begin
      ring_size_q <= RING_SIZE_BITS'(2);
      ring_position_q <= '0;
      groups_q <= GROUP_BITS'(1);
      max_norm_q <= FP32_ONE;
      eps_q <= 32'h358637bd;
    end else if (commit_q) begin
      if (commit_select_q[WRITE_RING]) begin
        ring_size_q <= hwdata_q[RING_SIZE_BITS-1:0];
        ring_position_q <= hwdata_q[8+RING_POSITION_BITS-1:8];
      end
      if (commit_select_q[WRITE_GROUPS]) begin
        groups_q <= hwdata_q[GROUP_BITS-1:0];
      end
      if (commit_select_q[WRITE_MAX_NORM]) begin
        max_norm_q <= hwdata_q;
      end
      if (commit_select_q[WRITE_EPS]) begin
        eps_q <= hwdata_q;
      end
    end
  end

  // start request, cleared by the acknowledge or by a core reset. a word that the core holds across a fabric
  // reset is acknowledged but not taken, since it can belong to the run before a start that the reset cut short.
  always_ff @(posedge fab_clk) begin
    if (!rst_n) begin
      start_req_q <= 1'b0;
      await_new_word_q <= 1'b1;
    end else if (core_in_reset_sync) begin
      start_req_q <= 1'b0;
      await_new_word_q <= 1'b0;
    end else if (start_commit) begin
      start_req_q <= 1'b1;
      await_new_word_q <= 1'b1;
    end else begin
      start_req_q <= start_req_q && !start_ack_sync;
      await_new_word_q <= await_new_word_q && status_req_sync;
    end
  end

  // status word, taken while the core's request is high. after a start only a word raised for the new run is taken.
  logic status_capture;

  assign status_capture = status_req_sync && !await_new_word_q;

  always_ff @(posedge fab_clk) begin
    if (!rst_n) begin
      status_ack_q <= 1'b0;
      status_groups_q <= '0;
      status_nonfinite_q <= 1'b0;
    end else begin
      status_ack_q <= status_req_sync;
      if (start_commit) begin
        status_groups_q <= '0;
        status_nonfinite_q <= 1'b0;
      end else if (status_capture) begin
        status_groups_q <= status_word[GROUP_BITS-1:0];
        status_nonfinite_q <= status_word[GROUP_BITS];
      end
    end
  end

  // the core samples this copy, made at the start and kept through a fabric reset, because a fabric reset
  // must not change the configuration under a request that the core may already have seen.
  logic [13:0] start_ring_q;
  logic [GROUP_BITS-1:0] start_groups_q;
  logic [31:0] start_max_norm_q;
  logic [31:0] start_eps_q;

  always_ff @(posedge fab_clk) begin
    if (start_commit) begin
      start_ring_q <= {ring_position_q, 1'b0, ring_size_q};
      start_groups_q <= groups_q;
      start_max_norm_q <= max_norm_q;
      start_eps_q <= eps_q;
    end
  end

  assign fab_ring = start_ring_q;
  assign fab_groups = start_groups_q;
  assign fab_max_norm = start_max_norm_q;
  assign fab_eps = start_eps_q;
  assign start_req = start_req_q;
  assign status_ack = status_ack_q;

endmodule
