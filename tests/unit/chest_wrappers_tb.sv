// Unit testbench of the SRAM, clock-gate and synchronizer wrappers
module chest_wrappers_tb;

  int passed = 0;
  int failed = 0;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endfunction

  int unsigned random_state = 7;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // A four-state simulator keeps X, a two-state one turns it into a value.
  logic x_probe = 1'bx;
  bit   four_state;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // SRAMs of both widths
  logic         ce = 1'b0;
  logic         we = 1'b0;
  logic [7:0]   addr = '0;
  logic [255:0] wdata = '0;
  logic [31:0]  narrow_rdata;
  logic [255:0] wide_rdata;

  logic         sram_test_en = 1'b0;

  chest_sram #(.BITS(32)) u_narrow (
    .clk     (clk),
    .test_en (sram_test_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata[31:0]),
    .rdata   (narrow_rdata)
  );

  chest_sram #(.BITS(256)) u_wide (
    .clk     (clk),
    .test_en (sram_test_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata),
    .rdata   (wide_rdata)
  );

  // Edges that reach each macro
  int narrow_edges = 0;
  int wide_edges = 0;

  always @(posedge u_narrow.mem_clk) begin
    narrow_edges++;
  end

  always @(posedge u_wide.mem_clk) begin
    wide_edges++;
  end

  logic [255:0] memory [256];
  bit           written [256];

  task automatic cycle(logic next_ce, logic next_we, logic [7:0] next_addr, logic [255:0] next_wdata);
    @(posedge clk);
    #0.1;
    ce = next_ce;
    we = next_we;
    addr = next_addr;
    wdata = next_wdata;
  endtask

  task automatic test_sram();
    logic [255:0] word;
    logic [255:0] read_word;
    logic [7:0]   read_addr;
    bit           read_pending;

    // Overwrite with a pattern whose OR with the old word differs
    for (int i = 0; i < 256; i++) begin
      word = {8{random_word()}};
      cycle(1'b1, 1'b1, 8'(i), word);
      memory[i] = word;
      written[i] = 1;
    end
    for (int i = 0; i < 256; i++) begin
      cycle(1'b1, 1'b1, 8'(i), ~memory[i]);
      memory[i] = ~memory[i];
    end

    // Random reads, writes and idle cycles
    read_pending = 0;
    for (int n = 0; n < 4000; n++) begin
      case (random_word() % 3)
        0: begin
          word = {random_word(), random_word(), random_word(), random_word(), random_word(), random_word(), random_word(), random_word()};
          read_addr = 8'(random_word());
          cycle(1'b1, 1'b1, read_addr, word);
          memory[read_addr] = word;
          if (read_pending) begin
            check(narrow_rdata == read_word[31:0] && wide_rdata == read_word, "sram: read data not valid the cycle after the read");
          end
          read_pending = 0;
        end
        1: begin
          read_addr = 8'(random_word());
          cycle(1'b1, 1'b0, read_addr, '0);
          if (read_pending) begin
            check(narrow_rdata == read_word[31:0] && wide_rdata == read_word, "sram: read data not valid the cycle after the read");
          end
          read_word = memory[read_addr];
          read_pending = 1;
        end
        default: begin
          cycle(1'b0, random_word() % 2 == 1, 8'(random_word()), '0);
          if (read_pending) begin
            check(narrow_rdata == read_word[31:0] && wide_rdata == read_word, "sram: read data not valid the cycle after the read");
          end
          read_pending = 0;
        end
      endcase
    end

    // Output after a write, and held through idle cycles, since the gate
    // keeps the macro's clock off while ce is low
    cycle(1'b1, 1'b1, 8'd5, '1);
    memory[5] = '1;
    cycle(1'b0, 1'b0, 8'd5, '0);
    if (four_state) begin
      check(narrow_rdata === 32'hx && wide_rdata === 256'hx, "sram: output not unknown after a write");
    end
    cycle(1'b1, 1'b0, 8'd6, '0);
    cycle(1'b0, 1'b1, 8'd5, '0);
    check(narrow_rdata == memory[6][31:0] && wide_rdata == memory[6], "sram: read data not valid the cycle after the read");
    repeat (3) begin
      cycle(1'b0, 1'b1, 8'(random_word()), '0);
      check(narrow_rdata == memory[6][31:0] && wide_rdata == memory[6], "sram: output not held through idle cycles");
    end
    cycle(1'b1, 1'b0, 8'd5, '0);
    cycle(1'b0, 1'b0, 8'd0, '0);
    check(narrow_rdata == 32'hFFFF_FFFF && wide_rdata == '1, "sram: read after the output was unknown");
  endtask

  // Clock edges at the macros: one for each access, none in idle cycles, and
  // every one with the test enable high. The first access after a run of idle
  // cycles and back-to-back accesses are both in the pattern.
  task automatic test_sram_gate();
    int narrow_start;
    int wide_start;
    int accesses;
    logic next_ce;
    cycle(1'b0, 1'b0, 8'd0, '0);
    narrow_start = narrow_edges;
    wide_start = wide_edges;
    accesses = 0;
    for (int n = 0; n < 600; n++) begin
      next_ce = (n % 50 < 20) ? 1'b0 : random_word() % 3 != 0;
      cycle(next_ce, random_word() % 2 == 1, 8'(random_word()), {8{random_word()}});
      accesses += int'(next_ce);
    end
    cycle(1'b0, 1'b0, 8'd0, '0);

    // A bad input for the gate check: an unknown chip enable
    if ($test$plusargs("unknown_enable")) begin
      cycle(1'bx, 1'b0, 8'd0, '0);
      cycle(1'b0, 1'b0, 8'd0, '0);
    end
    check(narrow_edges - narrow_start == accesses && wide_edges - wide_start == accesses,
      $sformatf("sram gate: %0d and %0d macro edges for %0d accesses", narrow_edges - narrow_start, wide_edges - wide_start, accesses));

    sram_test_en = 1'b1;
    narrow_start = narrow_edges;
    repeat (20) begin
      cycle(1'b0, 1'b0, 8'd0, '0);
    end
    check(narrow_edges - narrow_start == 20, $sformatf("sram gate: %0d macro edges in 20 cycles with the test enable high", narrow_edges - narrow_start));
    sram_test_en = 1'b0;
  endtask

  // Synchronizers
  logic sync_d = 1'b0;
  logic sync_q;
  logic pin = 1'b1;
  logic scan_mode = 1'b0;
  logic reset;

  chest_sync u_sync (
    .clk (clk),
    .d   (sync_d),
    .q   (sync_q)
  );

  chest_rst_sync u_rst_sync (
    .clk       (clk),
    .rst_n     (pin),
    .scan_mode (scan_mode),
    .rst       (reset)
  );

  task automatic test_sync();
    logic value;
    logic previous;
    previous = sync_d;
    repeat (3) @(posedge clk);
    for (int n = 0; n < 200; n++) begin
      value = random_word() % 2 == 1;
      #0.3;
      sync_d = value;
      @(posedge clk);
      #0.1;
      check(sync_q == previous, "sync: q changed one edge after d");
      @(posedge clk);
      #0.1;
      check(sync_q == value, "sync: q does not follow d after two edges");
      previous = value;
    end
  endtask

  // Edge E is the first edge that samples the pin low; reset is asserted from E+1. Exit mirrors it.
  task automatic test_rst_sync();
    for (int n = 0; n < 20; n++) begin
      @(posedge clk);
      #(0.05 + 0.04 * real'(n % 20));
      pin = 1'b0;
      @(posedge clk);
      #0.01;
      check(reset == 1'b0, "rst_sync: asserted at edge E");
      @(posedge clk);
      #0.01;
      check(reset == 1'b1, "rst_sync: not asserted at edge E+1");
      repeat (3) @(posedge clk);
      #(0.05 + 0.04 * real'(n % 20));
      pin = 1'b1;
      @(posedge clk);
      #0.01;
      check(reset == 1'b1, "rst_sync: released at edge X");
      @(posedge clk);
      #0.01;
      check(reset == 1'b0, "rst_sync: not released at edge X+1");
    end

    // scan_mode holds the reset inactive.
    scan_mode = 1'b1;
    pin = 1'b0;
    repeat (4) @(posedge clk);
    #0.01;
    check(reset == 1'b0, "rst_sync: scan_mode does not hold the reset inactive");
    scan_mode = 1'b0;
    #0.01;
    check(reset == 1'b1, "rst_sync: reset not asserted after scan_mode");
    pin = 1'b1;
    repeat (3) @(posedge clk);
  endtask

  // Clock gate
  logic gate_en = 1'b0;
  logic test_en = 1'b0;
  logic gclk;
  int   gated_edges = 0;

  chest_icg u_icg (
    .clk     (clk),
    .en      (gate_en),
    .test_en (test_en),
    .gclk    (gclk)
  );

  always @(posedge gclk) begin
    gated_edges++;
  end

  task automatic test_icg();
    bit pulse_expected;
    bit pulse;
    pulse_expected = 0;
    for (int n = 0; n < 400; n++) begin
      @(posedge clk);
      #0.1;
      pulse = gclk;
      check(pulse == pulse_expected, $sformatf("icg: gated pulse %b, expected %b", pulse, pulse_expected));

      // The enable changes while the clock is high and must not cut or make a pulse.
      gate_en = random_word() % 2 == 1;
      test_en = random_word() % 4 == 0;
      pulse_expected = gate_en | test_en;
      #0.2;
      check(gclk == pulse, "icg: an enable change while the clock is high reached the gated clock");
    end
    @(posedge clk);
    #0.1;
    check(gated_edges > 100, $sformatf("icg: only %0d gated edges", gated_edges));
  endtask

  initial begin
    #1000000;
    $error("watchdog: the test did not finish");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  initial begin
    four_state = x_probe === 1'bx;
    $display("four-state: %0d", four_state);
    test_sram();
    test_sram_gate();
    test_sync();
    test_rst_sync();
    test_icg();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
