`timescale 1ns/1ps

// core clock period in ns, 1.25 unless the script gives the grade's
`ifndef CORE_PERIOD
`define CORE_PERIOD 1.25
`endif

module reset_x_tb;

  localparam int RESET_CYCLES = 32;
  localparam int CHECK_CYCLES = 64;

  // control outputs by domain. The data buses are not checked, nor is
  // scan_out, which shows the last flop of each chain and means nothing in func
  localparam int CORE_OUTPUTS = 6;
  localparam int FAB_OUTPUTS = 2;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire gin_ready;
  wire gout_valid;
  wire [255:0] gout_data;
  wire lrx_credit;
  wire ltx_valid;
  wire [255:0] ltx_data;
  wire sc_in_ready;
  wire sc_out_valid;
  wire [63:0] sc_out_data;
  wire [38:0] scan_out;

  // func mode with every input idle, and hready high as the address-phase
  // record needs during the fabric reset
  are_top dut (
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .core_rst_n(core_rst_n),
    .fab_rst_n(fab_rst_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(39'd0),
    .scan_out(scan_out),
    .lrx_valid(1'b0),
    .lrx_data(256'd0),
    .lrx_credit(lrx_credit),
    .ltx_valid(ltx_valid),
    .ltx_data(ltx_data),
    .ltx_credit(1'b0),
    .gin_valid(1'b0),
    .gin_ready(gin_ready),
    .gin_data(256'd0),
    .gout_valid(gout_valid),
    .gout_ready(1'b1),
    .gout_data(gout_data),
    .sc_out_valid(sc_out_valid),
    .sc_out_ready(1'b1),
    .sc_out_data(sc_out_data),
    .sc_in_valid(1'b0),
    .sc_in_ready(sc_in_ready),
    .sc_in_data(64'd0),
    .ahb_hsel(1'b0),
    .ahb_haddr(8'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  wire [CORE_OUTPUTS-1:0] core_outputs = {gin_ready, gout_valid, sc_out_valid, sc_in_ready, ltx_valid, lrx_credit};
  wire [FAB_OUTPUTS-1:0] fab_outputs = {ahb_hreadyout, ahb_hresp};

  function automatic string core_name(int index);
    case (index)
      0: return "lrx_credit";
      1: return "ltx_valid";
      2: return "sc_in_ready";
      3: return "sc_out_valid";
      4: return "gout_valid";
      default: return "gin_ready";
    endcase
  endfunction

  function automatic string fab_name(int index);
    return index == 0 ? "ahb_hresp" : "ahb_hreadyout";
  endfunction

  // core_clk rises at half a period + k periods (0.625 + 1.25k ns at 800
  // MHz) and fab_clk at 0.3 + 2k ns, so the two never share an edge
  always #(`CORE_PERIOD / 2.0) core_clk = ~core_clk;
  initial begin
    #0.3;
    fab_clk = 1'b1;
    forever #1.0 fab_clk = ~fab_clk;
  end

  // both resets asserted from time 0, when every flop and memory is unknown,
  // and each released after exactly its minimum of 32 rising edges
  realtime core_release = RESET_CYCLES * `CORE_PERIOD;
  realtime fab_release = RESET_CYCLES * 2.0;
  initial begin
    #(core_release);
    core_rst_n = 1'b1;
  end
  initial begin
    #(fab_release);
    fab_rst_n = 1'b1;
  end

  int core_unknown [CORE_OUTPUTS];
  int fab_unknown [FAB_OUTPUTS];
  realtime core_first [CORE_OUTPUTS];
  realtime fab_first [FAB_OUTPUTS];
  int core_checked = 0;
  int fab_checked = 0;
  int core_high [CORE_OUTPUTS];
  int fab_high [FAB_OUTPUTS];

  // the last time each output turned from unknown to known
  realtime core_known [CORE_OUTPUTS];
  realtime fab_known [FAB_OUTPUTS];
  always @(core_outputs) begin
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      if ((core_outputs[index] === 1'b0 || core_outputs[index] === 1'b1) && core_known[index] < 0) begin
        core_known[index] = $realtime;
      end else if (core_outputs[index] !== 1'b0 && core_outputs[index] !== 1'b1) begin
        core_known[index] = -1.0;
      end
    end
  end
  always @(fab_outputs) begin
    for (int index = 0; index < FAB_OUTPUTS; index++) begin
      if ((fab_outputs[index] === 1'b0 || fab_outputs[index] === 1'b1) && fab_known[index] < 0) begin
        fab_known[index] = $realtime;
      end else if (fab_outputs[index] !== 1'b0 && fab_outputs[index] !== 1'b1) begin
        fab_known[index] = -1.0;
      end
    end
  end

  // each output is sampled 0.1 ns before every rising edge of its clock, from
  // the edge after its pin's release for CHECK_CYCLES cycles
  initial begin
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      core_unknown[index] = 0;
      core_high[index] = 0;
      core_first[index] = -1.0;
      core_known[index] = -1.0;
    end
    for (int index = 0; index < FAB_OUTPUTS; index++) begin
      fab_unknown[index] = 0;
      fab_high[index] = 0;
      fab_first[index] = -1.0;
      fab_known[index] = -1.0;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n && core_checked < CHECK_CYCLES) begin
      #(`CORE_PERIOD - 0.1);
      for (int index = 0; index < CORE_OUTPUTS; index++) begin
        if (core_outputs[index] !== 1'b0 && core_outputs[index] !== 1'b1) begin
          if (core_unknown[index] == 0) begin
            core_first[index] = $realtime;
          end
          core_unknown[index]++;
        end
        core_high[index] += core_outputs[index] === 1'b1;
      end
      core_checked++;
    end
  end

  always @(posedge fab_clk) begin
    if (fab_rst_n && fab_checked < CHECK_CYCLES) begin
      #1.9;
      for (int index = 0; index < FAB_OUTPUTS; index++) begin
        if (fab_outputs[index] !== 1'b0 && fab_outputs[index] !== 1'b1) begin
          if (fab_unknown[index] == 0) begin
            fab_first[index] = $realtime;
          end
          fab_unknown[index]++;
        end
        fab_high[index] += fab_outputs[index] === 1'b1;
      end
      fab_checked++;
    end
  end

  initial begin
    int failures;
    int unknown_bits;
    wait (core_checked == CHECK_CYCLES && fab_checked == CHECK_CYCLES);
    #5;
    failures = 0;
    $display("core_rst_n released at %.3f ns, fab_rst_n at %.3f ns, %0d cycles of each clock checked",
             core_release, fab_release, CHECK_CYCLES);
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      if (core_unknown[index] == 0) begin
        $display("output %s ok: known from %.3f ns, high in %0d of %0d cycles", core_name(index), core_known[index],
                 core_high[index], CHECK_CYCLES);
      end else begin
        failures++;
        $display("FAIL output %s: unknown in %0d of %0d core cycles after release, first at %.3f ns",
                 core_name(index), core_unknown[index], CHECK_CYCLES, core_first[index]);
      end
    end
    for (int index = 0; index < FAB_OUTPUTS; index++) begin
      if (fab_unknown[index] == 0) begin
        $display("output %s ok: known from %.3f ns, high in %0d of %0d cycles", fab_name(index), fab_known[index],
                 fab_high[index], CHECK_CYCLES);
      end else begin
        failures++;
        $display("FAIL output %s: unknown in %0d of %0d fab cycles after release, first at %.3f ns",
                 fab_name(index), fab_unknown[index], CHECK_CYCLES, fab_first[index]);
      end
    end

    // data buses for the record only
    unknown_bits = 0;
    for (int bit_index = 0; bit_index < 256; bit_index++) begin
      unknown_bits += (gout_data[bit_index] !== 1'b0 && gout_data[bit_index] !== 1'b1);
      unknown_bits += (ltx_data[bit_index] !== 1'b0 && ltx_data[bit_index] !== 1'b1);
    end
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      unknown_bits += (sc_out_data[bit_index] !== 1'b0 && sc_out_data[bit_index] !== 1'b1);
    end
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      unknown_bits += (ahb_hrdata[bit_index] !== 1'b0 && ahb_hrdata[bit_index] !== 1'b1);
    end
    $display("note: %0d of 608 data output bits unknown at the end, not checked", unknown_bits);

    if (failures == 0) begin
      $display("RESET X PASS: %0d control outputs", CORE_OUTPUTS + FAB_OUTPUTS);
    end else begin
      $display("RESET X FAIL: %0d of %0d control outputs", failures, CORE_OUTPUTS + FAB_OUTPUTS);
    end
    $finish;
  end

endmodule
