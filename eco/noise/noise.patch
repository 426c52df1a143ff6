diff -ruN a/rtl/chest.sv b/rtl/chest.sv
--- a/rtl/chest.sv
+++ b/rtl/chest.sv
@@ -56,6 +56,8 @@
   logic [1:0] status_cls0;
   logic [1:0] status_cls1;
   logic [7:0] status_count;
+  logic [31:0] status_noise;
+  logic [3:0] status_passes;
   cfg_t       cfg_pending;
   cfg_t       cfg;
   logic       slot_start;
@@ -64,6 +66,8 @@
   logic       last_err;
   logic [1:0] cls0;
   logic [1:0] cls1;
+  logic [34:0] noise_total;
+  logic [3:0] noise_passes;
 
   chest_ahb u_ahb (
     .hclk          (hclk),
@@ -90,7 +94,9 @@
     .status_err    (status_err),
     .status_cls0   (status_cls0),
     .status_cls1   (status_cls1),
-    .status_count  (status_count)
+    .status_count  (status_count),
+    .status_noise  (status_noise),
+    .status_passes (status_passes)
   );
 
   chest_cdc u_cdc (
@@ -112,13 +118,17 @@
     .status_cls0     (status_cls0),
     .status_cls1     (status_cls1),
     .status_count    (status_count),
+    .status_noise    (status_noise),
+    .status_passes   (status_passes),
     .cfg_pending     (cfg_pending),
     .cfg             (cfg),
     .slot_start      (slot_start),
     .slot_done       (slot_done),
     .last_err        (last_err),
     .cls0            (cls0),
-    .cls1            (cls1)
+    .cls1            (cls1),
+    .noise_total     (noise_total),
+    .noise_passes    (noise_passes)
   );
 
   // Ingress and the transpose banks' write port
@@ -264,6 +274,7 @@
   logic [31:0]  pdp_x0;
   logic [31:0]  pdp_x1;
   logic         pdp_done;
+  logic         pass_first;
   logic [255:0] keep_mask;
   logic [3:0]   exp0;
   logic [3:0]   exp1;
@@ -274,6 +285,8 @@
     .scan_en      (scan_en),
     .cfg          (cfg),
     .pdp_start    (pdp_start),
+    .pass_first   (pass_first),
+    .slot_done    (slot_done),
     .pdp_rd_valid (pdp_rd_valid),
     .pdp_rd_k     (pdp_rd_k),
     .pdp_x0       (pdp_x0),
@@ -281,7 +294,9 @@
     .pdp_done     (pdp_done),
     .keep_mask    (keep_mask),
     .exp0         (exp0),
-    .exp1         (exp1)
+    .exp1         (exp1),
+    .noise_total  (noise_total),
+    .noise_passes (noise_passes)
   );
 
   // Interpolation
@@ -414,4 +429,8 @@
 
   assign est_valid = egress_valid & ~rst;
 
+  // Passes of a slot, from the segment record that the PDP works on
+  assign pass_first = ~unl_seg_sym & (unl_seg_index == 3'd0);
+
+
 endmodule
diff -ruN a/rtl/chest_ahb.sv b/rtl/chest_ahb.sv
--- a/rtl/chest_ahb.sv
+++ b/rtl/chest_ahb.sv
@@ -36,7 +36,9 @@
   input  logic        status_err,
   input  logic [1:0]  status_cls0,
   input  logic [1:0]  status_cls1,
-  input  logic [7:0]  status_count
+  input  logic [7:0]  status_count,
+  input  logic [31:0] status_noise,
+  input  logic [3:0]  status_passes
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4348_4553;
@@ -50,6 +52,7 @@
   localparam logic [3:0] INDEX_DMRS = 4'd6;
   localparam logic [3:0] INDEX_PDP = 4'd7;
   localparam logic [3:0] INDEX_DOPPLER = 4'd8;
+  localparam logic [3:0] INDEX_NOISE = 4'd9;
 
   // Address phase decode
   logic       address_taken;
@@ -58,7 +61,7 @@
   logic [3:0] address_lanes;
 
   assign address_taken = ahb_hready & ahb_hsel & ahb_htrans[1];
-  assign address_mapped = (ahb_haddr[11:6] == 6'd0) & (ahb_haddr[5:2] <= INDEX_DOPPLER);
+  assign address_mapped = (ahb_haddr[11:6] == 6'd0) & (ahb_haddr[5:2] <= INDEX_NOISE);
 
   always_comb begin
     case (ahb_hsize)
@@ -236,6 +239,8 @@
   logic [1:0] class0;
   logic [1:0] class1;
   logic [7:0] slot_count;
+  logic [31:0] noise;
+  logic [3:0] passes;
 
   assign irq_enable_next = ~rst & ((write_ctrl & data_lanes[0]) ? ahb_hwdata[1] : irq_enable);
 
@@ -255,10 +260,14 @@
       class0 <= 2'd2;
       class1 <= 2'd2;
       slot_count <= 8'd0;
+      noise <= 32'd0;
+      passes <= 4'd0;
     end else if (status_take) begin
       class0 <= status_cls0;
       class1 <= status_cls1;
       slot_count <= status_count;
+      noise <= status_noise;
+      passes <= status_passes;
     end
   end
 
@@ -268,12 +277,13 @@
       INDEX_ID: ahb_hrdata = ID_VALUE;
       INDEX_CTRL: ahb_hrdata = {30'd0, irq_enable, commit_cfg.enable};
       INDEX_COMMIT: ahb_hrdata = {31'd0, commit_pending | commit_busy};
-      INDEX_STATUS: ahb_hrdata = {core_reset, 7'd0, slot_count, 8'd0, class1, class0, 2'd0, last_err, slot_done};
+      INDEX_STATUS: ahb_hrdata = {core_reset, 7'd0, slot_count, 4'd0, passes, class1, class0, 2'd0, last_err, slot_done};
       INDEX_BAND: ahb_hrdata = {7'd0, commit_cfg.start_prb, 9'd0, commit_cfg.nprb_div4};
       INDEX_SCRAMBLE: ahb_hrdata = {15'd0, commit_cfg.n_scid, commit_cfg.n_id};
       INDEX_DMRS: ahb_hrdata = {9'd0, commit_cfg.slot_num, 5'd0, commit_cfg.l1_sel, 7'd0, commit_cfg.l0_sel};
       INDEX_PDP: ahb_hrdata = {8'd0, commit_cfg.thresh, 1'b0, commit_cfg.win_pre, 1'b0, commit_cfg.win_post};
       INDEX_DOPPLER: ahb_hrdata = {20'd0, commit_cfg.shift_med, 4'd0, commit_cfg.shift_slow};
+      INDEX_NOISE: ahb_hrdata = noise;
       default: ahb_hrdata = 32'd0;
     endcase
   end
diff -ruN a/rtl/chest_cdc.sv b/rtl/chest_cdc.sv
--- a/rtl/chest_cdc.sv
+++ b/rtl/chest_cdc.sv
@@ -30,6 +30,8 @@
   output logic [1:0] status_cls0,
   output logic [1:0] status_cls1,
   output logic [7:0] status_count,
+  output logic [31:0] status_noise,
+  output logic [3:0] status_passes,
 
   // Core side
   output cfg_t       cfg_pending,
@@ -38,7 +40,9 @@
   input  logic       slot_done,
   input  logic       last_err,
   input  logic [1:0] cls0,
-  input  logic [1:0] cls1
+  input  logic [1:0] cls1,
+  input  logic [34:0] noise_total,
+  input  logic [3:0] noise_passes
 );
 
   // Register reset values, already inside the clamp limits
@@ -153,7 +157,9 @@
   logic        status_busy;
   logic        status_req;
   logic        status_ack;
-  logic [13:0] status_data;
+  logic [49:0] status_data;
+  logic [31:0] noise;
+  logic [3:0]  passes;
 
   assign status_start = (done_pending | err_pending) & ~status_busy & ~core_clear;
 
@@ -175,12 +181,24 @@
     end
   end
 
+  // Noise and pass count of the slot that slot_count counts, published at
+  // the same edge
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      noise <= '0;
+      passes <= '0;
+    end else if (slot_done) begin
+      noise <= noise_total[34:3] + {31'd0, noise_total[2] & ((|noise_total[1:0]) | noise_total[3])};
+      passes <= noise_passes;
+    end
+  end
+
   // Classes are sampled when the transfer starts, at least a cycle after slot_done.
-  chest_toggle_send #(.WIDTH(14)) u_status_send (
+  chest_toggle_send #(.WIDTH(50)) u_status_send (
     .clk   (clk),
     .clear (core_clear),
     .start (status_start),
-    .load  ({done_pending, err_pending, cls0, cls1, slot_count}),
+    .load  ({passes, noise, done_pending, err_pending, cls0, cls1, slot_count}),
     .ack   (status_ack),
     .req   (status_req),
     .data  (status_data),
@@ -200,5 +218,7 @@
   assign status_cls0 = status_data[11:10];
   assign status_cls1 = status_data[9:8];
   assign status_count = status_data[7:0];
+  assign status_noise = status_data[45:14];
+  assign status_passes = status_data[49:46];
 
 endmodule
diff -ruN a/rtl/chest_pdp.sv b/rtl/chest_pdp.sv
--- a/rtl/chest_pdp.sv
+++ b/rtl/chest_pdp.sv
@@ -2,7 +2,8 @@
 // writes the tap power to the RAM and sums the noise taps 64 to 191. Pass C
 // then reads the window taps again, from the RAM and from the banks, keeps
 // those whose power stands above the noise floor, and tracks the largest part
-// of each stream over the kept taps to set the block exponents.
+// of each stream over the kept taps to set the block exponents. The floors of
+// a slot's passes are summed for the NOISE register.
 module chest_pdp
   import chest_pkg::*;
 (
@@ -12,6 +13,8 @@
   input  cfg_t         cfg,
 
   input  logic         pdp_start,
+  input  logic         pass_first,
+  input  logic         slot_done,
   output logic         pdp_rd_valid,
   output logic [7:0]   pdp_rd_k,
   input  logic [31:0]  pdp_x0,
@@ -20,7 +23,9 @@
   output logic         pdp_done,
   output logic [255:0] keep_mask,
   output logic [3:0]   exp0,
-  output logic [3:0]   exp1
+  output logic [3:0]   exp1,
+  output logic [34:0]  noise_total,
+  output logic [3:0]   noise_passes
 );
 
   typedef enum logic [2:0] {
@@ -262,6 +267,28 @@
     end
   end
 
+  // Slot's noise: the first pass after a total was published restarts the
+  // sum, and the total holds after a slot's last pass until then
+  logic noise_restart;
+
+  always_ff @(posedge clk) begin
+    if (rst || slot_done) begin
+      noise_restart <= 1'b1;
+    end else if (pdp_done) begin
+      noise_restart <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      noise_total <= '0;
+      noise_passes <= '0;
+    end else if (pdp_done) begin
+      noise_total <= (noise_restart ? 35'd0 : noise_total) + 35'(noise_floor);
+      noise_passes <= (noise_restart ? 4'd0 : noise_passes) + 4'd1;
+    end
+  end
+
   // Power RAM
   logic       ram_ce;
   logic       ram_we;
@@ -322,6 +349,11 @@
     end
   end
 
+  // Slots must not overlap: a slot's first pass comes after the previous
+  // slot's total was published at its slot_done
+  assert property (@(posedge clk) disable iff (rst !== 1'b0)
+    pdp_start && pass_first |-> noise_restart);
+
   // The RAM has one port: pass C may only read once pass A's writes are done
   assert property (@(posedge clk) disable iff (rst !== 1'b0)
     !(power_valid && pdp_rd_valid && state == PDP_PASS_C));
