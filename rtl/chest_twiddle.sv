// Twiddle factors for every lane and interpolation weights. A twiddle
// W(e) = C(e) - jS(e) comes from one quarter-wave table of cosines, mirrored
// and negated for the other quadrants, and is registered for the cycle after
// the exponent. A weight rne(num * 4096 / gap) is found by a restoring divider
// taking three quotient bits a cycle, and comes out nine cycles after wt_start.
module chest_twiddle
  import chest_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic [LANES-1:0][7:0] tw_exp,
  input  logic [LANES-1:0]      tw_inverse,
  output logic [LANES-1:0][31:0] tw_data,

  input  cfg_t                  cfg,
  input  logic                  wt_start,
  input  logic [3:0]            wt_symbol,
  input  logic [1:0]            wt_class,
  output logic [15:0]           wt_weight,
  output logic                  wt_swap,
  output logic                  wt_done
);

  // round(16384 cos(2 pi i / 256)) for i = 0 to 64, from Python's math.cos
  function automatic logic [14:0] quarter_cos(logic [6:0] i);
    case (i)
      7'd0: return 15'd16384;
      7'd1: return 15'd16379;
      7'd2: return 15'd16364;
      7'd3: return 15'd16340;
      7'd4: return 15'd16305;
      7'd5: return 15'd16261;
      7'd6: return 15'd16207;
      7'd7: return 15'd16143;
      7'd8: return 15'd16069;
      7'd9: return 15'd15986;
      7'd10: return 15'd15893;
      7'd11: return 15'd15791;
      7'd12: return 15'd15679;
      7'd13: return 15'd15557;
      7'd14: return 15'd15426;
      7'd15: return 15'd15286;
      7'd16: return 15'd15137;
      7'd17: return 15'd14978;
      7'd18: return 15'd14811;
      7'd19: return 15'd14635;
      7'd20: return 15'd14449;
      7'd21: return 15'd14256;
      7'd22: return 15'd14053;
      7'd23: return 15'd13842;
      7'd24: return 15'd13623;
      7'd25: return 15'd13395;
      7'd26: return 15'd13160;
      7'd27: return 15'd12916;
      7'd28: return 15'd12665;
      7'd29: return 15'd12406;
      7'd30: return 15'd12140;
      7'd31: return 15'd11866;
      7'd32: return 15'd11585;
      7'd33: return 15'd11297;
      7'd34: return 15'd11003;
      7'd35: return 15'd10702;
      7'd36: return 15'd10394;
      7'd37: return 15'd10080;
      7'd38: return 15'd9760;
      7'd39: return 15'd9434;
      7'd40: return 15'd9102;
      7'd41: return 15'd8765;
      7'd42: return 15'd8423;
      7'd43: return 15'd8076;
      7'd44: return 15'd7723;
      7'd45: return 15'd7366;
      7'd46: return 15'd7005;
      7'd47: return 15'd6639;
      7'd48: return 15'd6270;
      7'd49: return 15'd5897;
      7'd50: return 15'd5520;
      7'd51: return 15'd5139;
      7'd52: return 15'd4756;
      7'd53: return 15'd4370;
      7'd54: return 15'd3981;
      7'd55: return 15'd3590;
      7'd56: return 15'd3196;
      7'd57: return 15'd2801;
      7'd58: return 15'd2404;
      7'd59: return 15'd2006;
      7'd60: return 15'd1606;
      7'd61: return 15'd1205;
      7'd62: return 15'd804;
      7'd63: return 15'd402;
      7'd64: return 15'd0;
      default: return 15'd0;
    endcase
  endfunction

  // Twiddles
  logic [LANES-1:0][1:0]  quadrant;
  logic [LANES-1:0][6:0]  near_index;
  logic [LANES-1:0][6:0]  far_index;
  logic [LANES-1:0][14:0] cos_magnitude;
  logic [LANES-1:0][14:0] sin_magnitude;
  logic [LANES-1:0][15:0] real_part;
  logic [LANES-1:0][15:0] imag_part;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      quadrant[l] = tw_exp[l][7:6];
      near_index[l] = {1'b0, tw_exp[l][5:0]};
      far_index[l] = 7'd64 - near_index[l];
      if (quadrant[l][0]) begin
        cos_magnitude[l] = quarter_cos(far_index[l]);
        sin_magnitude[l] = quarter_cos(near_index[l]);
      end else begin
        cos_magnitude[l] = quarter_cos(near_index[l]);
        sin_magnitude[l] = quarter_cos(far_index[l]);
      end
      if (quadrant[l][1] ^ quadrant[l][0]) begin
        real_part[l] = -{1'b0, cos_magnitude[l]};
      end else begin
        real_part[l] = {1'b0, cos_magnitude[l]};
      end
      // Forward twiddles carry -sin, inverse ones +sin
      if (quadrant[l][1] ^ tw_inverse[l]) begin
        imag_part[l] = {1'b0, sin_magnitude[l]};
      end else begin
        imag_part[l] = -{1'b0, sin_magnitude[l]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      tw_data[l] <= {imag_part[l], real_part[l]};
    end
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
