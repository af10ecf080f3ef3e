--- a/tb/maize_mre_tb.sv
+++ b/tb/maize_mre_tb.sv
@@ -2267,6 +2267,326 @@
     check_registers();
   endtask
 
+  // ------------------------------------------------------------------------
+  // completion fields of failing ends, maize_mre interface sections 2.4,
+  // 2.5 and 3.9
+  // ------------------------------------------------------------------------
+
+  // The later FCP_RSP of a pair waits this many more port cycles, far
+  // beyond the model's latency from a frame to the merger.
+  localparam int unsigned ORDER_GAP_CYCLES = 1500;
+
+  // A format error that still carries a status byte, a sense key, ASC and
+  // ASCQ, so that any field passed on shows. Even indices carry 16 of the
+  // 18 announced sense bytes, odd ones have FCP_RSP_LEN 12.
+  function automatic mre_response format_error(int index, logic [7:0] status);
+    mre_response r;
+    r = new();
+    r.set_sense(status, 4'(1 + index % 15), 8'(8'h40 + index), 8'(8'hC0 + index));
+    if (index % 2 == 0) begin
+      r.sense_bytes = 16;
+    end else begin
+      r.set_info(12, 8'h00);
+    end
+    return r;
+  endfunction
+
+  function automatic mre_response target_failure(int index, logic [7:0] status);
+    mre_response r;
+    r = new();
+    r.set_sense(status, 4'(15 - index % 15), 8'(8'h10 + index), 8'(8'h80 + index));
+    return r;
+  endfunction
+
+  function automatic mre_status_case end_case(string name, mre_tb_command cmd, int first);
+    mre_status_case c;
+    c       = new();
+    c.name  = name;
+    c.cmd   = cmd;
+    c.first = first;
+    return c;
+  endfunction
+
+  // The model gives each end a window in which it reaches the merger. The
+  // windows of a case must not overlap, and must come in the order that
+  // the case names, so that the model allows exactly one completion and a
+  // case cannot test the other order unseen. Returns the smallest margin.
+  function automatic real check_end_cases(mre_status_case cases [$]);
+    real closest;
+    closest = 1.0e30;
+    foreach (cases[i]) begin
+      mre_status_case c;
+      mre_end         e [2];
+      logic [63:0]    expected;
+      logic [63:0]    word;
+      real            margin;
+      c = cases[i];
+
+      // one end on each port, in the named order
+      for (int p = 0; p < 2; p++) begin
+        e[p] = null;
+        if (c.cmd.exchange[p] != null && c.cmd.exchange[p].ends.size() == 1) begin
+          e[p] = c.cmd.exchange[p].ends[0];
+        end
+      end
+      if (e[0] == null || e[1] == null) begin
+        fail($sformatf("bench: status case '%s': the model holds no single end on each port", c.name));
+        continue;
+      end
+      margin = e[1 - c.first].t_min - e[c.first].t_max;
+      if (margin <= 0.0) begin
+        fail($sformatf("bench: status case '%s': port %0d's end reaches the merger from %0.1f to %0.1f ns and port %0d's from %0.1f to %0.1f ns, so port %0d's is not certain to be first",
+                       c.name, c.first, e[c.first].t_min, e[c.first].t_max,
+                       1 - c.first, e[1 - c.first].t_min, e[1 - c.first].t_max, c.first));
+        continue;
+      end
+      if (margin < closest) begin
+        closest = margin;
+      end
+
+      // the completion as the case gives it
+      expected        = '0;
+      expected[15:0]  = c.cmd.cmd_id;
+      expected[19:17] = c.code;
+      expected[20]    = 1'(c.port);
+      expected[31:24] = c.status;
+      expected[35:32] = c.sense_key;
+      expected[47:40] = c.asc;
+      expected[55:48] = c.ascq;
+      expected[63:56] = 8'(c.cmd.tag);
+
+      // the model must agree with the case, so that the case tests what it names
+      if (model.completion_word(c.cmd, e[c.port], c.port) !== expected) begin
+        fail($sformatf("bench: status case '%s': the model gives 0x%016h, the case needs 0x%016h",
+                       c.name, model.completion_word(c.cmd, e[c.port], c.port), expected));
+        continue;
+      end
+
+      word = completion_word[c.cmd.tag];
+      if (c.cmd.completions != 1 || word !== expected) begin
+        fail($sformatf("protocol_status: '%s': completion 0x%016h, expected 0x%016h (code %0d, port %0d, status %02h, key %h, ASC %02h, ASCQ %02h)",
+                       c.name, word, expected, c.code, c.port, c.status, c.sense_key, c.asc, c.ascq));
+      end
+    end
+    return closest;
+  endfunction
+
+  // both commands of a port reset case are open on port p, the first
+  // has its good end on the other port and the second's response waits
+  function automatic bit reset_cases_ready(mre_tb_command held [$], int p);
+    mre_target_exchange tex;
+    if (target[p].find_command(held[0]) == null || target[p].find_command(held[1]) == null) begin
+      return 0;
+    end
+    if (held[0].exchange[1 - p] == null || held[0].exchange[1 - p].open) begin
+      return 0;
+    end
+    tex = target[1 - p].find_command(held[1]);
+    return tex != null && tex.rsp_waiting;
+  endfunction
+
+  task automatic test_protocol_status();
+    logic [7:0]     statuses [4];
+    mre_status_case cases [$];
+    mre_status_case c;
+    mre_tb_command  cmd;
+    mre_tb_command  held [$];
+    mre_response    r [2];
+    real            margin;
+    real            closest;
+    real            start;
+    real            first_tick;
+    int             index;
+    int unsigned    total;
+
+    // between them the statuses set every bit of the byte
+    statuses = '{8'h02, 8'h5A, 8'hA5, 8'hFF};
+    closest  = 1.0e30;
+    total    = 0;
+    index    = 0;
+    targets(POLICY_OLDEST, 4, 0, 0, 2, 20, 10, 40, 0);
+    macs(100, 100);
+
+    // FCP_RSP pairs: a format error beside a good response or a TARGET
+    // failure, and a TARGET failure beside a good response, on each port
+    // and in both orders
+    foreach (statuses[s]) begin
+      for (int p = 0; p < 2; p++) begin
+        for (int first = 0; first < 2; first++) begin
+          for (int pair = 0; pair < 3; pair++) begin
+            cmd = new_command(256);
+            case (pair)
+              0: begin
+                r[p]     = format_error(index, statuses[s]);
+                r[1 - p] = new();
+              end
+              1: begin
+                r[p]     = format_error(index, statuses[s]);
+                r[1 - p] = target_failure(index, statuses[(s + 2) % 4]);
+              end
+              default: begin
+                r[p]     = target_failure(index, statuses[s]);
+                r[1 - p] = new();
+              end
+            endcase
+            cmd.plan[0].rsp = r[0];
+            cmd.plan[1].rsp = r[1];
+            cmd.plan[1 - first].rsp_delay = ORDER_GAP_CYCLES;
+            c = end_case($sformatf("%s with status %02h on port %0d, %s on port %0d, port %0d first",
+                                   pair == 2 ? "TARGET" : "format error", statuses[s], p,
+                                   pair == 1 ? $sformatf("TARGET with status %02h", r[1 - p].status) : "good",
+                                   1 - p, first),
+                         cmd, first);
+
+            // the first failing end is reported
+            if (pair == 1 && first != p) begin
+              c.shows(CODE_TARGET, 1 - p, r[1 - p]);
+            end else begin
+              c.shows(pair == 2 ? CODE_TARGET : CODE_PROTOCOL, p, r[p]);
+            end
+            send(cmd);
+            cases.push_back(c);
+            index++;
+          end
+        end
+      end
+    end
+    drain(200000.0);
+    margin  = check_end_cases(cases);
+    closest = margin < closest ? margin : closest;
+    total  += cases.size();
+    cases.delete();
+
+    // Refused XFER_RDYs. The first of each port comes before the other
+    // port's TARGET failure. The second comes after the other port's good
+    // response, since its target holds the XFER_RDY back until then.
+    held.delete();
+    for (int p = 0; p < 2; p++) begin
+      cmd = new_command(1024);
+      cmd.plan[p].xfer_fault    = XFER_ZERO;
+      cmd.plan[p].fault_after   = 0;
+      r[1 - p]                  = target_failure(index, statuses[2 * p + 1]);
+      cmd.plan[1 - p].rsp       = r[1 - p];
+      cmd.plan[1 - p].rsp_delay = ORDER_GAP_CYCLES;
+      c = end_case($sformatf("refused XFER_RDY on port %0d, then TARGET with status %02h on port %0d",
+                             p, r[1 - p].status, 1 - p), cmd, p);
+      c.shows(CODE_PROTOCOL, p, null);
+      send(cmd);
+      cases.push_back(c);
+      index++;
+
+      cmd = new_command(1024);
+      cmd.plan[p].xfer_fault  = XFER_WRONG_OFFSET;
+      cmd.plan[p].fault_after = 0;
+      cmd.plan[p].hold        = 1;
+      c = end_case($sformatf("good response on port %0d, then refused XFER_RDY on port %0d", 1 - p, p), cmd, 1 - p);
+      c.shows(CODE_PROTOCOL, p, null);
+      send(cmd);
+      cases.push_back(c);
+      held.push_back(cmd);
+    end
+    start = now_ns();
+    for (int p = 0; p < 2; p++) begin
+      while ((held[p].exchange[1 - p] == null || held[p].exchange[1 - p].open) && now_ns() - start < 50000.0) begin
+        wait_ns(50.0);
+      end
+    end
+    wait_ns(2000.0);
+    for (int p = 0; p < 2; p++) begin
+      held[p].plan[p].hold = 0;
+    end
+    drain(100000.0);
+    margin  = check_end_cases(cases);
+    closest = margin < closest ? margin : closest;
+    total  += cases.size();
+    cases.delete();
+
+    // Port resets. The first command of each port ends on the other port
+    // with a good response before the reset. The second's TARGET failure
+    // on the other port is held until the sweep has ended.
+    for (int p = 0; p < 2; p++) begin
+      held.delete();
+      cmd = new_command(1024);
+      cmd.plan[p].hold = 1;
+      c = end_case($sformatf("good response on port %0d, then port %0d reset", 1 - p, p), cmd, 1 - p);
+      c.shows(CODE_PORT_RESET, p, null);
+      send(cmd);
+      cases.push_back(c);
+      held.push_back(cmd);
+
+      cmd = new_command(1024);
+      cmd.plan[p].hold         = 1;
+      r[1 - p]                 = target_failure(index, statuses[2 - p]);
+      cmd.plan[1 - p].rsp      = r[1 - p];
+      cmd.plan[1 - p].rsp_hold = 1;
+      c = end_case($sformatf("port %0d reset, then TARGET with status %02h on port %0d", p, r[1 - p].status, 1 - p), cmd, p);
+      c.shows(CODE_PORT_RESET, p, null);
+      send(cmd);
+      cases.push_back(c);
+      held.push_back(cmd);
+      index++;
+
+      start = now_ns();
+      while (!reset_cases_ready(held, p) && now_ns() - start < 50000.0) begin
+        wait_ns(50.0);
+      end
+      if (!reset_cases_ready(held, p)) begin
+        fail($sformatf("protocol_status: the port %0d reset cases did not reach their start within 50000 ns", p));
+      end
+      wait_ns(2000.0);
+      port_reset_pulse(p, PORT_RESET_NS);
+      wait_ns(SWEEP_NS + 1000.0);
+      void'(target[1 - p].release_responses());
+      drain(100000.0);
+    end
+    margin  = check_end_cases(cases);
+    closest = margin < closest ? margin : closest;
+    total  += cases.size();
+    cases.delete();
+
+    // Timeouts with TIMEOUT 1. The first two come after the other port's
+    // good response.
+    restart_ticks(1, first_tick);
+    targets(POLICY_OLDEST, 4, 0, 0, 2, 20, 10, 40, 0);
+    for (int p = 0; p < 2; p++) begin
+      cmd = new_command(1024);
+      cmd.plan[p].stop_after = 0;
+      c = end_case($sformatf("good response on port %0d, then timeout on port %0d", 1 - p, p), cmd, 1 - p);
+      c.shows(CODE_TIMEOUT, p, null);
+      send(cmd);
+      cases.push_back(c);
+    end
+    drain(100000.0);
+
+    // For the other two, the other port's target asks for 512-byte bursts
+    // about 3.5 us apart, so that its exchange stays active past the
+    // timeout and its TARGET failure comes after it.
+    targets(POLICY_OLDEST, 4, 0, 0, 1500, 1600, 10, 40, 0);
+    for (int p = 0; p < 2; p++) begin
+      cmd = new_command(4096);
+      cmd.plan[p].stop_after      = 0;
+      cmd.plan[1 - p].burst_bytes = 512;
+      r[1 - p]                    = target_failure(index, statuses[3 - p]);
+      cmd.plan[1 - p].rsp         = r[1 - p];
+      c = end_case($sformatf("timeout on port %0d, then TARGET with status %02h on port %0d", p, r[1 - p].status, 1 - p), cmd, p);
+      c.shows(CODE_TIMEOUT, p, null);
+      send(cmd);
+      cases.push_back(c);
+      index++;
+    end
+    drain(200000.0);
+    margin  = check_end_cases(cases);
+    closest = margin < closest ? margin : closest;
+    total  += cases.size();
+    cases.delete();
+
+    reg_write(REG_TIMEOUT, 32'h0000_0400);
+    targets(POLICY_OLDEST, 4, 0, 0, 2, 20, 10, 40, 0);
+    $display("protocol_status: %0d cases, the ends of each at least %0.1f ns apart in the named order",
+             total, closest);
+    check_registers();
+  endtask
+
   // ==========================================================================
   // run
   // ==========================================================================
@@ -2275,10 +2595,12 @@
       "workload":      test_workload();
       "random":        test_random();
       // the sign-off bench takes at most twelve runs, so the sense cases
-      // of ECO 3 follow the error cases in their run
+      // of ECO 3 and the status cases of ECO 4 follow the error cases in
+      // their run
       "errors": begin
         test_errors();
         test_sense();
+        test_protocol_status();
       end
       "timeout":       test_timeout();
       "port_reset":    test_port_reset();
@@ -2289,6 +2611,7 @@
       "interleave":    test_interleave();
       "context_stall": test_context_stall();
       "sense":         test_sense();
+      "protocol_status": test_protocol_status();
       default:         fail($sformatf("unknown test '%s'", test_name));
     endcase
   endtask
--- a/tb/mre_tb_pkg.sv
+++ b/tb/mre_tb_pkg.sv
@@ -7,10 +7,10 @@
   import mre_pkg::*;
   import mre_reference::*;
 
-  // ID register of release 1.3, maize_mre interface section 4.2. It is
+  // ID register of release 1.4, maize_mre interface section 4.2. It is
   // typed here and not taken from the design's package, so that a wrong
   // value there fails the bench.
-  localparam logic [31:0] ID_EXPECTED = 32'h4D52_4502;
+  localparam logic [31:0] ID_EXPECTED = 32'h4D52_4503;
 
   // ==========================================================================
   // random source, the same sequence in every simulator
@@ -138,6 +138,39 @@
     endfunction
   endclass
 
+  // ==========================================================================
+  // one command of the protocol status test, the port whose end must reach
+  // the merger first, and the completion fields that it shows
+  // ==========================================================================
+  class mre_status_case;
+    string         name;
+    mre_tb_command cmd;
+    int            first;
+    logic [2:0]    code;
+    int            port;
+    logic [7:0]    status;
+    logic [3:0]    sense_key;
+    logic [7:0]    asc;
+    logic [7:0]    ascq;
+
+    // the fields of a TARGET end come from its response, those of any
+    // other end are 0
+    function void shows(logic [2:0] code, int port, mre_response r);
+      this.code      = code;
+      this.port      = port;
+      this.status    = 0;
+      this.sense_key = 0;
+      this.asc       = 0;
+      this.ascq      = 0;
+      if (code == CODE_TARGET) begin
+        this.status    = r.status;
+        this.sense_key = r.sense_key;
+        this.asc       = r.asc;
+        this.ascq      = r.ascq;
+      end
+    endfunction
+  endclass
+
   // ==========================================================================
   // settings and observations of the agents
   // ==========================================================================
