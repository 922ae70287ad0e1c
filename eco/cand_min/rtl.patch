--- a/rtl/lory_bfd.sv
+++ b/rtl/lory_bfd.sv
@@ -135,6 +135,7 @@
   logic [7:0]  rs_enable;
   logic [47:0] rs_beam;
   logic [7:0]  fail_clear;
+  logic [15:0] cand_min;
   logic [7:0]  irq_mask;
 
   // Control status
@@ -320,6 +321,7 @@
     .rs_enable             (rs_enable),
     .rs_beam               (rs_beam),
     .fail_clear            (fail_clear),
+    .cand_min              (cand_min),
     .fail_status           (fail_status),
     .rs_state              (rs_state),
     .top_valid             (top_valid),
@@ -407,6 +409,7 @@
   ) u_regs (
     .clk                (core_clk),
     .reset              (core_reset),
+    .scan_en            (scan_en),
     .bridge_req         (bridge_req),
     .bridge_write       (bridge_write),
     .bridge_addr        (bridge_addr),
@@ -428,6 +431,7 @@
     .rs_beam            (rs_beam),
     .irq_mask           (irq_mask),
     .fail_clear         (fail_clear),
+    .cand_min           (cand_min),
     .fail_status        (fail_status),
     .rs_state           (rs_state),
     .top_valid          (top_valid),
--- a/rtl/lory_ctrl.sv
+++ b/rtl/lory_ctrl.sv
@@ -18,6 +18,7 @@
   input  logic [7:0]   rs_enable,
   input  logic [47:0]  rs_beam,
   input  logic [7:0]   fail_clear,
+  input  logic [15:0]  cand_min,
   output logic [7:0]   fail_status,
   output logic [255:0] rs_state,
   output logic [3:0]   top_valid,
@@ -381,7 +382,13 @@
   logic   scan_final;
   logic   scan_done;
 
-  assign new_entry = '{valid: in_sync, beam: beam, sinr: sinr};
+  // A beam is eligible for the top four when it is in sync and its SINR is at
+  // least the threshold. The threshold compare is registered with the others.
+  logic sinr_eligible;
+  logic eligible;
+
+  assign eligible  = in_sync & sinr_eligible;
+  assign new_entry = '{valid: eligible, beam: beam, sinr: sinr};
 
   always_comb begin
     for (int j = 0; j < 4; j++) begin
@@ -402,6 +409,7 @@
       top_ahead[j] <= ahead_of(top[j], new_entry);
       top_above[j] <= $signed(top[j].sinr) > $signed(sinr);
     end
+    sinr_eligible <= $signed(sinr) >= $signed(cand_min);
   end
 
   // List stage: the top four without this beam, closed up, then the insertion
@@ -436,7 +444,8 @@
       scan_pending_written <= result_written[scan_pointer];
     end
     if (scan_pending) begin
-      scan_entry.valid <= scan_pending_written & memory_read_data[31] & memory_read_data[24] & memory_read_data[26];
+      scan_entry.valid <= scan_pending_written & memory_read_data[31] & memory_read_data[24] & memory_read_data[26]
+                        & ($signed(memory_read_data[15:0]) >= $signed(cand_min));
       scan_entry.beam  <= scan_pending_beam;
       scan_entry.sinr  <= memory_read_data[15:0];
       scan_entry_last  <= scan_pending_beam == 6'd63;
@@ -465,7 +474,7 @@
   end
 
   always_ff @(posedge clk) begin
-    worsened <= (|member) & (~in_sync | (|(member & top_above)));
+    worsened <= (|member) & (~eligible | (|(member & top_above)));
     if (state == RESCAN) begin
       top_changed <= differs(next_top, top);
     end else begin
--- a/rtl/lory_regs.sv
+++ b/rtl/lory_regs.sv
@@ -8,6 +8,7 @@
 ) (
   input  logic         clk,
   input  logic         reset,
+  input  logic         scan_en,
 
   input  logic         bridge_req,
   input  logic         bridge_write,
@@ -31,6 +32,7 @@
   output logic [47:0]  rs_beam,
   output logic [7:0]   irq_mask,
   output logic [7:0]   fail_clear,
+  output logic [15:0]  cand_min,
 
   input  logic [7:0]   fail_status,
   input  logic [255:0] rs_state,
@@ -121,7 +123,7 @@
   logic [5:0]  word;
   logic        result_high;
   logic        register_space;
-  logic [14:0] control_select;
+  logic [15:0] control_select;
   logic [7:0]  rs_config_select;
   logic [7:0]  rs_state_select;
   logic [3:0]  top_select;
@@ -137,7 +139,7 @@
 
   always_ff @(posedge clk) begin
     if (state == DECODE) begin
-      for (int i = 0; i < 15; i++) begin
+      for (int i = 0; i < 16; i++) begin
         control_select[i] <= register_space & (word == 6'(i));
       end
       for (int i = 0; i < 8; i++) begin
@@ -217,6 +219,26 @@
     end
   end
 
+  // Candidate threshold
+  // The 16 threshold flops load only on their own write and in reset, so they
+  // sit behind a clock gate of their own instead of an enable multiplexer.
+  logic cand_min_clk;
+
+  lory_clock_gate u_cand_min_gate (
+    .clk       (clk),
+    .enable    (reset | (register_write & control_select[15])),
+    .scan_en   (scan_en),
+    .gated_clk (cand_min_clk)
+  );
+
+  always_ff @(posedge cand_min_clk) begin
+    if (reset) begin
+      cand_min <= 16'h8000;
+    end else begin
+      cand_min <= write_data[15:0];
+    end
+  end
+
   // Monitored reference signals
   for (genvar i = 0; i < 8; i++) begin : g_rs
     always_ff @(posedge clk) begin
@@ -276,7 +298,7 @@
   end
 
   // Register read
-  logic [31:0] control_word [15];
+  logic [31:0] control_word [16];
   logic [31:0] register_data;
 
   assign control_word[0] = ID_VALUE;
@@ -294,10 +316,11 @@
   assign control_word[12] = measured_count;
   assign control_word[13] = dropped_count;
   assign control_word[14] = aborted_count;
+  assign control_word[15] = {16'd0, cand_min};
 
   always_comb begin
     register_data = 32'd0;
-    for (int i = 0; i < 15; i++) begin
+    for (int i = 0; i < 16; i++) begin
       register_data = register_data | ({32{control_select[i]}} & control_word[i]);
     end
     for (int i = 0; i < 8; i++) begin
