// Shared parameters and the configuration record
package chest_pkg;

  // Lane count, 1 to 3; the RF and schedule scale with it
  parameter int LANES = 2;
  parameter int RF_ENTRIES = 16 * LANES;
  parameter int RF_AW = $clog2(RF_ENTRIES);
  parameter int RF_READS = 3 * LANES;
  parameter int RF_WRITES = 2 * LANES + 1;

  // Lane pipeline: results appear six cycles after the operand read
  parameter int LANE_LATENCY = 6;
  // Earliest re-read of a result, counted from its operands' read
  parameter int READ_BACK = 7;

  // Committed configuration, after clamping
  typedef struct packed {
    logic        enable;
    logic [6:0]  nprb_div4;
    logic [8:0]  start_prb;
    logic [15:0] n_id;
    logic        n_scid;
    logic        l0_sel;
    logic [2:0]  l1_sel;
    logic [6:0]  slot_num;
    logic [6:0]  win_post;
    logic [6:0]  win_pre;
    logic [7:0]  thresh;
    logic [3:0]  shift_slow;
    logic [3:0]  shift_med;
  } cfg_t;

  parameter int CFG_W = $bits(cfg_t);

  // Field limits of the interface document
  function automatic cfg_t cfg_clamp(cfg_t raw);
    cfg_t c;
    c = raw;
    if (raw.nprb_div4 == 7'd0 || raw.nprb_div4 > 7'd66) c.nprb_div4 = 7'd66;
    if (raw.l1_sel > 3'd4) c.l1_sel = 3'd4;
    if (raw.win_post == 7'd0) c.win_post = 7'd1;
    if (raw.win_post > 7'd64) c.win_post = 7'd64;
    if (raw.win_pre > 7'd64) c.win_pre = 7'd64;
    return c;
  endfunction

  // DMRS symbol numbers
  function automatic logic [3:0] cfg_l0(cfg_t c);
    return c.l0_sel ? 4'd3 : 4'd2;
  endfunction

  function automatic logic [3:0] cfg_l1(cfg_t c);
    return 4'd7 + {1'b0, c.l1_sel};
  endfunction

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

  // W(e) as {imaginary, real}, or its conjugate; the other quadrants mirror
  // and negate the quarter-wave table
  function automatic logic [31:0] twiddle_word(logic [7:0] e, logic inverse);
    logic [1:0]  quadrant;
    logic [6:0]  near_index;
    logic [6:0]  far_index;
    logic [14:0] cos_magnitude;
    logic [14:0] sin_magnitude;
    logic [15:0] real_part;
    logic [15:0] imag_part;
    quadrant = e[7:6];
    near_index = {1'b0, e[5:0]};
    far_index = 7'd64 - near_index;
    if (quadrant[0]) begin
      cos_magnitude = quarter_cos(far_index);
      sin_magnitude = quarter_cos(near_index);
    end else begin
      cos_magnitude = quarter_cos(near_index);
      sin_magnitude = quarter_cos(far_index);
    end
    if (quadrant[1] ^ quadrant[0]) begin
      real_part = -{1'b0, cos_magnitude};
    end else begin
      real_part = {1'b0, cos_magnitude};
    end
    // forward twiddles carry -sin, inverse ones +sin
    if (quadrant[1] ^ inverse) begin
      imag_part = {1'b0, sin_magnitude};
    end else begin
      imag_part = -{1'b0, sin_magnitude};
    end
    return {imag_part, real_part};
  endfunction

  // A coefficient turned by -j (turn 01) or +j (turn 10); twiddle parts are
  // within +-16384, so the negation cannot overflow
  function automatic logic [31:0] turned(logic [31:0] c, logic [1:0] turn);
    case (turn)
      2'b01: return {16'(-c[15:0]), c[31:16]};
      2'b10: return {c[15:0], 16'(-c[31:16])};
      default: return c;
    endcase
  endfunction

endpackage
