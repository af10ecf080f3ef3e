diff -ru a/model/mre_reference.sv b/model/mre_reference.sv
--- a/model/mre_reference.sv	2026-12-23 19:10:37.677336315 +0000
+++ b/model/mre_reference.sv	2026-12-23 19:10:37.680486736 +0000
@@ -24,6 +24,25 @@
   localparam int  SWEEP_CYCLES        = SYNCHRONIZER_CYCLES + TAGS + STALL_CYCLES + PIPELINE_CYCLES;
   localparam real SWEEP_NS            = real'(SWEEP_CYCLES) * CORE_PERIOD_NS;
 
+  // --------------------------------------------------------------- port activity
+  // A reset reaches the core-side status registers within RESET_REACH_NS.
+  // The sweep and the initialization each take at least one core cycle per
+  // tag, and initialization at most 270 cycles after 3 of synchronizer.
+  // Words and frames that a transmit crossing holds ahead of its MAC bound
+  // how far the frame builder can be ahead of what the MAC has taken: 130
+  // words, with a margin of 3, and the four length entries and the frame
+  // that the streamer sends. The builder is idle within BUILD_SETTLE_NS of
+  // its last word reaching the MAC.
+  localparam real OPEN_END_NS       = 1.0e30;
+  localparam real RESET_REACH_NS    = 10.0;
+  localparam real SWEEP_MIN_NS      = real'(TAGS) * CORE_PERIOD_NS;
+  localparam real INIT_MIN_NS       = real'(TAGS) * CORE_PERIOD_NS;
+  localparam real INIT_MAX_NS       = real'(270 + SYNCHRONIZER_CYCLES) * CORE_PERIOD_NS + 10.0;
+  localparam real HOLD_SETTLE_NS    = 20.0;
+  localparam int  WORDS_AHEAD       = 133;
+  localparam int  FRAMES_AHEAD      = 5;
+  localparam real BUILD_SETTLE_NS   = 30.0;
+
   // --------------------------------------------------------------- error log
   int unsigned error_count;
   string       first_error;
@@ -61,6 +80,102 @@
   } rx_outcome_e;
 
   typedef class mre_exchange;
+  typedef class mre_command;
+
+  // ==========================================================================
+  // one thing that keeps a port active (STATUS bits 3 and 4): surely from
+  // sure_from to sure_to, and possibly from maybe_from to maybe_to. A burst
+  // or FCP_CMND request ends when the frame builder has written its last
+  // word, which the MAC shows only later, so those ends are bounded from
+  // the words that the MAC took.
+  // ==========================================================================
+  typedef enum int {
+    ACT_INIT,
+    ACT_HOLD,
+    ACT_ENTRY,
+    ACT_EXCHANGE,
+    ACT_CMND,
+    ACT_BURST
+  } activity_kind_e;
+
+  class mre_activity;
+    activity_kind_e  kind;
+    int              port;
+    string           what;
+    real             sure_from;
+    real             sure_to;
+    real             maybe_from;
+    real             maybe_to;
+    real             cut;
+    // a burst's data and the place of its last frame on the port
+    mre_command      cmd;
+    longint unsigned data_offset;
+    longint unsigned data_bytes;
+    int              last_word;
+    int              last_frame;
+    real             last_eof;
+    // ends as worked out at the end of the run
+    bit              resolved;
+    real             sure_end_ns;
+    real             maybe_end_ns;
+
+    function new(activity_kind_e kind, int port, string what, real sure_from, real maybe_from);
+      this.kind        = kind;
+      this.port        = port;
+      this.what        = what;
+      this.sure_from   = sure_from;
+      this.sure_to     = OPEN_END_NS;
+      this.maybe_from  = maybe_from;
+      this.maybe_to    = OPEN_END_NS;
+      this.cut         = OPEN_END_NS;
+      this.cmd         = null;
+      this.data_offset = 0;
+      this.data_bytes  = 0;
+      this.last_word   = -1;
+      this.last_frame  = -1;
+      this.last_eof    = -1.0;
+      this.resolved    = 0;
+      this.sure_end_ns = 0.0;
+      this.maybe_end_ns = 0.0;
+    endfunction
+
+    function void end_sure(real t);
+      if (t < sure_to) begin
+        sure_to = t;
+      end
+    endfunction
+
+    function void end_maybe(real t);
+      if (t < maybe_to) begin
+        maybe_to = t;
+      end
+    endfunction
+
+    // a reset ends it: nothing of it is left after t
+    function void stop(real t);
+      if (t < cut) begin
+        cut = t;
+      end
+      end_sure(t);
+      end_maybe(t);
+    endfunction
+
+    function bit counts_for(int bit_index, int p);
+      case (bit_index)
+        0:       return kind == ACT_INIT;
+        1, 2:    return kind == ACT_INIT || (kind == ACT_HOLD && port == p);
+        default: return kind == ACT_INIT || port == p || (kind == ACT_ENTRY && port < 0);
+      endcase
+    endfunction
+  endclass
+
+  // one STATUS read: the value was taken between the request's last byte
+  // and the response's first byte
+  class mre_status_read;
+    real         from_ns;
+    real         to_ns;
+    logic [31:0] value;
+  endclass
 
   // ==========================================================================
   // one host command
@@ -85,6 +200,15 @@
     int unsigned  beats_taken;
     mre_exchange  exchange [2];
 
+    // identifiers in force when the descriptor was taken, and what keeps
+    // each port active for the command
+    logic [23:0]  s_id;
+    logic [23:0]  d_id [2];
+    real          open_seen;
+    mre_activity  entry_activity;
+    mre_activity  exchange_activity [2];
+    mre_activity  cmnd_activity [2];
+
     function new(int unsigned serial, int unsigned length, int unsigned data_seed);
       this.serial      = serial;
       this.length      = length;
@@ -106,6 +230,15 @@
       end
       this.exchange[0] = null;
       this.exchange[1] = null;
+      this.s_id        = 0;
+      this.d_id[0]     = 0;
+      this.d_id[1]     = 0;
+      this.open_seen   = -1.0;
+      this.entry_activity       = null;
+      this.exchange_activity[0] = null;
+      this.exchange_activity[1] = null;
+      this.cmnd_activity[0]     = null;
+      this.cmnd_activity[1]     = null;
     endfunction
 
     function bit length_ok();
@@ -392,6 +525,8 @@
     real             activity_min;
     real             activity_max;
     mre_end          ends [$];
+    // opened, but its FCP_CMND not yet seen on the port
+    bit              unseen;
 
     function new(mre_command cmd, int port, int tag, int gen, real t_open_min, real t_open_max);
       this.cmd          = cmd;
@@ -403,6 +538,7 @@
       this.bursts_open  = 0;
       this.activity_min = t_open_min;
       this.activity_max = t_open_max;
+      this.unseen       = 0;
     endfunction
 
     function logic [15:0] ox_id();
@@ -413,6 +549,9 @@
       open = 0;
       ends.delete();
       ends.push_back(reason);
+      if (cmd.exchange_activity[port] != null) begin
+        cmd.exchange_activity[port].end_sure(reason.t_min);
+      end
     endfunction
   endclass
 
@@ -429,6 +568,7 @@
     logic [7:0]      seq_id;
     int unsigned     seq_cnt;
     bit              started;
+    mre_activity     activity;
 
     function new(mre_exchange ex, longint unsigned offset, longint unsigned length,
                  logic [15:0] rx_id, real queued_time);
@@ -441,6 +581,7 @@
       this.seq_id      = 0;
       this.seq_cnt     = 0;
       this.started     = 0;
+      this.activity    = null;
     endfunction
 
     function longint unsigned first_frame_bytes();
@@ -503,7 +644,33 @@
     bit          latency_bounded;
     real         overdue_ns;
 
+    // port activity, STATUS reads and the words that the MACs took; these
+    // outlive a core reset, which only ends what was active
+    mre_activity    activity [$];
+    mre_activity    hold_activity [2];
+    bit             hold_in_init [2];
+    mre_activity    init_activity;
+    mre_status_read status_reads [$];
+    real            word_time [2][$];
+    real            frame_sof_time [2][$];
+    mre_exchange    unseen [2][256];
+    bit             core_in_reset;
+    real            core_release_ns;
+    int unsigned    status_must [5][2];
+    bit             status_final;
+
     function new();
+      activity.delete();
+      status_reads.delete();
+      init_activity    = null;
+      hold_activity[0] = null;
+      hold_activity[1] = null;
+      core_in_reset    = 1;
+      core_release_ns  = 0.0;
+      status_final     = 0;
+      foreach (status_must[i, j]) begin
+        status_must[i][j] = 0;
+      end
       core_reset(0.0);
       order_check[0] = 0;
       order_check[1] = 0;
@@ -519,6 +686,18 @@
     // ----------------------------------------------------------------- resets
     // everything the engine holds is lost, and the registers return to reset
     function void core_reset(real t);
+      foreach (activity[i]) begin
+        if (activity[i].kind != ACT_INIT && activity[i].kind != ACT_HOLD) begin
+          activity[i].stop(t);
+        end
+      end
+      init_activity = add_activity(ACT_INIT, -1, "initialization after the core reset", t + RESET_REACH_NS, t);
+      core_in_reset = 1;
+      for (int p = 0; p < 2; p++) begin
+        for (int tag = 0; tag < 256; tag++) begin
+          unseen[p][tag] = null;
+        end
+      end
       foreach (holder[tag]) begin
         if (holder[tag] != null) begin
           holder[tag].lost = 1;
@@ -557,8 +736,26 @@
       enable       = 0;
     endfunction
 
+    // initialization takes between 256 and 273 core cycles after the release
+    function void core_reset_end(real t);
+      init_activity.sure_to  = t + INIT_MIN_NS;
+      init_activity.maybe_to = t + INIT_MAX_NS;
+      core_in_reset          = 0;
+      core_release_ns        = t;
+    endfunction
+
     // the transmit side of the port stops at the assertion
     function void port_reset_begin(int p, real t);
+      foreach (activity[i]) begin
+        if (activity[i].port == p && activity[i].kind inside {ACT_EXCHANGE, ACT_CMND, ACT_BURST}) begin
+          activity[i].stop(t);
+        end
+      end
+      hold_activity[p] = add_activity(ACT_HOLD, p, $sformatf("port %0d reset and sweep", p), t + RESET_REACH_NS, t);
+      hold_in_init[p]  = core_in_reset || t < core_release_ns + INIT_MAX_NS;
+      for (int tag = 0; tag < 256; tag++) begin
+        unseen[p][tag] = null;
+      end
       for (int tag = 0; tag < 256; tag++) begin
         mre_exchange ex;
         ex = exchange[p][tag];
@@ -603,6 +800,224 @@
       end
       reset_release[p][reset_release[p].size() - 1] = t;
       in_port_reset[p] = 0;
+
+      // A reset during the core's initialization is covered by it and
+      // starts no sweep.
+      hold_activity[p].sure_to  = hold_in_init[p] || core_in_reset ? t : t + SWEEP_MIN_NS;
+      hold_activity[p].maybe_to = t + SWEEP_NS + HOLD_SETTLE_NS;
+    endfunction
+
+    function bit reset_since(int p, real t);
+      foreach (reset_assert[p][i]) begin
+        if (reset_assert[p][i] >= t) begin
+          return 1;
+        end
+      end
+      return in_port_reset[p];
+    endfunction
+
+    // ----------------------------------------------------------------- port activity
+    function mre_activity add_activity(activity_kind_e kind, int p, string what, real sure_from, real maybe_from);
+      mre_activity a;
+      a = new(kind, p, what, sure_from, maybe_from);
+      activity.push_back(a);
+      return a;
+    endfunction
+
+    // every word that a MAC takes, abort words aside
+    function void word_taken(int p, real t, bit sof);
+      word_time[p].push_back(t);
+      if (sof) begin
+        frame_sof_time[p].push_back(t);
+      end
+    endfunction
+
+    // the frame just taken on port p was the last of an activity
+    function void frame_done(mre_activity a, int p, real t);
+      if (a == null) begin
+        return;
+      end
+      a.last_word  = word_time[p].size() - 1;
+      a.last_frame = frame_sof_time[p].size() - 1;
+      a.last_eof   = t;
+    endfunction
+
+    // The builder cannot have written a frame's last word before the MAC
+    // took the word WORDS_AHEAD before it, nor started the frame before the
+    // MAC took the start word of the frame FRAMES_AHEAD before it.
+    function real built_after(mre_activity a);
+      real t;
+      t = -OPEN_END_NS;
+      if (a.last_word >= WORDS_AHEAD) begin
+        t = word_time[a.port][a.last_word - WORDS_AHEAD];
+      end
+      if (a.last_frame >= FRAMES_AHEAD && frame_sof_time[a.port][a.last_frame - FRAMES_AHEAD] > t) begin
+        t = frame_sof_time[a.port][a.last_frame - FRAMES_AHEAD];
+      end
+      return t;
+    endfunction
+
+    function real sure_end(mre_activity a);
+      real t;
+      real present;
+      if (a.kind != ACT_BURST && a.kind != ACT_CMND) begin
+        return a.sure_to;
+      end
+      t       = a.sure_from;
+      present = a.kind == ACT_BURST ? a.cmd.data_time(a.data_offset, a.data_bytes) : 0.0;
+      if (a.last_word >= 0) begin
+        if (built_after(a) > t) t = built_after(a);
+        if (present > t)        t = present;
+      end else if (a.cut < OPEN_END_NS) begin
+        // lost at a reset, perhaps already built
+        if (a.kind == ACT_BURST && present < 0.0) begin
+          t = a.cut;
+        end else if (present > t) begin
+          t = present;
+        end
+      end else begin
+        t = OPEN_END_NS;
+      end
+      return t < a.sure_to ? t : a.sure_to;
+    endfunction
+
+    function real maybe_end(mre_activity a);
+      real t;
+      t = a.maybe_to;
+      if ((a.kind == ACT_BURST || a.kind == ACT_CMND) && a.last_eof >= 0.0 && a.last_eof + BUILD_SETTLE_NS < t) begin
+        t = a.last_eof + BUILD_SETTLE_NS;
+      end
+      return t;
+    endfunction
+
+    // ends of an activity as far as they are known; at the end of the run
+    // they are known for good and worked out once
+    function void resolve(mre_activity a);
+      if (a.resolved) begin
+        return;
+      end
+      a.sure_end_ns  = sure_end(a);
+      a.maybe_end_ns = maybe_end(a);
+      if (a.sure_end_ns <= a.sure_from) begin
+        a.sure_end_ns = a.sure_from;
+      end else if (a.maybe_end_ns < a.sure_end_ns) begin
+        a.maybe_end_ns = a.sure_end_ns;
+      end
+      a.resolved = status_final;
+    endfunction
+
+    // 1 when the bit must read 1 in a read taken anywhere in [from, to], 0
+    // when it must read 0, -1 when either value is allowed
+    function int status_expected(int bit_index, int p, real from_ns, real to_ns, output string why);
+      mre_activity sure [$];
+      real         point;
+      bit          moved;
+      bit          touched;
+      why     = "";
+      touched = 0;
+      foreach (activity[i]) begin
+        mre_activity a;
+        a = activity[i];
+        if (!a.counts_for(bit_index, p) || a.maybe_from > to_ns) begin
+          continue;
+        end
+        resolve(a);
+        if (a.maybe_end_ns < from_ns) begin
+          continue;
+        end
+        touched = 1;
+        if (why == "") begin
+          why = a.what;
+        end
+        if (a.sure_from <= to_ns && a.sure_end_ns >= from_ns && a.sure_end_ns > a.sure_from) begin
+          sure.push_back(a);
+        end
+      end
+      if (!touched) begin
+        return 0;
+      end
+      point = from_ns;
+      do begin
+        moved = 0;
+        foreach (sure[i]) begin
+          if (sure[i].sure_from <= point && sure[i].sure_end_ns > point) begin
+            point = sure[i].sure_end_ns;
+            why   = sure[i].what;
+            moved = 1;
+          end
+        end
+      end while (moved && point < to_ns);
+      return point >= to_ns ? 1 : -1;
+    endfunction
+
+    // STATUS reads are judged at the end of the run, once the MACs have
+    // shown where every burst and FCP_CMND ended
+    function void status_read(logic [31:0] value, real from_ns, real to_ns);
+      mre_status_read r;
+      r         = new();
+      r.from_ns = from_ns;
+      r.to_ns   = to_ns;
+      r.value   = value;
+      status_reads.push_back(r);
+      if (value[31:5] !== 27'h0) begin
+        report_error(to_ns, $sformatf("STATUS reads 0x%08h, bits 31 to 5 set", value));
+      end
+    endfunction
+
+    function void check_status_reads();
+      string names [5];
+      names = '{"initialization busy", "port 0 held", "port 1 held", "port 0 active", "port 1 active"};
+      status_final = 1;
+      foreach (status_reads[i]) begin
+        mre_status_read r;
+        r = status_reads[i];
+        for (int b = 0; b < 5; b++) begin
+          int    expected;
+          string why;
+          expected = status_expected(b, b == 0 ? 0 : (b - 1) % 2, r.from_ns, r.to_ns, why);
+          status_must[b][expected < 0 ? 0 : 1]++;
+          if (r.value[b] !== 1'b0 && r.value[b] !== 1'b1) begin
+            report_error(r.to_ns, $sformatf("STATUS 0x%08h read from %0.1f to %0.1f ns: bit %0d (%s) unknown",
+                                            r.value, r.from_ns, r.to_ns, b, names[b]));
+          end else if (expected == 1 && r.value[b] !== 1'b1) begin
+            report_error(r.to_ns, $sformatf("STATUS 0x%08h read from %0.1f to %0.1f ns: bit %0d (%s) is 0 while the %s lasts",
+                                            r.value, r.from_ns, r.to_ns, b, names[b], why));
+          end else if (expected == 0 && r.value[b] !== 1'b0) begin
+            report_error(r.to_ns, $sformatf("STATUS 0x%08h read from %0.1f to %0.1f ns: bit %0d (%s) is 1 with nothing active",
+                                            r.value, r.from_ns, r.to_ns, b, names[b]));
+          end
+        end
+      end
+      $display("status: %0d reads; port 0 active %0d definite and %0d either, port 1 active %0d definite and %0d either",
+               status_reads.size(), status_must[3][1], status_must[3][0], status_must[4][1], status_must[4][0]);
+    endfunction
+
+    // reads since a time in which a port bit was free to read either value,
+    // because the read met the span in which its activity ended or began
+    function int unsigned status_uncertain(real since);
+      int unsigned count;
+      string       why;
+      count = 0;
+      foreach (status_reads[i]) begin
+        if (status_reads[i].from_ns >= since &&
+            (status_expected(3, 0, status_reads[i].from_ns, status_reads[i].to_ns, why) < 0 ||
+             status_expected(4, 1, status_reads[i].from_ns, status_reads[i].to_ns, why) < 0)) begin
+          count++;
+        end
+      end
+      return count;
+    endfunction
+
+    // an exchange that opened on port p without its FCP_CMND reaching the
+    // MAC, because the MAC holds its ready low
+    function mre_exchange open_unseen(mre_command cmd, int p, real t);
+      mre_exchange ex;
+      ex        = new(cmd, p, cmd.tag, -1, cmd.accept_time, t);
+      ex.unseen = 1;
+      exchange[p][cmd.tag] = ex;
+      cmd.exchange[p]      = ex;
+      unseen[p][cmd.tag]   = ex;
+      return ex;
     endfunction
 
     // ----------------------------------------------------------------- counters
@@ -690,7 +1105,14 @@
       cmd.tag         = tag;
       cmd.taken       = 1;
       cmd.accept_time = t;
+      cmd.s_id        = s_id;
+      cmd.d_id[0]     = d_id[0];
+      cmd.d_id[1]     = d_id[1];
       holder[tag]     = cmd;
+      if (cmd.length_ok()) begin
+        cmd.entry_activity = add_activity(ACT_ENTRY, -1, $sformatf("command %0d waiting to open", cmd.serial),
+                                          OPEN_END_NS, t);
+      end
       if (!cmd.length_ok()) begin
         count(REG_HOST_REJECT, 1, -1, t, null);
       end
@@ -762,6 +1184,15 @@
       end
       cmd.completions++;
       holder[tag] = null;
+      if (cmd.entry_activity != null) begin
+        cmd.entry_activity.end_maybe(t);
+      end
+      for (int p = 0; p < 2; p++) begin
+        if (cmd.exchange_activity[p] != null) begin
+          cmd.exchange_activity[p].end_sure(t);
+          cmd.exchange_activity[p].end_maybe(t);
+        end
+      end
       check_order_of(cmd, t);
       if (!cmd.length_ok()) begin
         allowed.push_back(completion_word(cmd, null, 0));
@@ -902,11 +1333,12 @@
     endfunction
 
     // ----------------------------------------------------------------- transmit side
-    function void check_header(int p, mre_frame f, logic [7:0] r_ctl, real t, ref string errors);
-      if (f.r_ctl() !== r_ctl)    errors = {errors, $sformatf(" R_CTL %02h", f.r_ctl())};
-      if (f.d_id() !== d_id[p])   errors = {errors, $sformatf(" D_ID %06h (expected %06h)", f.d_id(), d_id[p])};
-      if (f.cs_ctl() !== 8'h00)   errors = {errors, $sformatf(" CS_CTL %02h", f.cs_ctl())};
-      if (f.s_id() !== s_id)      errors = {errors, $sformatf(" S_ID %06h (expected %06h)", f.s_id(), s_id)};
+    // a command's frames carry the identifiers in force when it was taken
+    function void check_header(int p, mre_frame f, logic [7:0] r_ctl, mre_command cmd, ref string errors);
+      if (f.r_ctl() !== r_ctl)      errors = {errors, $sformatf(" R_CTL %02h", f.r_ctl())};
+      if (f.d_id() !== cmd.d_id[p]) errors = {errors, $sformatf(" D_ID %06h (expected %06h)", f.d_id(), cmd.d_id[p])};
+      if (f.cs_ctl() !== 8'h00)     errors = {errors, $sformatf(" CS_CTL %02h", f.cs_ctl())};
+      if (f.s_id() !== cmd.s_id)    errors = {errors, $sformatf(" S_ID %06h (expected %06h)", f.s_id(), cmd.s_id)};
       if (f.fc_type() !== TYPE_FCP) errors = {errors, $sformatf(" TYPE %02h", f.fc_type())};
       if (f.df_ctl() !== 8'h00)   errors = {errors, $sformatf(" DF_CTL %02h", f.df_ctl())};
       if (f.half)                 errors = {errors, " half set"};
@@ -942,7 +1374,6 @@
         report_error(t, $sformatf("port %0d: FCP_CMND of %0d words", p, f.words.size()));
         return null;
       end
-      check_header(p, f, RCTL_CMND, t, errors);
       if (f.f_ctl() !== FCTL_CMND) errors = {errors, $sformatf(" F_CTL %06h", f.f_ctl())};
       if (f.seq_cnt() !== 16'h0)   errors = {errors, $sformatf(" SEQ_CNT %0d", f.seq_cnt())};
       if (f.rx_id() !== RXID_NONE) errors = {errors, $sformatf(" RX_ID %04h", f.rx_id())};
@@ -951,15 +1382,20 @@
       tag = f.ox_id()[7:0];
       gen = f.ox_id()[15:8];
       cmd = holder[tag];
+      if (unseen[p][tag] != null && (cmd == null || cmd == unseen[p][tag].cmd)) begin
+        cmd = unseen[p][tag].cmd;
+      end
       if (cmd == null || !cmd.length_ok()) begin
         report_error(t, $sformatf("port %0d: FCP_CMND OX_ID %04h names tag %0d, which holds no accepted command",
                                   p, f.ox_id(), tag));
         return null;
       end
-      if (cmd.exchange[p] != null) begin
+      if (cmd.exchange[p] != null && !cmd.exchange[p].unseen) begin
         report_error(t, $sformatf("port %0d: second FCP_CMND for command %0d (tag %0d)", p, cmd.serial, tag));
         return null;
       end
+      check_header(p, f, RCTL_CMND, cmd, errors);
+      cmnd_seen(cmd, p, t);
       step = (gen - last_gen[p][tag]) & 255;
       if (step < 1 || step > 1 + skipped_gen[p][tag]) begin
         errors = {errors, $sformatf(" generation %0d after %0d", gen, last_gen[p][tag])};
@@ -983,12 +1419,45 @@
       if (errors != "") begin
         report_error(t, $sformatf("port %0d: FCP_CMND of command %0d:%s", p, cmd.serial, errors));
       end
+
+      // the exchange already ended while its FCP_CMND waited
+      if (cmd.exchange[p] != null) begin
+        cmd.exchange[p].unseen = 0;
+        cmd.exchange[p].gen    = gen;
+        unseen[p][tag]         = null;
+        return null;
+      end
       ex = new(cmd, p, tag, gen, cmd.accept_time, t);
       exchange[p][tag]      = ex;
       cmd.exchange[p]  = ex;
       return ex;
     endfunction
 
+    // The first FCP_CMND of a command shows that it opened on both ports,
+    // unless the other port was reset since the descriptor was taken.
+    function void cmnd_seen(mre_command cmd, int p, real t);
+      if (cmd.open_seen < 0.0) begin
+        cmd.open_seen = t;
+        if (cmd.entry_activity != null) begin
+          cmd.entry_activity.end_maybe(t);
+        end
+        for (int x = 0; x < 2; x++) begin
+          bit   sure;
+          real  from;
+          sure = x == p || !reset_since(x, cmd.accept_time);
+          from = sure ? t : OPEN_END_NS;
+          cmd.exchange_activity[x] = add_activity(ACT_EXCHANGE, x, $sformatf("exchange of command %0d on port %0d", cmd.serial, x),
+                                                  from, cmd.accept_time);
+          cmd.cmnd_activity[x]     = add_activity(ACT_CMND, x, $sformatf("FCP_CMND of command %0d on port %0d", cmd.serial, x),
+                                                  from, cmd.accept_time);
+        end
+      end else if (cmd.exchange_activity[p] != null && cmd.exchange_activity[p].sure_from >= OPEN_END_NS &&
+                   cmd.exchange_activity[p].cut >= OPEN_END_NS) begin
+        cmd.exchange_activity[p].sure_from = t;
+      end
+      frame_done(cmd.cmnd_activity[p], p, t);
+    endfunction
+
     // FCP_DATA: checks the frame against the port's requested bursts;
     // returns the burst, or null when the frame matches none
     function mre_burst data_frame(int p, mre_frame f, real t_sof, real t_eof);
@@ -1006,7 +1475,6 @@
         report_error(t_eof, $sformatf("port %0d: FCP_DATA of %0d words", p, f.words.size()));
         return null;
       end
-      check_header(p, f, RCTL_DATA, t_eof, errors);
       b = open_burst[p];
       if (b != null) begin
         if (f.ox_id() !== b.ex.ox_id() || f.rx_id() !== b.rx_id || f.param() !== 32'(b.offset + b.sent)) begin
@@ -1036,6 +1504,7 @@
         b.seq_id      = f.seq_id();
         open_burst[p] = b;
       end
+      check_header(p, f, RCTL_DATA, b.ex.cmd, errors);
       expected_bytes = b.length - b.sent;
       if (expected_bytes > 2048) begin
         expected_bytes = 2048;
@@ -1075,6 +1544,7 @@
         end
         open_burst[p]     = null;
         last_burst_end[p] = t_eof;
+        frame_done(b.activity, p, t_eof);
         b.ex.bursts_open--;
         b.ex.activity_min = t_sof - 1000.0;
         b.ex.activity_max = t_eof;
@@ -1156,6 +1626,10 @@
         if (ro == ex.next_offset && len > 0 && len % 16 == 0 && ro + len <= ex.cmd.length) begin
           mre_burst b;
           b = new(ex, ro, len, f.rx_id(), t);
+          b.activity = add_activity(ACT_BURST, p, $sformatf("burst of command %0d at offset %0d on port %0d", ex.cmd.serial, ro, p), t, t);
+          b.activity.cmd         = ex.cmd;
+          b.activity.data_offset = ro;
+          b.activity.data_bytes  = len;
           bursts[p].push_back(b);
           if (bursts[p].size() > most_bursts[p]) begin
             most_bursts[p] = bursts[p].size();
@@ -1244,6 +1718,7 @@
           report_error(t, $sformatf("port %0d: %0d requested bursts were never sent", p, bursts[p].size()));
         end
       end
+      check_status_reads();
     endfunction
   endclass
 
diff -ru a/tb/maize_mre_tb.sv b/tb/maize_mre_tb.sv
--- a/tb/maize_mre_tb.sv	2026-12-23 19:10:37.669396452 +0000
+++ b/tb/maize_mre_tb.sv	2026-12-23 19:10:37.673220526 +0000
@@ -297,6 +297,7 @@
   logic [23:0]  cfg_d_id [2];
   string        figures [$];
   bit           ring_traffic;
+  bit           status_polling;
   real          watchdog_ns;
   real          core_release_ns;
   logic [63:0]  completion_word [256];
@@ -422,6 +423,21 @@
     end
   endtask
 
+  // the target of port p has taken at least bytes of the command's data
+  task automatic wait_received(mre_tb_command cmd, int p, longint unsigned bytes, real limit_ns);
+    mre_target_exchange tex;
+    real                start;
+    start = now_ns();
+    tex   = target[p].find_command(cmd);
+    while ((tex == null || tex.received < bytes) && now_ns() - start < limit_ns) begin
+      wait_ns(20.0);
+      tex = target[p].find_command(cmd);
+    end
+    if (tex == null || tex.received < bytes) begin
+      fail($sformatf("port %0d: %0d bytes of command %0d not received within %0.0f ns", p, bytes, cmd.serial, limit_ns));
+    end
+  endtask
+
   task automatic wait_taken(mre_tb_command cmd, real limit_ns);
     real start;
     start = now_ns();
@@ -485,6 +501,9 @@
       model.enable = 1;
     end
     u_ring.access(1, index, value, result, got, 400);
+    if (got && index == REG_STATUS) begin
+      model.status_read(result, u_ring.request_end_ns, u_ring.response_start_ns);
+    end
     case (index)
       REG_CTRL:    model.enable  = value[0];
       REG_S_ID:    model.s_id    = value[23:0];
@@ -508,6 +527,9 @@
     if (!got) begin
       fail($sformatf("no response to the read of register 0x%02h", index));
     end else begin
+      if (index == REG_STATUS) begin
+        model.status_read(value, u_ring.request_end_ns, u_ring.response_start_ns);
+      end
       model.check_register(index, value, now_ns());
     end
   endtask
@@ -517,9 +539,61 @@
     u_ring.access(0, index, 0, value, got, 400);
     if (!got) begin
       fail($sformatf("no response to the read of register 0x%02h", index));
+    end else if (index == REG_STATUS) begin
+      model.status_read(value, u_ring.request_end_ns, u_ring.response_start_ns);
+    end
+  endtask
+
+  // A STATUS read that a case needs to find each port active (1) or idle
+  // (0), or either (-1). The model must agree that the read was definite,
+  // so that the case is known to test what it names.
+  task automatic status_case(string what, int want0, int want1);
+    logic [31:0] value;
+    int          want [2];
+    reg_read(REG_STATUS, value);
+    want = '{want0, want1};
+    for (int p = 0; p < 2; p++) begin
+      int    expected;
+      string why;
+      if (want[p] < 0) begin
+        continue;
+      end
+      expected = model.status_expected(3 + p, p, u_ring.request_end_ns, u_ring.response_start_ns, why);
+      $display("status: %s, port %0d reads %0d, model %0d (%s), read from %0.1f to %0.1f ns",
+               what, p, value[3 + p], expected, why, u_ring.request_end_ns, u_ring.response_start_ns);
+      if (expected != want[p]) begin
+        fail($sformatf("bench: %s: the model expects %0d for port %0d, the case needs %0d", what, expected, p, want[p]));
+      end
+      if (value[3 + p] !== 1'(want[p])) begin
+        fail($sformatf("%s: STATUS 0x%08h, port %0d active bit should be %0d", what, value, p, want[p]));
+      end
     end
   endtask
 
+  // the host waits until both ports read idle, as before it changes the
+  // identifiers
+  task automatic wait_ports_idle(real limit_ns);
+    logic [31:0] value;
+    real         start;
+    start = now_ns();
+    do begin
+      reg_read(REG_STATUS, value);
+    end while (value[4:3] !== 2'b00 && now_ns() - start < limit_ns);
+    if (value[4:3] !== 2'b00) begin
+      fail($sformatf("STATUS 0x%08h: ports still active %0.0f ns after their last work", value, limit_ns));
+    end
+  endtask
+
+  // new identifiers, as the host writes them once both ports read idle
+  task automatic change_identifiers();
+    cfg_s_id    = 24'h0A_1B_00 | 24'(8'(cfg_s_id[7:0] + 8'd37));
+    cfg_d_id[0] = 24'h3D_4E_00 | 24'(8'(cfg_d_id[0][7:0] + 8'd53));
+    cfg_d_id[1] = 24'h60_71_00 | 24'(8'(cfg_d_id[1][7:0] + 8'd71));
+    reg_write(REG_S_ID, {8'h00, cfg_s_id});
+    reg_write(REG_P0_D_ID, {8'h00, cfg_d_id[0]});
+    reg_write(REG_P1_D_ID, {8'h00, cfg_d_id[1]});
+  endtask
+
   // event counters, the registers that traffic changes
   task automatic check_counters();
     for (int index = REG_P0_STALE; index <= REG_HOST_TLAST; index++) begin
@@ -574,6 +648,7 @@
   function automatic void core_reset_release();
     core_rst_n      = 1;
     core_release_ns = now_ns();
+    model.core_reset_end(now_ns());
   endfunction
 
   task automatic core_reset_pulse(real length_ns);
@@ -639,6 +714,8 @@
     port_cfg[1].take_limit     = -1;
     port_cfg[0].take_from_cmnd = -1;
     port_cfg[1].take_from_cmnd = -1;
+    port_cfg[0].data_frames_left = -1;
+    port_cfg[1].data_frames_left = -1;
   endfunction
 
   // an FCP_RSP for an exchange, built now and sent later
@@ -679,6 +756,16 @@
     end
   endtask
 
+  // STATUS read back to back, so that reads meet the cycles in which the
+  // port bits change
+  task automatic status_poll();
+    logic [31:0] value;
+    while (status_polling) begin
+      reg_read(REG_STATUS, value);
+      @(posedge ring_clk);
+    end
+  endtask
+
   // ==========================================================================
   // tests
   // ==========================================================================
@@ -760,9 +847,11 @@
     host_cfg.desc_gap_percent  = 30;
     host_cfg.data_gap_percent  = 10;
     host_cfg.data_gap_cycles   = 6;
-    ring_traffic = 1;
+    ring_traffic   = 1;
+    status_polling = 1;
     fork
       ring_background();
+      status_poll();
     join_none
     count = 36;
     void'($value$plusargs("commands=%d", count));
@@ -782,7 +871,8 @@
       watchdog_ns = now_ns() + limit + 50000.0;
     end
     drain(limit);
-    ring_traffic = 0;
+    ring_traffic   = 0;
+    status_polling = 0;
     wait_ns(6000.0);
     check_registers();
     $display("random: %0d commands, %0d failing responses sent, %0d and %0d frames checked",
@@ -1015,9 +1105,53 @@
       fail($sformatf("data of command %0d written from %0.1f ns into buffer words that command %0d, completed at %0.1f ns, still had to send on port 0",
                      after[1].serial, after[1].beat_time[0], early.serial, early_done));
     end
+    status_case("burst of a completed command held at its first frame", 1, -1);
     macs(100, 100);
     drain(100000.0);
     check_registers();
+
+    // Bursts that outlive their exchanges. An early FCP_RSP on both ports
+    // ends the exchanges and the host takes the completion while the bursts
+    // still wait, first for host data (before the first frame and between
+    // frames), then for port 0's MAC, which holds its ready low after the
+    // first frame. The host waits until both ports read idle and writes new
+    // identifiers: the old bursts carry the old ones, a later command the
+    // new ones.
+    for (int variant = 0; variant < 2; variant++) begin
+      cmd = new_command(8192);
+      for (int p = 0; p < 2; p++) begin
+        cmd.plan[p].burst_bytes = 8192;
+        cmd.plan[p].rsp_early   = 1;
+      end
+      if (variant == 0) begin
+        cmd.hold_from_beat = 0;
+      end else begin
+        port_cfg[0].data_frames_left = 1;
+      end
+      send(cmd);
+      wait_completed(cmd, 50000.0);
+      if (variant == 0) begin
+        wait_ns(2000.0);
+        status_case("bursts queued after an early FCP_RSP, no data yet", 1, 1);
+        cmd.hold_from_beat = 128;
+        wait_received(cmd, 0, 2048, 20000.0);
+        wait_received(cmd, 1, 2048, 20000.0);
+        wait_ns(2000.0);
+        status_case("bursts between frames after an early FCP_RSP, host data late", 1, 1);
+        cmd.hold_from_beat = -1;
+      end else begin
+        wait_received(cmd, 0, 2048, 20000.0);
+        wait_received(cmd, 1, 8192, 20000.0);
+        wait_ns(2000.0);
+        status_case("burst between frames after an early FCP_RSP, MAC ready low", 1, 0);
+        port_cfg[0].data_frames_left = -1;
+      end
+      wait_ports_idle(20000.0);
+      change_identifiers();
+      send(new_command(4096));
+      drain(100000.0);
+    end
+    check_registers();
   endtask
 
   // ------------------------------------------------------------------------
@@ -1029,6 +1163,7 @@
     mre_tb_command      partial;
     mre_tb_command      slow;
     mre_tb_command      both;
+    mre_tb_command      waiting [$];
     mre_target_exchange tex;
     reg_write(REG_TIMEOUT, 1);
     targets(POLICY_OLDEST, 4, 0, 0, 2, 20, 10, 40, 0);
@@ -1072,6 +1207,31 @@
     drain(20000.0);
     check_counters();
 
+    // FCP_CMND requests behind a MAC that holds its ready low. Five frames
+    // fill port 0's crossing, the sixth request waits in the frame builder
+    // and the seventh in the sequencer. Port 0's exchanges time out, and
+    // the port stays active while those requests wait; port 1, whose
+    // exchanges have ended, reads idle.
+    port_cfg[0].ready_low = 1;
+    for (int i = 0; i < 7; i++) begin
+      waiting.push_back(new_command(1024));
+      send(waiting[i]);
+    end
+    foreach (waiting[i]) begin
+      wait_exchange(waiting[i], 1, tex);
+      model.expect_timeout(model.open_unseen(waiting[i], 0, now_ns()), target[0].tick_ns);
+    end
+    status_case("FCP_CMND requests behind a MAC with ready low", 1, -1);
+    foreach (waiting[i]) begin
+      wait_completed(waiting[i], 40000.0);
+    end
+    wait_ns(500.0);
+    status_case("FCP_CMND requests waiting after their exchanges timed out", 1, 0);
+    port_cfg[0].ready_low = 0;
+    wait_ports_idle(20000.0);
+    drain(20000.0);
+    check_counters();
+
     // TIMEOUT 0 disables: a response 25 us late still completes good
     reg_write(REG_TIMEOUT, 0);
     targets(POLICY_OLDEST, 4, 0, 0, 2, 20, 10, 40, 0);
@@ -1096,6 +1256,9 @@
     mre_target_exchange tex;
     mre_frame           late;
     mre_tb_command      first;
+    mre_tb_command      cmd;
+    mre_tb_command      held [$];
+    int unsigned        count;
     logic [31:0]        status;
     real                released;
     real                latency;
@@ -1158,6 +1321,41 @@
       drain(200000.0);
       check_registers();
     end
+
+    // Port 1 reset with twelve exchanges open on each port, port 1's
+    // without any XFER_RDY and port 0's with their FCP_RSPs held. Port 1
+    // reads active from the reset through its sweep, while port 0 closes
+    // six exchanges back to back, and idle after it; port 0 stays active
+    // until its other six close.
+    targets(POLICY_OLDEST, 6, 0, 0, 2, 30, 10, 60, 0);
+    for (int i = 0; i < 12; i++) begin
+      cmd = new_command(1024);
+      cmd.plan[0].rsp_hold = 1;
+      cmd.plan[1].hold     = 1;
+      send(cmd);
+      held.push_back(cmd);
+    end
+    released = now_ns();
+    while ((count_waiting(held, 0) < held.size() || count_open(held, 1) < held.size()) && now_ns() < released + 60000.0) begin
+      wait_ns(50.0);
+    end
+    if (count_waiting(held, 0) < held.size() || count_open(held, 1) < held.size()) begin
+      fail($sformatf("port_reset: %0d responses ready on port 0 and %0d exchanges open on port 1",
+                     count_waiting(held, 0), count_open(held, 1)));
+    end
+    wait_ns(500.0);
+    status_case("exchanges open on both ports", 1, 1);
+    port_reset_assert(1);
+    status_case("port 1 in reset", 1, 1);
+    port_reset_release(1);
+    count = target[0].release_responses(6);
+    status_case("port 1 sweep while port 0 closes exchanges", -1, 1);
+    wait_ns(PORT_RELEASE_NS);
+    status_case("port 1 after its sweep, port 0 with exchanges open", 1, 0);
+    count += target[0].release_responses();
+    drain(100000.0);
+    status_case("both ports after every exchange ended", 0, 0);
+    check_registers();
   endtask
 
   // ------------------------------------------------------------------------
@@ -1477,10 +1675,15 @@
         fail($sformatf("reset_min: the %s reset came after the traffic had ended", kinds[kind]));
       end
 
+      // Both ports read active during the initialization that a core reset
+      // starts, and idle after it, with nothing left of the open commands.
       case (kind)
         0: begin
           core_reset_pulse(CORE_RESET_NS);
+          wait_ns(50.0);
+          status_case("initialization after the core reset", 1, 1);
           setup_engine(1);
+          status_case("after the initialization", 0, 0);
         end
         1: port_reset_pulse(0, PORT_RESET_NS);
         2: port_reset_pulse(1, PORT_RESET_NS);
@@ -1502,7 +1705,9 @@
           wait_ns(CORE_RESET_NS - PORT_RESET_NS);
           core_reset_release();
           ring_rst_n = 1;
+          status_case("initialization after all resets", 1, 1);
           setup_engine(1);
+          status_case("after the initialization", 0, 0);
         end
       endcase
       drain(200000.0);
@@ -1579,6 +1784,8 @@
     real             elapsed;
     longint unsigned bytes;
     int unsigned     words;
+    mre_tb_command   cmd;
+    mre_tb_command   every [$];
     targets(POLICY_NEWEST, 6, 8192, 8192, 2, 20, 10, 40, 0);
     macs(100, 100);
 
@@ -1616,6 +1823,37 @@
       send(new_command(rng.length16(8192, 32768)));
     end
     drain(400000.0);
+
+    // Every tag open at once: 256 exchanges on port 0 wait for their
+    // XFER_RDYs and 256 on port 1 for their FCP_RSPs, then all close. Some
+    // responses come twice, and the second one is stale.
+    model.latency_bounded = 1;
+    model.overdue_ns      = 6000.0;
+    targets(POLICY_OLDEST, 6, 0, 0, 2, 20, 10, 40, 0);
+    for (int i = 0; i < 256; i++) begin
+      cmd = new_command(16);
+      cmd.plan[0].hold      = 1;
+      cmd.plan[0].rsp_twice = i % 32 == 0;
+      cmd.plan[1].rsp_hold  = 1;
+      send(cmd);
+      every.push_back(cmd);
+    end
+    start = now_ns();
+    while ((count_open(every, 0) < 256 || count_waiting(every, 1) < 256) && now_ns() - start < 100000.0) begin
+      wait_ns(200.0);
+    end
+    if (count_open(every, 0) < 256 || count_waiting(every, 1) < 256) begin
+      fail($sformatf("large: %0d exchanges open on port 0 and %0d responses ready on port 1, expected 256",
+                     count_open(every, 0), count_waiting(every, 1)));
+    end
+    wait_ns(500.0);
+    status_case("every tag open on both ports", 1, 1);
+    foreach (every[i]) begin
+      every[i].plan[0].hold = 0;
+    end
+    void'(target[1].release_responses());
+    drain(100000.0);
+    status_case("every tag closed again", 0, 0);
     check_registers();
   endtask
 
@@ -1705,6 +1943,30 @@
       send(new_command(8192));
     end
     drain(100000.0);
+
+    // STATUS read back to back while short commands start and end one at
+    // a time. Some reads meet the cycles in which the port bits change, and
+    // each bit of every read must hold its old or its new value.
+    start          = now_ns();
+    status_polling = 1;
+    fork
+      status_poll();
+    join_none
+    for (int i = 0; i < 16; i++) begin
+      send(new_command(rng.length16(16, 512)));
+      drain(20000.0);
+      wait_ns(real'(rng.range(100, 900)));
+    end
+    status_polling = 0;
+    wait_ns(200.0);
+    begin
+      int unsigned uncertain;
+      uncertain = model.status_uncertain(start);
+      $display("interleave: %0d STATUS reads met a port bit change", uncertain);
+      if (uncertain < 4) begin
+        fail($sformatf("interleave: only %0d STATUS reads met a port bit change", uncertain));
+      end
+    end
     check_registers();
   endtask
 
@@ -1905,7 +2167,8 @@
     void'($value$plusargs("seed=%d", seed));
     env_create(seed * 32'h0001_0003 + test_name.len() * 977 + test_name.getc(0));
     serial       = 0;
-    ring_traffic = 0;
+    ring_traffic   = 0;
+    status_polling = 0;
     cfg_s_id     = 24'h0A_1B_00 | 24'(rng.range(1, 255));
     cfg_d_id[0]  = 24'h3D_4E_00 | 24'(rng.range(1, 255));
     cfg_d_id[1]  = 24'h60_71_00 | 24'(rng.range(1, 255));
@@ -1931,6 +2194,10 @@
     setup_engine(1);
 
     run_test();
+
+    // every run ends with nothing open, so both ports read idle
+    wait_ns(1000.0);
+    status_case("end of the run", 0, 0);
     finish_run();
   end
 
diff -ru a/tb/mre_host_agent.sv b/tb/mre_host_agent.sv
--- a/tb/mre_host_agent.sv	2026-12-23 19:10:37.669578079 +0000
+++ b/tb/mre_host_agent.sv	2026-12-23 19:10:37.673489561 +0000
@@ -192,7 +192,8 @@
       if (!data_shown && gap > 0) begin
         gap--;
       end
-      if (data != null && (data_shown || (!host_cfg.data_hold && gap == 0))) begin
+      if (data != null && (data_shown || (!host_cfg.data_hold && gap == 0 &&
+                           !(data.hold_from_beat >= 0 && int'(data_beat) >= data.hold_from_beat)))) begin
         wr_tvalid <= 1'b1;
         wr_tdata  <= data.data_beat(data_beat);
         wr_tlast  <= int'(data_beat) == data.tlast_beat;
diff -ru a/tb/mre_port_agent.sv b/tb/mre_port_agent.sv
--- a/tb/mre_port_agent.sv	2026-12-23 19:10:37.669678195 +0000
+++ b/tb/mre_port_agent.sv	2026-12-23 19:10:37.673653702 +0000
@@ -151,6 +151,7 @@
       port_stat[PORT].frame_open = 0;
       return;
     end
+    model.word_taken(PORT, now_ns(), tx_sof === 1'b1);
     if (core_low >= RESET_REACH && !held_at_reset) begin
       fail($sformatf("word %016h taken during core reset that is neither the held word nor an abort", tx_data));
     end
@@ -191,6 +192,9 @@
       port_stat[PORT].frames++;
       if (done.r_ctl() === RCTL_DATA) begin
         port_stat[PORT].data_frames++;
+        if (port_cfg[PORT].data_frames_left > 0) begin
+          port_cfg[PORT].data_frames_left--;
+        end
         if (port_stat[PORT].first_data_ns < 0.0) begin
           port_stat[PORT].first_data_ns = frame_sof_ns;
         end
@@ -282,7 +286,7 @@
                                tx_data[63:56] == 8'(port_cfg[PORT].hold_rctl);
 
     // ready for the next cycle
-    if (!p_rst_n || port_cfg[PORT].ready_low || port_cfg[PORT].take_limit == 0) begin
+    if (!p_rst_n || port_cfg[PORT].ready_low || port_cfg[PORT].take_limit == 0 || port_cfg[PORT].data_frames_left == 0) begin
       tx_ready <= 1'b0;
     end else if (port_cfg[PORT].hold_rctl >= 0) begin
       // ready only for a word already shown, and low after each end word,
diff -ru a/tb/mre_ring_agent.sv b/tb/mre_ring_agent.sv
--- a/tb/mre_ring_agent.sv	2026-12-23 19:10:37.669732386 +0000
+++ b/tb/mre_ring_agent.sv	2026-12-23 19:10:37.673704970 +0000
@@ -40,6 +40,9 @@
   logic [31:0]     answer;
   longint unsigned request_cycle;
   longint unsigned answer_cycle;
+  // the engine takes a read's value between these two times
+  real             request_end_ns;
+  real             response_start_ns;
   bit              busy;
 
   int unsigned     forwarded;
@@ -67,6 +70,8 @@
     answer          = 0;
     request_cycle   = 0;
     answer_cycle    = 0;
+    request_end_ns    = 0.0;
+    response_start_ns = 0.0;
     busy            = 0;
     forwarded       = 0;
     in_data         = 0;
@@ -171,6 +176,9 @@
             fail($sformatf("byte %02h on ring_out with no access pending", out_data));
           end else begin
             response.push_back(out_data);
+            if (response.size() == 1) begin
+              response_start_ns = now_ns();
+            end
             if (response.size() == 6) begin
               answer       = {response[2], response[3], response[4], response[5]};
               answer_cycle = cycle;
@@ -210,6 +218,9 @@
         in_valid     <= 1'b1;
         in_data      <= next[7:0];
         send_forward <= next[8];
+        if (!next[8]) begin
+          request_end_ns = now_ns();
+        end
       end
     end else begin
       in_valid <= 1'b0;
diff -ru a/tb/mre_tb_pkg.sv b/tb/mre_tb_pkg.sv
--- a/tb/mre_tb_pkg.sv	2026-12-23 19:10:37.669783514 +0000
+++ b/tb/mre_tb_pkg.sv	2026-12-23 19:10:37.673795020 +0000
@@ -87,11 +87,14 @@
 
   class mre_tb_command extends mre_command;
     mre_port_plan plan [2];
+    // the host offers no data beat from this one on, -1 for none
+    int           hold_from_beat;
 
     function new(int unsigned serial, int unsigned length, int unsigned data_seed);
       super.new(serial, length, data_seed);
       plan[0] = new();
       plan[1] = new();
+      hold_from_beat = -1;
     endfunction
   endclass
 
@@ -107,6 +110,8 @@
     // start word sets the limit to take_from_cmnd when that is not -1
     int          take_limit;
     int          take_from_cmnd;
+    // data frames the MAC still takes before it holds ready low, -1 for no limit
+    int          data_frames_left;
 
     function new();
       ready_percent  = 100;
@@ -115,6 +120,7 @@
       measure        = 0;
       take_limit     = -1;
       take_from_cmnd = -1;
+      data_frames_left = -1;
     endfunction
   endclass
 
@@ -484,11 +490,11 @@
     endfunction
 
     // held responses, all due at once, leave back to back
-    function int unsigned release_responses();
+    function int unsigned release_responses(int unsigned most = 256);
       int unsigned count;
       count = 0;
       foreach (live[i]) begin
-        if (live[i].rsp_waiting && !live[i].rsp_sent) begin
+        if (live[i].rsp_waiting && !live[i].rsp_sent && count < most) begin
           live[i].rsp_waiting = 0;
           send_response(live[i], 0);
           count++;
