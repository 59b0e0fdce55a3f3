module are_lane_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic         write_half,
  input  logic [8:0]   write_word,
  input  logic [127:0] write_data,
  input  logic         read_valid,
  input  logic         read_half,
  input  logic [8:0]   read_word,
  output logic [127:0] read_data
);

  // macro 2h + w[8] holds word w of half h at address w[7:0]
  logic [3:0]        write_hit;
  logic [3:0]        read_hit;
  logic [3:0]        macro_enable;
  logic [3:0]        macro_write;
  logic [3:0][7:0]   macro_address;
  logic [3:0][127:0] macro_data;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    assign write_hit[m] = write_valid && write_half == 1'(m / 2) && write_word[8] == 1'(m % 2);
    assign read_hit[m] = read_valid && read_half == 1'(m / 2) && read_word[8] == 1'(m % 2);

    // a write and a read never meet on one macro, because they go to opposite halves
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        macro_enable[m] <= 1'b0;
        macro_write[m] <= 1'b0;
      end else begin
        macro_enable[m] <= write_hit[m] || read_hit[m];
        macro_write[m] <= write_hit[m];
      end
    end

    always_ff @(posedge clk) begin
      macro_address[m] <= write_hit[m] ? write_word[7:0] : read_word[7:0];
    end
  end

  // half 0 is the west pair, half 1 the east pair
  are_lane_ram u_ram0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (macro_enable[0]),
    .write_enable(macro_write[0]),
    .address     (macro_address[0]),
    .write_data  (write_data),
    .read_data   (macro_data[0])
  );

  are_lane_ram u_ram1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (macro_enable[1]),
    .write_enable(macro_write[1]),
    .address     (macro_address[1]),
    .write_data  (write_data),
    .read_data   (macro_data[1])
  );

  are_lane_ram u_ram2 (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (macro_enable[2]),
    .write_enable(macro_write[2]),
    .address     (macro_address[2]),
    .write_data  (write_data),
    .read_data   (macro_data[2])
  );

  are_lane_ram u_ram3 (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (macro_enable[3]),
    .write_enable(macro_write[3]),
    .address     (macro_address[3]),
    .write_data  (write_data),
    .read_data   (macro_data[3])
  );

  // read select, aligned with the macro output
  logic [1:0] read_select_1;
  logic [1:0] read_select_2;

  always_ff @(posedge clk) begin
    read_select_1 <= {read_half, read_word[8]};
    read_select_2 <= read_select_1;
  end

  assign read_data = macro_data[read_select_2];

endmodule
