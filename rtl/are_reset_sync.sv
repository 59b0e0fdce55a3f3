module are_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic first_in_reset;
  logic synced_n;

  // the first stage clears and the second sets, so the inverted output of
  // the first feeds the second without an inverter
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK   (clk),
    .D     (1'b1),
    .RESETN(rst_in_n),
    .SETN  (1'b1),
    .QN    (first_in_reset)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK   (clk),
    .D     (first_in_reset),
    .RESETN(1'b1),
    .SETN  (rst_in_n),
    .QN    (synced_n)
  );

  assign rst_out_n = scan_mode ? rst_in_n : synced_n;

endmodule
