// Simulation model of the kit's fakeram7_256x256, with a write that replaces the word
module fakeram7_256x256 (
  output reg [255:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [255:0] wd_in,
  input clk,
  input ce_in
);

  reg [255:0] mem [0:255];

  // rd_out is unknown after a write and after a cycle with ce_in low, so that no
  // user can lean on a held output. A possible write to an unknown place spoils
  // every word.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      for (int word = 0; word < 256; word++) begin
        mem[word] <= 'x;
      end
      rd_out <= 'x;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
