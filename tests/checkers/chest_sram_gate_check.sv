// Every SRAM access finds its clock gate open, seen at the gated clock itself
module chest_sram_gate_check (
  input logic clk,
  input logic mem_clk,
  input logic ce
);

  // Toggles at every edge that reaches the macro
  logic edge_toggle = 1'b0;

  always @(posedge mem_clk) begin
    edge_toggle <= !edge_toggle;
  end

  assert property (@(posedge clk) $past(ce) === 1'b1 |-> edge_toggle != $past(edge_toggle))
    else $error("%m: an SRAM access found its clock gate shut");

  // Once known, the chip enable stays known, since an unknown one would make
  // the gated clock unknown and spoil the macro, which the check above misses
  logic ce_known = 1'b0;

  always @(posedge clk) begin
    if (ce === 1'b0 || ce === 1'b1) begin
      ce_known <= 1'b1;
    end
  end

  assert property (@(posedge clk) ce_known |-> !$isunknown(ce))
    else $error("%m: an SRAM chip enable is unknown at a clock edge");

endmodule

bind chest_sram chest_sram_gate_check u_gate_check (
  .clk     (clk),
  .mem_clk (mem_clk),
  .ce      (ce)
);
