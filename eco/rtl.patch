diff -ru a/rtl/maize_mre.sv b/rtl/maize_mre.sv
--- a/rtl/maize_mre.sv	2026-12-23 18:05:49.302045195 +0000
+++ b/rtl/maize_mre.sv	2026-12-23 18:05:49.563305854 +0000
@@ -130,6 +130,9 @@
   logic [15:0] cfg_timeout;
   logic        init_busy;
   logic [1:0]  port_hold;
+  logic [1:0]  port_busy;
+  logic [1:0]  tx_busy;
+  logic [1:0]  port_active;
   logic [1:0]  stat_stale;
   logic [1:0]  stat_rx_drop;
   logic [1:0]  stat_timeout;
@@ -291,6 +294,7 @@
     .rel_valid    (rel_valid),
     .rel_tag      (rel_tag),
     .port_hold    (port_hold),
+    .port_busy    (port_busy),
     .init_busy    (init_busy),
     .stat_stale   (stat_stale),
     .stat_timeout (stat_timeout),
@@ -328,7 +332,8 @@
     .txl_valid      (txl_valid[0]),
     .txl_words      (txl_words[0]),
     .txc_free_words (txc_free_words[0]),
-    .txl_full       (txl_full[0])
+    .txl_full       (txl_full[0]),
+    .tx_busy        (tx_busy[0])
   );
 
   mre_framer #(.PENDING_BURSTS(PENDING_BURSTS)) u_framer1 (
@@ -358,7 +363,8 @@
     .txl_valid      (txl_valid[1]),
     .txl_words      (txl_words[1]),
     .txc_free_words (txc_free_words[1]),
-    .txl_full       (txl_full[1])
+    .txl_full       (txl_full[1]),
+    .tx_busy        (tx_busy[1])
   );
 
   // ------------------------------------------------------------------------
@@ -528,6 +534,8 @@
   // register ring
   // ------------------------------------------------------------------------
 
+  assign port_active = port_busy | tx_busy;
+
   mre_ring u_ring (
     .ring_clk       (ring_clk),
     .rst_ring_n     (rst_ring_n),
@@ -546,6 +554,7 @@
     .cfg_timeout    (cfg_timeout),
     .init_busy      (init_busy),
     .port_hold      (port_hold),
+    .port_active    (port_active),
     .stat_stale     (stat_stale),
     .stat_rx_drop   (stat_rx_drop),
     .stat_timeout   (stat_timeout),
diff -ru a/rtl/mre_framer.sv b/rtl/mre_framer.sv
--- a/rtl/mre_framer.sv	2026-12-23 18:05:49.302322002 +0000
+++ b/rtl/mre_framer.sv	2026-12-23 18:12:02.255020308 +0000
@@ -39,7 +39,10 @@
   output logic              txl_valid,
   output logic [8:0]        txl_words,
   input  logic [7:0]        txc_free_words,
-  input  logic              txl_full
+  input  logic              txl_full,
+
+  // activity for STATUS
+  output logic              tx_busy
 );
 
   typedef enum logic [1:0] {
@@ -160,6 +163,10 @@
                          | (state != IDLE) | (inflight != 4'd0) | txl_valid | txw_valid
                          | bufr_rvalid | second_half;
 
+  // The gate's enable, and every queued burst whether or not its data is
+  // in the buffer yet, since the queue's head valid waits for the data.
+  assign tx_busy = datapath_active | ~rst_port_n | (burst_free != 5'(PENDING_BURSTS));
+
   mre_clock_gate u_gate (
     .clk      (core_clk),
     .enable   (datapath_active),
diff -ru a/rtl/mre_ring.sv b/rtl/mre_ring.sv
--- a/rtl/mre_ring.sv	2026-12-23 18:05:49.302870997 +0000
+++ b/rtl/mre_ring.sv	2026-12-23 18:05:49.563895984 +0000
@@ -28,6 +28,7 @@
   // status and event pulses
   input  logic             init_busy,
   input  logic [1:0]       port_hold,
+  input  logic [1:0]       port_active,
   input  logic [1:0]       stat_stale,
   input  logic [1:0]       stat_rx_drop,
   input  logic [1:0]       stat_timeout,
@@ -366,7 +367,7 @@
       REG_P0_D_ID:     read_value = {8'd0, cfg_d_id[0]};
       REG_P1_D_ID:     read_value = {8'd0, cfg_d_id[1]};
       REG_TIMEOUT:     read_value = {16'd0, cfg_timeout};
-      REG_STATUS:      read_value = {29'd0, port_hold, init_busy};
+      REG_STATUS:      read_value = {27'd0, port_active, port_hold, init_busy};
       REG_P0_STALE:    read_value = counter[0];
       REG_P1_STALE:    read_value = counter[1];
       REG_P0_RX_DROP:  read_value = counter[2];
diff -ru a/rtl/mre_seq_pipe.sv b/rtl/mre_seq_pipe.sv
--- a/rtl/mre_seq_pipe.sv	2026-12-23 18:05:49.302976533 +0000
+++ b/rtl/mre_seq_pipe.sv	2026-12-23 20:10:56.984798543 +0000
@@ -53,6 +53,7 @@
 
   // status
   output logic              port_hold,
+  output logic              any_open,
   output logic              stat_stale,
   output logic              stat_timeout,
   output logic              stat_proto,
@@ -546,6 +547,35 @@
     end
   end
 
+  // ------------------------------------------------------------------------
+  // open exchange count
+  // ------------------------------------------------------------------------
+
+  // The count follows every write that takes a context into or out of
+  // OPEN. Initialization is not counted, because the core reset clears the
+  // count, and the sweep's close is taken from the old word that it reads.
+  // An open reads no low word, so s2_dynamic is not its context. Every
+  // open counts, because a tag opens again only after its command's
+  // completion, when neither exchange is OPEN.
+  logic             opening;
+  logic             leaving_open;
+  logic [TAG_W:0]   open_count;
+
+  assign opening      = s2_valid && s2_op == OP_OPEN;
+  assign leaving_open = s2_valid && (closing || swept_open);
+
+  always_ff @(posedge pipe_clk) begin
+    if (!rst_core_n) begin
+      open_count <= '0;
+    end else if (opening) begin
+      open_count <= open_count + 1'b1;
+    end else if (leaving_open) begin
+      open_count <= open_count - 1'b1;
+    end
+  end
+
+  assign any_open = open_count != '0;
+
   assign done_finish  = s2_valid && s2_op == OP_DONE;
   assign event_finish = s2_valid && (s2_op == OP_XFER || s2_op == OP_RSP);
 
diff -ru a/rtl/mre_sequencer.sv b/rtl/mre_sequencer.sv
--- a/rtl/mre_sequencer.sv	2026-12-23 18:05:49.303034072 +0000
+++ b/rtl/mre_sequencer.sv	2026-12-23 18:05:57.077154922 +0000
@@ -50,6 +50,7 @@
 
   // status and counters
   output logic [1:0]             port_hold,
+  output logic [1:0]             port_busy,
   output logic                   init_busy,
   output logic [1:0]             stat_stale,
   output logic [1:0]             stat_timeout,
@@ -167,6 +168,8 @@
   logic [1:0] open_slot;
   logic [1:0] open_busy;
   logic [1:0][GEN_W-1:0] cmnd_gen;
+  logic       entry_waiting;
+  logic [1:0] any_open;
 
   // one entry at a time: it feeds both FCP_CMND requests until both are taken
   assign cmdq_pop = cmdq_valid && !entry_valid && cfg_enable && !init_busy && !port_hold[0]
@@ -203,6 +206,11 @@
     end
   end
 
+  // A command entry that has not opened will open on both ports, also
+  // when a port hold delays it.
+  assign entry_waiting = entry_valid && !entry_issued && !rej_valid;
+  assign port_busy     = port_hold | any_open | open_busy | {2{entry_waiting}};
+
   always_comb begin
     rej        = '0;
     rej.tag    = entry.tag;
@@ -272,6 +280,7 @@
     .rel_valid    (rel_valid[0]),
     .rel_tag      (rel_tag[0]),
     .port_hold    (port_hold[0]),
+    .any_open     (any_open[0]),
     .stat_stale   (stat_stale[0]),
     .stat_timeout (stat_timeout[0]),
     .stat_proto   (stat_proto[0]),
@@ -345,6 +354,7 @@
     .rel_valid    (rel_valid[1]),
     .rel_tag      (rel_tag[1]),
     .port_hold    (port_hold[1]),
+    .any_open     (any_open[1]),
     .stat_stale   (stat_stale[1]),
     .stat_timeout (stat_timeout[1]),
     .stat_proto   (stat_proto[1]),
