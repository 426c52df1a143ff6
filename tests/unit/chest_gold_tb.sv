// Unit test of chest_gold against a bit-serial Gold sequence
module chest_gold_tb;
  import chest_pkg::*;
  import chest_unit_pkg::*;

  logic       clk = 1'b0;
  logic       rst = 1'b1;
  cfg_t       cfg = '0;
  cfg_t       cfg_pending = '0;
  logic       slot_start = 1'b0;
  logic       take = 1'b0;
  logic       first = 1'b0;
  logic       ready;
  logic [1:0] bits;

  int passed = 0;
  int failed = 0;
  int longest = 0;

  always #5 clk = !clk;

  chest_gold dut (.*);

  function automatic cfg_t random_cfg();
    cfg_t c;
    c = '0;
    c.enable = 1'b1;
    c.nprb_div4 = 7'd66;
    c.start_prb = 9'($urandom_range(0, 511));
    c.n_id = 16'($urandom);
    c.n_scid = 1'($urandom);
    c.l0_sel = 1'($urandom);
    c.l1_sel = 3'($urandom_range(0, 4));
    c.slot_num = 7'($urandom);
    return c;
  endfunction

  task automatic wait_ready(string what);
    int cycles;
    cycles = 0;
    #1;
    while (!ready && cycles < 1000) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles > longest) begin
      longest = cycles;
    end
    if (!ready) begin
      $display("FAIL %s: never ready", what);
      failed++;
    end
  endtask

  // Takes `count` pilots of one symbol with random gaps and checks their bits
  task automatic run_symbol(cfg_t c, int l, int count, int gaps, string what);
    bit seq [];
    int bad;
    gold(c_init(c, l), 12 * int'(c.start_prb), 2 * count, seq);
    bad = 0;
    for (int m = 0; m < count; m++) begin
      while ($urandom_range(0, 99) < gaps) begin
        @(negedge clk);
      end
      take = 1'b1;
      first = (m == 0);
      #1;
      if (bits !== {seq[2 * m + 1], seq[2 * m]}) begin
        if (bad == 0) begin
          $display("FAIL %s: pilot %0d bits %b, expected %b", what, m, bits, {seq[2 * m + 1], seq[2 * m]});
        end
        bad++;
      end
      @(negedge clk);
      take = 1'b0;
      first = 1'b0;
    end
    if (bad == 0) begin
      passed++;
    end else begin
      failed++;
    end
  endtask

  // One slot the way the ingress drives it: start, symbol 0, symbol 1
  task automatic run_slot(cfg_t c, int count, int gaps, string what);
    cfg_pending = c;
    wait_ready({what, " symbol 0"});
    slot_start = 1'b1;
    @(negedge clk);
    slot_start = 1'b0;
    cfg = c;
    repeat ($urandom_range(1, 3)) @(negedge clk);
    run_symbol(c, int'(cfg_l0(c)), count, gaps, {what, " symbol 0"});
    wait_ready({what, " symbol 1"});
    run_symbol(c, int'(cfg_l1(c)), count, gaps, {what, " symbol 1"});
  endtask

  // The model's c_init and sequence for a few configurations
  logic [127:0] vectors [0:64];

  task automatic check_model_vectors();
    int cases;
    int bad;
    cfg_t c;
    bit seq [];
    $readmemh("tests/cases/unit/gold_vectors.hex", vectors);
    cases = int'(vectors[0]);
    bad = 0;
    for (int i = 0; i < cases; i++) begin
      logic [127:0] head;
      logic [127:0] bits;
      int l;
      head = vectors[1 + 2 * i];
      bits = vectors[2 + 2 * i];
      c = '0;
      c.enable = 1'b1;
      c.nprb_div4 = 7'd66;
      c.n_id = head[95:80];
      c.start_prb = head[72:64];
      c.slot_num = head[62:56];
      c.n_scid = head[52];
      c.l0_sel = head[48];
      c.l1_sel = head[46:44];
      l = head[40] ? int'(cfg_l1(c)) : int'(cfg_l0(c));
      gold(c_init(c, l), 12 * int'(c.start_prb), 128, seq);
      for (int k = 0; k < 128; k++) begin
        if (seq[k] != bits[k]) begin
          bad++;
        end
      end
      if (c_init(c, l) != longint'(head[127:96])) begin
        bad++;
      end
      if (head[40]) begin
        run_slot(c, 64, 20, $sformatf("model case %0d", i / 2));
      end
    end
    if (cases >= 2 && bad == 0) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL reference disagrees with the model in %0d places over %0d cases", bad, cases);
    end
  endtask

  initial begin
    cfg_t c;
    cfg_t other;

    repeat (3) @(negedge clk);
    rst = 1'b0;

    // Reference against the model, then the unit on the model's configurations
    check_model_vectors();

    // Corner values
    c = random_cfg();
    c.start_prb = 9'd0;
    c.n_id = 16'd0;
    c.n_scid = 1'b0;
    c.slot_num = 7'd0;
    run_slot(c, 48, 0, "zero identity");
    c.start_prb = 9'd511;
    c.n_id = 16'hffff;
    c.n_scid = 1'b1;
    c.slot_num = 7'd127;
    c.l0_sel = 1'b1;
    c.l1_sel = 3'd4;
    run_slot(c, 200, 10, "largest fields");

    // Random configurations and offsets
    for (int i = 0; i < 12; i++) begin
      run_slot(random_cfg(), $urandom_range(24, 300), 30, $sformatf("random %0d", i));
    end

    // A commit lands while symbol 0 is being prepared
    c = random_cfg();
    other = random_cfg();
    cfg_pending = other;
    repeat (40) @(negedge clk);
    run_slot(c, 60, 0, "late commit");

    // A commit lands in the cycle after the start, and cdc installs the old one
    c = random_cfg();
    other = random_cfg();
    cfg_pending = c;
    wait_ready("start race");
    slot_start = 1'b1;
    @(negedge clk);
    slot_start = 1'b0;
    cfg = c;
    cfg_pending = other;
    run_symbol(c, int'(cfg_l0(c)), 50, 0, "start race symbol 0");
    wait_ready("start race symbol 1");
    run_symbol(c, int'(cfg_l1(c)), 50, 0, "start race symbol 1");
    run_slot(other, 30, 0, "after race");

    // Reset in the middle of a symbol
    c = random_cfg();
    cfg_pending = c;
    wait_ready("reset");
    slot_start = 1'b1;
    @(negedge clk);
    slot_start = 1'b0;
    cfg = c;
    run_symbol(c, int'(cfg_l0(c)), 10, 0, "before reset");
    rst = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    run_slot(random_cfg(), 40, 5, "after reset");

    // The preparation must fit in the shortest symbol (24 pilots, 256 writes)
    if (longest <= 160) begin
      passed++;
    end else begin
      $display("FAIL preparation took %0d cycles", longest);
      failed++;
    end
    $display("longest preparation %0d cycles", longest);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("chest_gold_tb failed");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $error("chest_gold_tb timed out");
    $finish;
  end

endmodule
