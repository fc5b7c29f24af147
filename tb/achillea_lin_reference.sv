// Sample, statistics and solver arithmetic of Achillea-LIN, bit-exact

class achillea_lin_reference;

  typedef logic signed [127:0] wide_t;

  typedef struct packed {
    logic [15:0][19:0] w1;
    logic [15:0] g2;
    logic [15:0] k3;
  } coefficients_t;

  // It must match RESIDUE_WIDTH of the design.
  static int residue_width = 10;

  static function automatic coefficients_t nominal();
    coefficients_t set;
    for (int k = 0; k < 16; k++)
      set.w1[k] = 20'((2 * k - 15) * 4096);
    set.g2 = 16'd16384;
    set.k3 = 16'd0;
    return set;
  endfunction

  static function automatic longint residue(logic [17:0] code);
    logic signed [13:0] rc;
    rc = {~code[13], code[12:0]};
    return longint'(rc);
  endfunction

  static function automatic longint residue_top(logic [17:0] code);
    return residue(code) >>> (14 - residue_width);
  endfunction

  // Sum ahead of the rounding
  static function automatic longint unrounded(logic [17:0] code, coefficients_t w_set, coefficients_t gk_set);
    longint rc, rr, g, p, q, cubic;
    rc = residue(code);
    rr = rc >>> (14 - residue_width);
    g = (longint'(gk_set.g2) * rc) >>> 14;
    p = longint'($signed(gk_set.k3)) * rr;
    q = rr * rr;
    cubic = (p * q) >>> (3 * residue_width - 1);
    return longint'($signed(w_set.w1[code[17:14]])) + g + cubic;
  endfunction

  // Weights come from w_set and gain and cubic from gk_set, which differ only
  // for the sample caught in P1 when its lane's coefficients change.
  static function automatic void sample(input logic [17:0] code, input coefficients_t w_set,
                                        input coefficients_t gk_set, output logic [15:0] y,
                                        output bit overrange);
    longint s, rounded;
    s = unrounded(code, w_set, gk_set);
    rounded = (s + 1) >>> 1;
    overrange = 1'b0;
    if (rounded > 32767) begin
      rounded = 32767;
      overrange = 1'b1;
    end else if (rounded < -32768) begin
      rounded = -32768;
      overrange = 1'b1;
    end
    y = 16'(rounded);
  endfunction

  // The two words that the carry-save tree of the cubic product (p by q, in
  // 3R + 15 bits) leaves for its final adder, reduced three rows to two in
  // the order of split_multiplier
  static function automatic void cube_words(input longint p, input longint q, output logic [63:0] low,
                                            output logic [63:0] high);
    logic [63:0] mask, x, y, z;
    logic [63:0] rows [$];
    logic [63:0] reduced [$];
    int spare;
    mask = (64'd1 << (3 * residue_width + 15)) - 64'd1;
    for (int j = 0; j < 2 * residue_width - 1; j++)
      rows.push_back(q[j] ? (64'(p) << j) & mask : 64'd0);
    while (rows.size() > 2) begin
      reduced.delete();
      spare = rows.size() % 3;
      for (int i = 0; i + 2 < rows.size(); i += 3) begin
        x = rows[i];
        y = rows[i + 1];
        z = rows[i + 2];
        reduced.push_back(x ^ y ^ z);
        reduced.push_back((((x & y) | (x & z) | (y & z)) << 1) & mask);
      end
      for (int i = rows.size() - spare; i < rows.size(); i++)
        reduced.push_back(rows[i]);
      rows = reduced;
    end
    low = rows[0];
    high = rows[1];
  endfunction

  static function automatic int bin_of(logic [17:0] code);
    return int'({code[17:14], code[13:12]});
  endfunction

  // One sample into the field words
  static function automatic void accumulate(ref logic [63:0] fields [256], input logic [17:0] code);
    longint rr, q;
    int base;
    logic [23:0] count;
    logic [39:0] sum;
    rr = residue_top(code);
    q = rr * rr;
    base = 4 * bin_of(code);
    fields[base] = fields[base] + 64'(rr * q);
    fields[base + 1] = fields[base + 1] + 64'(q);
    fields[base + 2] = fields[base + 2] + 64'(rr * longint'(code[13:10]));
    count = fields[base + 3][63:40] + 24'd1;
    sum = fields[base + 3][39:0] + 40'(rr);
    fields[base + 3] = {count, sum};
  endfunction

  static function automatic wide_t clamp(wide_t value, wide_t low, wide_t high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  static function automatic wide_t round_shift(wide_t value, int shift);
    wide_t one;
    one = 1;
    if (shift == 0)
      return value;
    return (value + (one <<< (shift - 1))) >>> shift;
  endfunction

  static function automatic wide_t power(int exponent);
    wide_t one;
    one = 1;
    return one <<< exponent;
  endfunction

  // Sweep of one lane
  static function automatic coefficients_t sweep(input logic [63:0] fields [256], input coefficients_t current,
                                                  input int interval_log2, input int mu_w, input int mu_g,
                                                  input int mu_3);
    coefficients_t next;
    wide_t n [64];
    wide_t s1 [64];
    wide_t s2 [64];
    wide_t s3 [64];
    wide_t nc [16];
    wide_t w1, w1_nominal, g2, k3, least, nk, t1, t2, t3, ni, t1i, p, c, d, m1, mi, neighbours;
    wide_t vsum, nsum, e3, ninner, q, v0, eg, dg, k3_target;
    int r;

    r = residue_width;
    for (int b = 0; b < 64; b++) begin
      s3[b] = wide_t'($signed(fields[4 * b]));
      s2[b] = wide_t'(fields[4 * b + 1]);
      n[b] = wide_t'(fields[4 * b + 3][63:40]);
      s1[b] = wide_t'($signed(fields[4 * b + 3][39:0]));
    end
    for (int k = 0; k < 16; k++)
      nc[k] = n[4 * k] + n[4 * k + 1] + n[4 * k + 2] + n[4 * k + 3];

    next = current;
    g2 = wide_t'(current.g2);
    k3 = wide_t'($signed(current.k3));
    least = power(interval_log2 - 7);
    vsum = 0;
    nsum = 0;
    e3 = 0;
    ninner = 0;
    q = 0;

    for (int k = 0; k < 16; k++) begin
      nk = nc[k];
      t1 = s1[4 * k] + s1[4 * k + 1] + s1[4 * k + 2] + s1[4 * k + 3];
      t2 = s2[4 * k] + s2[4 * k + 1] + s2[4 * k + 2] + s2[4 * k + 3];
      t3 = s3[4 * k] + s3[4 * k + 1] + s3[4 * k + 2] + s3[4 * k + 3];
      ni = n[4 * k + 1] + n[4 * k + 2];
      t1i = s1[4 * k + 1] + s1[4 * k + 2];
      if (nk < least || ni == 0)
        continue;

      // Weight
      w1 = wide_t'($signed(current.w1[k]));
      w1_nominal = (2 * k - 15) * 4096;
      p = (g2 * (49152 - 2 * g2 - (k3 >>> 2)) * t1i) >>> (r + 14);
      c = nk * (w1 - w1_nominal) + ((g2 * t1) >>> r) + ((k3 * t3) >>> (3 * r - 1)) - (nk * p) / ni;
      d = clamp(c / nk, -power(23), power(23) - 1);
      next.w1[k] = 20'(clamp(w1 - round_shift(d, mu_w), -power(19), power(19) - 1));

      // Moments, from codes inside the populated range only
      if (k == 0 || k == 15)
        continue;
      neighbours = nc[k - 1] < nc[k + 1] ? nc[k - 1] : nc[k + 1];
      if (neighbours < (least > (nk >>> 2) ? least : (nk >>> 2)))
        continue;
      m1 = t1 / nk;
      mi = (t1i * (32768 - g2) * (32768 - g2)) / (ni * power(28));
      vsum = vsum + t2 - t1 * m1 + nk * mi * mi;
      nsum = nsum + nk;
      e3 = e3 + (s3[4 * k + 2] - s3[4 * k + 1]) - power(2 * r - 5) * (s1[4 * k + 2] - s1[4 * k + 1]);
      ninner = ninner + ni;
      q = q + nc[k - 1] - 2 * nk + nc[k + 1];
    end

    if (nsum == 0)
      return next;

    v0 = (power(2 * r - 2) + 6) / 12;
    vsum = vsum - (q * v0) / 29;
    eg = ((((vsum * g2) >>> 14) * (g2 + (3 * k3) / 20)) >>> 14) - nsum * v0;
    dg = clamp((eg * power(13)) / (nsum * v0), -power(23), power(23) - 1);
    next.g2 = 16'(clamp(g2 - round_shift(dg, mu_g), 0, 65535));

    k3_target = clamp(((3 * e3 - q * power(3 * r - 12)) * power(26)) / (3 * ninner * power(3 * r)), -32768, 32767);
    next.k3 = 16'(clamp(k3 + round_shift(k3_target - k3, mu_3), -32768, 32767));
    return next;
  endfunction

endclass
