// Sending end of a toggle handshake, with its data held until acknowledged
module chest_toggle_send #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             start,
  input  logic [WIDTH-1:0] load,
  input  logic             ack,
  output logic             req,
  output logic [WIDTH-1:0] data,
  output logic             busy
);

  logic ack_sync;

  chest_sync u_ack (
    .clk (clk),
    .d   (ack),
    .q   (ack_sync)
  );

  always_ff @(posedge clk) begin
    if (clear) begin
      req <= 1'b0;
    end else if (start) begin
      req <= ~req;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      data <= load;
    end
  end

  assign busy = (req ^ ack_sync) & ~clear;

  // A new transfer would change the data under the receiver.
  assert property (@(posedge clk) start |-> !busy && !clear);

endmodule
