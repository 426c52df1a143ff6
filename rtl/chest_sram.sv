// Single-port 256-word SRAM on the kit's fakeram7 macros
module chest_sram #(
  parameter int BITS = 32
) (
  input  logic            clk,
  input  logic            ce,
  input  logic            we,
  input  logic [7:0]      addr,
  input  logic [BITS-1:0] wdata,
  output logic [BITS-1:0] rdata
);

  // Both arms carry one name, so the macro is always <wrapper>.g_macro.u_mem
  if (BITS == 256) begin : g_macro
    fakeram7_256x256 u_mem (
      .rd_out  (rdata),
      .addr_in (addr),
      .we_in   (we),
      .wd_in   (wdata),
      .clk     (clk),
      .ce_in   (ce)
    );
  end else begin : g_macro
    fakeram7_256x32 u_mem (
      .rd_out  (rdata),
      .addr_in (addr),
      .we_in   (we),
      .wd_in   (wdata),
      .clk     (clk),
      .ce_in   (ce)
    );
  end

endmodule
