// Twiddle factors and interpolation weights. A twiddle W(e) = C(e) - jS(e)
// comes from the quarter-wave table of the package and is registered for the
// cycle after the exponent, when the register file's L port writes it. A
// weight rne(num * 4096 / gap) is found by a restoring divider taking three
// quotient bits a cycle, and comes out nine cycles after wt_start.
module chest_twiddle
  import chest_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic [7:0]            tw_exp,
  input  logic                  tw_inverse,
  output logic [31:0]           tw_data,

  input  cfg_t                  cfg,
  input  logic                  wt_start,
  input  logic [3:0]            wt_symbol,
  input  logic [1:0]            wt_class,
  output logic [15:0]           wt_weight,
  output logic                  wt_swap,
  output logic                  wt_done
);

  // Twiddles
  always_ff @(posedge clk) begin
    tw_data <= twiddle_word(tw_exp, tw_inverse);
  end

  // Weight operands
  logic [3:0]        gap_start;
  logic signed [5:0] offset;
  logic signed [7:0] numerator;
  logic [5:0]        numerator_magnitude;

  always_comb begin
    gap_start = cfg_l1(cfg) - cfg_l0(cfg);
    offset = $signed({2'b00, wt_symbol}) - $signed({2'b00, cfg_l0(cfg)});
    case (wt_class)
      2'd0: numerator = $signed({3'b000, gap_start, 1'b0});
      2'd1: numerator = (8'(offset) <<< 1) + $signed({4'b0000, gap_start});
      default: numerator = 8'(offset) <<< 2;
    endcase
    if (numerator < 0) begin
      numerator_magnitude = 6'(-numerator);
    end else begin
      numerator_magnitude = numerator[5:0];
    end
  end

  // Divider: 18 quotient bits, three a cycle, then rounding and sign
  typedef enum logic [1:0] {
    WT_IDLE,
    WT_DIVIDE,
    WT_ROUND,
    WT_SIGN
  } weight_state_t;

  weight_state_t state;
  logic [2:0]    step;
  logic [3:0]    gap;
  logic          negative;
  logic [17:0]   dividend;
  logic [3:0]    remainder;
  logic [17:0]   quotient;
  logic [4:0]    trial [3];
  logic [3:0]    partial [4];
  logic [2:0]    quotient_bits;
  logic          round_up;

  always_comb begin
    partial[0] = remainder;
    for (int s = 0; s < 3; s++) begin
      trial[s] = {partial[s], dividend[17 - s]};
      if (trial[s] >= {1'b0, gap}) begin
        quotient_bits[2 - s] = 1'b1;
        partial[s + 1] = 4'(trial[s] - {1'b0, gap});
      end else begin
        quotient_bits[2 - s] = 1'b0;
        partial[s + 1] = trial[s][3:0];
      end
    end
    round_up = ({remainder, 1'b0} > {1'b0, gap}) | (({remainder, 1'b0} == {1'b0, gap}) & quotient[0]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WT_IDLE;
      wt_done <= 1'b0;
    end else begin
      wt_done <= 1'b0;
      if (wt_start) begin
        state <= WT_DIVIDE;
      end else begin
        case (state)
          WT_DIVIDE: begin
            if (step == 3'd5) begin
              state <= WT_ROUND;
            end
          end
          WT_ROUND: state <= WT_SIGN;
          WT_SIGN: begin
            state <= WT_IDLE;
            wt_done <= 1'b1;
          end
          default: state <= WT_IDLE;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wt_start) begin
      step <= '0;
      gap <= gap_start;
      negative <= numerator < 0;
      dividend <= {numerator_magnitude, 12'd0};
      remainder <= '0;
    end else if (state == WT_DIVIDE) begin
      step <= step + 3'd1;
      dividend <= dividend << 3;
      remainder <= partial[3];
      quotient <= {quotient[14:0], quotient_bits};
    end else if (state == WT_ROUND) begin
      quotient <= quotient + 18'(round_up);
    end
  end

  // Weights above 32767 are given as 16384 - a for a base of h2 instead of h1
  always_ff @(posedge clk) begin
    if (state == WT_SIGN) begin
      if (negative) begin
        wt_weight <= 16'(-quotient);
        wt_swap <= 1'b0;
      end else if (quotient[17:15] != 3'd0) begin
        wt_weight <= 16'(18'd16384 - quotient);
        wt_swap <= 1'b1;
      end else begin
        wt_weight <= quotient[15:0];
        wt_swap <= 1'b0;
      end
    end
  end

endmodule
