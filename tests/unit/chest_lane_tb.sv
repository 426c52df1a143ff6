// Lane against the butterfly and interpolation formulas, exact integers, C turned by -j or +j
module chest_lane_tb;
  import chest_pkg::*;

  localparam int TAG_W = 8;
  localparam int LATENCY = 6;
  localparam int RANDOM_OPS = 40000;
  localparam int SLOTS = 64;

  logic             clk = 1'b0;
  logic             rst;
  logic             in_valid;
  logic             in_interp;
  logic [31:0]      in_a;
  logic [31:0]      in_b;
  logic [31:0]      in_c;
  logic [1:0]       in_turn;
  logic [31:0]      in_a2;
  logic [31:0]      in_b2;
  logic [TAG_W-1:0] in_tag;
  logic             out_valid;
  logic [31:0]      out_x;
  logic [31:0]      out_y;
  logic [TAG_W-1:0] out_tag;

  chest_lane #(.TAG_W(TAG_W)) dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_interp (in_interp),
    .in_a      (in_a),
    .in_b      (in_b),
    .in_c      (in_c),
    .in_turn   (in_turn),
    .in_a2     (in_a2),
    .in_b2     (in_b2),
    .in_tag    (in_tag),
    .out_valid (out_valid),
    .out_x     (out_x),
    .out_y     (out_y),
    .out_tag   (out_tag)
  );

  always #5 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  // Expected results by issue cycle, kept in a ring
  logic             ring_valid [SLOTS];
  logic [31:0]      ring_x [SLOTS];
  logic [31:0]      ring_y [SLOTS];
  logic [TAG_W-1:0] ring_tag [SLOTS];

  // rne(v, k): v / 2^k to the nearest integer, ties to even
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

  function automatic longint sat(longint v);
    if (v > 32767) begin
      return 32767;
    end
    if (v < -32768) begin
      return -32768;
    end
    return v;
  endfunction

  function automatic longint re(logic [31:0] z);
    return longint'($signed(z[15:0]));
  endfunction

  function automatic longint im(logic [31:0] z);
    return longint'($signed(z[31:16]));
  endfunction

  function automatic logic [31:0] pack(longint r, longint i);
    return {16'(i), 16'(r)};
  endfunction

  function automatic logic [15:0] random_part();
    logic [15:0] corner [10];
    corner = '{16'h8000, 16'h8001, 16'hc000, 16'hffff, 16'h0000, 16'h0001, 16'h4000, 16'h7fff, 16'h2000, 16'he000};
    if ($urandom_range(0, 99) < 30) begin
      return corner[$urandom_range(0, 9)];
    end
    return 16'($urandom());
  endfunction

  function automatic logic [31:0] random_complex();
    return {random_part(), random_part()};
  endfunction

  // Twiddle-range part for a turned C: -32768 has no negation in 16 bits
  function automatic logic [15:0] coefficient_part();
    logic [15:0] corner [9];
    corner = '{16'h8001, 16'hc000, 16'hc001, 16'hffff, 16'h0000, 16'h0001, 16'h4000, 16'h7fff, 16'h2d41};
    if ($urandom_range(0, 99) < 30) begin
      return corner[$urandom_range(0, 8)];
    end
    return 16'($urandom_range(0, 65534) - 32767);
  endfunction

  function automatic logic [31:0] random_coefficient();
    return {coefficient_part(), coefficient_part()};
  endfunction

  // Apply one operation in this cycle and note what it must give
  task automatic issue(logic valid, logic interp, logic [31:0] a, logic [31:0] b, logic [31:0] c,
                       logic [31:0] a2, logic [31:0] b2, logic [1:0] turn);
    longint pr;
    longint pi;
    longint cr;
    longint ci;
    longint w0;
    longint w1;
    int slot;
    slot = cycle % SLOTS;
    in_valid = valid;
    in_interp = interp;
    in_a = a;
    in_b = b;
    in_c = c;
    in_turn = turn;
    in_a2 = a2;
    in_b2 = b2;
    in_tag = TAG_W'($urandom());
    ring_valid[slot] = valid;
    ring_tag[slot] = in_tag;
    if (interp) begin
      w0 = longint'($signed(c[15:0]));
      w1 = longint'($signed(c[31:16]));
      ring_x[slot] = pack(sat(rne(re(a) * 16384 + w0 * (re(b) - re(a)), 14)),
                          sat(rne(im(a) * 16384 + w0 * (im(b) - im(a)), 14)));
      ring_y[slot] = pack(sat(rne(re(a2) * 16384 + w1 * (re(b2) - re(a2)), 14)),
                          sat(rne(im(a2) * 16384 + w1 * (im(b2) - im(a2)), 14)));
    end else begin
      // -j C for turn 01, +j C for turn 10
      case (turn)
        2'b01: begin
          cr = im(c);
          ci = -re(c);
        end
        2'b10: begin
          cr = -im(c);
          ci = re(c);
        end
        default: begin
          cr = re(c);
          ci = im(c);
        end
      endcase
      pr = re(b) * cr - im(b) * ci;
      pi = re(b) * ci + im(b) * cr;
      ring_x[slot] = pack(sat(rne(re(a) * 16384 + pr, 15)), sat(rne(im(a) * 16384 + pi, 15)));
      ring_y[slot] = pack(sat(rne(re(a) * 16384 - pr, 15)), sat(rne(im(a) * 16384 - pi, 15)));
    end
  endtask

  task automatic check_output();
    int slot;
    if (cycle < LATENCY) begin
      return;
    end
    slot = (cycle - LATENCY) % SLOTS;
    if (out_valid !== ring_valid[slot]) begin
      failed++;
      $error("cycle %0d: out_valid %b, expected %b", cycle, out_valid, ring_valid[slot]);
    end else if (ring_valid[slot]) begin
      if (out_x === ring_x[slot] && out_y === ring_y[slot] && out_tag === ring_tag[slot]) begin
        passed++;
      end else begin
        failed++;
        $error("cycle %0d: got x %08h y %08h tag %02h, expected x %08h y %08h tag %02h", cycle,
               out_x, out_y, out_tag, ring_x[slot], ring_y[slot], ring_tag[slot]);
      end
    end
  endtask

  task automatic step(logic valid, logic interp, logic [31:0] a, logic [31:0] b, logic [31:0] c,
                      logic [31:0] a2, logic [31:0] b2, logic [1:0] turn = 2'b00);
    @(negedge clk);
    check_output();
    issue(valid, interp, a, b, c, a2, b2, turn);
    cycle++;
  endtask

  initial begin
    rst = 1'b1;
    in_valid = 1'b0;
    in_interp = 1'b0;
    in_a = '0;
    in_b = '0;
    in_c = '0;
    in_turn = '0;
    in_a2 = '0;
    in_b2 = '0;
    in_tag = '0;
    for (int s = 0; s < SLOTS; s++) begin
      ring_valid[s] = 1'b0;
    end
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // The reference itself on the known tie
    if (sat(rne(1 * 16384 + 5461 * (8193 - 1), 14)) == 2732) begin
      passed++;
    end else begin
      failed++;
      $error("reference rounding of the interpolation tie is wrong");
    end

    // Ties decided on the whole sum
    step(1'b1, 1'b1, pack(1, 1), pack(8193, 8193), pack(5461, 5461), pack(1, -1), pack(8193, -8193));
    step(1'b1, 1'b0, pack(0, 1), pack(3, 2), pack(16384, 16384), '0, '0);
    step(1'b1, 1'b0, pack(1, -1), pack(2, -2), pack(16384, 0), '0, '0);
    step(1'b1, 1'b0, pack(1, 0), pack(1, 0), pack(16384, 0), '0, '0);

    // Saturation and the most negative values
    step(1'b1, 1'b0, pack(32767, -32768), pack(32767, -32768), pack(32767, -32768), '0, '0);
    step(1'b1, 1'b0, pack(-32768, -32768), pack(-32768, -32768), pack(-32768, -32768), '0, '0);
    step(1'b1, 1'b0, pack(32767, 32767), pack(32767, 32767), pack(16384, -16384), '0, '0);
    step(1'b1, 1'b1, pack(24576, -24576), pack(-24576, 24576), pack(-32768, 32767),
         pack(32767, -32768), pack(-32768, 32767));
    step(1'b1, 1'b1, pack(-32768, 32767), pack(32767, -32768), pack(-32768, -32768),
         pack(-32768, -32768), pack(32767, 32767));
    for (int d = 0; d < 14; d++) begin
      step(1'b1, 1'b1, pack(24576, -24576), pack(-24576, 24576), pack(-12288 + 2048 * d, 20025 - 4096 * d),
           pack(-24576, 24576), pack(24576, -24576));
    end
    step(1'b0, 1'b0, '0, '0, '0, '0, '0);

    // Turned twiddles at full scale, and C parts at the ends of the range
    for (int t = 1; t <= 2; t++) begin
      step(1'b1, 1'b0, pack(32767, -32768), pack(32767, -32768), pack(16384, 0), '0, '0, 2'(t));
      step(1'b1, 1'b0, pack(-32768, -32768), pack(-32768, -32768), pack(0, -16384), '0, '0, 2'(t));
      step(1'b1, 1'b0, pack(-32768, 32767), pack(-32768, -32768), pack(-16384, 16384), '0, '0, 2'(t));
      step(1'b1, 1'b0, pack(32767, 32767), pack(32767, 32767), pack(11585, -11585), '0, '0, 2'(t));
      step(1'b1, 1'b0, pack(-32768, 32767), pack(32767, -32768), pack(32767, -32767), '0, '0, 2'(t));
      step(1'b1, 1'b0, pack(0, 1), pack(3, 2), pack(16384, 16384), '0, '0, 2'(t));
      step(1'b1, 1'b0, pack(1, -1), pack(-2, 2), pack(0, 16384), '0, '0, 2'(t));
      step(1'b1, 1'b0, pack(1, 0), pack(0, 1), pack(0, -16384), '0, '0, 2'(t));
    end
    step(1'b0, 1'b0, '0, '0, '0, '0, '0);

    // Every twiddle of the table, plain and turned, on full-scale operands
    for (int e = 0; e < 256; e++) begin
      for (int t = 0; t < 3; t++) begin
        step(1'b1, 1'b0, random_complex(), pack(-32768, 32767), twiddle_word(8'(e), t == 2), '0, '0, 2'(t));
      end
    end

    // Random operations, both modes, random gaps
    for (int n = 0; n < RANDOM_OPS; n++) begin
      logic interp;
      logic [1:0] turn;
      interp = $urandom_range(0, 1) == 1;
      turn = interp ? 2'b00 : 2'($urandom_range(0, 2));
      step($urandom_range(0, 99) < 80, interp, random_complex(), random_complex(),
           (turn == 2'b00) ? random_complex() : random_coefficient(), random_complex(), random_complex(), turn);
    end

    // Drain
    for (int n = 0; n < LATENCY + 2; n++) begin
      step(1'b0, 1'b0, '0, '0, '0, '0, '0);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
