// Shared parameters and the configuration record
package chest_pkg;

  // Lane count, 1 to 3; the RF and schedule scale with it
  parameter int LANES = 2;
  parameter int RF_ENTRIES = 16 * LANES;
  parameter int RF_AW = $clog2(RF_ENTRIES);
  parameter int RF_READS = 3 * LANES;
  parameter int RF_WRITES = 2 * LANES + 1;

  // Lane pipeline: results appear six cycles after the operand read
  parameter int LANE_LATENCY = 6;
  // Earliest re-read of a result, counted from its operands' read
  parameter int READ_BACK = 7;

  // Committed configuration, after clamping
  typedef struct packed {
    logic        enable;
    logic [6:0]  nprb_div4;
    logic [8:0]  start_prb;
    logic [15:0] n_id;
    logic        n_scid;
    logic        l0_sel;
    logic [2:0]  l1_sel;
    logic [6:0]  slot_num;
    logic [6:0]  win_post;
    logic [6:0]  win_pre;
    logic [7:0]  thresh;
    logic [3:0]  shift_slow;
    logic [3:0]  shift_med;
  } cfg_t;

  parameter int CFG_W = $bits(cfg_t);

  // Field limits of the interface document
  function automatic cfg_t cfg_clamp(cfg_t raw);
    cfg_t c;
    c = raw;
    if (raw.nprb_div4 == 7'd0 || raw.nprb_div4 > 7'd66) c.nprb_div4 = 7'd66;
    if (raw.l1_sel > 3'd4) c.l1_sel = 3'd4;
    if (raw.win_post == 7'd0) c.win_post = 7'd1;
    if (raw.win_post > 7'd64) c.win_post = 7'd64;
    if (raw.win_pre > 7'd64) c.win_pre = 7'd64;
    return c;
  endfunction

  // DMRS symbol numbers
  function automatic logic [3:0] cfg_l0(cfg_t c);
    return c.l0_sel ? 4'd3 : 4'd2;
  endfunction

  function automatic logic [3:0] cfg_l1(cfg_t c);
    return 4'd7 + {1'b0, c.l1_sel};
  endfunction

endpackage
