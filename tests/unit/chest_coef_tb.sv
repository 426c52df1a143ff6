// Coefficient tokens of chest_coef against the specification. The testbench
// plays the lanes, the hold counters and the register file: each lane walks
// its DFTs in the fixed order, issuing when chest_coef has its token and its
// own stall pattern lets it. Every C read is checked against a shadow of the
// RF that sees only the L writes and the lanes' data writes, every A and B
// read of an RF operand against the value its writer left, and every L port
// decision against the allocation rules of the specification.
module chest_coef_tb;
  import chest_pkg::*;

  localparam int TOKENS = 8;
  localparam int LINES = 16 / LANES;
  localparam int DFTS = 4 * LINES;
  localparam int OFFSET = 36 / LANES;
  localparam int WRITE_DELAY = READ_BACK + 1;
  localparam int UNLIMITED = 1000;
  localparam int QUIET_LIMIT = 300;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  logic                        forward = 1'b1;
  logic [LANES-1:0]            lane_busy;
  logic [LANES-1:0][5:0]       lane_delay;
  logic [LANES-1:0][4:0]       lane_step;
  logic [LANES-1:0][3:0]       lane_line;
  logic [LANES-1:0]            lane_merged;
  logic [LANES-1:0]            next_valid;
  logic [LANES-1:0][3:0]       next_line;
  logic [LANES-1:0]            next_merged;
  logic [LANES-1:0]            lane_issue;
  logic [LANES-1:0][3:0]       lane_entry_a;
  logic [LANES-1:0][3:0]       lane_entry_b;
  logic [LANES-1:0][15:0][2:0] hold;
  logic [LANES-1:0]            token_ready;
  logic [LANES-1:0][RF_AW-1:0] token_entry;
  logic [7:0]                  tw_exp;
  logic                        load_en;
  logic [RF_AW-1:0]            load_entry;
  logic [RF_ENTRIES-1:0]       entry_coef;
  logic [LANES-1:0][15:0]      entry_claimed;

  chest_coef dut (.*);

  // Results
  longint cycle = 0;
  int passed = 0;
  int failed = 0;
  int reported = 0;

  // Failures by kind: the rules, C reads, A and B reads, data writes onto a
  // coefficient, groups that stop for good
  int failed_kind [5] = '{0, 0, 0, 0, 0};

  task automatic check(bit ok, string what, int kind = 0);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      failed_kind[kind]++;
      if (reported < 30) begin
        reported++;
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // Butterfly order and RF entries of the Transform section

  function automatic int bit_reverse(int value, int bits);
    int result;
    result = 0;
    for (int b = 0; b < bits; b++) begin
      result = (result << 1) | ((value >> b) & 1);
    end
    return result;
  endfunction

  function automatic int stage_of(int step);
    return step / 8 + 1;
  endfunction

  // (g, k) of a step: stages 1 and 4 alternate the bank class
  function automatic int g_of(int step);
    int j;
    int low;
    int mid;
    int high;
    j = step % 8;
    low = j & 1;
    mid = (j >> 1) & 1;
    high = j >> 2;
    case (stage_of(step))
      1: return ((low ^ high) << 2) | (mid << 1) | high;
      2: return (mid << 1) | high;
      3: return high;
      default: return 0;
    endcase
  endfunction

  function automatic int k_of(int step);
    int j;
    int low;
    int mid;
    int high;
    j = step % 8;
    low = j & 1;
    mid = (j >> 1) & 1;
    high = j >> 2;
    case (stage_of(step))
      1: return 0;
      2: return low;
      3: return (low << 1) | mid;
      default: return ((low ^ high) << 2) | (mid << 1) | high;
    endcase
  endfunction

  // Stage-t element (g, k) sits in entry g + G * bitrev(k), so a butterfly
  // reads and writes entries g + 2G * bitrev(k) over t - 1 bits, and G above it
  function automatic int entry_a_of(int step);
    int t;
    t = stage_of(step);
    return g_of(step) + 2 * (16 >> t) * bit_reverse(k_of(step), t - 1);
  endfunction

  function automatic int entry_b_of(int step);
    return entry_a_of(step) + (16 >> stage_of(step));
  endfunction

  function automatic int butterfly_exp(int step, int k1);
    int t;
    t = stage_of(step);
    return ((k1 + 16 * k_of(step)) << (4 - t)) % 256;
  endfunction

  function automatic bit turned_step(int step);
    int t;
    t = stage_of(step);
    return t >= 2 && k_of(step) >= (1 << (t - 2));
  endfunction

  // The token table
  int token_stage [TOKENS] = '{1, 2, 3, 3, 4, 4, 4, 4};
  int token_k [TOKENS] = '{0, 0, 0, 1, 0, 1, 2, 3};
  int token_last [TOKENS] = '{7, 15, 21, 23, 25, 29, 27, 31};
  int step_token [32] = '{0, 0, 0, 0, 0, 0, 0, 0,
                          1, 1, 1, 1, 1, 1, 1, 1,
                          2, 2, 3, 3, 2, 2, 3, 3,
                          4, 4, 6, 6, 5, 5, 7, 7};

  function automatic int token_exp(int token, int k1);
    return ((k1 + 16 * token_k[token]) << (4 - token_stage[token])) % 256;
  endfunction

  // Step of the stage-1 butterfly that writes an entry
  function automatic int find_writer(int entry);
    for (int s = 0; s < 8; s++) begin
      if (entry_a_of(s) == entry || entry_b_of(s) == entry) begin
        return s;
      end
    end
    return -1;
  endfunction

  // DFT d of a lane: pass d / LINES, line from every LANES-th count
  function automatic int line_of(int lane, int d);
    int count;
    count = lane + LANES * (d % LINES);
    return count ^ ((count >> 2) & 1);
  endfunction

  function automatic bit merged_of(int d);
    return d / LINES >= 2;
  endfunction

  function automatic int k1_of(int lane, int d);
    return merged_of(d) ? line_of(lane, d) : 0;
  endfunction

  // Reset for the next cycle, set by the directed cases; +trace lists the issues
  bit     core_reset = 1'b1;
  bit     trace = 1'b0;

  // Lanes
  bit     running = 1'b0;
  int     start_count = 0;
  int     dft [LANES];
  int     step [LANES];
  int     hold_count [LANES][16];
  int     written = 0;
  bit     settling = 1'b0;
  int     settle_count = 0;

  function automatic int number_of(int lane);
    return dft[lane] / LINES;
  endfunction

  function automatic bit busy_of(int lane);
    return running && dft[lane] < DFTS;
  endfunction

  function automatic int delay_of(int lane);
    return (start_count < OFFSET * lane) ? OFFSET * lane - start_count : 0;
  endfunction

  // Stalls: a hold from a directed case, and short and long random ones. A
  // lane stalls at random only while the other lanes run, since two lanes
  // held together in stages 2 and 3 can stop a group for good.
  bit hold_lane [LANES];
  int stall_percent = 0;
  int long_percent = 0;
  int long_min = 8;
  int long_max = 40;
  int stall_left [LANES];

  // Shadow of the register file, and what each lane's entries must hold
  logic [31:0] shadow [RF_ENTRIES];
  logic [31:0] data_expect [LANES][16];
  int          data_serial = 0;
  int          write_due [$];
  int          write_entry [$];
  logic [31:0] write_word [$];

  // Reads of the butterflies issued in the previous cycle
  bit          read_c [LANES];
  int          read_c_entry [LANES];
  logic [31:0] read_c_word [LANES];
  int          read_c_token [LANES];
  bit          read_ab [LANES];
  int          read_a_entry [LANES];
  int          read_b_entry [LANES];
  logic [31:0] read_a_word [LANES];
  logic [31:0] read_b_word [LANES];

  // Reference allocation: tokens by lane, DFT and token number
  bit  token_valid [LANES][TOKENS];
  int  token_dft [LANES][TOKENS];
  int  token_place [LANES][TOKENS];
  bit  reference_coef [RF_ENTRIES];
  bit  reference_claimed [LANES][16];
  bit  decided [2];
  int  decided_entry [2];
  int  decided_exp = 0;
  logic [7:0] last_exp;
  logic       last_inverse;

  // Counts of a run
  int  loads = 0;
  int  rewrites = 0;
  int  longest_wait = 0;
  int  wait_bound = -1;
  int  waiting [LANES];
  int  wait_histogram [40];
  int  quiet = 0;
  bit  loaded_before [LANES][DFTS][TOKENS];
  longint group_first;
  longint group_cycles;
  int  group_loads;
  int  group_rewrites;
  int  group_waits;
  int  group_longest;
  bit  group_bounded;
  int  coverage [LANES][2][5];
  int  choices [4];

  function automatic bit present(int lane, int d, int token);
    return token_valid[lane][token] && token_dft[lane][token] == d;
  endfunction

  task automatic clear_reference();
    for (int l = 0; l < LANES; l++) begin
      for (int t = 0; t < TOKENS; t++) begin
        token_valid[l][t] = 1'b0;
      end
      for (int e = 0; e < 16; e++) begin
        reference_claimed[l][e] = 1'b0;
      end
    end
    for (int x = 0; x < RF_ENTRIES; x++) begin
      reference_coef[x] = 1'b0;
    end
    decided[0] = 1'b0;
    decided[1] = 1'b0;
  endtask

  task automatic idle_lanes();
    running = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      dft[l] = DFTS;
      step[l] = 0;
      waiting[l] = 0;
      stall_left[l] = 0;
      read_c[l] = 1'b0;
      read_ab[l] = 1'b0;
      for (int e = 0; e < 16; e++) begin
        hold_count[l][e] = 0;
      end
    end
  endtask

  // A group of four passes in one direction, as group_start does it
  task automatic start_group(bit direction);
    forward = direction;
    running = 1'b1;
    start_count = 0;
    written = 0;
    settling = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      dft[l] = 0;
      step[l] = 0;
      waiting[l] = 0;
      for (int d = 0; d < DFTS; d++) begin
        for (int t = 0; t < TOKENS; t++) begin
          loaded_before[l][d][t] = 1'b0;
        end
      end
    end
    group_first = cycle + 1;
    group_loads = 0;
    group_rewrites = 0;
    group_waits = 0;
    group_longest = 0;
    group_bounded = stall_percent == 0 && long_percent == 0;
  endtask

  function automatic bit group_done();
    for (int l = 0; l < LANES; l++) begin
      if (dft[l] < DFTS) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Entry for a token: an unclaimed one from the lane whose free entries live
  // longest, written last in stage 1 (lowest if the lane has no DFT left);
  // else the lowest whose writer issued a cycle ago; else the lowest with two
  // cycles or more in flight
  int stage1_last [16] = '{3, 11, 7, 15, 1, 9, 5, 13, 6, 14, 2, 10, 4, 12, 0, 8};

  function automatic bit free_entry(int lane, int e);
    return !reference_coef[16 * lane + e] && !reference_claimed[lane][e];
  endfunction

  function automatic int choose_entry(output int branch);
    int lane_pick;
    int lane_key;
    branch = 0;
    lane_pick = -1;
    lane_key = -1;
    for (int l = 0; l < LANES; l++) begin
      bit any;
      int key;
      any = 1'b0;
      for (int e = 0; e < 16; e++) begin
        any |= free_entry(l, e);
      end
      key = busy_of(l) ? (7 - step[l] + 32) % 32 + delay_of(l) : UNLIMITED;
      if (any && key > lane_key) begin
        lane_pick = l;
        lane_key = key;
      end
    end
    if (lane_pick >= 0) begin
      for (int n = 0; n < 16; n++) begin
        int e;
        e = busy_of(lane_pick) ? stage1_last[n] : n;
        if (free_entry(lane_pick, e)) begin
          return 16 * lane_pick + e;
        end
      end
    end
    branch = 1;
    for (int x = 0; x < RF_ENTRIES; x++) begin
      if (!reference_coef[x] && reference_claimed[x / 16][x % 16] && hold_count[x / 16][x % 16] == READ_BACK - 1) begin
        return x;
      end
    end
    branch = 2;
    for (int x = 0; x < RF_ENTRIES; x++) begin
      if (!reference_coef[x] && reference_claimed[x / 16][x % 16] && hold_count[x / 16][x % 16] >= 2) begin
        return x;
      end
    end
    branch = 3;
    return -1;
  endfunction

  // One clock cycle of the lanes, the shadow RF and the reference, done at the
  // falling edge; the directed cases change their settings at the rising edge
  task automatic cycle_work();
    bit          want;
    int          want_lane;
    int          want_urgency;
    int          want_dft;
    int          want_token;
    int          best;
    int          branch;
    bit          issue [LANES];
    bit          stalled_now [LANES];
    int          lagging;

    cycle++;
    rst = core_reset;

    // Exponent of the last cycle's decision, L write of the one before
    if (decided[0] && !rst) begin
      check(tw_exp == 8'(decided_exp), $sformatf("tw_exp %0d, the rules give %0d", tw_exp, decided_exp));
    end
    check(load_en === decided[1], $sformatf("load_en %b, the rules give %b", load_en, decided[1]));
    if (load_en === 1'b1 && decided[1]) begin
      check(load_entry == RF_AW'(decided_entry[1]), $sformatf("L write to entry %0d, the rules give %0d", load_entry, decided_entry[1]));
    end
    if (load_en === 1'b1 && !rst) begin
      shadow[load_entry] = twiddle_word(last_exp, last_inverse);
      loads++;
      group_loads++;
    end

    // Lane results due now; no data write may land on a coefficient
    for (int n = write_due.size() - 1; n >= 0; n--) begin
      if (write_due[n] == cycle) begin
        if (!rst) begin
          check(entry_coef[write_entry[n]] === 1'b0, $sformatf("data write to entry %0d, which holds a coefficient", write_entry[n]), 3);
          shadow[write_entry[n]] = write_word[n];
        end
        write_due.delete(n);
        write_entry.delete(n);
        write_word.delete(n);
      end
    end

    // Operand reads of the butterflies issued in the last cycle
    for (int l = 0; l < LANES; l++) begin
      if (read_c[l] && !rst) begin
        check(shadow[read_c_entry[l]] === read_c_word[l],
              $sformatf("lane %0d C read of entry %0d finds %08h, token %0d needs %08h", l, read_c_entry[l],
                        shadow[read_c_entry[l]], read_c_token[l], read_c_word[l]), 1);
      end
      if (read_ab[l] && !rst) begin
        check(shadow[read_a_entry[l]] === read_a_word[l] && shadow[read_b_entry[l]] === read_b_word[l],
              $sformatf("lane %0d A/B read of entries %0d, %0d finds %08h %08h, expected %08h %08h", l, read_a_entry[l],
                        read_b_entry[l], shadow[read_a_entry[l]], shadow[read_b_entry[l]], read_a_word[l], read_b_word[l]), 2);
      end
      read_c[l] = 1'b0;
      read_ab[l] = 1'b0;
    end

    // Lane state into the unit
    for (int l = 0; l < LANES; l++) begin
      int d;
      d = (dft[l] < DFTS) ? dft[l] : DFTS - 1;
      lane_busy[l] = busy_of(l) && !rst;
      lane_delay[l] = 6'(delay_of(l));
      lane_step[l] = 5'(step[l]);
      lane_line[l] = 4'(line_of(l, d));
      lane_merged[l] = merged_of(d);
      next_valid[l] = d + 1 < DFTS;
      next_line[l] = 4'(line_of(l, (d + 1) % DFTS));
      next_merged[l] = merged_of((d + 1) % DFTS);
      lane_entry_a[l] = 4'(entry_a_of(step[l]));
      lane_entry_b[l] = 4'(entry_b_of(step[l]));
      lane_issue[l] = 1'b0;
      for (int e = 0; e < 16; e++) begin
        hold[l][e] = 3'(hold_count[l][e]);
      end
    end
    #1;

    // Claims and tokens as the rules have them
    for (int l = 0; l < LANES; l++) begin
      if (!rst) begin
        for (int e = 0; e < 16; e++) begin
          check(entry_claimed[l][e] === reference_claimed[l][e],
                $sformatf("lane %0d entry %0d: claim %b, the rules give %b", l, e, entry_claimed[l][e], reference_claimed[l][e]));
        end
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (busy_of(l) && !rst) begin
        bit has;
        has = present(l, dft[l], step_token[step[l]]);
        check(token_ready[l] === has, $sformatf("lane %0d step %0d: token_ready %b, the rules give %b", l, step[l], token_ready[l], has));
        if (has) begin
          check(token_entry[l] == RF_AW'(token_place[l][step_token[step[l]]]),
                $sformatf("lane %0d: token_entry %0d, the token is in %0d", l, token_entry[l], token_place[l][step_token[step[l]]]));
        end
      end
    end

    // The L port's decision by the rules: the nearer request, then the entry
    // with the longest life
    want = 1'b0;
    want_lane = 0;
    want_urgency = 0;
    want_dft = 0;
    want_token = 0;
    for (int l = 0; l < LANES; l++) begin
      int request_dft;
      int request_token;
      int urgency;
      bit missing;
      if (!busy_of(l) || rst) begin
        continue;
      end
      missing = 1'b0;
      request_dft = dft[l];
      request_token = step_token[step[l]];
      urgency = delay_of(l);
      if (!present(l, request_dft, request_token)) begin
        missing = 1'b1;
      end else if (step[l] < 31 || dft[l] + 1 < DFTS) begin
        request_dft = (step[l] < 31) ? dft[l] : dft[l] + 1;
        request_token = step_token[(step[l] + 1) % 32];
        urgency++;
        missing = !present(l, request_dft, request_token);
      end
      if (missing && urgency <= 1 && (!want || urgency < want_urgency)) begin
        want = 1'b1;
        want_lane = l;
        want_urgency = urgency;
        want_dft = request_dft;
        want_token = request_token;
      end
    end

    best = choose_entry(branch);
    if (want) begin
      choices[branch]++;
    end
    last_exp = tw_exp;
    last_inverse = !forward;

    // Issue
    for (int l = 0; l < LANES; l++) begin
      stalled_now[l] = 1'b0;
    end
    for (int l = 0; l < LANES; l++) begin
      bit allowed;
      bit operands;
      bit stalled;
      bit blocked;
      int t;
      issue[l] = 1'b0;
      if (!busy_of(l) || rst) begin
        continue;
      end
      t = stage_of(step[l]);
      allowed = delay_of(l) == 0 && !(t == 1 && number_of(l) >= 2 && written < number_of(l) - 1);
      operands = t == 1 || (hold_count[l][entry_a_of(step[l])] == 0 && hold_count[l][entry_b_of(step[l])] == 0);
      blocked = 1'b0;
      for (int other = 0; other < LANES; other++) begin
        if (other != l && (stall_left[other] > 0 || stalled_now[other])) begin
          blocked = 1'b1;
        end
      end
      if (!blocked && stall_left[l] == 0 && allowed && long_percent > 0 && $urandom_range(0, 999) < long_percent) begin
        stall_left[l] = $urandom_range(long_min, long_max);
      end
      stalled = hold_lane[l] || stall_left[l] > 0 || (!blocked && stall_percent > 0 && $urandom_range(0, 99) < stall_percent);
      stalled_now[l] = stalled && !hold_lane[l];
      if (stall_left[l] > 0) begin
        stall_left[l]--;
      end
      if (allowed && operands && !stalled) begin
        if (token_ready[l] === 1'b1) begin
          issue[l] = 1'b1;
          if (waiting[l] > longest_wait) begin
            longest_wait = waiting[l];
          end
          if (waiting[l] > group_longest) begin
            group_longest = waiting[l];
          end
          group_waits += waiting[l];
          wait_histogram[(waiting[l] < 39) ? waiting[l] : 39]++;
          if (wait_bound >= 0 && group_bounded) begin
            check(waiting[l] <= wait_bound, $sformatf("lane %0d step %0d waited %0d cycles for its token", l, step[l], waiting[l]));
          end
          waiting[l] = 0;
        end else begin
          waiting[l]++;
        end
      end
      lane_issue[l] = issue[l];
      if (issue[l] && trace) begin
        $display("issue %0d lane %0d dft %0d step %0d", cycle - group_first, l, dft[l], step[l]);
      end
    end

    // Reads in the next cycle, data writes eight cycles on
    for (int l = 0; l < LANES; l++) begin
      int t;
      int a;
      int b;
      int token;
      if (!issue[l]) begin
        continue;
      end
      t = stage_of(step[l]);
      a = entry_a_of(step[l]);
      b = entry_b_of(step[l]);
      token = step_token[step[l]];
      read_c[l] = 1'b1;
      read_c_entry[l] = int'(token_entry[l]);
      read_c_word[l] = twiddle_word(8'(token_exp(token, k1_of(l, dft[l]))), !forward);
      read_c_token[l] = token;
      check(turned(read_c_word[l], turned_step(step[l]) ? (forward ? 2'b01 : 2'b10) : 2'b00)
            === twiddle_word(8'(butterfly_exp(step[l], k1_of(l, dft[l]))), !forward),
            $sformatf("token %0d turned is not the twiddle of step %0d", token, step[l]));
      if (t > 1) begin
        read_ab[l] = 1'b1;
        read_a_entry[l] = 16 * l + a;
        read_b_entry[l] = 16 * l + b;
        read_a_word[l] = data_expect[l][a];
        read_b_word[l] = data_expect[l][b];
      end
      if (t < 4) begin
        for (int n = 0; n < 2; n++) begin
          int e;
          e = (n == 0) ? a : b;
          data_serial++;
          data_expect[l][e] = {16'(data_serial), 16'h7fff};
          write_due.push_back(int'(cycle) + WRITE_DELAY);
          write_entry.push_back(16 * l + e);
          write_word.push_back(data_expect[l][e]);
        end
      end
      if (step[l] == 8 || step[l] == 24) begin
        for (int other = 0; other < LANES; other++) begin
          if (other != l) begin
            coverage[l][step[l] / 16][busy_of(other) && delay_of(other) == 0 ? stage_of(step[other]) : 0]++;
          end
        end
      end
    end

    // Reference state at the clock edge: drops, last uses, claims, decision
    if (rst) begin
      clear_reference();
      idle_lanes();
      write_due.delete();
      write_entry.delete();
      write_word.delete();
      return;
    end
    for (int l = 0; l < LANES; l++) begin
      for (int t = 0; t < TOKENS; t++) begin
        int x;
        x = token_place[l][t];
        if (token_valid[l][t] && reference_claimed[x / 16][x % 16] && hold_count[x / 16][x % 16] <= 1) begin
          token_valid[l][t] = 1'b0;
          reference_coef[x] = 1'b0;
        end
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (issue[l]) begin
        int token;
        token = step_token[step[l]];
        if (step[l] == token_last[token]) begin
          token_valid[l][token] = 1'b0;
          reference_coef[token_place[l][token]] = 1'b0;
        end
        reference_claimed[l][entry_a_of(step[l])] = stage_of(step[l]) < 4;
        reference_claimed[l][entry_b_of(step[l])] = stage_of(step[l]) < 4;
      end
    end
    decided[1] = decided[0];
    decided_entry[1] = decided_entry[0];
    decided[0] = want && best >= 0;
    if (decided[0]) begin
      if (loaded_before[want_lane][want_dft][want_token]) begin
        rewrites++;
        group_rewrites++;
      end
      loaded_before[want_lane][want_dft][want_token] = 1'b1;
      token_valid[want_lane][want_token] = 1'b1;
      token_dft[want_lane][want_token] = want_dft;
      token_place[want_lane][want_token] = best;
      reference_coef[best] = 1'b1;
      decided_entry[0] = best;
      decided_exp = token_exp(want_token, k1_of(want_lane, want_dft));
    end

    // Lanes at the clock edge
    for (int l = 0; l < LANES; l++) begin
      for (int e = 0; e < 16; e++) begin
        if (issue[l] && stage_of(step[l]) < 4 && (e == entry_a_of(step[l]) || e == entry_b_of(step[l]))) begin
          hold_count[l][e] = READ_BACK - 1;
        end else if (hold_count[l][e] > 0) begin
          hold_count[l][e]--;
        end
      end
    end
    lagging = 4;
    for (int l = 0; l < LANES; l++) begin
      if (number_of(l) < lagging) begin
        lagging = number_of(l);
      end
    end
    if (running) begin
      if (!settling && lagging != written && lagging != 4) begin
        settling = 1'b1;
        settle_count = 6;
      end else if (settling) begin
        settle_count--;
        if (settle_count == 0) begin
          settling = 1'b0;
          written++;
        end
      end
      if (start_count < OFFSET * (LANES - 1)) begin
        start_count++;
      end
    end
    quiet++;
    for (int l = 0; l < LANES; l++) begin
      if (issue[l]) begin
        quiet = 0;
        step[l]++;
        if (step[l] == 32) begin
          step[l] = 0;
          dft[l]++;
        end
      end
    end
    if (running && group_done()) begin
      running = 1'b0;
      group_cycles = cycle - group_first + 1;
    end
  endtask

  always @(negedge clk) begin
    cycle_work();
  end

  task automatic run_cycle();
    @(posedge clk);
    #2;
  endtask

  // Runs the group to its end; a group that stops issuing for good fails
  task automatic finish_group(string what);
    quiet = 0;
    while (running && quiet < QUIET_LIMIT) begin
      run_cycle();
    end
    check(!running, $sformatf("%s: no butterfly issued for %0d cycles (lane steps %0d, %0d; requests without an entry %0d)",
                              what, QUIET_LIMIT, step[0], step[LANES - 1], choices[3]), 4);
    if (running) begin
      group_cycles = cycle - group_first + 1;
      reset_core(2);
    end
    $display("%s: %0d cycles, %0d L writes, %0d rewrites, %0d cycles of token waits, longest %0d",
             what, group_cycles, group_loads, group_rewrites, group_waits, group_longest);
  endtask

  task automatic run_group(bit direction, string what);
    start_group(direction);
    finish_group(what);
  endtask

  task automatic idle(int cycles);
    for (int n = 0; n < cycles; n++) begin
      run_cycle();
    end
  endtask

  task automatic reset_core(int cycles);
    core_reset = 1'b1;
    idle(cycles);
    core_reset = 1'b0;
  endtask

  task automatic no_stalls();
    stall_percent = 0;
    long_percent = 0;
    for (int l = 0; l < LANES; l++) begin
      hold_lane[l] = 1'b0;
    end
  endtask

  // Runs until a lane reaches a step of its DFT (or the group ends)
  task automatic run_to(int lane, int at_dft, int at_step);
    quiet = 0;
    while (running && (dft[lane] < at_dft || (dft[lane] == at_dft && step[lane] < at_step)) && quiet < QUIET_LIMIT) begin
      run_cycle();
    end
  endtask

  // Where a lane next reaches a step
  function automatic int target_dft(int lane, int at_step);
    return (step[lane] <= at_step) ? dft[lane] : dft[lane] + 1;
  endfunction

  // (a) Every entry claimed: both lanes held in stages 2 and 3, one after the other
  task automatic no_free_entry(int held, int first, string what);
    int second;
    second = 1 - first;
    start_group(1'b1);
    group_bounded = 1'b0;
    run_to(first, 1, 12);
    hold_lane[first] = 1'b1;
    run_to(second, target_dft(second, 12), 12);
    hold_lane[second] = 1'b1;
    check(step[0] >= 8 && step[0] < 24 && step[1] >= 8 && step[1] < 24, $sformatf("%s: both lanes in stages 2 and 3", what));
    idle(held);
    hold_lane[0] = 1'b0;
    hold_lane[1] = 1'b0;
    finish_group(what);
  endtask

  // Either lane held from every cycle of a DFT period, the other one running
  task automatic single_holds(int held);
    for (int l = 0; l < LANES; l++) begin
      for (int offset = 0; offset < 38; offset++) begin
        start_group(offset % 2 == 0);
        group_bounded = 1'b0;
        run_to(0, 2, 0);
        idle(offset);
        hold_lane[l] = 1'b1;
        idle(held);
        hold_lane[l] = 1'b0;
        finish_group($sformatf("lane %0d held %0d cycles from cycle %0d of a DFT", l, held, offset));
      end
    end
  endtask

  // (b) The start of stage 2 and stage 4 against every stage of the other lane
  task automatic phase_sweep();
    for (int late = 0; late < 36; late++) begin
      start_group(late % 2 == 0);
      group_bounded = 1'b0;
      hold_lane[LANES - 1] = 1'b1;
      idle(OFFSET + late);
      hold_lane[LANES - 1] = 1'b0;
      run_to(0, 3, 0);
      // hold lane 0 before a stage start while the other lane moves on
      hold_lane[0] = 1'b1;
      idle(late % 9);
      hold_lane[0] = 1'b0;
      run_to(0, 3, 24);
      hold_lane[0] = 1'b1;
      idle(late % 7);
      hold_lane[0] = 1'b0;
      finish_group($sformatf("phase sweep, lane 1 %0d cycles late", late));
    end
  endtask

  initial begin
    string run;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("run=%s", run)) begin
      run = "all";
    end
    for (int x = 0; x < RF_ENTRIES; x++) begin
      shadow[x] = {16'(x), 16'h7fff};
    end
    for (int l = 0; l < LANES; l++) begin
      hold_lane[l] = 1'b0;
      for (int e = 0; e < 16; e++) begin
        data_expect[l][e] = shadow[16 * l + e];
      end
    end
    for (int n = 0; n < 40; n++) begin
      wait_histogram[n] = 0;
    end
    for (int n = 0; n < 4; n++) begin
      choices[n] = 0;
    end
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < 2; s++) begin
        for (int t = 0; t < 5; t++) begin
          coverage[l][s][t] = 0;
        end
      end
    end
    clear_reference();
    idle_lanes();
    idle(4);
    core_reset = 1'b0;

    // The order against the token table: each stage covers its butterflies
    // once, and every butterfly's token is its k less the turned part
    for (int t = 1; t <= 4; t++) begin
      bit seen [8][8];
      int distinct;
      distinct = 0;
      for (int g = 0; g < 8; g++) begin
        for (int k = 0; k < 8; k++) begin
          seen[g][k] = 1'b0;
        end
      end
      for (int s = 8 * (t - 1); s < 8 * t; s++) begin
        if (g_of(s) < (16 >> t) && k_of(s) < (1 << (t - 1)) && !seen[g_of(s)][k_of(s)]) begin
          distinct++;
        end
        seen[g_of(s)][k_of(s)] = 1'b1;
        check(token_stage[step_token[s]] == t && token_k[step_token[s]] == ((t == 1) ? 0 : k_of(s) % (1 << (t - 2))),
              $sformatf("step %0d is not a butterfly of token %0d", s, step_token[s]));
        check(s <= token_last[step_token[s]], $sformatf("step %0d after the last use of its token", s));
      end
      check(distinct == 8, $sformatf("stage %0d covers its butterflies once", t));
    end

    // The specification's entry order is the stage-1 writers, last first
    for (int n = 0; n < 16; n++) begin
      check(find_writer(stage1_last[n]) == 7 - n / 2 && (n % 2 == 0 || stage1_last[n] == stage1_last[n - 1] + 8),
            $sformatf("entry %0d of the stage-1 order", stage1_last[n]));
    end

    // Groups without stalls give the wait bound and the L write count
    no_stalls();
    run_group(1'b1, "forward, no stalls");
    run_group(1'b0, "inverse, no stalls");
    wait_bound = longest_wait;
    $display("token wait bound from the groups without stalls: %0d cycles", wait_bound);
    check(wait_bound <= 16, "token wait within the specification's 16 cycles");

    if (run == "all" || run == "directed") begin
      // (c) phase changes: direction flips right after a group, and after a pause
      for (int gap = 0; gap < 4; gap++) begin
        run_group(gap % 2 == 1, $sformatf("back to back, gap %0d", gap));
        idle(gap);
      end
      idle(300);
      run_group(1'b1, "after a pause");

      // (d) core reset in the middle of a group, then a clean group
      for (int n = 0; n < 6; n++) begin
        start_group(n % 2 == 0);
        idle(30 + 97 * n);
        reset_core(1 + n % 3);
        check(load_en === 1'b0 && token_ready === '0 && entry_coef === '0, "unit clear after reset");
        run_group(n % 2 == 1, "after a core reset");
      end

      // (b) stage starts against the other lane's stages
      phase_sweep();
      for (int l = 0; l < LANES; l++) begin
        for (int s = 0; s < 2; s++) begin
          for (int t = 1; t <= 4; t++) begin
            check(coverage[l][s][t] > 0, $sformatf("lane %0d started stage %0d with the other lane in stage %0d", l, 2 + 2 * s, t));
          end
        end
      end

      // (a) every entry claimed: both lanes held in stages 2 and 3 for a
      // few cycles, and either lane held long while the other runs
      for (int held = 1; held <= 4; held++) begin
        no_free_entry(held, held % 2, $sformatf("both lanes held %0d cycles in stages 2 and 3", held));
      end
      single_holds(8);
      single_holds(40);
    end

    // Both lanes held until every result has landed
    if (run == "held") begin
      for (int held = 5; held <= 40; held += (held < 12) ? 1 : 14) begin
        no_free_entry(held, held % 2, $sformatf("both lanes held %0d cycles in stages 2 and 3", held));
      end
    end

    if (run == "all" || run == "random") begin
      // (e) random stalls, short and long, one lane at a time
      for (int n = 0; n < 24; n++) begin
        stall_percent = (n % 4) * 10;
        long_percent = (n % 3) * 20;
        long_min = 2;
        long_max = (n % 2 == 0) ? 12 : 60;
        run_group(n % 2 == 0, $sformatf("random group %0d", n));
        if (n % 5 == 4) begin
          idle($urandom_range(0, 40));
        end
      end
      no_stalls();
    end

    $display("L writes %0d, rewrites %0d", loads, rewrites);
    $display("entries chosen: unclaimed %0d, writer a cycle ago %0d, two cycles or more in flight %0d, none %0d",
             choices[0], choices[1], choices[2], choices[3]);
    if (run == "all") begin
      check(choices[0] > 0 && choices[1] > 0 && choices[2] > 0, "every kind of entry chosen");
    end
    begin
      int more;
      more = 0;
      for (int n = 3; n < 40; n++) begin
        more += wait_histogram[n];
      end
      $display("butterflies by cycles of token wait: 0: %0d, 1: %0d, 2: %0d, 3 or more: %0d (longest %0d)", wait_histogram[0],
               wait_histogram[1], wait_histogram[2], more, longest_wait);
    end
    $display("failures: rules %0d, C reads %0d, A/B reads %0d, data writes onto a coefficient %0d, groups stalled %0d",
             failed_kind[0], failed_kind[1], failed_kind[2], failed_kind[3], failed_kind[4]);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200000000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
