// Slot and segment phases and the transform schedule. A segment runs the
// forward transforms, the PDP, the inverse transforms and the unload, and a
// second-symbol segment then starts the interpolation of the one before it.
// Each direction is four passes (stream 0 and 1 of the first step, then of the
// second), and lane i takes every LANES-th line of a pass. A lane issues its
// DFT's butterflies in a fixed order and stalls while an RF operand is not yet
// readable, its coefficient token is not in the RF yet or a bank it needs is
// taken.
module chest_seq
  import chest_pkg::*;
#(
  parameter int TAG_W = 10
) (
  input  logic                            clk,
  input  logic                            rst,

  // Slot
  input  logic                            slot_start,
  input  logic                            slot_done,
  output logic                            slot_idle,

  // Segment records and bank halves
  input  logic                            seg_valid,
  input  logic                            seg_half,
  input  logic                            seg_sym,
  input  logic [2:0]                      seg_index,
  input  logic                            seg_last,
  input  logic [7:0]                      seg_pilots,
  input  logic [10:0]                     seg_first,
  output logic                            seg_ready,
  output logic                            half_free,
  output logic                            half_free_id,

  // Transpose banks
  output logic                            work_half,
  output logic [2*LANES-1:0]              xf_rd_en,
  output logic [2*LANES-1:0][8:0]         xf_rd_addr,
  input  logic [2*LANES-1:0][31:0]        xf_rd_data,
  output logic [2*LANES-1:0]              xf_wr_en,
  output logic [2*LANES-1:0][8:0]         xf_wr_addr,
  output logic [2*LANES-1:0][31:0]        xf_wr_data,
  output logic                            unl_rd_en,
  output logic [7:0]                      unl_rd_pos,
  input  logic [31:0]                     pair_d0,
  input  logic [31:0]                     pair_d1,

  // Register file
  output logic [RF_READS-1:0]             rf_rd_en,
  output logic [RF_READS-1:0][RF_AW-1:0]  rf_rd_addr,
  input  logic [RF_READS-1:0][31:0]       rf_rd_data,
  output logic [RF_WRITES-1:0]            rf_wr_en,
  output logic [RF_WRITES-1:0][RF_AW-1:0] rf_wr_addr,
  output logic [RF_WRITES-1:0][31:0]      rf_wr_data,

  // Twiddles
  output logic [7:0]                      tw_exp,
  output logic                            tw_inverse,
  input  logic [31:0]                     tw_data,

  // Lanes
  output logic [LANES-1:0]                lane_in_valid,
  output logic [LANES-1:0]                lane_in_interp,
  output logic [LANES-1:0][31:0]          lane_in_a,
  output logic [LANES-1:0][31:0]          lane_in_b,
  output logic [LANES-1:0][31:0]          lane_in_c,
  output logic [LANES-1:0][1:0]           lane_in_turn,
  output logic [LANES-1:0][31:0]          lane_in_a2,
  output logic [LANES-1:0][31:0]          lane_in_b2,
  output logic [LANES-1:0][TAG_W-1:0]     lane_in_tag,
  input  logic [LANES-1:0]                lane_out_valid,
  input  logic [LANES-1:0][31:0]          lane_out_x,
  input  logic [LANES-1:0][31:0]          lane_out_y,
  input  logic [LANES-1:0][TAG_W-1:0]     lane_out_tag,

  // Lane 0 operands of the interpolation, and its weights through the RF
  input  logic                            ip_lane_valid,
  input  logic [31:0]                     ip_lane_a,
  input  logic [31:0]                     ip_lane_b,
  input  logic [31:0]                     ip_lane_a2,
  input  logic [31:0]                     ip_lane_b2,
  input  logic                            ip_weight_load,
  input  logic [3:0]                      ip_weight_entry,
  input  logic [31:0]                     ip_weight_word,
  input  logic                            ip_weight_read,
  input  logic [3:0]                      ip_weight_read_entry,

  // PDP
  output logic                            pdp_start,
  input  logic                            pdp_done,
  input  logic [255:0]                    keep_mask,
  input  logic [3:0]                      exp0,
  input  logic [3:0]                      exp1,

  // Unload
  output logic                            unl_valid,
  output logic [31:0]                     unl_d0,
  output logic [31:0]                     unl_d1,
  output logic                            unl_last,
  input  logic                            unl_ready,
  output logic                            unl_seg_sym,
  output logic [2:0]                      unl_seg_index,
  output logic                            unl_seg_last,
  output logic [7:0]                      unl_seg_pilots,
  output logic [10:0]                     unl_seg_first,

  // Interpolation
  output logic                            ip_start,
  output logic [2:0]                      ip_seg,
  input  logic                            ip_done
);

  // Lane i starts a direction OFFSET * i cycles after lane 0. A DFT takes 36
  // cycles, so two lanes do their bank accesses half a DFT apart.
  localparam int OFFSET = 36 / LANES;
  localparam int START_W = $clog2(OFFSET * (LANES - 1) + 2);

  typedef enum logic [2:0] {
    PH_WAIT,
    PH_FORWARD,
    PH_PDP,
    PH_INVERSE,
    PH_UNLOAD,
    PH_INTERP
  } phase_t;

  phase_t phase;

  // Slot state for the ingress
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_idle <= 1'b1;
    end else if (slot_done) begin
      slot_idle <= 1'b1;
    end else if (slot_start) begin
      slot_idle <= 1'b0;
    end
  end

  // Segment record
  logic       seg_take;
  logic       rec_half;
  logic       rec_sym;
  logic [2:0] rec_index;
  logic       rec_last;
  logic [7:0] rec_pilots;
  logic [10:0] rec_first;

  assign seg_ready = phase == PH_WAIT;
  assign seg_take = seg_valid && seg_ready;

  always_ff @(posedge clk) begin
    if (seg_take) begin
      rec_half <= seg_half;
      rec_sym <= seg_sym;
      rec_index <= seg_index;
      rec_last <= seg_last;
      rec_pilots <= seg_pilots;
      rec_first <= seg_first;
    end
  end

  assign work_half = rec_half;
  assign unl_seg_sym = rec_sym;
  assign unl_seg_index = rec_index;
  assign unl_seg_last = rec_last;
  assign unl_seg_pilots = rec_pilots;
  assign unl_seg_first = rec_first;

  // Transform issue

  logic                            running;
  logic                            forward;
  logic [START_W-1:0]              start_count;
  logic [LANES-1:0][2:0]           number;
  logic [LANES-1:0][3:0]           count;
  logic [LANES-1:0][4:0]           step;
  logic [LANES-1:0][15:0][2:0]     hold;
  logic [7:1][3:0]                 reserve;
  logic [2:0]                      written;
  logic                            settling;
  logic [2:0]                      settle_count;
  logic [2:0]                      lagging;
  logic                            group_start;
  logic                            group_end;

  // Decoded butterfly of each lane
  logic [LANES-1:0][1:0]           stage;
  logic [LANES-1:0][2:0]           g;
  logic [LANES-1:0][2:0]           k;
  logic [LANES-1:0][3:0]           entry_a;
  logic [LANES-1:0][3:0]           entry_b;
  logic [LANES-1:0][3:0]           line;
  logic [LANES-1:0]                columns;
  logic [LANES-1:0]                merged;
  logic [LANES-1:0]                stream;
  logic [LANES-1:0][2:0]           element;
  logic [LANES-1:0][7:0]           near_pos;
  logic [LANES-1:0][7:0]           far_pos;
  logic [LANES-1:0][3:0]           pair_banks;
  logic [LANES-1:0][1:0]           turn;
  logic [LANES-1:0][7:0]           check_exp;
  logic [LANES-1:0]                next_valid;
  logic [LANES-1:0][3:0]           next_line;
  logic [LANES-1:0]                next_merged;
  logic [LANES-1:0][5:0]           delay;
  logic [LANES-1:0]                busy;
  logic [LANES-1:0]                allowed;
  logic [LANES-1:0]                operands_ready;
  logic [LANES-1:0]                banks_free;
  logic [LANES-1:0]                issue;
  logic [LANES-1:0]                token_ready;
  logic [3:0]                      new_reserve;

  function automatic logic [2:0] reverse3(logic [2:0] v);
    return {v[0], v[1], v[2]};
  endfunction

  function automatic logic [3:0] bank_mask(logic stream_bit, logic [7:0] pos);
    logic [1:0] b;
    b = pos[5:4] ^ pos[7:6] ^ pos[1:0] ^ pos[3:2] ^ {stream_bit, 1'b0};
    return 4'b0001 << b;
  endfunction

  // Butterfly j of a stage. Stages 1 and 4 alternate the bank class
  // (bank bit 0), so a lane's stage-1 reads never meet its own stage-4 writes.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [2:0] j;
      logic [2:0] alternate;
      j = step[i][2:0];
      alternate = {j[0] ^ j[2], j[1], j[2]};
      stage[i] = step[i][4:3];
      case (step[i][4:3])
        2'd0: begin
          g[i] = alternate;
          k[i] = 3'd0;
          entry_a[i] = {1'b0, alternate};
          entry_b[i] = {1'b1, alternate};
        end
        2'd1: begin
          g[i] = {1'b0, j[1], j[2]};
          k[i] = {2'b00, j[0]};
          entry_a[i] = {j[0], 1'b0, j[1], j[2]};
          entry_b[i] = {j[0], 1'b1, j[1], j[2]};
        end
        2'd2: begin
          g[i] = {2'b00, j[2]};
          k[i] = {1'b0, j[0], j[1]};
          entry_a[i] = {j[1], j[0], 1'b0, j[2]};
          entry_b[i] = {j[1], j[0], 1'b1, j[2]};
        end
        default: begin
          g[i] = 3'd0;
          k[i] = alternate;
          entry_a[i] = {reverse3(alternate), 1'b0};
          entry_b[i] = {reverse3(alternate), 1'b1};
        end
      endcase

      line[i] = count[i] ^ {3'b000, count[i][2]};
      columns[i] = forward ^ number[i][1];
      merged[i] = number[i][1];
      stream[i] = number[i][0];

      // Bank pair of the line
      element[i] = (step[i][4:3] == 2'd0) ? g[i] : k[i];
      near_pos[i] = columns[i] ? {1'b0, element[i], line[i]} : {line[i], 1'b0, element[i]};
      far_pos[i] = columns[i] ? {1'b1, element[i], line[i]} : {line[i], 1'b1, element[i]};
      pair_banks[i] = bank_mask(stream[i], near_pos[i]) | bank_mask(stream[i], far_pos[i]);

      check_exp[i] = {1'b0, k[i], merged[i] ? line[i] : 4'd0} << (3 - step[i][4:3]);

      // The top bit of k turns the coefficient by -j, or +j in the inverse
      case (step[i][4:3])
        2'd0: turn[i] = 2'b00;
        2'd1: turn[i] = {!forward & k[i][0], forward & k[i][0]};
        2'd2: turn[i] = {!forward & k[i][1], forward & k[i][1]};
        default: turn[i] = {!forward & k[i][2], forward & k[i][2]};
      endcase

      // The DFT after this one, for the coefficient lookahead
      begin
        logic [4:0] next_count;
        logic [2:0] next_number;
        next_count = {1'b0, count[i]} + 5'(LANES);
        next_number = number[i];
        if (next_count >= 5'd16) begin
          next_count = 5'(i);
          next_number = number[i] + 3'd1;
        end
        next_valid[i] = next_number != 3'd4;
        next_line[i] = next_count[3:0] ^ {3'b000, next_count[2]};
        next_merged[i] = next_number[1];
      end

      busy[i] = running && number[i] != 3'd4;
      delay[i] = (start_count < START_W'(OFFSET * i)) ? 6'(OFFSET * i) - 6'(start_count) : 6'd0;
    end
  end

  // Issue. A lane yields the banks that a lower lane's butterfly wants, even
  // when that one stalls, so that no issue waits on another lane's issue.
  always_comb begin
    logic [3:0] reads;
    logic [3:0] writes;
    reads = '0;
    writes = '0;
    new_reserve = '0;
    for (int i = 0; i < LANES; i++) begin
      allowed[i] = running && number[i] != 3'd4 && start_count >= START_W'(OFFSET * i);
      if (stage[i] == 2'd0 && number[i][1] && written < number[i] - 3'd1) begin
        allowed[i] = 1'b0;
      end
      operands_ready[i] = (stage[i] == 2'd0) || (hold[i][entry_a[i]] == 3'd0 && hold[i][entry_b[i]] == 3'd0);
      case (stage[i])
        2'd0: banks_free[i] = (pair_banks[i] & (reserve[1] | reads)) == '0;
        2'd3: banks_free[i] = (pair_banks[i] & writes) == '0;
        default: banks_free[i] = 1'b1;
      endcase
      issue[i] = allowed[i] && operands_ready[i] && banks_free[i] && token_ready[i];
      if (allowed[i] && stage[i] == 2'd0) begin
        reads |= pair_banks[i];
      end
      if (allowed[i] && stage[i] == 2'd3) begin
        writes |= pair_banks[i];
      end
      if (issue[i] && stage[i] == 2'd3) begin
        new_reserve |= pair_banks[i];
      end
    end
  end

  // Pass progress. A lane starts a second-step pass only once every write of
  // its stream's first step has landed, eight cycles after the last issue.
  always_comb begin
    lagging = 3'd4;
    for (int i = 0; i < LANES; i++) begin
      if (number[i] < lagging) begin
        lagging = number[i];
      end
    end
  end

  assign group_end = running && lagging == 3'd4 && reserve == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      reserve <= '0;
      settling <= 1'b0;
      written <= 3'd0;
      for (int i = 0; i < LANES; i++) begin
        number[i] <= 3'd4;
      end
    end else begin
      if (group_start) begin
        running <= 1'b1;
        start_count <= '0;
        written <= 3'd0;
        settling <= 1'b0;
        for (int i = 0; i < LANES; i++) begin
          number[i] <= 3'd0;
          count[i] <= 4'(i);
          step[i] <= 5'd0;
        end
      end else begin
        if (group_end) begin
          running <= 1'b0;
        end
        if (start_count != START_W'(OFFSET * (LANES - 1))) begin
          start_count <= start_count + START_W'(1);
        end
        if (!settling && lagging != written && lagging != 3'd4) begin
          settling <= 1'b1;
          settle_count <= 3'd6;
        end else if (settling) begin
          settle_count <= settle_count - 3'd1;
          if (settle_count == 3'd1) begin
            settling <= 1'b0;
            written <= written + 3'd1;
          end
        end
        for (int i = 0; i < LANES; i++) begin
          if (issue[i]) begin
            step[i] <= step[i] + 5'd1;
            if (step[i] == 5'd31) begin
              if ({1'b0, count[i]} + 5'(LANES) >= 5'd16) begin
                count[i] <= 4'(i);
                number[i] <= number[i] + 3'd1;
              end else begin
                count[i] <= count[i] + 4'(LANES);
              end
            end
          end
        end
      end
      reserve <= {new_reserve, reserve[7:2]};
    end
  end

  // Readable-from counters
  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        for (int e = 0; e < 16; e++) begin
          if (issue[i] && stage[i] != 2'd3 && (entry_a[i] == 4'(e) || entry_b[i] == 4'(e))) begin
            hold[i][e] <= 3'(READ_BACK - 1);
          end else if (hold[i][e] != 3'd0) begin
            hold[i][e] <= hold[i][e] - 3'd1;
          end
        end
      end
    end
  end

  // Coefficients through the RF

  logic [LANES-1:0][RF_AW-1:0]   token_entry;
  logic                          load_en;
  logic [RF_AW-1:0]              load_entry;
  logic [RF_ENTRIES-1:0]         entry_coef;
  logic [LANES-1:0][15:0]        entry_claimed;

  chest_coef u_coef (
    .clk,
    .rst,
    .forward,
    .lane_busy      (busy),
    .lane_delay     (delay),
    .lane_step      (step),
    .lane_line      (line),
    .lane_merged    (merged),
    .next_valid,
    .next_line,
    .next_merged,
    .lane_issue     (issue),
    .lane_entry_a   (entry_a),
    .lane_entry_b   (entry_b),
    .hold,
    .token_ready,
    .token_entry,
    .tw_exp,
    .load_en,
    .load_entry,
    .entry_coef,
    .entry_claimed
  );

  assign tw_inverse = !forward;

  // Address cycle

  logic [LANES-1:0]              fetch_valid;
  logic [LANES-1:0]              fetch_bank;
  logic [LANES-1:0][3:0]         fetch_a;
  logic [LANES-1:0][3:0]         fetch_b;
  logic [LANES-1:0][8:0]         fetch_near;
  logic [LANES-1:0][8:0]         fetch_far;
  logic [LANES-1:0][RF_AW-1:0]   fetch_coef;
  logic [LANES-1:0][1:0]         fetch_turn;
  logic [LANES-1:0]              fetch_window;
  logic [LANES-1:0][7:0]         fetch_tap;
  logic [LANES-1:0][TAG_W-1:0]   fetch_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= '0;
    end else begin
      fetch_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      fetch_bank[i] <= stage[i] == 2'd0;
      fetch_a[i] <= entry_a[i];
      fetch_b[i] <= entry_b[i];
      fetch_near[i] <= {stream[i], near_pos[i]};
      fetch_far[i] <= {stream[i], far_pos[i]};
      fetch_coef[i] <= token_entry[i];
      fetch_turn[i] <= turn[i];
      fetch_window[i] <= !forward && !number[i][1];
      fetch_tap[i] <= {1'b0, g[i], line[i]};

      // Result tag: pass, line and k for the banks, stage and entry for the RF
      if (stage[i] == 2'd3) begin
        fetch_tag[i] <= TAG_W'({1'b1, number[i][1:0], line[i], k[i]});
      end else begin
        fetch_tag[i] <= TAG_W'({stage[i], entry_a[i]});
      end
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_fetch
    assign xf_rd_en[2 * i] = fetch_valid[i] && fetch_bank[i];
    assign xf_rd_en[2 * i + 1] = fetch_valid[i] && fetch_bank[i];
    assign xf_rd_addr[2 * i] = fetch_near[i];
    assign xf_rd_addr[2 * i + 1] = fetch_far[i];
  end

  // RF reads: A and B of stages 2 to 4, and on C the butterfly's token, or
  // lane 0's weight while interpolating
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      rf_rd_en[3 * i] = fetch_valid[i] && !fetch_bank[i];
      rf_rd_en[3 * i + 1] = fetch_valid[i] && !fetch_bank[i];
      rf_rd_addr[3 * i] = RF_AW'(16 * i) + RF_AW'(fetch_a[i]);
      rf_rd_addr[3 * i + 1] = RF_AW'(16 * i) + RF_AW'(fetch_b[i]);
      rf_rd_en[3 * i + 2] = fetch_valid[i];
      rf_rd_addr[3 * i + 2] = fetch_coef[i];
    end
    if (ip_weight_read) begin
      rf_rd_en[2] = 1'b1;
      rf_rd_addr[2] = RF_AW'(ip_weight_read_entry);
    end
  end

  // Operand cycle, with the window of the inverse's first step
  logic [LANES-1:0]              operand_valid;
  logic [LANES-1:0]              operand_bank;
  logic [LANES-1:0]              operand_window;
  logic [LANES-1:0]              operand_keep_a;
  logic [LANES-1:0]              operand_keep_b;
  logic [LANES-1:0][3:0]         operand_shift;
  logic [LANES-1:0][TAG_W-1:0]   operand_tag;
  logic [LANES-1:0][1:0]         operand_turn;
  logic [LANES-1:0][31:0]        operand_a;
  logic [LANES-1:0][31:0]        operand_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= '0;
    end else begin
      operand_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      operand_bank[i] <= fetch_bank[i];
      operand_window[i] <= fetch_window[i];
      operand_keep_a[i] <= keep_mask[fetch_tap[i]];
      operand_keep_b[i] <= keep_mask[{~fetch_tap[i][7], fetch_tap[i][6:0]}];
      operand_shift[i] <= fetch_near[i][8] ? exp1 : exp0;
      operand_tag[i] <= fetch_tag[i];
      operand_turn[i] <= fetch_turn[i];
    end
  end

  function automatic logic [31:0] windowed(logic [31:0] x, logic enable, logic keep, logic [3:0] shift);
    logic [31:0] scaled;
    scaled = {x[31:16] << shift, x[15:0] << shift};
    if (!enable) begin
      return x;
    end
    return keep ? scaled : 32'd0;
  endfunction

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      if (operand_bank[i]) begin
        operand_a[i] = windowed(xf_rd_data[2 * i], operand_window[i], operand_keep_a[i], operand_shift[i]);
        operand_b[i] = windowed(xf_rd_data[2 * i + 1], operand_window[i], operand_keep_b[i], operand_shift[i]);
      end else begin
        operand_a[i] = rf_rd_data[3 * i];
        operand_b[i] = rf_rd_data[3 * i + 1];
      end
    end
  end

  // Lane inputs, lane 0 shared with the interpolation
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_in_valid[i] = operand_valid[i];
      lane_in_interp[i] = 1'b0;
      lane_in_a[i] = operand_a[i];
      lane_in_b[i] = operand_b[i];
      lane_in_c[i] = rf_rd_data[3 * i + 2];
      lane_in_turn[i] = operand_turn[i];
      lane_in_a2[i] = '0;
      lane_in_b2[i] = '0;
      lane_in_tag[i] = operand_tag[i];
    end
    if (ip_lane_valid) begin
      lane_in_valid[0] = 1'b1;
      lane_in_interp[0] = 1'b1;
      lane_in_a[0] = ip_lane_a;
      lane_in_b[0] = ip_lane_b;
      lane_in_turn[0] = 2'b00;
      lane_in_a2[0] = ip_lane_a2;
      lane_in_b2[0] = ip_lane_b2;
    end
  end

  // Lane results to the RF, or to the banks after stage 4

  logic [LANES-1:0] result_valid;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [TAG_W-1:0] tag;
      logic [3:0]       span;
      logic [3:0]       result_line;
      logic [2:0]       result_k;
      logic             result_columns;
      tag = lane_out_tag[i];
      result_valid[i] = lane_out_valid[i] && phase != PH_INTERP;
      span = 4'd8 >> tag[5:4];
      rf_wr_en[2 * i] = result_valid[i] && !tag[9];
      rf_wr_en[2 * i + 1] = result_valid[i] && !tag[9];
      rf_wr_addr[2 * i] = RF_AW'(16 * i) + RF_AW'(tag[3:0]);
      rf_wr_addr[2 * i + 1] = RF_AW'(16 * i) + RF_AW'(tag[3:0] | span);
      rf_wr_data[2 * i] = lane_out_x[i];
      rf_wr_data[2 * i + 1] = lane_out_y[i];

      result_line = tag[6:3];
      result_k = tag[2:0];
      result_columns = forward ^ tag[8];
      xf_wr_en[2 * i] = result_valid[i] && tag[9];
      xf_wr_en[2 * i + 1] = result_valid[i] && tag[9];
      xf_wr_addr[2 * i] = result_columns ? {tag[7], 1'b0, result_k, result_line} : {tag[7], result_line, 1'b0, result_k};
      xf_wr_addr[2 * i + 1] = result_columns ? {tag[7], 1'b1, result_k, result_line} : {tag[7], result_line, 1'b1, result_k};
      xf_wr_data[2 * i] = lane_out_x[i];
      xf_wr_data[2 * i + 1] = lane_out_y[i];
    end
    // L port: a twiddle token, or a weight word while interpolating
    rf_wr_en[2 * LANES] = load_en || ip_weight_load;
    rf_wr_addr[2 * LANES] = load_en ? load_entry : RF_AW'(ip_weight_entry);
    rf_wr_data[2 * LANES] = load_en ? tw_data : ip_weight_word;
  end

  // Unload

  logic       unloading;
  logic [7:0] unload_pos;
  logic       unload_inflight;
  logic       unload_inflight_last;
  logic       unload_issue;
  logic       unload_pop;
  logic [1:0] fifo_count;
  logic       fifo_head;
  logic       fifo_tail;
  logic [1:0][31:0] fifo_d0;
  logic [1:0][31:0] fifo_d1;
  logic [1:0]       fifo_last;
  logic             unload_end;

  // sat(z * 2^(8 - e)) on each part
  function automatic logic [15:0] restore(logic [15:0] part, logic [3:0] exponent);
    logic signed [24:0] wide;
    wide = 25'($signed(part)) <<< (4'd8 - exponent);
    if (wide > 25'sd32767) begin
      return 16'h7fff;
    end
    if (wide < -25'sd32768) begin
      return 16'h8000;
    end
    return wide[15:0];
  endfunction

  assign unl_valid = fifo_count != 2'd0;
  assign unl_d0 = fifo_d0[fifo_head];
  assign unl_d1 = fifo_d1[fifo_head];
  assign unl_last = fifo_last[fifo_head];
  assign unload_pop = unl_valid && unl_ready;
  assign unload_end = unload_pop && unl_last;

  // A read issues only when its data is sure of a FIFO entry, so the unload
  // can stop at any cycle that the interpolation holds unl_ready low.
  assign unload_issue = unloading && ({1'b0, fifo_count} + {2'b00, unload_inflight} - {2'b00, unload_pop} < 3'd2);
  assign unl_rd_en = unload_issue;
  assign unl_rd_pos = unload_pos;

  always_ff @(posedge clk) begin
    if (rst) begin
      unloading <= 1'b0;
      unload_inflight <= 1'b0;
      fifo_count <= 2'd0;
      fifo_head <= 1'b0;
      fifo_tail <= 1'b0;
    end else begin
      if (group_end && phase == PH_INVERSE) begin
        unloading <= 1'b1;
        unload_pos <= 8'd0;
      end else if (unload_issue) begin
        unload_pos <= unload_pos + 8'd1;
        if (unload_pos == rec_pilots - 8'd1) begin
          unloading <= 1'b0;
        end
      end
      unload_inflight <= unload_issue;
      unload_inflight_last <= unload_issue && unload_pos == rec_pilots - 8'd1;
      fifo_count <= fifo_count + {1'b0, unload_inflight} - {1'b0, unload_pop};
      if (unload_inflight) begin
        fifo_tail <= !fifo_tail;
      end
      if (unload_pop) begin
        fifo_head <= !fifo_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unload_inflight) begin
      fifo_d0[fifo_tail] <= {restore(pair_d0[31:16], exp0), restore(pair_d0[15:0], exp0)};
      fifo_d1[fifo_tail] <= {restore(pair_d1[31:16], exp1), restore(pair_d1[15:0], exp1)};
      fifo_last[fifo_tail] <= unload_inflight_last;
    end
  end

  // Phases

  logic       final_pending;

  assign group_start = seg_take || (phase == PH_PDP && pdp_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PH_WAIT;
      forward <= 1'b1;
      pdp_start <= 1'b0;
      half_free <= 1'b0;
      ip_start <= 1'b0;
      final_pending <= 1'b0;
    end else begin
      pdp_start <= 1'b0;
      half_free <= 1'b0;
      ip_start <= 1'b0;
      case (phase)
        PH_WAIT: begin
          if (seg_take) begin
            phase <= PH_FORWARD;
            forward <= 1'b1;
          end
        end
        PH_FORWARD: begin
          if (group_end) begin
            phase <= PH_PDP;
            pdp_start <= 1'b1;
          end
        end
        PH_PDP: begin
          if (pdp_done) begin
            phase <= PH_INVERSE;
            forward <= 1'b0;
          end
        end
        PH_INVERSE: begin
          if (group_end) begin
            phase <= PH_UNLOAD;
          end
        end
        PH_UNLOAD: begin
          if (unload_end) begin
            half_free <= 1'b1;
            half_free_id <= rec_half;
            final_pending <= rec_sym && rec_last;
            if (rec_sym && rec_index != 3'd0) begin
              phase <= PH_INTERP;
              ip_start <= 1'b1;
              ip_seg <= rec_index - 3'd1;
            end else if (rec_sym && rec_last) begin
              phase <= PH_INTERP;
              ip_start <= 1'b1;
              ip_seg <= rec_index;
              final_pending <= 1'b0;
            end else begin
              phase <= PH_WAIT;
            end
          end
        end
        PH_INTERP: begin
          if (ip_done && final_pending) begin
            ip_start <= 1'b1;
            ip_seg <= rec_index;
            final_pending <= 1'b0;
          end else if (ip_done) begin
            phase <= PH_WAIT;
          end
        end
        default: phase <= PH_WAIT;
      endcase
    end
  end

  // Checks

  // Shadow of the RF entries awaiting a lane result
  logic [LANES-1:0][15:0] pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        for (int e = 0; e < 16; e++) begin
          if (fetch_valid[i] && fetch_tag[i][9] == 1'b0 && (fetch_a[i] == 4'(e) || fetch_b[i] == 4'(e))) begin
            pending[i][e] <= 1'b1;
          end else if (rf_wr_en[2 * i] && (rf_wr_addr[2 * i] == RF_AW'(16 * i + e) || rf_wr_addr[2 * i + 1] == RF_AW'(16 * i + e))) begin
            pending[i][e] <= 1'b0;
          end
        end
      end
    end
  end

  // No RF read before the write of its value
  for (genvar i = 0; i < LANES; i++) begin : g_read_check
    for (genvar e = 0; e < 16; e++) begin : g_entry
      assert property (@(posedge clk) disable iff (rst !== 1'b0)
        !(rf_rd_en[3 * i] && (fetch_a[i] == 4'(e) || fetch_b[i] == 4'(e)) && pending[i][e]
          && !(rf_wr_en[2 * i] && (rf_wr_addr[2 * i] == RF_AW'(16 * i + e) || rf_wr_addr[2 * i + 1] == RF_AW'(16 * i + e)))));
    end
  end

  // Every C read of a transform gives its butterfly's twiddle, no data write
  // lands on a live coefficient, and no butterfly waits for its token longer
  // than in the schedule model
  for (genvar i = 0; i < LANES; i++) begin : g_coef_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      operand_valid[i] |-> turned(rf_rd_data[3 * i + 2], operand_turn[i]) == twiddle_word($past(check_exp[i], 2), !forward));

    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      rf_wr_en[2 * i] |-> !entry_coef[rf_wr_addr[2 * i]] && !entry_coef[rf_wr_addr[2 * i + 1]]);

    // the model's longest wait is one cycle
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      (allowed[i] && operands_ready[i] && banks_free[i] && !token_ready[i])
        |=> !(allowed[i] && operands_ready[i] && banks_free[i] && !token_ready[i]));
  end

  // Weights are resident while the interpolation reads them, and no lane
  // result is written to the RF meanwhile
  for (genvar q = 0; q < 2 * LANES; q++) begin : g_weight_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(rf_wr_en[q] && ip_weight_read));
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(ip_weight_read && fetch_valid[0]));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(ip_weight_load && load_en));

  // A result is in flight only in an entry that its writer has claimed
  for (genvar i = 0; i < LANES; i++) begin : g_hold_check
    for (genvar e = 0; e < 16; e++) begin : g_entry
      assert property (@(posedge clk) disable iff (rst !== 1'b0) hold[i][e] != 3'd0 |-> entry_claimed[i][e]);
    end
  end

  // Transforms and interpolation never share lane 0
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(ip_lane_valid && operand_valid[0]));

endmodule
