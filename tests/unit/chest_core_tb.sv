// Core of the block (every clk unit but the crossings) against the model's estimate beats
module chest_core_tb;
  import chest_pkg::*;

  localparam int TAG_W = 10;
  localparam int MAX_SLOTS = 8;
  localparam int MAX_PILOTS = 16384;
  localparam int MAX_BEATS = 65536;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #5 clk = !clk;

  // Cases
  string       run;
  logic [127:0] slot_words [3 * MAX_SLOTS];
  logic [64:0]  pilots [MAX_PILOTS];
  logic [128:0] expected [MAX_BEATS];
  int           slots;

  // Configuration: the slot start puts the pending copy in force
  cfg_t cfg_pending;
  cfg_t cfg;

  // Unit connections, as in the top
  logic        slot_start;
  logic        slot_done;
  logic        slot_idle;
  logic        last_err;
  logic [1:0]  cls0;
  logic [1:0]  cls1;
  logic        pil_valid;
  logic        pil_ready;
  logic [63:0] pil_data;
  logic        pil_last;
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

  logic                            work_half;
  logic [2*LANES-1:0]              xf_rd_en;
  logic [2*LANES-1:0][8:0]         xf_rd_addr;
  logic [2*LANES-1:0][31:0]        xf_rd_data;
  logic [2*LANES-1:0]              xf_wr_en;
  logic [2*LANES-1:0][8:0]         xf_wr_addr;
  logic [2*LANES-1:0][31:0]        xf_wr_data;
  logic                            unl_rd_en;
  logic [7:0]                      unl_rd_pos;
  logic [31:0]                     pair_d0;
  logic [31:0]                     pair_d1;

  logic [RF_READS-1:0]             rf_rd_en;
  logic [RF_READS-1:0][RF_AW-1:0]  rf_rd_addr;
  logic [RF_READS-1:0][31:0]       rf_rd_data;
  logic [RF_WRITES-1:0]            rf_wr_en;
  logic [RF_WRITES-1:0][RF_AW-1:0] rf_wr_addr;
  logic [RF_WRITES-1:0][31:0]      rf_wr_data;

  logic [LANES-1:0]                lane_in_valid;
  logic [LANES-1:0]                lane_in_interp;
  logic [LANES-1:0][31:0]          lane_in_a;
  logic [LANES-1:0][31:0]          lane_in_b;
  logic [LANES-1:0][31:0]          lane_in_c;
  logic [LANES-1:0][1:0]           lane_in_turn;
  logic [LANES-1:0][31:0]          lane_in_a2;
  logic [LANES-1:0][31:0]          lane_in_b2;
  logic [LANES-1:0][TAG_W-1:0]     lane_in_tag;
  logic [LANES-1:0]                lane_out_valid;
  logic [LANES-1:0][31:0]          lane_out_x;
  logic [LANES-1:0][31:0]          lane_out_y;
  logic [LANES-1:0][TAG_W-1:0]     lane_out_tag;

  logic [7:0]                      tw_exp;
  logic                            tw_inverse;
  logic [31:0]                     tw_data;
  logic                            wt_start;
  logic [3:0]                      wt_symbol;
  logic [1:0]                      wt_class;
  logic [15:0]                     wt_weight;
  logic                            wt_swap;
  logic                            wt_done;

  logic         pdp_start;
  logic         pdp_rd_valid;
  logic [7:0]   pdp_rd_k;
  logic         pdp_done;
  logic [255:0] keep_mask;
  logic [3:0]   exp0;
  logic [3:0]   exp1;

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

  logic         est_valid;
  logic         est_ready = 1'b1;
  logic [127:0] est_data;
  logic         est_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg <= '0;
    end else if (slot_start) begin
      cfg <= cfg_pending;
    end
  end

  chest_ingress u_ingress (
    .clk, .rst, .cfg, .cfg_pending, .slot_idle, .slot_start, .last_err,
    .pil_valid, .pil_ready, .pil_data, .pil_last,
    .ing_valid, .ing_half, .ing_pos, .ing_d0, .ing_d1, .ing_ready,
    .seg_valid, .seg_half, .seg_sym, .seg_index, .seg_last, .seg_pilots, .seg_first, .seg_ready,
    .half_free, .half_free_id
  );

  chest_tpose u_tpose (
    .clk, .rst, .scan_en, .work_half,
    .xf_rd_en, .xf_rd_addr, .xf_rd_data, .xf_wr_en, .xf_wr_addr, .xf_wr_data,
    .pdp_rd_valid, .pdp_rd_k, .unl_rd_en, .unl_rd_pos, .pair_d0, .pair_d1,
    .ing_valid, .ing_half, .ing_pos, .ing_d0, .ing_d1, .ing_ready
  );

  chest_seq #(.TAG_W(TAG_W)) u_seq (
    .clk, .rst, .slot_start, .slot_done, .slot_idle,
    .seg_valid, .seg_half, .seg_sym, .seg_index, .seg_last, .seg_pilots, .seg_first, .seg_ready,
    .half_free, .half_free_id,
    .work_half, .xf_rd_en, .xf_rd_addr, .xf_rd_data, .xf_wr_en, .xf_wr_addr, .xf_wr_data,
    .unl_rd_en, .unl_rd_pos, .pair_d0, .pair_d1,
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

  chest_rf u_rf (
    .clk, .rst, .scan_en,
    .rd_en(rf_rd_en), .rd_addr(rf_rd_addr), .rd_data(rf_rd_data),
    .wr_en(rf_wr_en), .wr_addr(rf_wr_addr), .wr_data(rf_wr_data)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    chest_lane #(.TAG_W(TAG_W)) u_lane (
      .clk, .rst, .scan_en,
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

  chest_twiddle u_twiddle (
    .clk, .rst, .tw_exp, .tw_inverse, .tw_data, .cfg,
    .wt_start, .wt_symbol, .wt_class, .wt_weight, .wt_swap, .wt_done
  );

  chest_pdp u_pdp (
    .clk, .rst, .scan_en, .cfg, .pdp_start, .pdp_rd_valid, .pdp_rd_k,
    .pdp_x0(pair_d0), .pdp_x1(pair_d1), .pdp_done, .keep_mask, .exp0, .exp1
  );

  chest_interp u_interp (
    .clk, .rst, .scan_en, .cfg, .slot_start,
    .unl_valid, .unl_d0, .unl_d1, .unl_last, .unl_ready,
    .unl_seg_sym, .unl_seg_index, .unl_seg_last, .unl_seg_pilots, .unl_seg_first,
    .ip_start, .ip_seg, .ip_done,
    .lane_in_valid(ip_lane_valid), .lane_in_a(ip_lane_a), .lane_in_b(ip_lane_b),
    .lane_in_a2(ip_lane_a2), .lane_in_b2(ip_lane_b2),
    .lane_out_valid(lane_out_valid[0]), .lane_out_x(lane_out_x[0]), .lane_out_y(lane_out_y[0]),
    .wt_start, .wt_symbol, .wt_class, .wt_weight, .wt_swap, .wt_done,
    .weight_load(ip_weight_load), .weight_entry(ip_weight_entry), .weight_word(ip_weight_word),
    .weight_read(ip_weight_read), .weight_read_entry(ip_weight_read_entry),
    .ip_valid, .ip_data, .ip_last, .ip_ready, .cls0, .cls1
  );

  chest_egress u_egress (
    .clk, .rst, .ip_valid, .ip_data, .ip_last, .ip_ready,
    .est_valid, .est_data, .est_last, .est_ready, .slot_done
  );

  // Source, sink and counts
  int slot_number = 0;
  int pilot_next = 0;
  int pilot_end = 0;
  int beat_next = 0;
  int beat_end = 0;
  int passed = 0;
  int failed = 0;
  int reported = 0;
  longint cycle = 0;
  longint first_pilot_cycle;
  longint last_estimate_cycle;

  // With +stall=P the source pauses and the sink refuses in about P percent of cycles.
  int   stall = 0;
  logic pil_gap = 1'b0;

  assign pil_valid = !rst && !pil_gap && pilot_next < pilot_end;
  assign pil_data = pilots[pilot_next][63:0];
  assign pil_last = pilots[pilot_next][64];

  always @(posedge clk) begin
    if (!pil_valid || pil_ready) begin
      pil_gap <= $urandom_range(99) < stall;
    end
    est_ready <= $urandom_range(99) >= stall;
  end

  task automatic load_slot(int number);
    cfg_pending = cfg_t'(slot_words[3 * number][CFG_W-1:0]);
    pilot_end = pilot_end + int'(slot_words[3 * number + 1]);
    beat_end = beat_end + int'(slot_words[3 * number + 2]);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (pil_valid && pil_ready) begin
      if (slot_start) begin
        first_pilot_cycle = cycle;
      end
      pilot_next <= pilot_next + 1;
    end
    if (est_valid && est_ready && !rst) begin
      if (beat_next >= beat_end) begin
        failed++;
        $display("FAIL slot %0d: estimate beat beyond the slot", slot_number);
      end else if ({est_last, est_data} === expected[beat_next]) begin
        passed++;
      end else begin
        failed++;
        if (reported < 20) begin
          reported++;
          $display("FAIL slot %0d beat %0d: got %0d %h, expected %h", slot_number, beat_next, est_last, est_data, expected[beat_next]);
        end
      end
      beat_next <= beat_next + 1;
      if (est_last) begin
        last_estimate_cycle = cycle;
        $display("slot %0d: %0d cycles from the first pilot beat to the last estimate beat",
                 slot_number, last_estimate_cycle - first_pilot_cycle + 1);
        slot_number <= slot_number + 1;
        if (slot_number + 1 < slots) begin
          load_slot(slot_number + 1);
        end
      end
    end
    if (last_err && !rst) begin
      failed++;
      $display("FAIL slot %0d: pil_last mismatch", slot_number);
    end
  end

  initial begin
    if (!$value$plusargs("run=%s", run)) begin
      run = "tests/cases/unit/core_small";
    end
    void'($value$plusargs("stall=%d", stall));
    for (int i = 0; i < 3 * MAX_SLOTS; i++) begin
      slot_words[i] = '0;
    end
    $readmemh({run, ".slots.hex"}, slot_words);
    $readmemh({run, ".pil.hex"}, pilots);
    $readmemh({run, ".est.hex"}, expected);
    slots = 0;
    while (slots < MAX_SLOTS && slot_words[3 * slots + 1] != 0) begin
      slots++;
    end
    if (slots == 0) begin
      $display("FAIL no slots in %s", run);
      $display("0 passed, 1 failed");
      $finish;
    end
    load_slot(0);
    repeat (12) @(posedge clk);
    rst <= 1'b0;
  end

  // Stop when every slot is out, or at the time-out
  initial begin
    longint limit;
    wait (slots > 0);
    limit = (stall > 0 ? 240000 : 80000) * slots;
    while (cycle < limit && slot_number < slots) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (slot_number < slots) begin
      failed++;
      $display("FAIL time-out in slot %0d after %0d cycles (beat %0d of %0d)", slot_number, cycle, beat_next, beat_end);
    end
    if (est_valid) begin
      failed++;
      $display("FAIL estimate beat after the last slot");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
