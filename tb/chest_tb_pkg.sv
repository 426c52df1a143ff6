// Constants and helpers of the top-level testbench
package chest_tb_pkg;

  // Register offsets
  localparam logic [11:0] REG_ID       = 12'h000;
  localparam logic [11:0] REG_CTRL     = 12'h004;
  localparam logic [11:0] REG_COMMIT   = 12'h008;
  localparam logic [11:0] REG_STATUS   = 12'h00C;
  localparam logic [11:0] REG_BAND     = 12'h010;
  localparam logic [11:0] REG_SCRAMBLE = 12'h014;
  localparam logic [11:0] REG_DMRS     = 12'h018;
  localparam logic [11:0] REG_PDP      = 12'h01C;
  localparam logic [11:0] REG_DOPPLER  = 12'h020;
  localparam int REG_COUNT = 9;

  localparam logic [31:0] ID_VALUE = 32'h4348_4553;

  // Monitors sample this long before each rising clock edge
  localparam real PROBE_LEAD_NS = 0.05;

  // Writable bits and reset values, indexed by word address
  function automatic logic [31:0] reg_mask(int index);
    case (index)
      1: return 32'h0000_0003;
      2: return 32'h0000_0001;
      4: return 32'h01FF_007F;
      5: return 32'h0001_FFFF;
      6: return 32'h007F_0701;
      7: return 32'h00FF_7F7F;
      8: return 32'h0000_0F0F;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reg_reset(int index);
    case (index)
      0: return ID_VALUE;
      3: return 32'h0000_00A0;
      4: return 32'h0000_0042;
      6: return 32'h0000_0400;
      7: return 32'h0020_0820;
      8: return 32'h0000_0204;
      default: return 32'h0;
    endcase
  endfunction

  // STATUS fields
  localparam int ST_SLOT_DONE = 0;
  localparam int ST_CORE_RESET = 31;

  function automatic logic [31:0] status_word(bit core_reset, int count, int classes, bit last_err,
                                              bit slot_done);
    logic [31:0] word;
    word = 32'h0;
    word[31] = core_reset;
    word[23:16] = count[7:0];
    word[7:4] = classes[3:0];
    word[1] = last_err;
    word[0] = slot_done;
    return word;
  endfunction

  // Slot records of the case files
  localparam int RECORD_WORDS = 16;
  localparam int F_PIL_FIRST = 0;
  localparam int F_PIL_COUNT = 1;
  localparam int F_EST_FIRST = 2;
  localparam int F_EST_COUNT = 3;
  localparam int F_CTRL = 4;
  localparam int F_BAND = 5;
  localparam int F_SCRAMBLE = 6;
  localparam int F_DMRS = 7;
  localparam int F_PDP = 8;
  localparam int F_DOPPLER = 9;
  localparam int F_CLASSES_IN = 10;
  localparam int F_CLASSES_OUT = 11;
  localparam int F_LAST_ERR = 12;
  localparam int F_PILOTS = 13;

  localparam int MAX_RECORDS = 64;
  localparam int SLOT_WORDS = 1 + MAX_RECORDS * RECORD_WORDS;
  localparam int PIL_DEPTH = 16384;
  localparam int EST_DEPTH = 65536;
  localparam int MAX_SEQ = 256;

  // Segment plan of the specification, in PRBs
  function automatic int pattern_prbs(int index);
    case (index)
      0, 2, 4: return 40;
      default: return 36;
    endcase
  endfunction

  // Segment, data symbol and pilot of estimate beat b for a band of m_total pilots
  function automatic void beat_position(int m_total, int b, output int segment, output int symbol,
                                        output int pilot);
    int remaining;
    int first;
    int size;
    int base;
    remaining = m_total / 6;
    first = 0;
    base = 0;
    segment = 0;
    symbol = 0;
    pilot = 0;
    for (int s = 0; s < 8; s++) begin
      if (s < 7 && remaining >= pattern_prbs(s)) size = 6 * pattern_prbs(s);
      else size = 6 * remaining;
      if (size == 0) break;
      if (b < base + 12 * size) begin
        segment = s;
        symbol = (b - base) / size;
        pilot = first + (b - base) % size;
        return;
      end
      base += 12 * size;
      first += size;
      remaining -= size / 6;
    end
  endfunction

  // Random numbers of our own, so that both simulators draw the same sequence
  function automatic logic [31:0] xorshift(logic [31:0] state);
    logic [31:0] x;
    x = (state == 0) ? 32'h1234_5678 : state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

endpackage
