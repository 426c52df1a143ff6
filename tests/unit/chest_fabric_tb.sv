// Unit testbench of the AHB slave and the clock-domain crossings
module chest_fabric_tb;
  import chest_pkg::*;

  // Settings
  int unsigned clk_ps = 889;
  int unsigned hclk_ps = 2500;
  int unsigned seed = 1;
  int unsigned reset_ps;
  bit          started = 0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hrst_n = 1'b0;

  // Check counts
  int passed = 0;
  int failed = 0;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endfunction

  // Deterministic random numbers, equal in every simulator
  int unsigned random_state = 1;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random_word() % limit;
  endfunction

  // Clocks
  initial begin
    wait (started);
    #(0.317);
    forever begin
      hclk = 1'b1;
      #(real'(hclk_ps / 2) / 1000.0);
      hclk = 1'b0;
      #(real'(hclk_ps - hclk_ps / 2) / 1000.0);
    end
  end

  initial begin
    wait (started);
    forever begin
      clk = 1'b1;
      #(real'(clk_ps / 2) / 1000.0);
      clk = 1'b0;
      #(real'(clk_ps - clk_ps / 2) / 1000.0);
    end
  end

  // Design
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic        other_stall = 1'b0;

  logic        rst;
  logic        fabric_rst;
  logic        core_reset_seen;
  logic        commit_start;
  cfg_t        commit_cfg;
  logic        commit_busy;
  logic        commit_hold;
  logic        status_take;
  logic        status_done;
  logic        status_err;
  logic [1:0]  status_cls0;
  logic [1:0]  status_cls1;
  logic [7:0]  status_count;
  cfg_t        cfg_pending;
  cfg_t        cfg;
  logic        slot_start = 1'b0;
  logic        slot_done = 1'b0;
  logic        last_err = 1'b0;
  logic [1:0]  cls0 = 2'd2;
  logic [1:0]  cls1 = 2'd2;

  // A single slave: the bus is ready when this slave is, unless another slave holds it.
  assign ahb_hready = ahb_hreadyout & ~other_stall;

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
    .scan_mode       (1'b0),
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

  // Register map of the interface document
  localparam logic [31:0] ID_VALUE = 32'h4348_4553;
  localparam logic [31:0] STATUS_RESET = 32'h0000_00A0;

  function automatic logic [31:0] field_mask(int index);
    case (index)
      1: return 32'h0000_0003;
      4: return 32'h01FF_007F;
      5: return 32'h0001_FFFF;
      6: return 32'h007F_0701;
      7: return 32'h00FF_7F7F;
      8: return 32'h0000_0F0F;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(int index);
    case (index)
      0: return ID_VALUE;
      3: return STATUS_RESET;
      4: return 32'h0000_0042;
      6: return 32'h0000_0400;
      7: return 32'h0020_0820;
      8: return 32'h0000_0204;
      default: return 32'h0;
    endcase
  endfunction

  function automatic cfg_t cfg_of(logic [31:0] words [9]);
    cfg_t c;
    c.enable = words[1][0];
    c.nprb_div4 = words[4][6:0];
    c.start_prb = words[4][24:16];
    c.n_id = words[5][15:0];
    c.n_scid = words[5][16];
    c.l0_sel = words[6][0];
    c.l1_sel = words[6][10:8];
    c.slot_num = words[6][22:16];
    c.win_post = words[7][6:0];
    c.win_pre = words[7][14:8];
    c.thresh = words[7][23:16];
    c.shift_slow = words[8][3:0];
    c.shift_med = words[8][11:8];
    return c;
  endfunction

  function automatic cfg_t cfg_reset();
    logic [31:0] words [9];
    cfg_t c;
    for (int i = 0; i < 9; i++) begin
      words[i] = reset_value(i);
    end
    c = cfg_of(words);
    return c;
  endfunction

  // Clamp written out from the interface document's field table
  function automatic cfg_t clamp_expected(cfg_t raw);
    cfg_t c;
    c = raw;
    if (raw.nprb_div4 == 0 || raw.nprb_div4 >= 67) c.nprb_div4 = 66;
    if (raw.l1_sel >= 5) c.l1_sel = 4;
    if (raw.win_post == 0) c.win_post = 1;
    if (raw.win_post >= 65) c.win_post = 64;
    if (raw.win_pre >= 65) c.win_pre = 64;
    return c;
  endfunction

  // Transfer decode of the interface document
  function automatic bit transfer_error(logic [11:0] addr, logic [2:0] size);
    if (addr >= 12'h024) return 1'b1;
    if (size > 3'd2) return 1'b1;
    if (size == 3'd1 && addr[0]) return 1'b1;
    if (size == 3'd2 && addr[1:0] != 2'd0) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] lane_mask(logic [11:0] addr, logic [2:0] size);
    case (size)
      3'd0: return 32'hFF << (8 * addr[1:0]);
      3'd1: return 32'hFFFF << (16 * addr[1]);
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  // Fabric model
  logic [31:0] model_words [9];
  logic        model_done;
  logic        model_err;
  logic [1:0]  model_class0;
  logic [1:0]  model_class1;
  logic [7:0]  model_count;
  logic [1:0]  hrst_history = 2'b00;
  logic [1:0]  rst_history_fabric = 2'b00;
  longint      hclk_edge = 0;
  bit          fabric_model_valid = 0;

  function automatic void fabric_model_reset();
    for (int i = 0; i < 9; i++) begin
      model_words[i] = reset_value(i);
    end
    model_done = 1'b0;
    model_err = 1'b0;
    model_class0 = 2'd2;
    model_class1 = 2'd2;
    model_count = 8'd0;
  endfunction

  function automatic logic [31:0] model_status();
    return {core_reset_seen, 7'd0, model_count, 8'd0, model_class1, model_class0, 2'd0, model_err, model_done};
  endfunction

  // Bus functional master
  typedef struct {
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [11:0] addr;
    logic [31:0] wdata;
    int          id;
  } bus_op_t;

  bus_op_t     op_queue [$];
  int          next_id = 0;
  bit          address_active = 0;
  bus_op_t     address_op;
  bit          data_active = 0;
  bus_op_t     data_op;
  bit          data_taken;
  longint      data_address_edge;
  int          data_waits;
  logic        previous_ready = 1'b1;
  logic        previous_resp = 1'b0;

  // Results by id, kept for the tests that wait on them
  bit          result_done [int];
  logic [31:0] result_rdata [int];
  logic        result_resp [int];
  longint      result_edge [int];
  int          result_waits [int];
  bit          result_taken [int];

  // Traffic that the checker must not judge while a reset pulse is shaping it
  bit          reset_window = 0;

  function automatic int push_op(logic sel, logic [1:0] trans, logic write, logic [2:0] size, logic [11:0] addr, logic [31:0] wdata);
    bus_op_t op;
    op.sel = sel;
    op.trans = trans;
    op.write = write;
    op.size = size;
    op.addr = addr;
    op.wdata = wdata;
    op.id = next_id;
    next_id++;
    result_done[op.id] = 0;
    op_queue.push_back(op);
    return op.id;
  endfunction

  function automatic void apply_write(bus_op_t op);
    int index;
    logic [31:0] mask;
    index = op.addr[5:2];
    mask = lane_mask(op.addr, op.size);
    if (index == 3) begin
      if (mask[0] && op.wdata[0]) model_done = 1'b0;
      if (mask[0] && op.wdata[1]) model_err = 1'b0;
    end else if (index != 0 && index != 2) begin
      model_words[index] = ((model_words[index] & ~mask) | (op.wdata & mask)) & field_mask(index);
    end
  endfunction

  // Completion of a data phase against the model, before this edge's updates
  function automatic void complete(bus_op_t op, bit taken, logic resp, logic [31:0] rdata, int waits, bit fabric_reset, bit pin_low, bit resp_first_ok);
    int  index;
    bit  error;
    logic [31:0] expect_read;

    result_done[op.id] = 1;
    result_rdata[op.id] = rdata;
    result_resp[op.id] = resp;
    result_edge[op.id] = hclk_edge;
    result_waits[op.id] = waits;
    result_taken[op.id] = taken;

    if (!fabric_model_valid) begin
      return;
    end

    // A data phase cut short by the pin is not judged, but a write in it still lands.
    if (pin_low) begin
      if (taken && op.write && !fabric_reset && !transfer_error(op.addr, op.size)) begin
        apply_write(op);
      end
      return;
    end

    if (!taken) begin
      check(resp == 1'b0 && waits == 0, $sformatf("op %0d: a transfer that was not taken must get a zero-wait OKAY (resp %b, waits %0d)", op.id, resp, waits));
      return;
    end

    error = transfer_error(op.addr, op.size);
    check(resp == error, $sformatf("op %0d addr %h size %0d: response %b, expected %b", op.id, op.addr, op.size, resp, error));
    if (error) begin
      check(resp_first_ok, $sformatf("op %0d: ERROR must take two cycles", op.id));
    end
    if (!reset_window) begin
      check(waits == (error ? 1 : 0), $sformatf("op %0d: %0d wait states", op.id, waits));
    end
    if (error || fabric_reset) begin
      return;
    end

    index = op.addr[5:2];
    if (!op.write) begin
      case (index)
        2: expect_read = {31'd0, u_ahb.commit_pending | commit_busy};
        3: expect_read = model_status();
        default: expect_read = model_words[index];
      endcase
      check(rdata === expect_read, $sformatf("op %0d read %h: %h, expected %h", op.id, op.addr, rdata, expect_read));
      return;
    end

    apply_write(op);
  endfunction

  // Commits leaving the fabric, checked against the registers at that edge
  cfg_t   commit_started [$];
  int     commit_starts_dead = 0;
  int     commit_matched = -1;
  longint last_take_edge = -1;
  longint pin_rise_edge = -1;

  // Fabric clock step: bus, model and reset checks
  int status_starts_dead = 0;
  int status_matched = -1;
  logic [13:0] status_started [$];
  logic fabric_clear_before = 1'b0;

  always @(posedge hclk) begin
    bit fabric_reset;
    bit core_seen;
    bit pin_low;
    bit ready;
    bit resp;
    logic [31:0] rdata;
    bit matched;

    hclk_edge++;
    fabric_reset = !hrst_history[1];
    core_seen = !rst_history_fabric[1];
    pin_low = !hrst_n;
    ready = ahb_hready;
    resp = ahb_hresp;
    rdata = ahb_hrdata;

    // Synchronized resets: asserted from E+1, registers reset from E+2
    if (hclk_edge > 2) begin
      check(fabric_rst == fabric_reset, $sformatf("hclk edge %0d: fabric reset %b, expected %b", hclk_edge, fabric_rst, fabric_reset));
      check(core_reset_seen == core_seen, $sformatf("hclk edge %0d: core reset seen %b, expected %b", hclk_edge, core_reset_seen, core_seen));
    end

    if (commit_start && fabric_model_valid) begin
      check(cfg_of(model_words) == commit_cfg, "commit snapshot differs from the registers");
      commit_started.push_back(clamp_expected(commit_cfg));
    end
    if (status_take) begin
      last_take_edge = hclk_edge;
    end
    if (hrst_n && !hrst_history[0]) begin
      pin_rise_edge = hclk_edge;
    end

    // While the pin is low the slave must be ready.
    if (pin_low) begin
      check(ahb_hreadyout == 1'b1, "ahb_hreadyout low while hrst_n is low");
    end

    // Interrupt from the flags
    if (fabric_model_valid && !fabric_reset) begin
      check(ahb_irq == (model_done & model_words[1][1]), $sformatf("hclk edge %0d: ahb_irq %b, expected %b", hclk_edge, ahb_irq, model_done & model_words[1][1]));
    end

    // Bus master
    if (ready) begin
      if (data_active) begin
        complete(data_op, data_taken, resp, rdata, data_waits, fabric_reset, pin_low, previous_resp && !previous_ready);
      end
      data_active = address_active;
      data_op = address_op;
      data_taken = address_active && address_op.sel && address_op.trans[1] && !pin_low;
      data_address_edge = hclk_edge;
      data_waits = 0;
      if (address_active) begin
        ahb_hwdata <= address_op.wdata;
      end
      if (op_queue.size() > 0) begin
        address_op = op_queue.pop_front();
        address_active = 1;
        ahb_hsel <= address_op.sel;
        ahb_htrans <= address_op.trans;
        ahb_hwrite <= address_op.write;
        ahb_hsize <= address_op.size;
        ahb_haddr <= address_op.addr;
      end else begin
        address_active = 0;
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'd0;
      end
    end else if (data_active) begin
      data_waits++;
    end
    previous_ready = ready;
    previous_resp = resp;

    // Status arriving from the core must be one that the core started and that no reset dropped.
    if (status_take && fabric_model_valid) begin
      matched = 0;
      for (int i = status_matched + 1; i < status_started.size(); i++) begin
        if (!matched && i >= status_starts_dead && status_started[i] == {status_done, status_err, status_cls0, status_cls1, status_count}) begin
          matched = 1;
          status_matched = i;
        end
      end
      check(matched, $sformatf("hclk edge %0d: status take %h matches no live transfer", hclk_edge, {status_done, status_err, status_cls0, status_cls1, status_count}));
      check(!fabric_reset && !core_seen, "status taken while the fabric end is held clear");
    end
    if (u_cdc.fabric_clear && !fabric_clear_before) begin
      status_starts_dead = status_started.size();
    end
    fabric_clear_before = u_cdc.fabric_clear;

    // Model updates
    // The model starts at the first edge at which the synchronized reset surely acts.
    if (fabric_reset && hclk_edge >= 3) begin
      fabric_model_reset();
      fabric_model_valid = 1;
    end else if (fabric_model_valid) begin
      if (status_take) begin
        model_done = model_done | status_done;
        model_err = model_err | status_err;
        model_class0 = status_cls0;
        model_class1 = status_cls1;
        model_count = status_count;
      end
      if (core_seen) begin
        model_class0 = 2'd2;
        model_class1 = 2'd2;
        model_count = 8'd0;
      end
    end

    hrst_history = {hrst_history[0], hrst_n};
    rst_history_fabric = {rst_history_fabric[0], rst_n};
  end

  // Status leaving the core
  bit   done_since_start = 0;
  bit   err_since_start = 0;
  logic [7:0] count_model = 8'd0;

  // Core clock step
  logic [1:0] rst_history_core = 2'b00;
  logic [1:0] hrst_history_core = 2'b00;
  longint     clk_edge = 0;
  cfg_t       next_model;
  cfg_t       pending_model;
  cfg_t       force_model;
  bit         core_model_valid = 0;
  logic       core_clear_before = 1'b0;
  int         commit_takes = 0;
  int         status_starts = 0;

  always @(posedge clk) begin
    bit core_reset;
    bit fabric_seen;
    bit matched;

    clk_edge++;
    core_reset = !rst_history_core[1];
    fabric_seen = !hrst_history_core[1];

    if (clk_edge > 2) begin
      check(rst == core_reset, $sformatf("clk edge %0d: core reset %b, expected %b", clk_edge, rst, core_reset));
      check(u_cdc.fabric_rst_core == fabric_seen, $sformatf("clk edge %0d: fabric reset seen %b, expected %b", clk_edge, u_cdc.fabric_rst_core, fabric_seen));
    end

    // A commit landing at this edge brings its ENABLE to the edge's decisions
    if (core_model_valid && !core_reset) begin
      pending_model = next_model;
      if (u_cdc.commit_take) begin
        pending_model.enable = u_cdc.commit_data.enable;
      end
      check(cfg_pending == pending_model, $sformatf("clk edge %0d: cfg_pending differs from the next copy", clk_edge));
      check(cfg == force_model, $sformatf("clk edge %0d: cfg differs from the copy in force", clk_edge));
    end

    // A commit taken by the core must be one that the fabric started and no reset dropped.
    if (u_cdc.commit_take && core_model_valid) begin
      commit_takes++;
      matched = 0;
      for (int i = commit_matched + 1; i < commit_started.size(); i++) begin
        if (!matched && i >= commit_starts_dead && commit_started[i] == u_cdc.commit_data) begin
          matched = 1;
          commit_matched = i;
        end
      end
      check(matched, $sformatf("clk edge %0d: commit take matches no live transfer", clk_edge));
      check(!core_reset && !fabric_seen, "commit taken while the core end is held clear");
    end
    if (u_cdc.core_clear && !core_clear_before) begin
      commit_starts_dead = commit_started.size();
    end
    core_clear_before = u_cdc.core_clear;

    // Status snapshot at its start
    if (u_cdc.status_start && core_model_valid) begin
      status_starts++;
      check(u_cdc.u_status_send.load == {done_since_start, err_since_start, cls0, cls1, count_model}, $sformatf("clk edge %0d: status start %h, expected %h", clk_edge, u_cdc.u_status_send.load, {done_since_start, err_since_start, cls0, cls1, count_model}));
      status_started.push_back(u_cdc.u_status_send.load);
    end

    // Model updates
    if (core_reset && clk_edge >= 3) begin
      next_model = cfg_reset();
      force_model = cfg_reset();
      count_model = 8'd0;
      done_since_start = 0;
      err_since_start = 0;
      core_model_valid = 1;
    end else begin
      if (slot_start) begin
        force_model = next_model;
      end
      if (u_cdc.commit_take) begin
        next_model = u_cdc.commit_data;
      end
      if (u_cdc.core_clear) begin
        done_since_start = 0;
        err_since_start = 0;
      end else begin
        if (u_cdc.status_start) begin
          done_since_start = 0;
          err_since_start = 0;
        end
        if (slot_done) done_since_start = 1;
        if (last_err) err_since_start = 1;
      end
      if (slot_done) begin
        count_model = count_model + 8'd1;
      end
    end

    rst_history_core = {rst_history_core[0], rst_n};
    hrst_history_core = {hrst_history_core[0], hrst_n};
  end

  // Bus helpers
  task automatic wait_op(int id);
    while (!result_done[id]) begin
      @(posedge hclk);
      #0.05;
    end
  endtask

  task automatic drain();
    while (op_queue.size() > 0 || address_active || data_active) begin
      @(posedge hclk);
      #0.05;
    end
  endtask

  task automatic bus_write(logic [11:0] addr, logic [2:0] size, logic [31:0] data);
    int id;
    id = push_op(1'b1, 2'd2, 1'b1, size, addr, data);
    wait_op(id);
  endtask

  task automatic bus_read(logic [11:0] addr, output logic [31:0] data);
    int id;
    id = push_op(1'b1, 2'd2, 1'b0, 3'd2, addr, 32'h0);
    wait_op(id);
    data = result_rdata[id];
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge hclk);
    #0.05;
  endtask

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
    #0.02;
  endtask

  // Inputs change only between edges, so that no simulator meets a race at an edge.
  task automatic pulse_slot_done();
    @(posedge clk);
    #0.01;
    slot_done = 1'b1;
    @(posedge clk);
    #0.01;
    slot_done = 1'b0;
  endtask

  task automatic pulse_slot_start();
    @(posedge clk);
    #0.01;
    slot_start = 1'b1;
    @(posedge clk);
    #0.01;
    slot_start = 1'b0;
  endtask

  task automatic pulse_last_err();
    @(posedge clk);
    #0.01;
    last_err = 1'b1;
    @(posedge clk);
    #0.01;
    last_err = 1'b0;
  endtask

  // Both clocks quiet on the crossings: nothing pending, in flight or held clear
  task automatic settle();
    int guard;
    guard = 0;
    drain();
    while ((u_ahb.commit_pending || commit_busy || u_cdc.status_busy || u_cdc.done_pending || u_cdc.err_pending || commit_hold || u_cdc.core_clear) && guard < 2000) begin
      @(posedge hclk);
      #0.05;
      guard++;
    end
    check(guard < 2000, "crossings did not settle");
    hclk_cycles(4);
  endtask

  // Resets at the minimum length, starting between edges
  task automatic reset_pulse(bit fabric, bit core);
    #(real'(random_below(hclk_ps)) / 1000.0 + 0.0005);
    if (fabric) hrst_n = 1'b0;
    if (core) rst_n = 1'b0;
    #(real'(reset_ps) / 1000.0);
    if (fabric) hrst_n = 1'b1;
    if (core) rst_n = 1'b1;
  endtask

  // Configuration words for a commit
  function automatic void random_config(output logic [31:0] words [9]);
    for (int i = 0; i < 9; i++) begin
      words[i] = random_word() & field_mask(i);
    end
    words[1][0] = 1'b1;
  endfunction

  task automatic write_config(logic [31:0] words [9]);
    int id;
    for (int i = 4; i < 9; i++) begin
      id = push_op(1'b1, 2'd2, 1'b1, 3'd2, 12'(4 * i), words[i]);
    end
    id = push_op(1'b1, 2'd2, 1'b1, 3'd2, 12'h004, words[1]);
    wait_op(id);
  endtask

  task automatic commit_and_check(string label);
    logic [31:0] words [9];
    logic [31:0] data;
    int guard;
    random_config(words);
    write_config(words);
    bus_write(12'h008, 3'd2, 32'h1);
    bus_read(12'h008, data);
    check(data == 32'h1, $sformatf("%s: COMMIT.GO reads %h right after the write", label, data));
    guard = 0;
    while ((u_ahb.commit_pending || commit_busy) && guard < 500) begin
      @(posedge hclk);
      #0.05;
      guard++;
    end
    hclk_cycles(2);
    check(cfg_pending == clamp_expected(cfg_of(words)), $sformatf("%s: next copy differs from the committed registers", label));
    bus_read(12'h008, data);
    check(data == 32'h0, $sformatf("%s: COMMIT.GO reads %h after the acknowledge", label, data));
  endtask

  task automatic status_and_check(string label);
    logic [31:0] data;
    int guard;
    cls0 = 2'(random_below(3));
    cls1 = 2'(random_below(3));
    bus_write(12'h00C, 3'd2, 32'h3);
    pulse_slot_done();
    guard = 0;
    while ((u_cdc.done_pending || u_cdc.status_busy) && guard < 500) begin
      @(posedge hclk);
      #0.05;
      guard++;
    end
    hclk_cycles(3);
    bus_read(12'h00C, data);
    check(data[0] == 1'b1 && data[23:16] == count_model && data[5:4] == cls0 && data[7:6] == cls1,
          $sformatf("%s: STATUS %h after a slot done, count %0d classes %0d %0d expected", label, data, count_model, cls0, cls1));
  endtask

  // Reset values
  task automatic test_reset_values();
    logic [31:0] data;
    for (int i = 0; i < 9; i++) begin
      bus_read(12'(4 * i), data);
      check(data == reset_value(i), $sformatf("register %0d resets to %h, expected %h", i, data, reset_value(i)));
    end
    check(cfg == cfg_reset() && cfg_pending == cfg_reset(), "core copies do not reset to the register defaults");
    check(ahb_irq == 1'b0, "ahb_irq after reset");
  endtask

  // Every register, every size and byte offset, then unmapped addresses
  task automatic test_registers();
    int id;
    for (int index = 0; index < 9; index++) begin
      for (int size = 0; size < 4; size++) begin
        for (int offset = 0; offset < 4; offset++) begin
          if (index == 2) continue;
          id = push_op(1'b1, 2'd2, 1'b1, 3'(size), 12'(4 * index + offset), random_word() | 32'h0101_0101);
          id = push_op(1'b1, 2'd2, 1'b0, 3'(size), 12'(4 * index + offset), 32'h0);
        end
      end
    end
    for (int i = 0; i < 64; i++) begin
      id = push_op(1'b1, 2'd2, random_below(2) == 1, 3'(random_below(3)), 12'h024 + 12'(random_below(12'hFDC)), random_word());
    end
    drain();
  endtask

  // Random traffic: every kind of transfer, back to back
  task automatic random_traffic(int count, bit with_commit);
    int id;
    logic [11:0] addr;
    logic [1:0] trans;
    logic [2:0] size;
    for (int i = 0; i < count; i++) begin
      addr = random_below(4) == 0 ? 12'(random_word()) : 12'(random_below(40));
      if (!with_commit && addr[11:2] == 10'd2) addr = 12'h010;
      trans = 2'(random_below(4));
      size = random_below(8) == 0 ? 3'(random_below(8)) : 3'(random_below(3));
      id = push_op(random_below(8) != 0, trans, random_below(2) == 1, size, addr, random_word());
    end
  endtask

  // Commit semantics
  task automatic test_commit();
    logic [31:0] words [9];
    logic [31:0] data;
    int id;

    commit_and_check("commit");

    // The copy in force follows the next copy only at a slot start.
    check(cfg != cfg_pending, "commit: the new copy is already in force before a slot start");
    pulse_slot_start();
    clk_cycles(2);
    check(cfg == cfg_pending, "commit: slot start did not put the next copy in force");

    // A register write whose data phase ends at the snapshot edge is not in the snapshot.
    random_config(words);
    write_config(words);
    id = push_op(1'b1, 2'd2, 1'b1, 3'd2, 12'h008, 32'h1);
    id = push_op(1'b1, 2'd2, 1'b1, 3'd2, 12'h010, 32'h0000_0013);
    wait_op(id);
    settle();
    check(cfg_pending == clamp_expected(cfg_of(words)), "commit: a write at the snapshot edge reached the snapshot");

    // A second GO while the first is in flight follows it with the registers as they are then.
    random_config(words);
    write_config(words);
    words[4] = 32'h0000_0008;
    id = push_op(1'b1, 2'd2, 1'b1, 3'd2, 12'h008, 32'h1);
    id = push_op(1'b1, 2'd2, 1'b1, 3'd2, 12'h010, words[4]);
    id = push_op(1'b1, 2'd2, 1'b1, 3'd2, 12'h008, 32'h1);
    wait_op(id);
    check(u_ahb.commit_pending && commit_busy, "commit: second GO not pending behind the first");
    bus_read(12'h008, data);
    check(data == 32'h1, "commit: GO does not read 1 while pending");
    settle();
    check(cfg_pending == clamp_expected(cfg_of(words)), "commit: second commit did not replace the first");

    // Byte and halfword writes of GO, and a write of 0
    random_config(words);
    write_config(words);
    bus_write(12'h008, 3'd2, 32'h0);
    hclk_cycles(2);
    check(!u_ahb.commit_pending && !commit_busy, "commit: writing 0 started a commit");
    bus_write(12'h009, 3'd0, 32'h0000_0100);
    hclk_cycles(2);
    check(!u_ahb.commit_pending && !commit_busy, "commit: GO set through byte lane 1");
    bus_write(12'h008, 3'd0, 32'h0000_0001);
    settle();
    check(cfg_pending == clamp_expected(cfg_of(words)), "commit: byte write of GO");

    // Clamping of every limited field
    words[4] = 32'h0000_0000;
    words[6] = 32'h0000_0700;
    words[7] = 32'h0000_7F00;
    write_config(words);
    bus_write(12'h008, 3'd1, 32'h0000_0001);
    settle();
    check(cfg_pending.nprb_div4 == 66 && cfg_pending.l1_sel == 4 && cfg_pending.win_post == 1 && cfg_pending.win_pre == 64, "commit: clamp of the low limits");
    words[4] = 32'h0000_0043;
    words[7] = 32'h0000_4141;
    write_config(words);
    bus_write(12'h008, 3'd2, 32'h1);
    settle();
    check(cfg_pending.nprb_div4 == 66 && cfg_pending.win_post == 64 && cfg_pending.win_pre == 64, "commit: clamp of the high limits");
  endtask

  // Status, W1C and the interrupt
  task automatic test_status();
    logic [31:0] data;
    int  id;
    int  coincidences;

    bus_write(12'h004, 3'd2, 32'h3);
    status_and_check("status");
    check(ahb_irq == 1'b1, "status: ahb_irq not raised with IRQ_EN");
    bus_write(12'h004, 3'd0, 32'h1);
    hclk_cycles(1);
    check(ahb_irq == 1'b0, "status: ahb_irq stays with IRQ_EN clear");
    bus_write(12'h004, 3'd0, 32'h3);
    hclk_cycles(1);
    check(ahb_irq == 1'b1, "status: ahb_irq does not return with IRQ_EN");
    bus_write(12'h00C, 3'd0, 32'h1);
    hclk_cycles(1);
    check(ahb_irq == 1'b0, "status: ahb_irq stays after W1C");

    pulse_last_err();
    settle();
    bus_read(12'h00C, data);
    check(data[1] == 1'b1 && data[0] == 1'b0, $sformatf("status: LAST_ERR alone gives %h", data));
    bus_write(12'h00C, 3'd0, 32'h2);
    bus_read(12'h00C, data);
    check(data[1:0] == 2'b00, "status: LAST_ERR not cleared by W1C");

    // W1C and a new slot done at one edge: the flag is set.
    coincidences = 0;
    for (int delay = 0; delay < 40 && coincidences < 3; delay++) begin
      fork
        pulse_slot_done();
        begin
          hclk_cycles(delay / 4);
          #(real'((delay % 4) * clk_ps) / 1000.0);
          id = push_op(1'b1, 2'd2, 1'b1, 3'd2, 12'h00C, 32'h1);
        end
      join
      wait_op(id);
      settle();
      if (result_edge[id] == last_take_edge) begin
        coincidences++;
        bus_read(12'h00C, data);
        check(data[0] == 1'b1, "status: W1C won over a new slot done");
      end
      bus_write(12'h00C, 3'd2, 32'h3);
    end
    check(coincidences > 0, "status: no W1C met a status take at one edge");

    // Core-side events while a transfer is in flight are kept.
    pulse_slot_done();
    pulse_last_err();
    pulse_slot_done();
    settle();
    bus_read(12'h00C, data);
    check(data[1:0] == 2'b11 && data[23:16] == count_model, $sformatf("status: events behind a transfer give %h", data));
    bus_write(12'h00C, 3'd2, 32'h3);
  endtask

  // Stale address phase: the valid flop holds 1 at power-up while another slave holds HREADY low.
  task automatic test_stale_address();
    logic [31:0] data;
    settle();
    reset_window = 1;
    #(real'(random_below(hclk_ps)) / 1000.0 + 0.0005);
    hrst_n = 1'b0;
    hclk_cycles(2);
    other_stall = 1'b1;
    ahb_hwdata = 32'h0000_0011;
    force u_ahb.data_valid = 1'b1;
    force u_ahb.data_write = 1'b1;
    force u_ahb.data_error = 1'b0;
    force u_ahb.data_index = 4'd4;
    force u_ahb.data_lanes = 4'hF;
    #0.01;
    release u_ahb.data_valid;
    release u_ahb.data_write;
    release u_ahb.data_error;
    release u_ahb.data_index;
    release u_ahb.data_lanes;
    #(real'(reset_ps) / 1000.0 - 2.0 * real'(hclk_ps) / 1000.0);
    hrst_n = 1'b1;
    hclk_cycles(6);
    other_stall = 1'b0;
    hclk_cycles(2);
    reset_window = 0;
    bus_read(12'h010, data);
    check(data == 32'h0000_0042, $sformatf("stale address: BAND is %h after reset, a stray write happened", data));
    settle();
  endtask

  // A commit written while the core reset is still seen on hclk must stay pending.
  task automatic test_commit_after_core_reset();
    logic [31:0] words [9];
    logic [31:0] data;
    int id;
    for (int delay = 0; delay < 8; delay++) begin
      random_config(words);
      write_config(words);
      fork
        reset_pulse(0, 1);
        begin
          wait (!rst_n);
          hclk_cycles(delay);
          id = push_op(1'b1, 2'd2, 1'b1, 3'd2, 12'h008, 32'h1);
        end
      join
      wait_op(id);
      check(result_resp[id] == 1'b0, "commit after core reset: GO write not OKAY");
      settle();
      check(cfg_pending == clamp_expected(cfg_of(words)), $sformatf("commit after core reset, GO %0d cycles after the pin fell: commit lost", delay));
      bus_read(12'h008, data);
      check(data == 32'h0, "commit after core reset: GO still reads 1");
    end
  endtask

  // After one commit and one status transfer all toggles are 1; a lone reset must not make a transfer.
  task automatic test_toggle_reset();
    cfg_t kept;
    int takes;
    logic [31:0] data;
    reset_pulse(1, 1);
    settle();
    for (int kind = 0; kind < 2; kind++) begin
      commit_and_check("toggles");
      status_and_check("toggles");
      check(u_cdc.commit_req && u_cdc.commit_ack && u_cdc.status_req && u_cdc.status_ack, "toggles: not all 1 after one transfer each way");
      kept = cfg_pending;
      takes = commit_takes;
      reset_pulse(kind == 0, kind == 1);
      settle();
      hclk_cycles(20);
      check(commit_takes == takes, "toggles: a lone reset made the core take a commit");
      if (kind == 0) begin
        check(cfg_pending == kept, "toggles: the fabric reset changed the core's next copy");
      end else begin
        check(cfg_pending == cfg_reset(), "toggles: the core reset did not clear the next copy");
      end
      bus_read(12'h00C, data);
      check(data[23:0] == 24'h0000A0 || (kind == 1 && data[23:2] == 22'h28), $sformatf("toggles: STATUS %h after the reset", data));
      bus_write(12'h00C, 3'd2, 32'h3);
    end
  endtask

  // Each reset alone and both together in each cycle of a commit and of a status
  // transfer, in both directions of the toggles. The pin falls 0 to 12 ns after the
  // transfer starts, in steps of 0.2 ns, with bus traffic running.
  task automatic test_reset_sweep();
    logic [31:0] words [9];
    int id;
    for (int kind = 0; kind < 3; kind++) begin
      for (int transfer = 0; transfer < 2; transfer++) begin
        for (int step = 0; step < 120; step++) begin
          if (step % 2 == 1) begin
            if (transfer == 0) begin
              commit_and_check("sweep direction");
            end else begin
              status_and_check("sweep direction");
            end
          end
          if (transfer == 0) begin
            random_config(words);
            write_config(words);
            id = push_op(1'b1, 2'd2, 1'b1, 3'd2, 12'h008, 32'h1);
            @(posedge hclk iff commit_start);
          end else begin
            cls0 = 2'(random_below(3));
            cls1 = 2'(random_below(3));
            if (random_below(2) == 0) begin
              fork
                pulse_slot_done();
                pulse_last_err();
              join
            end else begin
              pulse_slot_done();
            end
            @(posedge clk iff u_cdc.status_start);
          end
          reset_window = 1;
          random_traffic(12, 1);
          #(0.2 * real'(step / 2) + 0.0005);
          if (kind != 1) hrst_n = 1'b0;
          if (kind != 0) rst_n = 1'b0;
          #(real'(reset_ps) / 1000.0);
          hrst_n = 1'b1;
          rst_n = 1'b1;
          drain();
          reset_window = 0;
          settle();
          commit_and_check($sformatf("sweep %0d %0d %0d", kind, transfer, step));
          status_and_check($sformatf("sweep %0d %0d %0d", kind, transfer, step));
          bus_write(12'h00C, 3'd2, 32'h3);
        end
      end
    end
  endtask

  // An access in the first cycle after each reset ends
  task automatic test_first_access();
    logic [31:0] value;
    logic [31:0] data;
    real rise;
    int id;
    for (int kind = 0; kind < 3; kind++) begin
      for (int late = 0; late < 3; late++) begin
        settle();
        value = random_word() & field_mask(7);
        reset_window = 1;
        fork
          reset_pulse(kind != 1, kind != 0);
          begin
            // The address phase lands on edge X + late, X being the first edge that sees the pin high.
            wait (!hrst_n || !rst_n);
            rise = $realtime + real'(reset_ps) / 1000.0;
            forever begin
              @(posedge hclk);
              if ($realtime + real'((2 - late) * hclk_ps) / 1000.0 > rise) break;
            end
            #0.05;
            id = push_op(1'b1, 2'd2, 1'b1, 3'd2, 12'h01C, value);
          end
          begin
            // Core side: a slot start and a slot done in the first cycle out of reset
            if (kind != 0) begin
              wait (!rst_n);
              wait (rst_n);
              forever begin
                @(posedge clk);
                #0.01;
                if (!rst) break;
              end
              slot_start = 1'b1;
              slot_done = 1'b1;
              @(posedge clk);
              #0.01;
              slot_start = 1'b0;
              slot_done = 1'b0;
            end
          end
        join
        wait_op(id);
        drain();
        reset_window = 0;
        check(result_resp[id] == 1'b0 && result_taken[id], "first access: write not taken OKAY");
        if (kind != 1) begin
          check(result_edge[id] == pin_rise_edge + 2 + (late == 2), $sformatf("first access at X+%0d: completed at X+%0d, expected X+%0d", late, result_edge[id] - pin_rise_edge, 2 + (late == 2)));
        end
        bus_read(12'h01C, data);
        check(data == value, $sformatf("first access at X+%0d: PDP reads %h, expected %h", late, data, value));
        if (kind != 0) begin
          settle();
          check(cfg == cfg_pending, "first access: slot start in the first core cycle");
          bus_read(12'h00C, data);
          check(data[0] == 1'b1 && data[23:16] == 8'd1, $sformatf("first access: STATUS %h after a slot done in the first core cycle", data));
          bus_write(12'h00C, 3'd2, 32'h3);
        end
      end
    end
  endtask

  // Watchdog
  initial begin
    #2000000;
    $error("watchdog: the test did not finish");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  initial begin
    void'($value$plusargs("clk_ps=%d", clk_ps));
    void'($value$plusargs("hclk_ps=%d", hclk_ps));
    void'($value$plusargs("seed=%d", seed));
    random_state = seed * 32'h9E37_79B9 + 1;
    reset_ps = (4 * hclk_ps > 12 * clk_ps) ? 4 * hclk_ps : 12 * clk_ps;
    $display("clk %0d ps, hclk %0d ps, reset %0d ps, seed %0d", clk_ps, hclk_ps, reset_ps, seed);

    // Power-up: both resets at their minimum length
    started = 1;
    #(real'(reset_ps) / 1000.0 + 0.5);
    rst_n = 1'b1;
    hrst_n = 1'b1;
    hclk_cycles(4);

    test_reset_values();
    test_registers();
    random_traffic(600, 0);
    drain();
    test_commit();
    test_status();
    test_commit_after_core_reset();
    test_toggle_reset();
    test_first_access();
    test_stale_address();
    test_reset_sweep();
    settle();
    random_traffic(300, 1);
    settle();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
