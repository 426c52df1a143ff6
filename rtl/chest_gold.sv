// Gold sequence for the pilot descrambling, two bits a pilot.
// A preparation engine computes c_init by shift-add and then jumps x1 and x2 by
// 1600 + 12 * START_PRB steps, 64 or 4 at a time. The running state takes the
// prepared one over at a symbol's first pilot, and the engine moves on to the
// next symbol. Symbol 0 of a slot is prepared from cfg_pending until the slot
// starts, and any change of the fields it uses restarts the engine.
module chest_gold
  import chest_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  cfg_t       cfg,
  input  cfg_t       cfg_pending,
  input  logic       slot_start,
  input  logic       take,
  input  logic       first,
  output logic       ready,
  output logic [1:0] bits
);

  typedef enum logic [1:0] {
    INIT,
    MUL,
    JUMP,
    DONE
  } prep_t;

  typedef struct packed {
    logic [3:0]  symbol;
    logic [6:0]  slot_num;
    logic [15:0] n_id;
    logic        n_scid;
    logic [8:0]  start_prb;
  } key_t;

  function automatic logic [30:0] x1_advance(logic [30:0] s, int steps);
    for (int i = 0; i < steps; i++) begin
      s = {s[3] ^ s[0], s[30:1]};
    end
    return s;
  endfunction

  function automatic logic [30:0] x2_advance(logic [30:0] s, int steps);
    for (int i = 0; i < steps; i++) begin
      s = {s[3] ^ s[2] ^ s[1] ^ s[0], s[30:1]};
    end
    return s;
  endfunction

  prep_t       state;
  key_t        key;
  key_t        wanted;
  cfg_t        source;
  logic        phase;
  logic        held;
  logic        restart;
  logic        load;
  logic [12:0] remaining;
  logic [12:0] offset;
  logic [30:0] prep_x1;
  logic [30:0] prep_x2;
  logic [30:0] run_x1;
  logic [30:0] run_x2;

  // Configuration of the symbol being prepared
  assign source = (phase || held) ? cfg : cfg_pending;
  assign wanted.symbol = phase ? cfg_l1(source) : cfg_l0(source);
  assign wanted.slot_num = source.slot_num;
  assign wanted.n_id = source.n_id;
  assign wanted.n_scid = source.n_scid;
  assign wanted.start_prb = source.start_prb;

  // l0 and l1 never coincide, so each load also forces a restart here
  assign restart = rst || (key != wanted);
  assign ready = (state == DONE) && (key == wanted);
  assign load = take && first;

  assign offset = 13'd1600 + {1'b0, key.start_prb, 3'b000} + {2'b00, key.start_prb, 2'b00};

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
      held <= 1'b0;
    end else if (load) begin
      phase <= !phase;
      held <= 1'b0;
    end else if (slot_start) begin
      held <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      state <= INIT;
    end else begin
      case (state)
        INIT: state <= MUL;
        MUL: state <= (remaining == 13'd0) ? JUMP : MUL;
        JUMP: state <= (remaining == 13'd0) ? DONE : JUMP;
        default: state <= state;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      key <= wanted;
    end
  end

  // Preparation datapath
  // During MUL, remaining shifts out the bits of 14 * slot + l + 1 and prep_x1
  // holds the shifted 2 * N_ID + 1, while prep_x2[30:17] accumulates the
  // product modulo 2^14. The low 17 bits of c_init are N_ID and N_SCID as is.
  always_ff @(posedge clk) begin
    case (state)
      INIT: begin
        remaining <= {2'b00, key.slot_num, 4'b0000} - {5'b00000, key.slot_num, 1'b0} + {9'd0, key.symbol} + 13'd1;
        prep_x1 <= {17'd0, key.n_id[12:0], 1'b1};
        prep_x2 <= {14'd0, key.n_id, key.n_scid};
      end
      MUL: begin
        if (remaining == 13'd0) begin
          remaining <= offset;
          prep_x1 <= 31'd1;
        end else begin
          remaining <= {1'b0, remaining[12:1]};
          prep_x1 <= {17'd0, prep_x1[12:0], 1'b0};
          if (remaining[0]) begin
            prep_x2[30:17] <= prep_x2[30:17] + prep_x1[13:0];
          end
        end
      end
      JUMP: begin
        if (remaining[12:6] != 7'd0) begin
          remaining <= remaining - 13'd64;
          prep_x1 <= x1_advance(prep_x1, 64);
          prep_x2 <= x2_advance(prep_x2, 64);
        end else if (remaining != 13'd0) begin
          remaining <= remaining - 13'd4;
          prep_x1 <= x1_advance(prep_x1, 4);
          prep_x2 <= x2_advance(prep_x2, 4);
        end
      end
      default: begin
      end
    endcase
  end

  // Running sequence, two bits a pilot
  assign bits = first ? {prep_x1[1] ^ prep_x2[1], prep_x1[0] ^ prep_x2[0]} : {run_x1[1] ^ run_x2[1], run_x1[0] ^ run_x2[0]};

  always_ff @(posedge clk) begin
    if (load) begin
      run_x1 <= x1_advance(prep_x1, 2);
      run_x2 <= x2_advance(prep_x2, 2);
    end else if (take) begin
      run_x1 <= x1_advance(run_x1, 2);
      run_x2 <= x2_advance(run_x2, 2);
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) load |-> ready);

endmodule
