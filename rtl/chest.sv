// CHEST: uplink DMRS channel estimator, the block's top level
module chest
  import chest_pkg::*;
(
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hrst_n,

  // Pilot stream
  input  logic         pil_valid,
  output logic         pil_ready,
  input  logic [63:0]  pil_data,
  input  logic         pil_last,

  // Estimate stream
  output logic         est_valid,
  input  logic         est_ready,
  output logic [127:0] est_data,
  output logic         est_last,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         ahb_irq,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // The chains are stitched in the layout.
  assign scan_out = 16'd0;

  // Resets, configuration and status
  logic       rst;
  logic       fabric_rst;
  logic       core_reset_seen;
  logic       commit_start;
  cfg_t       commit_cfg;
  logic       commit_busy;
  logic       commit_hold;
  logic       status_take;
  logic       status_done;
  logic       status_err;
  logic [1:0] status_cls0;
  logic [1:0] status_cls1;
  logic [7:0] status_count;
  cfg_t       cfg_pending;
  cfg_t       cfg;
  logic       slot_start;
  logic       slot_done;
  logic       slot_idle;
  logic       last_err;
  logic [1:0] cls0;
  logic [1:0] cls1;

  chest_ahb u_ahb (
    .hclk          (hclk),
    .hrst_n        (hrst_n),
    .rst           (fabric_rst),
    .core_reset    (core_reset_seen),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .commit_start  (commit_start),
    .commit_cfg    (commit_cfg),
    .commit_busy   (commit_busy),
    .commit_hold   (commit_hold),
    .status_take   (status_take),
    .status_done   (status_done),
    .status_err    (status_err),
    .status_cls0   (status_cls0),
    .status_cls1   (status_cls1),
    .status_count  (status_count)
  );

  chest_cdc u_cdc (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hrst_n          (hrst_n),
    .scan_mode       (scan_mode),
    .rst             (rst),
    .fabric_rst      (fabric_rst),
    .core_reset_seen (core_reset_seen),
    .commit_start    (commit_start),
    .commit_cfg      (commit_cfg),
    .commit_busy     (commit_busy),
    .commit_hold     (commit_hold),
    .status_take     (status_take),
    .status_done     (status_done),
    .status_err      (status_err),
    .status_cls0     (status_cls0),
    .status_cls1     (status_cls1),
    .status_count    (status_count),
    .cfg_pending     (cfg_pending),
    .cfg             (cfg),
    .slot_start      (slot_start),
    .slot_done       (slot_done),
    .last_err        (last_err),
    .cls0            (cls0),
    .cls1            (cls1)
  );

  // Ingress and the transpose banks' write port
  logic        ingress_ready;
  logic        ing_valid;
  logic        ing_half;
  logic [7:0]  ing_pos;
  logic [31:0] ing_d0;
  logic [31:0] ing_d1;
  logic        ing_ready;
  logic        seg_valid;
  logic        seg_half;
  logic        seg_sym;
  logic [2:0]  seg_index;
  logic        seg_last;
  logic [7:0]  seg_pilots;
  logic [10:0] seg_first;
  logic        seg_ready;
  logic        half_free;
  logic        half_free_id;

  chest_ingress u_ingress (
    .clk          (clk),
    .rst          (rst),
    .cfg          (cfg),
    .cfg_pending  (cfg_pending),
    .slot_idle    (slot_idle),
    .slot_start   (slot_start),
    .last_err     (last_err),
    .pil_valid    (pil_valid),
    .pil_ready    (ingress_ready),
    .pil_data     (pil_data),
    .pil_last     (pil_last),
    .ing_valid    (ing_valid),
    .ing_half     (ing_half),
    .ing_pos      (ing_pos),
    .ing_d0       (ing_d0),
    .ing_d1       (ing_d1),
    .ing_ready    (ing_ready),
    .seg_valid    (seg_valid),
    .seg_half     (seg_half),
    .seg_sym      (seg_sym),
    .seg_index    (seg_index),
    .seg_last     (seg_last),
    .seg_pilots   (seg_pilots),
    .seg_first    (seg_first),
    .seg_ready    (seg_ready),
    .half_free    (half_free),
    .half_free_id (half_free_id)
  );

  // The port is closed from the first edge of the core reset.
  assign pil_ready = ingress_ready & ~rst;

  // Register file
  logic [RF_READS-1:0]             rf_rd_en;
  logic [RF_READS-1:0][RF_AW-1:0]  rf_rd_addr;
  logic [RF_READS-1:0][31:0]       rf_rd_data;
  logic [RF_WRITES-1:0]            rf_wr_en;
  logic [RF_WRITES-1:0][RF_AW-1:0] rf_wr_addr;
  logic [RF_WRITES-1:0][31:0]      rf_wr_data;

  chest_rf u_rf (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .rd_en   (rf_rd_en),
    .rd_addr (rf_rd_addr),
    .rd_data (rf_rd_data),
    .wr_en   (rf_wr_en),
    .wr_addr (rf_wr_addr),
    .wr_data (rf_wr_data)
  );

  // Lanes
  localparam int TAG_W = 10;

  logic [LANES-1:0]            lane_in_valid;
  logic [LANES-1:0]            lane_in_interp;
  logic [LANES-1:0][31:0]      lane_in_a;
  logic [LANES-1:0][31:0]      lane_in_b;
  logic [LANES-1:0][31:0]      lane_in_c;
  logic [LANES-1:0][1:0]       lane_in_turn;
  logic [LANES-1:0][31:0]      lane_in_a2;
  logic [LANES-1:0][31:0]      lane_in_b2;
  logic [LANES-1:0][TAG_W-1:0] lane_in_tag;
  logic [LANES-1:0]            lane_out_valid;
  logic [LANES-1:0][31:0]      lane_out_x;
  logic [LANES-1:0][31:0]      lane_out_y;
  logic [LANES-1:0][TAG_W-1:0] lane_out_tag;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    chest_lane #(.TAG_W(TAG_W)) u_lane (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_valid  (lane_in_valid[lane]),
      .in_interp (lane_in_interp[lane]),
      .in_a      (lane_in_a[lane]),
      .in_b      (lane_in_b[lane]),
      .in_c      (lane_in_c[lane]),
      .in_turn   (lane_in_turn[lane]),
      .in_a2     (lane_in_a2[lane]),
      .in_b2     (lane_in_b2[lane]),
      .in_tag    (lane_in_tag[lane]),
      .out_valid (lane_out_valid[lane]),
      .out_x     (lane_out_x[lane]),
      .out_y     (lane_out_y[lane]),
      .out_tag   (lane_out_tag[lane])
    );
  end

  // Twiddles and interpolation weights
  logic [7:0]             tw_exp;
  logic                   tw_inverse;
  logic [31:0]            tw_data;
  logic                   wt_start;
  logic [3:0]             wt_symbol;
  logic [1:0]             wt_class;
  logic [15:0]            wt_weight;
  logic                   wt_swap;
  logic                   wt_done;

  chest_twiddle u_twiddle (
    .clk        (clk),
    .rst        (rst),
    .tw_exp     (tw_exp),
    .tw_inverse (tw_inverse),
    .tw_data    (tw_data),
    .cfg        (cfg),
    .wt_start   (wt_start),
    .wt_symbol  (wt_symbol),
    .wt_class   (wt_class),
    .wt_weight  (wt_weight),
    .wt_swap    (wt_swap),
    .wt_done    (wt_done)
  );

  // Power-delay profile
  logic         pdp_start;
  logic         pdp_rd_valid;
  logic [7:0]   pdp_rd_k;
  logic [31:0]  pdp_x0;
  logic [31:0]  pdp_x1;
  logic         pdp_done;
  logic [255:0] keep_mask;
  logic [3:0]   exp0;
  logic [3:0]   exp1;

  chest_pdp u_pdp (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .cfg          (cfg),
    .pdp_start    (pdp_start),
    .pdp_rd_valid (pdp_rd_valid),
    .pdp_rd_k     (pdp_rd_k),
    .pdp_x0       (pdp_x0),
    .pdp_x1       (pdp_x1),
    .pdp_done     (pdp_done),
    .keep_mask    (keep_mask),
    .exp0         (exp0),
    .exp1         (exp1)
  );

  // Interpolation
  logic         unl_valid;
  logic [31:0]  unl_d0;
  logic [31:0]  unl_d1;
  logic         unl_last;
  logic         unl_ready;
  logic         unl_seg_sym;
  logic [2:0]   unl_seg_index;
  logic         unl_seg_last;
  logic [7:0]   unl_seg_pilots;
  logic [10:0]  unl_seg_first;
  logic         ip_start;
  logic [2:0]   ip_seg;
  logic         ip_done;
  logic         ip_lane_valid;
  logic [31:0]  ip_lane_a;
  logic [31:0]  ip_lane_b;
  logic         ip_weight_load;
  logic [3:0]   ip_weight_entry;
  logic [31:0]  ip_weight_word;
  logic         ip_weight_read;
  logic [3:0]   ip_weight_read_entry;
  logic [31:0]  ip_lane_a2;
  logic [31:0]  ip_lane_b2;
  logic         ip_valid;
  logic [127:0] ip_data;
  logic         ip_last;
  logic         ip_ready;

  chest_interp u_interp (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .cfg            (cfg),
    .slot_start     (slot_start),
    .unl_valid      (unl_valid),
    .unl_d0         (unl_d0),
    .unl_d1         (unl_d1),
    .unl_last       (unl_last),
    .unl_ready      (unl_ready),
    .unl_seg_sym    (unl_seg_sym),
    .unl_seg_index  (unl_seg_index),
    .unl_seg_last   (unl_seg_last),
    .unl_seg_pilots (unl_seg_pilots),
    .unl_seg_first  (unl_seg_first),
    .ip_start       (ip_start),
    .ip_seg         (ip_seg),
    .ip_done        (ip_done),
    .lane_in_valid  (ip_lane_valid),
    .lane_in_a      (ip_lane_a),
    .lane_in_b      (ip_lane_b),
    .lane_in_a2     (ip_lane_a2),
    .lane_in_b2     (ip_lane_b2),
    .lane_out_valid (lane_out_valid[0]),
    .lane_out_x     (lane_out_x[0]),
    .lane_out_y     (lane_out_y[0]),
    .wt_start       (wt_start),
    .wt_symbol      (wt_symbol),
    .wt_class       (wt_class),
    .wt_weight      (wt_weight),
    .wt_swap        (wt_swap),
    .wt_done        (wt_done),
    .weight_load    (ip_weight_load),
    .weight_entry   (ip_weight_entry),
    .weight_word    (ip_weight_word),
    .weight_read    (ip_weight_read),
    .weight_read_entry (ip_weight_read_entry),
    .ip_valid       (ip_valid),
    .ip_data        (ip_data),
    .ip_last        (ip_last),
    .ip_ready       (ip_ready),
    .cls0           (cls0),
    .cls1           (cls1)
  );

  // Transpose banks and sequencer
  logic                     work_half;
  logic [2*LANES-1:0]       xf_rd_en;
  logic [2*LANES-1:0][8:0]  xf_rd_addr;
  logic [2*LANES-1:0][31:0] xf_rd_data;
  logic [2*LANES-1:0]       xf_wr_en;
  logic [2*LANES-1:0][8:0]  xf_wr_addr;
  logic [2*LANES-1:0][31:0] xf_wr_data;
  logic                     unl_rd_en;
  logic [7:0]               unl_rd_pos;

  chest_tpose u_tpose (
    .clk, .rst, .scan_en, .work_half,
    .xf_rd_en, .xf_rd_addr, .xf_rd_data, .xf_wr_en, .xf_wr_addr, .xf_wr_data,
    .pdp_rd_valid, .pdp_rd_k, .unl_rd_en, .unl_rd_pos, .pair_d0(pdp_x0), .pair_d1(pdp_x1),
    .ing_valid, .ing_half, .ing_pos, .ing_d0, .ing_d1, .ing_ready
  );

  chest_seq #(.TAG_W(TAG_W)) u_seq (
    .clk, .rst, .slot_start, .slot_done, .slot_idle,
    .seg_valid, .seg_half, .seg_sym, .seg_index, .seg_last, .seg_pilots, .seg_first, .seg_ready,
    .half_free, .half_free_id,
    .work_half, .xf_rd_en, .xf_rd_addr, .xf_rd_data, .xf_wr_en, .xf_wr_addr, .xf_wr_data,
    .unl_rd_en, .unl_rd_pos, .pair_d0(pdp_x0), .pair_d1(pdp_x1),
    .rf_rd_en, .rf_rd_addr, .rf_rd_data, .rf_wr_en, .rf_wr_addr, .rf_wr_data,
    .tw_exp, .tw_inverse, .tw_data,
    .lane_in_valid, .lane_in_interp, .lane_in_a, .lane_in_b, .lane_in_c, .lane_in_turn, .lane_in_a2, .lane_in_b2, .lane_in_tag,
    .lane_out_valid, .lane_out_x, .lane_out_y, .lane_out_tag,
    .ip_lane_valid, .ip_lane_a, .ip_lane_b, .ip_lane_a2, .ip_lane_b2,
    .ip_weight_load, .ip_weight_entry, .ip_weight_word, .ip_weight_read, .ip_weight_read_entry,
    .pdp_start, .pdp_done, .keep_mask, .exp0, .exp1,
    .unl_valid, .unl_d0, .unl_d1, .unl_last, .unl_ready,
    .unl_seg_sym, .unl_seg_index, .unl_seg_last, .unl_seg_pilots, .unl_seg_first,
    .ip_start, .ip_seg, .ip_done
  );

  // Egress
  logic egress_valid;

  chest_egress u_egress (
    .clk       (clk),
    .rst       (rst),
    .ip_valid  (ip_valid),
    .ip_data   (ip_data),
    .ip_last   (ip_last),
    .ip_ready  (ip_ready),
    .est_valid (egress_valid),
    .est_data  (est_data),
    .est_last  (est_last),
    .est_ready (est_ready),
    .slot_done (slot_done)
  );

  assign est_valid = egress_valid & ~rst;

endmodule
