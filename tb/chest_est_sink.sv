`timescale 1ns/1ps

// Estimate stream sink: takes beats and checks each against the case file
module chest_est_sink (
  input  logic         clk,
  input  logic         probe,
  input  longint       edges,
  input  logic         est_valid,
  input  logic [127:0] est_data,
  input  logic         est_last,
  output logic         est_ready
);
  import chest_tb_pkg::*;

  logic [128:0] beats [EST_DEPTH];

  // Slots expected, in order
  int queue_first [$];
  int queue_count [$];
  int queue_seq [$];
  int queue_pilots [$];

  // Settings from the test; nothing is taken or judged before the resets have acted
  bit enabled = 0;
  int ready_percent = 100;
  bit hold = 0;
  bit hold_last = 0;
  bit stable_check = 1;
  logic [31:0] random_state = 32'h7F4A_7C15;

  // Long stalls: each cycle starts one with a chance of 1 in stall_odds
  int stall_odds = 0;
  int stall_min = 200;
  int stall_max = 1000;
  int stall_left = 0;
  int stalls = 0;

  // Slot being checked
  bit active = 0;
  int first = 0;
  int count = 0;
  int index = 0;
  int seq = -1;
  int pilots = 0;

  // Results for the test
  longint end_edge [MAX_SEQ];
  real end_time_ns [MAX_SEQ];
  bit done [MAX_SEQ];
  int slots_done = 0;
  int beats_taken = 0;
  longint valid_cycles = 0;
  longint refused_cycles = 0;
  int errors = 0;
  real now_ns;
  int reported = 0;

  // Last beat offered and not taken
  bit pending = 0;
  logic [128:0] pending_beat;

  task automatic load(input string path);
    $readmemh(path, beats);
  endtask

  task automatic seed(input int value);
    random_state = xorshift(32'(value) ^ 32'h85EB_CA6B);
  endtask

  function automatic void expect_slot(input int slot_first, input int slot_count, input int slot_seq,
                                      input int slot_pilots);
    queue_first.push_back(slot_first);
    queue_count.push_back(slot_count);
    queue_seq.push_back(slot_seq);
    queue_pilots.push_back(slot_pilots);
  endfunction

  // The core dropped the slot: forget the beats it still owed
  function automatic void abort();
    queue_first.delete();
    queue_count.delete();
    queue_seq.delete();
    queue_pilots.delete();
    active = 0;
    index = 0;
    pending = 0;
  endfunction

  function automatic bit draw(input int percent);
    random_state = xorshift(random_state);
    return (random_state % 100) < percent;
  endfunction

  function automatic int roll(input int range);
    random_state = xorshift(random_state);
    return int'(random_state % 32'(range));
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (reported < 20) $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
    reported++;
  endfunction

  function automatic string part(input logic [31:0] word);
    return $sformatf("(%0d,%0d)", $signed(word[15:0]), $signed(word[31:16]));
  endfunction

  function automatic string describe(input logic [128:0] beat);
    return $sformatf("last %0d s0 even %s odd %s s1 even %s odd %s", beat[128], part(beat[31:0]),
                     part(beat[63:32]), part(beat[95:64]), part(beat[127:96]));
  endfunction

  task automatic check_beat(input logic [128:0] got);
    logic [128:0] want;
    int segment;
    int symbol;
    int pilot;
    want = beats[first + index];
    if (got !== want) begin
      beat_position(pilots, index, segment, symbol, pilot);
      fail($sformatf("slot %0d beat %0d (segment %0d, data symbol %0d, pilot %0d): expected %s, got %s",
                     seq, index, segment, symbol, pilot, describe(want), describe(got)));
    end
  endtask

  // Ready at the falling edge, handshake just before the rising edge
  initial begin
    est_ready = 0;
    for (int i = 0; i < MAX_SEQ; i++) done[i] = 0;
    forever begin
      @(negedge clk);
      if (!active && queue_first.size() > 0) begin
        first = queue_first.pop_front();
        count = queue_count.pop_front();
        seq = queue_seq.pop_front();
        pilots = queue_pilots.pop_front();
        index = 0;
        active = 1;
      end
      if (stall_left > 0) begin
        stall_left--;
      end else if (stall_odds > 0 && roll(stall_odds) == 0) begin
        stall_left = stall_min + roll(stall_max - stall_min + 1);
        stalls++;
      end
      if (!enabled || hold || stall_left > 0) est_ready = 0;
      else if (hold_last && active && index == count - 1) est_ready = 0;
      else est_ready = draw(ready_percent);

      @(posedge probe);
      if (!enabled) continue;
      if (est_valid === 1'b1) begin
        valid_cycles++;
        if (!est_ready) refused_cycles++;
      end
      if (stable_check && pending) begin
        if (est_valid !== 1'b1) fail("est_valid fell before its beat was taken");
        else if ({est_last, est_data} !== pending_beat) fail("est_data or est_last changed before the beat was taken");
      end
      pending = (est_valid === 1'b1) && !est_ready;
      pending_beat = {est_last, est_data};
      if (est_valid === 1'b1 && est_ready) begin
        beats_taken++;
        if (!active) begin
          fail($sformatf("estimate beat taken outside a slot: %s", describe({est_last, est_data})));
        end else begin
          check_beat({est_last, est_data});
          index++;
          if (index == count) begin
            end_edge[seq % MAX_SEQ] = edges + 1;
            // copy first: Verilator scales $realtime wrongly inside a cast
            now_ns = $realtime;
            end_time_ns[seq % MAX_SEQ] = now_ns + PROBE_LEAD_NS;
            done[seq % MAX_SEQ] = 1;
            slots_done++;
            active = 0;
          end
        end
      end
    end
  end

endmodule
