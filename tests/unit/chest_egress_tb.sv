// Unit test of chest_egress with random valid and ready
module chest_egress_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         ip_valid = 1'b0;
  logic [127:0] ip_data = '0;
  logic         ip_last = 1'b0;
  logic         ip_ready;
  logic         est_valid;
  logic [127:0] est_data;
  logic         est_last;
  logic         est_ready = 1'b0;
  logic         slot_done;

  chest_egress dut (.*);

  always #5 clk = !clk;

  int passed = 0;
  int failed = 0;
  int errors = 0;

  task automatic flag(string what);
    if (errors < 10) begin
      $display("FAIL %s at %0t", what, $time);
    end
    errors++;
  endtask

  int valid_pct = 100;
  int ready_pct = 100;

  // Source: beats numbered in order, every 37th closes a slot
  int          sent = 0;
  int          received = 0;
  int          dones = 0;
  int          lasts = 0;
  logic [127:0] expect_data [$];
  bit           expect_last [$];

  function automatic logic [127:0] beat(int n);
    return {32'(n), 32'($urandom), 32'($urandom), 32'(~n)};
  endfunction

  always @(negedge clk) begin
    if (!ip_valid || (ip_ready && !rst)) begin
      if (!rst && $urandom_range(0, 99) < valid_pct) begin
        ip_valid = 1'b1;
        ip_data = beat(sent);
        ip_last = (sent % 37 == 36);
      end else begin
        ip_valid = 1'b0;
        ip_data = 'x;
        ip_last = 1'bx;
      end
    end
    est_ready = ($urandom_range(0, 99) < ready_pct);
  end

  // The sink, and the stability rules of both ports
  logic         held_valid = 1'b0;
  logic [127:0] held_data;
  logic         held_last;
  bit           pending_done = 1'b0;
  bit           rst_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst) begin
      if (ip_valid && ip_ready) begin
        expect_data.push_back(ip_data);
        expect_last.push_back(ip_last);
        sent++;
      end
      if (held_valid && (!est_valid || est_data !== held_data || est_last !== held_last)) begin
        flag("estimate beat changed before it was taken");
      end
      if (slot_done !== pending_done) begin
        flag("slot_done not one cycle after the last beat");
      end
      if (slot_done) begin
        dones++;
      end
      pending_done = 1'b0;
      if (est_valid && est_ready) begin
        if (expect_data.size() == 0) begin
          flag("beat out of nothing");
        end else begin
          if (est_data !== expect_data[0] || est_last !== expect_last[0]) begin
            flag($sformatf("beat %0d is %h, expected %h", received, est_data, expect_data[0]));
          end
          void'(expect_data.pop_front());
          void'(expect_last.pop_front());
        end
        pending_done = est_last;
        if (est_last) begin
          lasts++;
        end
        received++;
      end
      held_valid = est_valid && !est_ready;
      held_data = est_data;
      held_last = est_last;
    end
    if (rst) begin
      held_valid = 1'b0;
      pending_done = 1'b0;
    end
    if (rst_seen && (est_valid || slot_done)) begin
      flag("est_valid or slot_done high in reset");
    end
    rst_seen = rst;
  end

  // ip_ready must not follow est_ready within a cycle
  always @(negedge clk) begin
    logic ready_then;
    #2;
    ready_then = ip_ready;
    est_ready = !est_ready;
    #1;
    if (ip_ready !== ready_then) begin
      flag("ip_ready follows est_ready combinationally");
    end
    est_ready = !est_ready;
  end

  task automatic phase(int vp, int rp, int cycles, string what);
    int start_received;
    int start_errors;
    valid_pct = vp;
    ready_pct = rp;
    start_received = received;
    start_errors = errors;
    repeat (cycles) @(negedge clk);
    if (errors == start_errors && received > start_received) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: %0d beats, %0d errors", what, received - start_received, errors - start_errors);
    end
  endtask

  initial begin
    int start_received;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // One beat a cycle when both sides are always ready
    valid_pct = 100;
    ready_pct = 100;
    repeat (20) @(negedge clk);
    start_received = received;
    repeat (1000) @(negedge clk);
    if (received - start_received == 1000) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL full rate: %0d beats in 1000 cycles", received - start_received);
    end

    phase(100, 50, 3000, "sink at half rate");
    phase(50, 100, 3000, "source at half rate");
    phase(80, 80, 5000, "both random");
    phase(100, 5, 3000, "sink mostly stalled");
    phase(30, 30, 3000, "both slow");

    // Reset with beats inside
    ready_pct = 0;
    valid_pct = 100;
    repeat (10) @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    expect_data.delete();
    expect_last.delete();
    rst = 1'b0;
    phase(90, 90, 3000, "after reset");

    // Drain, then compare slot counts
    valid_pct = 0;
    ready_pct = 100;
    repeat (20) @(negedge clk);
    if (dones == lasts && lasts > 100 && expect_data.size() == 0) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0d slot_done pulses for %0d last beats, %0d beats left", dones, lasts, expect_data.size());
    end

    $display("%0d beats, %0d slots", received, lasts);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("chest_egress_tb failed");
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $error("chest_egress_tb timed out");
    $finish;
  end

endmodule
