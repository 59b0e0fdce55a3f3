`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 39;
  localparam int MAX_CYCLES = 4096;
  localparam int MARGIN = 64;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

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

  // shift mode with both resets held inactive, because scan_mode passes the
  // reset pins straight to the logic
  are_top dut (
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .core_rst_n(1'b1),
    .fab_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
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
    .gout_ready(1'b0),
    .gout_data(gout_data),
    .sc_out_valid(sc_out_valid),
    .sc_out_ready(1'b0),
    .sc_out_data(sc_out_data),
    .sc_in_valid(1'b0),
    .sc_in_ready(sc_in_ready),
    .sc_in_data(64'd0),
    .ahb_hsel(1'b0),
    .ahb_haddr(8'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  // fab_clk lags by a quarter period, as the clocks are asynchronous
  always #5 core_clk = ~core_clk;
  initial begin
    #2.5;
    forever #5 fab_clk = ~fab_clk;
  end

  int length [CHAINS];
  bit inverts [CHAINS];
  bit pattern [CHAINS * MAX_CYCLES];
  logic history [CHAINS * MAX_CYCLES];
  int cycles;

  // chain lengths and inversions from the netlist trace
  task automatic read_chains();
    string path;
    int handle;
    int index;
    int flops;
    int parity;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL no +chains= file given");
      $finish;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(handle, "%d %d %d", index, flops, parity) != 3 || index != chain) begin
        $display("FAIL %s: no line for chain %0d", path, chain);
        $finish;
      end
      length[chain] = flops;
      inverts[chain] = parity[0];
    end
    $fclose(handle);
  endtask

  // per chain xorshift sequence, seeded by the chain index
  task automatic make_patterns();
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E3779B9 ^ (chain * 32'h01000193 + 1);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain * MAX_CYCLES + cycle] = state[7];
      end
    end
  endtask

  // twice the latency, plus 1 if inverting, at which scan_out follows
  // scan_in over every cycle from that latency on, or -1
  function automatic int observed_latency(int chain);
    bit agrees;
    for (int latency = 0; latency < cycles - MARGIN / 2; latency++) begin
      for (int parity = 0; parity < 2; parity++) begin
        agrees = 1'b1;
        for (int cycle = latency; cycle < cycles && agrees; cycle++) begin
          if (history[chain * MAX_CYCLES + cycle] !== (pattern[chain * MAX_CYCLES + cycle - latency] ^ parity[0])) begin
            agrees = 1'b0;
          end
        end
        if (agrees) begin
          return 2 * latency + parity;
        end
      end
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int failures;
    int unknown;
    int wrong;
    int first;
    int latency;
    string observed;
    logic seen;
    bit expected;
    read_chains();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL longest chain %0d flops exceeds the bench's %0d cycles", longest, MAX_CYCLES - MARGIN);
      $finish;
    end
    make_patterns();

    // scan_in changes 1 ns after the core clock falls, and scan_out is
    // sampled 1 ns before it rises, between fab_clk edges
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain * MAX_CYCLES + cycle];
      end
      #3;
      for (int chain = 0; chain < CHAINS; chain++) begin
        history[chain * MAX_CYCLES + cycle] = scan_out[chain];
      end
      #6;
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      unknown = 0;
      wrong = 0;
      first = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        seen = history[chain * MAX_CYCLES + cycle];
        expected = pattern[chain * MAX_CYCLES + cycle - length[chain]] ^ inverts[chain];
        if (seen !== 1'b0 && seen !== 1'b1) begin
          unknown++;
        end else if (seen !== expected) begin
          wrong++;
        end
        if (seen !== expected && first < 0) begin
          first = cycle;
        end
      end
      if (unknown == 0 && wrong == 0) begin
        $display("chain %0d ok: %0d flops, %s", chain, length[chain], inverts[chain] ? "inverting" : "not inverting");
      end else begin
        failures++;
        latency = observed_latency(chain);
        if (latency < 0) begin
          observed = "at no latency";
        end else begin
          observed = $sformatf("after %0d flops, %s", latency / 2, latency % 2 ? "inverting" : "not inverting");
        end
        $display("FAIL chain %0d: expected %0d flops %s, %0d of %0d cycles wrong and %0d unknown, first at cycle %0d (%b); scan_out follows scan_in %s",
                 chain, length[chain], inverts[chain] ? "inverting" : "not inverting", wrong, cycles - length[chain], unknown,
                 first, history[chain * MAX_CYCLES + first], observed);
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
