// Estimate port with a two-entry skid buffer
module chest_egress (
  input  logic         clk,
  input  logic         rst,

  input  logic         ip_valid,
  input  logic [127:0] ip_data,
  input  logic         ip_last,
  output logic         ip_ready,

  output logic         est_valid,
  output logic [127:0] est_data,
  output logic         est_last,
  input  logic         est_ready,

  output logic         slot_done
);

  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;
  logic         push;
  logic         pop;
  logic         refill;

  // ip_ready is the inverted skid flag, so it never depends on est_ready
  assign ip_ready = !skid_valid;
  assign push = ip_valid && ip_ready;
  assign pop = est_valid && est_ready;
  assign refill = !est_valid || pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      est_valid <= 1'b0;
      est_last <= 1'b0;
      skid_valid <= 1'b0;
      slot_done <= 1'b0;
    end else begin
      est_valid <= refill ? (skid_valid || push) : 1'b1;
      skid_valid <= refill ? 1'b0 : (skid_valid || push);
      slot_done <= pop && est_last;
      if (refill && (skid_valid || push)) begin
        est_last <= skid_valid ? skid_last : ip_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill && (skid_valid || push)) begin
      est_data <= skid_valid ? skid_data : ip_data;
    end
    if (push && !refill) begin
      skid_data <= ip_data;
      skid_last <= ip_last;
    end
  end

endmodule
