module are_clipped_out
  import are_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  output logic                 gout_valid,
  input  logic                 gout_ready,
  output logic [BEAT_BITS-1:0] gout_data,
  input  logic                 out_reserve,
  output logic                 space_available,
  input  logic                 lane_out_valid,
  input  logic                 lane_out_to_out,
  input  logic [BEAT_BITS-1:0] lane_out_data,
  output logic                 gout_taken
);

  // a slot stays reserved from the cycle after its issue until its beat
  // enters the output register, LANE_LATENCY + 2 cycles, and one slot more
  // lets the issue reserve in every cycle
  localparam int DEPTH = LANE_LATENCY + 3;
  localparam int COUNT_BITS = 5;

  logic lane_beat;
  logic output_valid_q;
  logic output_free;
  logic fifo_empty_q;
  logic bypass;
  logic push;
  logic pop;
  logic output_load;

  assign lane_beat = lane_out_valid && lane_out_to_out;
  assign output_free = !output_valid_q || gout_ready;
  assign bypass = lane_beat && fifo_empty_q && output_free;
  assign push = lane_beat && !bypass;
  assign pop = !fifo_empty_q && output_free;
  assign output_load = pop || bypass;

  // fifo occupancy and one-hot pointers
  logic [COUNT_BITS-1:0] fifo_count_q;
  logic [COUNT_BITS-1:0] fifo_count_next;
  logic [DEPTH-1:0] write_select_q;
  logic [DEPTH-1:0] read_select_q;

  always_comb begin
    fifo_count_next = fifo_count_q;
    if (push && !pop) begin
      fifo_count_next = fifo_count_q + COUNT_BITS'(1);
    end else if (pop && !push) begin
      fifo_count_next = fifo_count_q - COUNT_BITS'(1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fifo_count_q <= '0;
      fifo_empty_q <= 1'b1;
      write_select_q <= DEPTH'(1);
      read_select_q <= DEPTH'(1);
    end else begin
      fifo_count_q <= fifo_count_next;
      fifo_empty_q <= fifo_count_next == '0;
      if (push) begin
        write_select_q <= {write_select_q[DEPTH-2:0], write_select_q[DEPTH-1]};
      end
      if (pop) begin
        read_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
      end
    end
  end

  // fifo entries
  logic [BEAT_BITS-1:0] selected [DEPTH];
  logic [BEAT_BITS-1:0] head;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic entry_clk;
    logic [BEAT_BITS-1:0] entry_q;

    are_clock_gate u_entry_gate (
      .clk      (core_clk),
      .enable   (push && write_select_q[entry]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= lane_out_data;
    end

    assign selected[entry] = entry_q & {BEAT_BITS{read_select_q[entry]}};
  end

  always_comb begin
    head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head = head | selected[entry];
    end
  end

  // output register, ready steers its next state directly
  logic output_clk;
  logic [BEAT_BITS-1:0] output_data_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      output_valid_q <= 1'b0;
    end else begin
      output_valid_q <= output_load || (output_valid_q && !gout_ready);
    end
  end

  are_clock_gate u_output_gate (
    .clk      (core_clk),
    .enable   (output_load),
    .scan_en  (scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (fifo_empty_q) begin
      output_data_q <= lane_out_data;
    end else begin
      output_data_q <= head;
    end
  end

  assign gout_valid = output_valid_q && rst_n;
  assign gout_data = output_data_q;

  // slots free for the issue
  logic [COUNT_BITS-1:0] free_q;
  logic [COUNT_BITS-1:0] free_next;
  logic space_available_q;

  always_comb begin
    free_next = free_q;
    if (out_reserve && !output_load) begin
      free_next = free_q - COUNT_BITS'(1);
    end else if (output_load && !out_reserve) begin
      free_next = free_q + COUNT_BITS'(1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      free_q <= COUNT_BITS'(DEPTH);
      space_available_q <= 1'b1;
    end else begin
      free_q <= free_next;
      space_available_q <= free_next != '0;
    end
  end

  assign space_available = space_available_q;

  // transfers, counted by the issue for group completion
  logic taken_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      taken_q <= 1'b0;
    end else begin
      taken_q <= gout_valid && gout_ready;
    end
  end

  assign gout_taken = taken_q;

endmodule
