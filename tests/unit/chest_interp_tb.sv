// Unit test of chest_interp with stand-ins for lane 0, the register file, the weight port, the sequencer and the egress
module chest_interp_tb;
  import chest_pkg::*;
  import chest_unit_pkg::*;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  cfg_t         cfg = '0;
  cfg_t         cfg_next = '0;
  logic         slot_start = 1'b0;
  logic         unl_valid = 1'b0;
  logic [31:0]  unl_d0 = '0;
  logic [31:0]  unl_d1 = '0;
  logic         unl_last = 1'b0;
  logic         unl_ready;
  logic         unl_seg_sym = 1'b0;
  logic [2:0]   unl_seg_index = '0;
  logic         unl_seg_last = 1'b0;
  logic [7:0]   unl_seg_pilots = '0;
  logic [10:0]  unl_seg_first = '0;
  logic         ip_start = 1'b0;
  logic [2:0]   ip_seg = '0;
  logic         ip_done;
  logic         lane_in_valid;
  logic [31:0]  lane_in_a;
  logic [31:0]  lane_in_b;
  logic [31:0]  lane_in_c;
  logic [31:0]  lane_in_a2;
  logic [31:0]  lane_in_b2;
  logic         lane_out_valid;
  logic [31:0]  lane_out_x;
  logic [31:0]  lane_out_y;
  logic         wt_start;
  logic [3:0]   wt_symbol;
  logic [1:0]   wt_class;
  logic [15:0]  wt_weight = '0;
  logic         wt_swap = 1'b0;
  logic         wt_done = 1'b0;
  logic         weight_load;
  logic [3:0]   weight_entry;
  logic [31:0]  weight_word;
  logic         weight_read;
  logic [3:0]   weight_read_entry;
  logic         ip_valid;
  logic [127:0] ip_data;
  logic         ip_last;
  logic         ip_ready = 1'b0;
  logic [1:0]   cls0;
  logic [1:0]   cls1;

  chest_interp dut (.*);

  always #5 clk = !clk;

  int passed = 0;
  int failed = 0;

  task automatic check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // Core configuration switch at slot start, as chest_cdc does it
  always @(posedge clk) begin
    if (rst) begin
      cfg <= '0;
    end else if (slot_start) begin
      cfg <= cfg_next;
    end
  end

  // Register file: the L port writes, lane 0's C port reads a cycle after its
  // address. Entries start each segment with junk, since transforms use them
  // in between.
  logic [31:0] rf_entry [RF_ENTRIES];
  logic        rf_fresh [RF_ENTRIES];
  logic        c_fresh = 1'b0;
  int          load_count = 0;
  int          load_errors = 0;
  int          stale_reads = 0;
  logic [31:0] load_expect [$];

  always @(posedge clk) begin
    if (ip_start) begin
      for (int e = 0; e < RF_ENTRIES; e++) begin
        rf_entry[e] <= $urandom();
        rf_fresh[e] <= 1'b0;
      end
    end
    if (weight_read) begin
      if (weight_load && weight_entry == weight_read_entry) begin
        lane_in_c <= weight_word;
        c_fresh <= 1'b1;
      end else begin
        lane_in_c <= rf_entry[weight_read_entry];
        c_fresh <= rf_fresh[weight_read_entry] && !ip_start;
      end
    end else begin
      lane_in_c <= '0;
      c_fresh <= 1'b0;
    end
    if (!rst && weight_load) begin
      rf_entry[weight_entry] <= weight_word;
      rf_fresh[weight_entry] <= 1'b1;
      if (load_expect.size() == 0) begin
        if (load_errors < 5) begin
          $display("FAIL weight load %0d of a segment, beyond the twelve data symbols: entry %0d word %h", load_count + 1,
                   weight_entry, weight_word);
        end
        load_errors++;
      end else if (int'(weight_entry) != load_count || weight_word !== load_expect[0]) begin
        if (load_errors < 5) begin
          $display("FAIL weight load %0d: entry %0d word %h, expected entry %0d word %h", load_count + 1, weight_entry, weight_word,
                   load_count, load_expect[0]);
        end
        load_errors++;
      end
      if (load_expect.size() != 0) begin
        void'(load_expect.pop_front());
      end
      load_count++;
    end
  end

  // Lane 0: interpolation only, results six cycles after the operands
  logic        lane_v [LANE_LATENCY];
  logic [31:0] lane_x [LANE_LATENCY];
  logic [31:0] lane_y [LANE_LATENCY];
  int          lane_errors = 0;

  always @(posedge clk) begin
    for (int i = LANE_LATENCY - 1; i > 0; i--) begin
      lane_v[i] <= lane_v[i - 1];
      lane_x[i] <= lane_x[i - 1];
      lane_y[i] <= lane_y[i - 1];
    end
    lane_v[0] <= !rst && lane_in_valid;
    if (!rst && lane_in_valid) begin
      if ($isunknown({lane_in_a, lane_in_b, lane_in_c, lane_in_a2, lane_in_b2})) begin
        lane_errors++;
      end
      if (!c_fresh) begin
        stale_reads++;
      end
      lane_x[0] <= interpolate(lane_in_a, lane_in_b, longint'($signed(lane_in_c[15:0])));
      lane_y[0] <= interpolate(lane_in_a2, lane_in_b2, longint'($signed(lane_in_c[31:16])));
    end
  end

  assign lane_out_valid = lane_v[LANE_LATENCY - 1];
  assign lane_out_x = lane_x[LANE_LATENCY - 1];
  assign lane_out_y = lane_y[LANE_LATENCY - 1];

  // Weight port: random latency, weights above 32767 given as 16384 - a with swap
  int         wt_wait = -1;
  int         swaps = 0;
  logic [3:0] wt_symbol_held;
  logic [1:0] wt_class_held;

  always @(posedge clk) begin
    wt_done <= 1'b0;
    if (rst) begin
      wt_wait = -1;
    end else begin
      if (wt_start) begin
        wt_wait = $urandom_range(1, 16);
        wt_symbol_held = wt_symbol;
        wt_class_held = wt_class;
      end else if (wt_wait > 0) begin
        wt_wait--;
      end
      if (wt_wait == 0) begin
        longint a;
        a = weight(int'(wt_symbol_held), (wt_class_held == 2'd3) ? 2 : int'(wt_class_held), int'(cfg_l0(cfg)), int'(cfg_l1(cfg)));
        wt_weight <= 16'((a > 32767) ? 16384 - a : a);
        wt_swap <= (a > 32767);
        swaps += (a > 32767);
        wt_done <= 1'b1;
        wt_wait = -1;
      end
    end
  end

  // Egress: random ready, every beat checked in order
  int           ready_pct = 100;
  logic [127:0] expect_beat [$];
  bit           expect_last [$];
  int           beat_errors = 0;
  int           beats = 0;

  always @(negedge clk) begin
    ip_ready = ($urandom_range(0, 99) < ready_pct);
  end

  always @(posedge clk) begin
    if (!rst && ip_valid && ip_ready) begin
      if (expect_beat.size() == 0) begin
        if (beat_errors < 5) begin
          $display("FAIL beat %0d beyond the expected ones", beats);
        end
        beat_errors++;
      end else begin
        if (ip_data !== expect_beat[0] || ip_last !== expect_last[0]) begin
          if (beat_errors < 5) begin
            $display("FAIL beat %0d: got %h last %b, expected %h last %b", beats, ip_data, ip_last, expect_beat[0], expect_last[0]);
          end
          beat_errors++;
        end
        void'(expect_beat.pop_front());
        void'(expect_last.pop_front());
      end
      beats++;
    end
  end

  // Unload is refused while a segment is interpolated
  bit interpolating = 1'b0;
  int refusal_errors = 0;

  always @(posedge clk) begin
    if (!rst && interpolating && unl_ready) begin
      refusal_errors++;
    end
  end

  // A core reset cuts the slot short
  bit   cut = 1'b0;
  event stall;
  event chop;

  // The slot under test
  logic [31:0] h [2][2][];
  plan_t       plan;
  int          classes [2] = '{2, 2};
  int          unload_pct = 100;
  int          longest_extra = 0;
  int          model_base = 0;
  logic [127:0] model_words [0:8191];

  function automatic logic [15:0] part(int mode, logic [15:0] base);
    int spread;
    case (mode)
      0: spread = 8;
      1: spread = 600;
      2: spread = 3000;
      default: spread = 0;
    endcase
    if (mode == 3) begin
      return 16'($urandom);
    end
    return 16'(sat16(longint'($signed(base)) + $urandom_range(0, 2 * spread) - spread));
  endfunction

  // Estimates of both DMRS symbols; mode sets how far h2 strays from h1
  task automatic make_estimates(int total, int mode);
    for (int sym = 0; sym < 2; sym++) begin
      for (int st = 0; st < 2; st++) begin
        h[sym][st] = new[total];
      end
    end
    for (int st = 0; st < 2; st++) begin
      for (int m = 0; m < total; m++) begin
        logic [15:0] re;
        logic [15:0] im;
        if (mode == 4) begin
          h[0][st][m] = pack(24576, 24576);
          h[1][st][m] = pack(-24576, -24576);
        end else if (mode == 5) begin
          h[0][st][m] = {($urandom_range(0, 1) ? 16'h8000 : 16'h7fff), ($urandom_range(0, 1) ? 16'h8000 : 16'h7fff)};
          h[1][st][m] = {($urandom_range(0, 1) ? 16'h8000 : 16'h7fff), ($urandom_range(0, 1) ? 16'h8000 : 16'h7fff)};
        end else begin
          re = 16'($urandom_range(0, 40000) - 20000);
          im = 16'($urandom_range(0, 40000) - 20000);
          h[0][st][m] = {im, re};
          h[1][st][m] = {part(mode, im), part(mode, re)};
        end
      end
    end
  endtask

  task automatic unload(int sym, int s);
    int pilots;
    int first;
    pilots = plan.pilots[s];
    first = plan.first[s];
    unl_seg_sym = 1'(sym);
    unl_seg_index = 3'(s);
    unl_seg_last = (s == plan.count - 1);
    unl_seg_pilots = 8'(pilots);
    unl_seg_first = 11'(first);
    for (int n = 0; n < pilots && !cut; n++) begin
      while ($urandom_range(0, 99) >= unload_pct) begin
        @(negedge clk);
      end
      unl_valid = 1'b1;
      unl_d0 = h[sym][0][first + n];
      unl_d1 = h[sym][1][first + n];
      unl_last = (n == pilots - 1);
      @(posedge clk);
      while (!unl_ready && !cut) begin
        @(posedge clk);
      end
      @(negedge clk);
      unl_valid = 1'b0;
      unl_d0 = 'x;
      unl_d1 = 'x;
      unl_last = 1'bx;
    end
  endtask

  function automatic bit is_data(int d, cfg_t c);
    return d != int'(cfg_l0(c)) && d != int'(cfg_l1(c));
  endfunction

  // Expected beats of segment s under the tb's classes
  task automatic expect_segment(int s);
    int total;
    int l0;
    int l1;
    total = plan.first[plan.count - 1] + plan.pilots[plan.count - 1];
    l0 = int'(cfg_l0(cfg));
    l1 = int'(cfg_l1(cfg));
    for (int d = 0; d < 14; d++) begin
      longint a [2];
      if (!is_data(d, cfg)) begin
        continue;
      end
      for (int st = 0; st < 2; st++) begin
        a[st] = weight(d, classes[st], l0, l1);
      end
      for (int m = plan.first[s]; m < plan.first[s] + plan.pilots[s]; m++) begin
        logic [127:0] beat;
        for (int st = 0; st < 2; st++) begin
          logic [31:0] e;
          logic [31:0] o;
          e = interpolate(h[0][st][m], h[1][st][m], a[st]);
          o = (m == total - 1) ? e : odd_mean(e, interpolate(h[0][st][m + 1], h[1][st][m + 1], a[st]));
          beat[64 * st +: 64] = {o, e};
        end
        expect_beat.push_back(beat);
        expect_last.push_back(s == plan.count - 1 && d == 13 && m == total - 1);
      end
    end
  endtask

  // Weight words of the twelve data symbols in order, as the weight port gives them
  task automatic expect_loads();
    int l0;
    int l1;
    l0 = int'(cfg_l0(cfg));
    l1 = int'(cfg_l1(cfg));
    load_expect.delete();
    for (int d = 0; d < 14; d++) begin
      logic [31:0] word;
      if (!is_data(d, cfg)) begin
        continue;
      end
      for (int st = 0; st < 2; st++) begin
        longint a;
        a = weight(d, classes[st], l0, l1);
        word[16 * st +: 16] = 16'((a > 32767) ? 16384 - a : a);
      end
      load_expect.push_back(word);
    end
  endtask

  task automatic interpolate_segment(int s);
    int limit;
    int cycles;
    int start_beats;
    if (model_base != 0) begin
      for (int n = 12 * plan.first[s]; n < 12 * (plan.first[s] + plan.pilots[s]); n++) begin
        expect_beat.push_back(model_words[model_base + n]);
        expect_last.push_back(s == plan.count - 1 && n == 12 * (plan.first[s] + plan.pilots[s]) - 1);
      end
    end else begin
      expect_segment(s);
    end
    start_beats = beats;
    beat_errors = 0;
    load_errors = 0;
    load_count = 0;
    expect_loads();
    ip_seg = 3'(s);
    ip_start = 1'b1;
    @(negedge clk);
    ip_start = 1'b0;
    interpolating = 1'b1;
    limit = 0;
    cycles = 1;
    while (ip_done !== 1'b1 && limit < 100000 && !cut) begin
      @(negedge clk);
      limit++;
      cycles++;
    end
    interpolating = 1'b0;
    if (cut) begin
      return;
    end
    check(limit < 100000 && beat_errors == 0 && expect_beat.size() == 0 && beats - start_beats == 12 * plan.pilots[s],
          $sformatf("segment %0d: %0d beats, %0d wrong, %0d missing", s, beats - start_beats, beat_errors, expect_beat.size()));
    check(load_errors == 0 && load_count == 12,
          $sformatf("segment %0d: %0d weight loads, %0d wrong", s, load_count, load_errors));
    if (ready_pct == 100 && plan.pilots[s] >= 216 && cycles - 12 * plan.pilots[s] > longest_extra) begin
      longest_extra = cycles - 12 * plan.pilots[s];
    end
  endtask

  // Doppler classes for the next slot
  task automatic update_classes();
    int total;
    total = plan.first[plan.count - 1] + plan.pilots[plan.count - 1];
    for (int st = 0; st < 2; st++) begin
      longint dsum;
      longint ssum;
      dsum = 0;
      ssum = 0;
      for (int m = 0; m < total; m++) begin
        dsum += (re_of(h[1][st][m]) - re_of(h[0][st][m])) < 0 ? re_of(h[0][st][m]) - re_of(h[1][st][m]) : re_of(h[1][st][m]) - re_of(h[0][st][m]);
        dsum += (im_of(h[1][st][m]) - im_of(h[0][st][m])) < 0 ? im_of(h[0][st][m]) - im_of(h[1][st][m]) : im_of(h[1][st][m]) - im_of(h[0][st][m]);
        ssum += (re_of(h[0][st][m]) < 0 ? -re_of(h[0][st][m]) : re_of(h[0][st][m])) + (im_of(h[0][st][m]) < 0 ? -im_of(h[0][st][m]) : im_of(h[0][st][m]));
        ssum += (re_of(h[1][st][m]) < 0 ? -re_of(h[1][st][m]) : re_of(h[1][st][m])) + (im_of(h[1][st][m]) < 0 ? -im_of(h[1][st][m]) : im_of(h[1][st][m]));
      end
      if ((dsum <<< cfg.shift_slow) < ssum) begin
        classes[st] = 0;
      end else if ((dsum <<< cfg.shift_med) < ssum) begin
        classes[st] = 1;
      end else begin
        classes[st] = 2;
      end
    end
  endtask

  function automatic cfg_t make_cfg(int div4, int l0_sel, int l1_sel);
    cfg_t c;
    c = '0;
    c.enable = 1'b1;
    c.nprb_div4 = 7'(div4);
    c.l0_sel = 1'(l0_sel);
    c.l1_sel = 3'(l1_sel);
    c.shift_slow = 4'd4;
    c.shift_med = 4'd2;
    return cfg_clamp(c);
  endfunction

  // One slot in the sequencer's order
  task automatic start_slot(cfg_t c);
    cfg_next = c;
    @(negedge clk);
    slot_start = 1'b1;
    @(negedge clk);
    slot_start = 1'b0;
    plan = segments(nprb_of(cfg));
  endtask

  task automatic finish_slot(string what);
    for (int s = 0; s < plan.count; s++) begin
      unload(0, s);
    end
    for (int s = 0; s < plan.count; s++) begin
      unload(1, s);
      if (s > 0) begin
        interpolate_segment(s - 1);
      end
    end
    interpolate_segment(plan.count - 1);
    if (cut) begin
      return;
    end
    update_classes();
    @(negedge clk);
    check(cls0 == 2'(classes[0]) && cls1 == 2'(classes[1]), $sformatf("%s: classes %0d %0d, expected %0d %0d", what, cls0, cls1, classes[0], classes[1]));
    $display("%s: classes for the next slot %0d %0d", what, classes[0], classes[1]);
  endtask

  task automatic run_slot(cfg_t c, int mode, string what);
    start_slot(c);
    make_estimates(6 * nprb_of(cfg), mode);
    finish_slot(what);
  endtask

  // Slots of the model, taken from pilots through its whole datapath
  task automatic run_model_slots();
    int at;
    int slots;
    $readmemh("tests/cases/unit/interp_slots.hex", model_words);
    slots = int'(model_words[0]);
    at = 1;
    for (int k = 0; k < slots; k++) begin
      logic [127:0] head;
      int total;
      cfg_t c;
      head = model_words[at];
      total = int'(head[127:96]);
      c = make_cfg(int'(head[95:88]), int'(head[87:84]), int'(head[83:80]));
      c.shift_slow = head[79:76];
      c.shift_med = head[75:72];
      check(classes[0] == int'(head[71:68]) && classes[1] == int'(head[67:64]), $sformatf("model slot %0d starts from other classes", k));
      start_slot(c);
      for (int sym = 0; sym < 2; sym++) begin
        for (int st = 0; st < 2; st++) begin
          h[sym][st] = new[total];
          for (int m = 0; m < total; m++) begin
            h[sym][st][m] = model_words[at + 1 + m][64 * sym + 32 * st +: 32];
          end
        end
      end
      model_base = at + 1 + total;
      finish_slot($sformatf("model slot %0d", k));
      check(classes[0] == int'(head[63:60]) && classes[1] == int'(head[59:56]), $sformatf("model slot %0d: the model's classes are %0d %0d", k, head[63:60], head[59:56]));
      at += 1 + 13 * total;
    end
    check(slots == 2, "model slots read");
    model_base = 0;
  endtask

  // Weights and interpolation of the reference against the model
  logic [47:0] weight_vectors [0:400];
  logic [79:0] interp_vectors [0:400];

  task automatic check_model_vectors();
    int bad;
    int total;
    cfg_t c;
    $readmemh("tests/cases/unit/weight_vectors.hex", weight_vectors);
    $readmemh("tests/cases/unit/interp_vectors.hex", interp_vectors);
    bad = 0;
    total = int'(weight_vectors[0]);
    for (int i = 1; i <= total; i++) begin
      c = make_cfg(66, int'(weight_vectors[i][47:44]), int'(weight_vectors[i][43:40]));
      if (weight(int'(weight_vectors[i][35:32]), int'(weight_vectors[i][39:36]), int'(cfg_l0(c)), int'(cfg_l1(c))) != longint'($signed(weight_vectors[i][31:0]))) begin
        bad++;
      end
    end
    check(total > 300 && bad == 0, $sformatf("weights disagree with the model in %0d of %0d", bad, total));
    bad = 0;
    total = int'(interp_vectors[0]);
    for (int i = 1; i <= total; i++) begin
      logic [31:0] e;
      e = interpolate({16'd0, interp_vectors[i][79:64]}, {16'd0, interp_vectors[i][63:48]}, longint'($signed(interp_vectors[i][47:16])));
      if (e[15:0] !== interp_vectors[i][15:0]) begin
        bad++;
      end
    end
    check(total > 100 && bad == 0, $sformatf("interpolation disagrees with the model in %0d of %0d", bad, total));
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    check_model_vectors();
    repeat (30) @(negedge clk);

    // The model's own slots first, while the classes are those of a reset
    run_model_slots();

    // Full band at full rate (full-size segments are timed), then the segment plan's other bands
    run_slot(make_cfg(66, 0, 7), 3, "full band");
    check(longest_extra <= 40, $sformatf("full rate: %0d cycles over one beat a cycle", longest_extra));
    $display("full rate: at most %0d cycles over one beat a cycle per segment", longest_extra);
    run_slot(make_cfg(25, 1, 4), 0, "100 PRB still");
    run_slot(make_cfg(11, 0, 1), 1, "44 PRB drift");
    run_slot(make_cfg(1, 1, 0), 2, "4 PRB");

    // Back-pressure and slow unload
    ready_pct = 60;
    unload_pct = 70;
    run_slot(make_cfg(66, 1, 0), 4, "opposite full scale");
    ready_pct = 20;
    run_slot(make_cfg(40, 1, 0), 5, "saturated parts");
    ready_pct = 90;
    unload_pct = 100;
    for (int i = 0; i < 4; i++) begin
      run_slot(make_cfg($urandom_range(1, 66), $urandom_range(0, 1), $urandom_range(0, 4)), i % 4, $sformatf("random %0d", i));
    end

    // Long stall of the egress in the middle of a segment
    ready_pct = 100;
    -> stall;
    run_slot(make_cfg(20, 0, 0), 1, "long stall");

    // Core reset during an interpolation: classes return to 2
    -> chop;
    run_slot(make_cfg(66, 0, 4), 3, "cut by reset");
    check(cut, "reset came during the slot");
    ip_start = 1'b0;
    unl_valid = 1'b0;
    repeat (12) @(negedge clk);
    expect_beat.delete();
    expect_last.delete();
    check(cls0 == 2'd2 && cls1 == 2'd2, "classes after reset");
    classes = '{2, 2};
    rst = 1'b0;
    cut = 1'b0;
    repeat (5) @(negedge clk);
    ready_pct = 80;
    run_slot(make_cfg(30, 1, 1), 0, "after reset");

    check(swaps > 0, "no swapped weight was used");
    check(lane_errors == 0, $sformatf("%0d lane operands unknown", lane_errors));
    check(stale_reads == 0, $sformatf("%0d weight reads of an entry not loaded in the segment", stale_reads));
    check(refusal_errors == 0, $sformatf("%0d cycles with unl_ready high while interpolating", refusal_errors));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("chest_interp_tb failed");
    end
    $finish;
  end

  initial begin
    @(stall);
    repeat (4000) @(negedge clk);
    ready_pct = 0;
    repeat (3000) @(negedge clk);
    ready_pct = 100;
  end

  initial begin
    @(chop);
    while (!interpolating) begin
      @(negedge clk);
    end
    repeat (500) @(negedge clk);
    rst = 1'b1;
    cut = 1'b1;
  end

  initial begin
    #30000000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $error("chest_interp_tb timed out");
    $finish;
  end

endmodule
