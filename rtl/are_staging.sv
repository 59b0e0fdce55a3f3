module are_staging
  import are_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      run_start,
  input  logic [RING_SIZE_BITS-1:0] cfg_ring_size,
  input  logic [GROUP_BITS-1:0]     cfg_group_count,
  input  logic                      gin_valid,
  output logic                      gin_ready,
  input  logic [BEAT_BITS-1:0]      gin_data,
  output logic                      local_available,
  input  logic                      local_take,
  output logic [BEAT_BITS-1:0]      local_beat
);

  localparam int ADDRESS_BITS = 7;
  localparam int COUNT_BITS = 8;
  localparam int CHUNK_BITS = RING_POSITION_BITS;

  // capture at the pins, the data loaded every cycle so that no enable meets the pin path
  logic ready_q;
  logic capture_valid_q;
  logic [BEAT_BITS-1:0] capture_data_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= gin_valid && ready_q;
    end
  end

  always_ff @(posedge core_clk) begin
    capture_data_q <= gin_data;
  end

  // staging buffer occupancy
  logic [COUNT_BITS-1:0] count_q;
  logic [COUNT_BITS-1:0] count_next;
  logic [COUNT_BITS-1:0] accepted_bound;
  logic [ADDRESS_BITS-1:0] write_pointer_q;
  logic [ADDRESS_BITS-1:0] read_pointer_q;
  logic available_q;

  always_comb begin
    count_next = count_q;
    if (capture_valid_q && !local_take) begin
      count_next = count_q + COUNT_BITS'(1);
    end else if (local_take && !capture_valid_q) begin
      count_next = count_q - COUNT_BITS'(1);
    end
  end

  // ready is registered, so it counts a beat that may arrive in this cycle
  // as taken; the beat in the capture register is also still to be written
  assign accepted_bound = count_q + COUNT_BITS'(capture_valid_q) + COUNT_BITS'(ready_q);

  // position in the run of the next beat to be captured, G x N x 512 beats in all
  logic [WORD_INDEX_BITS-1:0] next_beat_q;
  logic [CHUNK_BITS-1:0] next_chunk_q;
  logic [GROUP_BITS-1:0] next_group_q;
  logic finished_q;
  logic last_chunk;
  logic last_beat;
  logic one_left;
  logic two_left;
  logic run_expects;

  assign last_chunk = (next_group_q == cfg_group_count - GROUP_BITS'(1))
                   && (next_chunk_q == CHUNK_BITS'(cfg_ring_size - RING_SIZE_BITS'(1)));
  assign last_beat = next_beat_q == WORD_INDEX_BITS'(CHUNK_BEATS - 1);
  assign one_left = last_chunk && last_beat;
  assign two_left = last_chunk && (next_beat_q == WORD_INDEX_BITS'(CHUNK_BEATS - 2));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      next_beat_q <= '0;
      next_chunk_q <= '0;
      next_group_q <= '0;
      finished_q <= 1'b1;
    end else if (run_start) begin
      next_beat_q <= '0;
      next_chunk_q <= '0;
      next_group_q <= '0;
      finished_q <= 1'b0;
    end else if (capture_valid_q) begin
      next_beat_q <= next_beat_q + WORD_INDEX_BITS'(1);
      if (one_left) begin
        finished_q <= 1'b1;
      end
      if (last_beat) begin
        if (next_chunk_q == CHUNK_BITS'(cfg_ring_size - RING_SIZE_BITS'(1))) begin
          next_chunk_q <= '0;
          next_group_q <= next_group_q + GROUP_BITS'(1);
        end else begin
          next_chunk_q <= next_chunk_q + CHUNK_BITS'(1);
        end
      end
    end
  end

  // beats still expected beyond the one in the capture register and the one
  // that may arrive in this cycle
  always_comb begin
    if (finished_q) begin
      run_expects = 1'b0;
    end else if (capture_valid_q && ready_q) begin
      run_expects = !one_left && !two_left;
    end else if (capture_valid_q || ready_q) begin
      run_expects = !one_left;
    end else begin
      run_expects = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count_q <= '0;
      available_q <= 1'b0;
      ready_q <= 1'b0;
      write_pointer_q <= '0;
      read_pointer_q <= '0;
    end else begin
      count_q <= count_next;
      available_q <= count_next != '0;
      ready_q <= run_expects && (accepted_bound < COUNT_BITS'(STAGE_DEPTH));
      if (capture_valid_q) begin
        write_pointer_q <= write_pointer_q + ADDRESS_BITS'(1);
      end
      if (local_take) begin
        read_pointer_q <= read_pointer_q + ADDRESS_BITS'(1);
      end
    end
  end

  assign gin_ready = ready_q && rst_n;
  assign local_available = available_q;

  // staging buffer, macro k holds slice k
  logic [BEAT_BITS-1:0] buffer_data;

  are_rf u_stage_rf0 (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .write_enable (capture_valid_q),
    .write_address(write_pointer_q),
    .write_data   (capture_data_q[63:0]),
    .read_enable  (local_take),
    .read_address (read_pointer_q),
    .read_data    (buffer_data[63:0])
  );

  are_rf u_stage_rf1 (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .write_enable (capture_valid_q),
    .write_address(write_pointer_q),
    .write_data   (capture_data_q[127:64]),
    .read_enable  (local_take),
    .read_address (read_pointer_q),
    .read_data    (buffer_data[127:64])
  );

  are_rf u_stage_rf2 (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .write_enable (capture_valid_q),
    .write_address(write_pointer_q),
    .write_data   (capture_data_q[191:128]),
    .read_enable  (local_take),
    .read_address (read_pointer_q),
    .read_data    (buffer_data[191:128])
  );

  are_rf u_stage_rf3 (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .write_enable (capture_valid_q),
    .write_address(write_pointer_q),
    .write_data   (capture_data_q[255:192]),
    .read_enable  (local_take),
    .read_address (read_pointer_q),
    .read_data    (buffer_data[255:192])
  );

  // local beat for the lanes
  logic taken_q;
  logic beat_clk;
  logic [BEAT_BITS-1:0] local_beat_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      taken_q <= 1'b0;
    end else begin
      taken_q <= local_take;
    end
  end

  are_clock_gate u_beat_gate (
    .clk      (core_clk),
    .enable   (taken_q),
    .scan_en  (scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    local_beat_q <= buffer_data;
  end

  assign local_beat = local_beat_q;

endmodule
