// Pilot ingress: slot start, beat counting, LS estimates and mirror extension.
// Beats enter a four-entry FIFO whose ready is a register, so the pilot port
// never waits on the bank arbitration. Each popped pilot is descrambled with
// two Gold bits and then written to every extended point of its segment, one
// point of both streams a cycle, before the segment record goes to the
// sequencer.
module chest_ingress
  import chest_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  cfg_t        cfg,
  input  cfg_t        cfg_pending,
  input  logic        slot_idle,
  output logic        slot_start,
  output logic        last_err,

  input  logic        pil_valid,
  output logic        pil_ready,
  input  logic [63:0] pil_data,
  input  logic        pil_last,

  output logic        ing_valid,
  output logic        ing_half,
  output logic [7:0]  ing_pos,
  output logic [31:0] ing_d0,
  output logic [31:0] ing_d1,
  input  logic        ing_ready,

  output logic        seg_valid,
  output logic        seg_half,
  output logic        seg_sym,
  output logic [2:0]  seg_index,
  output logic        seg_last,
  output logic [7:0]  seg_pilots,
  output logic [10:0] seg_first,
  input  logic        seg_ready,

  input  logic        half_free,
  input  logic        half_free_id
);

  localparam int DEPTH = 4;

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    RUN
  } plan_t;

  function automatic logic [17:0] signed_sum(logic [15:0] a, logic negate_a, logic [15:0] b, logic negate_b);
    logic [17:0] ta;
    logic [17:0] tb;
    ta = {{2{a[15]}}, a};
    tb = {{2{b[15]}}, b};
    return (negate_a ? -ta : ta) + (negate_b ? -tb : tb);
  endfunction

  // rne(v, 1), where only +32768 leaves the 16-bit range
  function automatic logic [15:0] halve(logic [17:0] v);
    logic [17:0] r;
    r = {v[17], v[17:1]} + {17'd0, v[1] & v[0]};
    return (r == 18'd32768) ? 16'h7fff : r[15:0];
  endfunction

  // Pilot port and slot start
  logic        push;
  logic        in_slot;
  logic        in_slot_next;
  logic [11:0] beats_left;
  logic [2:0]  count;
  logic [1:0]  wr_ptr;
  logic [1:0]  rd_ptr;
  logic [64:0] fifo [DEPTH];
  logic        pop;

  assign push = pil_valid && pil_ready;
  assign slot_start = push && !in_slot;
  assign in_slot_next = push ? (!in_slot || (beats_left != 12'd1)) : in_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_slot <= 1'b0;
      pil_ready <= 1'b0;
      count <= 3'd0;
      wr_ptr <= 2'd0;
      rd_ptr <= 2'd0;
    end else begin
      in_slot <= in_slot_next;
      pil_ready <= ({1'b0, count} + {3'd0, push} < 4'(DEPTH)) && (in_slot_next || (cfg_pending.enable && slot_idle));
      count <= count + {2'd0, push} - {2'd0, pop};
      if (push) begin
        wr_ptr <= wr_ptr + 2'd1;
      end
      if (pop) begin
        rd_ptr <= rd_ptr + 2'd1;
      end
    end
  end

  // The slot's beat count comes from the copy that the start puts in force
  always_ff @(posedge clk) begin
    if (slot_start) begin
      beats_left <= {cfg_pending.nprb_div4, 5'd0} + {1'b0, cfg_pending.nprb_div4, 4'd0} - 12'd1;
    end else if (push) begin
      beats_left <= beats_left - 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo[wr_ptr] <= {pil_last, pil_data};
    end
  end

  // Segment plan
  plan_t       plan;
  logic        sym;
  logic [2:0]  index;
  logic [8:0]  prb_left;
  logic [10:0] first_pilot;
  logic [5:0]  prbs;
  logic [7:0]  pilots;
  logic        last_seg;
  logic [7:0]  m;
  logic [5:0]  pattern;
  logic [8:0]  band;
  logic        symbol_head;
  logic        end_pilot;

  assign pattern = (index[0] || index == 3'd6) ? 6'd36 : 6'd40;
  assign band = {cfg.nprb_div4, 2'b00};
  assign symbol_head = (index == 3'd0) && (m == 8'd0);
  assign end_pilot = (m == pilots - 8'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      plan <= IDLE;
    end else begin
      case (plan)
        IDLE: plan <= (count != 3'd0) ? SETUP : IDLE;
        SETUP: plan <= RUN;
        default: plan <= (pop && end_pilot && last_seg && sym) ? IDLE : ((pop && end_pilot) ? SETUP : RUN);
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (plan == IDLE) begin
      sym <= 1'b0;
      index <= 3'd0;
      first_pilot <= 11'd0;
      prb_left <= band;
      m <= 8'd0;
    end else if (plan == SETUP) begin
      last_seg <= (prb_left <= {3'd0, pattern});
      prbs <= (prb_left <= {3'd0, pattern}) ? prb_left[5:0] : pattern;
      pilots <= ((prb_left <= {3'd0, pattern}) ? {prb_left[5:0], 2'b00} + {1'b0, prb_left[5:0], 1'b0} : {pattern, 2'b00} + {1'b0, pattern, 1'b0});
    end else if (pop) begin
      m <= end_pilot ? 8'd0 : m + 8'd1;
      if (end_pilot && last_seg) begin
        sym <= !sym;
        index <= 3'd0;
        first_pilot <= 11'd0;
        prb_left <= band;
      end else if (end_pilot) begin
        index <= index + 3'd1;
        first_pilot <= first_pilot + {3'd0, pilots};
        prb_left <= prb_left - {3'd0, prbs};
      end
    end
  end

  // Descrambling sums of y * (s0 - j s1)
  logic [64:0] head;
  logic [1:0]  gold_bits;
  logic        gold_ready;
  logic        stage_valid;
  logic        stage_begin;
  logic        stage_end;
  logic [7:0]  stage_m;
  logic [8:0]  stage_pos2;
  logic [17:0] stage_sum [4];
  logic        take;

  assign head = fifo[rd_ptr];
  assign pop = (plan == RUN) && (count != 3'd0) && (!stage_valid || take) && (!symbol_head || gold_ready);

  chest_gold u_gold (
    .clk,
    .rst,
    .cfg,
    .cfg_pending,
    .slot_start,
    .take(pop),
    .first(symbol_head),
    .ready(gold_ready),
    .bits(gold_bits)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      last_err <= 1'b0;
    end else begin
      stage_valid <= pop || (stage_valid && !take);
      last_err <= pop && (head[64] != (end_pilot && last_seg));
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      stage_m <= m;
      stage_pos2 <= {pilots, 1'b0} - 9'd1 - {1'b0, m};
      stage_begin <= (m == 8'd0);
      stage_end <= end_pilot;
      stage_sum[0] <= signed_sum(head[15:0], gold_bits[0], head[31:16], gold_bits[1]);
      stage_sum[1] <= signed_sum(head[31:16], gold_bits[0], head[15:0], !gold_bits[1]);
      stage_sum[2] <= signed_sum(head[47:32], gold_bits[0], head[63:48], gold_bits[1]);
      stage_sum[3] <= signed_sum(head[63:48], gold_bits[0], head[47:32], !gold_bits[1]);
    end
  end

  // Point writer
  // A pilot m goes to points m + k * 2P and then to 2P - 1 - m + k * 2P, for
  // every k that stays below 256.
  logic [8:0] pos;
  logic [8:0] pos2;
  logic       second;
  logic       pilot_end;
  logic [9:0] step;
  logic       finished;
  logic       vacant;
  logic       new_half;
  logic [1:0] busy;

  assign step = {1'b0, pos} + {1'b0, seg_pilots, 1'b0};
  assign finished = (step[9:8] != 2'd0) && (second || pos2[8]);
  assign vacant = !ing_valid || (ing_ready && finished);
  assign new_half = (sym || index != 3'd0) && !seg_half;
  assign take = stage_valid && vacant && (!stage_begin || (!ing_valid && !seg_valid && !busy[new_half]));
  assign ing_pos = pos[7:0];
  assign ing_half = seg_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      ing_valid <= 1'b0;
      seg_valid <= 1'b0;
      busy <= 2'b00;
    end else begin
      ing_valid <= take || (ing_valid && !(ing_ready && finished));
      seg_valid <= (ing_valid && ing_ready && finished && pilot_end) || (seg_valid && !seg_ready);
      for (int h = 0; h < 2; h++) begin
        if (take && stage_begin && new_half == h[0]) begin
          busy[h] <= 1'b1;
        end else if (half_free && half_free_id == h[0]) begin
          busy[h] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      pos <= {1'b0, stage_m};
      pos2 <= stage_pos2;
      second <= 1'b0;
      pilot_end <= stage_end;
      ing_d0 <= {halve(stage_sum[1]), halve(stage_sum[0])};
      ing_d1 <= {halve(stage_sum[3]), halve(stage_sum[2])};
    end else if (ing_valid && ing_ready) begin
      if (step[9:8] != 2'd0) begin
        pos <= pos2;
        second <= 1'b1;
      end else begin
        pos <= step[8:0];
      end
    end
  end

  // Segment record, loaded with the segment's first pilot
  always_ff @(posedge clk) begin
    if (take && stage_begin) begin
      seg_half <= new_half;
      seg_sym <= sym;
      seg_index <= index;
      seg_last <= last_seg;
      seg_pilots <= pilots;
      seg_first <= first_pilot;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push && count == 3'(DEPTH)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) seg_valid |-> !ing_valid);

endmodule
