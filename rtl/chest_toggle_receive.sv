// Receiving end of a toggle handshake
module chest_toggle_receive (
  input  logic clk,
  input  logic clear,
  input  logic req,
  output logic ack,
  output logic take
);

  logic req_sync;

  chest_sync u_req (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  assign take = (req_sync ^ ack) & ~clear;

  always_ff @(posedge clk) begin
    if (clear) begin
      ack <= 1'b0;
    end else begin
      ack <= req_sync;
    end
  end

endmodule
