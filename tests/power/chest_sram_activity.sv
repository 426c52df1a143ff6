// Access counts of each SRAM wrapper, bound into the bench for the power analysis
module chest_sram_activity (
  input logic clk,
  input logic ce,
  input logic we
);

  longint unsigned cycles;
  longint unsigned reads;
  longint unsigned writes;

  initial begin
    cycles = 0;
    reads = 0;
    writes = 0;
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (ce === 1'b1 && we === 1'b1) begin
      writes <= writes + 1;
    end
    if (ce === 1'b1 && we === 1'b0) begin
      reads <= reads + 1;
    end
  end

  final begin
    $display("ACTIVITY %m cycles %0d reads %0d writes %0d accessed %.4f",
      cycles, reads, writes, real'(reads + writes) / real'(cycles));
  end

endmodule

bind chest_sram chest_sram_activity u_activity (
  .clk (clk),
  .ce  (ce),
  .we  (we)
);
