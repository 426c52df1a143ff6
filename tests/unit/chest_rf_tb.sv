// Register file against an array model under random traffic
module chest_rf_tb;
  import chest_pkg::*;

  localparam int CYCLES = 20000;

  logic                            clk = 1'b0;
  logic                            rst;
  logic [RF_READS-1:0]             rd_en;
  logic [RF_READS-1:0][RF_AW-1:0]  rd_addr;
  logic [RF_READS-1:0][31:0]       rd_data;
  logic [RF_WRITES-1:0]            wr_en;
  logic [RF_WRITES-1:0][RF_AW-1:0] wr_addr;
  logic [RF_WRITES-1:0][31:0]      wr_data;

  chest_rf dut (
    .clk     (clk),
    .rst     (rst),
    .scan_en (1'b0),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data)
  );

  always #5 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int bypass_checks = 0;

  // Array model and the reads due in the next cycle
  logic [31:0] model [RF_ENTRIES];
  logic [31:0] expected [RF_READS];
  logic        expect_valid [RF_READS];
  logic        expect_bypass [RF_READS];
  logic        model_known [RF_ENTRIES];

  logic [RF_AW-1:0] last_write_addr [RF_WRITES];

  task automatic drive_cycle();
    logic [RF_ENTRIES-1:0] taken;
    taken = '0;

    // Writes to distinct entries
    for (int q = 0; q < RF_WRITES; q++) begin
      logic [RF_AW-1:0] a;
      wr_en[q] = ($urandom_range(0, 99) < 60);
      a = RF_AW'($urandom_range(0, RF_ENTRIES - 1));
      while (taken[a]) begin
        a = RF_AW'(a + 1);
      end
      wr_addr[q] = a;
      wr_data[q] = $urandom();
      if (wr_en[q]) begin
        taken[a] = 1'b1;
      end
    end

    // Reads, often of entries written now or a cycle ago
    for (int p = 0; p < RF_READS; p++) begin
      int pick;
      rd_en[p] = ($urandom_range(0, 99) < 85);
      pick = $urandom_range(0, 99);
      if (pick < 35) begin
        rd_addr[p] = wr_addr[$urandom_range(0, RF_WRITES - 1)];
      end else if (pick < 55) begin
        rd_addr[p] = last_write_addr[$urandom_range(0, RF_WRITES - 1)];
      end else begin
        rd_addr[p] = RF_AW'($urandom_range(0, RF_ENTRIES - 1));
      end
    end

    // A write given now is seen by a read given now
    for (int q = 0; q < RF_WRITES; q++) begin
      if (wr_en[q]) begin
        model[wr_addr[q]] = wr_data[q];
        model_known[wr_addr[q]] = 1'b1;
      end
      last_write_addr[q] = wr_addr[q];
    end
    for (int p = 0; p < RF_READS; p++) begin
      expect_valid[p] = rd_en[p] && model_known[rd_addr[p]];
      expected[p] = model[rd_addr[p]];
      expect_bypass[p] = 1'b0;
      for (int q = 0; q < RF_WRITES; q++) begin
        if (wr_en[q] && wr_addr[q] == rd_addr[p]) begin
          expect_bypass[p] = 1'b1;
        end
      end
    end
  endtask

  task automatic check_cycle();
    for (int p = 0; p < RF_READS; p++) begin
      if (expect_valid[p]) begin
        if (rd_data[p] === expected[p]) begin
          passed++;
          if (expect_bypass[p]) begin
            bypass_checks++;
          end
        end else begin
          failed++;
          $error("read port %0d: got %08h, expected %08h", p, rd_data[p], expected[p]);
        end
      end
    end
  endtask

  initial begin
    rst = 1'b1;
    rd_en = '0;
    wr_en = '0;
    rd_addr = '0;
    wr_addr = '0;
    wr_data = '0;
    for (int e = 0; e < RF_ENTRIES; e++) begin
      model_known[e] = 1'b0;
    end
    for (int p = 0; p < RF_READS; p++) begin
      expect_valid[p] = 1'b0;
    end
    for (int q = 0; q < RF_WRITES; q++) begin
      last_write_addr[q] = '0;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int c = 0; c < CYCLES; c++) begin
      @(negedge clk);
      check_cycle();
      drive_cycle();
    end
    @(negedge clk);
    check_cycle();

    $display("bypassed reads checked: %0d", bypass_checks);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
