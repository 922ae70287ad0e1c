--- a/tb/lory_bfd_tb.sv
+++ b/tb/lory_bfd_tb.sv
@@ -36,6 +36,9 @@
   localparam logic [7:0] F_OPTIONAL = 8'h04;
   localparam logic [7:0] F_WINDOW = 8'h08;
   localparam logic [7:0] F_LOWEST = 8'h10;
+  // The report here is data[63:0] or data[127:64], where both outcomes of a
+  // request are correct. A second word of 0 stands for no report at all.
+  localparam logic [7:0] F_EITHER = 8'h20;
 
   localparam logic [7:0] F_DRAIN = 8'h01;
   localparam logic [7:0] F_AHB_ONLY = 8'h02;
@@ -54,6 +57,9 @@
   // read whose value depends on the response of the last KIND_AFTER_FABRIC
   // transfer: data[31:0] after ERROR, data[63:32] after OKAY
   localparam int KIND_BY_OUTCOME = 7;
+  // read whose value depends on the outcome of the last F_EITHER report:
+  // data[31:0] after its first word, data[63:32] after the second
+  localparam int KIND_BY_REPORT = 8;
 
   localparam int HOOK_SWEEP_START = 1;
   localparam int HOOK_BEAM_CYCLES = 2;
@@ -73,6 +79,10 @@
   // A transfer starting this many core cycles into a core reset must get ERROR
   localparam longint CORE_RESET_SETTLE = 12;
 
+  // An F_EITHER report whose second outcome is no report is taken as absent
+  // once the stream has been quiet this long
+  localparam longint EITHER_QUIET = 300;
+
   // Inputs change shortly after the clock edge, so that flops behind gated
   // clocks never race the bench in zero-delay simulation
   localparam realtime DRIVE_DELAY = 0.1;
@@ -166,9 +176,10 @@
   // queues also build in simulators without queues of structures
   typedef logic [239:0] entry_t;
 
-  // {epoch[31:0], window[31:0], flags[7:0], word[63:0]}, with the SINR_EFF
-  // window as {high[15:0], low[15:0]}
-  typedef logic [135:0] expect_t;
+  // {epoch[31:0], other[63:0], window[31:0], flags[7:0], word[63:0]}, with the
+  // SINR_EFF window as {high[15:0], low[15:0]} and the F_EITHER alternative
+  // in other
+  typedef logic [199:0] expect_t;
 
   entry_t  beat_queue[$];
   entry_t  ahb_queue[$];
@@ -251,6 +262,8 @@
   logic [31:0] captured;
   int          lanes;
   bit          outcome_error;
+  bit          either_second;
+  longint      last_report_cycle;
   logic        last_readyout;
   logic        last_resp;
 
@@ -273,7 +286,11 @@
   endfunction
 
   function automatic int expect_epoch(expect_t e);
-    return int'(e[135:104]);
+    return int'(e[199:168]);
+  endfunction
+
+  function automatic logic [63:0] expect_other(expect_t e);
+    return e[167:104];
   endfunction
 
   function automatic logic [31:0] expect_window(expect_t e);
@@ -447,6 +464,8 @@
     slave_owns_ready = 1;
     bus_shared = 0;
     outcome_error = 0;
+    either_second = 0;
+    last_report_cycle = 0;
     last_readyout = 1;
     last_resp = 0;
     sinr_seen = 0;
@@ -636,6 +655,7 @@
 
     word = s_rpt_data;
     reports_received = reports_received + 1;
+    last_report_cycle = cycle;
     if (verbose)
       $display("cycle %0d: report %016h", rpt_valid_since, word);
     if (word[63:60] == 4'd4) begin
@@ -652,6 +672,19 @@
       if (ctrl_expect.size() == 0)
         fail($sformatf("unexpected report %016h", word));
       front = ctrl_expect.pop_front();
+      if ((expect_flags(front) & F_EITHER) != 0) begin
+        either_second = word !== expect_word(front);
+        if (either_second && expect_other(front) == 64'd0) begin
+          if (ctrl_expect.size() == 0)
+            fail($sformatf("unexpected report %016h", word));
+          front = ctrl_expect.pop_front();
+        end else if (either_second && word !== expect_other(front)) begin
+          fail($sformatf("report %0d: expected %016h or %016h, got %016h", reports_received, expect_word(front),
+                         expect_other(front), word));
+        end else if (either_second) begin
+          front[63:0] = expect_other(front);
+        end
+      end
       physical_checks(front, word);
       if (expect_word(front) !== word)
         fail($sformatf("report %0d: expected %016h, got %016h (%s)", reports_received, expect_word(front), word,
@@ -875,7 +908,8 @@
   endtask
 
   function automatic bit waits_allowed(int kind);
-    return kind <= KIND_SEQ || kind == KIND_EARLY || kind == KIND_AFTER_FABRIC || kind == KIND_BY_OUTCOME;
+    return kind <= KIND_SEQ || kind == KIND_EARLY || kind == KIND_AFTER_FABRIC || kind == KIND_BY_OUTCOME
+           || kind == KIND_BY_REPORT;
   endfunction
 
   function automatic void complete(entry_t op, logic resp, logic [31:0] rdata);
@@ -915,6 +949,11 @@
       if (rdata !== value)
         fail($sformatf("%s: got %08h, expected %08h after %s (a transfer answered OKAY must take effect)", name,
                        rdata, value, outcome_error ? "ERROR" : "OKAY"));
+    end else if (kind_of(command_of(op)) == KIND_BY_REPORT) begin
+      value = either_second ? data[63:32] : data[31:0];
+      if (rdata !== value)
+        fail($sformatf("%s: got %08h, expected %08h after the %s outcome of the last report with two", name, rdata,
+                       value, either_second ? "second" : "first"));
     end else if ((flags & F_ALTERNATIVES) != 0) begin
       matched = 0;
       for (int i = 0; i < int'(re_of(command_of(op))); i++)
@@ -964,15 +1003,29 @@
            && !fab_reset_requested && !fab_release_pending && !trigger_armed && !trigger_counting;
   endfunction
 
+  function automatic bit may_be_absent(expect_t e);
+    return (expect_flags(e) & F_EITHER) != 0 && expect_other(e) == 64'd0;
+  endfunction
+
   function automatic bit expectations_done();
-    if (ctrl_expect.size() != 0)
-      return 0;
+    foreach (ctrl_expect[i])
+      if (!may_be_absent(ctrl_expect[i]) || cycle - last_report_cycle < EITHER_QUIET)
+        return 0;
     foreach (abort_expect[i])
       if ((expect_flags(abort_expect[i]) & F_OPTIONAL) == 0)
         return 0;
     return 1;
   endfunction
 
+  // Reports still awaited once the stream is quiet can only be absent ones
+  function automatic void settle_absent();
+    while (ctrl_expect.size() > 0 && may_be_absent(ctrl_expect[0])) begin
+      void'(ctrl_expect.pop_front());
+      either_second = 1;
+      ctrl_in_group = 0;
+    end
+  endfunction
+
   // Progress on any interface restarts the wait timeouts
   function automatic longint progress();
     return longint'(ahb_done) + beats_accepted + reports_received;
@@ -1068,7 +1121,7 @@
           beat_queue.push_back(entry);
         end
         OP_EXPECT: begin
-          expectation = {32'(core_epoch), data[95:64], flags, data[63:0]};
+          expectation = {32'(core_epoch), data[127:64], data[95:64], flags, data[63:0]};
           if ((flags & F_OPTIONAL) != 0)
             optional_aborts++;
           if ((flags & F_ABORT) != 0)
@@ -1090,6 +1143,8 @@
             if (waited > SYNC_TIMEOUT)
               fail(sync_message());
           end
+          if ((flags & F_DRAIN) != 0)
+            settle_absent();
           repeat (int'(arg)) @(posedge core_clk);
         end
         OP_WAIT: begin
@@ -1320,6 +1375,7 @@
       if (waited > SYNC_TIMEOUT)
         fail(sync_message());
     end
+    settle_absent();
     repeat (200) @(posedge core_clk);
     if (ctrl_expect.size() != 0 || abort_expect.size() != 0)
       fail("reports still expected at the end");
