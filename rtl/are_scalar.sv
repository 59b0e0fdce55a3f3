module are_scalar
  import are_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   run_start,
  input  logic [31:0]            cfg_max_norm,
  input  logic [31:0]            cfg_eps,
  input  logic                   lane_sos_valid,
  input  logic [LANES*32-1:0]    lane_sos_sum,
  input  logic [GROUP_BITS-1:0]  sos_group,
  output logic                   sc_out_valid,
  input  logic                   sc_out_ready,
  output logic [63:0]            sc_out_data,
  input  logic                   sc_in_valid,
  output logic                   sc_in_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]            sc_in_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0]            scale,
  output logic [1:0]             scale_valid,
  input  logic [1:0]             scale_release,
  output logic                   nonfinite
);

  localparam logic [1:0] ADD_LOW_PAIR = 2'd0;
  localparam logic [1:0] ADD_HIGH_PAIR = 2'd1;
  localparam logic [1:0] ADD_PARTIALS = 2'd2;
  localparam logic [1:0] ADD_EPS = 2'd3;

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_SQRT,
    ENGINE_EPS_ISSUE,
    ENGINE_EPS_WAIT,
    ENGINE_DIVIDE
  } engine_state_t;

  engine_state_t engine_state_q;

  // shared adder with its operand registers and operation tags
  logic [31:0] adder_a_q;
  logic [31:0] adder_b_q;
  logic [31:0] adder_sum;
  logic [FP32_ADD_LATENCY:0] tag_valid_q;
  logic [1:0] tag_kind_q [FP32_ADD_LATENCY+1];

  logic issue_valid;
  logic [1:0] issue_kind;
  logic [31:0] issue_a;
  logic [31:0] issue_b;
  logic eps_grant;
  logic result_valid;
  logic [1:0] result_kind;

  logic [63:0] high_pair_q;
  logic high_pair_pending_q;
  logic [GROUP_BITS-1:0] local_group_q;
  logic [31:0] low_pair_sum_q;

  logic [31:0] root;
  logic sqrt_done;
  logic sqrt_start;
  logic [31:0] quotient;
  logic divide_done;
  logic divide_start;

  assign result_valid = tag_valid_q[FP32_ADD_LATENCY];
  assign result_kind = tag_kind_q[FP32_ADD_LATENCY];

  // the lane pulse and the partial sum cannot wait, so the eps addition takes the adder only when it is free.
  always_comb begin
    issue_valid = 1'b1;
    issue_kind = ADD_LOW_PAIR;
    issue_a = lane_sos_sum[31:0];
    issue_b = lane_sos_sum[63:32];
    eps_grant = 1'b0;
    if (lane_sos_valid) begin
      issue_valid = 1'b1;
    end else if (high_pair_pending_q) begin
      issue_kind = ADD_HIGH_PAIR;
      issue_a = high_pair_q[31:0];
      issue_b = high_pair_q[63:32];
    end else if (result_valid && (result_kind == ADD_HIGH_PAIR)) begin
      issue_kind = ADD_PARTIALS;
      issue_a = low_pair_sum_q;
      issue_b = adder_sum;
    end else if (engine_state_q == ENGINE_EPS_ISSUE) begin
      issue_kind = ADD_EPS;
      issue_a = root;
      issue_b = cfg_eps;
      eps_grant = 1'b1;
    end else begin
      issue_valid = 1'b0;
    end
  end

  // loaded in every cycle, because only a valid tag makes a sum count
  always_ff @(posedge core_clk) begin
    adder_a_q <= issue_a;
    adder_b_q <= issue_b;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || run_start) begin
      tag_valid_q <= '0;
    end else begin
      tag_valid_q <= {tag_valid_q[FP32_ADD_LATENCY-1:0], issue_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    tag_kind_q[0] <= issue_kind;
    for (int stage = 1; stage <= FP32_ADD_LATENCY; stage++) begin
      tag_kind_q[stage] <= tag_kind_q[stage-1];
    end
  end

  are_fp32_add u_adder (
    .clk (core_clk),
    .a   (adder_a_q),
    .b   (adder_b_q),
    .sum (adder_sum)
  );

  // sum of the four lane partials, ((p0 + p1) + (p2 + p3))
  always_ff @(posedge core_clk) begin
    if (!rst_n || run_start) begin
      high_pair_pending_q <= 1'b0;
    end else begin
      high_pair_pending_q <= lane_sos_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (lane_sos_valid) begin
      high_pair_q <= lane_sos_sum[127:64];
      local_group_q <= sos_group;
    end
    if (result_valid && (result_kind == ADD_LOW_PAIR)) begin
      low_pair_sum_q <= adder_sum;
    end
  end

  // local sums wait in the output register and one slot behind it
  logic local_sum_valid;
  logic [47:0] local_sum_entry;
  logic sc_out_valid_q;
  logic [47:0] sc_out_entry_q;
  logic slot_valid_q;
  logic [47:0] slot_entry_q;
  logic sc_out_taken;
  logic sc_out_free;

  assign local_sum_valid = result_valid && (result_kind == ADD_PARTIALS);
  assign local_sum_entry = {local_group_q, adder_sum};
  assign sc_out_taken = sc_out_valid && sc_out_ready;
  assign sc_out_free = !sc_out_valid_q || sc_out_taken;

  always_ff @(posedge core_clk) begin
    if (!rst_n || run_start) begin
      sc_out_valid_q <= 1'b0;
      slot_valid_q <= 1'b0;
    end else if (sc_out_free) begin
      sc_out_valid_q <= slot_valid_q || local_sum_valid;
      slot_valid_q <= slot_valid_q && local_sum_valid;
    end else begin
      slot_valid_q <= slot_valid_q || local_sum_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (sc_out_free && slot_valid_q) begin
      sc_out_entry_q <= slot_entry_q;
    end else if (sc_out_free) begin
      sc_out_entry_q <= local_sum_entry;
    end
    if (local_sum_valid && (slot_valid_q || !sc_out_free)) begin
      slot_entry_q <= local_sum_entry;
    end
  end

  assign sc_out_valid = sc_out_valid_q && rst_n;
  assign sc_out_data = {16'd0, sc_out_entry_q};

  // groups whose local sum has been sent, one per half
  logic [1:0] outstanding_q;
  logic [GROUP_BITS-1:0] outstanding_group_q [2];
  logic sent_half;

  assign sent_half = sc_out_entry_q[32];

  // returned sums. sc_in_valid is seen one cycle late, so ready is high only in every other cycle while idle.
  logic sc_in_valid_q;
  logic [47:0] sc_in_data_q;
  logic sc_in_ready_q;
  logic ready_sampled_q;
  logic returned;
  logic [GROUP_BITS-1:0] returned_group;
  logic [31:0] returned_sum;
  logic returned_half;
  logic returned_match;
  logic returned_nonfinite;
  logic accept_sum;

  always_ff @(posedge core_clk) begin
    sc_in_data_q <= sc_in_data[47:0];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sc_in_valid_q <= 1'b0;
      sc_in_ready_q <= 1'b0;
      ready_sampled_q <= 1'b0;
    end else begin
      sc_in_valid_q <= sc_in_valid;
      sc_in_ready_q <= !sc_in_ready_q && !returned && (engine_state_q == ENGINE_IDLE);
      ready_sampled_q <= sc_in_ready_q;
    end
  end

  assign sc_in_ready = sc_in_ready_q && rst_n;

  assign returned = sc_in_valid_q && ready_sampled_q;
  assign returned_group = sc_in_data_q[47:32];
  assign returned_sum = sc_in_data_q[31:0];
  assign returned_half = returned_group[0];
  assign returned_match = outstanding_q[returned_half] && (outstanding_group_q[returned_half] == returned_group);
  assign returned_nonfinite = (returned_sum[30:23] == 8'hff) || (returned_sum[31] && (returned_sum[30:23] != 8'd0));
  assign accept_sum = returned && returned_match;

  always_ff @(posedge core_clk) begin
    if (!rst_n || run_start) begin
      outstanding_q <= 2'b00;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (sc_out_taken && (sent_half == half[0])) begin
          outstanding_q[half] <= 1'b1;
        end else if (accept_sum && (returned_half == half[0])) begin
          outstanding_q[half] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (sc_out_taken) begin
      outstanding_group_q[sent_half] <= sc_out_entry_q[47:32];
    end
  end

  // scale engine: sqrt, add eps, divide, minNum
  logic engine_half_q;
  logic write_scale;
  logic [31:0] write_value;
  logic quotient_below_one;

  assign sqrt_start = accept_sum && !returned_nonfinite;
  assign divide_start = (engine_state_q == ENGINE_EPS_WAIT) && result_valid && (result_kind == ADD_EPS);

  always_ff @(posedge core_clk) begin
    if (!rst_n || run_start) begin
      engine_state_q <= ENGINE_IDLE;
    end else begin
      case (engine_state_q)
        ENGINE_IDLE: begin
          if (sqrt_start) begin
            engine_state_q <= ENGINE_SQRT;
          end
        end
        ENGINE_SQRT: begin
          if (sqrt_done) begin
            engine_state_q <= ENGINE_EPS_ISSUE;
          end
        end
        ENGINE_EPS_ISSUE: begin
          if (eps_grant) begin
            engine_state_q <= ENGINE_EPS_WAIT;
          end
        end
        ENGINE_EPS_WAIT: begin
          if (divide_start) begin
            engine_state_q <= ENGINE_DIVIDE;
          end
        end
        ENGINE_DIVIDE: begin
          if (divide_done) begin
            engine_state_q <= ENGINE_IDLE;
          end
        end
        default: begin
          engine_state_q <= ENGINE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept_sum) begin
      engine_half_q <= returned_half;
    end
  end

  are_fp32_sqrt u_sqrt (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .start   (sqrt_start),
    .operand (returned_sum),
    .done    (sqrt_done),
    .result  (root)
  );

  are_fp32_div u_divide (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .start    (divide_start),
    .dividend (cfg_max_norm),
    .divisor  (adder_sum),
    .done     (divide_done),
    .quotient (quotient)
  );

  // minNum with 1.0. the canonical NaN is positive and orders above 1.0, so it needs no test of its own.
  assign quotient_below_one = quotient[31] || (quotient[30:0] < FP32_ONE[30:0]);

  always_comb begin
    write_scale = 1'b0;
    write_value = FP32_ONE;
    if (accept_sum && returned_nonfinite) begin
      write_scale = 1'b1;
    end else if ((engine_state_q == ENGINE_DIVIDE) && divide_done) begin
      write_scale = 1'b1;
      if (quotient_below_one) begin
        write_value = quotient;
      end
    end
  end

  // two scale registers, one per memory half
  logic [31:0] scale_q [2];
  logic [1:0] scale_valid_q;
  logic nonfinite_q;
  logic write_half;

  assign write_half = (engine_state_q == ENGINE_IDLE) ? returned_half : engine_half_q;

  always_ff @(posedge core_clk) begin
    if (write_scale) begin
      scale_q[write_half] <= write_value;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || run_start) begin
      scale_valid_q <= 2'b00;
      nonfinite_q <= 1'b0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (write_scale && (write_half == half[0])) begin
          scale_valid_q[half] <= 1'b1;
        end else if (scale_release[half]) begin
          scale_valid_q[half] <= 1'b0;
        end
      end
      if (accept_sum && returned_nonfinite) begin
        nonfinite_q <= 1'b1;
      end
    end
  end

  assign scale = {scale_q[1], scale_q[0]};
  assign scale_valid = scale_valid_q;
  assign nonfinite = nonfinite_q;

endmodule
