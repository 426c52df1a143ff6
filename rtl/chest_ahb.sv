// AHB-Lite slave with the configuration and status registers. Transfers take
// zero wait states, except the two-cycle ERROR response and the wait states of
// a data phase whose address phase was taken while the logic was in reset. A
// write of COMMIT.GO leaves a commit pending until the crossing is free, and
// status from the core arrives as single-cycle takes.
module chest_ahb
  import chest_pkg::*;
(
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        rst,
  input  logic        core_reset,

  // Bus
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  // Commit
  output logic        commit_start,
  output cfg_t        commit_cfg,
  input  logic        commit_busy,
  input  logic        commit_hold,

  // Status
  input  logic        status_take,
  input  logic        status_done,
  input  logic        status_err,
  input  logic [1:0]  status_cls0,
  input  logic [1:0]  status_cls1,
  input  logic [7:0]  status_count
);

  localparam logic [31:0] ID_VALUE = 32'h4348_4553;

  localparam logic [3:0] INDEX_ID = 4'd0;
  localparam logic [3:0] INDEX_CTRL = 4'd1;
  localparam logic [3:0] INDEX_COMMIT = 4'd2;
  localparam logic [3:0] INDEX_STATUS = 4'd3;
  localparam logic [3:0] INDEX_BAND = 4'd4;
  localparam logic [3:0] INDEX_SCRAMBLE = 4'd5;
  localparam logic [3:0] INDEX_DMRS = 4'd6;
  localparam logic [3:0] INDEX_PDP = 4'd7;
  localparam logic [3:0] INDEX_DOPPLER = 4'd8;

  // Address phase decode
  logic       address_taken;
  logic       address_mapped;
  logic       address_aligned;
  logic [3:0] address_lanes;

  assign address_taken = ahb_hready & ahb_hsel & ahb_htrans[1];
  assign address_mapped = (ahb_haddr[11:6] == 6'd0) & (ahb_haddr[5:2] <= INDEX_DOPPLER);

  always_comb begin
    case (ahb_hsize)
      3'd0: begin
        address_aligned = 1'b1;
        address_lanes = 4'b0001 << ahb_haddr[1:0];
      end
      3'd1: begin
        address_aligned = ~ahb_haddr[0];
        address_lanes = ahb_haddr[1] ? 4'b1100 : 4'b0011;
      end
      3'd2: begin
        address_aligned = ahb_haddr[1:0] == 2'd0;
        address_lanes = 4'b1111;
      end
      default: begin
        address_aligned = 1'b0;
        address_lanes = 4'b1111;
      end
    endcase
  end

  // Data phase state
  // The valid flop is not cleared by the synchronized reset, because an address
  // phase taken in the last reset cycles must survive. Its input is gated by the
  // hrst_n pin instead, so it is 0 at every edge while the pin is low and no
  // stale or power-up value can turn into a write.
  logic       data_valid;
  logic       data_write;
  logic       data_error;
  logic [3:0] data_lanes;
  logic [3:0] data_index;
  logic       error_tail;
  logic       error_first;
  logic       waiting;
  logic       write;

  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      data_valid <= hrst_n & address_taken;
    end else begin
      data_valid <= hrst_n & data_valid;
    end
  end

  always_ff @(posedge hclk) begin
    if (address_taken) begin
      data_write <= ahb_hwrite;
      data_error <= ~address_mapped | ~address_aligned;
      data_lanes <= address_lanes;
      data_index <= ahb_haddr[5:2];
    end
  end

  assign waiting = data_valid & rst;
  assign error_first = data_valid & data_error & ~error_tail & ~rst;
  assign write = data_valid & data_write & ~data_error & ~rst;

  always_ff @(posedge hclk) begin
    error_tail <= error_first;
  end

  // The pin term holds ahb_hreadyout high from the moment hrst_n falls.
  assign ahb_hreadyout = ~hrst_n | ~(waiting | error_first);
  assign ahb_hresp = error_first | error_tail;

  // Register writes
  logic write_ctrl;
  logic write_status;
  logic write_band;
  logic write_scramble;
  logic write_dmrs;
  logic write_pdp;
  logic write_doppler;

  assign write_ctrl = write & (data_index == INDEX_CTRL);
  assign write_status = write & (data_index == INDEX_STATUS);
  assign write_band = write & (data_index == INDEX_BAND);
  assign write_scramble = write & (data_index == INDEX_SCRAMBLE);
  assign write_dmrs = write & (data_index == INDEX_DMRS);
  assign write_pdp = write & (data_index == INDEX_PDP);
  assign write_doppler = write & (data_index == INDEX_DOPPLER);

  always_ff @(posedge hclk) begin
    if (rst) begin
      commit_cfg.enable <= 1'b0;
      commit_cfg.nprb_div4 <= 7'd66;
      commit_cfg.start_prb <= 9'd0;
      commit_cfg.n_id <= 16'd0;
      commit_cfg.n_scid <= 1'b0;
      commit_cfg.l0_sel <= 1'b0;
      commit_cfg.l1_sel <= 3'd4;
      commit_cfg.slot_num <= 7'd0;
      commit_cfg.win_post <= 7'd32;
      commit_cfg.win_pre <= 7'd8;
      commit_cfg.thresh <= 8'd32;
      commit_cfg.shift_slow <= 4'd4;
      commit_cfg.shift_med <= 4'd2;
    end else begin
      if (write_ctrl & data_lanes[0]) begin
        commit_cfg.enable <= ahb_hwdata[0];
      end

      if (write_band & data_lanes[0]) begin
        commit_cfg.nprb_div4 <= ahb_hwdata[6:0];
      end
      if (write_band & data_lanes[2]) begin
        commit_cfg.start_prb[7:0] <= ahb_hwdata[23:16];
      end
      if (write_band & data_lanes[3]) begin
        commit_cfg.start_prb[8] <= ahb_hwdata[24];
      end

      if (write_scramble & data_lanes[0]) begin
        commit_cfg.n_id[7:0] <= ahb_hwdata[7:0];
      end
      if (write_scramble & data_lanes[1]) begin
        commit_cfg.n_id[15:8] <= ahb_hwdata[15:8];
      end
      if (write_scramble & data_lanes[2]) begin
        commit_cfg.n_scid <= ahb_hwdata[16];
      end

      if (write_dmrs & data_lanes[0]) begin
        commit_cfg.l0_sel <= ahb_hwdata[0];
      end
      if (write_dmrs & data_lanes[1]) begin
        commit_cfg.l1_sel <= ahb_hwdata[10:8];
      end
      if (write_dmrs & data_lanes[2]) begin
        commit_cfg.slot_num <= ahb_hwdata[22:16];
      end

      if (write_pdp & data_lanes[0]) begin
        commit_cfg.win_post <= ahb_hwdata[6:0];
      end
      if (write_pdp & data_lanes[1]) begin
        commit_cfg.win_pre <= ahb_hwdata[14:8];
      end
      if (write_pdp & data_lanes[2]) begin
        commit_cfg.thresh <= ahb_hwdata[23:16];
      end

      if (write_doppler & data_lanes[0]) begin
        commit_cfg.shift_slow <= ahb_hwdata[3:0];
      end
      if (write_doppler & data_lanes[1]) begin
        commit_cfg.shift_med <= ahb_hwdata[11:8];
      end
    end
  end

  // Commit
  // The pending flag is gated by the pin like the valid flop, so a COMMIT write
  // that ends as hrst_n falls never starts a transfer.
  logic go_write;
  logic commit_pending;

  assign go_write = write & (data_index == INDEX_COMMIT) & data_lanes[0] & ahb_hwdata[0];
  assign commit_start = commit_pending & ~commit_busy & ~commit_hold;

  always_ff @(posedge hclk) begin
    commit_pending <= hrst_n & (go_write | (commit_pending & ~commit_start));
  end

  // Status and interrupt
  // The interrupt is built from the flags' next values, so that it changes at
  // the same edge as SLOT_DONE and IRQ_EN.
  logic       irq_enable;
  logic       irq_enable_next;
  logic       slot_done;
  logic       last_err;
  logic       slot_done_next;
  logic       last_err_next;
  logic [1:0] class0;
  logic [1:0] class1;
  logic [7:0] slot_count;

  assign irq_enable_next = ~rst & ((write_ctrl & data_lanes[0]) ? ahb_hwdata[1] : irq_enable);

  // A new event wins over a W1C write at the same edge.
  assign slot_done_next = ~rst & ((status_take & status_done) | (slot_done & ~(write_status & data_lanes[0] & ahb_hwdata[0])));
  assign last_err_next = ~rst & ((status_take & status_err) | (last_err & ~(write_status & data_lanes[0] & ahb_hwdata[1])));

  always_ff @(posedge hclk) begin
    irq_enable <= irq_enable_next;
    slot_done <= slot_done_next;
    last_err <= last_err_next;
    ahb_irq <= slot_done_next & irq_enable_next;
  end

  always_ff @(posedge hclk) begin
    if (rst | core_reset) begin
      class0 <= 2'd2;
      class1 <= 2'd2;
      slot_count <= 8'd0;
    end else if (status_take) begin
      class0 <= status_cls0;
      class1 <= status_cls1;
      slot_count <= status_count;
    end
  end

  // Read data
  always_comb begin
    case (data_index)
      INDEX_ID: ahb_hrdata = ID_VALUE;
      INDEX_CTRL: ahb_hrdata = {30'd0, irq_enable, commit_cfg.enable};
      INDEX_COMMIT: ahb_hrdata = {31'd0, commit_pending | commit_busy};
      INDEX_STATUS: ahb_hrdata = {core_reset, 7'd0, slot_count, 8'd0, class1, class0, 2'd0, last_err, slot_done};
      INDEX_BAND: ahb_hrdata = {7'd0, commit_cfg.start_prb, 9'd0, commit_cfg.nprb_div4};
      INDEX_SCRAMBLE: ahb_hrdata = {15'd0, commit_cfg.n_scid, commit_cfg.n_id};
      INDEX_DMRS: ahb_hrdata = {9'd0, commit_cfg.slot_num, 5'd0, commit_cfg.l1_sel, 7'd0, commit_cfg.l0_sel};
      INDEX_PDP: ahb_hrdata = {8'd0, commit_cfg.thresh, 1'b0, commit_cfg.win_pre, 1'b0, commit_cfg.win_post};
      INDEX_DOPPLER: ahb_hrdata = {20'd0, commit_cfg.shift_med, 4'd0, commit_cfg.shift_slow};
      default: ahb_hrdata = 32'd0;
    endcase
  end

endmodule
