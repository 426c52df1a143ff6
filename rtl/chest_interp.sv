// Hold RAMs, interpolation and Doppler classes.
// Unloaded estimates are packed eight to a word into the stream's hold RAM.
// For a segment we read h1 and h2 a word pair at a time into shift registers
// and issue one interpolation a cycle to lane 0, with the next segment's
// first pilot kept aside for the last odd mean of each symbol. Results wait in
// a credit-checked FIFO that pairs e[m] with e[m+1], so back-pressure from the
// egress stops the issue before anything the lane has in flight is lost.
module chest_interp
  import chest_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  cfg_t         cfg,
  input  logic         slot_start,

  input  logic         unl_valid,
  input  logic [31:0]  unl_d0,
  input  logic [31:0]  unl_d1,
  input  logic         unl_last,
  output logic         unl_ready,
  input  logic         unl_seg_sym,
  input  logic [2:0]   unl_seg_index,
  input  logic         unl_seg_last,
  input  logic [7:0]   unl_seg_pilots,
  input  logic [10:0]  unl_seg_first,

  input  logic         ip_start,
  input  logic [2:0]   ip_seg,
  output logic         ip_done,

  output logic         lane_in_valid,
  output logic [31:0]  lane_in_a,
  output logic [31:0]  lane_in_b,
  output logic [31:0]  lane_in_a2,
  output logic [31:0]  lane_in_b2,
  input  logic         lane_out_valid,
  input  logic [31:0]  lane_out_x,
  input  logic [31:0]  lane_out_y,

  output logic         wt_start,
  output logic [3:0]   wt_symbol,
  output logic [1:0]   wt_class,
  input  logic [15:0]  wt_weight,
  input  logic         wt_swap,
  input  logic         wt_done,
  output logic         weight_load,
  output logic [3:0]   weight_entry,
  output logic [31:0]  weight_word,
  output logic         weight_read,
  output logic [3:0]   weight_read_entry,

  output logic         ip_valid,
  output logic [127:0] ip_data,
  output logic         ip_last,
  input  logic         ip_ready,

  output logic [1:0]   cls0,
  output logic [1:0]   cls1
);

  // Ten credits cover the lane, the pairing and the read-ahead at one beat a cycle
  localparam int DEPTH = 10;
  localparam int PW = 4;

  typedef struct packed {
    logic [2:0] index;
    logic [4:0] words;
    logic [7:0] first;
    logic       last;
  } record_t;

  typedef struct packed {
    logic extra;
    logic band_end;
    logic seg_end;
  } tag_t;

  // One's complement magnitude, the callers add the sign bits into their sums
  function automatic logic [17:0] flip(logic [16:0] v);
    return {1'b0, v ^ {17{v[16]}}};
  endfunction

  // (d << k) < s, with d's top k bits required clear instead of a wide shift
  function automatic logic below(logic [27:0] d, logic [27:0] s, logic [3:0] k);
    return ((d & ~(28'hfffffff >> k)) == 28'd0) && ((d << k) < s);
  endfunction

  function automatic logic [15:0] half_sum(logic [15:0] a, logic [15:0] b);
    logic [16:0] s;
    s = {a[15], a} + {b[15], b};
    return s[16:1] + {15'd0, s[1] & s[0]};
  endfunction

  logic         busy;
  logic [255:0] h1 [2];
  logic [255:0] h2 [2];
  logic [31:0]  x1 [2];
  logic [31:0]  x2 [2];
  logic [255:0] rdata [2];
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;

  // Unload packing, each word written a cycle after its eighth estimate
  logic       unl_take;
  logic [2:0] unl_count;
  logic [4:0] unl_word;
  logic       wr_pending;
  logic [7:0] wr_addr;
  logic [7:0] unl_base;
  record_t    rec_new;
  record_t    rec_old;

  assign unl_ready = !busy;
  assign unl_take = unl_valid && unl_ready;
  assign unl_base = unl_seg_sym ? (unl_seg_index[0] ? 8'd228 : 8'd198) : unl_seg_first[10:3];

  always_ff @(posedge clk) begin
    if (rst) begin
      unl_count <= 3'd0;
      unl_word <= 5'd0;
      wr_pending <= 1'b0;
    end else begin
      wr_pending <= unl_take && (unl_count == 3'd7);
      if (unl_take) begin
        unl_count <= unl_count + 3'd1;
        if (unl_count == 3'd7) begin
          unl_word <= unl_last ? 5'd0 : unl_word + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unl_take && unl_count == 3'd7) begin
      wr_addr <= unl_base + {3'd0, unl_word};
    end
    if (unl_take && unl_last && unl_seg_sym) begin
      rec_old <= rec_new;
      rec_new <= '{index: unl_seg_index, words: unl_seg_pilots[7:3], first: unl_seg_first[10:3], last: unl_seg_last};
    end
  end

  // Segment parameters
  record_t    rec;
  logic [4:0] words;
  logic [7:0] base1;
  logic       odd;
  logic       has_next;

  assign rec = (ip_seg == rec_new.index) ? rec_new : rec_old;

  always_ff @(posedge clk) begin
    if (ip_start) begin
      words <= rec.words;
      base1 <= rec.first;
      odd <= rec.index[0];
      has_next <= !rec.last;
    end
  end

  // Each op holds a credit from its issue until its beat leaves.
  logic [PW-1:0] outstanding;
  logic          issue;
  logic [1:0]    popped;

  // Read sequencer
  logic       rd_x;
  logic       rd_more;
  logic       rd_second;
  logic [4:0] rd_word;
  logic [3:0] rd_symbol;
  logic       got1;
  logic       got1_x;
  logic       got2;
  logic       got2_x;
  logic       read1;
  logic [3:0] avail;
  logic [3:0] left;
  logic [7:0] addr1;
  logic [7:0] addr2;

  // A new pair overwrites h1 one cycle after its read. At most two ops of the
  // current pair may then remain, and both must have their credits.
  assign avail = (got2 && !got2_x) ? 4'd8 : left;
  assign read1 = busy && rd_more && !rd_second && !wr_pending && (rd_x || (avail <= 4'd2 && {1'b0, outstanding} + {1'b0, avail} <= 5'(DEPTH)));
  assign addr1 = base1 + {3'd0, rd_x ? words : rd_word};
  assign addr2 = ((odd ^ rd_x) ? 8'd228 : 8'd198) + {3'd0, rd_x ? 5'd0 : rd_word};

  assign ram_ce = wr_pending || read1 || rd_second;
  assign ram_we = wr_pending;
  assign ram_addr = wr_pending ? wr_addr : (rd_second ? addr2 : addr1);

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_more <= 1'b0;
      rd_second <= 1'b0;
      got1 <= 1'b0;
      got2 <= 1'b0;
    end else begin
      got1 <= read1;
      got2 <= rd_second;
      if (ip_start) begin
        rd_more <= 1'b1;
      end else if (rd_second && !rd_x && rd_word == words - 5'd1 && rd_symbol == 4'd11) begin
        rd_more <= 1'b0;
      end
      rd_second <= read1;
    end
  end

  always_ff @(posedge clk) begin
    got1_x <= rd_x;
    got2_x <= rd_x;
    if (ip_start) begin
      rd_x <= !rec.last;
      rd_word <= 5'd0;
      rd_symbol <= 4'd0;
    end else if (rd_second) begin
      rd_x <= 1'b0;
      if (!rd_x) begin
        rd_word <= (rd_word == words - 5'd1) ? 5'd0 : rd_word + 5'd1;
        if (rd_word == words - 5'd1) begin
          rd_symbol <= rd_symbol + 4'd1;
        end
      end
    end
  end

  chest_sram #(.BITS(256)) u_hold0 (
    .clk,
    .test_en(scan_en),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(h1[0]),
    .rdata(rdata[0])
  );

  chest_sram #(.BITS(256)) u_hold1 (
    .clk,
    .test_en(scan_en),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(h1[1]),
    .rdata(rdata[1])
  );

  // Weight fetcher, one data symbol ahead
  logic        nxt_valid;
  logic [15:0] nxt_w0;
  logic [15:0] nxt_w1;
  logic [1:0]  nxt_swap;
  logic        nxt_loaded;
  logic [3:0]  nxt_entry;
  logic [3:0]  load_count;
  logic [3:0]  cur_entry;
  logic [1:0]  cur_swap;
  logic        cur_ok;
  logic        fetching;
  logic        discard;
  logic        stream;
  logic        store;
  logic        consume;
  logic [3:0]  step1;
  logic [3:0]  step2;
  logic        symbol_end;
  logic        ops_more;
  logic [3:0]  op_symbol;

  assign wt_start = !fetching && !nxt_valid;
  assign wt_class = stream ? cls1 : cls0;
  assign store = wt_done && !discard && !slot_start;
  // A weight word goes into the register file once the segment's
  // interpolation has started, one entry a data symbol, and lane 0 reads the
  // current one on its C port. The next segment's first word waits for that
  // segment, since transforms may overwrite the entries in between.
  assign weight_load = busy && ops_more && nxt_valid && !nxt_loaded && load_count != 4'd12;
  assign weight_entry = load_count;
  assign weight_word = {nxt_w1, nxt_w0};
  assign consume = ops_more && nxt_valid && nxt_loaded && ((symbol_end && op_symbol != 4'd11) || !cur_ok);
  assign weight_read = busy;
  assign weight_read_entry = consume ? nxt_entry : cur_entry;

  // Next data symbol, skipping l0 and l1
  assign step1 = wt_symbol + 4'd1;
  assign step2 = (step1 == cfg_l0(cfg) || step1 == cfg_l1(cfg)) ? step1 + 4'd1 : step1;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetching <= 1'b0;
      discard <= 1'b0;
      nxt_valid <= 1'b0;
      stream <= 1'b0;
      wt_symbol <= 4'd0;
    end else begin
      fetching <= wt_start || (fetching && !wt_done);
      discard <= slot_start ? (wt_start || (fetching && !wt_done)) : (discard && !wt_done);
      if (slot_start) begin
        nxt_valid <= 1'b0;
        stream <= 1'b0;
        wt_symbol <= 4'd0;
      end else if (store && stream) begin
        nxt_valid <= 1'b1;
        stream <= 1'b0;
        wt_symbol <= (step2 == 4'd14) ? 4'd0 : step2;
      end else if (store) begin
        stream <= 1'b1;
      end else if (consume) begin
        nxt_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store && !stream) begin
      nxt_w0 <= wt_weight;
      nxt_swap[0] <= wt_swap;
    end
    if (store && stream) begin
      nxt_w1 <= wt_weight;
      nxt_swap[1] <= wt_swap;
    end
    if (consume) begin
      cur_entry <= nxt_entry;
      cur_swap <= nxt_swap;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      nxt_loaded <= 1'b0;
    end else if (slot_start || ip_start || consume) begin
      nxt_loaded <= 1'b0;
    end else if (weight_load) begin
      nxt_loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ip_start) begin
      load_count <= 4'd0;
    end else if (weight_load) begin
      load_count <= load_count + 4'd1;
      nxt_entry <= load_count;
    end
  end

  // Op issue
  logic        xpend;
  logic [4:0]  op_word;
  logic        regular;
  logic        extra;
  logic        pair_end;
  logic        word_end;
  tag_t        tag;
  logic [31:0] early [2];
  logic [31:0] late [2];

  assign issue = busy && ops_more && (outstanding < PW'(DEPTH)) && (xpend || (avail != 4'd0 && cur_ok));
  assign regular = issue && !xpend;
  assign extra = issue && xpend;
  assign pair_end = regular && avail == 4'd1;
  assign word_end = pair_end && op_word == words - 5'd1;
  assign symbol_end = (word_end && !has_next) || extra;
  assign tag.extra = extra;
  assign tag.band_end = word_end && !has_next;
  assign tag.seg_end = word_end && op_symbol == 4'd11;

  // Operands, with h2 straight from the RAM for a pair's first op
  for (genvar s = 0; s < 2; s++) begin : g_operand
    assign early[s] = xpend ? x1[s] : h1[s][31:0];
    assign late[s] = xpend ? x2[s] : ((got2 && !got2_x) ? rdata[s][31:0] : h2[s][31:0]);
  end

  // A swapped weight (16384 - a, for a above 32767) takes h2 as the base
  assign lane_in_valid = issue;
  assign lane_in_a = cur_swap[0] ? late[0] : early[0];
  assign lane_in_b = cur_swap[0] ? early[0] : late[0];
  assign lane_in_a2 = cur_swap[1] ? late[1] : early[1];
  assign lane_in_b2 = cur_swap[1] ? early[1] : late[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      ops_more <= 1'b0;
      cur_ok <= 1'b0;
    end else begin
      if (ip_start) begin
        ops_more <= 1'b1;
      end else if (symbol_end && op_symbol == 4'd11) begin
        ops_more <= 1'b0;
      end
      if (slot_start) begin
        cur_ok <= 1'b0;
      end else if (symbol_end || !cur_ok) begin
        cur_ok <= consume;
      end
    end
  end

  always_ff @(posedge clk) begin
    left <= avail - {3'd0, regular};
    if (ip_start) begin
      left <= 4'd0;
      xpend <= 1'b0;
      op_word <= 5'd0;
      op_symbol <= 4'd0;
    end else begin
      if (pair_end) begin
        op_word <= (op_word == words - 5'd1) ? 5'd0 : op_word + 5'd1;
      end
      if (word_end && has_next) begin
        xpend <= 1'b1;
      end else if (extra) begin
        xpend <= 1'b0;
      end
      if (symbol_end) begin
        op_symbol <= op_symbol + 4'd1;
      end
    end
  end

  // Word shift registers
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (got1 && !got1_x) begin
        h1[s] <= rdata[s];
      end else if (regular || unl_take) begin
        h1[s] <= {(s == 0) ? unl_d0 : unl_d1, h1[s][255:32]};
      end
      if (got2 && !got2_x) begin
        h2[s] <= regular ? {32'd0, rdata[s][255:32]} : rdata[s];
      end else if (regular) begin
        h2[s] <= {32'd0, h2[s][255:32]};
      end
      if (got1 && got1_x) begin
        x1[s] <= rdata[s][31:0];
      end
      if (got2 && got2_x) begin
        x2[s] <= rdata[s][31:0];
      end
    end
  end

  // Tags in flight through the lane
  logic [LANE_LATENCY-1:0] flight;
  tag_t                    flight_tag [LANE_LATENCY];
  logic                    arrive;

  assign arrive = flight[LANE_LATENCY-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      flight <= '0;
    end else begin
      flight <= {flight[LANE_LATENCY-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    flight_tag[0] <= tag;
    for (int i = 1; i < LANE_LATENCY; i++) begin
      flight_tag[i] <= flight_tag[i - 1];
    end
  end

  // Result FIFO and beat assembly
  logic [63:0]   result [DEPTH];
  tag_t          result_tag [DEPTH];
  logic [PW-1:0] wr_ptr;
  logic [PW-1:0] rd_ptr;
  logic [PW-1:0] rd_next;
  logic [PW-1:0] count;
  logic [63:0]   head;
  logic [63:0]   next;
  tag_t          head_tag;
  tag_t          next_tag;
  logic          send;
  logic          final_beat;

  assign rd_next = (rd_ptr == PW'(DEPTH - 1)) ? '0 : rd_ptr + PW'(1);

  // Each entry is decoded, so that a pointer past the last one reads zero and
  // not x. The pointers never get there, but the equivalence check takes
  // every value that they can hold.
  always_comb begin
    head = '0;
    next = '0;
    head_tag = '0;
    next_tag = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (rd_ptr == PW'(i)) begin
        head = result[i];
        head_tag = result_tag[i];
      end
      if (rd_next == PW'(i)) begin
        next = result[i];
        next_tag = result_tag[i];
      end
    end
  end

  assign ip_valid = (count != '0) && (head_tag.band_end || count >= PW'(2));
  assign ip_data[31:0] = head[31:0];
  assign ip_data[63:32] = head_tag.band_end ? head[31:0] : {half_sum(head[31:16], next[31:16]), half_sum(head[15:0], next[15:0])};
  assign ip_data[95:64] = head[63:32];
  assign ip_data[127:96] = head_tag.band_end ? head[63:32] : {half_sum(head[63:48], next[63:48]), half_sum(head[47:32], next[47:32])};
  assign ip_last = head_tag.band_end && head_tag.seg_end;

  assign send = ip_valid && ip_ready;
  assign popped = send ? ((!head_tag.band_end && next_tag.extra) ? 2'd2 : 2'd1) : 2'd0;
  assign final_beat = send && ip_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count <= '0;
      outstanding <= '0;
      busy <= 1'b0;
      ip_done <= 1'b0;
    end else begin
      if (arrive) begin
        wr_ptr <= (wr_ptr == PW'(DEPTH - 1)) ? '0 : wr_ptr + PW'(1);
      end
      if (popped == 2'd2) begin
        rd_ptr <= (rd_next == PW'(DEPTH - 1)) ? '0 : rd_next + PW'(1);
      end else if (popped == 2'd1) begin
        rd_ptr <= rd_next;
      end
      count <= count + PW'(arrive) - PW'(popped);
      outstanding <= outstanding + PW'(issue) - PW'(popped);
      if (ip_start) begin
        busy <= 1'b1;
      end else if (send && head_tag.seg_end) begin
        busy <= 1'b0;
      end
      ip_done <= send && head_tag.seg_end;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive) begin
      result[wr_ptr] <= {lane_out_y, lane_out_x};
      result_tag[wr_ptr] <= flight_tag[LANE_LATENCY-1];
    end
  end

  // Doppler metric over the first data symbol of every segment
  logic        tap;
  logic        tap_q;
  logic [16:0] diff [2][2];
  logic [17:0] level [2];
  logic [27:0] d_sum [2];
  logic [27:0] s_sum [2];
  logic [1:0]  slow;
  logic [1:0]  med;

  assign tap = regular && op_symbol == 4'd0;

  // The differences and levels take the hold RAM words only in tap cycles,
  // the only ones whose sums use them
  always_ff @(posedge clk) begin
    tap_q <= tap;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (tap) begin
        diff[s][0] <= {late[s][15], late[s][15:0]} - {early[s][15], early[s][15:0]};
        diff[s][1] <= {late[s][31], late[s][31:16]} - {early[s][31], early[s][31:16]};
        level[s] <= flip({early[s][15], early[s][15:0]}) + flip({early[s][31], early[s][31:16]}) + flip({late[s][15], late[s][15:0]}) + flip({late[s][31], late[s][31:16]})
                    + {17'd0, early[s][15]} + {17'd0, early[s][31]} + {17'd0, late[s][15]} + {17'd0, late[s][31]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (rst || final_beat) begin
        d_sum[s] <= '0;
        s_sum[s] <= '0;
      end else if (tap_q) begin
        d_sum[s] <= d_sum[s] + {10'd0, flip(diff[s][0])} + {10'd0, flip(diff[s][1])} + {27'd0, diff[s][0][16]} + {27'd0, diff[s][1][16]};
        s_sum[s] <= s_sum[s] + {10'd0, level[s]};
      end
      slow[s] <= below(d_sum[s], s_sum[s], cfg.shift_slow);
      med[s] <= below(d_sum[s], s_sum[s], cfg.shift_med);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cls0 <= 2'd2;
      cls1 <= 2'd2;
    end else if (final_beat) begin
      cls0 <= slow[0] ? 2'd0 : (med[0] ? 2'd1 : 2'd2);
      cls1 <= slow[1] ? 2'd0 : (med[1] ? 2'd1 : 2'd2);
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) arrive |-> lane_out_valid);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !busy |-> !rd_more && !ops_more);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) ip_start |-> !busy && (ip_seg == rec_new.index || ip_seg == rec_old.index));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) unl_take && unl_last |-> unl_count == 3'd7);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) send |-> !head_tag.extra);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (got2 && !got2_x) |-> left == 4'd0);

endmodule
