// Twiddles against cos and sin, weights against the exact rational
module chest_twiddle_tb;
  import chest_pkg::*;

  localparam int WEIGHT_LATENCY = 9;

  logic                   clk = 1'b0;
  logic                   rst;
  logic [LANES-1:0][7:0]  tw_exp;
  logic [LANES-1:0]       tw_inverse;
  logic [LANES-1:0][31:0] tw_data;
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

  task automatic check_twiddles();
    logic [31:0] expected [LANES];
    for (int n = 0; n <= 512; n++) begin
      @(negedge clk);
      if (n > 0) begin
        for (int l = 0; l < LANES; l++) begin
          if (tw_data[l] === expected[l]) begin
            passed++;
          end else begin
            failed++;
            $error("lane %0d: W got %08h, expected %08h", l, tw_data[l], expected[l]);
          end
        end
      end
      for (int l = 0; l < LANES; l++) begin
        int lane_e;
        logic lane_inverse;
        lane_e = (n / 2 + 97 * l) % 256;
        lane_inverse = 1'((n + l) % 2);
        tw_exp[l] = 8'(lane_e);
        tw_inverse[l] = lane_inverse;
        expected[l] = twiddle(lane_e, lane_inverse);
      end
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
