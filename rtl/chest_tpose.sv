// Transpose banks, two segment halves of both streams in four 256x32 macros.
// Point (row, col) of stream s sits in bank row[1:0]^row[3:2]^col[1:0]^col[3:2]^{s,0}
// at word {half, s, row[3:2], col}, so elements j and j + 8 of a line, and both
// streams of a point, always fall in different banks. The sequencer, PDP and
// unload accesses are clash-free by schedule, and the ingress writes only in a
// cycle that leaves both of its banks free.
module chest_tpose
  import chest_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       work_half,

  // Butterfly operands and results, address {stream, row, col}
  input  logic [2*LANES-1:0]         xf_rd_en,
  input  logic [2*LANES-1:0][8:0]    xf_rd_addr,
  output logic [2*LANES-1:0][31:0]   xf_rd_data,
  input  logic [2*LANES-1:0]         xf_wr_en,
  input  logic [2*LANES-1:0][8:0]    xf_wr_addr,
  input  logic [2*LANES-1:0][31:0]   xf_wr_data,

  // Both streams of one point, for the PDP (tap k) and the unload (point n)
  input  logic                       pdp_rd_valid,
  input  logic [7:0]                 pdp_rd_k,
  input  logic                       unl_rd_en,
  input  logic [7:0]                 unl_rd_pos,
  output logic [31:0]                pair_d0,
  output logic [31:0]                pair_d1,

  // Ingress
  input  logic                       ing_valid,
  input  logic                       ing_half,
  input  logic [7:0]                 ing_pos,
  input  logic [31:0]                ing_d0,
  input  logic [31:0]                ing_d1,
  output logic                       ing_ready
);

  localparam int SCHEDULED = 4 * LANES + 2;
  localparam int PORTS = SCHEDULED + 2;

  function automatic logic [1:0] bank_of(logic stream, logic [7:0] pos);
    return pos[5:4] ^ pos[7:6] ^ pos[1:0] ^ pos[3:2] ^ {stream, 1'b0};
  endfunction

  function automatic logic [7:0] word_of(logic half, logic stream, logic [7:0] pos);
    return {half, stream, pos[7:6], pos[3:0]};
  endfunction

  // Scheduled requests
  logic [SCHEDULED-1:0]       request;
  logic [SCHEDULED-1:0]       write;
  logic [SCHEDULED-1:0][1:0]  target;
  logic [SCHEDULED-1:0][7:0]  word;
  logic [SCHEDULED-1:0][31:0] data;
  logic                       pair_en;
  logic [7:0]                 pair_pos;
  logic [3:0]                 taken;

  // Tap k sits at row k mod 16, column k div 16.
  assign pair_en = pdp_rd_valid | unl_rd_en;
  assign pair_pos = pdp_rd_valid ? {pdp_rd_k[3:0], pdp_rd_k[7:4]} : unl_rd_pos;

  always_comb begin
    for (int p = 0; p < 2 * LANES; p++) begin
      request[p] = xf_rd_en[p];
      write[p] = 1'b0;
      target[p] = bank_of(xf_rd_addr[p][8], xf_rd_addr[p][7:0]);
      word[p] = word_of(work_half, xf_rd_addr[p][8], xf_rd_addr[p][7:0]);
      data[p] = '0;
      request[2 * LANES + p] = xf_wr_en[p];
      write[2 * LANES + p] = 1'b1;
      target[2 * LANES + p] = bank_of(xf_wr_addr[p][8], xf_wr_addr[p][7:0]);
      word[2 * LANES + p] = word_of(work_half, xf_wr_addr[p][8], xf_wr_addr[p][7:0]);
      data[2 * LANES + p] = xf_wr_data[p];
    end
    for (int s = 0; s < 2; s++) begin
      request[4 * LANES + s] = pair_en;
      write[4 * LANES + s] = 1'b0;
      target[4 * LANES + s] = bank_of(s[0], pair_pos);
      word[4 * LANES + s] = word_of(work_half, s[0], pair_pos);
      data[4 * LANES + s] = '0;
    end
  end

  always_comb begin
    taken = '0;
    for (int p = 0; p < SCHEDULED; p++) begin
      if (request[p]) begin
        taken[target[p]] = 1'b1;
      end
    end
  end

  // Ingress, in the cycles the others leave
  logic [1:0]       ing_bank0;
  logic [1:0]       ing_bank1;
  logic [7:0]       ing_word0;
  logic [7:0]       ing_word1;
  logic             ing_take;

  assign ing_bank0 = bank_of(1'b0, ing_pos);
  assign ing_bank1 = bank_of(1'b1, ing_pos);
  assign ing_word0 = word_of(ing_half, 1'b0, ing_pos);
  assign ing_word1 = word_of(ing_half, 1'b1, ing_pos);
  assign ing_ready = !taken[ing_bank0] && !taken[ing_bank1];
  assign ing_take = ing_valid && ing_ready;

  // Banks
  logic [3:0][PORTS-1:0] hit;
  logic [3:0]            bank_ce;
  logic [3:0]            bank_we;
  logic [3:0][7:0]       bank_addr;
  logic [3:0][31:0]      bank_wdata;
  logic [3:0][31:0]      bank_rdata;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      hit[b][SCHEDULED] = ing_take && ing_bank0 == 2'(b);
      hit[b][SCHEDULED + 1] = ing_take && ing_bank1 == 2'(b);
      bank_ce[b] = hit[b][SCHEDULED] | hit[b][SCHEDULED + 1];
      bank_we[b] = bank_ce[b];
      bank_addr[b] = ({8{hit[b][SCHEDULED]}} & ing_word0) | ({8{hit[b][SCHEDULED + 1]}} & ing_word1);
      bank_wdata[b] = ({32{hit[b][SCHEDULED]}} & ing_d0) | ({32{hit[b][SCHEDULED + 1]}} & ing_d1);
      for (int p = 0; p < SCHEDULED; p++) begin
        hit[b][p] = request[p] && target[p] == 2'(b);
        bank_ce[b] |= hit[b][p];
        bank_we[b] |= hit[b][p] & write[p];
        bank_addr[b] |= {8{hit[b][p]}} & word[p];
        bank_wdata[b] |= {32{hit[b][p]}} & data[p];
      end
    end
  end

  chest_sram #(.BITS(32)) u_bank0 (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (bank_ce[0]),
    .we      (bank_we[0]),
    .addr    (bank_addr[0]),
    .wdata   (bank_wdata[0]),
    .rdata   (bank_rdata[0])
  );

  chest_sram #(.BITS(32)) u_bank1 (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (bank_ce[1]),
    .we      (bank_we[1]),
    .addr    (bank_addr[1]),
    .wdata   (bank_wdata[1]),
    .rdata   (bank_rdata[1])
  );

  chest_sram #(.BITS(32)) u_bank2 (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (bank_ce[2]),
    .we      (bank_we[2]),
    .addr    (bank_addr[2]),
    .wdata   (bank_wdata[2]),
    .rdata   (bank_rdata[2])
  );

  chest_sram #(.BITS(32)) u_bank3 (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (bank_ce[3]),
    .we      (bank_we[3]),
    .addr    (bank_addr[3]),
    .wdata   (bank_wdata[3]),
    .rdata   (bank_rdata[3])
  );

  // Read data returns to its port
  logic [2*LANES-1:0][1:0] read_bank;
  logic [1:0]              pair_bank;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2 * LANES; p++) begin
      read_bank[p] <= target[p];
    end
    pair_bank <= target[4 * LANES];
  end

  always_comb begin
    for (int p = 0; p < 2 * LANES; p++) begin
      xf_rd_data[p] = bank_rdata[read_bank[p]];
    end
  end

  assign pair_d0 = bank_rdata[pair_bank];
  assign pair_d1 = bank_rdata[pair_bank ^ 2'd2];

  // One access a bank and cycle
  for (genvar b = 0; b < 4; b++) begin : g_clash
    assert property (@(posedge clk) disable iff (rst !== 1'b0) (hit[b] & (hit[b] - PORTS'(1))) == '0);
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(pdp_rd_valid && unl_rd_en));

endmodule
