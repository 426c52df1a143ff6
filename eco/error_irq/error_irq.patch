--- a/rtl/chest_ahb.sv
+++ b/rtl/chest_ahb.sv
@@ -229,9 +229,11 @@
 
   // Status and interrupt
   // The interrupt is built from the flags' next values, so that it changes at
-  // the same edge as SLOT_DONE and IRQ_EN.
+  // the same edge as the flags and their enables.
   logic       irq_enable;
   logic       irq_enable_next;
+  logic       err_irq_enable;
+  logic       err_irq_enable_next;
   logic       slot_done;
   logic       last_err;
   logic       slot_done_next;
@@ -243,6 +245,7 @@
   logic [3:0] passes;
 
   assign irq_enable_next = ~rst & ((write_ctrl & data_lanes[0]) ? ahb_hwdata[1] : irq_enable);
+  assign err_irq_enable_next = ~rst & ((write_ctrl & data_lanes[0]) ? ahb_hwdata[2] : err_irq_enable);
 
   // A new event wins over a W1C write at the same edge.
   assign slot_done_next = ~rst & ((status_take & status_done) | (slot_done & ~(write_status & data_lanes[0] & ahb_hwdata[0])));
@@ -250,9 +253,10 @@
 
   always_ff @(posedge hclk) begin
     irq_enable <= irq_enable_next;
+    err_irq_enable <= err_irq_enable_next;
     slot_done <= slot_done_next;
     last_err <= last_err_next;
-    ahb_irq <= slot_done_next & irq_enable_next;
+    ahb_irq <= (slot_done_next & irq_enable_next) | (last_err_next & err_irq_enable_next);
   end
 
   always_ff @(posedge hclk) begin
@@ -275,7 +279,7 @@
   always_comb begin
     case (data_index)
       INDEX_ID: ahb_hrdata = ID_VALUE;
-      INDEX_CTRL: ahb_hrdata = {30'd0, irq_enable, commit_cfg.enable};
+      INDEX_CTRL: ahb_hrdata = {29'd0, err_irq_enable, irq_enable, commit_cfg.enable};
       INDEX_COMMIT: ahb_hrdata = {31'd0, commit_pending | commit_busy};
       INDEX_STATUS: ahb_hrdata = {core_reset, 7'd0, slot_count, 4'd0, passes, class1, class0, 2'd0, last_err, slot_done};
       INDEX_BAND: ahb_hrdata = {7'd0, commit_cfg.start_prb, 9'd0, commit_cfg.nprb_div4};
--- a/tb/chest_tb.sv
+++ b/tb/chest_tb.sv
@@ -151,6 +151,15 @@
   int xm_unknown [6] = '{0, 0, 0, 0, 0, 0};
   longint xm_samples = 0;
 
+  // Interrupt monitor's counts, and the last pil_last error taken as the hclk edge before it
+  longint irq_judged = 0;
+  longint irq_open = 0;
+  int irq_rises = 0;
+  int irq_falls = 0;
+  logic irq_before = 1'b0;
+  longint error_take_edge = -1;
+  int error_takes = 0;
+
   function automatic void fail(input string text);
     errors++;
     if (errors <= 30) $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
@@ -160,6 +169,8 @@
     int total;
     total = errors + sink.errors + bus.errors;
     for (int i = 0; i < 6; i++) $display("XMON %s %0d unknown in %0d samples", xm_name[i], xm_unknown[i], xm_samples);
+    $display("IRQMON ahb_irq judged at %0d hclk edges, open at %0d, %0d rises and %0d falls, %0d pil_last errors taken",
+             irq_judged, irq_open, irq_rises, irq_falls, error_takes);
     $display("checked %0d estimate beats, %0d pilot beats, %0d AHB transfers, %0d errors",
              sink.beats_taken, src.beats_taken, bus.transfers, total);
     if (total == 0) $display("BENCH PASS");
@@ -241,6 +252,211 @@
 
   // Monitors
 
+  // Interrupt prediction
+  // The bench keeps its own CTRL enables and STATUS flags, from the transfers
+  // it sees on the bus and the events it sees on the streams, and judges
+  // ahb_irq at every hclk edge. An event's report crosses at an edge the bench
+  // cannot know, so its flag is open from the event until a window after it,
+  // and ahb_irq is judged only where the prediction is known. An open flag
+  // ends known when its event surely landed and nothing cleared it meanwhile;
+  // otherwise it stays unknown until a read of STATUS or ahb_irq shows it.
+  // Unknown is a bit of its own, because Verilator has no X.
+  localparam int FLAG_WINDOW = 24;
+  localparam longint NO_DEADLINE = 64'h7FFF_FFFF_FFFF_FFFF;
+
+  bit     model_irq_en = 0;
+  bit     model_err_en = 0;
+  bit     enables_known = 0;
+  bit     model_flag [2] = '{0, 0};
+  bit     flag_known [2] = '{0, 0};
+  bit     flag_open [2] = '{0, 0};
+  bit     flag_sure [2] = '{0, 0};
+  bit     flag_cleared [2] = '{0, 0};
+  longint flag_deadline [2] = '{0, 0};
+  longint quiet_edge = 0;
+  int     fabric_low_probes = 0;
+  logic   core_pin_seen = 1;
+
+  // Transfer in its data phase, as the bus shows it
+  bit          snoop_busy = 0;
+  bit          snoop_write = 0;
+  logic [11:0] snoop_addr;
+  logic [2:0]  snoop_size;
+
+  // Flag as the bench knows it: value and whether it is known
+  function automatic void flag_now(input int index, output bit value, output bit known);
+    value = model_flag[index];
+    known = flag_known[index];
+    if (flag_open[index]) begin
+      known = flag_known[index] && model_flag[index] && !flag_cleared[index];
+      value = known;
+    end
+  endfunction
+
+  // One term of the interrupt, flag AND enable
+  function automatic void irq_term(input int index, output bit value, output bit known);
+    bit flag;
+    bit flag_is_known;
+    bit enable;
+    flag_now(index, flag, flag_is_known);
+    enable = index ? model_err_en : model_irq_en;
+    value = flag & enable;
+    known = (flag_is_known && enables_known) || (flag_is_known && !flag) || (enables_known && !enable);
+  endfunction
+
+  function automatic void irq_predicted(output bit value, output bit known);
+    bit term [2];
+    bit term_known [2];
+    for (int i = 0; i < 2; i++) irq_term(i, term[i], term_known[i]);
+    value = term[0] | term[1];
+    known = (term_known[0] && term_known[1]) || (term_known[0] && term[0]) || (term_known[1] && term[1]);
+  endfunction
+
+  // A slot done or a pil_last error seen on the streams
+  function automatic void flag_event(input int index, input longint deadline);
+    bit sure;
+    sure = rst_n === 1'b1 && hrst_n === 1'b1 && hclk_edges > quiet_edge;
+    if (!flag_open[index]) begin
+      flag_open[index] = 1;
+      flag_cleared[index] = 0;
+      flag_sure[index] = sure;
+    end else if (!sure) begin
+      flag_sure[index] = 0;
+    end
+    flag_deadline[index] = deadline;
+  endfunction
+
+  // A directed test that saw where its event landed gives the flag back
+  function automatic void flag_settle(input int index, input bit value);
+    flag_open[index] = 0;
+    flag_known[index] = 1;
+    model_flag[index] = value;
+  endfunction
+
+  function automatic void flag_unsure();
+    for (int i = 0; i < 2; i++) flag_sure[i] = 0;
+  endfunction
+
+  function automatic bit lane_zero(input logic [11:0] addr, input logic [2:0] size);
+    case (size)
+      3'd0: return addr[1:0] == 2'd0;
+      3'd1: return addr[1] == 1'b0;
+      default: return 1;
+    endcase
+  endfunction
+
+  always @(posedge hclk_probe) begin
+    bit want;
+    bit want_known;
+    bit other;
+    bit other_known;
+    bit enable [2];
+
+    // The edge just past
+    irq_predicted(want, want_known);
+    if (monitors_on) begin
+      if (!want_known) begin
+        irq_open++;
+      end else begin
+        irq_judged++;
+        if (ahb_irq !== want)
+          fail($sformatf("ahb_irq %b after hclk edge %0d, the bench predicts %b (SLOT_DONE %b IRQ_EN %b, LAST_ERR %b ERR_IRQ_EN %b)",
+                         ahb_irq, hclk_edges, want, model_flag[0], model_irq_en, model_flag[1], model_err_en));
+      end
+      if (ahb_irq === 1'b1 && irq_before === 1'b0) irq_rises++;
+      if (ahb_irq === 1'b0 && irq_before === 1'b1) irq_falls++;
+      irq_before = ahb_irq;
+    end
+
+    // A flag left unknown shows in ahb_irq when its enable is set and the other term is 0
+    enable = '{model_irq_en, model_err_en};
+    for (int i = 0; i < 2; i++) begin
+      irq_term(1 - i, other, other_known);
+      if (!flag_open[i] && !flag_known[i] && enables_known && enable[i] && other_known && !other
+          && !$isunknown(ahb_irq)) begin
+        model_flag[i] = ahb_irq;
+        flag_known[i] = 1;
+      end
+    end
+
+    // Windows that close at this edge
+    for (int i = 0; i < 2; i++) begin
+      if (flag_open[i] && hclk_edges + 1 > flag_deadline[i]) begin
+        flag_open[i] = 0;
+        if (flag_cleared[i]) begin
+          flag_known[i] = 0;
+        end else if (!(flag_known[i] && model_flag[i])) begin
+          model_flag[i] = 1;
+          flag_known[i] = flag_sure[i];
+        end
+      end
+    end
+
+    // Resets
+    if (rst_n !== core_pin_seen) begin
+      flag_unsure();
+      quiet_edge = hclk_edges + FLAG_WINDOW;
+      if (rst_n === 1'b1) begin
+        for (int i = 0; i < 2; i++) if (flag_open[i] && flag_deadline[i] > quiet_edge) flag_deadline[i] = quiet_edge;
+      end
+      core_pin_seen = rst_n;
+    end
+    if (hrst_n !== 1'b1) begin
+      fabric_low_probes++;
+      flag_unsure();
+      quiet_edge = hclk_edges + FLAG_WINDOW;
+      snoop_busy = 0;
+      for (int i = 0; i < 2; i++) flag_cleared[i] = flag_open[i];
+      model_irq_en = 0;
+      model_err_en = 0;
+      model_flag = '{0, 0};
+      enables_known = fabric_low_probes > 2;
+      flag_known = '{fabric_low_probes > 2, fabric_low_probes > 2};
+    end else begin
+      fabric_low_probes = 0;
+
+      // Data phase that ends at this edge
+      if (snoop_busy && ahb_hreadyout === 1'b1) begin
+        snoop_busy = 0;
+        if (ahb_hresp !== 1'b0) begin
+          // ERROR: nothing changes
+        end else if (snoop_write && snoop_addr[11:2] == 10'(REG_CTRL >> 2) && lane_zero(snoop_addr, snoop_size)) begin
+          model_irq_en = ahb_hwdata[CT_IRQ_EN];
+          model_err_en = ahb_hwdata[CT_ERR_IRQ_EN];
+          enables_known = !$isunknown(ahb_hwdata[2:1]);
+        end else if (snoop_write && snoop_addr[11:2] == 10'(REG_STATUS >> 2) && lane_zero(snoop_addr, snoop_size)) begin
+          for (int i = 0; i < 2; i++) begin
+            if (ahb_hwdata[i] === 1'b1) begin
+              model_flag[i] = 0;
+              if (flag_open[i]) flag_cleared[i] = 1;
+            end
+          end
+        end else if (!snoop_write && snoop_addr[11:2] == 10'(REG_CTRL >> 2)) begin
+          if (enables_known && ahb_hrdata[2:1] !== {model_err_en, model_irq_en})
+            fail($sformatf("CTRL reads 0x%08h, the bench has IRQ_EN %b and ERR_IRQ_EN %b", ahb_hrdata, model_irq_en, model_err_en));
+        end else if (!snoop_write && snoop_addr[11:2] == 10'(REG_STATUS >> 2)) begin
+          for (int i = 0; i < 2; i++) begin
+            if (flag_open[i] || $isunknown(ahb_hrdata[i])) continue;
+            if (!flag_known[i]) begin
+              model_flag[i] = ahb_hrdata[i];
+              flag_known[i] = 1;
+            end else if (ahb_hrdata[i] !== model_flag[i]) begin
+              fail($sformatf("STATUS reads 0x%08h, the bench has %s %b", ahb_hrdata, i ? "LAST_ERR" : "SLOT_DONE", model_flag[i]));
+            end
+          end
+        end
+      end
+
+      // Address phase taken at this edge
+      if (ahb_hreadyout === 1'b1 && ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1) begin
+        snoop_busy = 1;
+        snoop_write = ahb_hwrite;
+        snoop_addr = ahb_haddr;
+        snoop_size = ahb_hsize;
+      end
+    end
+  end
+
   // rst_n as the last two clk edges sampled it
   logic core_pin_1 = 1;
   logic core_pin_2 = 1;
@@ -256,6 +472,7 @@
     bit pil_take;
     bit est_take;
     int record;
+    int pilots;
     if (monitors_on) begin
       xm_samples++;
       if ($isunknown(pil_ready)) xm_unknown[0]++;
@@ -293,6 +510,13 @@
         default: ;
       endcase
       if (phase == INGEST && pil_take) begin
+        pilots = field(seq_record[phase_seq % MAX_SEQ], F_PILOTS);
+        if (pil_last !== (phase_beats == pilots - 1 || phase_beats == 2 * pilots - 1)) begin
+          last_err_flag = 1;
+          error_take_edge = hclk_edges;
+          error_takes++;
+          flag_event(1, NO_DEADLINE);
+        end
         phase_beats++;
         if (phase_beats == phase_total) phase = DRAIN;
       end
@@ -306,6 +530,10 @@
         slot_done_flag = 1;
         if (slots[1 + record * RECORD_WORDS + F_LAST_ERR] != 0) last_err_flag = 1;
         phase = IDLE;
+
+        // Every pil_last error of the slot crosses no later than its done
+        flag_event(0, hclk_edges + FLAG_WINDOW);
+        if (flag_open[1] && flag_deadline[1] > hclk_edges + FLAG_WINDOW) flag_deadline[1] = hclk_edges + FLAG_WINDOW;
       end
     end
     core_pin_2 = core_pin_1;
@@ -464,6 +692,32 @@
     last_err_flag = 0;
   endtask
 
+  // One write, with ahb_irq just before its edge and just after it
+  task automatic write_irq(input logic [11:0] addr, input logic [31:0] value, input logic [2:0] size,
+                           input logic level_before, input logic level_after, input string what);
+    bus.write(addr, value, size);
+    if (ahb_irq !== level_before) fail($sformatf("%s: ahb_irq %b before the write's edge, expected %b", what, ahb_irq, level_before));
+    @(posedge hclk_probe);
+    if (ahb_irq !== level_after) fail($sformatf("%s: ahb_irq %b after the write's edge, expected %b", what, ahb_irq, level_after));
+    if (reg_index(addr) != 3) begin
+      shadow_write(addr, value, size);
+    end else if (lane_zero(addr, size)) begin
+      if (value[ST_SLOT_DONE]) slot_done_flag = 0;
+      if (value[ST_LAST_ERR]) last_err_flag = 0;
+    end
+  endtask
+
+  // LAST_ERR set by an error seen before, as the bench's flag says
+  task automatic wait_last_err(input string where);
+    logic [31:0] word;
+    for (int i = 0; i < 200; i++) begin
+      bus.read(REG_STATUS, word);
+      if (word[ST_LAST_ERR] === 1'b1) break;
+    end
+    if (word[ST_LAST_ERR] !== 1'b1) fail($sformatf("%s: LAST_ERR not set after the pil_last error", where));
+    flag_settle(1, 1'b1);
+  endtask
+
   // STATUS, NOISE and STATUS back to back. Both reads of STATUS must show the
   // same SLOT_COUNT, and then NOISE belongs to that slot.
   task automatic check_report(input string where, input int count, input int passes, input logic [31:0] noise);
@@ -499,8 +753,9 @@
     if (word !== want) fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h", where, word, want));
     hclk_cycles(2);
     @(posedge hclk_probe);
-    if (ahb_irq !== (slot_done_flag & shadow[1][1]))
-      fail($sformatf("%s: ahb_irq %b with SLOT_DONE %b and IRQ_EN %b", where, ahb_irq, slot_done_flag, shadow[1][1]));
+    if (ahb_irq !== ((slot_done_flag & shadow[1][CT_IRQ_EN]) | (last_err_flag & shadow[1][CT_ERR_IRQ_EN])))
+      fail($sformatf("%s: ahb_irq %b with SLOT_DONE %b and IRQ_EN %b, LAST_ERR %b and ERR_IRQ_EN %b", where, ahb_irq,
+                     slot_done_flag, shadow[1][CT_IRQ_EN], last_err_flag, shadow[1][CT_ERR_IRQ_EN]));
     check_noise(where);
   endtask
 
@@ -773,6 +1028,133 @@
     wait_slot_done(seq);
   endtask
 
+  // A pil_last error against a W1C of LAST_ERR at each hclk edge around the
+  // one at which the error's report lands. The source holds its pilots until
+  // the ingress and the status crossing are idle, then lets one beat go with
+  // pil_last inverted right after hclk edge h0, so the report lands the same
+  // number of edges later in every trial. ERR_IRQ_EN is set and SLOT_DONE is
+  // clear, so ahb_irq shows LAST_ERR edge by edge.
+  localparam int ERROR_EDGES = 16;
+
+  task automatic error_trial(input int write_edge, input bit preset, input int land_known, output int land,
+                             output bit kept, input string where);
+    logic seen [ERROR_EDGES];
+    longint h0;
+    int beat;
+    bit want;
+    string what;
+
+    what = $sformatf("%s, W1C at edge h0+%0d", where, write_edge);
+    if (preset) what = {what, " with LAST_ERR set"};
+    clk_cycles(200);
+    beat = src.index;
+    @(posedge hclk);
+    h0 = hclk_edges;
+    fork
+      begin
+        src.flip_last = beat;
+        src.hold = 0;
+        @(negedge clk);
+        @(posedge clk);
+        src.hold = 1;
+        src.flip_last = -1;
+      end
+      if (write_edge > 0) begin
+        bus.clear();
+        bus.add_write(REG_STATUS, 32'h2);
+        bus.run(h0 + longint'(write_edge) - 1);
+      end
+      for (int j = 0; j < ERROR_EDGES; j++) begin
+        @(posedge hclk_probe);
+        seen[hclk_edges - h0] = ahb_irq;
+      end
+    join
+    if (error_take_edge != h0) fail($sformatf("%s: error beat %0d taken after hclk edge %0d, meant after %0d", what, beat,
+                                              error_take_edge, h0));
+    if (write_edge > 0 && bus.address_edge[0] + 1 + bus.waits[0] != h0 + write_edge)
+      fail($sformatf("%s: W1C ended at edge %0d", what, bus.address_edge[0] + 1 + bus.waits[0] - h0));
+
+    // Edge at which the report landed: the rise, or the known one when LAST_ERR was already set
+    land = land_known;
+    if (!preset) begin
+      land = -1;
+      for (int j = ERROR_EDGES - 1; j >= 0; j--) if (seen[j] === 1'b1) land = j;
+    end
+    if (land < 0) begin
+      fail($sformatf("%s: ahb_irq never rose, LAST_ERR lost", what));
+      land = ERROR_EDGES;
+    end
+
+    // The event wins at its own edge
+    for (int j = 0; j < ERROR_EDGES; j++) begin
+      want = j >= land || (preset && (write_edge == 0 || j < write_edge));
+      if (write_edge > land && j >= write_edge) want = 0;
+      if (seen[j] !== want) fail($sformatf("%s: ahb_irq %b after edge h0+%0d, expected %b (report at h0+%0d)", what,
+                                           seen[j], j, want, land));
+    end
+    kept = write_edge == 0 || write_edge <= land;
+    last_err_flag = kept;
+    flag_settle(1, kept);
+    bus.check_read(REG_STATUS, expected_status(0), what);
+  endtask
+
+  task automatic error_sweep(input int record, input string where);
+    int land;
+    int first_land;
+    int same_edge;
+    bit kept;
+    string outcomes;
+
+    wait_pilots(4);
+    src.hold = 1;
+    clear_status();
+    write_irq(REG_CTRL, shadow[1] | 32'h4, 3'd2, 0, 0, {where, ", ERR_IRQ_EN set"});
+
+    // No W1C: the edge of the report
+    error_trial(0, 0, 0, first_land, kept, where);
+    $display("%s: pil_last error's report lands at edge h0+%0d", where, first_land);
+
+    // LAST_ERR already set: W1C just before, at and just after that edge
+    error_trial(first_land, 1, first_land, land, kept, where);
+    error_trial(first_land - 1, 1, first_land, land, kept, where);
+    error_trial(first_land + 1, 1, first_land, land, kept, where);
+
+    // LAST_ERR clear before each trial: W1C from edge 2 to three past the report
+    same_edge = 0;
+    outcomes = "";
+    for (int k = 2; k <= first_land + 3; k++) begin
+      if (last_err_flag) write_irq(REG_STATUS, 32'h2, 3'd2, 1, 0, {where, ", LAST_ERR cleared"});
+      error_trial(k, 0, 0, land, kept, where);
+      if (land != first_land) fail($sformatf("%s: report at edge h0+%0d with the W1C at h0+%0d, h0+%0d without", where,
+                                             land, k, first_land));
+      if (k == land) same_edge++;
+      outcomes = {outcomes, $sformatf(" %0d", kept)};
+    end
+    $display("%s: LAST_ERR after a W1C at edge h0+2 to h0+%0d:%s (%0d at the report's own edge)", where,
+             first_land + 3, outcomes, same_edge);
+    if (same_edge == 0) fail($sformatf("%s: no W1C met the report at its edge", where));
+
+    if (last_err_flag) write_irq(REG_STATUS, 32'h2, 3'd2, 1, 0, {where, ", LAST_ERR cleared"});
+    write_irq(REG_CTRL, shadow[1] & ~32'h4, 3'd2, 0, 0, {where, ", ERR_IRQ_EN cleared"});
+    src.hold = 0;
+  endtask
+
+  // Both flags set and both enabled: ahb_irq falls only with the second W1C
+  task automatic both_sources(input bit done_first, input string where);
+    write_irq(REG_CTRL, shadow[1] | 32'h6, 3'd2, 1, 1, {where, ", both enables"});
+    if (done_first) begin
+      write_irq(REG_STATUS, 32'h1, 3'd2, 1, 1, {where, ", W1C of SLOT_DONE alone"});
+      check_status({where, ", LAST_ERR left"});
+      write_irq(REG_STATUS, 32'h2, 3'd0, 1, 0, {where, ", W1C of LAST_ERR second"});
+    end else begin
+      write_irq(REG_STATUS, 32'hFFFF_FF02, 3'd0, 1, 1, {where, ", W1C of LAST_ERR alone"});
+      check_status({where, ", SLOT_DONE left"});
+      write_irq(REG_STATUS, 32'h1, 3'd1, 1, 0, {where, ", W1C of SLOT_DONE second"});
+    end
+    check_status({where, ", both cleared"});
+    write_irq(REG_CTRL, shadow[1] & ~32'h4, 3'd2, 0, 0, {where, ", ERR_IRQ_EN cleared"});
+  endtask
+
   // Resets
 
   real fall_ns = 0.0;
@@ -1133,7 +1515,10 @@
     commit_wait();
     configure(record);
     commit_wait();
-    play(record, "second of two commits");
+    seq = start_slot(record);
+    error_sweep(record, "pil_last error against W1C");
+    wait_slot_done(seq);
+    check_status("second of two commits");
 
     // COMMIT.GO written while a commit is in flight
     other = take_record();
@@ -1149,7 +1534,10 @@
     shadow_write(REG_BAND, field(record, F_BAND), 3'd2);
     if (bus.rdata[3] !== 32'h1) fail($sformatf("COMMIT reads 0x%08h with a commit in flight", bus.rdata[3]));
     commit_wait();
+    src.flip_last = 10;
     play(record, "commit written while one was in flight");
+    src.flip_last = -1;
+    both_sources(1, "both flags, SLOT_DONE cleared first");
 
     // Register write whose data phase ends at the snapshot edge
     record = take_record();
@@ -1162,7 +1550,10 @@
     check_transfers("write at the snapshot edge");
     shadow_write(REG_BAND, field(other, F_BAND), 3'd2);
     commit_wait();
+    src.flip_last = 10;
     play(record, "snapshot without the write at its edge");
+    src.flip_last = -1;
+    both_sources(0, "both flags, LAST_ERR cleared first");
     commit();
     commit_wait();
     play(other, "next commit with that write");
@@ -1229,6 +1620,35 @@
     check_registers("after writes to NOISE");
     bus.check_read(REG_STATUS, expected_status(0), "after writes to NOISE");
 
+    // ERR_IRQ_EN by byte, halfword and word; bytes 1 to 3 leave it
+    bus.write(REG_CTRL, 32'h0);
+    shadow_write(REG_CTRL, 32'h0, 3'd2);
+    begin
+      logic [11:0] ctrl_addr [9] = '{REG_CTRL, REG_CTRL + 12'd1, REG_CTRL + 12'd2, REG_CTRL + 12'd3, REG_CTRL + 12'd2,
+                                     REG_CTRL, REG_CTRL + 12'd2, REG_CTRL, REG_CTRL};
+      logic [2:0] ctrl_size [9] = '{3'd0, 3'd0, 3'd0, 3'd0, 3'd1, 3'd1, 3'd1, 3'd1, 3'd2};
+      logic [31:0] ctrl_value [9] = '{32'h0000_0004, 32'hFFFF_FFFF, 32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_0000,
+                                      32'hFFFF_FFFB, 32'hFFFF_FFFF, 32'h0000_0004, 32'h0000_0000};
+      for (int i = 0; i < 9; i++) begin
+        bus.write(ctrl_addr[i], ctrl_value[i], ctrl_size[i]);
+        shadow_write(ctrl_addr[i], ctrl_value[i], ctrl_size[i]);
+        bus.clear();
+        bus.add_read(REG_CTRL, 3'd2);
+        bus.add_read(REG_CTRL, 3'd1);
+        bus.add_read(REG_CTRL, 3'd0);
+        bus.run();
+        check_transfers("CTRL after a write of ERR_IRQ_EN");
+        for (int j = 0; j < 3; j++) begin
+          if (bus.rdata[j] !== shadow[1])
+            fail($sformatf("CTRL after write %0d (0x%08h to 0x%03h, size %0d): read %0d gave 0x%08h, expected 0x%08h", i,
+                           ctrl_value[i], ctrl_addr[i], ctrl_size[i], j, bus.rdata[j], shadow[1]));
+        end
+      end
+    end
+    bus.write(REG_CTRL, 32'h4);
+    shadow_write(REG_CTRL, 32'h4, 3'd2);
+    bus.check_read(REG_CTRL, 32'h4, "after a word write of ERR_IRQ_EN");
+
     // Back-to-back: a read right after a write sees it
     bus.clear();
     value = bus.noise();
@@ -1339,6 +1759,16 @@
         fail($sformatf("read %0d of NOISE after a slot: expected %0d, got %0d", i, noise_state, bus.rdata[i]));
     end
     check_status("after writes to NOISE and PASSES");
+
+    // ERR_IRQ_EN written while LAST_ERR is set: ahb_irq follows at the write's edge
+    write_irq(REG_CTRL, shadow[1] | 32'h4, 3'd2, 0, 1, "ERR_IRQ_EN written 1 with LAST_ERR set");
+    check_status("ERR_IRQ_EN set with LAST_ERR");
+    write_irq(REG_CTRL + 12'd1, 32'hFFFF_FFFF, 3'd0, 1, 1, "byte 1 of CTRL written");
+    write_irq(REG_CTRL + 12'd2, 32'h0, 3'd1, 1, 1, "upper half of CTRL written");
+    write_irq(REG_CTRL, shadow[1] & ~32'h4, 3'd0, 1, 0, "ERR_IRQ_EN written 0 by a byte");
+    check_status("ERR_IRQ_EN cleared with LAST_ERR");
+    write_irq(REG_CTRL, shadow[1] | 32'h4, 3'd1, 0, 1, "ERR_IRQ_EN written 1 by a halfword");
+    write_irq(REG_CTRL, shadow[1] & ~32'h4, 3'd2, 1, 0, "ERR_IRQ_EN written 0 by a word");
     bus.write(REG_CTRL, shadow[1] | 32'h2);
     shadow_write(REG_CTRL, shadow[1] | 32'h2, 3'd2);
     check_status("IRQ_EN set");
@@ -1429,16 +1859,45 @@
       record = take_record();
       configure(record);
       commit_wait();
+
+      // The first time with LAST_ERR and ERR_IRQ_EN set, which the core reset keeps
+      if (step == 0) begin
+        write_irq(REG_CTRL, shadow[1] | 32'h4, 3'd2, 0, 0, "ERR_IRQ_EN set before the core reset");
+        src.flip_last = 5;
+      end
       seq = start_slot(record);
       case (step)
-        0: wait_pilots(20);
+        0: begin
+          wait_pilots(20);
+          src.flip_last = -1;
+          wait_last_err("before the core reset");
+        end
         1: begin
           wait_pilots(field(record, F_PIL_COUNT) - 1);
           while (phase != DRAIN) @(posedge clk);
         end
         default: wait_estimates(100);
       endcase
-      reset_pulse(1, 0);
+      if (step == 0) begin
+        if (ahb_irq !== 1'b1) fail("ahb_irq low with LAST_ERR and ERR_IRQ_EN set before the core reset");
+        pins_low(1, 0);
+        pins_high(1, 0);
+
+        // CTRL read, written and read in the first cycles after the release
+        bus.clear();
+        bus.add_read(REG_CTRL);
+        bus.add_write(REG_CTRL, shadow[1] & ~32'h4);
+        bus.add_read(REG_CTRL);
+        bus.run(fabric_release_edge);
+        check_transfers("CTRL in the first cycle after the core reset");
+        if (bus.address_edge[0] != fabric_release_edge) fail("first access after the core reset not at the edge asked");
+        if (bus.rdata[0] !== shadow[1]) fail($sformatf("CTRL 0x%08h after the core reset, expected 0x%08h", bus.rdata[0], shadow[1]));
+        shadow_write(REG_CTRL, shadow[1] & ~32'h4, 3'd2);
+        if (bus.rdata[2] !== shadow[1]) fail($sformatf("CTRL 0x%08h after ERR_IRQ_EN was cleared, expected 0x%08h", bus.rdata[2], shadow[1]));
+        if (ahb_irq !== 1'b0) fail("ahb_irq high after ERR_IRQ_EN was cleared following the core reset");
+      end else begin
+        reset_pulse(1, 0);
+      end
       settle();
       wait_core_reset_clear();
       check_registers("after the core reset");
@@ -1531,9 +1990,19 @@
       record = take_record();
       configure(record);
       commit_wait();
+      if (step == 0) begin
+        write_irq(REG_CTRL, shadow[1] | 32'h4, 3'd2, 0, 0, "ERR_IRQ_EN set before the fabric reset");
+        src.flip_last = 5;
+      end
       seq = start_slot(record);
-      if (step == 0) wait_pilots(20);
-      else wait_estimates(100);
+      if (step == 0) begin
+        wait_pilots(20);
+        src.flip_last = -1;
+        wait_last_err("before the fabric reset");
+        if (ahb_irq !== 1'b1) fail("ahb_irq low with LAST_ERR and ERR_IRQ_EN set before the fabric reset");
+      end else begin
+        wait_estimates(100);
+      end
       pins_low(0, 1);
       bus.write(REG_SCRAMBLE, 32'h1FFFF);
       pins_high(0, 1);
@@ -1561,14 +2030,14 @@
 
       // First access at edge X (wait states) or X+1
       bus.clear();
-      bus.add_write(REG_CTRL, 32'h3);
+      bus.add_write(REG_CTRL, 32'h7);
       bus.add_read(REG_ID);
       bus.run(fabric_release_edge + longint'(k % 2));
       if (bus.resp[0] !== 1'b0 || bus.resp[1] !== 1'b0) fail("ERROR on the first access after the fabric reset");
       if (bus.address_edge[0] != fabric_release_edge + longint'(k % 2)) fail("first access after the fabric reset not at the edge asked");
       if (bus.waits[0] != 1 - k % 2) fail($sformatf("access at edge X+%0d after the fabric reset took %0d wait states", k % 2, bus.waits[0]));
       if (bus.waits[1] != 0 || bus.rdata[1] !== ID_VALUE) fail("read of ID after the fabric reset");
-      shadow_write(REG_CTRL, 32'h3, 3'd2);
+      shadow_write(REG_CTRL, 32'h7, 3'd2);
       bus.check_read(REG_STATUS, reg_reset(3), "after the fabric reset");
       check_report($sformatf("fabric reset %0d clk cycles into a status transfer", k), 0, 0, 0);
       check_registers("after the fabric reset");
@@ -1618,9 +2087,19 @@
       record = take_record();
       configure(record);
       commit_wait();
+      if (step == 0) begin
+        write_irq(REG_CTRL, shadow[1] | 32'h4, 3'd2, 0, 0, "ERR_IRQ_EN set before both resets");
+        src.flip_last = 5;
+      end
       seq = start_slot(record);
-      if (step == 0) wait_pilots(20);
-      else wait_estimates(100);
+      if (step == 0) begin
+        wait_pilots(20);
+        src.flip_last = -1;
+        wait_last_err("before both resets");
+        if (ahb_irq !== 1'b1) fail("ahb_irq low with LAST_ERR and ERR_IRQ_EN set before both resets");
+      end else begin
+        wait_estimates(100);
+      end
       reset_pulse(1, 1);
       settle();
       wait_core_reset_clear();
@@ -1678,12 +2157,16 @@
     seq = start_slot(record);
     pins_high(1, 1);
     bus.clear();
+    bus.add_write(REG_CTRL, 32'h7);
+    bus.add_read(REG_CTRL);
     add_config(record, 1);
     bus.run(fabric_release_edge);
     if (bus.waits[0] != 1 || bus.resp[0] !== 1'b0) fail("first write after both resets not held for one wait state");
     for (int i = 1; i < bus.count; i++) begin
       if (bus.resp[i] !== 1'b0 || bus.waits[i] != 0) fail($sformatf("transfer %0d after both resets", i));
     end
+    if (bus.rdata[1] !== 32'h7) fail($sformatf("CTRL 0x%08h right after the first write following both resets", bus.rdata[1]));
+    shadow_write(REG_CTRL, 32'h7, 3'd2);
     shadow_config(record);
     wait_slot_done(seq);
     check_status("slot committed in the first cycle after both resets");
--- a/tb/chest_tb_pkg.sv
+++ b/tb/chest_tb_pkg.sv
@@ -24,7 +24,7 @@
   // Writable bits and reset values, indexed by word address
   function automatic logic [31:0] reg_mask(int index);
     case (index)
-      1: return 32'h0000_0003;
+      1: return 32'h0000_0007;
       2: return 32'h0000_0001;
       4: return 32'h01FF_007F;
       5: return 32'h0001_FFFF;
@@ -47,8 +47,11 @@
     endcase
   endfunction
 
-  // STATUS fields
+  // CTRL and STATUS fields
+  localparam int CT_IRQ_EN = 1;
+  localparam int CT_ERR_IRQ_EN = 2;
   localparam int ST_SLOT_DONE = 0;
+  localparam int ST_LAST_ERR = 1;
   localparam int ST_CORE_RESET = 31;
 
   function automatic logic [31:0] status_word(bit core_reset, int count, int passes, int classes,
