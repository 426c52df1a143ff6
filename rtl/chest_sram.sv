// Single-port 256-word SRAM on the kit's fakeram7 macros, clocked in access cycles only
module chest_sram #(
  parameter int BITS = 32
) (
  input  logic            clk,
  input  logic            test_en,
  input  logic            ce,
  input  logic            we,
  input  logic [7:0]      addr,
  input  logic [BITS-1:0] wdata,
  output logic [BITS-1:0] rdata
);

  // Macro clock gate
  // The chip enable opens the gate for the edge at which it is sampled, so
  // the macro sees exactly its access edges and holds its output in between.
  logic mem_clk;

  chest_icg u_gate (
    .clk     (clk),
    .en      (ce),
    .test_en (test_en),
    .gclk    (mem_clk)
  );

  // Both arms carry one name, so the macro is always <wrapper>.g_macro.u_mem
  if (BITS == 256) begin : g_macro
    fakeram7_256x256 u_mem (
      .rd_out  (rdata),
      .addr_in (addr),
      .we_in   (we),
      .wd_in   (wdata),
      .clk     (mem_clk),
      .ce_in   (ce)
    );
  end else begin : g_macro
    fakeram7_256x32 u_mem (
      .rd_out  (rdata),
      .addr_in (addr),
      .we_in   (we),
      .wd_in   (wdata),
      .clk     (mem_clk),
      .ce_in   (ce)
    );
  end

endmodule
