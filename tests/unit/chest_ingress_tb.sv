// Unit test of chest_ingress (with chest_gold) against the LS formula and the mirror extension
module chest_ingress_tb;
  import chest_pkg::*;
  import chest_unit_pkg::*;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  cfg_t        cfg = '0;
  cfg_t        cfg_pending = '0;
  logic        slot_idle = 1'b1;
  logic        slot_start;
  logic        last_err;
  logic        pil_valid = 1'b0;
  logic        pil_ready;
  logic [63:0] pil_data = '0;
  logic        pil_last = 1'b0;
  logic        ing_valid;
  logic        ing_half;
  logic [7:0]  ing_pos;
  logic [31:0] ing_d0;
  logic [31:0] ing_d1;
  logic        ing_ready = 1'b0;
  logic        seg_valid;
  logic        seg_half;
  logic        seg_sym;
  logic [2:0]  seg_index;
  logic        seg_last;
  logic [7:0]  seg_pilots;
  logic [10:0] seg_first;
  logic        seg_ready = 1'b0;
  logic        half_free = 1'b0;
  logic        half_free_id = 1'b0;

  chest_ingress dut (.*);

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

  // Knobs, in percent
  int valid_pct = 100;
  int ready_pct = 100;
  int record_pct = 100;
  int free_delay = 0;

  // The slot under test
  typedef logic [63:0] beat_t;
  beat_t  source [$];
  bit     source_last [$];
  beat_t  y [2][];
  cfg_t   slot_cfg;
  plan_t  plan;
  int     beats_taken = 0;
  int     beats_total = 0;
  int     records_seen = 0;
  int     starts_seen = 0;
  int     errors_seen = 0;
  int     errors_sent = 0;
  bit     allowed = 1'b0;
  longint first_beat_time = 0;
  longint last_record_time = 0;

  // Core configuration switch, as chest_cdc does it at slot start
  always @(posedge clk) begin
    if (rst) begin
      cfg <= '0;
    end else if (slot_start) begin
      cfg <= cfg_pending;
    end
  end

  // Pilot source
  always @(posedge clk) begin
    if (!rst && pil_valid && pil_ready) begin
      if (beats_taken == 0) begin
        check(allowed, "first beat of a slot taken while not idle or not enabled");
        first_beat_time = $time;
      end
      if (slot_start !== (beats_taken == 0)) begin
        failed++;
        $display("FAIL slot_start %b at beat %0d", slot_start, beats_taken);
      end
      if (beats_taken >= beats_total) begin
        failed++;
        $display("FAIL beat taken beyond the slot");
      end
      void'(source.pop_front());
      void'(source_last.pop_front());
      beats_taken++;
    end else if (slot_start) begin
      failed++;
      $display("FAIL slot_start without a taken beat");
    end
    if (slot_start) begin
      starts_seen++;
    end
    if (last_err) begin
      errors_seen++;
    end
    allowed <= slot_idle && cfg_pending.enable;
  end

  always @(negedge clk) begin
    if (!pil_valid || (pil_ready && !rst) || source.size() == 0) begin
      if (source.size() != 0 && $urandom_range(0, 99) < valid_pct) begin
        pil_valid = 1'b1;
        pil_data = source[0];
        pil_last = source_last[0];
      end else begin
        pil_valid = 1'b0;
        pil_data = 'x;
        pil_last = 1'bx;
      end
    end
  end

  // Transpose banks
  logic [63:0] bank [2][256];
  bit          written [2][256];
  int          state [2];

  always @(negedge clk) begin
    ing_ready = ($urandom_range(0, 99) < ready_pct);
    seg_ready = ($urandom_range(0, 99) < record_pct);
  end

  always @(posedge clk) begin
    if (!rst && ing_valid && ing_ready) begin
      if (state[ing_half] == 2) begin
        failed++;
        $display("FAIL write to half %0d before it was freed", ing_half);
      end
      if (written[ing_half][ing_pos]) begin
        failed++;
        $display("FAIL point %0d of half %0d written twice", ing_pos, ing_half);
      end
      written[ing_half][ing_pos] = 1'b1;
      bank[ing_half][ing_pos] = {ing_d1, ing_d0};
      state[ing_half] = 1;
    end
  end

  // Sequencer: takes records, checks the segment, frees the half later
  int   free_wait [$];
  bit   free_half [$];
  bit   seq_c [2][];

  function automatic string check_segment(int number);
    int sym;
    int index;
    int pilots;
    int first;
    int g;
    logic [63:0] want;
    sym = number / plan.count;
    index = number % plan.count;
    pilots = plan.pilots[index];
    first = plan.first[index];
    if (seg_half !== 1'(number % 2) || seg_sym !== 1'(sym) || seg_index !== 3'(index) || seg_last !== (index == plan.count - 1) || seg_pilots !== 8'(pilots) || seg_first !== 11'(first)) begin
      return $sformatf("record %0d: half %b sym %b index %0d last %b pilots %0d first %0d", number, seg_half, seg_sym, seg_index, seg_last, seg_pilots, seg_first);
    end
    for (int n = 0; n < 256; n++) begin
      int m;
      m = first + mirror(n, pilots);
      g = 6 * int'(slot_cfg.start_prb) + m;
      want[31:0] = ls(y[sym][m][31:0], seq_c[sym][2 * m], seq_c[sym][2 * m + 1]);
      want[63:32] = ls(y[sym][m][63:32], seq_c[sym][2 * m], seq_c[sym][2 * m + 1]);
      if (!written[seg_half][n]) begin
        return $sformatf("record %0d: point %0d not written", number, n);
      end
      if (bank[seg_half][n] !== want) begin
        return $sformatf("record %0d: point %0d (pilot %0d, g %0d) got %h, expected %h", number, n, m, g, bank[seg_half][n], want);
      end
    end
    return "";
  endfunction

  always @(posedge clk) begin
    if (!rst && seg_valid && seg_ready) begin
      string problem;
      if (records_seen == 0) begin
        slot_cfg = cfg;
        plan = segments(nprb_of(cfg));
        for (int s = 0; s < 2; s++) begin
          gold(c_init(cfg, int'(s ? cfg_l1(cfg) : cfg_l0(cfg))), 12 * int'(cfg.start_prb), 2 * 6 * nprb_of(cfg), seq_c[s]);
        end
      end
      problem = check_segment(records_seen);
      check(problem == "", problem);
      for (int n = 0; n < 256; n++) begin
        written[seg_half][n] = 1'b0;
      end
      state[seg_half] = 2;
      free_wait.push_back($urandom_range(0, free_delay));
      free_half.push_back(seg_half);
      records_seen++;
      last_record_time = $time;
    end
  end

  always @(negedge clk) begin
    half_free = 1'b0;
    if (free_wait.size() != 0) begin
      if (free_wait[0] == 0) begin
        half_free = 1'b1;
        half_free_id = free_half[0];
        state[free_half[0]] = 0;
        void'(free_wait.pop_front());
        void'(free_half.pop_front());
      end else begin
        free_wait[0]--;
      end
    end
  end

  // Reset checks
  bit rst_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_seen && (pil_ready || ing_valid || seg_valid || last_err)) begin
      failed++;
      $display("FAIL handshake high in reset");
    end
    rst_seen <= rst;
  end

  function automatic cfg_t make_cfg(int div4, int start_prb);
    cfg_t c;
    c = '0;
    c.enable = 1'b1;
    c.nprb_div4 = 7'(div4);
    c.start_prb = 9'(start_prb);
    c.n_id = 16'($urandom);
    c.n_scid = 1'($urandom);
    c.l0_sel = 1'($urandom);
    c.l1_sel = 3'($urandom_range(0, 7));
    c.slot_num = 7'($urandom);
    return cfg_clamp(c);
  endfunction

  function automatic logic [15:0] sample();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 5) begin
      return 16'h8000;
    end
    if (pick < 10) begin
      return 16'h7fff;
    end
    return 16'($urandom);
  endfunction

  // Queues one slot of beats for configuration c, with `wrong` bad pil_last flags
  task automatic queue_slot(cfg_t c, int wrong);
    int total;
    total = 6 * nprb_of(c);
    for (int s = 0; s < 2; s++) begin
      y[s] = new[total];
      for (int m = 0; m < total; m++) begin
        y[s][m] = {sample(), sample(), sample(), sample()};
      end
    end
    errors_sent = 0;
    for (int s = 0; s < 2; s++) begin
      for (int m = 0; m < total; m++) begin
        bit last;
        last = (m == total - 1);
        if (wrong > 0 && $urandom_range(0, total / wrong) == 0) begin
          last = !last;
          errors_sent++;
        end
        source.push_back(y[s][m]);
        source_last.push_back(last);
      end
    end
    beats_taken = 0;
    beats_total = 2 * total;
    records_seen = 0;
    starts_seen = 0;
    errors_seen = 0;
  endtask

  // Waits for the queued slot's last record and the release of its halves
  task automatic finish_slot(string what);
    int limit;
    repeat ($urandom_range(0, 20)) @(negedge clk);
    slot_idle = 1'b1;
    limit = 0;
    while ((records_seen < 2 * plan.count || records_seen == 0 || free_wait.size() != 0) && limit < 200000) begin
      @(negedge clk);
      if (beats_taken > 0) begin
        slot_idle = 1'b0;
      end
      limit++;
    end
    @(negedge clk);
    check(limit < 200000, {what, ": slot finished"});
    check(beats_taken == beats_total && source.size() == 0, $sformatf("%s: %0d of %0d beats taken", what, beats_taken, beats_total));
    check(starts_seen == 1, $sformatf("%s: %0d slot starts", what, starts_seen));
    check(errors_seen == errors_sent, $sformatf("%s: %0d pil_last errors flagged, %0d sent", what, errors_seen, errors_sent));
  endtask

  task automatic run_slot(cfg_t c, int wrong, string what);
    cfg_pending = c;
    queue_slot(c, wrong);
    finish_slot(what);
  endtask

  initial begin
    cfg_t c;
    int limit;

    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Full band, no stalls: ingress throughput
    run_slot(make_cfg(66, 0), 0, "full band");
    $display("full band, no stalls: %0d cycles from first beat to last record", (last_record_time - first_beat_time) / 10);

    // Bands of the segment plan's table and the smallest one
    run_slot(make_cfg(1, 511), 0, "4 PRB");
    run_slot(make_cfg(11, 3), 0, "44 PRB");
    run_slot(make_cfg(25, 100), 0, "100 PRB");

    // Stalls everywhere
    valid_pct = 70;
    ready_pct = 60;
    record_pct = 30;
    free_delay = 400;
    for (int i = 0; i < 6; i++) begin
      run_slot(make_cfg($urandom_range(1, 66), $urandom_range(0, 511)), (i % 2) * 3, $sformatf("random %0d", i));
    end

    // Bank port mostly busy, source always valid
    valid_pct = 100;
    ready_pct = 15;
    record_pct = 100;
    free_delay = 20;
    run_slot(make_cfg(66, 275), 2, "slow banks");

    // Not enabled: beats wait while idle
    c = make_cfg(5, 7);
    c.enable = 1'b0;
    cfg_pending = c;
    queue_slot(make_cfg(5, 7), 0);
    slot_idle = 1'b1;
    repeat (100) @(negedge clk);
    check(beats_taken == 0, "beats taken while not enabled");
    source.delete();
    source_last.delete();
    pil_valid = 1'b0;

    // A commit with a new identity lands in the cycle of the first beat
    valid_pct = 100;
    ready_pct = 80;
    c = make_cfg(9, 40);
    cfg_pending = c;
    queue_slot(c, 0);
    c.n_id = c.n_id + 16'd1;
    c.slot_num = c.slot_num + 7'd3;
    limit = 0;
    while (!(pil_valid && pil_ready) && limit < 1000) begin
      @(posedge clk);
      #1;
      limit++;
    end
    cfg_pending = c;
    finish_slot("commit at start");

    // Core reset in the middle of a slot
    valid_pct = 90;
    ready_pct = 70;
    record_pct = 50;
    free_delay = 50;
    cfg_pending = make_cfg(40, 9);
    queue_slot(cfg_pending, 0);
    slot_idle = 1'b1;
    limit = 0;
    while (records_seen < 3 && limit < 100000) begin
      @(negedge clk);
      limit++;
    end
    rst = 1'b1;
    slot_idle = 1'b1;
    source.delete();
    source_last.delete();
    free_wait.delete();
    free_half.delete();
    cfg_pending = '0;
    pil_valid = 1'b0;
    repeat (12) @(negedge clk);
    rst = 1'b0;
    for (int h = 0; h < 2; h++) begin
      state[h] = 0;
      for (int n = 0; n < 256; n++) begin
        written[h][n] = 1'b0;
      end
    end
    run_slot(make_cfg(30, 1), 1, "after reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("chest_ingress_tb failed");
    end
    $finish;
  end

  initial begin
    #40000000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $error("chest_ingress_tb timed out");
    $finish;
  end

endmodule
