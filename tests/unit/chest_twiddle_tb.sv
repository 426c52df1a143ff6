// Twiddles against cos and sin, weights against the exact rational
module chest_twiddle_tb;
  import chest_pkg::*;

  localparam int WEIGHT_LATENCY = 9;

  logic                   clk = 1'b0;
  logic                   rst;
  logic [7:0]             tw_exp;
  logic                   tw_inverse;
  logic [31:0]            tw_data;
  cfg_t                   cfg;
  logic                   wt_start;
  logic [3:0]             wt_symbol;
  logic [1:0]             wt_class;
  logic [15:0]            wt_weight;
  logic                   wt_swap;
  logic                   wt_done;

  chest_twiddle dut (
    .clk        (clk),
    .rst        (rst),
    .tw_exp     (tw_exp),
    .tw_inverse (tw_inverse),
    .tw_data    (tw_data),
    .cfg        (cfg),
    .wt_start   (wt_start),
    .wt_symbol  (wt_symbol),
    .wt_class   (wt_class),
    .wt_weight  (wt_weight),
    .wt_swap    (wt_swap),
    .wt_done    (wt_done)
  );

  always #5 clk = ~clk;

  int passed = 0;
  int failed = 0;

  // W(e) = round(16384 cos(2 pi e / 256)) - j round(16384 sin(2 pi e / 256))
  function automatic logic [31:0] twiddle(int e, logic inverse);
    real angle;
    longint c;
    longint s;
    angle = 2.0 * 3.14159265358979323846 * real'(e) / 256.0;
    c = longint'(16384.0 * $cos(angle));
    s = longint'(16384.0 * $sin(angle));
    if (inverse) begin
      return {16'(s), 16'(c)};
    end
    return {16'(-s), 16'(c)};
  endfunction

  // rne(num * 4096 / gap, 0) on the exact rational
  function automatic longint weight(int symbol, int class_id, int l0, int l1);
    longint gap;
    longint offset;
    longint num;
    longint n;
    longint q;
    longint r;
    gap = l1 - l0;
    offset = symbol - l0;
    if (class_id == 0) begin
      num = 2 * gap;
    end else if (class_id == 1) begin
      num = 2 * offset + gap;
    end else begin
      num = 4 * offset;
    end
    n = num * 4096;
    q = n / gap;
    if (q * gap > n) begin
      q = q - 1;
    end
    r = n - q * gap;
    if (2 * r > gap || (2 * r == gap && q[0])) begin
      q = q + 1;
    end
    return q;
  endfunction

  // Every exponent in both directions, a new one each cycle, then some held
  logic [31:0] table_word [2][256];

  task automatic check_twiddles();
    logic [31:0] expected;
    for (int n = 0; n <= 640; n++) begin
      int e;
      logic inverse;
      @(negedge clk);
      if (n > 0 && n <= 512) begin
        table_word[tw_inverse][tw_exp] = tw_data;
      end
      if (n > 0) begin
        if (tw_data === expected) begin
          passed++;
        end else begin
          failed++;
          $error("W(%0d) inverse %b: got %08h, expected %08h", tw_exp, tw_inverse, tw_data, expected);
        end
      end
      if (n < 512) begin
        e = (n / 2 + 97 * (n % 2)) % 256;
        inverse = 1'(n % 2);
      end else begin
        e = (n < 576) ? 64 * ((n / 16) % 4) : int'($urandom_range(0, 255));
        inverse = 1'($urandom_range(0, 1));
      end
      tw_exp = 8'(e);
      tw_inverse = inverse;
      expected = twiddle(e, inverse);
    end
  endtask

  // W(e + 64) = -j W(e), and +j for the conjugates, on the unit's own words
  task automatic check_quarter_turn();
    int bad;
    bad = 0;
    for (int inverse = 0; inverse < 2; inverse++) begin
      for (int e = 0; e < 256; e++) begin
        logic [31:0] w;
        logic [31:0] turned_word;
        w = table_word[inverse][e];
        if (inverse == 0) begin
          turned_word = {16'(-$signed(w[15:0])), w[31:16]};
        end else begin
          turned_word = {w[15:0], 16'(-$signed(w[31:16]))};
        end
        if (table_word[inverse][(e + 64) % 256] !== turned_word) begin
          bad++;
        end
      end
    end
    if (bad == 0) begin
      passed++;
    end else begin
      failed++;
      $error("W(e + 64) differs from W(e) turned in %0d of 512 words", bad);
    end
  endtask

  task automatic check_weight(int symbol, int class_id, int l0_sel, int l1_sel);
    longint a;
    int waited;
    @(negedge clk);
    cfg = '0;
    cfg.l0_sel = 1'(l0_sel);
    cfg.l1_sel = 3'(l1_sel);
    wt_start = 1'b1;
    wt_symbol = 4'(symbol);
    wt_class = 2'(class_id);
    @(negedge clk);
    wt_start = 1'b0;
    wt_symbol = 4'($urandom());
    wt_class = 2'($urandom());
    waited = 1;
    while (!wt_done && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    a = weight(symbol, class_id == 3 ? 2 : class_id, l0_sel ? 3 : 2, 7 + l1_sel);
    if (waited != WEIGHT_LATENCY) begin
      failed++;
      $error("weight took %0d cycles", waited);
    end else if (a > 32767 && wt_swap === 1'b1 && $signed(wt_weight) == 16384 - a) begin
      passed++;
    end else if (a <= 32767 && wt_swap === 1'b0 && $signed(wt_weight) == a) begin
      passed++;
    end else begin
      failed++;
      $error("weight d %0d class %0d l0_sel %0d l1_sel %0d: got %0d swap %b, expected a = %0d",
             symbol, class_id, l0_sel, l1_sel, $signed(wt_weight), wt_swap, a);
    end
    @(negedge clk);
    if (wt_done !== 1'b0) begin
      failed++;
      $error("wt_done longer than a cycle");
    end
  endtask

  initial begin
    rst = 1'b1;
    tw_exp = '0;
    tw_inverse = '0;
    cfg = '0;
    wt_start = 1'b0;
    wt_symbol = '0;
    wt_class = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // The reference on the specification's examples
    if (weight(5, 2, 2, 11) == 5461 && weight(13, 2, 2, 11) == 20025 && weight(4, 0, 3, 8) == 8192) begin
      passed++;
    end else begin
      failed++;
      $error("reference weights disagree with the specification's examples");
    end

    check_twiddles();
    check_quarter_turn();

    for (int class_id = 0; class_id < 4; class_id++) begin
      for (int l0_sel = 0; l0_sel < 2; l0_sel++) begin
        for (int l1_sel = 0; l1_sel < 5; l1_sel++) begin
          for (int symbol = 0; symbol < 16; symbol++) begin
            check_weight(symbol, class_id, l0_sel, l1_sel);
          end
        end
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
