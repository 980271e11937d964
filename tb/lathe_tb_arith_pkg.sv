package lathe_tb_arith_pkg;

  localparam logic [31:0] FP32_NAN = 32'h7FC00000;
  localparam logic [15:0] BF16_NAN = 16'h7FC0;

  typedef struct packed {
    logic [31:0] p0;
    logic [31:0] p1;
    logic [15:0] m0;
    logic [15:0] m1;
    logic [15:0] v0;
    logic [15:0] v1;
    logic [31:0] a0;
    logic [31:0] a1;
    logic        dirty;
  } entry_t;

  typedef struct packed {
    logic [31:0] lr;
    logic [31:0] eps;
    logic [15:0] b1;
    logic [15:0] c1;
    logic [15:0] b2;
    logic [15:0] c2;
  } constants_t;

  // field access
  function automatic logic fp32_is_nan(logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] != 0;
  endfunction

  function automatic logic fp32_is_inf(logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] == 0;
  endfunction

  // subnormals read as zero
  function automatic logic fp32_is_zero(logic [31:0] x);
    return x[30:23] == 8'h00;
  endfunction

  // value * 2^lsb_exponent rounded to precision bits, then held to the FP32 range
  function automatic logic [31:0] round_pack(logic sign, logic [127:0] value, int lsb_exponent, int precision);
    int top;
    int shift;
    int exponent;
    logic [127:0] kept;
    logic [127:0] rest;
    logic [127:0] half;
    logic [31:0] result;

    if (value == 0)
      return {sign, 31'b0};

    top = 0;
    for (int i = 0; i < 128; i++)
      if (value[i])
        top = i;

    if (top < precision) begin
      kept = value << (precision - 1 - top);
    end else begin
      shift = top - (precision - 1);
      kept = value >> shift;
      rest = value & ((128'd1 << shift) - 1);
      half = shift > 0 ? 128'd1 << (shift - 1) : 128'd0;
      if (shift > 0 && (rest > half || (rest == half && kept[0])))
        kept = kept + 1;
      if (kept[precision]) begin
        kept = kept >> 1;
        top = top + 1;
      end
    end

    exponent = top + lsb_exponent;
    if (exponent >= 128)
      return {sign, 8'hFF, 23'b0};
    if (exponent < -126)
      return {sign, 31'b0};

    result = {sign, 8'(exponent + 127), 23'b0};
    result[22:0] = 23'((kept & ((128'd1 << (precision - 1)) - 1)) << (24 - precision));
    return result;
  endfunction

  function automatic logic [31:0] widen(logic [15:0] h);
    return {h, 16'b0};
  endfunction

  function automatic logic [15:0] bf16(logic [31:0] x);
    logic [31:0] rounded;
    if (fp32_is_nan(x))
      return BF16_NAN;
    if (fp32_is_inf(x))
      return x[31:16];
    if (fp32_is_zero(x))
      return {x[31], 15'b0};
    rounded = round_pack(x[31], 128'({1'b1, x[22:0]}), int'(x[30:23]) - 127 - 23, 8);
    return rounded[31:16];
  endfunction

  function automatic logic [31:0] add(logic [31:0] x, logic [31:0] y);
    logic [127:0] larger;
    logic [127:0] smaller;
    logic [127:0] lost;
    logic [127:0] magnitude;
    logic [31:0] a;
    logic [31:0] b;
    logic sign;
    int distance;

    if (fp32_is_nan(x) || fp32_is_nan(y))
      return FP32_NAN;
    if (fp32_is_inf(x) && fp32_is_inf(y))
      return x[31] == y[31] ? x : FP32_NAN;
    if (fp32_is_inf(x))
      return x;
    if (fp32_is_inf(y))
      return y;
    if (fp32_is_zero(x) && fp32_is_zero(y))
      return (x[31] && y[31]) ? 32'h80000000 : 32'h00000000;
    if (fp32_is_zero(x))
      return y;
    if (fp32_is_zero(y))
      return x;

    // larger magnitude first
    if (x[30:0] >= y[30:0]) begin
      a = x;
      b = y;
    end else begin
      a = y;
      b = x;
    end

    // Forty guard bits and a sticky bit keep the rounding exact, also after
    // cancellation.
    distance = int'(a[30:23]) - int'(b[30:23]);
    larger = 128'({1'b1, a[22:0]}) << 40;
    smaller = 128'({1'b1, b[22:0]}) << 40;
    if (distance > 100)
      distance = 100;
    lost = smaller & ((128'd1 << distance) - 1);
    smaller = smaller >> distance;
    if (lost != 0)
      smaller[0] = 1'b1;

    sign = a[31];
    if (a[31] == b[31])
      magnitude = larger + smaller;
    else
      magnitude = larger - smaller;

    if (magnitude == 0)
      return 32'h00000000;
    return round_pack(sign, magnitude, int'(a[30:23]) - 127 - 23 - 40, 24);
  endfunction

  function automatic logic [31:0] mul(logic [31:0] x, logic [31:0] y);
    logic sign;
    logic [127:0] product;
    sign = x[31] ^ y[31];
    if (fp32_is_nan(x) || fp32_is_nan(y))
      return FP32_NAN;
    if ((fp32_is_inf(x) && fp32_is_zero(y)) || (fp32_is_zero(x) && fp32_is_inf(y)))
      return FP32_NAN;
    if (fp32_is_inf(x) || fp32_is_inf(y))
      return {sign, 8'hFF, 23'b0};
    if (fp32_is_zero(x) || fp32_is_zero(y))
      return {sign, 31'b0};
    product = 128'({1'b1, x[22:0]}) * 128'({1'b1, y[22:0]});
    return round_pack(sign, product, int'(x[30:23]) + int'(y[30:23]) - 254 - 46, 24);
  endfunction

  function automatic logic [15:0] sqrt16(logic [15:0] h);
    int exponent;
    int radicand;
    int root;
    if (h[14:7] == 8'hFF && h[6:0] != 0)
      return BF16_NAN;
    if (h[14:7] == 8'h00)
      return 16'h0000;
    if (h[15])
      return BF16_NAN;
    if (h[14:7] == 8'hFF)
      return h;

    exponent = int'(h[14:7]) - 127;
    radicand = (128 + int'(h[6:0])) * ((exponent % 2 == 0) ? 128 : 256);
    root = 0;
    while ((root + 1) * (root + 1) <= radicand)
      root++;
    if (radicand - root * root > root)
      root++;
    if (exponent % 2 != 0)
      exponent = exponent - 1;
    exponent = exponent / 2;
    return {1'b0, 8'(exponent + 127), 7'(root - 128)};
  endfunction

  function automatic logic [15:0] recip16(logic [15:0] h);
    int exponent;
    int divisor;
    int quotient;
    if (h[14:7] == 8'hFF && h[6:0] != 0)
      return BF16_NAN;
    if (h[14:7] == 8'h00)
      return {h[15], 8'hFF, 7'b0};
    if (h[14:7] == 8'hFF)
      return {h[15], 15'b0};

    exponent = int'(h[14:7]) - 127;
    if (h[6:0] == 0) begin
      exponent = -exponent;
      quotient = 128;
    end else begin
      divisor = 128 + int'(h[6:0]);
      quotient = (2 * 32768 + divisor) / (2 * divisor);
      exponent = -exponent - 1;
    end
    if (exponent < -126)
      return {h[15], 15'b0};
    if (exponent > 127)
      return {h[15], 8'hFF, 7'b0};
    return {h[15], 8'(exponent + 127), 7'(quotient - 128)};
  endfunction

  function automatic void adam_parameter(input constants_t k, input logic [31:0] g, input logic [15:0] m,
                                         input logic [15:0] v, input logic [31:0] p, output logic [31:0] p_next,
                                         output logic [15:0] m_next, output logic [15:0] v_next);
    logic [15:0] gb;
    logic [31:0] q2;
    logic [15:0] s;
    logic [31:0] d;
    logic [15:0] r;
    logic [31:0] u;
    logic [31:0] t;
    gb = bf16(g);
    m_next = bf16(add(mul(widen(k.b1), widen(m)), mul(widen(k.c1), widen(gb))));
    q2 = mul(widen(gb), widen(gb));
    v_next = bf16(add(mul(widen(k.b2), widen(v)), mul(widen(k.c2), q2)));
    s = sqrt16(v_next);
    d = add(widen(s), k.eps);
    r = recip16(bf16(d));
    u = mul(widen(m_next), widen(r));
    t = mul(k.lr, u);
    p_next = add(p, t ^ 32'h80000000);
  endfunction

  // sweep of one dirty entry
  function automatic entry_t adam_step(constants_t k, entry_t e);
    entry_t result;
    result = e;
    if (!e.dirty)
      return result;
    adam_parameter(k, e.a0, e.m0, e.v0, e.p0, result.p0, result.m0, result.v0);
    adam_parameter(k, e.a1, e.m1, e.v1, e.p1, result.p1, result.m1, result.v1);
    result.dirty = 1'b0;
    return result;
  endfunction

  function automatic entry_t accumulate(entry_t e, logic [15:0] g0, logic [15:0] g1);
    entry_t result;
    result = e;
    result.a0 = add(e.dirty ? e.a0 : 32'h0, widen(g0));
    result.a1 = add(e.dirty ? e.a1 : 32'h0, widen(g1));
    result.dirty = 1'b1;
    return result;
  endfunction

  // entry as the seven ring words
  function automatic logic [6:0][31:0] entry_words(entry_t e);
    logic [6:0][31:0] words;
    words[0] = e.p0;
    words[1] = e.p1;
    words[2] = {e.m1, e.m0};
    words[3] = {e.v1, e.v0};
    words[4] = e.dirty ? e.a0 : 32'h0;
    words[5] = e.dirty ? e.a1 : 32'h0;
    words[6] = {31'b0, e.dirty};
    return words;
  endfunction

  function automatic entry_t words_entry(logic [6:0][31:0] words);
    entry_t e;
    e.p0 = words[0];
    e.p1 = words[1];
    e.m0 = words[2][15:0];
    e.m1 = words[2][31:16];
    e.v0 = words[3][15:0];
    e.v1 = words[3][31:16];
    e.a0 = words[4];
    e.a1 = words[5];
    e.dirty = words[6][0];
    return e;
  endfunction

endpackage
