`timescale 1ns/1ps

// Top-level testbench of CHEST. Each run (+test=NAME) plays the slots of
// tests/cases/NAME.*.hex (another folder with +cases=DIR) through the pilot and
// estimate streams and programs the block over AHB. Every estimate beat is
// checked against the reference model's, and the monitors below hold the ports
// to the interface rules at every edge.
module chest_tb;
  import chest_tb_pkg::*;

  // Clocks
  localparam int HCLK_PS = 2500;
  localparam int HCLK_START_PS = 613;

  real clk_period_ns = 0.889;
  real clk_high_ns;
  real clk_low_ns;
  real clk_rise_ns;
  real hclk_rise_ns;
  real reset_min_ns;
  logic clk;
  logic hclk;
  logic clk_probe;
  logic hclk_probe;
  longint clk_edges = 0;
  longint hclk_edges = 0;

  // Ports
  logic         rst_n;
  logic         hrst_n;
  logic         pil_valid;
  logic         pil_ready;
  logic [63:0]  pil_data;
  logic         pil_last;
  logic         est_valid;
  logic         est_ready;
  logic [127:0] est_data;
  logic         est_last;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  chest dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hrst_n(hrst_n),
    .pil_valid(pil_valid),
    .pil_ready(pil_ready),
    .pil_data(pil_data),
    .pil_last(pil_last),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .est_data(est_data),
    .est_last(est_last),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .ahb_irq(ahb_irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The block is the only slave, so its ready closes the loop
  assign ahb_hready = ahb_hreadyout;

  chest_pil_src src (
    .clk(clk),
    .probe(clk_probe),
    .edges(clk_edges),
    .pil_valid(pil_valid),
    .pil_data(pil_data),
    .pil_last(pil_last),
    .pil_ready(pil_ready)
  );

  chest_est_sink sink (
    .clk(clk),
    .probe(clk_probe),
    .edges(clk_edges),
    .est_valid(est_valid),
    .est_data(est_data),
    .est_last(est_last),
    .est_ready(est_ready)
  );

  chest_ahb_bfm bus (
    .hclk(hclk),
    .probe(hclk_probe),
    .edges(hclk_edges),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp)
  );

  // Run settings
  string test_name = "workload";
  string case_dir = "tests/cases/";
  int seed = 1;
  logic [31:0] flow_state = 32'h1B87_3593;
  real watchdog_ns = 0.0;

  // Case data
  logic [31:0] slots [SLOT_WORDS];
  int record_count = 0;
  int next_record = 0;

  // Expected state of the block
  int cls_state = 'hA;
  int core_count = 0;
  bit slot_done_flag = 0;
  bit last_err_flag = 0;
  logic [31:0] shadow [REG_COUNT];
  int seq_next = 0;
  int seq_record [MAX_SEQ];

  // Checking
  int errors = 0;
  bit monitors_on = 0;
  string xm_name [6] = '{"pil_ready", "est_valid", "est_last", "ahb_hreadyout", "ahb_hresp", "ahb_irq"};
  int xm_unknown [6] = '{0, 0, 0, 0, 0, 0};
  longint xm_samples = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 30) $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
  endfunction

  task automatic finish_run();
    int total;
    total = errors + sink.errors + bus.errors;
    for (int i = 0; i < 6; i++) $display("XMON %s %0d unknown in %0d samples", xm_name[i], xm_unknown[i], xm_samples);
    $display("checked %0d estimate beats, %0d pilot beats, %0d AHB transfers, %0d errors",
             sink.beats_taken, src.beats_taken, bus.transfers, total);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", total);
    $finish;
  endtask

  task automatic stop(input string text);
    fail(text);
    finish_run();
  endtask

  // Clock generators; the probe rises just before each rising edge, where the
  // monitors sample what the edge will see
  initial begin
    clk = 0;
    clk_probe = 0;
    if ($value$plusargs("period_ns=%f", clk_period_ns) == 0) clk_period_ns = 0.889;
    clk_high_ns = $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = $floor(clk_period_ns * 1000.0 + 0.5) / 1000.0 - clk_high_ns;
    clk_rise_ns = clk_low_ns - clk_period_ns;
    #(clk_low_ns - PROBE_LEAD_NS);
    forever begin
      clk_probe = 1;
      #(PROBE_LEAD_NS);
      clk_edges++;
      clk_rise_ns = $realtime;
      clk = 1;
      #(clk_high_ns);
      clk = 0;
      clk_probe = 0;
      #(clk_low_ns - PROBE_LEAD_NS);
    end
  end

  initial begin
    hclk = 0;
    hclk_probe = 0;
    hclk_rise_ns = HCLK_START_PS / 1000.0 - HCLK_PS / 1000.0;
    #(HCLK_START_PS / 1000.0 - PROBE_LEAD_NS);
    forever begin
      hclk_probe = 1;
      #(PROBE_LEAD_NS);
      hclk_edges++;
      hclk_rise_ns = $realtime;
      hclk = 1;
      #(HCLK_PS / 2000.0);
      hclk = 0;
      hclk_probe = 0;
      #(HCLK_PS / 2000.0 - PROBE_LEAD_NS);
    end
  end

  // Wait for clock edges
  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic wait_until_ns(input real time_ns);
    if (time_ns > $realtime) #(time_ns - $realtime);
  endtask

  // Move off every rising edge, so that a reset pin never changes where a flop samples it
  task automatic quiet_point();
    real since_clk;
    real since_hclk;
    forever begin
      since_clk = $realtime - clk_rise_ns;
      since_hclk = $realtime - hclk_rise_ns;
      if (since_clk > 0.06 && clk_period_ns - since_clk > 0.12 && since_hclk > 0.06 && HCLK_PS / 1000.0 - since_hclk > 0.12)
        break;
      #0.03;
    end
  endtask

  // Monitors

  // rst_n as the last two clk edges sampled it
  logic core_pin_1 = 1;
  logic core_pin_2 = 1;

  // Slot as the ports show it
  typedef enum int {IDLE, INGEST, DRAIN} slot_phase_t;
  slot_phase_t phase = IDLE;
  int phase_seq = 0;
  int phase_beats = 0;
  int phase_total = 0;

  always @(posedge clk_probe) begin
    bit pil_take;
    bit est_take;
    int record;
    if (monitors_on) begin
      xm_samples++;
      if ($isunknown(pil_ready)) xm_unknown[0]++;
      if ($isunknown(est_valid)) xm_unknown[1]++;
      if ($isunknown(est_last)) xm_unknown[2]++;
      if ($isunknown({pil_ready, est_valid, est_last}) && xm_samples < 5000)
        fail($sformatf("unknown control output: pil_ready %b est_valid %b est_last %b", pil_ready, est_valid, est_last));

      // The core reset holds both streams from edge E+1
      if (core_pin_2 == 1'b0) begin
        if (pil_ready !== 1'b0) fail("pil_ready not low during the core reset");
        if (est_valid !== 1'b0) fail("est_valid not low during the core reset");
      end

      pil_take = pil_valid && pil_ready === 1'b1;
      est_take = est_valid === 1'b1 && est_ready;
      case (phase)
        IDLE: begin
          if (est_valid === 1'b1) fail("est_valid high with no slot in progress");
          if (pil_take) begin
            phase = INGEST;
            phase_seq = src.seq;
            phase_beats = 0;
            phase_total = src.count;
            record = seq_record[phase_seq % MAX_SEQ];
            if (src.index != 0) fail($sformatf("slot %0d began at pilot beat %0d", phase_seq, src.index));
            if (slots[1 + record * RECORD_WORDS + F_CLASSES_IN] != cls_state)
              fail($sformatf("case data of record %0d expects classes 0x%0h, the bench has 0x%0h",
                             record, slots[1 + record * RECORD_WORDS + F_CLASSES_IN], cls_state));
          end
        end
        DRAIN: begin
          if (pil_ready !== 1'b0) fail($sformatf("pil_ready high before slot %0d's last estimate beat", phase_seq));
        end
        default: ;
      endcase
      if (phase == INGEST && pil_take) begin
        phase_beats++;
        if (phase_beats == phase_total) phase = DRAIN;
      end
      if (est_take && est_last === 1'b1) begin
        if (phase != DRAIN) fail($sformatf("est_last before every pilot of slot %0d was taken", phase_seq));
        record = seq_record[phase_seq % MAX_SEQ];
        cls_state = slots[1 + record * RECORD_WORDS + F_CLASSES_OUT];
        core_count = (core_count + 1) % 256;
        slot_done_flag = 1;
        if (slots[1 + record * RECORD_WORDS + F_LAST_ERR] != 0) last_err_flag = 1;
        phase = IDLE;
      end
    end
    core_pin_2 = core_pin_1;
    core_pin_1 = rst_n;
  end

  // Fabric side
  bit irq_seen = 0;

  always @(posedge hclk_probe) begin
    if (monitors_on) begin
      if ($isunknown(ahb_hreadyout)) xm_unknown[3]++;
      if ($isunknown(ahb_hresp)) xm_unknown[4]++;
      if ($isunknown(ahb_irq)) xm_unknown[5]++;
      if ($isunknown({ahb_hreadyout, ahb_hresp, ahb_irq}) && xm_samples < 5000)
        fail($sformatf("unknown control output: hreadyout %b hresp %b irq %b", ahb_hreadyout, ahb_hresp, ahb_irq));
      if (hrst_n == 1'b0 && ahb_hreadyout !== 1'b1) fail("ahb_hreadyout not high while hrst_n is low");
      if (ahb_irq === 1'b1) irq_seen = 1;
    end
  end

  // Case data

  function automatic int field(input int record, input int index);
    return slots[1 + record * RECORD_WORDS + index];
  endfunction

  function automatic int take_record();
    if (next_record >= record_count) begin
      fail($sformatf("run asks for record %0d of %0d", next_record, record_count));
      return record_count - 1;
    end
    next_record++;
    return next_record - 1;
  endfunction

  function automatic string record_text(input int record);
    return $sformatf("record %0d (%0d pilots, classes in 0x%0h out 0x%0h)", record, field(record, F_PILOTS),
                     field(record, F_CLASSES_IN), field(record, F_CLASSES_OUT));
  endfunction

  // Registers

  function automatic int reg_index(input logic [11:0] addr);
    return int'(addr[11:2]);
  endfunction

  function automatic void shadow_reset();
    for (int i = 0; i < REG_COUNT; i++) shadow[i] = reg_reset(i);
    shadow[2] = 0;
    slot_done_flag = 0;
    last_err_flag = 0;
  endfunction

  // Bytes of a write that size and address select
  function automatic void shadow_write(input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size);
    int index;
    logic [3:0] lanes;
    index = reg_index(addr);
    if (index == 0 || index == 2 || index == 3 || index >= REG_COUNT) return;
    case (size)
      3'd0: lanes = 4'b0001 << addr[1:0];
      3'd1: lanes = 4'b0011 << addr[1:0];
      default: lanes = 4'b1111;
    endcase
    for (int b = 0; b < 4; b++) begin
      if (lanes[b]) begin
        shadow[index][8 * b +: 8] = wdata[8 * b +: 8] & 8'(reg_mask(index) >> (8 * b));
      end
    end
  endfunction

  function automatic logic [31:0] expected_status(input bit core_reset);
    return status_word(core_reset, core_count, cls_state, last_err_flag, slot_done_flag);
  endfunction

  task automatic check_registers(input string where);
    for (int i = 0; i < REG_COUNT; i++) begin
      if (i == 2 || i == 3) continue;
      bus.check_read(12'(4 * i), shadow[i], where);
    end
  endtask

  task automatic check_transfers(input string where);
    for (int i = 0; i < bus.count; i++) begin
      if (bus.list_trans[i] != 2'b10 || !bus.list_sel[i]) continue;
      if (bus.resp[i] !== 1'b0) fail($sformatf("%s: transfer %0d to 0x%03h answered ERROR", where, i, bus.list_addr[i]));
      else if (bus.waits[i] != 0) fail($sformatf("%s: transfer %0d to 0x%03h took %0d wait states", where, i, bus.list_addr[i], bus.waits[i]));
    end
  endtask

  // Queue the configuration of a record and, if asked, a commit
  function automatic void add_config(input int record, input bit commit);
    bus.add_write(REG_BAND, field(record, F_BAND));
    bus.add_write(REG_SCRAMBLE, field(record, F_SCRAMBLE));
    bus.add_write(REG_DMRS, field(record, F_DMRS));
    bus.add_write(REG_PDP, field(record, F_PDP));
    bus.add_write(REG_DOPPLER, field(record, F_DOPPLER));
    bus.add_write(REG_CTRL, field(record, F_CTRL));
    if (commit) bus.add_write(REG_COMMIT, 32'h1);
  endfunction

  function automatic void shadow_config(input int record);
    shadow_write(REG_BAND, field(record, F_BAND), 3'd2);
    shadow_write(REG_SCRAMBLE, field(record, F_SCRAMBLE), 3'd2);
    shadow_write(REG_DMRS, field(record, F_DMRS), 3'd2);
    shadow_write(REG_PDP, field(record, F_PDP), 3'd2);
    shadow_write(REG_DOPPLER, field(record, F_DOPPLER), 3'd2);
    shadow_write(REG_CTRL, field(record, F_CTRL), 3'd2);
  endfunction

  task automatic configure(input int record, input bit commit = 1);
    bus.clear();
    add_config(record, commit);
    bus.run();
    check_transfers("configuration");
    shadow_config(record);
  endtask

  task automatic commit();
    bus.write(REG_COMMIT, 32'h1);
  endtask

  // COMMIT.GO falls once the core has the snapshot
  task automatic commit_wait(input int limit = 400);
    logic [31:0] word;
    for (int i = 0; i < limit; i++) begin
      bus.read(REG_COMMIT, word);
      if (word[0] === 1'b0) return;
    end
    stop($sformatf("COMMIT.GO still 1 after %0d reads", limit));
  endtask

  task automatic clear_status();
    bus.write(REG_STATUS, 32'h3);
    slot_done_flag = 0;
    last_err_flag = 0;
  endtask

  // STATUS once the slot's report has arrived. The count alone may not move
  // (a core reset restarts it), so SLOT_DONE is awaited too.
  task automatic check_status(input string where);
    logic [31:0] word;
    logic [31:0] want;
    for (int i = 0; i < 200; i++) begin
      bus.read(REG_STATUS, word);
      if (word[23:16] == 8'(core_count) && word[ST_SLOT_DONE] === slot_done_flag) break;
    end
    want = expected_status(0);
    if (word !== want) fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h", where, word, want));
    hclk_cycles(2);
    @(posedge hclk_probe);
    if (ahb_irq !== (slot_done_flag & shadow[1][1]))
      fail($sformatf("%s: ahb_irq %b with SLOT_DONE %b and IRQ_EN %b", where, ahb_irq, slot_done_flag, shadow[1][1]));
  endtask

  task automatic wait_core_reset_clear();
    logic [31:0] word;
    for (int i = 0; i < 100; i++) begin
      bus.read(REG_STATUS, word);
      if (word[ST_CORE_RESET] === 1'b0) return;
    end
    stop("STATUS.CORE_RESET still 1 after the core reset ended");
  endtask

  // Slots

  function automatic int start_slot(input int record);
    int seq;
    seq = seq_next;
    seq_next++;
    seq_record[seq % MAX_SEQ] = record;
    sink.done[seq % MAX_SEQ] = 0;
    src.started[seq % MAX_SEQ] = 0;
    src.send(field(record, F_PIL_FIRST), field(record, F_PIL_COUNT), seq);
    sink.expect_slot(field(record, F_EST_FIRST), field(record, F_EST_COUNT), seq, field(record, F_PILOTS));
    return seq;
  endfunction

  task automatic wait_slot_done(input int seq, input longint limit = 400_000);
    longint start;
    start = clk_edges;
    while (!sink.done[seq % MAX_SEQ]) begin
      @(posedge clk);
      if (clk_edges - start > limit)
        stop($sformatf("slot %0d (%s) not done after %0d cycles: %0d of %0d pilot beats, %0d of %0d estimate beats",
                       seq, record_text(seq_record[seq % MAX_SEQ]), limit, src.index, src.count, sink.index, sink.count));
    end
  endtask

  task automatic wait_slot_started(input int seq, input longint limit = 200_000);
    longint start;
    start = clk_edges;
    while (!src.started[seq % MAX_SEQ]) begin
      @(posedge clk);
      if (clk_edges - start > limit) stop($sformatf("slot %0d did not start within %0d cycles", seq, limit));
    end
  endtask

  task automatic wait_pilots(input int count, input longint limit = 400_000);
    longint start;
    start = clk_edges;
    while (src.index < count || !src.active) begin
      @(posedge clk);
      if (clk_edges - start > limit) stop($sformatf("only %0d pilot beats taken in %0d cycles", src.index, limit));
    end
  endtask

  task automatic wait_estimates(input int count, input longint limit = 400_000);
    longint start;
    start = clk_edges;
    while (sink.index < count || !sink.active) begin
      @(posedge clk);
      if (clk_edges - start > limit) stop($sformatf("only %0d estimate beats taken in %0d cycles", sink.index, limit));
    end
  endtask

  // Slot whose last beat the sink holds back, so that its edge can be chosen
  task automatic wait_last_offered(input int seq, input longint limit = 400_000);
    longint start;
    start = clk_edges;
    forever begin
      @(posedge clk_probe);
      if (sink.active && sink.seq == seq && sink.index == sink.count - 1 && est_valid === 1'b1) break;
      if (clk_edges - start > limit) stop($sformatf("last beat of slot %0d not offered within %0d cycles", seq, limit));
    end
  endtask

  task automatic release_last(input int seq);
    sink.hold_last = 0;
    wait_slot_done(seq, 100);
  endtask

  task automatic play(input int record, input string where, input bit status = 1);
    int seq;
    seq = start_slot(record);
    wait_slot_done(seq);
    if (status) check_status(where);
  endtask

  // No slot may start without a commit: pilots are offered and must wait
  task automatic check_no_start(input int cycles, input string where);
    int taken_before;
    taken_before = src.beats_taken;
    clk_cycles(cycles);
    if (src.beats_taken != taken_before) fail($sformatf("%s: pilots taken with no configuration committed", where));
  endtask

  // Resets

  real fall_ns = 0.0;
  longint fabric_release_edge = 0;

  // Pull pins low away from every edge. After a core reset the block drops its
  // slot at edge E+1, so the streams drop theirs there too.
  task automatic pins_low(input bit core, input bit fabric);
    quiet_point();
    fall_ns = $realtime;
    if (core) rst_n = 0;
    if (fabric) hrst_n = 0;
    if (fabric) shadow_reset();
    if (core) begin
      fork
        begin
          clk_cycles(2);
          src.abort();
          sink.abort();
          phase = IDLE;
          cls_state = 'hA;
          core_count = 0;
        end
      join_none
    end
  endtask

  // Release after the minimum length, just after an hclk edge, so that the next
  // hclk edge is the first to see the pin high (edge X)
  task automatic pins_high(input bit core, input bit fabric, input real low_ns = 0.0);
    real length;
    length = reset_min_ns > low_ns ? reset_min_ns : low_ns;
    wait_until_ns(fall_ns + length);
    @(posedge hclk);
    #0.3;
    quiet_point();
    if (core) rst_n = 1;
    if (fabric) hrst_n = 1;
    fabric_release_edge = hclk_edges + 1;
  endtask

  task automatic reset_pulse(input bit core, input bit fabric, input real low_ns = 0.0);
    pins_low(core, fabric);
    pins_high(core, fabric, low_ns);
  endtask

  task automatic reset_at(input real time_ns, input bit core, input bit fabric);
    if (time_ns < $realtime) fail($sformatf("reset wanted at %0.3f ns, already %0.3f ns", time_ns, $realtime));
    wait_until_ns(time_ns);
    reset_pulse(core, fabric);
  endtask

  // Both domains settled after a release
  task automatic settle();
    clk_cycles(6);
    hclk_cycles(4);
  endtask

  task automatic initial_reset();
    // The design's assertions hold from its reset on, and a random start
    // state breaks them before the synchronized resets have acted.
    $assertoff;
    rst_n = 0;
    hrst_n = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    shadow_reset();
    clk_cycles(6);
    hclk_cycles(6);
    $asserton;
    monitors_on = 1;
    sink.enabled = 1;
    fall_ns = 0.0;
    pins_high(1, 1);
    settle();
    wait_core_reset_clear();
  endtask

  // Tests

  // Sustained full-band slots, each configured while the previous one runs
  task automatic test_workload();
    int record [3];
    int seq [3];
    longint cycles;
    for (int i = 0; i < 3; i++) record[i] = take_record();
    configure(record[0]);
    commit_wait();
    for (int i = 0; i < 3; i++) seq[i] = start_slot(record[i]);
    for (int i = 0; i < 3; i++) begin
      wait_slot_started(seq[i]);
      if (i < 2) begin
        configure(record[i + 1]);
        commit_wait();
      end
      wait_slot_done(seq[i]);
      check_status($sformatf("workload slot %0d", i));
      cycles = sink.end_edge[seq[i]] - src.first_edge[seq[i]];
      $display("slot %0d: first pilot beat at edge %0d, last estimate beat at edge %0d, %0d cycles",
               i, src.first_edge[seq[i]], sink.end_edge[seq[i]], cycles);
      clear_status();
    end
    $display("FIGURE slot_cycles %0d", sink.end_edge[seq[1]] - src.first_edge[seq[1]]);
    $display("FIGURE lanes %0d", chest_pkg::LANES);
  endtask

  // Random valid and ready, then a long stall of the estimates with pilots always valid
  task automatic test_backpressure();
    int record [3];
    int seq [3];
    int held_pilots;
    for (int i = 0; i < 3; i++) record[i] = take_record();
    configure(record[0]);
    commit_wait();

    src.valid_percent = 60;
    sink.ready_percent = 50;
    seq[0] = start_slot(record[0]);
    wait_slot_started(seq[0]);
    configure(record[1]);
    commit_wait();
    wait_slot_done(seq[0]);
    check_status("random valid and ready");

    src.valid_percent = 100;
    sink.ready_percent = 100;
    sink.hold = 1;
    seq[1] = start_slot(record[1]);
    seq[2] = start_slot(record[2]);
    wait_slot_started(seq[1]);
    configure(record[2]);
    commit_wait();
    forever begin
      @(posedge clk_probe);
      if (est_valid === 1'b1) break;
    end
    held_pilots = src.index;
    clk_cycles(30_000);
    $display("stall: slot %0d had %0d of %0d pilot beats taken at its first estimate, %0d after 30,000 cycles of est_ready low",
             seq[1], held_pilots, src.count, src.index);
    sink.hold = 0;
    wait_slot_done(seq[1]);
    check_status("after the stall");

    src.valid_percent = 85;
    sink.ready_percent = 35;
    wait_slot_done(seq[2]);
    check_status("random ready after the stall");
  endtask

  // Full-band slots back to back, with pilot and estimate stalls drawn from the seed
  function automatic int flow_roll(input int range);
    flow_state = xorshift(flow_state);
    return int'(flow_state % 32'(range));
  endfunction

  // Stream counters at the start of a slot
  longint flow_ready_cycles;
  longint flow_idle_cycles;
  longint flow_valid_cycles;
  longint flow_refused_cycles;
  int flow_pilot_stalls;
  int flow_estimate_stalls;

  function automatic void flow_shares(input int valid_low, input int ready_low);
    src.valid_percent = 100 - valid_low;
    sink.ready_percent = 100 - ready_low;
    flow_ready_cycles = src.ready_cycles;
    flow_idle_cycles = src.idle_cycles;
    flow_valid_cycles = sink.valid_cycles;
    flow_refused_cycles = sink.refused_cycles;
    flow_pilot_stalls = src.stalls;
    flow_estimate_stalls = sink.stalls;
  endfunction

  // Shares of the cycles in which the other side was ready
  function automatic string flow_seen();
    longint idle;
    longint refused;
    idle = 100 * (src.idle_cycles - flow_idle_cycles) / (src.ready_cycles - flow_ready_cycles + 1);
    refused = 100 * (sink.refused_cycles - flow_refused_cycles) / (sink.valid_cycles - flow_valid_cycles + 1);
    return $sformatf("seen %0d%% and %0d%%, %0d and %0d long stalls", idle, refused,
                     src.stalls - flow_pilot_stalls, sink.stalls - flow_estimate_stalls);
  endfunction

  task automatic test_random_flow();
    int record [3];
    int seq [3];
    int valid_low [3];
    int ready_low [3];
    int pilot_total;
    int estimate_total;
    int taken_before;

    pilot_total = 0;
    estimate_total = 0;
    for (int i = 0; i < 3; i++) begin
      record[i] = take_record();
      pilot_total += field(record[i], F_PIL_COUNT);
      estimate_total += field(record[i], F_EST_COUNT);
      valid_low[i] = 10 + flow_roll(51);
      ready_low[i] = 10 + flow_roll(51);
    end
    configure(record[0]);
    commit_wait();

    // Long stalls of 200 to 1,000 cycles start at about one cycle in 4,000 on each stream
    src.stall_odds = 4000;
    sink.stall_odds = 4000;
    flow_shares(valid_low[0], ready_low[0]);
    for (int i = 0; i < 3; i++) seq[i] = start_slot(record[i]);

    for (int i = 0; i < 3; i++) begin
      wait_slot_started(seq[i]);
      if (i < 2) begin
        configure(record[i + 1]);
        commit_wait();
      end

      // Hold the first slot's last beat while the next slot's pilots wait
      if (i == 0) begin
        sink.hold_last = 1;
        wait_last_offered(seq[0]);
        clk_cycles(600);
        sink.hold_last = 0;
      end

      // Stop the second slot's pilots once its second DMRS symbol is under way
      if (i == 1) begin
        wait_pilots(field(record[1], F_PILOTS) + 600);
        src.hold = 1;
        clk_cycles(900);
        src.hold = 0;
      end

      wait_slot_done(seq[i]);
      $display("slot %0d: pil_valid low %0d%%, est_ready low %0d%%, %s, %0d cycles", i, valid_low[i], ready_low[i],
               flow_seen(), sink.end_edge[seq[i]] - src.first_edge[seq[i]]);
      if (i < 2) flow_shares(valid_low[i + 1], ready_low[i + 1]);
      check_status($sformatf("random flow slot %0d", i));
      clear_status();
    end

    // Nothing more may come out
    taken_before = sink.beats_taken;
    src.stall_odds = 0;
    sink.stall_odds = 0;
    sink.ready_percent = 100;
    clk_cycles(2000);
    if (sink.beats_taken != taken_before) fail($sformatf("%0d estimate beats after the last slot", sink.beats_taken - taken_before));
    if (src.beats_taken != pilot_total) fail($sformatf("%0d pilot beats taken, %0d sent", src.beats_taken, pilot_total));
    if (sink.beats_taken != estimate_total)
      fail($sformatf("%0d estimate beats taken, %0d expected", sink.beats_taken, estimate_total));
  endtask

  // A new band, DMRS position and scrambling identity committed while a slot runs
  task automatic test_config();
    int record [2];
    int seq [2];
    for (int i = 0; i < 2; i++) record[i] = take_record();
    configure(record[0]);
    commit_wait();
    seq[0] = start_slot(record[0]);
    wait_pilots(field(record[0], F_PIL_COUNT) / 4);
    configure(record[1]);
    commit_wait();
    check_registers("after the second configuration");
    seq[1] = start_slot(record[1]);
    wait_slot_done(seq[0]);
    check_status("slot under the first configuration");
    wait_slot_done(seq[1]);
    check_status("slot under the second configuration");
  endtask

  // Requests that meet: W1C against a new slot-done, and the commit cases
  task automatic test_requests();
    int record;
    int other;
    int seq;
    bit outcome [11];
    bit seen_zero;
    bit seen_one;
    bit order_ok;
    logic [31:0] word;
    longint first_edge;

    record = take_record();
    configure(record);
    commit_wait();

    // Clear SLOT_DONE at the k-th hclk edge after the slot's last beat
    for (int k = 1; k <= 10; k++) begin
      if (k > 1) record = take_record();
      sink.hold_last = 1;
      seq = start_slot(record);
      wait_last_offered(seq);
      irq_seen = 0;
      if (ahb_irq !== 1'b0) fail("ahb_irq high before the slot ended");
      sink.hold_last = 0;
      while (!sink.done[seq % MAX_SEQ]) @(posedge clk);
      first_edge = hclk_edges + 1;
      bus.clear();
      bus.add_write(REG_STATUS, 32'h1);
      bus.run(first_edge + longint'(k) - 1);
      check_transfers("W1C of SLOT_DONE");
      hclk_cycles(16);
      bus.read(REG_STATUS, word);
      outcome[k] = word[ST_SLOT_DONE];
      if (word[ST_SLOT_DONE] !== 1'b1 && !irq_seen)
        fail($sformatf("slot-done lost: SLOT_DONE cleared at hclk edge %0d after the last beat and never seen", k));
      if (word[23:16] != 8'(core_count)) fail($sformatf("SLOT_COUNT %0d, expected %0d", word[23:16], core_count));
      clear_status();
      hclk_cycles(3);
      if (ahb_irq !== 1'b0) fail("ahb_irq still high after SLOT_DONE was cleared");
    end
    seen_zero = 0;
    seen_one = 0;
    order_ok = 1;
    for (int k = 1; k <= 10; k++) begin
      if (outcome[k]) begin
        if (seen_zero) order_ok = 0;
        seen_one = 1;
      end else begin
        seen_zero = 1;
      end
    end
    $write("SLOT_DONE after a clear at edge 1..10:");
    for (int k = 1; k <= 10; k++) $write(" %0d", outcome[k]);
    $display("");
    if (!seen_one || !seen_zero || !order_ok) fail("W1C sweep did not show set-then-cleared in order");

    // Two commits before the slot start: the second replaces the first
    other = take_record();
    record = take_record();
    configure(other);
    commit_wait();
    configure(record);
    commit_wait();
    play(record, "second of two commits");

    // COMMIT.GO written while a commit is in flight
    other = take_record();
    record = take_record();
    configure(other, 0);
    bus.clear();
    bus.add_write(REG_COMMIT, 32'h1);
    bus.add_write(REG_BAND, field(record, F_BAND));
    bus.add_write(REG_COMMIT, 32'h1);
    bus.add_read(REG_COMMIT);
    bus.run();
    check_transfers("commit while in flight");
    shadow_write(REG_BAND, field(record, F_BAND), 3'd2);
    if (bus.rdata[3] !== 32'h1) fail($sformatf("COMMIT reads 0x%08h with a commit in flight", bus.rdata[3]));
    commit_wait();
    play(record, "commit written while one was in flight");

    // Register write whose data phase ends at the snapshot edge
    record = take_record();
    other = take_record();
    configure(record, 0);
    bus.clear();
    bus.add_write(REG_COMMIT, 32'h1);
    bus.add_write(REG_BAND, field(other, F_BAND));
    bus.run();
    check_transfers("write at the snapshot edge");
    shadow_write(REG_BAND, field(other, F_BAND), 3'd2);
    commit_wait();
    play(record, "snapshot without the write at its edge");
    commit();
    commit_wait();
    play(other, "next commit with that write");
  endtask

  // Register access, sizes, lanes, errors, W1C, interrupt and COMMIT busy
  task automatic test_ahb();
    logic [31:0] value;
    logic [11:0] addr;
    int record;
    int rw [6] = '{1, 4, 5, 6, 7, 8};

    // Reset values
    for (int i = 0; i < REG_COUNT; i++) bus.check_read(12'(4 * i), i == 3 ? expected_status(0) : reg_reset(i), "after reset");

    // Word writes
    for (int j = 0; j < 6; j++) begin
      value = bus.noise();
      addr = 12'(4 * rw[j]);
      bus.write(addr, value);
      shadow_write(addr, value, 3'd2);
      bus.check_read(addr, shadow[rw[j]], "after a word write");
    end

    // Byte and halfword writes, read back with every size
    for (int j = 0; j < 6; j++) begin
      addr = 12'(4 * rw[j]);
      for (int b = 0; b < 4; b++) begin
        value = bus.noise();
        bus.write(addr + 12'(b), value, 3'd0);
        shadow_write(addr + 12'(b), value, 3'd0);
        bus.clear();
        bus.add_read(addr, 3'd2);
        bus.add_read(addr, 3'd1);
        bus.add_read(addr + 12'd2, 3'd1);
        for (int c = 0; c < 4; c++) bus.add_read(addr + 12'(c), 3'd0);
        bus.run();
        check_transfers("reads of every size");
        for (int i = 0; i < bus.count; i++) begin
          if (bus.rdata[i] !== shadow[rw[j]])
            fail($sformatf("read %0d of 0x%03h after a byte write to lane %0d: expected 0x%08h, got 0x%08h",
                           i, addr, b, shadow[rw[j]], bus.rdata[i]));
        end
      end
      for (int h = 0; h < 2; h++) begin
        value = bus.noise();
        bus.write(addr + 12'(2 * h), value, 3'd1);
        shadow_write(addr + 12'(2 * h), value, 3'd1);
        bus.check_read(addr, shadow[rw[j]], "after a halfword write");
      end
    end

    // Read-only words ignore writes
    bus.write(REG_ID, 32'hFFFF_FFFF);
    bus.write(REG_ID + 12'd1, 32'h0, 3'd0);
    bus.check_read(REG_ID, ID_VALUE, "after writes to ID");
    bus.write(REG_STATUS, 32'hFFFF_FFFC);
    bus.check_read(REG_STATUS, expected_status(0), "after a write of its read-only fields");

    // Back-to-back: a read right after a write sees it
    bus.clear();
    value = bus.noise();
    bus.add_write(REG_PDP, value);
    bus.add_read(REG_PDP);
    bus.add_write(REG_PDP + 12'd2, ~value, 3'd0);
    bus.add_read(REG_PDP + 12'd3, 3'd0);
    bus.add_write(REG_DOPPLER, value, 3'd2);
    bus.add_read(REG_PDP, 3'd1);
    bus.run();
    check_transfers("back-to-back");
    shadow_write(REG_PDP, value, 3'd2);
    if (bus.rdata[1] !== shadow[7]) fail($sformatf("read after write: 0x%08h, expected 0x%08h", bus.rdata[1], shadow[7]));
    shadow_write(REG_PDP + 12'd2, ~value, 3'd0);
    if (bus.rdata[3] !== shadow[7]) fail($sformatf("read after byte write: 0x%08h, expected 0x%08h", bus.rdata[3], shadow[7]));
    shadow_write(REG_DOPPLER, value, 3'd2);
    if (bus.rdata[5] !== shadow[7]) fail($sformatf("read after other write: 0x%08h, expected 0x%08h", bus.rdata[5], shadow[7]));

    // Unmapped, misaligned and oversized transfers get the two-cycle ERROR
    bus.clear();
    bus.add_write(12'h024, 32'hFFFF_FFFF);
    bus.add_read(12'h028);
    bus.add_write(12'h100, 32'hFFFF_FFFF);
    bus.add_read(12'hFFC);
    bus.add_write(12'h025, 32'hFFFF_FFFF, 3'd0);
    bus.add_read(12'hFFF, 3'd0);
    bus.add_write(REG_CTRL + 12'd1, 32'hFFFF_FFFF, 3'd1);
    bus.add_write(REG_BAND + 12'd3, 32'hFFFF_FFFF, 3'd1);
    bus.add_write(REG_PDP + 12'd2, 32'hFFFF_FFFF, 3'd2);
    bus.add_read(REG_DMRS + 12'd1, 3'd2);
    bus.add_write(REG_SCRAMBLE, 32'hFFFF_FFFF, 3'd3);
    bus.add_write(REG_ID, 32'hFFFF_FFFF, 3'd4);
    bus.add_read(REG_BAND, 3'd7);
    bus.add_write(REG_COMMIT + 12'd2, 32'hFFFF_FFFF, 3'd2);
    bus.add_write(REG_STATUS, 32'hFFFF_FFFF, 3'd5);
    bus.add_read(REG_BAND);
    bus.run();
    for (int i = 0; i < bus.count - 1; i++) begin
      if (bus.resp[i] !== 1'b1) fail($sformatf("transfer %0d to 0x%03h size %0d answered OKAY", i, bus.list_addr[i], bus.list_size[i]));
      if (bus.waits[i] != 1) fail($sformatf("ERROR to 0x%03h took %0d cycles", bus.list_addr[i], bus.waits[i] + 1));
    end
    if (bus.resp[bus.count - 1] !== 1'b0 || bus.rdata[bus.count - 1] !== shadow[4])
      fail("read after the ERROR transfers went wrong");
    check_registers("after the ERROR transfers");
    bus.check_read(REG_COMMIT, 32'h0, "after an ERROR write to COMMIT");
    bus.check_read(REG_STATUS, expected_status(0), "after an ERROR write to STATUS");

    // IDLE, BUSY and unselected transfers change nothing and get a zero-wait OKAY
    bus.clear();
    bus.add(1, 2'b00, 1, REG_CTRL, 3'd2, 32'hFFFF_FFFF);
    bus.add(1, 2'b01, 1, REG_BAND, 3'd2, 32'hFFFF_FFFF);
    bus.add(0, 2'b10, 1, REG_SCRAMBLE, 3'd2, 32'hFFFF_FFFF);
    bus.add(1, 2'b00, 0, 12'h024, 3'd2, 32'h0);
    bus.add(0, 2'b10, 1, REG_COMMIT, 3'd2, 32'h1);
    bus.run();
    for (int i = 0; i < bus.count; i++) begin
      if (bus.resp[i] !== 1'b0 || bus.waits[i] != 0) fail($sformatf("IDLE, BUSY or unselected transfer %0d not a zero-wait OKAY", i));
    end
    check_registers("after IDLE, BUSY and unselected transfers");
    bus.check_read(REG_COMMIT, 32'h0, "after an unselected write to COMMIT");

    // COMMIT.GO is busy from the write until the core has the snapshot
    bus.clear();
    bus.add_write(REG_COMMIT, 32'h1);
    bus.add_read(REG_COMMIT);
    bus.add_read(REG_COMMIT, 3'd0);
    bus.run();
    check_transfers("COMMIT busy");
    if (bus.rdata[1] !== 32'h1 || bus.rdata[2] !== 32'h1) fail("COMMIT.GO not 1 right after the commit");
    commit_wait(40);
    bus.clear();
    bus.add_write(REG_COMMIT + 12'd1, 32'hFFFF_FFFF, 3'd0);
    bus.add_read(REG_COMMIT);
    bus.add_write(REG_COMMIT, 32'hFFFF_FFFE);
    bus.add_read(REG_COMMIT);
    bus.add_write(REG_COMMIT + 12'd2, 32'hFFFF_FFFF, 3'd1);
    bus.add_read(REG_COMMIT);
    bus.add_write(REG_COMMIT, 32'h0000_0001, 3'd0);
    bus.add_read(REG_COMMIT);
    bus.run();
    check_transfers("COMMIT lanes");
    if (bus.rdata[1] !== 0 || bus.rdata[3] !== 0 || bus.rdata[5] !== 0) fail("COMMIT.GO set by a write that left bit 0 clear");
    if (bus.rdata[7] !== 1) fail("COMMIT.GO not set by a byte write of 1");
    commit_wait(40);

    // A slot with pil_last errors: the count wins and LAST_ERR is set
    record = take_record();
    configure(record);
    commit_wait();
    play(record, "slot with pil_last errors");
    bus.write(REG_CTRL, shadow[1] | 32'h2);
    shadow_write(REG_CTRL, shadow[1] | 32'h2, 3'd2);
    check_status("IRQ_EN set");
    bus.write(REG_STATUS, 32'h0);
    bus.write(REG_STATUS + 12'd1, 32'hFFFF_FFFF, 3'd0);
    check_status("W1C of nothing");
    bus.write(REG_STATUS, 32'h2);
    last_err_flag = 0;
    check_status("W1C of LAST_ERR");
    bus.write(REG_STATUS, 32'hFFFF_FF01, 3'd0);
    slot_done_flag = 0;
    check_status("W1C of SLOT_DONE");
    bus.write(REG_CTRL, shadow[1] & ~32'h2);
    shadow_write(REG_CTRL, shadow[1] & ~32'h2, 3'd2);

    record = take_record();
    play(record, "slot after LAST_ERR was cleared");
    bus.write(REG_CTRL, shadow[1] | 32'h2);
    shadow_write(REG_CTRL, shadow[1] | 32'h2, 3'd2);
    check_status("IRQ_EN set after the slot");
    bus.write(REG_CTRL, shadow[1] & ~32'h2, 3'd0);
    shadow_write(REG_CTRL, shadow[1] & ~32'h2, 3'd0);
    check_status("IRQ_EN cleared");
    clear_status();
    check_status("all clear");
  endtask

  // Slots one after another, each with its own commit
  task automatic play_each(input string where, input int count);
    int record;
    for (int i = 0; i < count; i++) begin
      record = take_record();
      configure(record);
      commit_wait();
      play(record, $sformatf("%s, %s", where, record_text(record)));
      clear_status();
    end
  endtask

  task automatic test_doppler();
    play_each("Doppler", 5);
    reset_pulse(1, 0);
    settle();
    wait_core_reset_clear();
    play_each("Doppler after a core reset", 4);
  endtask

  // Core reset alone
  task automatic test_reset_core();
    int record;
    int seq;
    logic [31:0] word;
    real time_ns;

    // Mid pilot stream, mid processing, mid estimate stream
    for (int step = 0; step < 3; step++) begin
      record = take_record();
      configure(record);
      commit_wait();
      seq = start_slot(record);
      case (step)
        0: wait_pilots(20);
        1: begin
          wait_pilots(field(record, F_PIL_COUNT) - 1);
          while (phase != DRAIN) @(posedge clk);
        end
        default: wait_estimates(100);
      endcase
      reset_pulse(1, 0);
      settle();
      wait_core_reset_clear();
      check_registers("after the core reset");
      record = take_record();
      seq = start_slot(record);
      check_no_start(300, "after the core reset");
      commit();
      commit_wait();
      wait_slot_done(seq);
      clear_status();
    end

    // Each cycle of a status transfer, then of a commit transfer
    record = take_record();
    commit();
    commit_wait();
    sink.hold_last = 1;
    seq = start_slot(record);
    for (int k = 0; k < 16; k++) begin
      wait_last_offered(seq);
      release_last(seq);
      time_ns = sink.end_time_ns[seq % MAX_SEQ] + k * clk_period_ns + 0.31;
      reset_at(time_ns, 1, 0);
      settle();
      wait_core_reset_clear();
      clear_status();

      bus.write(REG_COMMIT, 32'h1);
      time_ns = bus.end_time_ns[0] + k * clk_period_ns + 0.31;
      reset_at(time_ns, 1, 0);
      settle();
      wait_core_reset_clear();
      commit_wait();

      record = take_record();
      commit();
      commit_wait();
      sink.hold_last = k < 15;
      seq = start_slot(record);
      if (k == 15) begin
        wait_slot_done(seq);
        check_status("after the transfer sweep");
      end
    end

    // Every port busy in the first cycle after the reset
    pins_low(1, 0);
    clk_cycles(4);
    record = take_record();
    seq = start_slot(record);
    pins_high(1, 0);
    bus.clear();
    bus.add_write(REG_COMMIT, 32'h1);
    bus.run(fabric_release_edge);
    check_transfers("commit in the first cycle after the core reset");
    wait_slot_done(seq);
    clear_status();

    // Commit written while the reset is seen stays pending
    pins_low(1, 0);
    for (int i = 0; i < 100; i++) begin
      bus.read(REG_STATUS, word);
      if (word[ST_CORE_RESET] === 1'b1) break;
    end
    if (word[ST_CORE_RESET] !== 1'b1) fail("STATUS.CORE_RESET not 1 during the core reset");
    record = take_record();
    seq = start_slot(record);
    commit();
    hclk_cycles(20);
    bus.check_read(REG_COMMIT, 32'h1, "while the core reset is seen");
    pins_high(1, 0, 60.0);
    wait_slot_done(seq);
    check_status("commit held over the core reset");
  endtask

  // Fabric reset alone
  task automatic test_reset_fabric();
    int record;
    int other;
    int seq;
    real time_ns;

    // Mid pilot stream and mid estimate stream: the core keeps going
    for (int step = 0; step < 2; step++) begin
      record = take_record();
      configure(record);
      commit_wait();
      seq = start_slot(record);
      if (step == 0) wait_pilots(20);
      else wait_estimates(100);
      pins_low(0, 1);
      bus.write(REG_SCRAMBLE, 32'h1FFFF);
      pins_high(0, 1);
      settle();
      bus.check_read(REG_STATUS, reg_reset(3), "after the fabric reset");
      check_registers("after the fabric reset");
      wait_slot_done(seq);
      check_status("slot through the fabric reset");
      clear_status();
    end

    // Each cycle of a status transfer, then of a commit transfer
    record = take_record();
    seq = start_slot(record);
    sink.hold_last = 1;
    for (int k = 0; k < 16; k++) begin
      wait_last_offered(seq);
      release_last(seq);
      time_ns = sink.end_time_ns[seq % MAX_SEQ] + k * clk_period_ns + 0.31;
      wait_until_ns(time_ns);
      pins_low(0, 1);
      bus.write(REG_SCRAMBLE, 32'h1FFFF);
      pins_high(0, 1);

      // First access at edge X (wait states) or X+1
      bus.clear();
      bus.add_write(REG_CTRL, 32'h3);
      bus.add_read(REG_ID);
      bus.run(fabric_release_edge + longint'(k % 2));
      if (bus.resp[0] !== 1'b0 || bus.resp[1] !== 1'b0) fail("ERROR on the first access after the fabric reset");
      if (bus.address_edge[0] != fabric_release_edge + longint'(k % 2)) fail("first access after the fabric reset not at the edge asked");
      if (bus.waits[0] != 1 - k % 2) fail($sformatf("access at edge X+%0d after the fabric reset took %0d wait states", k % 2, bus.waits[0]));
      if (bus.waits[1] != 0 || bus.rdata[1] !== ID_VALUE) fail("read of ID after the fabric reset");
      shadow_write(REG_CTRL, 32'h3, 3'd2);
      bus.check_read(REG_STATUS, reg_reset(3), "after the fabric reset");
      check_registers("after the fabric reset");
      hclk_cycles(40);
      bus.check_read(REG_STATUS, reg_reset(3), "well after the fabric reset");

      record = take_record();
      configure(record, 0);
      bus.write(REG_COMMIT, 32'h1);
      time_ns = bus.end_time_ns[0] + k * clk_period_ns + 0.31;
      reset_at(time_ns, 0, 1);
      settle();
      bus.check_read(REG_COMMIT, 32'h0, "after the fabric reset");

      sink.hold_last = k < 15;
      seq = start_slot(record);
      if (k == 15) begin
        wait_slot_done(seq);
        check_status("after the transfer sweep");
      end
    end

    // A fabric reset that falls just before the hclk edge that starts a commit
    // drops it, so the slot runs under the copy committed before. That first
    // commit leaves the toggle request high, the other phase from the sweep's.
    record = take_record();
    configure(record);
    commit_wait();
    other = take_record();
    configure(other, 0);
    bus.write(REG_COMMIT, 32'h1);
    reset_at(bus.end_time_ns[0] + HCLK_PS / 1000.0 - 0.45, 0, 1);
    settle();
    bus.check_read(REG_COMMIT, 32'h0, "after a fabric reset before the commit started");
    play(record, "slot under the copy before the dropped commit");
  endtask

  // Both resets together
  task automatic test_reset_both();
    int record;
    int seq;
    real time_ns;

    for (int step = 0; step < 2; step++) begin
      record = take_record();
      configure(record);
      commit_wait();
      seq = start_slot(record);
      if (step == 0) wait_pilots(20);
      else wait_estimates(100);
      reset_pulse(1, 1);
      settle();
      wait_core_reset_clear();
      check_registers("after both resets");
      bus.check_read(REG_STATUS, expected_status(0), "after both resets");
      record = take_record();
      seq = start_slot(record);
      check_no_start(300, "after both resets");
      configure(record);
      commit_wait();
      wait_slot_done(seq);
      check_status("first slot after both resets");
      clear_status();
    end

    record = take_record();
    configure(record);
    commit_wait();
    sink.hold_last = 1;
    seq = start_slot(record);
    for (int k = 0; k < 8; k++) begin
      wait_last_offered(seq);
      release_last(seq);
      time_ns = sink.end_time_ns[seq % MAX_SEQ] + 2 * k * clk_period_ns + 0.31;
      reset_at(time_ns, 1, 1);
      settle();
      wait_core_reset_clear();
      bus.check_read(REG_STATUS, expected_status(0), "after both resets in a status transfer");

      record = take_record();
      configure(record);
      time_ns = bus.end_time_ns[bus.count - 1] + 2 * k * clk_period_ns + 0.31;
      reset_at(time_ns, 1, 1);
      settle();
      wait_core_reset_clear();
      commit_wait();

      configure(record);
      commit_wait();
      sink.hold_last = k < 7;
      seq = start_slot(record);
      if (k == 7) begin
        wait_slot_done(seq);
        check_status("after the transfer sweep");
      end
    end

    // Every port busy in the first cycle after both resets
    pins_low(1, 1);
    clk_cycles(4);
    record = take_record();
    seq = start_slot(record);
    pins_high(1, 1);
    bus.clear();
    add_config(record, 1);
    bus.run(fabric_release_edge);
    if (bus.waits[0] != 1 || bus.resp[0] !== 1'b0) fail("first write after both resets not held for one wait state");
    for (int i = 1; i < bus.count; i++) begin
      if (bus.resp[i] !== 1'b0 || bus.waits[i] != 0) fail($sformatf("transfer %0d after both resets", i));
    end
    shadow_config(record);
    wait_slot_done(seq);
    check_status("slot committed in the first cycle after both resets");
  endtask

  // Main
  initial begin
    string path;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    src.seed(seed);
    sink.seed(seed);
    bus.random_state = xorshift(32'(seed) ^ 32'hC2B2_AE35);
    flow_state = xorshift(32'(seed) ^ 32'h27D4_EB2F);
    reset_min_ns = 12.0 * clk_period_ns;
    if (reset_min_ns < 4.0 * HCLK_PS / 1000.0) reset_min_ns = 4.0 * HCLK_PS / 1000.0;
    for (int i = 0; i < SLOT_WORDS; i++) slots[i] = 0;
    for (int i = 0; i < MAX_SEQ; i++) seq_record[i] = 0;

    if (case_dir.len() > 0 && case_dir[case_dir.len() - 1] != "/") case_dir = {case_dir, "/"};
    path = {case_dir, test_name, ".slots.hex"};
    $readmemh(path, slots);
    record_count = slots[0];
    if (record_count == 0 || record_count > MAX_RECORDS) begin
      $display("BENCH FAIL: no slot records in %s", path);
      finish_run();
    end
    src.load({case_dir, test_name, ".pil.hex"});
    sink.load({case_dir, test_name, ".est.hex"});
    $display("run %s, seed %0d, clk %0.3f ns, hclk %0.3f ns, %0d slot records", test_name, seed,
             clk_period_ns, HCLK_PS / 1000.0, record_count);

    initial_reset();
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "config": test_config();
      "requests": test_requests();
      "ahb": test_ahb();
      "bands": play_each("bands", record_count);
      "levels": play_each("levels", record_count);
      "doppler": test_doppler();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_both": test_reset_both();
      "random_flow": test_random_flow();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    if (next_record != record_count) fail($sformatf("run used %0d of %0d slot records", next_record, record_count));
    settle();
    finish_run();
  end

  // Watchdog, in simulated time
  function automatic real run_limit_ns(input string name);
    case (name)
      "workload": return 700_000.0;
      "backpressure": return 700_000.0;
      "config": return 400_000.0;
      "random_flow": return 1_000_000.0;
      default: return 500_000.0;
    endcase
  endfunction

  initial begin
    #1;
    if ($value$plusargs("watchdog_ns=%f", watchdog_ns) == 0) watchdog_ns = run_limit_ns(test_name);
    #(watchdog_ns - 1.0);
    stop($sformatf("watchdog: run %s still going at %0.0f ns", test_name, watchdog_ns));
  end

endmodule
