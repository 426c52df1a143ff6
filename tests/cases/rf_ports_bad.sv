// Register file with the lanes' C read ports and the L write port tied off
module rf_ports_bad
  import chest_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  input  logic [LANES-1:0][1:0]            rd_en,
  input  logic [LANES-1:0][1:0][RF_AW-1:0] rd_addr,
  output logic [LANES-1:0][1:0][31:0]      rd_data,

  input  logic [2*LANES-1:0]               wr_en,
  input  logic [2*LANES-1:0][RF_AW-1:0]    wr_addr,
  input  logic [2*LANES-1:0][31:0]         wr_data
);

  logic [RF_READS-1:0]             rf_rd_en;
  logic [RF_READS-1:0][RF_AW-1:0]  rf_rd_addr;
  logic [RF_READS-1:0][31:0]       rf_rd_data;
  logic [RF_WRITES-1:0]            rf_wr_en;
  logic [RF_WRITES-1:0][RF_AW-1:0] rf_wr_addr;
  logic [RF_WRITES-1:0][31:0]      rf_wr_data;

  // A and B reads from the inputs, C reads off
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar k = 0; k < 2; k++) begin : g_read
      assign rf_rd_en[3 * lane + k] = rd_en[lane][k];
      assign rf_rd_addr[3 * lane + k] = rd_addr[lane][k];
      assign rd_data[lane][k] = rf_rd_data[3 * lane + k];
    end

    assign rf_rd_en[3 * lane + 2] = 1'b0;
    assign rf_rd_addr[3 * lane + 2] = '0;
  end

  // Lane writes from the inputs, L write off
  assign rf_wr_en = {1'b0, wr_en};
  assign rf_wr_addr = {RF_AW'(0), wr_addr};
  assign rf_wr_data = {32'd0, wr_data};

  chest_rf u_rf (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .rd_en   (rf_rd_en),
    .rd_addr (rf_rd_addr),
    .rd_data (rf_rd_data),
    .wr_en   (rf_wr_en),
    .wr_addr (rf_wr_addr),
    .wr_data (rf_wr_data)
  );

endmodule
