// Register file of the lanes: RF_ENTRIES words of 32 bits, RF_READS read and
// RF_WRITES write ports. Read addresses come a cycle early and are registered
// as one-hot selects, so a read is a plain AND-OR over the entries plus the
// writes registered in the previous cycle, which have not landed yet. Writes
// are registered as one-hot enables and land a cycle later through a clock
// gate per entry, so an entry's D input is an AND-OR of the write data only.
module chest_rf
  import chest_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  input  logic [RF_READS-1:0]             rd_en,
  input  logic [RF_READS-1:0][RF_AW-1:0]  rd_addr,
  output logic [RF_READS-1:0][31:0]       rd_data,

  input  logic [RF_WRITES-1:0]            wr_en,
  input  logic [RF_WRITES-1:0][RF_AW-1:0] wr_addr,
  input  logic [RF_WRITES-1:0][31:0]      wr_data
);

  logic [RF_READS-1:0][RF_ENTRIES-1:0]  read_select_next;
  logic [RF_READS-1:0][RF_WRITES-1:0]   read_bypass_next;
  logic [RF_READS-1:0][RF_ENTRIES-1:0]  read_select;
  logic [RF_READS-1:0][RF_WRITES-1:0]   read_bypass;
  logic [RF_WRITES-1:0][RF_ENTRIES-1:0] write_select_next;
  logic [RF_WRITES-1:0][RF_ENTRIES-1:0] write_select;
  logic [RF_WRITES-1:0][31:0]           write_data;
  logic [RF_ENTRIES-1:0]                entry_write;
  logic [RF_ENTRIES-1:0][31:0]          entry_next;
  logic [RF_ENTRIES-1:0]                entry_clock;
  logic [RF_ENTRIES-1:0][31:0]          entry;

  // Read decode, a cycle ahead
  always_comb begin
    for (int p = 0; p < RF_READS; p++) begin
      for (int q = 0; q < RF_WRITES; q++) begin
        read_bypass_next[p][q] = rd_en[p] & wr_en[q] & (rd_addr[p] == wr_addr[q]);
      end
      for (int e = 0; e < RF_ENTRIES; e++) begin
        read_select_next[p][e] = rd_en[p] & (rd_addr[p] == RF_AW'(e)) & ~|read_bypass_next[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_select <= read_select_next;
    read_bypass <= read_bypass_next;
  end

  // Read ports
  always_comb begin
    for (int p = 0; p < RF_READS; p++) begin
      rd_data[p] = '0;
      for (int e = 0; e < RF_ENTRIES; e++) begin
        rd_data[p] |= {32{read_select[p][e]}} & entry[e];
      end
      for (int q = 0; q < RF_WRITES; q++) begin
        rd_data[p] |= {32{read_bypass[p][q]}} & write_data[q];
      end
    end
  end

  // Write decode
  always_comb begin
    for (int q = 0; q < RF_WRITES; q++) begin
      for (int e = 0; e < RF_ENTRIES; e++) begin
        write_select_next[q][e] = wr_en[q] & (wr_addr[q] == RF_AW'(e));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= '0;
    end else begin
      write_select <= write_select_next;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= wr_data;
  end

  // Entries
  always_comb begin
    for (int e = 0; e < RF_ENTRIES; e++) begin
      entry_write[e] = 1'b0;
      entry_next[e] = '0;
      for (int q = 0; q < RF_WRITES; q++) begin
        entry_write[e] |= write_select[q][e];
        entry_next[e] |= {32{write_select[q][e]}} & write_data[q];
      end
    end
  end

  for (genvar e = 0; e < RF_ENTRIES; e++) begin : g_entry
    chest_icg u_gate (
      .clk     (clk),
      .en      (entry_write[e]),
      .test_en (scan_en),
      .gclk    (entry_clock[e])
    );

    logic [31:0] value;

    always_ff @(posedge entry_clock[e]) begin
      value <= entry_next[e];
    end

    assign entry[e] = value;
  end

  // One writer an entry
  for (genvar q1 = 0; q1 < RF_WRITES; q1++) begin : g_write_clash
    for (genvar q2 = q1 + 1; q2 < RF_WRITES; q2++) begin : g_other
      assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(wr_en[q1] && wr_en[q2] && wr_addr[q1] == wr_addr[q2]));
    end
  end

endmodule
