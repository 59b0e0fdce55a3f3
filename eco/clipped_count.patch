diff -ru a/rtl/are_ahb_regs.sv b/rtl/are_ahb_regs.sv
--- a/rtl/are_ahb_regs.sv
+++ b/rtl/are_ahb_regs.sv
@@ -22,7 +22,7 @@
   output logic                  start_req,
   input  logic                  start_ack,
   input  logic                  status_req,
-  input  logic [GROUP_BITS:0]   status_word,
+  input  logic [GROUP_BITS+8:0] status_word,
   input  logic                  core_busy,
   input  logic                  core_in_reset,
   output logic                  status_ack
@@ -137,6 +137,7 @@
   logic status_ack_q;
   logic [GROUP_BITS-1:0] status_groups_q;
   logic status_nonfinite_q;
+  logic [7:0] status_clipped_q;
   logic busy;
 
   assign busy = start_req_q || start_ack_sync || core_busy_sync;
@@ -242,7 +243,7 @@
   // a status read behind a start write already shows the started run. in the first cycle after a reset the
   // status word is taken at the same edge as the read, so busy covers it.
   always_comb begin
-    status_value = {status_groups_q, 14'd0, status_nonfinite_q, busy || ((state_q == BUS_RESUME) && status_req_sync)};
+    status_value = {status_groups_q, status_clipped_q, 6'd0, status_nonfinite_q, busy || ((state_q == BUS_RESUME) && status_req_sync)};
     if (start_commit) begin
       status_value = 32'h00000001;
     end
@@ -324,14 +325,17 @@
       status_ack_q <= 1'b0;
       status_groups_q <= '0;
       status_nonfinite_q <= 1'b0;
+      status_clipped_q <= '0;
     end else begin
       status_ack_q <= status_req_sync;
       if (start_commit) begin
         status_groups_q <= '0;
         status_nonfinite_q <= 1'b0;
+        status_clipped_q <= '0;
       end else if (status_capture) begin
         status_groups_q <= status_word[GROUP_BITS-1:0];
         status_nonfinite_q <= status_word[GROUP_BITS];
+        status_clipped_q <= status_word[GROUP_BITS+8:GROUP_BITS+1];
       end
     end
   end
diff -ru a/rtl/are_run_control.sv b/rtl/are_run_control.sv
--- a/rtl/are_run_control.sv
+++ b/rtl/are_run_control.sv
@@ -19,10 +19,11 @@
   output logic [31:0]                   cfg_eps,
   input  logic                          group_done,
   input  logic                          nonfinite,
+  input  logic [7:0]                    clipped,
   output logic                          run_active,
   output logic                          status_req,
   input  logic                          status_ack,
-  output logic [GROUP_BITS:0]           status_word,
+  output logic [GROUP_BITS+8:0]         status_word,
   output logic                          core_busy
 );
 
@@ -111,13 +112,13 @@
   // status word, one four-phase handshake for each new word. the word changes only after the fabric has
   // dropped its acknowledge.
   logic status_req_q;
-  logic [GROUP_BITS:0] status_word_q;
+  logic [GROUP_BITS+8:0] status_word_q;
   logic refresh_q;
-  logic [GROUP_BITS:0] current_word;
+  logic [GROUP_BITS+8:0] current_word;
   logic update_needed;
   logic raise_request;
 
-  assign current_word = {nonfinite, groups_done_q};
+  assign current_word = {clipped, nonfinite, groups_done_q};
   assign update_needed = refresh_q || (core_busy_q && (current_word != status_word_q));
   assign raise_request = !status_req_q && !status_ack_sync && !start_ack_q && update_needed;
 
diff -ru a/rtl/are_scalar.sv b/rtl/are_scalar.sv
--- a/rtl/are_scalar.sv
+++ b/rtl/are_scalar.sv
@@ -20,7 +20,8 @@
   output logic [63:0]            scale,
   output logic [1:0]             scale_valid,
   input  logic [1:0]             scale_release,
-  output logic                   nonfinite
+  output logic                   nonfinite,
+  output logic [7:0]             clipped
 );
 
   localparam logic [1:0] ADD_LOW_PAIR = 2'd0;
@@ -336,10 +337,16 @@
     end
   end
 
+  // a group is clipped when the divide step writes a quotient below 1.0 as its scale
+  logic clip_write;
+
+  assign clip_write = (engine_state_q == ENGINE_DIVIDE) && divide_done && quotient_below_one;
+
   // two scale registers, one per memory half
   logic [31:0] scale_q [2];
   logic [1:0] scale_valid_q;
   logic nonfinite_q;
+  logic [7:0] clipped_q;
   logic write_half;
 
   assign write_half = (engine_state_q == ENGINE_IDLE) ? returned_half : engine_half_q;
@@ -354,6 +361,7 @@
     if (!rst_n || run_start) begin
       scale_valid_q <= 2'b00;
       nonfinite_q <= 1'b0;
+      clipped_q <= '0;
     end else begin
       for (int half = 0; half < 2; half++) begin
         if (write_scale && (write_half == half[0])) begin
@@ -365,11 +373,16 @@
       if (accept_sum && returned_nonfinite) begin
         nonfinite_q <= 1'b1;
       end
+      // saturating at 255
+      if (clip_write && (clipped_q != 8'hff)) begin
+        clipped_q <= clipped_q + 8'd1;
+      end
     end
   end
 
   assign scale = {scale_q[1], scale_q[0]};
   assign scale_valid = scale_valid_q;
   assign nonfinite = nonfinite_q;
+  assign clipped = clipped_q;
 
 endmodule
diff -ru a/rtl/are_top.sv b/rtl/are_top.sv
--- a/rtl/are_top.sv
+++ b/rtl/are_top.sv
@@ -78,7 +78,7 @@
   logic start_ack;
   logic status_req;
   logic status_ack;
-  logic [GROUP_BITS:0] status_word;
+  logic [GROUP_BITS+8:0] status_word;
   logic core_busy;
 
   are_ahb_regs u_ahb_regs (
@@ -115,6 +115,7 @@
   logic [31:0] cfg_eps;
   logic group_done;
   logic nonfinite;
+  logic [7:0] clipped;
   logic run_active;
 
   are_run_control u_run_control (
@@ -134,6 +135,7 @@
     .cfg_eps          (cfg_eps),
     .group_done       (group_done),
     .nonfinite        (nonfinite),
+    .clipped          (clipped),
     .run_active       (run_active),
     .status_req       (status_req),
     .status_ack       (status_ack),
@@ -173,7 +175,8 @@
     .scale         (scale),
     .scale_valid   (scale_valid),
     .scale_release (scale_release),
-    .nonfinite     (nonfinite)
+    .nonfinite     (nonfinite),
+    .clipped       (clipped)
   );
 
   // link receive, east end
