module are_link_rx
  import are_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 lrx_valid,
  input  logic [BEAT_BITS-1:0] lrx_data,
  output logic                 lrx_credit,
  output logic                 peer_available,
  input  logic                 peer_take,
  output logic [BEAT_BITS-1:0] peer_beat
);

  localparam int ADDRESS_BITS = 7;
  localparam int COUNT_BITS = 8;

  // capture at the pins, loaded every cycle so that no enable meets the pin path
  logic capture_valid_q;
  logic [BEAT_BITS-1:0] capture_data_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= lrx_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    capture_data_q <= lrx_data;
  end

  // receive buffer occupancy
  logic [COUNT_BITS-1:0] count_q;
  logic [COUNT_BITS-1:0] count_next;
  logic empty_q;
  logic full_q;
  logic [ADDRESS_BITS-1:0] write_pointer_q;
  logic [ADDRESS_BITS-1:0] read_pointer_q;
  logic bypass;
  logic buffer_read;
  logic buffer_write;

  // the beat in the capture register is the oldest one only when the buffer is empty
  assign bypass = peer_take && empty_q;
  assign buffer_read = peer_take && !empty_q;
  assign buffer_write = capture_valid_q && !bypass && !full_q;
  assign peer_available = capture_valid_q || !empty_q;

  always_comb begin
    count_next = count_q;
    if (buffer_write && !buffer_read) begin
      count_next = count_q + COUNT_BITS'(1);
    end else if (buffer_read && !buffer_write) begin
      count_next = count_q - COUNT_BITS'(1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count_q <= '0;
      empty_q <= 1'b1;
      full_q <= 1'b0;
      write_pointer_q <= '0;
      read_pointer_q <= '0;
    end else begin
      count_q <= count_next;
      empty_q <= count_next == '0;
      full_q <= count_next == COUNT_BITS'(RX_DEPTH);
      if (buffer_write) begin
        write_pointer_q <= write_pointer_q + ADDRESS_BITS'(1);
      end
      if (buffer_read) begin
        read_pointer_q <= read_pointer_q + ADDRESS_BITS'(1);
      end
    end
  end

  // receive buffer, macro k holds slice k
  logic [BEAT_BITS-1:0] buffer_data;

  are_rf u_rx_rf0 (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .write_enable (buffer_write),
    .write_address(write_pointer_q),
    .write_data   (capture_data_q[63:0]),
    .read_enable  (buffer_read),
    .read_address (read_pointer_q),
    .read_data    (buffer_data[63:0])
  );

  are_rf u_rx_rf1 (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .write_enable (buffer_write),
    .write_address(write_pointer_q),
    .write_data   (capture_data_q[127:64]),
    .read_enable  (buffer_read),
    .read_address (read_pointer_q),
    .read_data    (buffer_data[127:64])
  );

  are_rf u_rx_rf2 (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .write_enable (buffer_write),
    .write_address(write_pointer_q),
    .write_data   (capture_data_q[191:128]),
    .read_enable  (buffer_read),
    .read_address (read_pointer_q),
    .read_data    (buffer_data[191:128])
  );

  are_rf u_rx_rf3 (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .write_enable (buffer_write),
    .write_address(write_pointer_q),
    .write_data   (capture_data_q[255:192]),
    .read_enable  (buffer_read),
    .read_address (read_pointer_q),
    .read_data    (buffer_data[255:192])
  );

  // bypass stage, level with the buffer read
  logic bypass_clk;
  logic [BEAT_BITS-1:0] bypass_data_q;

  are_clock_gate u_bypass_gate (
    .clk      (core_clk),
    .enable   (capture_valid_q),
    .scan_en  (scan_en),
    .gated_clk(bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_data_q <= capture_data_q;
  end

  // taken beat and its credit
  logic taken_q;
  logic bypass_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      taken_q <= 1'b0;
      bypass_q <= 1'b0;
    end else begin
      taken_q <= peer_take;
      bypass_q <= bypass;
    end
  end

  assign lrx_credit = taken_q && rst_n;

  // peer beat for the lanes and the cut-through
  logic beat_clk;
  logic [BEAT_BITS-1:0] peer_beat_q;

  are_clock_gate u_beat_gate (
    .clk      (core_clk),
    .enable   (taken_q),
    .scan_en  (scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (bypass_q) begin
      peer_beat_q <= bypass_data_q;
    end else begin
      peer_beat_q <= buffer_data;
    end
  end

  assign peer_beat = peer_beat_q;

endmodule
