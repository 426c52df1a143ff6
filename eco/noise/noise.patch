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
diff -ruN a/tb/chest_est_sink.sv b/tb/chest_est_sink.sv
--- a/tb/chest_est_sink.sv
+++ b/tb/chest_est_sink.sv
@@ -63,6 +63,10 @@
     $readmemh(path, beats);
   endtask
 
+  task automatic load_more(input string path, input int start);
+    $readmemh(path, beats, start);
+  endtask
+
   task automatic seed(input int value);
     random_state = xorshift(32'(value) ^ 32'h85EB_CA6B);
   endtask
diff -ruN a/tb/chest_pil_src.sv b/tb/chest_pil_src.sv
--- a/tb/chest_pil_src.sv
+++ b/tb/chest_pil_src.sv
@@ -24,6 +24,9 @@
   bit hold = 0;
   logic [31:0] random_state = 32'h2545_F491;
 
+  // Beat of every slot whose pil_last is inverted, -1 for none
+  int flip_last = -1;
+
   // Long stalls: each cycle starts one with a chance of 1 in stall_odds
   int stall_odds = 0;
   int stall_min = 200;
@@ -50,6 +53,10 @@
     $readmemh(path, beats);
   endtask
 
+  task automatic load_more(input string path, input int start);
+    $readmemh(path, beats, start);
+  endtask
+
   task automatic seed(input int value);
     random_state = xorshift(32'(value) ^ 32'h9E37_79B9);
   endtask
@@ -114,7 +121,7 @@
         pil_valid = 0;
       end else if (!pil_valid) begin
         pil_data = beats[first + index][63:0];
-        pil_last = beats[first + index][64];
+        pil_last = beats[first + index][64] ^ (index == flip_last);
         if (hold || stall_left > 0) pil_valid = 0;
         else pil_valid = draw(valid_percent);
       end
diff -ruN a/tb/chest_tb.sv b/tb/chest_tb.sv
--- a/tb/chest_tb.sv
+++ b/tb/chest_tb.sv
@@ -129,12 +129,15 @@
 
   // Case data
   logic [31:0] slots [SLOT_WORDS];
+  logic [31:0] noise_data [NOISE_WORDS];
   int record_count = 0;
   int next_record = 0;
 
   // Expected state of the block
   int cls_state = 'hA;
   int core_count = 0;
+  logic [31:0] noise_state = 0;
+  int passes_state = 0;
   bit slot_done_flag = 0;
   bit last_err_flag = 0;
   logic [31:0] shadow [REG_COUNT];
@@ -298,6 +301,8 @@
         record = seq_record[phase_seq % MAX_SEQ];
         cls_state = slots[1 + record * RECORD_WORDS + F_CLASSES_OUT];
         core_count = (core_count + 1) % 256;
+        noise_state = noise_data[1 + 2 * record];
+        passes_state = noise_data[2 + 2 * record];
         slot_done_flag = 1;
         if (slots[1 + record * RECORD_WORDS + F_LAST_ERR] != 0) last_err_flag = 1;
         phase = IDLE;
@@ -328,6 +333,25 @@
     return slots[1 + record * RECORD_WORDS + index];
   endfunction
 
+  function automatic logic [31:0] record_noise(input int record);
+    return noise_data[1 + 2 * record];
+  endfunction
+
+  function automatic int record_passes(input int record);
+    return noise_data[2 + 2 * record];
+  endfunction
+
+  // First beat line after the records loaded so far
+  function automatic int beats_end(input int first_field, input int count_field);
+    int last;
+    last = 0;
+    for (int record = 0; record < record_count; record++) begin
+      if (field(record, first_field) + field(record, count_field) > last)
+        last = field(record, first_field) + field(record, count_field);
+    end
+    return last;
+  endfunction
+
   function automatic int take_record();
     if (next_record >= record_count) begin
       fail($sformatf("run asks for record %0d of %0d", next_record, record_count));
@@ -374,7 +398,7 @@
   endfunction
 
   function automatic logic [31:0] expected_status(input bit core_reset);
-    return status_word(core_reset, core_count, cls_state, last_err_flag, slot_done_flag);
+    return status_word(core_reset, core_count, passes_state, cls_state, last_err_flag, slot_done_flag);
   endfunction
 
   task automatic check_registers(input string where);
@@ -440,6 +464,28 @@
     last_err_flag = 0;
   endtask
 
+  // STATUS, NOISE and STATUS back to back. Both reads of STATUS must show the
+  // same SLOT_COUNT, and then NOISE belongs to that slot.
+  task automatic check_report(input string where, input int count, input int passes, input logic [31:0] noise);
+    bus.clear();
+    bus.add_read(REG_STATUS);
+    bus.add_read(REG_NOISE);
+    bus.add_read(REG_STATUS);
+    bus.run();
+    check_transfers(where);
+    for (int i = 0; i < 3; i += 2) begin
+      if (bus.rdata[i][23:16] !== 8'(count) || bus.rdata[i][11:8] !== 4'(passes))
+        fail($sformatf("%s: STATUS 0x%08h, expected SLOT_COUNT %0d and PASSES %0d", where, bus.rdata[i], count, passes));
+    end
+    if (bus.rdata[1] !== noise)
+      fail($sformatf("%s: NOISE %0d (0x%08h), expected %0d with SLOT_COUNT %0d", where, bus.rdata[1], bus.rdata[1],
+                     noise, count));
+  endtask
+
+  task automatic check_noise(input string where);
+    check_report(where, core_count, passes_state, noise_state);
+  endtask
+
   // STATUS once the slot's report has arrived. The count alone may not move
   // (a core reset restarts it), so SLOT_DONE is awaited too.
   task automatic check_status(input string where);
@@ -455,6 +501,7 @@
     @(posedge hclk_probe);
     if (ahb_irq !== (slot_done_flag & shadow[1][1]))
       fail($sformatf("%s: ahb_irq %b with SLOT_DONE %b and IRQ_EN %b", where, ahb_irq, slot_done_flag, shadow[1][1]));
+    check_noise(where);
   endtask
 
   task automatic wait_core_reset_clear();
@@ -549,6 +596,183 @@
     if (src.beats_taken != taken_before) fail($sformatf("%s: pilots taken with no configuration committed", where));
   endtask
 
+  // Slot with pil_last inverted on its last beat. The beat is held back until
+  // the first symbol's passes are done, so the transfer that the error starts
+  // comes while the slot has a part sum of its own and must still carry the
+  // report of the slot before.
+  task automatic play_with_last_error(input int record, input string where);
+    int seq;
+    int beat;
+    logic [31:0] word;
+    beat = 2 * field(record, F_PILOTS) - 1;
+    src.flip_last = beat;
+    seq = start_slot(record);
+    wait_pilots(beat - 1);
+    src.hold = 1;
+    clk_cycles(3000);
+    src.hold = 0;
+
+    for (int i = 0; i < 400; i++) begin
+      bus.read(REG_STATUS, word);
+      if (word[1] === 1'b1) break;
+    end
+    last_err_flag = 1;
+    if (word[1] !== 1'b1) fail($sformatf("%s: LAST_ERR not set after the inverted pil_last", where));
+    if (word[23:16] !== 8'(core_count) || word[11:8] !== 4'(passes_state))
+      fail($sformatf("%s: STATUS 0x%08h as LAST_ERR set, expected SLOT_COUNT %0d and PASSES %0d", where, word,
+                     core_count, passes_state));
+    check_report({where, ", right after LAST_ERR set"}, core_count, passes_state, noise_state);
+    if (sink.done[seq % MAX_SEQ]) fail($sformatf("%s: slot done before its LAST_ERR report was read", where));
+    src.flip_last = -1;
+    wait_slot_done(seq);
+    check_status(where);
+  endtask
+
+  // Reads around the hclk edge at which a slot's report loads. The slot's last
+  // beat is released at a clk edge that sits at the same point of the hclk
+  // period in every sweep, so everything after it repeats to the picosecond
+  // and the report loads at the same edge after it each time. The reads of
+  // all sweeps must then agree on one edge, for SLOT_COUNT and NOISE alike,
+  // and a read that ends at that edge must return the slot before.
+  localparam int SWEEP_READS = 24;
+  localparam int SWEEP_LEAD = 6;
+  localparam longint SWEEP_PHASE_PS = 1300;
+  int sweep_low = -SWEEP_READS;
+  int sweep_high = SWEEP_READS;
+
+  function automatic longint common_step(input longint a, input longint b);
+    longint rest;
+    while (b != 0) begin
+      rest = a % b;
+      a = b;
+      b = rest;
+    end
+    return a;
+  endfunction
+
+  task automatic report_edge_sweep(input int record, input string order, input string where);
+    int seq;
+    int old_count;
+    int new_count;
+    int old_passes;
+    int new_passes;
+    logic [31:0] old_noise;
+    logic [31:0] new_noise;
+    logic [31:0] word;
+    longint period_ps;
+    longint clk_ps;
+    longint hclk_ps;
+    longint step_ps;
+    longint target_ps;
+    real late_ns;
+    longint release_ps;
+    longint release_edge;
+    int offset;
+    int kind;
+    bit is_new;
+    bit seen_old [2];
+    bit seen_new [2];
+    int low;
+    int high;
+
+    configure(record);
+    commit_wait();
+    old_count = core_count;
+    old_passes = passes_state;
+    old_noise = noise_state;
+    new_count = (core_count + 1) % 256;
+    new_passes = record_passes(record);
+    new_noise = record_noise(record);
+    if (new_noise == old_noise) fail($sformatf("%s: NOISE %0d before and after, so the sweep shows nothing", where, new_noise));
+    sink.hold_last = 1;
+    seq = start_slot(record);
+    wait_last_offered(seq);
+
+    // Release edge: at least 40 clk cycles ahead, at the chosen point of the
+    // hclk period (rounded to the points that the two periods can reach)
+    period_ps = longint'($floor(clk_period_ns * 1000.0 + 0.5));
+    clk_ps = longint'($floor(clk_rise_ns * 1000.0 + 0.5));
+    hclk_ps = longint'($floor(hclk_rise_ns * 1000.0 + 0.5));
+    step_ps = common_step(period_ps, HCLK_PS);
+    target_ps = SWEEP_PHASE_PS - SWEEP_PHASE_PS % step_ps + (clk_ps - hclk_ps) % step_ps;
+    release_ps = clk_ps + 40 * period_ps;
+    while ((release_ps - hclk_ps) % HCLK_PS != target_ps) release_ps += period_ps;
+    release_edge = hclk_edges + (release_ps - hclk_ps) / HCLK_PS + 1;
+
+    bus.clear();
+    for (int j = 0; j < SWEEP_READS; j++) begin
+      case (order)
+        "S": bus.add_read(REG_STATUS);
+        "N": bus.add_read(REG_NOISE);
+        "SN": bus.add_read(j % 2 == 0 ? REG_STATUS : REG_NOISE);
+        default: bus.add_read(j % 2 == 0 ? REG_NOISE : REG_STATUS);
+      endcase
+    end
+    fork
+      bus.run(release_edge - SWEEP_LEAD);
+      begin
+        wait_until_ns((release_ps - 700) / 1000.0);
+        sink.hold_last = 0;
+      end
+    join
+    check_transfers(where);
+    if (bus.address_edge[0] != release_edge - SWEEP_LEAD) fail($sformatf("%s: sweep started late", where));
+    late_ns = sink.end_time_ns[seq % MAX_SEQ] - release_ps / 1000.0;
+    if (late_ns > 0.001 || late_ns < -0.001)
+      fail($sformatf("%s: last beat taken at %0.3f ns, meant for %0.3f ns", where, sink.end_time_ns[seq % MAX_SEQ],
+                     release_ps / 1000.0));
+
+    // Offsets count hclk edges from the first one after the release
+    low = -SWEEP_READS;
+    high = SWEEP_READS;
+    seen_old = '{0, 0};
+    seen_new = '{0, 0};
+    for (int j = 0; j < SWEEP_READS; j++) begin
+      offset = j + 1 - SWEEP_LEAD;
+      word = bus.rdata[j];
+      if (bus.list_addr[j] == REG_STATUS) begin
+        kind = 0;
+        if (word[23:16] === 8'(old_count) && word[11:8] === 4'(old_passes)) is_new = 0;
+        else if (word[23:16] === 8'(new_count) && word[11:8] === 4'(new_passes)) is_new = 1;
+        else begin
+          fail($sformatf("%s: STATUS 0x%08h at edge %0d, neither SLOT_COUNT %0d with PASSES %0d nor %0d with %0d",
+                         where, word, offset, old_count, old_passes, new_count, new_passes));
+          continue;
+        end
+      end else begin
+        kind = 1;
+        if (word === old_noise) is_new = 0;
+        else if (word === new_noise) is_new = 1;
+        else begin
+          fail($sformatf("%s: NOISE %0d at edge %0d, neither %0d nor %0d", where, word, offset, old_noise, new_noise));
+          continue;
+        end
+      end
+      if (is_new) begin
+        seen_new[kind] = 1;
+        if (offset - 1 < high) high = offset - 1;
+      end else begin
+        if (seen_new[kind]) fail($sformatf("%s: old %s at edge %0d after the new one", where,
+                                           kind ? "NOISE" : "STATUS", offset));
+        seen_old[kind] = 1;
+        if (offset > low) low = offset;
+      end
+    end
+    for (int k = 0; k < 2; k++) begin
+      if (order.len() == 1 && (order == "S") != (k == 0)) continue;
+      if (!seen_old[k] || !seen_new[k]) fail($sformatf("%s: %s did not change inside the sweep", where, k ? "NOISE" : "STATUS"));
+    end
+    if (low > high) fail($sformatf("%s: SLOT_COUNT and NOISE loaded at different edges in one sweep", where));
+    else if (low > sweep_high || high < sweep_low)
+      fail($sformatf("%s: report loaded at edge %0d to %0d, the sweeps before at %0d to %0d", where, low, high,
+                     sweep_low, sweep_high));
+    if (low > sweep_low) sweep_low = low;
+    if (high < sweep_high) sweep_high = high;
+    $display("edge sweep %s: %0d reads of %s, the old slot up to edge %0d and the new from edge %0d", where, SWEEP_READS,
+             order, low, high + 1);
+    wait_slot_done(seq);
+  endtask
+
   // Resets
 
   real fall_ns = 0.0;
@@ -571,6 +795,8 @@
           phase = IDLE;
           cls_state = 'hA;
           core_count = 0;
+          noise_state = 0;
+          passes_state = 0;
         end
       join_none
     end
@@ -690,8 +916,25 @@
     clk_cycles(30_000);
     $display("stall: slot %0d had %0d of %0d pilot beats taken at its first estimate, %0d after 30,000 cycles of est_ready low",
              seq[1], held_pilots, src.count, src.index);
+
+    // est_ready low again for 6,000 cycles before slot 1's last beat and
+    // 6,000 after it, while slot 2 starts. The report is the older slot's
+    // until that last beat is taken.
+    sink.hold_last = 1;
+    sink.hold = 0;
+    wait_last_offered(seq[1]);
+    for (int i = 0; i < 6; i++) begin
+      clk_cycles(1000);
+      check_noise("last beat of slot 1 held");
+    end
+    release_last(seq[1]);
+    sink.hold = 1;
+    for (int i = 0; i < 6; i++) begin
+      clk_cycles(1000);
+      check_noise("est_ready low after slot 1");
+    end
+    if (!src.started[seq[2] % MAX_SEQ]) fail("slot 2 did not start while est_ready was low");
     sink.hold = 0;
-    wait_slot_done(seq[1]);
     check_status("after the stall");
 
     src.valid_percent = 85;
@@ -817,6 +1060,7 @@
     configure(record[1]);
     commit_wait();
     check_registers("after the second configuration");
+    check_noise("band committed in mid-slot");
     seq[1] = start_slot(record[1]);
     wait_slot_done(seq[0]);
     check_status("slot under the first configuration");
@@ -861,6 +1105,7 @@
       if (word[ST_SLOT_DONE] !== 1'b1 && !irq_seen)
         fail($sformatf("slot-done lost: SLOT_DONE cleared at hclk edge %0d after the last beat and never seen", k));
       if (word[23:16] != 8'(core_count)) fail($sformatf("SLOT_COUNT %0d, expected %0d", word[23:16], core_count));
+      check_noise($sformatf("W1C at hclk edge %0d after the last beat", k));
       clear_status();
       hclk_cycles(3);
       if (ahb_irq !== 1'b0) fail("ahb_irq still high after SLOT_DONE was cleared");
@@ -932,6 +1177,7 @@
 
     // Reset values
     for (int i = 0; i < REG_COUNT; i++) bus.check_read(12'(4 * i), i == 3 ? expected_status(0) : reg_reset(i), "after reset");
+    bus.check_read(REG_NOISE, 32'h0, "after reset");
 
     // Word writes
     for (int j = 0; j < 6; j++) begin
@@ -976,6 +1222,12 @@
     bus.check_read(REG_ID, ID_VALUE, "after writes to ID");
     bus.write(REG_STATUS, 32'hFFFF_FFFC);
     bus.check_read(REG_STATUS, expected_status(0), "after a write of its read-only fields");
+    bus.write(REG_NOISE, 32'hFFFF_FFFF);
+    bus.write(REG_NOISE + 12'd2, 32'hFFFF_FFFF, 3'd1);
+    bus.write(REG_NOISE + 12'd3, 32'hFFFF_FFFF, 3'd0);
+    bus.check_read(REG_NOISE, 32'h0, "after writes to NOISE");
+    check_registers("after writes to NOISE");
+    bus.check_read(REG_STATUS, expected_status(0), "after writes to NOISE");
 
     // Back-to-back: a read right after a write sees it
     bus.clear();
@@ -997,11 +1249,13 @@
 
     // Unmapped, misaligned and oversized transfers get the two-cycle ERROR
     bus.clear();
-    bus.add_write(12'h024, 32'hFFFF_FFFF);
+    bus.add_write(12'h028, 32'hFFFF_FFFF);
     bus.add_read(12'h028);
     bus.add_write(12'h100, 32'hFFFF_FFFF);
     bus.add_read(12'hFFC);
-    bus.add_write(12'h025, 32'hFFFF_FFFF, 3'd0);
+    bus.add_write(12'h029, 32'hFFFF_FFFF, 3'd0);
+    bus.add_read(12'h03C);
+    bus.add_read(REG_NOISE + 12'd2, 3'd2);
     bus.add_read(12'hFFF, 3'd0);
     bus.add_write(REG_CTRL + 12'd1, 32'hFFFF_FFFF, 3'd1);
     bus.add_write(REG_BAND + 12'd3, 32'hFFFF_FFFF, 3'd1);
@@ -1029,7 +1283,7 @@
     bus.add(1, 2'b00, 1, REG_CTRL, 3'd2, 32'hFFFF_FFFF);
     bus.add(1, 2'b01, 1, REG_BAND, 3'd2, 32'hFFFF_FFFF);
     bus.add(0, 2'b10, 1, REG_SCRAMBLE, 3'd2, 32'hFFFF_FFFF);
-    bus.add(1, 2'b00, 0, 12'h024, 3'd2, 32'h0);
+    bus.add(1, 2'b00, 0, 12'h028, 3'd2, 32'h0);
     bus.add(0, 2'b10, 1, REG_COMMIT, 3'd2, 32'h1);
     bus.run();
     for (int i = 0; i < bus.count; i++) begin
@@ -1067,6 +1321,24 @@
     configure(record);
     commit_wait();
     play(record, "slot with pil_last errors");
+
+    // NOISE after a slot: a read of every size returns the word, and writes change nothing
+    bus.clear();
+    bus.add_read(REG_NOISE + 12'd1, 3'd0);
+    bus.add_read(REG_NOISE + 12'd2, 3'd1);
+    bus.add_write(REG_NOISE, 32'h0);
+    bus.add_write(REG_NOISE + 12'd1, ~noise_state, 3'd0);
+    bus.add_write(REG_NOISE, ~noise_state, 3'd1);
+    bus.add_read(REG_NOISE);
+    bus.add_write(REG_STATUS, 32'h0000_0F00);
+    bus.run();
+    check_transfers("NOISE after a slot");
+    for (int i = 0; i < bus.count; i++) begin
+      if (bus.list_write[i] || bus.list_addr[i] == REG_STATUS) continue;
+      if (bus.rdata[i] !== noise_state)
+        fail($sformatf("read %0d of NOISE after a slot: expected %0d, got %0d", i, noise_state, bus.rdata[i]));
+    end
+    check_status("after writes to NOISE and PASSES");
     bus.write(REG_CTRL, shadow[1] | 32'h2);
     shadow_write(REG_CTRL, shadow[1] | 32'h2, 3'd2);
     check_status("IRQ_EN set");
@@ -1106,12 +1378,43 @@
     end
   endtask
 
+  // A pil_last error in the middle of an 8-PRB slot that follows a 100-PRB slot
+  task automatic test_bands();
+    int record;
+    play_each("bands", 3);
+    record = take_record();
+    configure(record);
+    commit_wait();
+    play_with_last_error(record, $sformatf("bands, %s with a pil_last error", record_text(record)));
+    clear_status();
+    play_each("bands", 2);
+  endtask
+
   task automatic test_doppler();
-    play_each("Doppler", 5);
+    int record;
+    string order [5] = '{"S", "N", "SN", "NS", "S"};
+
+    for (int i = 0; i < 5; i++) begin
+      record = take_record();
+      report_edge_sweep(record, order[i], $sformatf("Doppler, %s", record_text(record)));
+      check_status($sformatf("Doppler, %s", record_text(record)));
+      clear_status();
+    end
+    if (sweep_low == sweep_high) $display("report loads at hclk edge %0d after the release in every sweep", sweep_low);
+    else fail($sformatf("edge sweeps leave the report edge between %0d and %0d", sweep_low, sweep_high));
+
     reset_pulse(1, 0);
     settle();
     wait_core_reset_clear();
-    play_each("Doppler after a core reset", 4);
+    check_noise("after the core reset");
+
+    // The first error after a core reset reports no slot
+    record = take_record();
+    configure(record);
+    commit_wait();
+    play_with_last_error(record, "first slot after a core reset, with a pil_last error");
+    clear_status();
+    play_each("Doppler after a core reset", 3);
   endtask
 
   // Core reset alone
@@ -1139,12 +1442,14 @@
       settle();
       wait_core_reset_clear();
       check_registers("after the core reset");
+      check_noise("after the core reset");
       record = take_record();
       seq = start_slot(record);
       check_no_start(300, "after the core reset");
       commit();
       commit_wait();
       wait_slot_done(seq);
+      check_status("first slot after the core reset");
       clear_status();
     end
 
@@ -1161,6 +1466,7 @@
       reset_at(time_ns, 1, 0);
       settle();
       wait_core_reset_clear();
+      check_noise($sformatf("core reset %0d clk cycles into a status transfer", k));
       clear_status();
 
       bus.write(REG_COMMIT, 32'h1);
@@ -1168,6 +1474,7 @@
       reset_at(time_ns, 1, 0);
       settle();
       wait_core_reset_clear();
+      check_noise($sformatf("core reset %0d clk cycles into a commit transfer", k));
       commit_wait();
 
       record = take_record();
@@ -1192,6 +1499,7 @@
     bus.run(fabric_release_edge);
     check_transfers("commit in the first cycle after the core reset");
     wait_slot_done(seq);
+    check_status("slot committed in the first cycle after the core reset");
     clear_status();
 
     // Commit written while the reset is seen stays pending
@@ -1231,6 +1539,7 @@
       pins_high(0, 1);
       settle();
       bus.check_read(REG_STATUS, reg_reset(3), "after the fabric reset");
+      check_report("after the fabric reset", 0, 0, 0);
       check_registers("after the fabric reset");
       wait_slot_done(seq);
       check_status("slot through the fabric reset");
@@ -1261,9 +1570,11 @@
       if (bus.waits[1] != 0 || bus.rdata[1] !== ID_VALUE) fail("read of ID after the fabric reset");
       shadow_write(REG_CTRL, 32'h3, 3'd2);
       bus.check_read(REG_STATUS, reg_reset(3), "after the fabric reset");
+      check_report($sformatf("fabric reset %0d clk cycles into a status transfer", k), 0, 0, 0);
       check_registers("after the fabric reset");
       hclk_cycles(40);
       bus.check_read(REG_STATUS, reg_reset(3), "well after the fabric reset");
+      check_report("well after the fabric reset", 0, 0, 0);
 
       record = take_record();
       configure(record, 0);
@@ -1272,6 +1583,7 @@
       reset_at(time_ns, 0, 1);
       settle();
       bus.check_read(REG_COMMIT, 32'h0, "after the fabric reset");
+      check_report($sformatf("fabric reset %0d clk cycles into a commit transfer", k), 0, 0, 0);
 
       sink.hold_last = k < 15;
       seq = start_slot(record);
@@ -1314,6 +1626,7 @@
       wait_core_reset_clear();
       check_registers("after both resets");
       bus.check_read(REG_STATUS, expected_status(0), "after both resets");
+      check_noise("after both resets");
       record = take_record();
       seq = start_slot(record);
       check_no_start(300, "after both resets");
@@ -1337,6 +1650,7 @@
       settle();
       wait_core_reset_clear();
       bus.check_read(REG_STATUS, expected_status(0), "after both resets in a status transfer");
+      check_noise($sformatf("both resets %0d clk cycles into a status transfer", 2 * k));
 
       record = take_record();
       configure(record);
@@ -1344,6 +1658,7 @@
       reset_at(time_ns, 1, 1);
       settle();
       wait_core_reset_clear();
+      check_noise($sformatf("both resets %0d clk cycles into a commit transfer", 2 * k));
       commit_wait();
 
       configure(record);
@@ -1397,8 +1712,23 @@
       $display("BENCH FAIL: no slot records in %s", path);
       finish_run();
     end
+    for (int i = 0; i < NOISE_WORDS; i++) noise_data[i] = 0;
+    path = {case_dir, test_name, ".noise.hex"};
+    $readmemh(path, noise_data);
+    if (noise_data[0] < record_count || noise_data[0] > MAX_RECORDS) begin
+      $display("BENCH FAIL: %0d noise records in %s for %0d slot records", noise_data[0], path, record_count);
+      finish_run();
+    end
     src.load({case_dir, test_name, ".pil.hex"});
     sink.load({case_dir, test_name, ".est.hex"});
+
+    // Records after the run's own, from the more files
+    if (noise_data[0] > record_count) begin
+      $readmemh({case_dir, test_name, ".more.slots.hex"}, slots, 1 + record_count * RECORD_WORDS);
+      src.load_more({case_dir, test_name, ".more.pil.hex"}, beats_end(F_PIL_FIRST, F_PIL_COUNT));
+      sink.load_more({case_dir, test_name, ".more.est.hex"}, beats_end(F_EST_FIRST, F_EST_COUNT));
+      record_count = noise_data[0];
+    end
     $display("run %s, seed %0d, clk %0.3f ns, hclk %0.3f ns, %0d slot records", test_name, seed,
              clk_period_ns, HCLK_PS / 1000.0, record_count);
 
@@ -1409,7 +1739,7 @@
       "config": test_config();
       "requests": test_requests();
       "ahb": test_ahb();
-      "bands": play_each("bands", record_count);
+      "bands": test_bands();
       "levels": play_each("levels", record_count);
       "doppler": test_doppler();
       "reset_core": test_reset_core();
diff -ruN a/tb/chest_tb_pkg.sv b/tb/chest_tb_pkg.sv
--- a/tb/chest_tb_pkg.sv
+++ b/tb/chest_tb_pkg.sv
@@ -11,6 +11,9 @@
   localparam logic [11:0] REG_DMRS     = 12'h018;
   localparam logic [11:0] REG_PDP      = 12'h01C;
   localparam logic [11:0] REG_DOPPLER  = 12'h020;
+  localparam logic [11:0] REG_NOISE    = 12'h024;
+
+  // Registers that hold what software wrote, NOISE excluded
   localparam int REG_COUNT = 9;
 
   localparam logic [31:0] ID_VALUE = 32'h4348_4553;
@@ -48,12 +51,13 @@
   localparam int ST_SLOT_DONE = 0;
   localparam int ST_CORE_RESET = 31;
 
-  function automatic logic [31:0] status_word(bit core_reset, int count, int classes, bit last_err,
-                                              bit slot_done);
+  function automatic logic [31:0] status_word(bit core_reset, int count, int passes, int classes,
+                                              bit last_err, bit slot_done);
     logic [31:0] word;
     word = 32'h0;
     word[31] = core_reset;
     word[23:16] = count[7:0];
+    word[11:8] = passes[3:0];
     word[7:4] = classes[3:0];
     word[1] = last_err;
     word[0] = slot_done;
@@ -79,6 +83,9 @@
 
   localparam int MAX_RECORDS = 64;
   localparam int SLOT_WORDS = 1 + MAX_RECORDS * RECORD_WORDS;
+
+  // NOISE and PASSES of each record's slot, after a count word
+  localparam int NOISE_WORDS = 1 + 2 * MAX_RECORDS;
   localparam int PIL_DEPTH = 16384;
   localparam int EST_DEPTH = 65536;
   localparam int MAX_SEQ = 256;
