// Coefficient entries of the register file. Each lane's butterflies read
// their twiddle on the lane's C port from an RF entry that the L port wrote,
// one token a group of butterflies that share a twiddle (eight a DFT, with
// the -j turn in the lane). The L port writes the token of a lane's current
// or next butterfly into an unclaimed entry if there is one, else into the
// lowest entry whose data writer has just issued, else into the lowest with
// data in flight for two more cycles or more. A token goes when its last
// butterfly issues or one cycle before its entry's new data lands, to be
// written again if a butterfly still needs it. Data never waits for a
// coefficient.
module chest_coef
  import chest_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             forward,

  // Lanes
  input  logic [LANES-1:0]                 lane_busy,
  input  logic [LANES-1:0][5:0]            lane_delay,
  input  logic [LANES-1:0][4:0]            lane_step,
  input  logic [LANES-1:0][3:0]            lane_line,
  input  logic [LANES-1:0]                 lane_merged,
  input  logic [LANES-1:0]                 next_valid,
  input  logic [LANES-1:0][3:0]            next_line,
  input  logic [LANES-1:0]                 next_merged,
  input  logic [LANES-1:0]                 lane_issue,
  input  logic [LANES-1:0][3:0]            lane_entry_a,
  input  logic [LANES-1:0][3:0]            lane_entry_b,
  input  logic [LANES-1:0][15:0][2:0]      hold,
  output logic [LANES-1:0]                 token_ready,
  output logic [LANES-1:0][RF_AW-1:0]      token_entry,

  // Twiddle unit and L port
  output logic [7:0]                       tw_exp,
  output logic                             load_en,
  output logic [RF_AW-1:0]                 load_entry,

  // Interpolation weights
  output logic [RF_ENTRIES-1:0]            entry_coef,
  output logic [LANES-1:0][15:0]           entry_claimed
);

  localparam int TOKENS = 8;

  function automatic logic [2:0] token_of(logic [4:0] step);
    case (step[4:3])
      2'd0: return 3'd0;
      2'd1: return 3'd1;
      2'd2: return {2'b01, step[1]};
      default: return {1'b1, step[1], step[2]};
    endcase
  endfunction

  function automatic logic last_use(logic [4:0] step);
    case (step[4:3])
      2'd0: return step[2:0] == 3'd7;
      2'd1: return step[2:0] == 3'd7;
      2'd2: return step[2] & step[0];
      default: return step[0];
    endcase
  endfunction

  // e of the butterfly formula with the token's k
  function automatic logic [7:0] token_exp(logic [2:0] token, logic [3:0] line, logic merged);
    logic [3:0] k1;
    logic [5:0] base;
    k1 = merged ? line : 4'd0;
    case (token)
      3'd0: return {1'b0, k1, 3'b000};
      3'd1: return {2'b00, k1, 2'b00};
      3'd2, 3'd3: begin
        base = {1'b0, token[0], k1};
        return {1'b0, base, 1'b0};
      end
      default: begin
        base = {token[1:0], k1};
        return {2'b00, base};
      end
    endcase
  endfunction

  logic [LANES-1:0][15:0]               claimed;
  logic [RF_ENTRIES-1:0]                coef;
  logic [LANES-1:0][TOKENS-1:0]         token_valid;
  logic [LANES-1:0][TOKENS-1:0][RF_AW-1:0] token_place;
  logic                                 write_next;
  logic [RF_AW-1:0]                     write_entry;

  // Requests: the first missing token of the current and the next butterfly
  logic [LANES-1:0]       request;
  logic [LANES-1:0][6:0]  urgency;
  logic [LANES-1:0][2:0]  request_token;
  logic [LANES-1:0][7:0]  request_exp;
  logic                   want;
  logic [$clog2(LANES+1)-1:0] want_lane;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [2:0] now_token;
      logic [2:0] next_token;
      logic       at_end;
      logic       has_next;
      logic       miss_now;
      logic       miss_next;
      now_token = token_of(lane_step[i]);
      at_end = lane_step[i] == 5'd31;
      next_token = at_end ? 3'd0 : token_of(lane_step[i] + 5'd1);
      has_next = !at_end || next_valid[i];
      miss_now = !token_valid[i][now_token];
      miss_next = !miss_now && has_next && !token_valid[i][next_token];
      urgency[i] = {1'b0, lane_delay[i]} + {6'd0, !miss_now};
      request[i] = lane_busy[i] && (miss_now || miss_next) && urgency[i] <= 7'd1;
      request_token[i] = miss_now ? now_token : next_token;
      if (miss_next && at_end) begin
        request_exp[i] = token_exp(next_token, next_line[i], next_merged[i]);
      end else begin
        request_exp[i] = token_exp(request_token[i], lane_line[i], lane_merged[i]);
      end
    end

    want = 1'b0;
    want_lane = '0;
    for (int i = 0; i < LANES; i++) begin
      if (request[i] && (!want || urgency[i] < urgency[want_lane])) begin
        want = 1'b1;
        want_lane = ($clog2(LANES+1))'(i);
      end
    end
  end


  // Entry choice. An unclaimed entry lives until its stage-1 writer issues
  // and lands, so it goes first, from the lane whose free entries live
  // longest, and in that lane the entry written last in stage 1 (the lowest
  // entry in a lane with no DFTs left). Else the lowest entry whose writer
  // issued in the cycle before, which has six cycles left, and else the
  // lowest with two cycles left or more.
  localparam logic [15:0][3:0] WRITER_ORDER = {
    4'd8, 4'd0, 4'd12, 4'd4, 4'd10, 4'd2, 4'd14, 4'd6,
    4'd13, 4'd5, 4'd9, 4'd1, 4'd15, 4'd7, 4'd11, 4'd3
  };

  logic [LANES-1:0]           lane_found;
  logic [LANES-1:0][3:0]      lane_best;
  logic [LANES-1:0][6:0]      lane_key;
  logic                       free_found;
  logic [RF_AW-1:0]           free_best;
  logic                       fresh_found;
  logic [RF_AW-1:0]           fresh_best;
  logic                       flight_found;
  logic [RF_AW-1:0]           flight_best;
  logic                       found;
  logic [RF_AW-1:0]           best;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [15:0] free;
      logic [4:0]  to_last;
      for (int e = 0; e < 16; e++) begin
        free[e] = !coef[16 * l + e] && !claimed[l][e];
      end
      lane_found[l] = |free;
      lane_best[l] = '0;
      if (lane_busy[l]) begin
        for (int n = 15; n >= 0; n--) begin
          if (free[WRITER_ORDER[n]]) begin
            lane_best[l] = WRITER_ORDER[n];
          end
        end
      end else begin
        for (int e = 15; e >= 0; e--) begin
          if (free[e]) begin
            lane_best[l] = 4'(e);
          end
        end
      end
      to_last = 5'd7 - lane_step[l];
      lane_key[l] = lane_busy[l] ? {2'b00, to_last} + {1'b0, lane_delay[l]} : 7'd127;
    end

    free_found = 1'b0;
    free_best = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      logic first;
      first = 1'b1;
      for (int m = 0; m < LANES; m++) begin
        if (m != l && lane_found[m] && (lane_key[m] > lane_key[l] || (lane_key[m] == lane_key[l] && m < l))) begin
          first = 1'b0;
        end
      end
      if (lane_found[l] && first) begin
        free_found = 1'b1;
        free_best = {(RF_AW-4)'(l), lane_best[l]};
      end
    end

    flight_found = 1'b0;
    flight_best = '0;
    fresh_found = 1'b0;
    fresh_best = '0;
    for (int x = RF_ENTRIES - 1; x >= 0; x--) begin
      if (!coef[x] && claimed[x / 16][x % 16] && hold[x / 16][x % 16] >= 3'd2) begin
        flight_found = 1'b1;
        flight_best = RF_AW'(x);
      end
      if (!coef[x] && claimed[x / 16][x % 16] && hold[x / 16][x % 16] == 3'(READ_BACK - 1)) begin
        fresh_found = 1'b1;
        fresh_best = RF_AW'(x);
      end
    end

    found = free_found || flight_found;
    if (free_found) begin
      best = free_best;
    end else if (fresh_found) begin
      best = fresh_best;
    end else begin
      best = flight_best;
    end
  end

  // Token state
  always_ff @(posedge clk) begin
    if (rst) begin
      claimed <= '0;
      coef <= '0;
      token_valid <= '0;
      write_next <= 1'b0;
      load_en <= 1'b0;
    end else begin
      write_next <= want && found;
      load_en <= write_next;

      for (int i = 0; i < LANES; i++) begin
        for (int t = 0; t < TOKENS; t++) begin
          logic [RF_AW-1:0] x;
          x = token_place[i][t];
          if (token_valid[i][t] && claimed[x[RF_AW-1:4]][x[3:0]] && hold[x[RF_AW-1:4]][x[3:0]] <= 3'd1) begin
            token_valid[i][t] <= 1'b0;
            coef[x] <= 1'b0;
          end
        end
        if (lane_issue[i] && last_use(lane_step[i])) begin
          token_valid[i][token_of(lane_step[i])] <= 1'b0;
          coef[token_place[i][token_of(lane_step[i])]] <= 1'b0;
        end
        if (lane_issue[i]) begin
          claimed[i][lane_entry_a[i]] <= lane_step[i][4:3] != 2'd3;
          claimed[i][lane_entry_b[i]] <= lane_step[i][4:3] != 2'd3;
        end
      end

      if (want && found) begin
        token_valid[want_lane][request_token[want_lane]] <= 1'b1;
        coef[best] <= 1'b1;
      end
    end
  end

  // The twiddle is looked up in the cycle after the decision and written in
  // the cycle after that. Its first butterfly can issue in between, since its
  // C read then meets the L write and takes it from the bypass.
  always_ff @(posedge clk) begin
    write_entry <= best;
    load_entry <= write_entry;
    tw_exp <= request_exp[want_lane];
    if (want && found) begin
      token_place[want_lane][request_token[want_lane]] <= best;
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_token
    assign token_ready[i] = token_valid[i][token_of(lane_step[i])];
    assign token_entry[i] = token_place[i][token_of(lane_step[i])];
  end

  assign entry_coef = coef;
  assign entry_claimed = claimed;

  // An entry holds a coefficient exactly while a live token names it
  for (genvar x = 0; x < RF_ENTRIES; x++) begin : g_coef_owner
    logic named;

    always_comb begin
      named = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        for (int t = 0; t < TOKENS; t++) begin
          named |= token_valid[i][t] && token_place[i][t] == RF_AW'(x);
        end
      end
    end

    assert property (@(posedge clk) disable iff (rst !== 1'b0) coef[x] == named);
  end

  // A lane with no DFT left has released every entry
  for (genvar l = 0; l < LANES; l++) begin : g_claim_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !lane_busy[l] |-> claimed[l] == '0);
  end

  // A token is read only while its entry holds it
  for (genvar i = 0; i < LANES; i++) begin : g_read_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      lane_issue[i] |-> token_ready[i] && coef[token_entry[i]]
        && !(claimed[token_entry[i][RF_AW-1:4]][token_entry[i][3:0]] && hold[token_entry[i][RF_AW-1:4]][token_entry[i][3:0]] == 3'd0));
  end

endmodule
