// Reference arithmetic for the stream unit testbenches, written from the specification
package chest_unit_pkg;
  import chest_pkg::*;

  typedef struct {
    int count;
    int pilots [7];
    int first [7];
  } plan_t;

  // v / 2**k, rounded to nearest, ties to even
  function automatic longint rne(longint v, int k);
    longint q;
    longint r;
    longint half;
    if (k == 0) begin
      return v;
    end
    q = v >>> k;
    r = v - (q <<< k);
    half = longint'(1) <<< (k - 1);
    if (r > half || (r == half && q[0])) begin
      q = q + 1;
    end
    return q;
  endfunction

  function automatic longint sat16(longint v);
    if (v > 32767) begin
      return 32767;
    end
    if (v < -32768) begin
      return -32768;
    end
    return v;
  endfunction

  function automatic logic [31:0] pack(longint re, longint im);
    return {16'(im), 16'(re)};
  endfunction

  function automatic longint re_of(logic [31:0] v);
    return longint'($signed(v[15:0]));
  endfunction

  function automatic longint im_of(logic [31:0] v);
    return longint'($signed(v[31:16]));
  endfunction

  function automatic longint c_init(cfg_t c, int l);
    longint v;
    v = (longint'(1) <<< 17) * (14 * longint'(c.slot_num) + l + 1) * (2 * longint'(c.n_id) + 1) + 2 * longint'(c.n_id) + longint'(c.n_scid);
    return v % (longint'(1) <<< 31);
  endfunction

  // c(offset) .. c(offset + count - 1), one register step at a time
  function automatic void gold(longint init, int offset, int count, ref bit seq []);
    bit x1 [];
    bit x2 [];
    int total;
    total = 1600 + offset + count + 31;
    x1 = new[total];
    x2 = new[total];
    for (int n = 0; n < 31; n++) begin
      x1[n] = (n == 0);
      x2[n] = init[n];
    end
    for (int n = 0; n + 31 < total; n++) begin
      x1[n + 31] = x1[n + 3] ^ x1[n];
      x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n];
    end
    seq = new[count];
    for (int n = 0; n < count; n++) begin
      seq[n] = x1[n + 1600 + offset] ^ x2[n + 1600 + offset];
    end
  endfunction

  // h = sat(rne(y * (s0 - j s1), 1))
  function automatic logic [31:0] ls(logic [31:0] y, bit c0, bit c1);
    longint s0;
    longint s1;
    longint yr;
    longint yi;
    s0 = 1 - 2 * longint'(c0);
    s1 = 1 - 2 * longint'(c1);
    yr = re_of(y);
    yi = im_of(y);
    return pack(sat16(rne(yr * s0 + yi * s1, 1)), sat16(rne(yi * s0 - yr * s1, 1)));
  endfunction

  function automatic plan_t segments(int nprb);
    int pattern [7] = '{40, 36, 40, 36, 40, 36, 36};
    plan_t p;
    int left;
    int first;
    p.count = 0;
    left = nprb;
    first = 0;
    for (int s = 0; s < 7 && left > 0; s++) begin
      p.pilots[s] = 6 * ((left >= pattern[s]) ? pattern[s] : left);
      p.first[s] = first;
      first += p.pilots[s];
      left -= p.pilots[s] / 6;
      p.count++;
    end
    return p;
  endfunction

  // Point n of a P-pilot segment comes from pilot mirror(n)
  function automatic int mirror(int n, int pilots);
    int q;
    q = n % (2 * pilots);
    return (q < pilots) ? q : 2 * pilots - 1 - q;
  endfunction

  function automatic int nprb_of(cfg_t c);
    return 4 * int'(c.nprb_div4);
  endfunction

  // Interpolation weight of data symbol d, class 0, 1 or 2
  function automatic longint weight(int d, int cls, int l0, int l1);
    longint gap;
    longint off;
    longint num;
    longint q;
    longint r;
    gap = l1 - l0;
    off = d - l0;
    num = (cls == 0) ? 2 * gap : ((cls == 1) ? 2 * off + gap : 4 * off);
    num = num * 4096;
    q = num / gap;
    r = num - q * gap;
    if (r < 0) begin
      q = q - 1;
      r = r + gap;
    end
    if (2 * r > gap || (2 * r == gap && q[0])) begin
      q = q + 1;
    end
    return q;
  endfunction

  // e = sat(rne(h1 * 2**14 + a * (h2 - h1), 14)) on each part
  function automatic logic [31:0] interpolate(logic [31:0] h1, logic [31:0] h2, longint a);
    longint re;
    longint im;
    re = sat16(rne(re_of(h1) * 16384 + a * (re_of(h2) - re_of(h1)), 14));
    im = sat16(rne(im_of(h1) * 16384 + a * (im_of(h2) - im_of(h1)), 14));
    return pack(re, im);
  endfunction

  function automatic logic [31:0] odd_mean(logic [31:0] e0, logic [31:0] e1);
    return pack(rne(re_of(e0) + re_of(e1), 1), rne(im_of(e0) + im_of(e1), 1));
  endfunction

endpackage
