// kit cells and macros as the proofs see them

module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  // bitwise operators, so that formalff -declockgate finds the gate
  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// the register file is cut: a miter assumes equal read data in both copies
// and asserts equal pins, so its contents never enter the proof
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  // left undriven, so that setundef gives each copy a free word
  logic [63:0] free_data;

  assign rdata_out = free_data;

endmodule

// the lane's SRAM is cut in the same way
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] free_data;

  assign rd_out = free_data;

endmodule
