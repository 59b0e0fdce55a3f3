--- a/tb/are_tb.sv
+++ b/tb/are_tb.sv
@@ -4,12 +4,15 @@
 
   import are_pkg::*;
 
-  localparam int MAX_WORDS = 32768;
-  localparam int MAX_BEATS = 16384;
-  localparam int MAX_GROUPS = 16;
+  localparam int MAX_WORDS = 65536;
+  localparam int MAX_GROUPS = 256;
+  localparam int MAX_BEATS = MAX_GROUPS * 2 * CHUNK_BEATS;
   localparam logic [31:0] MAGIC = 32'h41524531;
   localparam int RESET_CYCLES = 32;
   localparam int FREE_WINDOW = 16;
+  localparam int REQUESTS = 80;
+  localparam int MANY_GROUPS = 130;
+  localparam int CLIP_LAG = 200;
 
   localparam logic [1:0] IDLE = 2'd0;
   localparam logic [1:0] BUSY = 2'd1;
@@ -132,6 +135,7 @@
   // errors
 
   string test;
+  string clip_test;
   int errors = 0;
   longint core_cycle = 0;
 
@@ -164,6 +168,7 @@
   // vectors of the loaded case
 
   logic [BEAT_BITS-1:0] vectors [MAX_WORDS];
+  bit synthetic = 0;
   string case_name;
   int ring_size;
   int position;
@@ -171,6 +176,8 @@
   logic [31:0] max_norm;
   logic [31:0] eps;
   bit expect_nonfinite;
+  bit group_clips [MAX_GROUPS];
+  int expect_clipped;
   int gin_base;
   int gin_count;
   int lrx_base;
@@ -303,6 +310,7 @@
   task automatic load_case(string name);
     logic [BEAT_BITS-1:0] header;
     streams_reset();
+    synthetic = 0;
     case_name = name;
     vectors[0] = '0;
     $readmemh({"tests/cases/", name, ".hex"}, vectors);
@@ -318,6 +326,22 @@
     max_norm = header[63:32];
     eps = header[95:64];
     expect_nonfinite = header[96];
+    expect_clipped = 0;
+    for (int g = 0; g < groups; g++) begin
+      // a group clips when its scale is written below 1.0
+      group_clips[g] = vectors[1 + g][111:80] != 32'h3f80_0000;
+      expect_clipped += int'(group_clips[g]);
+      if (header[97] && vectors[1 + g][113] != group_clips[g]) begin
+        fail($sformatf("case %s: group %0d has clipped flag %b and scale %08h", name, g, vectors[1 + g][113],
+                       vectors[1 + g][111:80]));
+      end
+    end
+    if (expect_clipped > 255) begin
+      expect_clipped = 255;
+    end
+    if (header[97] && int'(header[111:104]) != expect_clipped) begin
+      fail($sformatf("case %s: the header counts %0d clipped groups, its scales %0d", name, header[111:104], expect_clipped));
+    end
     gin_base = 1 + groups;
     gin_count = groups * ring_size * CHUNK_BEATS;
     lrx_base = gin_base + gin_count;
@@ -333,15 +357,101 @@
   endtask
 
   function automatic logic [31:0] local_sum_of(int g);
+    if (synthetic) begin
+      return 32'h0;
+    end
     return vectors[1 + g][31:0];
   endfunction
 
   function automatic logic [63:0] global_word_of(int g);
     logic [15:0] group_number;
     group_number = 16'(g);
+    if (synthetic) begin
+      return {16'($urandom()), group_number, 32'h0};
+    end
     return {vectors[1 + g][79:64], group_number, vectors[1 + g][63:32]};
   endfunction
 
+  // zero-store case: N = 2, the store chunk zero on both inputs, so every local sum and every shard is +0 and the
+  // returned +0 gives q = max_norm / eps. The start and last-hop chunks carry normal BF16 values, which both
+  // pass unchanged.
+  task automatic load_zero_store(string name, int count);
+    streams_reset();
+    synthetic = 1;
+    case_name = name;
+    ring_size = 2;
+    position = 0;
+    groups = count;
+    max_norm = 32'h3f00_0000;
+    eps = 32'h3f80_0000;
+    expect_nonfinite = 0;
+    for (int g = 0; g < groups; g++) begin
+      group_clips[g] = 1;
+    end
+    expect_clipped = groups > 255 ? 255 : groups;
+    gin_base = 0;
+    gin_count = groups * ring_size * CHUNK_BEATS;
+    lrx_base = 0;
+    lrx_count = groups * 2 * (ring_size - 1) * CHUNK_BEATS;
+    ltx_base = 0;
+    ltx_count = lrx_count;
+    gout_base = 0;
+    gout_count = gin_count;
+    build_schedule();
+  endtask
+
+  function automatic logic [BEAT_BITS-1:0] pattern_beat(int g, int b, int salt);
+    logic [BEAT_BITS-1:0] beat;
+    for (int i = 0; i < BEAT_BITS / 16; i++) begin
+      beat[16*i +: 16] = {i % 2 == 0 ? b[8] : b[7], 8'(32 + i + 16 * salt + g % 64), i % 2 == 0 ? 7'(b) : 7'(g)};
+    end
+    return beat;
+  endfunction
+
+  function automatic logic [BEAT_BITS-1:0] gin_word(int i);
+    if (!synthetic) begin
+      return vectors[gin_base + i];
+    end
+    if ((i / CHUNK_BEATS) % ring_size == position) begin
+      return pattern_beat(i / (ring_size * CHUNK_BEATS), i % CHUNK_BEATS, 0);
+    end
+    return '0;
+  endfunction
+
+  // at N = 2 every phase takes exactly one chunk from lrx
+  function automatic logic [BEAT_BITS-1:0] lrx_word(int i);
+    bit all_gather;
+    int g;
+    if (!synthetic) begin
+      return vectors[lrx_base + i];
+    end
+    phase_at(i / CHUNK_BEATS, all_gather, g);
+    if (all_gather) begin
+      return pattern_beat(g, i % CHUNK_BEATS, 1);
+    end
+    return '0;
+  endfunction
+
+  function automatic logic [BEAT_BITS-1:0] ltx_word(int i);
+    if (!synthetic) begin
+      return vectors[ltx_base + i];
+    end
+    if (ltx_kind[i] == KIND_PARTIAL) begin
+      return pattern_beat(ltx_tag[i] >> 20, ltx_tag[i] % CHUNK_BEATS, 0);
+    end
+    return '0;
+  endfunction
+
+  function automatic logic [BEAT_BITS-1:0] gout_word(int i);
+    if (!synthetic) begin
+      return vectors[gout_base + i];
+    end
+    if (int'(gout_tag[i][18:10]) == (position + 1) % ring_size) begin
+      return '0;
+    end
+    return pattern_beat(gout_tag[i] >> 20, gout_tag[i] % CHUNK_BEATS, 1);
+  endfunction
+
   // settings of the run
 
   int lrx_rate = 100;
@@ -391,6 +501,13 @@
   bit sc_in_ready_before;
   int sc_in_group;
   bit sc_returned [MAX_GROUPS];
+  int sc_quota = -1;
+  bit gout_block = 0;
+  int gout_block_at = -1;
+  int clip_returned = 0;
+  longint sc_taken_at [MAX_GROUPS];
+  int clip_last = 0;
+  int status_checks = 0;
   bit gout_hold;
   logic [BEAT_BITS-1:0] gout_hold_data;
   bit sc_out_hold;
@@ -436,6 +553,9 @@
     foreach (sc_returned[g]) begin
       sc_returned[g] = 0;
     end
+    sc_quota = -1;
+    gout_block = 0;
+    gout_block_at = -1;
     gout_hold = 0;
     sc_out_hold = 0;
     gin_pause = 0;
@@ -526,7 +646,7 @@
                    && upstream_credits > 0 && chance(lrx_rate)) begin
         if (!lrx_hold[lrx_sent] || (lrx_back == lrx_sent && ltx_seen >= hold_ltx[lrx_sent])) begin
           lrx_valid <= 1;
-          lrx_data <= vectors[lrx_base + lrx_sent];
+          lrx_data <= lrx_word(lrx_sent);
           lrx_time[lrx_sent] = core_cycle + 1;
           occupancy_at[lrx_sent] = ltx_seen - credits_given;
           gout_run_at[lrx_sent] = gout_ready_run;
@@ -551,7 +671,7 @@
           fail($sformatf("ltx beat %0d not expected (case %s active %0d): %064h", ltx_seen, case_name, case_active, ltx_data));
         end else begin
           logic [BEAT_BITS-1:0] expected;
-          expected = vectors[ltx_base + ltx_seen];
+          expected = ltx_word(ltx_seen);
           if (ltx_seen + 1 - credits_given > RX_DEPTH) begin
             fail($sformatf("ltx beat %0d sent with no credit: %0d beats, %0d credits returned", ltx_seen, ltx_seen + 1,
                            credits_given));
@@ -641,7 +761,7 @@
           gin_stall_left = $urandom_range(80, 20);
         end else if (gin_on && gin_taken < gin_count && chance(gin_rate)) begin
           gin_valid <= 1;
-          gin_data <= vectors[gin_base + gin_taken];
+          gin_data <= gin_word(gin_taken);
         end else if (gin_on && gin_taken >= gin_count && chance(20)) begin
           // a beat beyond the run's stream, which the engine must never take
           gin_valid <= 1;
@@ -664,9 +784,9 @@
       if (gout_valid && gout_ready && core_armed) begin
         if (!case_active || gout_seen >= gout_count) begin
           fail($sformatf("gout beat %0d not expected (case %s): %064h", gout_seen, case_name, gout_data));
-        end else if (gout_data !== vectors[gout_base + gout_seen]) begin
+        end else if (gout_data !== gout_word(gout_seen)) begin
           fail($sformatf("gout mismatch at beat %0d (%s): expected %064h got %064h;%s", gout_seen, tag_text(gout_tag[gout_seen]),
-                         vectors[gout_base + gout_seen], gout_data, beat_difference(vectors[gout_base + gout_seen], gout_data)));
+                         gout_word(gout_seen), gout_data, beat_difference(gout_word(gout_seen), gout_data)));
         end
         gout_time[gout_seen] = core_cycle;
         gout_seen++;
@@ -680,7 +800,12 @@
       gout_hold = gout_valid && !gout_ready && core_armed;
       gout_hold_data = gout_data;
       gout_ready_run = gout_ready ? gout_ready_run + 1 : 0;
-      if (gout_pause > 0) begin
+      if (gout_block_at >= 0 && gout_seen >= gout_block_at && case_active) begin
+        gout_block = 1;
+      end
+      if (gout_block) begin
+        gout_ready <= 0;
+      end else if (gout_pause > 0) begin
         gout_pause--;
         gout_ready <= 0;
       end else if (tail_stalls && case_active && gout_seen < gout_count && gout_seen == tail_mark) begin
@@ -760,6 +885,10 @@
         if (sc_in_real) begin
           sc_returned[sc_in_group] = 1;
           sc_in_done++;
+          if (group_clips[sc_in_group]) begin
+            clip_returned++;
+          end
+          sc_taken_at[sc_in_group] = core_cycle;
           progress++;
         end
         free = 1;
@@ -768,7 +897,7 @@
         int pick;
         pick = -1;
         for (int i = 0; i < sc_pending_group.size(); i++) begin
-          if (sc_pending_due[i] <= core_cycle && pick < 0) begin
+          if (sc_pending_due[i] <= core_cycle && pick < 0 && sc_quota != 0) begin
             pick = i;
           end
         end
@@ -782,6 +911,9 @@
           sc_in_data <= global_word_of(sc_pending_group[pick]);
           sc_in_real = 1;
           sc_in_group = sc_pending_group[pick];
+          if (sc_quota > 0) begin
+            sc_quota--;
+          end
           sc_pending_group.delete(pick);
           sc_pending_due.delete(pick);
         end else if (case_active && sc_bogus_permille > 0 && $urandom_range(999, 0) < sc_bogus_permille) begin
@@ -933,20 +1065,20 @@
     error_watch = record_watch;
   end
 
-  bit req_sel [8];
-  logic [1:0] req_trans [8];
-  bit req_write [8];
-  logic [7:0] req_addr [8];
-  logic [2:0] req_size [8];
-  logic [31:0] req_wdata [8];
-  int req_expect [8];
-  int req_waits [8];
-  bit req_check [8];
-  logic [31:0] req_rdata [8];
-  int req_other_waits [8];
-  bit res_error [8];
-  logic [31:0] res_rdata [8];
-  int res_waits [8];
+  bit req_sel [REQUESTS];
+  logic [1:0] req_trans [REQUESTS];
+  bit req_write [REQUESTS];
+  logic [7:0] req_addr [REQUESTS];
+  logic [2:0] req_size [REQUESTS];
+  logic [31:0] req_wdata [REQUESTS];
+  int req_expect [REQUESTS];
+  int req_waits [REQUESTS];
+  bit req_check [REQUESTS];
+  logic [31:0] req_rdata [REQUESTS];
+  int req_other_waits [REQUESTS];
+  bit res_error [REQUESTS];
+  logic [31:0] res_rdata [REQUESTS];
+  int res_waits [REQUESTS];
 
   function automatic void request(int i, bit sel, logic [1:0] trans, bit write, logic [7:0] addr, logic [2:0] size,
                                   logic [31:0] wdata, int expect_error);
@@ -1142,6 +1274,11 @@
     if (req_check[i] && !req_write[i] && !res_error[i] && res_rdata[i] !== req_rdata[i]) begin
       fail($sformatf("AHB %s: read %08h, expected %08h", request_text(i), res_rdata[i], req_rdata[i]));
     end
+    // a start clears the clipped count
+    if (req_write[i] && req_addr[i] == REG_CONTROL && req_wdata[i][0] && !res_error[i]) begin
+      clip_returned = 0;
+      clip_last = 0;
+    end
     progress++;
   endtask
 
@@ -1193,7 +1330,7 @@
     reset_junk = 0;
     // an access in the first cycle after the reset: a local beat and a stray global sum
     gin_valid <= gin_count > 0;
-    gin_data <= vectors[gin_base];
+    gin_data <= gin_word(0);
     sc_in_valid <= 1;
     sc_in_data <= {16'($urandom()), 16'($urandom_range(60000, 1000)), $urandom()};
     ltx_credit <= 0;
@@ -1209,6 +1346,8 @@
   task automatic pulse_fab_reset();
     #(fab_period * 0.001 * $urandom_range(950, 50));
     fab_rst_n = 0;
+    // STATUS reads 0 until the core's next word, which carries the whole count
+    clip_last = 0;
     repeat (RESET_CYCLES) @(posedge fab_clk);
     #(fab_period * 0.001 * $urandom_range(950, 50));
     fab_rst_n = 1;
@@ -1267,35 +1406,40 @@
     repeat (2) @(posedge core_clk);
     core_armed = 1;
     fab_armed = 1;
-    fork
-      begin
-        repeat (RESET_CYCLES + $urandom_range(8, 0)) @(posedge core_clk);
-        release_core_reset();
-      end
-      begin
-        for (int k = 1; k < power_up_bus.len(); k++) begin
-          wait (reset_edges == k);
-          // the record and the refusal flops may hold any value in the first two cycles
-          if (k == 2) begin
-            record_watch = 1;
-          end
-          #(0.1);
-          drive_power_up_bus(power_up_bus[k]);
+
+    // keep this fork inside a block, because Verilator splits the long initial block that calls this task at its
+    // top-level statements and can leave a top-level fork's join state in the piece before the fork
+    if (!core_rst_n && !fab_rst_n) begin
+      fork
+        begin
+          repeat (RESET_CYCLES + $urandom_range(8, 0)) @(posedge core_clk);
+          release_core_reset();
         end
-        wait (reset_edges == RESET_CYCLES);
-        #(fab_period * 0.001 * $urandom_range(950, 50));
-        fab_rst_n = 1;
-        repeat (10) begin
-          fab_step();
-          if (ahb_hresp) begin
-            fail("ERROR response after a power-up reset on a single-slave bus, with the master idle");
+        begin
+          for (int k = 1; k < power_up_bus.len(); k++) begin
+            wait (reset_edges == k);
+            // the record and the refusal flops may hold any value in the first two cycles
+            if (k == 2) begin
+              record_watch = 1;
+            end
+            #(0.1);
+            drive_power_up_bus(power_up_bus[k]);
+          end
+          wait (reset_edges == RESET_CYCLES);
+          #(fab_period * 0.001 * $urandom_range(950, 50));
+          fab_rst_n = 1;
+          repeat (10) begin
+            fab_step();
+            if (ahb_hresp) begin
+              fail("ERROR response after a power-up reset on a single-slave bus, with the master idle");
+            end
           end
+          // the refusal on the single-slave bus ends two cycles after the one in which it is seen
+          check_reset_open(power_up_bus.len() + 3, "in the power-up reset on a single-slave bus with the record set");
+          drive_idle();
         end
-        // the refusal on the single-slave bus ends two cycles after the one in which it is seen
-        check_reset_open(power_up_bus.len() + 3, "in the power-up reset on a single-slave bus with the record set");
-        drive_idle();
-      end
-    join
+      join
+    end
     fab_cycles(6);
     bus_multi = other_slaves;
     core_cycles(8);
@@ -1346,10 +1490,34 @@
     lrx_on = 1;
   endtask
 
+  function automatic int clipped_among(int count);
+    int total;
+    total = 0;
+    for (int g = 0; g < count && g < groups; g++) begin
+      total += int'(group_clips[g]);
+    end
+    return total > 255 ? 255 : total;
+  endfunction
+
   task automatic check_status(logic [31:0] value, bit done);
-    if (value[15:2] != 0) begin
+    int clipped;
+    clipped = int'(value[15:8]);
+    status_checks++;
+    if (value[7:2] != 0) begin
       fail($sformatf("STATUS %08h has reserved bits set", value));
     end
+    if (clipped < clipped_among(int'(value[31:16]))) begin
+      fail($sformatf("STATUS %08h: clipped %0d, below the %0d clipped groups among the %0d done", value, clipped,
+                     clipped_among(int'(value[31:16])), value[31:16]));
+    end
+    if (clipped > (clip_returned > 255 ? 255 : clip_returned)) begin
+      fail($sformatf("STATUS %08h: clipped %0d, above the %0d clipped groups whose sums sc_in has taken in this run", value,
+                     clipped, clip_returned));
+    end
+    if (clipped < clip_last) begin
+      fail($sformatf("STATUS %08h: clipped fell from %0d during the run", value, clip_last));
+    end
+    clip_last = clipped;
     if (int'(value[31:16]) > groups) begin
       fail($sformatf("STATUS %08h: more groups done than the %0d of the run", value, groups));
     end else if (value[31:16] != 0 && case_active && gout_seen < gout_group_end[int'(value[31:16]) - 1]) begin
@@ -1363,6 +1531,9 @@
       if (value[1] != expect_nonfinite) begin
         fail($sformatf("STATUS %08h at the end: nonfinite %b, expected %b", value, value[1], expect_nonfinite));
       end
+      if (clipped != expect_clipped) begin
+        fail($sformatf("STATUS %08h at the end: clipped %0d, expected %0d", value, clipped, expect_clipped));
+      end
     end
   endtask
 
@@ -1691,7 +1862,19 @@
       "random_stalls": test_random_stalls();
       default: fail($sformatf("unknown test %s", test));
     endcase
+    if ($value$plusargs("clip=%s", clip_test)) begin
+      $display("clipped-count test %s from core cycle %0d", clip_test, core_cycle);
+      case (clip_test)
+        "counts": test_clip_counts();
+        "ahead": test_clip_ahead();
+        "core_reset": test_clip_core_reset();
+        "fab_reset": test_clip_fab_reset();
+        "many": test_clip_many();
+        default: fail($sformatf("unknown clipped-count test %s", clip_test));
+      endcase
+    end
     core_cycles(100);
+    $display("STATUS.clipped checked at %0d reads", status_checks);
     $display("test %s finished at core cycle %0d with %0d errors", test, core_cycle, errors);
     if (errors == 0) begin
       $display("BENCH PASS");
@@ -2434,4 +2617,304 @@
     $display("case reset_traffic passed through the checks at core cycle %0d", core_cycle);
   endtask
 
+  // clipped-group count
+
+  task automatic clip_settings();
+    tail_stalls = 0;
+    two_sums = 0;
+    turn_stalls = 0;
+    pace_all_gather = 0;
+    pause_permille = 0;
+    drain_stall_permille = 0;
+    sc_out_stall_permille = 0;
+    lrx_rate = 100;
+    gin_rate = 100;
+    gout_rate = 100;
+    sc_out_rate = 100;
+    drain_rate = 100;
+    credit_delay_low = 0;
+    credit_delay_high = 4;
+    sc_delay_low = 8;
+    sc_delay_high = 60;
+    sc_reorder = 0;
+    sc_bogus_permille = 0;
+    poll_low = 20;
+    poll_high = 80;
+    lrx_start_delay = 0;
+    other_slaves = 0;
+    bus_multi = 0;
+  endtask
+
+  task automatic status_expect(logic [31:0] expected, string situation);
+    logic [31:0] value;
+    status_now(value);
+    if (value !== expected) begin
+      fail($sformatf("STATUS %08h %s, expected %08h", value, situation, expected));
+    end
+  endtask
+
+  task automatic status_until(logic [31:0] target, int limit, string situation);
+    logic [31:0] value;
+    longint began;
+    began = core_cycle;
+    forever begin
+      fab_cycles($urandom_range(poll_high, poll_low));
+      status_now(value);
+      if (value === target) begin
+        break;
+      end
+      if (core_cycle - began > limit) begin
+        fail($sformatf("STATUS never read %08h %s; the last read gave %08h", target, situation, value));
+        break;
+      end
+    end
+  endtask
+
+  // back-to-back reads put an address phase at every edge, so one of them meets the edge at which the word is taken
+  task automatic status_burst(logic [31:0] old_word, logic [31:0] new_word, string situation);
+    int first_new;
+    for (int i = 0; i < REQUESTS; i++) begin
+      request(i, 1, NONSEQ, 0, REG_STATUS, 3'd2, 32'h0, 0);
+    end
+    ahb_sequence(REQUESTS);
+    first_new = -1;
+    for (int i = 0; i < REQUESTS; i++) begin
+      check_status(res_rdata[i], 0);
+      if (res_rdata[i] === new_word && first_new < 0) begin
+        first_new = i;
+      end else if (res_rdata[i] !== (first_new < 0 ? old_word : new_word)) begin
+        fail($sformatf("STATUS %08h in read %0d of %0d back-to-back reads %s: expected %08h, then %08h", res_rdata[i], i,
+                       REQUESTS, situation, old_word, new_word));
+      end
+    end
+    if (first_new <= 0) begin
+      fail($sformatf("%0d back-to-back STATUS reads %s did not see the word change from %08h to %08h", REQUESTS, situation,
+                     old_word, new_word));
+    end else begin
+      $display("STATUS %08h to %08h %s at read %0d of %0d", old_word, new_word, situation, first_new, REQUESTS);
+    end
+  endtask
+
+  // a start write, then STATUS reads at every edge from the one that ends it, with the scalar network holding
+  // every sum so that each word of the new run reads busy alone
+  task automatic clip_start_held();
+    start_streams();
+    sc_quota = 0;
+    request(0, 1, NONSEQ, 1, REG_CONTROL, 3'd2, 32'h1, 0);
+    for (int i = 1; i < REQUESTS / 2; i++) begin
+      request(i, 1, NONSEQ, 0, REG_STATUS, 3'd2, 32'h0, 0);
+      req_check[i] = 1;
+      req_rdata[i] = 32'h1;
+    end
+    ahb_sequence(REQUESTS / 2);
+    lrx_allowed_at = core_cycle;
+    lrx_on = 1;
+    wait (sc_out_seen >= 1);
+    repeat (3) begin
+      fab_cycles($urandom_range(200, 50));
+      status_expect(32'h1, "after a start with no sum returned");
+    end
+    sc_quota = -1;
+  endtask
+
+  task automatic test_clip_counts();
+    clip_settings();
+    lrx_rate = 90;
+    gin_rate = 90;
+    gout_rate = 85;
+    sc_delay_high = 400;
+    sc_reorder = 1;
+    sc_bogus_permille = 20;
+    run_case("clip_mixed");
+    sc_bogus_permille = 0;
+    load_case("clip_zero_sum");
+    configure();
+    clip_start_held();
+    wait_run_done();
+    $display("case clip_zero_sum passed through the checks at core cycle %0d", core_cycle);
+  endtask
+
+  task automatic test_clip_ahead();
+    clip_settings();
+    load_case("clip_every");
+    configure();
+    start_streams();
+    // the last beat of all-gather 0 waits on gout_ready, and the sums return one at a time
+    gout_block_at = gout_group_end[0] - 1;
+    sc_quota = 0;
+    start_run();
+    for (int g = 0; g < 3; g++) begin
+      wait (sc_out_seen > g);
+      core_cycles(300);
+      status_expect(32'h1 | g << 8, $sformatf("before the sum of group %0d returns", g));
+      sc_quota = 1;
+      wait (sc_in_done > g);
+      core_cycles(48);
+      status_burst(32'h1 | g << 8, 32'h1 | (g + 1) << 8, $sformatf("across the scale write of group %0d", g));
+    end
+    // group 3 is stored only after all-gather 1, which waits for gout
+    core_cycles(2000);
+    status_expect(32'h0000_0301, "with gout_ready held low from the last beat of all-gather 0");
+    sc_quota = -1;
+    gout_block_at = -1;
+    gout_block = 0;
+    wait_run_done();
+    $display("case clip_every passed through the checks at core cycle %0d", core_cycle);
+  endtask
+
+  task automatic test_clip_core_reset();
+    clip_settings();
+    load_case("clip_every");
+    configure();
+    start_streams();
+    // groups done 1 and clipped 4 while the last beat of all-gather 1 waits
+    gout_block_at = gout_group_end[1] - 1;
+    start_run();
+    status_until(32'h0001_0401, 40000, "with gout_ready held low from the last beat of all-gather 1");
+    core_cycles(300);
+    status_expect(32'h0001_0401, "before a core reset");
+    pulse_core_reset();
+    fab_cycles(8);
+    status_expect(32'h0001_0400, "after a core reset alone");
+    core_cycles(500);
+    status_expect(32'h0001_0400, "500 cycles after a core reset alone");
+    expect_configuration();
+    load_case("clip_zero_sum");
+    configure();
+    clip_start_held();
+    wait_run_done();
+    $display("case clip_zero_sum passed through the checks at core cycle %0d", core_cycle);
+  endtask
+
+  task automatic status_after_fab_release(logic [31:0] expected);
+    @(posedge fab_rst_n);
+    bus_multi = 1;
+    owner_this = 0;
+    other_ready = 1;
+    request(0, 1, NONSEQ, 0, REG_STATUS, 3'd2, 32'h0, 0);
+    req_check[0] = 1;
+    req_rdata[0] = expected;
+    @(posedge fab_clk);
+    ahb_sequence(1, 0);
+    bus_multi = other_slaves;
+  endtask
+
+  task automatic test_clip_fab_reset();
+    clip_settings();
+    load_case("clip_every");
+    configure();
+    start_streams();
+    gout_block_at = gout_group_end[1] - 1;
+    start_run();
+    status_until(32'h0001_0401, 40000, "with gout_ready held low from the last beat of all-gather 1");
+    core_cycles(300);
+    // the first read after the release edge, then reads while the core's word stays
+    fork
+      pulse_fab_reset();
+      status_after_fab_release(32'h1);
+    join
+    repeat (4) begin
+      fab_cycles($urandom_range(200, 50));
+      status_expect(32'h1, "after a fabric reset alone, before the core's next word");
+    end
+    expect_reset_values();
+    // group 1 done: the core's next word brings every field at once
+    fork
+      status_burst(32'h1, 32'h0002_0401, "across the first word after a fabric reset");
+      begin
+        fab_cycles(16);
+        gout_block_at = -1;
+        gout_block = 0;
+      end
+    join
+    wait_run_done();
+    $display("case clip_every passed through the checks at core cycle %0d", core_cycle);
+  endtask
+
+  // every group clips, so the field steps through every count up to MANY_GROUPS. A read must count every sum taken
+  // CLIP_LAG cycles before it began, since a scale is written within 115 cycles of its sum and the word then
+  // crosses in at most two status handshakes.
+  task automatic test_clip_many();
+    logic [31:0] value;
+    bit seen [256];
+    int least;
+    int clipped;
+    int done;
+    int reads;
+    int exact;
+    int missing;
+    longint began;
+    clip_settings();
+    poll_low = 100;
+    poll_high = 300;
+    foreach (seen[v]) begin
+      seen[v] = 0;
+    end
+    reads = 0;
+    exact = 0;
+    load_zero_store("clip_many", MANY_GROUPS);
+    configure();
+    start_streams();
+    start_run();
+    began = core_cycle;
+
+    // reads through the run
+    forever begin
+      fab_cycles($urandom_range(poll_high, poll_low));
+      least = 0;
+      for (int g = 0; g < groups; g++) begin
+        if (sc_returned[g] && group_clips[g] && sc_taken_at[g] + CLIP_LAG <= core_cycle) begin
+          least++;
+        end
+      end
+      status_now(value);
+      clipped = int'(value[15:8]);
+      done = int'(value[31:16]);
+      reads++;
+      if (least == clip_returned) begin
+        exact++;
+      end
+      if (clipped < least) begin
+        fail($sformatf("STATUS %08h: clipped %0d, below the %0d clipped groups whose sums sc_in took over %0d cycles before",
+                       value, clipped, least, CLIP_LAG));
+      end
+      if (clipped > done + 3) begin
+        fail($sformatf("STATUS %08h: clipped %0d, more than three ahead of %0d groups done", value, clipped, done));
+      end
+      seen[clipped] = 1;
+      if (!value[0]) begin
+        break;
+      end
+      if (core_cycle - began > MANY_GROUPS * 4000) begin
+        fail($sformatf("case %s still busy after %0d cycles", case_name, MANY_GROUPS * 4000));
+        break;
+      end
+    end
+
+    // final count
+    check_status(value, 1);
+    check_streams_done();
+    case_active = 0;
+    gin_on = 0;
+    lrx_on = 0;
+    missing = 0;
+    for (int v = 0; v <= expect_clipped; v++) begin
+      if (!seen[v]) begin
+        missing++;
+      end
+    end
+    if (missing > 0) begin
+      fail($sformatf("STATUS reads missed %0d of the counts 0 to %0d", missing, expect_clipped));
+    end
+    $display("case %s: %0d groups in %0d cycles, %0d STATUS reads (%0d exact), every count from 0 to %0d read", case_name,
+             groups, core_cycle - began, reads, exact, expect_clipped);
+
+    // a start clears the field from its high count
+    load_zero_store("clip_many_cleared", 1);
+    configure();
+    clip_start_held();
+    wait_run_done();
+    $display("case %s passed through the checks at core cycle %0d", case_name, core_cycle);
+  endtask
+
 endmodule
