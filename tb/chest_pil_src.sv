`timescale 1ns/1ps

// Pilot stream source: plays queued slots of beats from the case file
module chest_pil_src (
  input  logic        clk,
  input  logic        probe,
  input  longint      edges,
  output logic        pil_valid,
  output logic [63:0] pil_data,
  output logic        pil_last,
  input  logic        pil_ready
);
  import chest_tb_pkg::*;

  logic [67:0] beats [PIL_DEPTH];

  // Slots waiting to be sent
  int queue_first [$];
  int queue_count [$];
  int queue_seq [$];

  // Settings from the test
  int valid_percent = 100;
  bit hold = 0;
  logic [31:0] random_state = 32'h2545_F491;

  // Long stalls: each cycle starts one with a chance of 1 in stall_odds
  int stall_odds = 0;
  int stall_min = 200;
  int stall_max = 1000;
  int stall_left = 0;
  int stalls = 0;

  // Slot being sent
  bit active = 0;
  int first = 0;
  int count = 0;
  int index = 0;
  int seq = -1;
  bit taken = 0;

  // Results for the test
  bit started [MAX_SEQ];
  longint first_edge [MAX_SEQ];
  int beats_taken = 0;
  longint ready_cycles = 0;
  longint idle_cycles = 0;

  task automatic load(input string path);
    $readmemh(path, beats);
  endtask

  task automatic seed(input int value);
    random_state = xorshift(32'(value) ^ 32'h9E37_79B9);
  endtask

  function automatic void send(input int slot_first, input int slot_count, input int slot_seq);
    queue_first.push_back(slot_first);
    queue_count.push_back(slot_count);
    queue_seq.push_back(slot_seq);
  endfunction

  // The core dropped its pilots: give up the slot being sent
  function automatic void abort();
    queue_first.delete();
    queue_count.delete();
    queue_seq.delete();
    active = 0;
    taken = 0;
    index = 0;
  endfunction

  function automatic bit draw(input int percent);
    random_state = xorshift(random_state);
    return (random_state % 100) < percent;
  endfunction

  function automatic int roll(input int range);
    random_state = xorshift(random_state);
    return int'(random_state % 32'(range));
  endfunction

  // Beat offer at the falling edge, handshake just before the rising edge
  initial begin
    for (int i = 0; i < MAX_SEQ; i++) started[i] = 0;
    pil_valid = 0;
    pil_data = '0;
    pil_last = 0;
    forever begin
      @(negedge clk);
      if (taken) begin
        taken = 0;
        pil_valid = 0;
        index++;
        if (index == count) active = 0;
      end
      if (!active && queue_first.size() > 0) begin
        first = queue_first.pop_front();
        count = queue_count.pop_front();
        seq = queue_seq.pop_front();
        index = 0;
        active = 1;
        pil_valid = 0;
      end
      if (stall_left > 0) begin
        stall_left--;
      end else if (stall_odds > 0 && roll(stall_odds) == 0) begin
        stall_left = stall_min + roll(stall_max - stall_min + 1);
        stalls++;
      end

      // A beat once offered stays until taken, whatever the stall
      if (!active) begin
        pil_valid = 0;
      end else if (!pil_valid) begin
        pil_data = beats[first + index][63:0];
        pil_last = beats[first + index][64];
        if (hold || stall_left > 0) pil_valid = 0;
        else pil_valid = draw(valid_percent);
      end

      @(posedge probe);
      if (active && pil_ready === 1'b1) begin
        ready_cycles++;
        if (!pil_valid) idle_cycles++;
      end
      if (active && pil_valid && pil_ready === 1'b1) begin
        taken = 1;
        beats_taken++;
        if (index == 0) begin
          first_edge[seq % MAX_SEQ] = edges + 1;
          started[seq % MAX_SEQ] = 1;
        end
      end
    end
  end

endmodule
