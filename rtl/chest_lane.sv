// One arithmetic lane: a radix-2 butterfly X, Y = A*2^14 +- B*C, with C
// turned by -j or +j on request, or two
// interpolations h1*2^14 + w*(h2 - h1), each rounded once (ties to even) and
// saturated. Both modes share four 17x16 multipliers: the first multiplier
// stage forms the 17-bit multiplicands, the second multiplies them by the high
// and low bytes of the twiddle or weight, and the product sum adds the halves
// to A in one adder tree an output. Every stage is clock gated on the valid of
// the stage before it, and results come out six cycles after the operands.
module chest_lane
  import chest_pkg::*;
#(
  parameter int TAG_W = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             in_valid,
  input  logic             in_interp,
  input  logic [31:0]      in_a,
  input  logic [31:0]      in_b,
  input  logic [31:0]      in_c,
  input  logic [1:0]       in_turn,
  input  logic [31:0]      in_a2,
  input  logic [31:0]      in_b2,
  input  logic [TAG_W-1:0] in_tag,

  output logic             out_valid,
  output logic [31:0]      out_x,
  output logic [31:0]      out_y,
  output logic [TAG_W-1:0] out_tag
);

  // Valid chain, stages 1 to 6
  logic [6:1] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[5:1], in_valid};
    end
  end

  assign out_valid = valid[6];

  // Stage clocks
  logic [6:1] stage_clock;
  logic [6:1] stage_enable;

  assign stage_enable = {valid[5:1], in_valid};

  for (genvar s = 1; s <= 6; s++) begin : g_stage_gate
    chest_icg u_gate (
      .clk     (clk),
      .en      (stage_enable[s]),
      .test_en (scan_en),
      .gclk    (stage_clock[s])
    );
  end

  // Stage 1: operands
  logic             op_interp;
  logic [31:0]      op_a;
  logic [31:0]      op_b;
  logic [31:0]      op_c;
  logic [1:0]       op_turn;
  logic [31:0]      op_a2;
  logic [31:0]      op_b2;
  logic [TAG_W-1:0] op_tag;

  always_ff @(posedge stage_clock[1]) begin
    op_interp <= in_interp;
    op_a <= in_a;
    op_b <= in_b;
    op_c <= in_c;
    op_turn <= in_turn;
    op_a2 <= in_a2;
    op_b2 <= in_b2;
    op_tag <= in_tag;
  end

  // Stage 2: multiplicands
  // Butterfly Br*Cr, Bi*Cr, Br*Ci, -Bi*Ci; interpolation Dr*w0, Di*w0, -D'r*w1, -D'i*w1
  // The signs are chosen so that every output below is a sum with fixed signs.
  logic signed [16:0] multiplicand [4];
  logic signed [16:0] factor [4];
  logic               m1_interp;
  logic [31:0]        m1_a;
  logic [31:0]        m1_c;
  logic [31:0]        m1_a2;
  logic [TAG_W-1:0]   m1_tag;

  always_comb begin
    if (op_interp) begin
      multiplicand[0] = 17'($signed(op_b[15:0])) - 17'($signed(op_a[15:0]));
      multiplicand[1] = 17'($signed(op_b[31:16])) - 17'($signed(op_a[31:16]));
      multiplicand[2] = 17'($signed(op_a2[15:0])) - 17'($signed(op_b2[15:0]));
      multiplicand[3] = 17'($signed(op_a2[31:16])) - 17'($signed(op_b2[31:16]));
    end else begin
      multiplicand[0] = 17'($signed(op_b[15:0]));
      multiplicand[1] = 17'($signed(op_b[31:16]));
      multiplicand[2] = 17'($signed(op_b[15:0]));
      multiplicand[3] = -17'($signed(op_b[31:16]));
    end
  end

  always_ff @(posedge stage_clock[2]) begin
    for (int i = 0; i < 4; i++) begin
      factor[i] <= multiplicand[i];
    end
    m1_interp <= op_interp;
    m1_a <= op_a;
    m1_c <= turned(op_c, op_turn);
    m1_a2 <= op_a2;
    m1_tag <= op_tag;
  end

  // Stage 3: half products on the high and low bytes of the twiddle or weight
  logic signed [15:0] weight [4];
  logic signed [24:0] product_high [4];
  logic signed [25:0] product_low [4];
  logic               m2_interp;
  logic [31:0]        m2_a;
  logic [31:0]        m2_a2;
  logic [TAG_W-1:0]   m2_tag;

  always_comb begin
    weight[0] = $signed(m1_c[15:0]);
    weight[1] = $signed(m1_c[15:0]);
    weight[2] = $signed(m1_c[31:16]);
    weight[3] = $signed(m1_c[31:16]);
  end

  always_ff @(posedge stage_clock[3]) begin
    for (int i = 0; i < 4; i++) begin
      product_high[i] <= factor[i] * $signed(weight[i][15:8]);
      product_low[i] <= factor[i] * $signed({1'b0, weight[i][7:0]});
    end
    m2_interp <= m1_interp;
    m2_a <= m1_a;
    m2_a2 <= m1_a2;
    m2_tag <= m1_tag;
  end

  // Stage 4: exact sums, all scaled to be rounded by 2^15
  // Interpolation sums are doubled so that one rounder serves both modes.
  logic signed [34:0] product [4];
  logic signed [34:0] base [4];
  logic signed [34:0] first [4];
  logic signed [34:0] second [4];
  logic signed [34:0] sum [4];
  logic [TAG_W-1:0]   sum_tag;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      product[i] = (35'(product_high[i]) <<< 8) + 35'(product_low[i]);
    end
    if (m2_interp) begin
      base[0] = 35'($signed(m2_a[15:0])) <<< 15;
      base[1] = 35'($signed(m2_a[31:16])) <<< 15;
      base[2] = 35'($signed(m2_a2[15:0])) <<< 15;
      base[3] = 35'($signed(m2_a2[31:16])) <<< 15;
      first[0] = product[0] <<< 1;
      first[1] = product[1] <<< 1;
      first[2] = product[2] <<< 1;
      first[3] = product[3] <<< 1;
      second[0] = '0;
      second[1] = '0;
      second[2] = '0;
      second[3] = '0;
    end else begin
      base[0] = 35'($signed(m2_a[15:0])) <<< 14;
      base[1] = 35'($signed(m2_a[31:16])) <<< 14;
      base[2] = 35'($signed(m2_a[15:0])) <<< 14;
      base[3] = 35'($signed(m2_a[31:16])) <<< 14;
      first[0] = product[0];
      first[1] = product[1];
      first[2] = product[0];
      first[3] = product[1];
      second[0] = product[3];
      second[1] = product[2];
      second[2] = product[3];
      second[3] = product[2];
    end
  end

  always_ff @(posedge stage_clock[4]) begin
    sum[0] <= base[0] + first[0] + second[0];
    sum[1] <= base[1] + first[1] + second[1];
    sum[2] <= base[2] - first[2] - second[2];
    sum[3] <= base[3] - first[3] - second[3];
    sum_tag <= m2_tag;
  end

  // Stage 5: round half to even and saturate
  logic signed [19:0] quotient [4];
  logic               round_up [4];
  logic signed [19:0] rounded [4];
  logic [15:0]        limited [4];
  logic [15:0]        result [4];
  logic [TAG_W-1:0]   result_tag;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      quotient[i] = sum[i][34:15];
      round_up[i] = sum[i][14] & ((|sum[i][13:0]) | sum[i][15]);
      rounded[i] = quotient[i] + 20'(round_up[i]);
      if (rounded[i] > 20'sd32767) begin
        limited[i] = 16'h7fff;
      end else if (rounded[i] < -20'sd32768) begin
        limited[i] = 16'h8000;
      end else begin
        limited[i] = rounded[i][15:0];
      end
    end
  end

  always_ff @(posedge stage_clock[5]) begin
    for (int i = 0; i < 4; i++) begin
      result[i] <= limited[i];
    end
    result_tag <= sum_tag;
  end

  // Stage 6: write register
  always_ff @(posedge stage_clock[6]) begin
    out_x <= {result[1], result[0]};
    out_y <= {result[3], result[2]};
    out_tag <= result_tag;
  end

endmodule
