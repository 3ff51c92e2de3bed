// GF(2^10) arithmetic for the RS(198,194) decoder, field polynomial x^10 + x^3 + 1.
package mpa_gf_pkg;

  localparam int GF_BITS = 10;
  localparam int GF_ORDER = 1023;

  typedef logic [GF_BITS-1:0] gf_t;

  // Bits 10i+9:10i of a linear map hold the image of x^i.
  typedef logic [GF_BITS*GF_BITS-1:0] gf_map_t;

  // POWERS OF ALPHA
  function automatic gf_t gf_times_x(gf_t a);
    gf_t result;
    result = {a[GF_BITS-2:0], 1'b0};
    result[0] = a[GF_BITS-1];
    result[3] = a[2] ^ a[GF_BITS-1];
    return result;
  endfunction

  function automatic gf_t gf_alpha_power(int exponent);
    gf_t result;
    int reduced;
    reduced = exponent % GF_ORDER;
    if (reduced < 0) begin
      reduced = reduced + GF_ORDER;
    end
    result = gf_t'(1);
    for (int i = 0; i < reduced; i++) begin
      result = gf_times_x(result);
    end
    return result;
  endfunction

  // LINEAR MAPS
  function automatic gf_map_t gf_scale_map(int exponent);
    gf_map_t map;
    for (int i = 0; i < GF_BITS; i++) begin
      map[GF_BITS*i +: GF_BITS] = gf_alpha_power(i + exponent);
    end
    return map;
  endfunction

  function automatic gf_map_t gf_frobenius_map(int squarings);
    gf_map_t map;
    for (int i = 0; i < GF_BITS; i++) begin
      map[GF_BITS*i +: GF_BITS] = gf_alpha_power(i * (1 << squarings));
    end
    return map;
  endfunction

  function automatic gf_t gf_apply(gf_map_t map, gf_t a);
    gf_t result;
    result = '0;
    for (int i = 0; i < GF_BITS; i++) begin
      result = result ^ (map[GF_BITS*i +: GF_BITS] & {GF_BITS{a[i]}});
    end
    return result;
  endfunction

  // MULTIPLY
  function automatic gf_t gf_mul(gf_t a, gf_t b);
    logic [2*GF_BITS-2:0] product;
    product = '0;
    for (int i = 0; i < GF_BITS; i++) begin
      for (int j = 0; j < GF_BITS; j++) begin
        product[i+j] = product[i+j] ^ (a[i] & b[j]);
      end
    end

    // x^k = x^(k-7) + x^(k-10), taken from the top down
    for (int k = 2 * GF_BITS - 2; k >= GF_BITS; k--) begin
      product[k-7] = product[k-7] ^ product[k];
      product[k-10] = product[k-10] ^ product[k];
    end
    return product[GF_BITS-1:0];
  endfunction

endpackage
