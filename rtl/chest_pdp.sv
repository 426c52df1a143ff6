// Power-delay profile of a segment. Pass A reads every tap of both streams,
// writes the tap power to the RAM and sums the noise taps 64 to 191. Pass C
// then reads the window taps again, from the RAM and from the banks, keeps
// those whose power stands above the noise floor, and tracks the largest part
// of each stream over the kept taps to set the block exponents.
module chest_pdp
  import chest_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  cfg_t         cfg,

  input  logic         pdp_start,
  output logic         pdp_rd_valid,
  output logic [7:0]   pdp_rd_k,
  input  logic [31:0]  pdp_x0,
  input  logic [31:0]  pdp_x1,

  output logic         pdp_done,
  output logic [255:0] keep_mask,
  output logic [3:0]   exp0,
  output logic [3:0]   exp1
);

  typedef enum logic [2:0] {
    PDP_IDLE,
    PDP_PASS_A,
    PDP_GAP,
    PDP_PASS_C,
    PDP_DRAIN
  } pdp_state_t;

  pdp_state_t state;

  // |re| or |im|, whichever is larger; -32768 gives 32768
  function automatic logic [15:0] larger_magnitude(logic [31:0] x);
    logic [15:0] re_magnitude;
    logic [15:0] im_magnitude;
    re_magnitude = x[15] ? 16'(-x[15:0]) : x[15:0];
    im_magnitude = x[31] ? 16'(-x[31:16]) : x[31:16];
    return (re_magnitude > im_magnitude) ? re_magnitude : im_magnitude;
  endfunction

  // Largest e in 0 to 8 with v * 2^e <= 32767; 32768 has none and gets 0
  function automatic logic [3:0] block_exponent(logic [15:0] v);
    logic [3:0] e;
    e = 4'd8;
    for (int b = 7; b <= 13; b++) begin
      if (v[b]) begin
        e = 4'(14 - b);
      end
    end
    if (v[15:14] != 2'b00) begin
      e = 4'd0;
    end
    return e;
  endfunction

  // Pipeline valids and tap numbers
  logic       data_valid_a;
  logic       data_valid_c;
  logic [7:0] data_k;
  logic       capture_valid_a;
  logic       capture_valid_c;
  logic [7:0] capture_k;
  logic       square_valid_a;
  logic       square_valid_c;
  logic [7:0] square_k;
  logic       power_valid;
  logic [7:0] power_k;

  // Window walk for pass C
  logic [8:0] window_next;
  logic [7:0] window_step;
  logic       window_last;

  always_comb begin
    window_next = {1'b0, pdp_rd_k} + 9'd1;
    if (window_next == {2'b00, cfg.win_pre} + 9'd1) begin
      window_step = 8'(9'd257 - {2'b00, cfg.win_post});
      window_last = cfg.win_post == 7'd1;
    end else begin
      window_step = window_next[7:0];
      window_last = window_next[8];
    end
  end

  // Control
  logic pass_a_busy;
  logic pass_c_busy;

  assign pass_a_busy = data_valid_a | capture_valid_a | square_valid_a;
  assign pass_c_busy = data_valid_c | capture_valid_c | square_valid_c;

  logic [15:0] largest0;
  logic [15:0] largest1;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= PDP_IDLE;
      pdp_rd_valid <= 1'b0;
      pdp_done <= 1'b0;
    end else begin
      pdp_done <= 1'b0;
      if (pdp_start) begin
        state <= PDP_PASS_A;
        pdp_rd_valid <= 1'b1;
        pdp_rd_k <= '0;
      end else begin
        case (state)
          PDP_PASS_A: begin
            if (pdp_rd_k == 8'd255) begin
              state <= PDP_GAP;
              pdp_rd_valid <= 1'b0;
            end else begin
              pdp_rd_k <= pdp_rd_k + 8'd1;
            end
          end
          PDP_GAP: begin
            if (!pass_a_busy) begin
              state <= PDP_PASS_C;
              pdp_rd_valid <= 1'b1;
              pdp_rd_k <= '0;
            end
          end
          PDP_PASS_C: begin
            if (window_last) begin
              state <= PDP_DRAIN;
              pdp_rd_valid <= 1'b0;
            end else begin
              pdp_rd_k <= window_step;
            end
          end
          PDP_DRAIN: begin
            if (!pass_c_busy) begin
              state <= PDP_IDLE;
              exp0 <= block_exponent(largest0);
              exp1 <= block_exponent(largest1);
              pdp_done <= 1'b1;
            end
          end
          default: state <= PDP_IDLE;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pdp_start) begin
      data_valid_a <= 1'b0;
      data_valid_c <= 1'b0;
      capture_valid_a <= 1'b0;
      capture_valid_c <= 1'b0;
      square_valid_a <= 1'b0;
      square_valid_c <= 1'b0;
      power_valid <= 1'b0;
    end else begin
      data_valid_a <= pdp_rd_valid & (state == PDP_PASS_A);
      data_valid_c <= pdp_rd_valid & (state == PDP_PASS_C);
      capture_valid_a <= data_valid_a;
      capture_valid_c <= data_valid_c;
      square_valid_a <= capture_valid_a;
      square_valid_c <= capture_valid_c;
      power_valid <= square_valid_a;
    end
  end

  // The data registers below take their inputs only in the cycles whose
  // valid stage uses them, so that the bank data of the transforms does not
  // clock them and keep the squarers switching. Each value is read only under
  // its own valid, so nothing of the result changes.
  always_ff @(posedge clk) begin
    if (pdp_rd_valid) begin
      data_k <= pdp_rd_k;
    end
    if (data_valid_a || data_valid_c) begin
      capture_k <= data_k;
    end
    if (capture_valid_a || capture_valid_c) begin
      square_k <= capture_k;
    end
    if (square_valid_a) begin
      power_k <= square_k;
    end
  end

  // Tap capture, both passes
  logic [31:0] tap0;
  logic [31:0] tap1;
  logic [31:0] stored_power;
  logic [31:0] ram_rdata;

  always_ff @(posedge clk) begin
    if (data_valid_a || data_valid_c) begin
      tap0 <= pdp_x0;
      tap1 <= pdp_x1;
    end
    if (data_valid_c) begin
      stored_power <= ram_rdata;
    end
  end

  // Pass A: squares
  logic signed [15:0] part [4];
  logic signed [31:0] square [4];
  logic [2:0]         odd_count;
  logic               odd_three;

  always_comb begin
    part[0] = tap0[15:0];
    part[1] = tap0[31:16];
    part[2] = tap1[15:0];
    part[3] = tap1[31:16];
    odd_count = 3'(tap0[0]) + 3'(tap0[16]) + 3'(tap1[0]) + 3'(tap1[16]);
  end

  always_ff @(posedge clk) begin
    if (capture_valid_a) begin
      for (int i = 0; i < 4; i++) begin
        square[i] <= part[i] * part[i];
      end
      odd_three <= odd_count == 3'd3;
    end
  end

  // Pass A: tap power
  // The sum of squares is 3 mod 4 exactly when three parts are odd, the only
  // tie that rounds up, so the rounding folds into the sum as a carry.
  logic [31:0] power;
  logic [32:0] power_sum;

  always_comb begin
    power_sum = 33'($unsigned(square[0])) + 33'($unsigned(square[1])) + 33'($unsigned(square[2])) + 33'($unsigned(square[3])) + {31'd0, odd_three, 1'b0};
  end

  always_ff @(posedge clk) begin
    if (square_valid_a) begin
      power <= power_sum[32:1];
    end
  end

  // Pass A: noise floor and threshold
  logic [38:0] noise_sum;
  logic [31:0] noise_floor;
  logic [39:0] threshold;

  always_ff @(posedge clk) begin
    if (pdp_start) begin
      noise_sum <= '0;
    end else if (power_valid && (power_k[7] ^ power_k[6])) begin
      noise_sum <= noise_sum + 39'(power);
    end
  end

  // Floor and threshold follow the sum while the unit works, from its start
  // cycle on, and hold while it is idle
  always_ff @(posedge clk) begin
    if (pdp_start || state != PDP_IDLE) begin
      noise_floor <= noise_sum[38:7] + {31'd0, noise_sum[6] & ((|noise_sum[5:0]) | noise_sum[7])};
      threshold <= 40'(cfg.thresh) * 40'(noise_floor);
    end
  end

  // Power RAM
  logic       ram_ce;
  logic       ram_we;
  logic [7:0] ram_addr;

  always_comb begin
    ram_we = power_valid;
    ram_ce = power_valid | (pdp_rd_valid & (state == PDP_PASS_C));
    if (power_valid) begin
      ram_addr = power_k;
    end else begin
      ram_addr = pdp_rd_k;
    end
  end

  chest_sram #(.BITS(32)) u_ram (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (ram_ce),
    .we      (ram_we),
    .addr    (ram_addr),
    .wdata   (power),
    .rdata   (ram_rdata)
  );

  // Pass C: keep decision and largest parts
  logic        keep;
  logic [15:0] part_max0;
  logic [15:0] part_max1;

  always_ff @(posedge clk) begin
    if (capture_valid_c) begin
      keep <= {4'd0, stored_power, 4'd0} > threshold;
      part_max0 <= larger_magnitude(tap0);
      part_max1 <= larger_magnitude(tap1);
    end
  end

  // One enable for every bit of the mask, so that the mask sits behind one
  // clock gate. The enable holds the start cycle, in which the mask clears.
  always_ff @(posedge clk) begin
    if (pdp_start || (square_valid_c && keep)) begin
      keep_mask <= pdp_start ? '0 : keep_mask | (256'd1 << square_k);
    end
  end

  always_ff @(posedge clk) begin
    if (pdp_start) begin
      largest0 <= '0;
      largest1 <= '0;
    end else if (square_valid_c && keep) begin
      if (part_max0 > largest0) begin
        largest0 <= part_max0;
      end
      if (part_max1 > largest1) begin
        largest1 <= part_max1;
      end
    end
  end

  // The RAM has one port: pass C may only read once pass A's writes are done
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(power_valid && pdp_rd_valid && state == PDP_PASS_C));

endmodule
