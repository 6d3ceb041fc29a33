// Integer reference of the mapping arithmetic, written from the specification.
package map_model;
  import mbe_pkg::*;

  localparam int RB = RECIP_BITS;
  localparam int S = RB / 2;

  typedef struct packed {
    logic miss;
    logic weight_low;      // W <= 0
    logic distant;       // a coordinate is far
    logic signed [31:0] u;
    logic signed [31:0] v;
  } sample_t;

  // 40-bit wrap of a homogeneous coordinate
  function automatic longint wrap(longint value);
    return (value <<< (64 - ACC_BITS)) >>> (64 - ACC_BITS);
  endfunction

  function automatic int leading_one(longint value);
    int e;
    e = -1;
    for (int k = 0; k < 63; k++) begin
      if (value >= (longint'(1) << k)) begin
        e = k;
      end
    end
    return e;
  endfunction

  // Seed entry from the interval centre, in floating point
  function automatic longint seed(longint index);
    real centre;
    centre = 1.0 + real'(2 * index + 1) / real'(longint'(1) << (S + 1));
    return longint'($floor(real'(longint'(1) << RB) / centre + 0.5));
  endfunction

  function automatic longint square(longint index);
    longint r0;
    r0 = seed(index);
    return (r0 * r0 + (longint'(1) << (RB - 1))) >>> RB;
  endfunction

  // Reciprocal of m in [2^RB, 2^(RB+1)), before the limit
  function automatic longint newton(longint m);
    longint index;
    index = (m >>> (RB - S)) & ((longint'(1) << S) - 1);
    return 2 * seed(index) - ((m * square(index) + (longint'(1) << (RB - 1))) >>> RB);
  endfunction

  function automatic longint limited(longint r);
    if (r < 0) begin
      return 0;
    end
    if (r > (longint'(1) << RB)) begin
      return longint'(1) << RB;
    end
    return r;
  endfunction

  // floor(value * 2^RB / 2^e)
  function automatic longint normalize(longint value, int e);
    if (e >= RB) begin
      return value >>> (e - RB);
    end
    return value <<< (RB - e);
  endfunction

  function automatic longint position(longint normal, longint r);
    return (normal * r + (longint'(1) << (2 * RB - 9))) >>> (2 * RB - 8);
  endfunction

  function automatic logic outside(longint p);
    return p < 0 || p > 31 * 256;
  endfunction

  function automatic sample_t map(longint x, longint y, longint w);
    sample_t result;
    int e;
    longint limit;
    longint r;
    result = '0;
    if (w <= 0) begin
      result.miss = 1'b1;
      result.weight_low = 1'b1;
      return result;
    end
    e = leading_one(w);
    limit = longint'(1) << (e + 8);
    if (x >= limit || x < -limit || y >= limit || y < -limit) begin
      result.miss = 1'b1;
      result.distant = 1'b1;
      return result;
    end
    r = limited(newton(normalize(w, e)));
    result.u = 32'(position(normalize(x, e), r));
    result.v = 32'(position(normalize(y, e), r));
    result.miss = outside(longint'(result.u)) || outside(longint'(result.v));
    return result;
  endfunction

endpackage
