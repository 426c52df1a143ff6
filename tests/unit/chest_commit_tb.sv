`timescale 1ns/100fs

// An ENABLE 0 commit landing while the block waits, against a first beat offered around its landing edge
module chest_commit_tb;
  import chest_pkg::*;
  import chest_tb_pkg::*;

  // Settings
  int unsigned clk_ps = 889;
  int unsigned hclk_ps = 2500;

  // hclk edges fall half a picosecond off the clk grid, so that no edge of one
  // clock meets an edge of the other and both simulators order them alike
  localparam real HCLK_START_NS = 0.3175;
  localparam real DRIVE_NS = 0.1;
  localparam int PRBS = 4;
  localparam int PILOTS = 6 * PRBS;
  localparam int SLOT_BEATS = 2 * PILOTS;
  localparam int ESTIMATE_BEATS = 12 * PILOTS;
  localparam int HOLD_CYCLES = 500;
  localparam int BEAT_LIMIT = 5000;
  localparam int SLOT_LIMIT = 40000;
  localparam int LOG_EDGES = 1 << 17;
  localparam int FIRST_OFFSET = -3;
  localparam int LAST_OFFSET = 3;

  localparam logic [15:0] OLD_ID = 16'h1234;
  localparam logic [6:0]  OLD_SLOT = 7'd5;
  localparam logic [15:0] NEW_ID = 16'hBEEF;
  localparam logic [6:0]  NEW_SLOT = 7'd17;

  // Self-test registers, which only the self-test level has
  localparam logic [11:0] MBIST_REG = 12'h028;
  localparam logic [11:0] MBIST_RESULT_REG = 12'h02C;
  localparam logic [6:0]  HOLD_RAM_0 = 7'h20;
  localparam logic [31:0] TAKEN_RESULT = 32'h0000_0001;
  localparam logic [31:0] REFUSED_RESULT = 32'h0000_0002;
  localparam int RESULT_POLLS = 5000;

  // Check counts
  int passed = 0;
  int failed = 0;
  string label;
  longint calibrated = -1;
  longint go_edge;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
      $display("PASS %s: %s", label, what);
    end else begin
      failed++;
      $display("FAIL %s: %s", label, what);
    end
  endfunction

  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  // Clocks
  // Both clocks stop before every case and start again at the same phase, so
  // that a case replays the calibration's crossing edge for edge.
  logic   clk = 1'b0;
  logic   hclk = 1'b0;
  bit     clocks_on = 0;
  longint clk_edge = 0;

  initial forever begin
    wait (clocks_on);
    #(DRIVE_NS);
    while (clocks_on) begin
      clk_edge++;
      clk = 1'b1;
      #(real'(clk_ps / 2) / 1000.0);
      clk = 1'b0;
      #(real'(clk_ps - clk_ps / 2) / 1000.0);
    end
  end

  initial forever begin
    wait (clocks_on);
    #(HCLK_START_NS);
    while (clocks_on) begin
      hclk = 1'b1;
      #(real'(hclk_ps / 2) / 1000.0);
      hclk = 1'b0;
      #(real'(hclk_ps - hclk_ps / 2) / 1000.0);
    end
  end

  // Design
  logic         rst_n = 1'b0;
  logic         hrst_n = 1'b0;
  logic         pil_valid = 1'b0;
  logic         pil_ready;
  logic [63:0]  pil_data = '0;
  logic         pil_last = 1'b0;
  logic         est_valid;
  logic         est_ready = 1'b1;
  logic [127:0] est_data;
  logic         est_last;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic [15:0]  scan_out;

  chest dut (
    .clk           (clk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .hrst_n        (hrst_n),
    .pil_valid     (pil_valid),
    .pil_ready     (pil_ready),
    .pil_data      (pil_data),
    .pil_last      (pil_last),
    .est_valid     (est_valid),
    .est_ready     (est_ready),
    .est_data      (est_data),
    .est_last      (est_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Monitor
  // Sampled at the falling edge, so each entry is what the rising edge that
  // ends the cycle will see. Logs are indexed by that edge.
  bit     ready_log [LOG_EDGES];
  bit     take_log [LOG_EDGES];
  longint commit_edges [$];
  longint start_edges [$];
  cfg_t   start_cfgs [$];
  bit     start_seen = 0;
  bit     offering_first = 0;
  int     beats_taken = 0;
  int     estimates = 0;
  int     estimate_lasts = 0;
  int     last_estimate = 0;

  always @(negedge clk) begin
    longint ending;
    ending = clk_edge + 1;
    if (start_seen) begin
      start_cfgs.push_back(dut.u_cdc.cfg);
      start_seen = 0;
    end
    if (ending < LOG_EDGES) begin
      ready_log[ending] = pil_ready === 1'b1;
      take_log[ending] = dut.u_cdc.commit_take === 1'b1;
    end
    if (dut.u_cdc.commit_take === 1'b1) begin
      commit_edges.push_back(ending);
    end
    if (pil_valid && pil_ready === 1'b1) begin
      beats_taken++;
      if (offering_first) begin
        start_edges.push_back(ending);
        start_seen = 1;
      end
    end
    if (est_valid === 1'b1 && est_ready) begin
      estimates++;
      if (est_last === 1'b1) begin
        estimate_lasts++;
        last_estimate = estimates;
      end
    end
  end

  // Edge number against the calibrated landing edge n
  function automatic string from_n(longint edge_number);
    if (edge_number < 0) return "none";
    if (edge_number > calibrated) return $sformatf("n+%0d", edge_number - calibrated);
    if (edge_number < calibrated) return $sformatf("n-%0d", calibrated - edge_number);
    return "n";
  endfunction

  // First cycle ending in first..last with pil_ready high, or -1
  function automatic longint first_ready(longint first, longint last);
    for (longint e = first; e <= last && e < LOG_EDGES; e++) begin
      if (ready_log[e]) begin
        return e;
      end
    end
    return -1;
  endfunction

  task automatic wait_edge(longint edge_number);
    while (clk_edge < edge_number) begin
      @(posedge clk);
    end
  endtask

  // Restart from both resets
  task automatic restart();
    clocks_on = 0;
    #20;
    pil_valid = 1'b0;
    pil_last = 1'b0;
    offering_first = 0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    rst_n = 1'b0;
    hrst_n = 1'b0;
    for (int i = 0; i < LOG_EDGES; i++) begin
      ready_log[i] = 0;
      take_log[i] = 0;
    end
    commit_edges.delete();
    start_edges.delete();
    start_cfgs.delete();
    start_seen = 0;
    beats_taken = 0;
    estimates = 0;
    estimate_lasts = 0;
    last_estimate = 0;
    random_state = 32'h2545_F491;
    clk_edge = 0;
    #1;
    clocks_on = 1;

    // 40 clk edges cover 12 clk and 4 hclk periods at every setting
    wait_edge(40);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hrst_n = 1'b1;
    wait_edge(80);
  endtask

  // Clock periods as the simulator runs them, in ps
  task automatic check_periods();
    real first;
    real last;
    @(posedge clk);
    first = $realtime;
    repeat (100) @(posedge clk);
    last = $realtime;
    check((last - first) * 10.0 - real'(clk_ps) < 0.05 && real'(clk_ps) - (last - first) * 10.0 < 0.05,
          $sformatf("clk period %0.2f ps", (last - first) * 10.0));
    @(posedge hclk);
    first = $realtime;
    repeat (100) @(posedge hclk);
    last = $realtime;
    check((last - first) * 10.0 - real'(hclk_ps) < 0.05 && real'(hclk_ps) - (last - first) * 10.0 < 0.05,
          $sformatf("hclk period %0.2f ps", (last - first) * 10.0));
  endtask

  // AHB-Lite master, one transfer at a time
  task automatic bus_transfer(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    bit ready;
    bit response;
    @(posedge hclk);
    #(DRIVE_NS);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = addr;
    ahb_hsize = 3'd2;
    do begin
      @(negedge hclk);
      ready = ahb_hreadyout === 1'b1;
      @(posedge hclk);
    end while (!ready);
    #(DRIVE_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : 32'h0;
    do begin
      @(negedge hclk);
      ready = ahb_hreadyout === 1'b1;
      response = ahb_hresp === 1'b1;
      rdata = ahb_hrdata;
      @(posedge hclk);
    end while (!ready);
    if (response) begin
      check(0, $sformatf("transfer to 0x%03h answered ERROR", addr));
    end
  endtask

  task automatic bus_write(logic [11:0] addr, logic [31:0] wdata);
    logic [31:0] unused;
    bus_transfer(1'b1, addr, wdata, unused);
  endtask

  task automatic bus_read(logic [11:0] addr, output logic [31:0] rdata);
    bus_transfer(1'b0, addr, 32'h0, rdata);
  endtask

  // Back-to-back transfers, each address phase in the data phase of the one
  // before, so that a run of writes ends on consecutive hclk edges
  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
  } transfer_t;

  transfer_t   batch [$];
  logic [31:0] batch_rdata [$];

  function automatic void add_write(logic [11:0] addr, logic [31:0] wdata);
    batch.push_back('{1'b1, addr, wdata});
  endfunction

  function automatic void add_read(logic [11:0] addr);
    batch.push_back('{1'b0, addr, 32'h0});
  endfunction

  task automatic bus_batch();
    int step;
    bit ready;
    bit response;
    batch_rdata.delete();
    @(posedge hclk);
    #(DRIVE_NS);
    step = 0;
    while (step <= batch.size()) begin
      if (step < batch.size()) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = batch[step].write;
        ahb_haddr = batch[step].addr;
        ahb_hsize = 3'd2;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
      end
      if (step > 0) begin
        ahb_hwdata = batch[step - 1].write ? batch[step - 1].data : 32'h0;
      end
      @(negedge hclk);
      ready = ahb_hreadyout === 1'b1;
      response = ahb_hresp === 1'b1;
      if (step > 0 && ready) begin
        batch_rdata.push_back(ahb_hrdata);
        if (response) begin
          check(0, $sformatf("transfer to 0x%03h answered ERROR", batch[step - 1].addr));
        end
      end
      @(posedge hclk);
      #(DRIVE_NS);
      if (ready) begin
        step++;
      end
    end
    batch.delete();
  endtask

  // Writes GO, reads COMMIT until GO reads 0 and returns the edge at which the commit landed
  task automatic commit(string what, output longint landing);
    int takes_before;
    int polls;
    logic [31:0] word;
    takes_before = commit_edges.size();
    bus_write(REG_COMMIT, 32'h1);
    go_edge = clk_edge;
    polls = 0;
    do begin
      bus_read(REG_COMMIT, word);
      polls++;
    end while (word[0] && polls < 100);
    check(word[0] === 1'b0 && commit_edges.size() == takes_before + 1,
          $sformatf("%s: GO reads 0 after %0d reads, %0d take(s)", what, polls, commit_edges.size() - takes_before));
    landing = (commit_edges.size() > takes_before) ? commit_edges[takes_before] : -1;
  endtask

  task automatic program_all(logic enable, logic [15:0] n_id, logic [6:0] slot_num);
    bus_write(REG_BAND, PRBS / 4);
    bus_write(REG_SCRAMBLE, {16'h0, n_id});
    bus_write(REG_DMRS, {9'h0, slot_num, 16'h0400});
    bus_write(REG_PDP, 32'h0020_0820);
    bus_write(REG_DOPPLER, 32'h0000_0204);
    bus_write(REG_CTRL, {31'h0, enable});
  endtask

  task automatic commit_disable(output longint landing);
    bus_write(REG_CTRL, 32'h0);
    bus_write(REG_SCRAMBLE, {16'h0, NEW_ID});
    bus_write(REG_DMRS, {9'h0, NEW_SLOT, 16'h0400});
    commit("ENABLE 0 commit", landing);
  endtask

  task automatic commit_enable(output longint landing);
    bus_write(REG_CTRL, 32'h1);
    commit("ENABLE 1 commit again", landing);
  endtask

  // Pilot source: the first beat is first offered in the cycle that ends at
  // edge start and is held for at most first_limit cycles, the others until taken
  task automatic send_slot(longint start, int first_limit, output longint first_take);
    int waited;
    bit taken;
    longint ending;
    first_take = -1;
    if (clk_edge >= start) begin
      check(0, $sformatf("beat 0 due at edge %0d, but edge %0d has passed", start, clk_edge));
      return;
    end
    wait_edge(start - 1);
    #(DRIVE_NS);
    for (int beat = 0; beat < SLOT_BEATS; beat++) begin
      pil_valid = 1'b1;
      pil_data = {random_word(), random_word()};
      pil_last = (beat % PILOTS) == PILOTS - 1;
      offering_first = beat == 0;
      waited = 0;
      do begin
        @(negedge clk);
        taken = pil_ready === 1'b1;
        ending = clk_edge + 1;
        @(posedge clk);
        #(DRIVE_NS);
        waited++;
      end while (!taken && waited < (beat == 0 ? first_limit : BEAT_LIMIT));
      if (!taken) begin
        pil_valid = 1'b0;
        offering_first = 0;
        if (beat != 0) begin
          check(0, $sformatf("beat %0d not taken in %0d cycles", beat, BEAT_LIMIT));
        end
        return;
      end
      if (beat == 0) begin
        first_take = ending;
      end
    end
    pil_valid = 1'b0;
    pil_last = 1'b0;
    offering_first = 0;
  endtask

  // Slot end: every estimate beat with est_last on the last, then SLOT_DONE and the count
  task automatic finish_slot(int slots);
    int waited;
    logic [31:0] word;
    int polls;
    waited = 0;
    while (estimate_lasts < slots && waited < SLOT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    repeat (50) @(posedge clk);
    check(estimates == slots * ESTIMATE_BEATS && estimate_lasts == slots && last_estimate == slots * ESTIMATE_BEATS,
          $sformatf("slot %0d: %0d estimate beats in all, est_last %0d time(s), the last on beat %0d",
                    slots, estimates, estimate_lasts, last_estimate));
    polls = 0;
    do begin
      bus_read(REG_STATUS, word);
      polls++;
    end while (!word[0] && polls < 50);
    check(word[0] === 1'b1 && word[1] === 1'b0 && word[23:16] == slots,
          $sformatf("slot %0d: STATUS 0x%08h (SLOT_DONE %b, LAST_ERR %b, SLOT_COUNT %0d)",
                    slots, word, word[0], word[1], word[23:16]));
    bus_write(REG_STATUS, 32'h3);
  endtask

  // A first beat is held from edge offer on, must wait out HOLD_CYCLES with
  // pil_ready low from edge ready_low_from on, and is then let in by a commit
  // of ENABLE 1
  task automatic hold_then_enable(longint offer, longint ready_low_from, cfg_t in_force, int taken_before,
                                  output longint landing);
    longint high_at;
    longint started_at;
    wait_edge(offer + HOLD_CYCLES);
    high_at = first_ready(ready_low_from, offer + HOLD_CYCLES);
    started_at = -1;
    foreach (start_edges[i]) begin
      if (start_edges[i] >= offer && started_at < 0) begin
        started_at = start_edges[i];
      end
    end
    if (beats_taken == taken_before) begin
      check(1, $sformatf("beat 0 offered from edge %s not taken in %0d cycles", from_n(offer), HOLD_CYCLES));
    end else begin
      check(0, $sformatf("beat 0 offered from edge %s taken at edge %s (%0d beats taken)",
                         from_n(offer), from_n(started_at), beats_taken - taken_before));
    end
    if (high_at < 0) begin
      check(1, $sformatf("pil_ready low from edge %s to %s", from_n(ready_low_from),
                         from_n(offer + HOLD_CYCLES)));
    end else begin
      check(0, $sformatf("pil_ready high in the cycle that ends at %s", from_n(high_at)));
    end
    check(dut.u_cdc.cfg === in_force, "copy in force unchanged while the beat waits");
    commit_enable(landing);
  endtask

  function automatic void check_start(int index, bit enable, logic [15:0] n_id, logic [6:0] slot_num, string what);
    cfg_t c;
    if (index >= start_cfgs.size()) begin
      check(0, $sformatf("%s: no slot start seen", what));
      return;
    end
    c = start_cfgs[index];
    check(c.enable === enable && c.n_id === n_id && c.slot_num === slot_num && c.nprb_div4 == PRBS / 4,
          $sformatf("%s: copy in force has ENABLE %b, N_ID 0x%04h, SLOT_NUM %0d, NPRB_DIV4 %0d",
                    what, c.enable, c.n_id, c.slot_num, c.nprb_div4));
  endfunction

  // One case: both commits, with beat 0 offered at n + offset unless calibrating
  task automatic run_case(bit calibrate, int offset);
    longint landing;
    longint enable_landing;
    longint first_take;
    longint offer;
    cfg_t   in_force;

    if (calibrate) begin
      label = "calibration";
    end else if (offset > 0) begin
      label = $sformatf("d=+%0d", offset);
    end else begin
      label = $sformatf("d=%0d", offset);
    end
    restart();

    program_all(1'b1, OLD_ID, OLD_SLOT);
    commit("ENABLE 1 commit", landing);
    repeat (20) @(posedge hclk);
    @(negedge clk);
    check(pil_ready === 1'b1 && beats_taken == 0, "block waits with pil_ready high");
    in_force = dut.u_cdc.cfg;

    if (calibrate) begin
      commit_disable(landing);
      calibrated = landing;
      $display("%s: ENABLE 0 commit landed at clk edge %0d after the clocks started, %0d after its GO write ended",
               label, landing, landing - go_edge);
      check(landing > 0 && take_log[landing], "commit_take seen at the landing edge");
      wait_edge(landing + HOLD_CYCLES);
      check(ready_log[landing], "pil_ready high in the cycle that ends at n");
      check(first_ready(landing + 1, landing + HOLD_CYCLES) < 0, $sformatf("pil_ready low from n+1 to n+%0d", HOLD_CYCLES));
      return;
    end

    // Beat 0 from n + offset while the ENABLE 0 commit goes over
    if (offset <= 0) begin
      fork
        send_slot(calibrated + offset, HOLD_CYCLES, first_take);
        commit_disable(landing);
      join
    end else begin
      fork
        send_slot(calibrated + offset, 4 * HOLD_CYCLES, first_take);
        begin
          commit_disable(landing);
          check(landing == calibrated && take_log[calibrated],
                $sformatf("ENABLE 0 commit landed at edge %s", from_n(landing)));
          hold_then_enable(calibrated + offset, calibrated + 1, in_force, 0, enable_landing);
        end
      join
    end

    if (offset <= 0) begin
      check(landing == calibrated && take_log[calibrated],
            $sformatf("ENABLE 0 commit landed at edge %s", from_n(landing)));
      check(first_take >= calibrated + offset && first_take <= calibrated,
            $sformatf("beat 0 offered from %s taken at edge %s", from_n(calibrated + offset), from_n(first_take)));
      check_start(0, 1'b1, OLD_ID, OLD_SLOT, "slot started before the landing");
      check(beats_taken == SLOT_BEATS, $sformatf("%0d beats taken", beats_taken));
      finish_slot(1);

      // Nothing more until ENABLE 1 is committed again
      in_force = dut.u_cdc.cfg;
      offer = clk_edge + 2;
      fork
        send_slot(offer, 4 * HOLD_CYCLES, first_take);
        hold_then_enable(offer, offer, in_force, SLOT_BEATS, enable_landing);
      join
      check(first_take > enable_landing,
            $sformatf("next beat 0 taken at edge %s, after the ENABLE 1 commit at %s", from_n(first_take), from_n(enable_landing)));
      check_start(1, 1'b1, NEW_ID, NEW_SLOT, "slot after the ENABLE 1 commit");
      check(beats_taken == 2 * SLOT_BEATS, $sformatf("%0d beats taken", beats_taken));
      finish_slot(2);
    end else begin
      check(first_take > enable_landing,
            $sformatf("beat 0 taken at edge %s, after the ENABLE 1 commit at %s",
                      from_n(first_take), from_n(enable_landing)));
      check_start(0, 1'b1, NEW_ID, NEW_SLOT, "slot after the ENABLE 1 commit");
      check(start_cfgs.size() == 1 && beats_taken == SLOT_BEATS,
            $sformatf("%0d slot start(s), %0d beats taken", start_cfgs.size(), beats_taken));
      finish_slot(1);
    end
  endtask

  // Self-test start behind two commits: the first in flight with the old
  // ENABLE, the second pending behind it with the new one. The start must
  // wait for the second and is judged on its ENABLE, taken for 0 and refused
  // for 1. One hold RAM is selected, so that a taken test runs for 5,120
  // cycles and START reads 1 long enough to be seen.
  task automatic start_behind_commits(bit enable);
    longint landing;
    int takes_before;
    int polls;
    bit early;
    logic [31:0] start_word;
    logic [31:0] word;
    logic [31:0] want;

    label = $sformatf("start order, ENABLE %b pending", enable);
    restart();
    program_all(~enable, OLD_ID, OLD_SLOT);
    commit($sformatf("ENABLE %b commit", ~enable), landing);
    takes_before = commit_edges.size();

    // The four writes end on consecutive edges, so GO is written again while
    // the first commit is still in flight, and START right after it. With
    // clk slower than hclk, a start sent at once reaches the core ahead of
    // the second commit.
    start_word = {17'h0, HOLD_RAM_0, 7'h0, 1'b1};
    add_write(REG_COMMIT, 32'h1);
    add_write(REG_CTRL, {31'h0, enable});
    add_write(REG_COMMIT, 32'h1);
    add_write(MBIST_REG, start_word);
    add_read(MBIST_REG);
    add_read(REG_COMMIT);
    bus_batch();
    check(batch_rdata[4] === start_word && batch_rdata[5] === 32'h1,
          $sformatf("MBIST 0x%08h and COMMIT 0x%08h right after the start", batch_rdata[4], batch_rdata[5]));

    // MBIST_RESULT read ahead of MBIST in each poll. A result there must
    // already have brought START down.
    polls = 0;
    early = 0;
    do begin
      add_read(MBIST_RESULT_REG);
      add_read(MBIST_REG);
      bus_batch();
      polls++;
      if (batch_rdata[0] !== 32'h0 && batch_rdata[1][0] !== 1'b0) begin
        early = 1;
      end
    end while (batch_rdata[1][0] === 1'b1 && polls < RESULT_POLLS);
    check(batch_rdata[1] === {start_word[31:1], 1'b0},
          $sformatf("MBIST 0x%08h after %0d polls", batch_rdata[1], polls));
    check(!early, "START reads 1 until MBIST_RESULT is loaded");
    check(commit_edges.size() == takes_before + 2,
          $sformatf("%0d commit take(s) before START fell", commit_edges.size() - takes_before));

    want = enable ? REFUSED_RESULT : TAKEN_RESULT;
    bus_read(MBIST_RESULT_REG, word);
    check(word === want, $sformatf("MBIST_RESULT 0x%08h (DONE %b, REFUSED %b), expected 0x%08h",
                                   word, word[0], word[1], want));
    bus_read(REG_COMMIT, word);
    check(word === 32'h0, $sformatf("COMMIT 0x%08h after the result", word));

    repeat (4) @(posedge hclk);
    @(negedge clk);
    check(pil_ready === enable, $sformatf("pil_ready %b with ENABLE %b committed last", pil_ready, enable));
  endtask

  // Watchdog
  initial begin
    #2ms;
    $display("FAIL watchdog: the test did not finish");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "watchdog");
  end

  initial begin
    void'($value$plusargs("clk_ps=%d", clk_ps));
    void'($value$plusargs("hclk_ps=%d", hclk_ps));
    $display("clk %0d ps, hclk %0d ps", clk_ps, hclk_ps);

    label = "clocks";
    restart();
    check_periods();

    run_case(1'b1, 0);
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      run_case(1'b0, offset);
    end

    if ($test$plusargs("mbist")) begin
      start_behind_commits(1'b0);
      start_behind_commits(1'b1);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "%0d check(s) failed", failed);
    end
    $finish;
  end

endmodule
