diff -ruN a/rtl/agu.sv b/rtl/agu.sv
--- a/rtl/agu.sv	2026-12-26 05:22:44.422645197 +0000
+++ b/rtl/agu.sv	2026-12-26 05:22:44.605213496 +0000
@@ -9,6 +9,7 @@
   input  quad_payload_t cq_out_payload,
   input  lane_t [NUM_LANES-1:0] cq_out_lane,
   input  logic [NUM_LANES-1:0][ENTRY_W-1:0] cq_out_entry,
+  input  logic [NUM_TABLES-1:0] feedback_enable,
 
   output logic fo_valid,
   output logic [NUM_PIXELS*PIXEL_OUT_W-1:0] fo_data,
@@ -47,12 +48,17 @@
     end
   end
 
-  // feedback candidates per lookup
+  // feedback candidates per lookup, from enabled page tables only
   logic [NUM_LANES-1:0] candidate;
 
   always_comb begin
     for (int l = 0; l < NUM_LANES; l++) begin
-      candidate[l] = cq_out_valid & cq_out_lane[l].valid & (~cq_out_entry[l][24] | (cq_out_entry[l][23:20] > cq_out_payload.mip));
+      logic [2:0] select;
+      logic missing;
+
+      select = cq_out_lane[l].key[KEY_W-1:KEY_W-3];
+      missing = ~cq_out_entry[l][24] | (cq_out_entry[l][23:20] > cq_out_payload.mip);
+      candidate[l] = cq_out_valid & cq_out_lane[l].valid & missing & feedback_enable[select];
     end
   end
 
diff -ruN a/rtl/regs.sv b/rtl/regs.sv
--- a/rtl/regs.sv	2026-12-26 05:22:44.423650218 +0000
+++ b/rtl/regs.sv	2026-12-26 05:30:16.315063506 +0000
@@ -20,6 +20,7 @@
   output logic [2:0] frame_number,
   output logic [NUM_TABLES-1:0][ADDR_W-1:0] base,
   output logic [NUM_TABLES-1:0][3:0] last_mip,
+  output logic [NUM_TABLES-1:0] feedback_enable,
 
   input  logic ev_quad,
   input  logic [2:0] ev_lookups,
@@ -36,6 +37,8 @@
   localparam logic [9:0] REG_CONTROL = 10'h001;
   localparam logic [9:0] REG_STATUS = 10'h002;
   localparam logic [9:0] REG_CONFIG = 10'h003;
+  localparam logic [9:0] REG_FEEDBACK_ENABLE = 10'h004;
+  localparam logic [9:0] REG_FEEDBACK_WORKING = 10'h005;
   localparam logic [9:0] REG_STAGED = 10'h010;
   localparam logic [9:0] REG_WORKING = 10'h030;
   localparam logic [9:0] REG_COUNTER = 10'h080;
@@ -62,6 +65,9 @@
   logic [NUM_TABLES-1:0][7:0] staged_base_high;
   logic [NUM_TABLES-1:0][3:0] staged_last_mip;
   logic [NUM_TABLES-1:0] staged_write;
+  logic enable_write;
+  logic enable_clk;
+  logic [NUM_TABLES-1:0] staged_feedback_enable;
   logic working_clk;
 
   logic [COUNTERS-1:0][2:0] event_count;
@@ -160,7 +166,25 @@
     assign staged_last_mip[s] = mip;
   end
 
-  // working descriptors
+  // staged feedback enable
+  assign enable_write = request_valid && request_write && request_reg == REG_FEEDBACK_ENABLE;
+
+  vti_clock_gate u_enable_gate (
+    .clk(core_clk),
+    .enable(enable_write || rst),
+    .test_enable(scan_en),
+    .gated_clk(enable_clk)
+  );
+
+  always_ff @(posedge enable_clk) begin
+    if (rst) begin
+      staged_feedback_enable <= '1;
+    end else begin
+      staged_feedback_enable <= request_data[NUM_TABLES-1:0];
+    end
+  end
+
+  // working descriptors and feedback enable
   vti_clock_gate u_working_gate (
     .clk(core_clk),
     .enable(apply || rst),
@@ -172,7 +196,9 @@
     if (rst) begin
       base <= '0;
       last_mip <= '0;
+      feedback_enable <= '1;
     end else begin
+      feedback_enable <= staged_feedback_enable;
       for (int s = 0; s < NUM_TABLES; s++) begin
         base[s] <= {staged_base_high[s], staged_base_low[s]};
         last_mip[s] <= staged_last_mip[s];
@@ -236,6 +262,12 @@
     if (request_reg == REG_CONFIG) begin
       read_value = 32'(MQ_ENTRIES);
     end
+    if (request_reg == REG_FEEDBACK_ENABLE) begin
+      read_value = 32'(staged_feedback_enable);
+    end
+    if (request_reg == REG_FEEDBACK_WORKING) begin
+      read_value = 32'(feedback_enable);
+    end
     if (staged_hit && field == 2'd0) begin
       read_value = staged_base_low[table_index];
     end
diff -ruN a/rtl/vti.sv b/rtl/vti.sv
--- a/rtl/vti.sv	2026-12-26 05:22:44.423898734 +0000
+++ b/rtl/vti.sv	2026-12-26 05:22:46.426654774 +0000
@@ -59,6 +59,7 @@
   // descriptors and frame control
   logic [NUM_TABLES-1:0][ADDR_W-1:0] base;
   logic [NUM_TABLES-1:0][3:0] last_mip;
+  logic [NUM_TABLES-1:0] feedback_enable;
   logic [2:0] frame_number;
   logic frame_clear_req;
   logic frame_clear_done;
@@ -290,6 +291,7 @@
     .cq_out_payload(cq_out_payload),
     .cq_out_lane(cq_out_lane),
     .cq_out_entry(cq_out_entry),
+    .feedback_enable(feedback_enable),
     .fo_valid(fo_valid),
     .fo_data(fo_data),
     .cand_valid(cand_valid),
@@ -350,6 +352,7 @@
     .frame_number(frame_number),
     .base(base),
     .last_mip(last_mip),
+    .feedback_enable(feedback_enable),
     .ev_quad(ev_quad),
     .ev_lookups(ev_lookups),
     .ev_hits(ev_hits),
diff -ruN a/rtl/vti_pkg.sv b/rtl/vti_pkg.sv
--- a/rtl/vti_pkg.sv	2026-12-26 05:22:44.424030410 +0000
+++ b/rtl/vti_pkg.sv	2026-12-26 05:22:44.604715854 +0000
@@ -27,7 +27,7 @@
   // after a core reset, no L2 read for the fabric's maximum response time
   localparam int L2_MAX_RESPONSE_CYCLES = 512;
 
-  localparam logic [31:0] ID_VALUE = 32'h5654_4901;
+  localparam logic [31:0] ID_VALUE = 32'h5654_4902;
 
   // page key: {pt_sel, mip, page y, page x}
   function automatic logic [2:0] key_bank(input logic [KEY_W-1:0] key);
