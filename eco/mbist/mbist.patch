diff -ruN -x smoke a/rtl/build.log b/rtl/build.log
--- a/rtl/build.log	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/build.log	2026-12-25 03:05:34.846585938 +0000
@@ -0,0 +1,113 @@
+%Error: Cannot find file containing module: '/rtl/chest_pkg.sv'
+        ... See the manual at https://verilator.org/verilator_doc.html?v=5.046 for more assistance.
+        ... This may be because there's no search path specified with -I<dir>.
+        ... Looked in:
+             /rtl/chest_pkg.sv
+             /rtl/chest_pkg.sv.v
+             /rtl/chest_pkg.sv.sv
+             obj//rtl/chest_pkg.sv
+             obj//rtl/chest_pkg.sv.v
+             obj//rtl/chest_pkg.sv.sv
+%Warning-SPECIFYIGN: /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v:78:37: Ignoring unsupported: specify block construct
+   78 |    (negedge RESETN => (QN+:1'b1)) = 0;
+      |                                     ^
+                     ... For warning description see https://verilator.org/warn/SPECIFYIGN?v=5.046
+                     ... Use "/* verilator lint_off SPECIFYIGN */" and lint_on around source to disable this message.
+%Warning-SPECIFYIGN: /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v:538:31: Ignoring unsupported: specify block construct
+  538 |   (posedge CLK => (QN+:!D)) = 0;
+      |                               ^
+%Warning-SPECIFYIGN: /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v:568:31: Ignoring unsupported: specify block construct
+  568 |   (posedge CLK => (QN+:!D)) = 0;
+      |                               ^
+%Warning-SPECIFYIGN: /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v:598:31: Ignoring unsupported: specify block construct
+  598 |   (posedge CLK => (QN+:!D)) = 0;
+      |                               ^
+%Warning-SPECIFYIGN: /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v:627:29: Ignoring unsupported: specify block construct
+  627 |   (posedge CLK => (Q+:D)) = 0;
+      |                             ^
+%Warning-SPECIFYIGN: /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v:659:31: Ignoring unsupported: specify block construct
+  659 |   (negedge CLK => (QN+:!D)) = 0;
+      |                               ^
+%Warning-SPECIFYIGN: /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v:691:31: Ignoring unsupported: specify block construct
+  691 |   (negedge CLK => (QN+:!D)) = 0;
+      |                               ^
+%Warning-SPECIFYIGN: /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v:723:31: Ignoring unsupported: specify block construct
+  723 |   (negedge CLK => (QN+:!D)) = 0;
+      |                               ^
+%Warning-SPECIFYIGN: /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v:753:29: Ignoring unsupported: specify block construct
+  753 |   (negedge CLK => (Q+:D)) = 0;
+      |                             ^
+%Warning-SPECIFYIGN: /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v:781:14: Ignoring unsupported: specify block construct
+  781 |   (D => Q) = 0;
+      |              ^
+%Warning-SPECIFYIGN: /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v:808:14: Ignoring unsupported: specify block construct
+  808 |   (D => Q) = 0;
+      |              ^
+%Warning-SPECIFYIGN: /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v:835:14: Ignoring unsupported: specify block construct
+  835 |   (D => Q) = 0;
+      |              ^
+%Warning-SPECIFYIGN: /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v:863:14: Ignoring unsupported: specify block construct
+  863 |   (D => Q) = 0;
+      |              ^
+%Warning-SPECIFYIGN: /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v:891:14: Ignoring unsupported: specify block construct
+  891 |   (D => Q) = 0;
+      |              ^
+%Warning-SPECIFYIGN: /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v:919:14: Ignoring unsupported: specify block construct
+  919 |   (D => Q) = 0;
+      |              ^
+%Warning-SPECIFYIGN: /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v:962:36: Ignoring unsupported: specify block construct
+  962 |    (negedge CLK => (GCLK+:1'b0)) = 0;
+      |                                    ^
+%Warning-SPECIFYIGN: /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v:1014:36: Ignoring unsupported: specify block construct
+ 1014 |    (negedge CLK => (GCLK+:1'b0)) = 0;
+      |                                    ^
+%Warning-SPECIFYIGN: /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v:1066:36: Ignoring unsupported: specify block construct
+ 1066 |    (negedge CLK => (GCLK+:1'b0)) = 0;
+      |                                    ^
+%Warning-SPECIFYIGN: /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v:1118:36: Ignoring unsupported: specify block construct
+ 1118 |    (negedge CLK => (GCLK+:1'b0)) = 0;
+      |                                    ^
+%Warning-SPECIFYIGN: /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v:1170:36: Ignoring unsupported: specify block construct
+ 1170 |    (negedge CLK => (GCLK+:1'b0)) = 0;
+      |                                    ^
+%Warning-SPECIFYIGN: /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v:1222:36: Ignoring unsupported: specify block construct
+ 1222 |    (negedge CLK => (GCLK+:1'b0)) = 0;
+      |                                    ^
+%Warning-SPECIFYIGN: /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v:1274:36: Ignoring unsupported: specify block construct
+ 1274 |    (negedge CLK => (GCLK+:1'b0)) = 0;
+      |                                    ^
+%Warning-SPECIFYIGN: /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v:1326:36: Ignoring unsupported: specify block construct
+ 1326 |    (negedge CLK => (GCLK+:1'b0)) = 0;
+      |                                    ^
+%Warning-SPECIFYIGN: /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v:1378:36: Ignoring unsupported: specify block construct
+ 1378 |    (negedge CLK => (GCLK+:1'b0)) = 0;
+      |                                    ^
+%Warning-SPECIFYIGN: /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v:1430:36: Ignoring unsupported: specify block construct
+ 1430 |    (negedge CLK => (GCLK+:1'b0)) = 0;
+      |                                    ^
+%Warning-SPECIFYIGN: /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v:1505:57: Ignoring unsupported: specify block construct
+ 1505 |   (posedge CLK => (QN+:((SE && !SI) || (!SE && !D)))) = 0;
+      |                                                         ^
+%Warning-SPECIFYIGN: /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v:1588:57: Ignoring unsupported: specify block construct
+ 1588 |   (posedge CLK => (QN+:((SE && !SI) || (!SE && !D)))) = 0;
+      |                                                         ^
+%Warning-SPECIFYIGN: /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v:1671:57: Ignoring unsupported: specify block construct
+ 1671 |   (posedge CLK => (QN+:((SE && !SI) || (!SE && !D)))) = 0;
+      |                                                         ^
+%Warning-SPECIFYIGN: /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v:1754:57: Ignoring unsupported: specify block construct
+ 1754 |   (posedge CLK => (QN+:((SE && !SI) || (!SE && !D)))) = 0;
+      |                                                         ^
+%Warning-SPECIFYIGN: /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v:1839:57: Ignoring unsupported: specify block construct
+ 1839 |   (negedge CLK => (QN+:((SE && !SI) || (!SE && !D)))) = 0;
+      |                                                         ^
+%Warning-SPECIFYIGN: /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v:1924:57: Ignoring unsupported: specify block construct
+ 1924 |   (negedge CLK => (QN+:((SE && !SI) || (!SE && !D)))) = 0;
+      |                                                         ^
+%Warning-SPECIFYIGN: /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v:2009:57: Ignoring unsupported: specify block construct
+ 2009 |   (negedge CLK => (QN+:((SE && !SI) || (!SE && !D)))) = 0;
+      |                                                         ^
+%Warning-SPECIFYIGN: /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v:2094:57: Ignoring unsupported: specify block construct
+ 2094 |   (negedge CLK => (QN+:((SE && !SI) || (!SE && !D)))) = 0;
+      |                                                         ^
+%Error: Cannot find file containing module: 'smoke_tb.sv'
+%Error: Exiting due to 2 error(s)
diff -ruN -x smoke a/rtl/chest.sv b/rtl/chest.sv
--- a/rtl/chest.sv	2026-12-25 02:51:33.303894577 +0000
+++ b/rtl/chest.sv	2026-12-25 02:58:59.462642675 +0000
@@ -68,6 +68,17 @@
   logic [1:0] cls1;
   logic [34:0] noise_total;
   logic [3:0] noise_passes;
+  logic       mbist_start;
+  logic [MBIST_MEMS-1:0] mbist_select;
+  logic       mbist_busy;
+  logic       mbist_take;
+  logic [31:0] mbist_result;
+  logic       core_clear;
+  logic       test_start;
+  logic [MBIST_MEMS-1:0] test_select;
+  logic       test_result_start;
+  logic [31:0] test_result;
+  logic       test_result_busy;
 
   chest_ahb u_ahb (
     .hclk          (hclk),
@@ -96,7 +107,12 @@
     .status_cls1   (status_cls1),
     .status_count  (status_count),
     .status_noise  (status_noise),
-    .status_passes (status_passes)
+    .status_passes (status_passes),
+    .mbist_start   (mbist_start),
+    .mbist_select  (mbist_select),
+    .mbist_busy    (mbist_busy),
+    .mbist_take    (mbist_take),
+    .mbist_result  (mbist_result)
   );
 
   chest_cdc u_cdc (
@@ -128,7 +144,41 @@
     .cls0            (cls0),
     .cls1            (cls1),
     .noise_total     (noise_total),
-    .noise_passes    (noise_passes)
+    .noise_passes    (noise_passes),
+    .mbist_start     (mbist_start),
+    .mbist_select    (mbist_select),
+    .mbist_busy      (mbist_busy),
+    .mbist_take      (mbist_take),
+    .mbist_result    (mbist_result),
+    .core_clear      (core_clear),
+    .test_start      (test_start),
+    .test_select     (test_select),
+    .test_result_start (test_result_start),
+    .test_result     (test_result),
+    .test_result_busy (test_result_busy)
+  );
+
+  // Memory self-test
+  mbist_cmd_t            bist_cmd;
+  logic [MBIST_MEMS-1:0] bist_line;
+  logic [MBIST_MEMS-1:0] bist_fail;
+  logic [MBIST_MEMS-1:0] bist_select;
+
+  chest_mbist u_mbist (
+    .clk          (clk),
+    .clear        (core_clear),
+    .scan_en      (scan_en),
+    .start        (test_start),
+    .select       (test_select),
+    .enable_next  (cfg_pending.enable),
+    .slot_idle    (slot_idle),
+    .result_busy  (test_result_busy),
+    .result_start (test_result_start),
+    .result       (test_result),
+    .cmd          (bist_cmd),
+    .cmd_line     (bist_line),
+    .fail         (bist_fail),
+    .mem_select   (bist_select)
   );
 
   // Ingress and the transpose banks' write port
@@ -296,7 +346,12 @@
     .exp0         (exp0),
     .exp1         (exp1),
     .noise_total  (noise_total),
-    .noise_passes (noise_passes)
+    .noise_passes (noise_passes),
+    .bist_clear   (core_clear),
+    .bist_line    (bist_line[4]),
+    .bist_cmd     (bist_cmd),
+    .bist_select  (bist_select[4]),
+    .bist_fail    (bist_fail[4])
   );
 
   // Interpolation
@@ -371,7 +426,12 @@
     .ip_last        (ip_last),
     .ip_ready       (ip_ready),
     .cls0           (cls0),
-    .cls1           (cls1)
+    .cls1           (cls1),
+    .bist_clear     (core_clear),
+    .bist_line      (bist_line[6:5]),
+    .bist_cmd       (bist_cmd),
+    .bist_select    (bist_select[6:5]),
+    .bist_fail      (bist_fail[6:5])
   );
 
   // Transpose banks and sequencer
@@ -389,7 +449,9 @@
     .clk, .rst, .scan_en, .work_half,
     .xf_rd_en, .xf_rd_addr, .xf_rd_data, .xf_wr_en, .xf_wr_addr, .xf_wr_data,
     .pdp_rd_valid, .pdp_rd_k, .unl_rd_en, .unl_rd_pos, .pair_d0(pdp_x0), .pair_d1(pdp_x1),
-    .ing_valid, .ing_half, .ing_pos, .ing_d0, .ing_d1, .ing_ready
+    .ing_valid, .ing_half, .ing_pos, .ing_d0, .ing_d1, .ing_ready,
+    .bist_clear (core_clear), .bist_line (bist_line[3:0]), .bist_cmd,
+    .bist_select (bist_select[3:0]), .bist_fail (bist_fail[3:0])
   );
 
   chest_seq #(.TAG_W(TAG_W)) u_seq (
diff -ruN -x smoke a/rtl/chest_ahb.sv b/rtl/chest_ahb.sv
--- a/rtl/chest_ahb.sv	2026-12-25 02:51:33.303740628 +0000
+++ b/rtl/chest_ahb.sv	2026-12-25 02:54:37.081580168 +0000
@@ -38,7 +38,14 @@
   input  logic [1:0]  status_cls1,
   input  logic [7:0]  status_count,
   input  logic [31:0] status_noise,
-  input  logic [3:0]  status_passes
+  input  logic [3:0]  status_passes,
+
+  // Self-test
+  output logic        mbist_start,
+  output logic [MBIST_MEMS-1:0] mbist_select,
+  input  logic        mbist_busy,
+  input  logic        mbist_take,
+  input  logic [31:0] mbist_result
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4348_4553;
@@ -53,6 +60,8 @@
   localparam logic [3:0] INDEX_PDP = 4'd7;
   localparam logic [3:0] INDEX_DOPPLER = 4'd8;
   localparam logic [3:0] INDEX_NOISE = 4'd9;
+  localparam logic [3:0] INDEX_MBIST = 4'd10;
+  localparam logic [3:0] INDEX_MBIST_RESULT = 4'd11;
 
   // Address phase decode
   logic       address_taken;
@@ -61,7 +70,7 @@
   logic [3:0] address_lanes;
 
   assign address_taken = ahb_hready & ahb_hsel & ahb_htrans[1];
-  assign address_mapped = (ahb_haddr[11:6] == 6'd0) & (ahb_haddr[5:2] <= INDEX_NOISE);
+  assign address_mapped = (ahb_haddr[11:6] == 6'd0) & (ahb_haddr[5:2] <= INDEX_MBIST_RESULT);
 
   always_comb begin
     case (ahb_hsize)
@@ -220,13 +229,59 @@
   logic go_write;
   logic commit_pending;
 
+  logic commit_ahead;
+  logic start_reads;
+
   assign go_write = write & (data_index == INDEX_COMMIT) & data_lanes[0] & ahb_hwdata[0];
-  assign commit_start = commit_pending & ~commit_busy & ~commit_hold;
+  assign commit_start = commit_pending & ~commit_busy & ~commit_hold & (commit_ahead | ~start_reads);
 
   always_ff @(posedge hclk) begin
     commit_pending <= hrst_n & (go_write | (commit_pending & ~commit_start));
   end
 
+  // Self-test start and result
+  // A commit written before the start goes first and one written after it
+  // waits for the result, so the two reach the core in the order written. The
+  // pending start is gated by the pin like the commit.
+  logic write_mbist;
+  logic start_write;
+  logic mbist_pending;
+  logic mbist_wait;
+  logic [31:0] result;
+
+  assign write_mbist = write & (data_index == INDEX_MBIST) & ~start_reads;
+  assign start_write = write_mbist & data_lanes[0] & ahb_hwdata[0];
+  assign start_reads = mbist_pending | mbist_wait;
+  assign mbist_start = mbist_pending & ~commit_ahead & ~commit_busy & ~mbist_busy & ~commit_hold;
+
+  always_ff @(posedge hclk) begin
+    mbist_pending <= hrst_n & (start_write | (mbist_pending & ~mbist_start));
+  end
+
+  always_ff @(posedge hclk) begin
+    if (rst) begin
+      commit_ahead <= 1'b0;
+      mbist_wait <= 1'b0;
+      mbist_select <= 7'h7f;
+      result <= 32'd0;
+    end else begin
+      commit_ahead <= (commit_ahead | (start_write & commit_pending)) & ~commit_start;
+      if (write_mbist & data_lanes[1]) begin
+        mbist_select <= ahb_hwdata[14:8];
+      end
+      if (mbist_start) begin
+        mbist_wait <= 1'b1;
+      end else if (mbist_take | core_reset) begin
+        mbist_wait <= 1'b0;
+      end
+      if (mbist_take) begin
+        result <= mbist_result;
+      end else if (mbist_wait & core_reset) begin
+        result <= 32'h0000_0004;
+      end
+    end
+  end
+
   // Status and interrupt
   // The interrupt is built from the flags' next values, so that it changes at
   // the same edge as the flags and their enables.
@@ -288,6 +343,8 @@
       INDEX_PDP: ahb_hrdata = {8'd0, commit_cfg.thresh, 1'b0, commit_cfg.win_pre, 1'b0, commit_cfg.win_post};
       INDEX_DOPPLER: ahb_hrdata = {20'd0, commit_cfg.shift_med, 4'd0, commit_cfg.shift_slow};
       INDEX_NOISE: ahb_hrdata = noise;
+      INDEX_MBIST: ahb_hrdata = {17'd0, mbist_select, 7'd0, start_reads};
+      INDEX_MBIST_RESULT: ahb_hrdata = result;
       default: ahb_hrdata = 32'd0;
     endcase
   end
diff -ruN -x smoke a/rtl/chest_cdc.sv b/rtl/chest_cdc.sv
--- a/rtl/chest_cdc.sv	2026-12-25 02:51:33.301817932 +0000
+++ b/rtl/chest_cdc.sv	2026-12-25 02:54:30.714566465 +0000
@@ -42,7 +42,22 @@
   input  logic [1:0] cls0,
   input  logic [1:0] cls1,
   input  logic [34:0] noise_total,
-  input  logic [3:0] noise_passes
+  input  logic [3:0] noise_passes,
+
+  // Self-test start and result, fabric side
+  input  logic       mbist_start,
+  input  logic [MBIST_MEMS-1:0] mbist_select,
+  output logic       mbist_busy,
+  output logic       mbist_take,
+  output logic [31:0] mbist_result,
+
+  // Self-test, core side
+  output logic       core_clear,
+  output logic       test_start,
+  output logic [MBIST_MEMS-1:0] test_select,
+  input  logic       test_result_start,
+  input  logic [31:0] test_result,
+  output logic       test_result_busy
 );
 
   // Register reset values, already inside the clamp limits
@@ -64,7 +79,6 @@
 
   // Reset synchronizers
   logic fabric_rst_core;
-  logic core_clear;
   logic fabric_clear;
 
   chest_rst_sync u_core_rst (
@@ -213,6 +227,52 @@
     .take  (status_take)
   );
 
+  // Self-test start: hclk to clk
+  logic start_req;
+  logic start_ack;
+
+  chest_toggle_send #(.WIDTH(MBIST_MEMS)) u_start_send (
+    .clk   (hclk),
+    .clear (fabric_clear),
+    .start (mbist_start),
+    .load  (mbist_select),
+    .ack   (start_ack),
+    .req   (start_req),
+    .data  (test_select),
+    .busy  (mbist_busy)
+  );
+
+  chest_toggle_receive u_start_receive (
+    .clk   (clk),
+    .clear (core_clear),
+    .req   (start_req),
+    .ack   (start_ack),
+    .take  (test_start)
+  );
+
+  // Self-test result: clk to hclk
+  logic result_req;
+  logic result_ack;
+
+  chest_toggle_send #(.WIDTH(32)) u_result_send (
+    .clk   (clk),
+    .clear (core_clear),
+    .start (test_result_start),
+    .load  (test_result),
+    .ack   (result_ack),
+    .req   (result_req),
+    .data  (mbist_result),
+    .busy  (test_result_busy)
+  );
+
+  chest_toggle_receive u_result_receive (
+    .clk   (hclk),
+    .clear (fabric_clear),
+    .req   (result_req),
+    .ack   (result_ack),
+    .take  (mbist_take)
+  );
+
   assign status_done = status_data[13];
   assign status_err = status_data[12];
   assign status_cls0 = status_data[11:10];
diff -ruN -x smoke a/rtl/chest_interp.sv b/rtl/chest_interp.sv
--- a/rtl/chest_interp.sv	2026-12-25 02:51:33.302597885 +0000
+++ b/rtl/chest_interp.sv	2026-12-25 02:54:47.501808754 +0000
@@ -56,7 +56,14 @@
   input  logic         ip_ready,
 
   output logic [1:0]   cls0,
-  output logic [1:0]   cls1
+  output logic [1:0]   cls1,
+
+  // Self-test of the hold RAMs
+  input  logic         bist_clear,
+  input  logic [1:0]   bist_line,
+  input  mbist_cmd_t   bist_cmd,
+  output logic [1:0]   bist_select,
+  output logic [1:0]   bist_fail
 );
 
   // Ten credits cover the lane, the pairing and the read-ahead at one beat a cycle
@@ -235,7 +242,12 @@
     .we(ram_we),
     .addr(ram_addr),
     .wdata(h1[0]),
-    .rdata(rdata[0])
+    .rdata(rdata[0]),
+    .bist_clear(bist_clear),
+    .bist_line(bist_line[0]),
+    .bist_cmd(bist_cmd),
+    .bist_select(bist_select[0]),
+    .bist_fail(bist_fail[0])
   );
 
   chest_sram #(.BITS(256)) u_hold1 (
@@ -245,7 +257,12 @@
     .we(ram_we),
     .addr(ram_addr),
     .wdata(h1[1]),
-    .rdata(rdata[1])
+    .rdata(rdata[1]),
+    .bist_clear(bist_clear),
+    .bist_line(bist_line[1]),
+    .bist_cmd(bist_cmd),
+    .bist_select(bist_select[1]),
+    .bist_fail(bist_fail[1])
   );
 
   // Weight fetcher, one data symbol ahead
diff -ruN -x smoke a/rtl/chest_mbist.sv b/rtl/chest_mbist.sv
--- a/rtl/chest_mbist.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/chest_mbist.sv	2026-12-25 03:05:34.733652385 +0000
@@ -0,0 +1,227 @@
+// Memory self-test controller. A start from the crossing is taken only with
+// the next copy's ENABLE at 0 and no slot in flight; it then runs March C-
+// with a solid and a checkerboard background, one access a cycle, on the hold
+// RAMs and then on the banks with the PDP RAM. Every wrapper sees the same
+// command, returns a fail bit five cycles later, and the first failure is kept.
+module chest_mbist
+  import chest_pkg::*;
+(
+  input  logic                  clk,
+  input  logic                  clear,
+  input  logic                  scan_en,
+
+  // Start and result
+  input  logic                  start,
+  input  logic [MBIST_MEMS-1:0] select,
+  input  logic                  enable_next,
+  input  logic                  slot_idle,
+  input  logic                  result_busy,
+  output logic                  result_start,
+  output logic [31:0]           result,
+
+  // Wrappers
+  output mbist_cmd_t            cmd,
+  output logic [MBIST_MEMS-1:0] cmd_line,
+  input  logic [MBIST_MEMS-1:0] fail,
+  input  logic [MBIST_MEMS-1:0] mem_select
+);
+
+  localparam logic [MBIST_MEMS-1:0] HOLD_GROUP = 7'b110_0000;
+  localparam logic [MBIST_MEMS-1:0] BANK_GROUP = 7'b001_1111;
+  localparam int LATENCY = 5;
+
+  typedef enum logic [1:0] {
+    S_IDLE,
+    S_RUN,
+    S_DRAIN,
+    S_SEND
+  } state_t;
+
+  state_t state;
+
+  // Controller clock
+  logic ctrl_clk;
+
+  chest_icg u_gate (
+    .clk     (clk),
+    .en      (clear | start | (state != S_IDLE)),
+    .test_en (scan_en),
+    .gclk    (ctrl_clk)
+  );
+
+  // Sequence position
+  logic [MBIST_MEMS-1:0] selected;
+  logic                  group;
+  logic                  background;
+  logic [2:0]            element;
+  logic [7:0]            step;
+  logic                  second;
+  logic [2:0]            drain;
+  logic                  refused;
+
+  logic       paired;
+  logic       down;
+  logic       write;
+  logic       value;
+  logic [7:0] address;
+  logic       element_end;
+  logic       background_end;
+  logic       group_end;
+  logic       last_access;
+  logic       accept;
+
+  assign paired = (element != 3'd0) && (element != 3'd5);
+  assign down = (element == 3'd3) || (element == 3'd4);
+  assign write = (element == 3'd0) || (paired && second);
+  assign value = paired && (second ^ (element == 3'd2 || element == 3'd4));
+  assign address = down ? ~step : step;
+
+  assign element_end = (step == 8'd255) && !(paired && !second);
+  assign background_end = element_end && (element == 3'd5);
+  assign group_end = background_end && background;
+  assign last_access = group_end && (group || (selected & BANK_GROUP) == '0);
+  assign accept = !enable_next && slot_idle;
+
+  always_ff @(posedge ctrl_clk) begin
+    if (clear) begin
+      state <= S_IDLE;
+    end else begin
+      case (state)
+        S_IDLE: begin
+          if (start) begin
+            state <= (accept && select != '0) ? S_RUN : S_SEND;
+          end
+        end
+        S_RUN: begin
+          if (last_access) begin
+            state <= S_DRAIN;
+          end
+        end
+        S_DRAIN: begin
+          if (drain == 3'(LATENCY - 1)) begin
+            state <= S_SEND;
+          end
+        end
+        default: begin
+          if (!result_busy) begin
+            state <= S_IDLE;
+          end
+        end
+      endcase
+    end
+  end
+
+  always_ff @(posedge ctrl_clk) begin
+    if (state == S_IDLE) begin
+      if (start) begin
+        selected <= select;
+        refused <= !accept;
+        group <= (select & HOLD_GROUP) == '0;
+        background <= 1'b0;
+        element <= 3'd0;
+        step <= 8'd0;
+        second <= 1'b0;
+        drain <= 3'd0;
+      end
+    end else if (state == S_RUN) begin
+      second <= paired && !second;
+      if (!(paired && !second)) begin
+        step <= step + 8'd1;
+      end
+      if (element_end) begin
+        element <= (element == 3'd5) ? 3'd0 : element + 3'd1;
+      end
+      if (background_end) begin
+        background <= !background;
+      end
+      if (group_end) begin
+        group <= 1'b1;
+      end
+    end else begin
+      drain <= drain + 3'd1;
+    end
+  end
+
+  // Command to the wrappers
+  logic                  cmd_valid;
+  logic                  cmd_write;
+  logic [7:0]            cmd_addr;
+  logic                  cmd_even;
+  logic                  cmd_odd;
+  logic [MBIST_MEMS-1:0] group_line;
+
+  assign group_line = selected & (group ? BANK_GROUP : HOLD_GROUP);
+
+  always_ff @(posedge ctrl_clk) begin
+    if (clear || state != S_RUN) begin
+      cmd_valid <= 1'b0;
+      cmd_line <= '0;
+    end else begin
+      cmd_valid <= 1'b1;
+      cmd_line <= group_line;
+    end
+  end
+
+  always_ff @(posedge ctrl_clk) begin
+    cmd_write <= write;
+    cmd_addr <= address;
+    cmd_even <= value ^ (background & ~address[0]);
+    cmd_odd <= value ^ (background & address[0]);
+  end
+
+  assign cmd = '{valid: cmd_valid, write: cmd_write, addr: cmd_addr, even: cmd_even, odd: cmd_odd};
+
+  // Access record, aligned with the fail bits
+  typedef struct packed {
+    logic [7:0] address;
+    logic [2:0] element;
+    logic       background;
+  } access_t;
+
+  access_t trail [LATENCY];
+
+  always_ff @(posedge ctrl_clk) begin
+    trail[0] <= '{address: address, element: element, background: background};
+    for (int stage = 1; stage < LATENCY; stage++) begin
+      trail[stage] <= trail[stage - 1];
+    end
+  end
+
+  // Fails and the first failure
+  logic [MBIST_MEMS-1:0] failed;
+  logic [2:0]            first_memory;
+  access_t               first;
+  logic [2:0]            lowest;
+
+  always_comb begin
+    lowest = 3'd0;
+    for (int memory = MBIST_MEMS - 1; memory >= 0; memory--) begin
+      if (fail[memory]) begin
+        lowest = 3'(memory);
+      end
+    end
+  end
+
+  always_ff @(posedge ctrl_clk) begin
+    if (state == S_IDLE) begin
+      failed <= '0;
+      first_memory <= 3'd0;
+      first <= '0;
+    end else if (state != S_SEND) begin
+      failed <= failed | fail;
+      if (failed == '0 && fail != '0) begin
+        first_memory <= lowest;
+        first <= trail[LATENCY - 1];
+      end
+    end
+  end
+
+  assign result = {first.address, first.background, first.element, 1'b0, first_memory, 1'b0,
+                   failed, |failed, 4'd0, 1'b0, refused, !refused};
+  assign result_start = (state == S_SEND) && !result_busy && !clear;
+
+  // No macro may stay on the test path once the controller is idle.
+  assert property (@(posedge clk) state == S_IDLE |-> mem_select == '0)
+    else $error("%m: a memory is still selected for the self-test while the controller is idle");
+
+endmodule
diff -ruN -x smoke a/rtl/chest_pdp.sv b/rtl/chest_pdp.sv
--- a/rtl/chest_pdp.sv	2026-12-25 02:51:33.301890338 +0000
+++ b/rtl/chest_pdp.sv	2026-12-25 02:54:47.501077924 +0000
@@ -25,7 +25,14 @@
   output logic [3:0]   exp0,
   output logic [3:0]   exp1,
   output logic [34:0]  noise_total,
-  output logic [3:0]   noise_passes
+  output logic [3:0]   noise_passes,
+
+  // Self-test of the RAM
+  input  logic         bist_clear,
+  input  logic         bist_line,
+  input  mbist_cmd_t   bist_cmd,
+  output logic         bist_select,
+  output logic         bist_fail
 );
 
   typedef enum logic [2:0] {
@@ -311,7 +318,12 @@
     .we      (ram_we),
     .addr    (ram_addr),
     .wdata   (power),
-    .rdata   (ram_rdata)
+    .rdata   (ram_rdata),
+    .bist_clear  (bist_clear),
+    .bist_line   (bist_line),
+    .bist_cmd    (bist_cmd),
+    .bist_select (bist_select),
+    .bist_fail   (bist_fail)
   );
 
   // Pass C: keep decision and largest parts
diff -ruN -x smoke a/rtl/chest_pkg.sv b/rtl/chest_pkg.sv
--- a/rtl/chest_pkg.sv	2026-12-25 02:51:33.302738629 +0000
+++ b/rtl/chest_pkg.sv	2026-12-25 02:54:05.246568101 +0000
@@ -169,4 +169,15 @@
     endcase
   endfunction
 
+  // Self-test command to every SRAM wrapper
+  typedef struct packed {
+    logic       valid;
+    logic       write;
+    logic [7:0] addr;
+    logic       even;
+    logic       odd;
+  } mbist_cmd_t;
+
+  localparam int MBIST_MEMS = 7;
+
 endpackage
diff -ruN -x smoke a/rtl/chest_sram.sv b/rtl/chest_sram.sv
--- a/rtl/chest_sram.sv	2026-12-25 02:51:33.303204512 +0000
+++ b/rtl/chest_sram.sv	2026-12-25 02:54:05.254565081 +0000
@@ -1,5 +1,10 @@
-// Single-port 256-word SRAM on the kit's fakeram7 macros, clocked in access cycles only
-module chest_sram #(
+// Single-port 256-word SRAM on the kit's fakeram7 macros, clocked in access
+// cycles only. In a self-test the macro's inputs come from the wrapper's own
+// command stage, which builds the data word from the command's even and odd
+// bits, and its read word is compared here so that the wide word never leaves.
+module chest_sram
+  import chest_pkg::*;
+#(
   parameter int BITS = 32
 ) (
   input  logic            clk,
@@ -8,9 +13,60 @@
   input  logic            we,
   input  logic [7:0]      addr,
   input  logic [BITS-1:0] wdata,
-  output logic [BITS-1:0] rdata
+  output logic [BITS-1:0] rdata,
+
+  // Self-test
+  input  logic            bist_clear,
+  input  logic            bist_line,
+  input  mbist_cmd_t      bist_cmd,
+  output logic            bist_select,
+  output logic            bist_fail
 );
 
+  localparam int GROUPS = BITS / 16;
+
+  // Command stage and test multiplexer select
+  // The select flop, not the command's valid bit, steers the multiplexer, and
+  // its gate stays open for the cycle after the controller's line falls and in
+  // reset, so a command left behind a closed gate never reaches the macro.
+  logic       stage_clk;
+  mbist_cmd_t command;
+
+  chest_icg u_stage_gate (
+    .clk     (clk),
+    .en      (bist_clear | bist_line | bist_select),
+    .test_en (test_en),
+    .gclk    (stage_clk)
+  );
+
+  always_ff @(posedge stage_clk) begin
+    if (bist_clear) begin
+      bist_select <= 1'b0;
+    end else begin
+      bist_select <= bist_line;
+    end
+  end
+
+  always_ff @(posedge stage_clk) begin
+    command <= bist_cmd;
+  end
+
+  // Test multiplexer
+  logic [BITS-1:0] pattern;
+  logic            mem_ce;
+  logic            mem_we;
+  logic [7:0]      mem_addr;
+  logic [BITS-1:0] mem_wdata;
+
+  for (genvar bit_index = 0; bit_index < BITS; bit_index++) begin : g_pattern
+    assign pattern[bit_index] = (bit_index % 2 == 1) ? command.odd : command.even;
+  end
+
+  assign mem_ce = bist_select ? command.valid : ce;
+  assign mem_we = bist_select ? command.write : we;
+  assign mem_addr = bist_select ? command.addr : addr;
+  assign mem_wdata = bist_select ? pattern : wdata;
+
   // Macro clock gate
   // The chip enable opens the gate for the edge at which it is sampled, so
   // the macro sees exactly its access edges and holds its output in between.
@@ -18,7 +74,7 @@
 
   chest_icg u_gate (
     .clk     (clk),
-    .en      (ce),
+    .en      (mem_ce),
     .test_en (test_en),
     .gclk    (mem_clk)
   );
@@ -27,21 +83,61 @@
   if (BITS == 256) begin : g_macro
     fakeram7_256x256 u_mem (
       .rd_out  (rdata),
-      .addr_in (addr),
-      .we_in   (we),
-      .wd_in   (wdata),
+      .addr_in (mem_addr),
+      .we_in   (mem_we),
+      .wd_in   (mem_wdata),
       .clk     (mem_clk),
-      .ce_in   (ce)
+      .ce_in   (mem_ce)
     );
   end else begin : g_macro
     fakeram7_256x32 u_mem (
       .rd_out  (rdata),
-      .addr_in (addr),
-      .we_in   (we),
-      .wd_in   (wdata),
+      .addr_in (mem_addr),
+      .we_in   (mem_we),
+      .wd_in   (mem_wdata),
       .clk     (mem_clk),
-      .ce_in   (ce)
+      .ce_in   (mem_ce)
     );
   end
 
+  // Comparator
+  logic              check_clk;
+  logic              expect_valid;
+  logic              expect_even;
+  logic              expect_odd;
+  logic [BITS-1:0]   expected;
+  logic [GROUPS-1:0] differ;
+  logic              differ_valid;
+
+  chest_icg u_check_gate (
+    .clk     (clk),
+    .en      (bist_clear | bist_select | expect_valid | differ_valid | bist_fail),
+    .test_en (test_en),
+    .gclk    (check_clk)
+  );
+
+  for (genvar bit_index = 0; bit_index < BITS; bit_index++) begin : g_expected
+    assign expected[bit_index] = (bit_index % 2 == 1) ? expect_odd : expect_even;
+  end
+
+  always_ff @(posedge check_clk) begin
+    if (bist_clear) begin
+      expect_valid <= 1'b0;
+      differ_valid <= 1'b0;
+      bist_fail <= 1'b0;
+    end else begin
+      expect_valid <= bist_select & command.valid & ~command.write;
+      differ_valid <= expect_valid;
+      bist_fail <= differ_valid & (|differ);
+    end
+  end
+
+  always_ff @(posedge check_clk) begin
+    expect_even <= command.even;
+    expect_odd <= command.odd;
+    for (int group = 0; group < GROUPS; group++) begin
+      differ[group] <= |(rdata[group*16 +: 16] ^ expected[group*16 +: 16]);
+    end
+  end
+
 endmodule
diff -ruN -x smoke a/rtl/chest_tpose.sv b/rtl/chest_tpose.sv
--- a/rtl/chest_tpose.sv	2026-12-25 02:51:33.303600114 +0000
+++ b/rtl/chest_tpose.sv	2026-12-25 02:54:42.783627481 +0000
@@ -34,7 +34,14 @@
   input  logic [7:0]                 ing_pos,
   input  logic [31:0]                ing_d0,
   input  logic [31:0]                ing_d1,
-  output logic                       ing_ready
+  output logic                       ing_ready,
+
+  // Self-test of the four banks
+  input  logic                       bist_clear,
+  input  logic [3:0]                 bist_line,
+  input  mbist_cmd_t                 bist_cmd,
+  output logic [3:0]                 bist_select,
+  output logic [3:0]                 bist_fail
 );
 
   localparam int SCHEDULED = 4 * LANES + 2;
@@ -140,7 +147,12 @@
     .we      (bank_we[0]),
     .addr    (bank_addr[0]),
     .wdata   (bank_wdata[0]),
-    .rdata   (bank_rdata[0])
+    .rdata   (bank_rdata[0]),
+    .bist_clear  (bist_clear),
+    .bist_line   (bist_line[0]),
+    .bist_cmd    (bist_cmd),
+    .bist_select (bist_select[0]),
+    .bist_fail   (bist_fail[0])
   );
 
   chest_sram #(.BITS(32)) u_bank1 (
@@ -150,7 +162,12 @@
     .we      (bank_we[1]),
     .addr    (bank_addr[1]),
     .wdata   (bank_wdata[1]),
-    .rdata   (bank_rdata[1])
+    .rdata   (bank_rdata[1]),
+    .bist_clear  (bist_clear),
+    .bist_line   (bist_line[1]),
+    .bist_cmd    (bist_cmd),
+    .bist_select (bist_select[1]),
+    .bist_fail   (bist_fail[1])
   );
 
   chest_sram #(.BITS(32)) u_bank2 (
@@ -160,7 +177,12 @@
     .we      (bank_we[2]),
     .addr    (bank_addr[2]),
     .wdata   (bank_wdata[2]),
-    .rdata   (bank_rdata[2])
+    .rdata   (bank_rdata[2]),
+    .bist_clear  (bist_clear),
+    .bist_line   (bist_line[2]),
+    .bist_cmd    (bist_cmd),
+    .bist_select (bist_select[2]),
+    .bist_fail   (bist_fail[2])
   );
 
   chest_sram #(.BITS(32)) u_bank3 (
@@ -170,7 +192,12 @@
     .we      (bank_we[3]),
     .addr    (bank_addr[3]),
     .wdata   (bank_wdata[3]),
-    .rdata   (bank_rdata[3])
+    .rdata   (bank_rdata[3]),
+    .bist_clear  (bist_clear),
+    .bist_line   (bist_line[3]),
+    .bist_cmd    (bist_cmd),
+    .bist_select (bist_select[3]),
+    .bist_fail   (bist_fail[3])
   );
 
   // Read data returns to its port
diff -ruN -x smoke a/tb/models/fakeram7_256x256.sv b/tb/models/fakeram7_256x256.sv
--- a/tb/models/fakeram7_256x256.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/models/fakeram7_256x256.sv	2026-12-25 02:54:42.660960033 +0000
@@ -0,0 +1,124 @@
+// Simulation model of the kit's fakeram7_256x256, with a write that replaces the word
+// and one cell or address fault planted by plusargs
+module fakeram7_256x256 (
+  output reg [255:0] rd_out,
+  input [7:0] addr_in,
+  input we_in,
+  input [255:0] wd_in,
+  input clk,
+  input ce_in
+);
+
+  reg [255:0] mem [0:255];
+
+  // Fault planted by plusargs
+  // Every instance whose path contains +fault_mem takes the fault, so the
+  // string must name exactly one memory (u_bank2, u_hold1) to plant one fault.
+  localparam int NONE = 0, SA0 = 1, SA1 = 2, TFU = 3, TFD = 4, CFU = 5, CFD = 6, AF = 7;
+
+  int kind = NONE;
+  int fault_addr = 0;
+  int fault_bit = 0;
+  int fault_addr2 = 0;
+  int fault_bit2 = 0;
+
+  // A transition fault or aggressor needs the cell's old value, so whether it
+  // is known is kept in a flag of its own, which also serves a two-state
+  // simulator.
+  reg cell_known;
+
+  initial begin
+    string kind_text, part, path;
+    reg planted;
+
+    planted = 1'b0;
+    cell_known = 1'b0;
+    path = $sformatf("%m");
+    if ($value$plusargs("fault_kind=%s", kind_text) && $value$plusargs("fault_mem=%s", part)) begin
+      for (int i = 0; part.len() > 0 && i + part.len() <= path.len(); i++) begin
+        planted |= path.substr(i, i + part.len() - 1) == part;
+      end
+    end
+
+    if (planted) begin
+      case (kind_text)
+        "sa0": kind = SA0;
+        "sa1": kind = SA1;
+        "tfu": kind = TFU;
+        "tfd": kind = TFD;
+        "cfu": kind = CFU;
+        "cfd": kind = CFD;
+        "af": kind = AF;
+        default: $error("%m: unknown fault kind %s", kind_text);
+      endcase
+      void'($value$plusargs("fault_addr=%d", fault_addr));
+      void'($value$plusargs("fault_bit=%d", fault_bit));
+      void'($value$plusargs("fault_addr2=%d", fault_addr2));
+      void'($value$plusargs("fault_bit2=%d", fault_bit2));
+      $display("%m: fault %s at word %0d bit %0d, second word %0d bit %0d", kind_text, fault_addr,
+               fault_bit, fault_addr2, fault_bit2);
+      if (fault_addr > 255 || fault_addr2 > 255 || fault_bit > 255 || fault_bit2 > 255) begin
+        $error("%m: fault outside the memory");
+      end
+    end
+  end
+
+  // Word that an access reaches, moved by an address fault
+  function automatic [7:0] target(input [7:0] address);
+    target = kind == AF && address == fault_addr2[7:0] ? fault_addr[7:0] : address;
+  endfunction
+
+  function automatic [255:0] stuck(input [7:0] word, input [255:0] data);
+    stuck = data;
+    if ((kind == SA0 || kind == SA1) && word == fault_addr[7:0]) begin
+      stuck[fault_bit] = kind == SA1;
+    end
+  endfunction
+
+  // rd_out is unknown after a write and after a cycle with ce_in low, so that no
+  // user can lean on a held output. A possible write to an unknown place spoils
+  // every word.
+  always @(posedge clk) begin
+    reg [255:0] stored;
+    reg [7:0] place;
+    reg old_bit, rise, fall;
+
+    place = target(addr_in);
+
+    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
+      rd_out <= stuck(place, mem[place]);
+    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
+      stored = stuck(place, wd_in);
+
+      // Transition and coupling faults at the cell's own word
+      if (kind >= TFU && kind <= CFD && place == fault_addr[7:0]) begin
+        old_bit = mem[place][fault_bit];
+        rise = cell_known && old_bit === 1'b0 && wd_in[fault_bit] === 1'b1;
+        fall = cell_known && old_bit === 1'b1 && wd_in[fault_bit] === 1'b0;
+        if ((kind == TFU && rise) || (kind == TFD && fall)) begin
+          stored[fault_bit] = old_bit;
+        end
+        if ((kind == CFU && rise) || (kind == CFD && fall)) begin
+          if (fault_addr2 == fault_addr) begin
+            stored[fault_bit2] = !stored[fault_bit2];
+          end else begin
+            mem[fault_addr2[7:0]][fault_bit2] <= !mem[fault_addr2[7:0]][fault_bit2];
+          end
+        end
+        cell_known <= stored[fault_bit] === 1'b0 || stored[fault_bit] === 1'b1;
+      end
+
+      mem[place] <= stored;
+      rd_out <= 'x;
+    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
+      for (int word = 0; word < 256; word++) begin
+        mem[word] <= 'x;
+      end
+      cell_known <= 1'b0;
+      rd_out <= 'x;
+    end else begin
+      rd_out <= 'x;
+    end
+  end
+
+endmodule
diff -ruN -x smoke a/tb/models/fakeram7_256x32.sv b/tb/models/fakeram7_256x32.sv
--- a/tb/models/fakeram7_256x32.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/models/fakeram7_256x32.sv	2026-12-25 02:54:42.480180447 +0000
@@ -0,0 +1,124 @@
+// Simulation model of the kit's fakeram7_256x32, with a write that replaces the word
+// and one cell or address fault planted by plusargs
+module fakeram7_256x32 (
+  output reg [31:0] rd_out,
+  input [7:0] addr_in,
+  input we_in,
+  input [31:0] wd_in,
+  input clk,
+  input ce_in
+);
+
+  reg [31:0] mem [0:255];
+
+  // Fault planted by plusargs
+  // Every instance whose path contains +fault_mem takes the fault, so the
+  // string must name exactly one memory (u_bank2, u_hold1) to plant one fault.
+  localparam int NONE = 0, SA0 = 1, SA1 = 2, TFU = 3, TFD = 4, CFU = 5, CFD = 6, AF = 7;
+
+  int kind = NONE;
+  int fault_addr = 0;
+  int fault_bit = 0;
+  int fault_addr2 = 0;
+  int fault_bit2 = 0;
+
+  // A transition fault or aggressor needs the cell's old value, so whether it
+  // is known is kept in a flag of its own, which also serves a two-state
+  // simulator.
+  reg cell_known;
+
+  initial begin
+    string kind_text, part, path;
+    reg planted;
+
+    planted = 1'b0;
+    cell_known = 1'b0;
+    path = $sformatf("%m");
+    if ($value$plusargs("fault_kind=%s", kind_text) && $value$plusargs("fault_mem=%s", part)) begin
+      for (int i = 0; part.len() > 0 && i + part.len() <= path.len(); i++) begin
+        planted |= path.substr(i, i + part.len() - 1) == part;
+      end
+    end
+
+    if (planted) begin
+      case (kind_text)
+        "sa0": kind = SA0;
+        "sa1": kind = SA1;
+        "tfu": kind = TFU;
+        "tfd": kind = TFD;
+        "cfu": kind = CFU;
+        "cfd": kind = CFD;
+        "af": kind = AF;
+        default: $error("%m: unknown fault kind %s", kind_text);
+      endcase
+      void'($value$plusargs("fault_addr=%d", fault_addr));
+      void'($value$plusargs("fault_bit=%d", fault_bit));
+      void'($value$plusargs("fault_addr2=%d", fault_addr2));
+      void'($value$plusargs("fault_bit2=%d", fault_bit2));
+      $display("%m: fault %s at word %0d bit %0d, second word %0d bit %0d", kind_text, fault_addr,
+               fault_bit, fault_addr2, fault_bit2);
+      if (fault_addr > 255 || fault_addr2 > 255 || fault_bit > 31 || fault_bit2 > 31) begin
+        $error("%m: fault outside the memory");
+      end
+    end
+  end
+
+  // Word that an access reaches, moved by an address fault
+  function automatic [7:0] target(input [7:0] address);
+    target = kind == AF && address == fault_addr2[7:0] ? fault_addr[7:0] : address;
+  endfunction
+
+  function automatic [31:0] stuck(input [7:0] word, input [31:0] data);
+    stuck = data;
+    if ((kind == SA0 || kind == SA1) && word == fault_addr[7:0]) begin
+      stuck[fault_bit] = kind == SA1;
+    end
+  endfunction
+
+  // rd_out is unknown after a write and after a cycle with ce_in low, so that no
+  // user can lean on a held output. A possible write to an unknown place spoils
+  // every word.
+  always @(posedge clk) begin
+    reg [31:0] stored;
+    reg [7:0] place;
+    reg old_bit, rise, fall;
+
+    place = target(addr_in);
+
+    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
+      rd_out <= stuck(place, mem[place]);
+    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
+      stored = stuck(place, wd_in);
+
+      // Transition and coupling faults at the cell's own word
+      if (kind >= TFU && kind <= CFD && place == fault_addr[7:0]) begin
+        old_bit = mem[place][fault_bit];
+        rise = cell_known && old_bit === 1'b0 && wd_in[fault_bit] === 1'b1;
+        fall = cell_known && old_bit === 1'b1 && wd_in[fault_bit] === 1'b0;
+        if ((kind == TFU && rise) || (kind == TFD && fall)) begin
+          stored[fault_bit] = old_bit;
+        end
+        if ((kind == CFU && rise) || (kind == CFD && fall)) begin
+          if (fault_addr2 == fault_addr) begin
+            stored[fault_bit2] = !stored[fault_bit2];
+          end else begin
+            mem[fault_addr2[7:0]][fault_bit2] <= !mem[fault_addr2[7:0]][fault_bit2];
+          end
+        end
+        cell_known <= stored[fault_bit] === 1'b0 || stored[fault_bit] === 1'b1;
+      end
+
+      mem[place] <= stored;
+      rd_out <= 'x;
+    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
+      for (int word = 0; word < 256; word++) begin
+        mem[word] <= 'x;
+      end
+      cell_known <= 1'b0;
+      rd_out <= 'x;
+    end else begin
+      rd_out <= 'x;
+    end
+  end
+
+endmodule
