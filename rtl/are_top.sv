module are_top
  import are_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   fab_clk,
  input  logic                   core_rst_n,
  input  logic                   fab_rst_n,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                   lrx_valid,
  input  logic [BEAT_BITS-1:0]   lrx_data,
  output logic                   lrx_credit,
  output logic                   ltx_valid,
  output logic [BEAT_BITS-1:0]   ltx_data,
  input  logic                   ltx_credit,

  input  logic                   gin_valid,
  output logic                   gin_ready,
  input  logic [BEAT_BITS-1:0]   gin_data,
  output logic                   gout_valid,
  input  logic                   gout_ready,
  output logic [BEAT_BITS-1:0]   gout_data,

  output logic                   sc_out_valid,
  input  logic                   sc_out_ready,
  output logic [63:0]            sc_out_data,
  input  logic                   sc_in_valid,
  output logic                   sc_in_ready,
  input  logic [63:0]            sc_in_data,

  input  logic                   ahb_hsel,
  input  logic [7:0]             ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata
);

  localparam int LANE_SCAN_BITS = LANES * LANE_SCAN_CHAINS;

  // resets
  logic core_reset_n;
  logic fab_reset_n;
  logic lane_reset_n_q;

  are_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_in_n (core_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_reset_n)
  );

  are_reset_sync u_fab_reset_sync (
    .clk      (fab_clk),
    .rst_in_n (fab_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(fab_reset_n)
  );

  // one register stage carries the core reset along the row of lanes
  always_ff @(posedge core_clk) begin
    lane_reset_n_q <= core_reset_n;
  end

  // fabric registers and run control
  logic [13:0] fab_ring;
  logic [GROUP_BITS-1:0] fab_groups;
  logic [31:0] fab_max_norm;
  logic [31:0] fab_eps;
  logic start_req;
  logic start_ack;
  logic status_req;
  logic status_ack;
  logic [GROUP_BITS:0] status_word;
  logic core_busy;

  are_ahb_regs u_ahb_regs (
    .fab_clk      (fab_clk),
    .rst_n        (fab_reset_n),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .fab_ring     (fab_ring),
    .fab_groups   (fab_groups),
    .fab_max_norm (fab_max_norm),
    .fab_eps      (fab_eps),
    .start_req    (start_req),
    .start_ack    (start_ack),
    .status_req   (status_req),
    .status_word  (status_word),
    .core_busy    (core_busy),
    .core_in_reset(!core_reset_n),
    .status_ack   (status_ack)
  );

  logic run_start;
  logic [RING_SIZE_BITS-1:0] cfg_ring_size;
  logic [RING_POSITION_BITS-1:0] cfg_ring_position;
  logic [GROUP_BITS-1:0] cfg_group_count;
  logic [31:0] cfg_max_norm;
  logic [31:0] cfg_eps;
  logic group_done;
  logic nonfinite;
  logic run_active;

  are_run_control u_run_control (
    .core_clk         (core_clk),
    .rst_n            (core_reset_n),
    .start_req        (start_req),
    .start_ack        (start_ack),
    .fab_ring         (fab_ring),
    .fab_groups       (fab_groups),
    .fab_max_norm     (fab_max_norm),
    .fab_eps          (fab_eps),
    .run_start        (run_start),
    .cfg_ring_size    (cfg_ring_size),
    .cfg_ring_position(cfg_ring_position),
    .cfg_group_count  (cfg_group_count),
    .cfg_max_norm     (cfg_max_norm),
    .cfg_eps          (cfg_eps),
    .group_done       (group_done),
    .nonfinite        (nonfinite),
    .run_active       (run_active),
    .status_req       (status_req),
    .status_ack       (status_ack),
    .status_word      (status_word),
    .core_busy        (core_busy)
  );

  // lane results; the lanes run in lockstep, so the flags of lane 0 stand for all four
  logic [LANES-1:0] lane_out_valid;
  logic [LANES-1:0] lane_out_to_tx;
  logic [LANES-1:0] lane_out_to_out;
  logic [BEAT_BITS-1:0] lane_out_data;
  logic [LANES-1:0] lane_sos_valid;
  logic [LANES*32-1:0] lane_sos_sum;

  // scalar unit
  logic [GROUP_BITS-1:0] sos_group;
  logic [63:0] scale;
  logic [1:0] scale_valid;
  logic [1:0] scale_release;

  are_scalar u_scalar (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .run_start     (run_start),
    .cfg_max_norm  (cfg_max_norm),
    .cfg_eps       (cfg_eps),
    .lane_sos_valid(lane_sos_valid[0]),
    .lane_sos_sum  (lane_sos_sum),
    .sos_group     (sos_group),
    .sc_out_valid  (sc_out_valid),
    .sc_out_ready  (sc_out_ready),
    .sc_out_data   (sc_out_data),
    .sc_in_valid   (sc_in_valid),
    .sc_in_ready   (sc_in_ready),
    .sc_in_data    (sc_in_data),
    .scale         (scale),
    .scale_valid   (scale_valid),
    .scale_release (scale_release),
    .nonfinite     (nonfinite)
  );

  // link receive, east end
  logic peer_available;
  logic peer_take;
  logic [BEAT_BITS-1:0] peer_beat;

  are_link_rx u_link_rx (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .lrx_valid     (lrx_valid),
    .lrx_data      (lrx_data),
    .lrx_credit    (lrx_credit),
    .peer_available(peer_available),
    .peer_take     (peer_take),
    .peer_beat     (peer_beat)
  );

  // local gradient staging, west end
  logic local_available;
  logic local_take;
  logic [BEAT_BITS-1:0] local_beat;

  are_staging u_staging (
    .core_clk       (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .run_start      (run_start),
    .cfg_ring_size  (cfg_ring_size),
    .cfg_group_count(cfg_group_count),
    .gin_valid      (gin_valid),
    .gin_ready      (gin_ready),
    .gin_data       (gin_data),
    .local_available(local_available),
    .local_take     (local_take),
    .local_beat     (local_beat)
  );

  // issue
  logic credit_available;
  logic tx_reserve;
  logic space_available;
  logic out_reserve;
  logic cmd_valid;
  logic [2:0] cmd_op;
  logic cmd_to_tx;
  logic cmd_to_out;
  logic [WORD_INDEX_BITS-1:0] cmd_word;
  logic cmd_last;
  logic lane_phase;
  logic [31:0] lane_scale;
  logic transmit_cut_through;
  logic gout_taken;

  are_issue u_issue (
    .core_clk            (core_clk),
    .rst_n               (core_reset_n),
    .run_start           (run_start),
    .cfg_ring_size       (cfg_ring_size),
    .cfg_ring_position   (cfg_ring_position),
    .cfg_group_count     (cfg_group_count),
    .peer_available      (peer_available),
    .peer_take           (peer_take),
    .local_available     (local_available),
    .local_take          (local_take),
    .credit_available    (credit_available),
    .tx_reserve          (tx_reserve),
    .space_available     (space_available),
    .out_reserve         (out_reserve),
    .cmd_valid           (cmd_valid),
    .cmd_op              (cmd_op),
    .cmd_to_tx           (cmd_to_tx),
    .cmd_to_out          (cmd_to_out),
    .cmd_word            (cmd_word),
    .cmd_last            (cmd_last),
    .lane_phase          (lane_phase),
    .lane_scale          (lane_scale),
    .transmit_cut_through(transmit_cut_through),
    .lane_out_valid      (lane_out_valid[0]),
    .lane_out_to_tx      (lane_out_to_tx[0]),
    .gout_taken          (gout_taken),
    .scale               (scale),
    .scale_valid         (scale_valid),
    .scale_release       (scale_release),
    .sos_group           (sos_group),
    .group_done          (group_done)
  );

  // link transmit, fenced mid-strip
  are_transmit u_transmit (
    .core_clk         (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .ltx_valid        (ltx_valid),
    .ltx_data         (ltx_data),
    .ltx_credit       (ltx_credit),
    .tx_reserve       (tx_reserve),
    .credit_available (credit_available),
    .cut_through_valid(transmit_cut_through),
    .peer_beat        (peer_beat),
    .lane_out_valid   (lane_out_valid[0]),
    .lane_out_to_tx   (lane_out_to_tx[0]),
    .lane_out_data    (lane_out_data)
  );

  // clipped output, west end
  are_clipped_out u_clipped_out (
    .core_clk       (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .gout_valid     (gout_valid),
    .gout_ready     (gout_ready),
    .gout_data      (gout_data),
    .out_reserve    (out_reserve),
    .space_available(space_available),
    .lane_out_valid (lane_out_valid[0]),
    .lane_out_to_out(lane_out_to_out[0]),
    .lane_out_data  (lane_out_data),
    .gout_taken     (gout_taken)
  );

  // lanes, lane k on slice k and scan chains 8k to 8k+7
  logic [LANE_SCAN_BITS-1:0] lane_scan_out;

  are_lane u_lane0 (
    .core_clk  (core_clk),
    .rst_n     (lane_reset_n_q),
    .scan_en   (scan_en),
    .scan_in   (scan_in[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out  (lane_scan_out[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .cmd_valid (cmd_valid),
    .cmd_op    (cmd_op),
    .cmd_to_tx (cmd_to_tx),
    .cmd_to_out(cmd_to_out),
    .cmd_word  (cmd_word),
    .cmd_last  (cmd_last),
    .cmd_peer  (peer_beat[0*SLICE_BITS +: SLICE_BITS]),
    .cmd_local (local_beat[0*SLICE_BITS +: SLICE_BITS]),
    .phase     (lane_phase),
    .scale     (lane_scale),
    .out_valid (lane_out_valid[0]),
    .out_to_tx (lane_out_to_tx[0]),
    .out_to_out(lane_out_to_out[0]),
    .out_data  (lane_out_data[0*SLICE_BITS +: SLICE_BITS]),
    .sos_valid (lane_sos_valid[0]),
    .sos_sum   (lane_sos_sum[0*32 +: 32])
  );

  are_lane u_lane1 (
    .core_clk  (core_clk),
    .rst_n     (lane_reset_n_q),
    .scan_en   (scan_en),
    .scan_in   (scan_in[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out  (lane_scan_out[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .cmd_valid (cmd_valid),
    .cmd_op    (cmd_op),
    .cmd_to_tx (cmd_to_tx),
    .cmd_to_out(cmd_to_out),
    .cmd_word  (cmd_word),
    .cmd_last  (cmd_last),
    .cmd_peer  (peer_beat[1*SLICE_BITS +: SLICE_BITS]),
    .cmd_local (local_beat[1*SLICE_BITS +: SLICE_BITS]),
    .phase     (lane_phase),
    .scale     (lane_scale),
    .out_valid (lane_out_valid[1]),
    .out_to_tx (lane_out_to_tx[1]),
    .out_to_out(lane_out_to_out[1]),
    .out_data  (lane_out_data[1*SLICE_BITS +: SLICE_BITS]),
    .sos_valid (lane_sos_valid[1]),
    .sos_sum   (lane_sos_sum[1*32 +: 32])
  );

  are_lane u_lane2 (
    .core_clk  (core_clk),
    .rst_n     (lane_reset_n_q),
    .scan_en   (scan_en),
    .scan_in   (scan_in[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out  (lane_scan_out[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .cmd_valid (cmd_valid),
    .cmd_op    (cmd_op),
    .cmd_to_tx (cmd_to_tx),
    .cmd_to_out(cmd_to_out),
    .cmd_word  (cmd_word),
    .cmd_last  (cmd_last),
    .cmd_peer  (peer_beat[2*SLICE_BITS +: SLICE_BITS]),
    .cmd_local (local_beat[2*SLICE_BITS +: SLICE_BITS]),
    .phase     (lane_phase),
    .scale     (lane_scale),
    .out_valid (lane_out_valid[2]),
    .out_to_tx (lane_out_to_tx[2]),
    .out_to_out(lane_out_to_out[2]),
    .out_data  (lane_out_data[2*SLICE_BITS +: SLICE_BITS]),
    .sos_valid (lane_sos_valid[2]),
    .sos_sum   (lane_sos_sum[2*32 +: 32])
  );

  are_lane u_lane3 (
    .core_clk  (core_clk),
    .rst_n     (lane_reset_n_q),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out  (lane_scan_out[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .cmd_valid (cmd_valid),
    .cmd_op    (cmd_op),
    .cmd_to_tx (cmd_to_tx),
    .cmd_to_out(cmd_to_out),
    .cmd_word  (cmd_word),
    .cmd_last  (cmd_last),
    .cmd_peer  (peer_beat[3*SLICE_BITS +: SLICE_BITS]),
    .cmd_local (local_beat[3*SLICE_BITS +: SLICE_BITS]),
    .phase     (lane_phase),
    .scale     (lane_scale),
    .out_valid (lane_out_valid[3]),
    .out_to_tx (lane_out_to_tx[3]),
    .out_to_out(lane_out_to_out[3]),
    .out_data  (lane_out_data[3*SLICE_BITS +: SLICE_BITS]),
    .sos_valid (lane_sos_valid[3]),
    .sos_sum   (lane_sos_sum[3*32 +: 32])
  );

  // the top's own chains are stitched by the flow
  assign scan_out = {{(SCAN_CHAINS-LANE_SCAN_BITS){1'b0}}, lane_scan_out};

endmodule
