// Crossings between the fabric clock hclk and the core clock clk. Each reset pin
// is synchronized into both domains. A commit carries a clamped snapshot of the
// registers into the core's next copy, which is put in force when a slot starts,
// and slot done and pil_last errors go back as status. Both ends of both
// handshakes stay clear while either reset is seen in their domain.
module chest_cdc
  import chest_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       hclk,
  input  logic       hrst_n,
  input  logic       scan_mode,

  // Resets
  output logic       rst,
  output logic       fabric_rst,
  output logic       core_reset_seen,

  // Commit, fabric side
  input  logic       commit_start,
  input  cfg_t       commit_cfg,
  output logic       commit_busy,
  output logic       commit_hold,

  // Status, fabric side
  output logic       status_take,
  output logic       status_done,
  output logic       status_err,
  output logic [1:0] status_cls0,
  output logic [1:0] status_cls1,
  output logic [7:0] status_count,

  // Core side
  output cfg_t       cfg_pending,
  output cfg_t       cfg,
  input  logic       slot_start,
  input  logic       slot_done,
  input  logic       last_err,
  input  logic [1:0] cls0,
  input  logic [1:0] cls1
);

  // Register reset values, already inside the clamp limits
  localparam cfg_t CFG_RESET = '{
    enable:     1'b0,
    nprb_div4:  7'd66,
    start_prb:  9'd0,
    n_id:       16'd0,
    n_scid:     1'b0,
    l0_sel:     1'b0,
    l1_sel:     3'd4,
    slot_num:   7'd0,
    win_post:   7'd32,
    win_pre:    7'd8,
    thresh:     8'd32,
    shift_slow: 4'd4,
    shift_med:  4'd2
  };

  // Reset synchronizers
  logic fabric_rst_core;
  logic core_clear;
  logic fabric_clear;

  chest_rst_sync u_core_rst (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  chest_rst_sync u_fabric_rst_core (
    .clk       (clk),
    .rst_n     (hrst_n),
    .scan_mode (scan_mode),
    .rst       (fabric_rst_core)
  );

  chest_rst_sync u_fabric_rst (
    .clk       (hclk),
    .rst_n     (hrst_n),
    .scan_mode (scan_mode),
    .rst       (fabric_rst)
  );

  chest_rst_sync u_core_rst_fabric (
    .clk       (hclk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (core_reset_seen)
  );

  assign core_clear = rst | fabric_rst_core;
  assign fabric_clear = fabric_rst | core_reset_seen;
  assign commit_hold = fabric_clear;

  // Commit: hclk to clk
  cfg_t       commit_clamped;
  logic       commit_req;
  logic       commit_ack;
  logic       commit_take;
  cfg_t       commit_data;

  assign commit_clamped = cfg_clamp(commit_cfg);

  chest_toggle_send #(.WIDTH(CFG_W)) u_commit_send (
    .clk   (hclk),
    .clear (fabric_clear),
    .start (commit_start),
    .load  (commit_clamped),
    .ack   (commit_ack),
    .req   (commit_req),
    .data  (commit_data),
    .busy  (commit_busy)
  );

  chest_toggle_receive u_commit_receive (
    .clk   (clk),
    .clear (core_clear),
    .req   (commit_req),
    .ack   (commit_ack),
    .take  (commit_take)
  );

  // Next copy and copy in force
  cfg_t next;

  always_ff @(posedge clk) begin
    if (rst) begin
      next <= CFG_RESET;
    end else if (commit_take) begin
      next <= commit_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg <= CFG_RESET;
    end else if (slot_start) begin
      cfg <= next;
    end
  end

  // The next copy as it stands after this edge where a decision needs it: a
  // commit that lands at the edge brings its ENABLE, so that no slot starts
  // in the cycle after an ENABLE 0 commit lands. The other fields are those
  // of the copy that a slot start at this edge puts in force.
  always_comb begin
    cfg_pending = next;
    if (commit_take) begin
      cfg_pending.enable = commit_data.enable;
    end
  end

  // Status events and slot count
  logic        done_pending;
  logic        err_pending;
  logic [7:0]  slot_count;
  logic        status_start;
  logic        status_busy;
  logic        status_req;
  logic        status_ack;
  logic [13:0] status_data;

  assign status_start = (done_pending | err_pending) & ~status_busy & ~core_clear;

  always_ff @(posedge clk) begin
    if (core_clear) begin
      done_pending <= 1'b0;
      err_pending <= 1'b0;
    end else begin
      done_pending <= slot_done | (done_pending & ~status_start);
      err_pending <= last_err | (err_pending & ~status_start);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_count <= 8'd0;
    end else if (slot_done) begin
      slot_count <= slot_count + 8'd1;
    end
  end

  // Classes are sampled when the transfer starts, at least a cycle after slot_done.
  chest_toggle_send #(.WIDTH(14)) u_status_send (
    .clk   (clk),
    .clear (core_clear),
    .start (status_start),
    .load  ({done_pending, err_pending, cls0, cls1, slot_count}),
    .ack   (status_ack),
    .req   (status_req),
    .data  (status_data),
    .busy  (status_busy)
  );

  chest_toggle_receive u_status_receive (
    .clk   (hclk),
    .clear (fabric_clear),
    .req   (status_req),
    .ack   (status_ack),
    .take  (status_take)
  );

  assign status_done = status_data[13];
  assign status_err = status_data[12];
  assign status_cls0 = status_data[11:10];
  assign status_cls1 = status_data[9:8];
  assign status_count = status_data[7:0];

endmodule
