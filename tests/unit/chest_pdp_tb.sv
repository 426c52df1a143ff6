// Power-delay profile on constructed tap sets, against the window rule
module chest_pdp_tb;
  import chest_pkg::*;

  localparam int RANDOM_SETS = 40;

  logic         clk = 1'b0;
  logic         rst;
  cfg_t         cfg;
  logic         pdp_start;
  logic         pdp_rd_valid;
  logic [7:0]   pdp_rd_k;
  logic [31:0]  pdp_x0;
  logic [31:0]  pdp_x1;
  logic         pdp_done;
  logic [255:0] keep_mask;
  logic [3:0]   exp0;
  logic [3:0]   exp1;

  chest_pdp dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .cfg          (cfg),
    .pdp_start    (pdp_start),
    .pdp_rd_valid (pdp_rd_valid),
    .pdp_rd_k     (pdp_rd_k),
    .pdp_x0       (pdp_x0),
    .pdp_x1       (pdp_x1),
    .pdp_done     (pdp_done),
    .keep_mask    (keep_mask),
    .exp0         (exp0),
    .exp1         (exp1)
  );

  always #5 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int longest = 0;

  // Taps of both streams, read a cycle after the request; junk otherwise
  logic [31:0] taps0 [256];
  logic [31:0] taps1 [256];

  always @(posedge clk) begin
    if (pdp_rd_valid) begin
      pdp_x0 <= taps0[pdp_rd_k];
      pdp_x1 <= taps1[pdp_rd_k];
    end else begin
      pdp_x0 <= $urandom();
      pdp_x1 <= $urandom();
    end
  end

  function automatic longint rne(longint v, int k);
    longint q;
    longint r;
    longint half;
    q = v >>> k;
    r = v - (q <<< k);
    half = longint'(1) <<< (k - 1);
    if (r > half || (r == half && q[0])) begin
      q = q + 1;
    end
    return q;
  endfunction

  function automatic longint part(logic [15:0] x);
    return longint'($signed(x));
  endfunction

  function automatic longint magnitude(logic [15:0] x);
    longint v;
    v = part(x);
    return v < 0 ? -v : v;
  endfunction

  function automatic logic [31:0] pack(longint r, longint i);
    return {16'(i), 16'(r)};
  endfunction

  // Largest e in 0 to 8 with v * 2^e <= 32767; none for 32768, taken as 0
  function automatic int exponent(longint v);
    int e;
    e = 0;
    for (int t = 0; t <= 8; t++) begin
      if ((v << t) <= 32767) begin
        e = t;
      end
    end
    return e;
  endfunction

  task automatic run_case(string name, int win_post, int win_pre, int thresh);
    longint       power [256];
    longint       noise;
    longint       floor_value;
    longint       largest0;
    longint       largest1;
    logic [255:0] expected_mask;
    int           expected_exp0;
    int           expected_exp1;
    int           cycles;
    int           window_taps;

    // Expected, from the specification's rule
    noise = 0;
    for (int k = 0; k < 256; k++) begin
      power[k] = rne(part(taps0[k][15:0]) ** 2 + part(taps0[k][31:16]) ** 2 +
                     part(taps1[k][15:0]) ** 2 + part(taps1[k][31:16]) ** 2, 1);
      if (k >= 64 && k < 192) begin
        noise += power[k];
      end
    end
    floor_value = rne(noise, 7);
    largest0 = 0;
    largest1 = 0;
    expected_mask = '0;
    for (int k = 0; k < 256; k++) begin
      if ((k <= win_pre || k >= 257 - win_post) && 16 * power[k] > thresh * floor_value) begin
        expected_mask[k] = 1'b1;
        largest0 = magnitude(taps0[k][15:0]) > largest0 ? magnitude(taps0[k][15:0]) : largest0;
        largest0 = magnitude(taps0[k][31:16]) > largest0 ? magnitude(taps0[k][31:16]) : largest0;
        largest1 = magnitude(taps1[k][15:0]) > largest1 ? magnitude(taps1[k][15:0]) : largest1;
        largest1 = magnitude(taps1[k][31:16]) > largest1 ? magnitude(taps1[k][31:16]) : largest1;
      end
    end
    expected_exp0 = exponent(largest0);
    expected_exp1 = exponent(largest1);

    // Run
    @(negedge clk);
    cfg = '0;
    cfg.win_post = 7'(win_post);
    cfg.win_pre = 7'(win_pre);
    cfg.thresh = 8'(thresh);
    pdp_start = 1'b1;
    @(negedge clk);
    pdp_start = 1'b0;
    cycles = 1;
    while (!pdp_done && cycles < 2000) begin
      @(negedge clk);
      cycles++;
    end
    window_taps = win_post + win_pre;
    $display("%s: %0d of %0d window taps kept, exponents %0d %0d, %0d cycles", name,
             $countones(expected_mask), window_taps, expected_exp0, expected_exp1, cycles);
    if (cycles > longest) begin
      longest = cycles;
    end

    if (!pdp_done || cycles > 256 + window_taps + 12) begin
      failed++;
      $error("%s: done after %0d cycles for %0d window taps", name, cycles, window_taps);
    end else begin
      passed++;
    end
    if (keep_mask === expected_mask) begin
      passed++;
    end else begin
      failed++;
      $error("%s: keep mask %064h, expected %064h", name, keep_mask, expected_mask);
    end
    if (exp0 === 4'(expected_exp0) && exp1 === 4'(expected_exp1)) begin
      passed++;
    end else begin
      failed++;
      $error("%s: exponents %0d %0d, expected %0d %0d", name, exp0, exp1, expected_exp0, expected_exp1);
    end

    // Results hold after done
    repeat (5) @(negedge clk);
    if (keep_mask === expected_mask && exp0 === 4'(expected_exp0) && exp1 === 4'(expected_exp1) && !pdp_done) begin
      passed++;
    end else begin
      failed++;
      $error("%s: results did not hold", name);
    end
  endtask

  function automatic logic [15:0] random_value(int limit);
    return 16'($urandom_range(0, 2 * limit) - limit);
  endfunction

  task automatic fill_noise(int limit);
    for (int k = 0; k < 256; k++) begin
      taps0[k] = {random_value(limit), random_value(limit)};
      taps1[k] = {random_value(limit), random_value(limit)};
    end
  endtask

  task automatic fill_constant(longint r0, longint i0, longint r1, longint i1);
    for (int k = 0; k < 256; k++) begin
      taps0[k] = pack(r0, i0);
      taps1[k] = pack(r1, i1);
    end
  endtask

  initial begin
    rst = 1'b1;
    cfg = '0;
    pdp_start = 1'b0;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // Flat profile: nothing kept at a threshold of 2
    fill_constant(100, -100, 50, 0);
    run_case("nothing kept", 64, 64, 8'h20);

    // Strong window taps over weak noise: all kept
    fill_noise(20);
    for (int k = 0; k < 64; k++) begin
      taps0[k] = {random_value(4000), random_value(4000)} | 32'h0800_0800;
      taps1[255 - k] = {random_value(4000), random_value(4000)} | 32'h0800_0800;
    end
    run_case("all kept", 64, 64, 8'h20);

    // Most negative part in a kept tap
    fill_noise(20);
    taps0[3] = pack(-32768, 5);
    taps1[250] = pack(100, 16384);
    run_case("max -32768", 8, 8, 8'h20);
    taps1[250] = pack(-16383, 100);
    run_case("max 16383", 8, 8, 8'h20);
    taps0[3] = pack(127, -127);
    taps1[250] = pack(-128, 0);
    run_case("max 127 and 128", 8, 8, 8'h00);

    // Noise only, several thresholds
    for (int t = 0; t < 6; t++) begin
      fill_noise(300 << t);
      run_case("noise only", 1 + 12 * t, 11 * t, 8'h08 + 8'h06 * t);
    end

    // Zero noise floor: any power keeps a window tap
    fill_constant(0, 0, 0, 0);
    taps0[0] = pack(1, 1);
    taps1[200] = pack(0, -1);
    taps0[201] = pack(-1, 1);
    run_case("zero floor", 1, 56, 8'hff);

    // Powers on both sides of the floor, rounding ties included
    // Noise taps have power 6 (sum 12), so a tap is kept at 1.0 when its power is 7 or more.
    fill_constant(2, 2, 2, 0);
    taps0[0] = pack(3, 2);
    taps1[0] = pack(0, 0);
    taps0[1] = pack(3, 1);
    taps1[1] = pack(1, 1);
    taps0[2] = pack(3, 2);
    taps1[2] = pack(1, 1);
    taps0[254] = pack(2, 3);
    taps1[254] = pack(0, 1);
    taps0[255] = pack(3, 2);
    taps1[255] = pack(1, 0);
    run_case("ties at the floor", 3, 2, 8'h10);
    run_case("ties above the floor", 3, 2, 8'h13);

    // Noise sums on a rounding tie: 832 / 128 goes down to 6, 960 / 128 up to 8
    taps0[100] = pack(10, 6);
    taps1[100] = pack(2, 0);
    run_case("floor tie down", 3, 2, 8'h10);
    taps0[100] = pack(14, 14);
    taps1[100] = pack(2, 0);
    taps0[0] = pack(4, 0);
    taps1[0] = pack(0, 0);
    taps0[1] = pack(3, 3);
    taps1[1] = pack(0, 0);
    run_case("floor tie up", 3, 2, 8'h10);

    // Window edges
    fill_noise(30);
    for (int k = 0; k < 256; k++) begin
      if (k < 70 || k >= 180) begin
        taps0[k] = pack(3000, -3000);
      end
    end
    run_case("largest window", 64, 64, 8'h10);
    run_case("post only", 64, 0, 8'h10);
    run_case("one tap", 1, 0, 8'h10);
    run_case("pre heavy", 1, 64, 8'h10);

    // Random profiles
    for (int n = 0; n < RANDOM_SETS; n++) begin
      fill_noise($urandom_range(1, 2000));
      for (int spikes = $urandom_range(0, 12); spikes > 0; spikes--) begin
        int k;
        int limit;
        k = $urandom_range(0, 255);
        limit = $urandom_range(100, 32767);
        taps0[k] = {random_value(limit), random_value(limit)};
        taps1[k] = {random_value(limit), random_value(limit)};
      end
      if ($urandom_range(0, 3) == 0) begin
        taps0[$urandom_range(0, 255)] = pack(-32768, -32768);
      end
      run_case("random", $urandom_range(1, 64), $urandom_range(0, 64), $urandom_range(0, 255));
    end

    $display("longest run: %0d cycles", longest);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
