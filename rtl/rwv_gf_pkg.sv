// =============================================================================
// rwv_gf_pkg.sv  -  GF(2^8) arithmetic for the syndrome and locator logic
// =============================================================================

package rwv_gf_pkg;

  // ---------------------------------------------------------------------------
  // Field
  // ---------------------------------------------------------------------------

  // p(x) = x^8 + x^4 + x^3 + x^2 + 1, alpha = x
  localparam logic [7:0] GF_REDUCE = 8'h1D;

  // Rows of an 8x8 GF(2) matrix, output bit k = ^(x & rows[k])
  typedef logic [7:0][7:0] gf_matrix_t;

  typedef logic [255:0][7:0] gf_table_t;

  function automatic logic [7:0] gf_times_alpha(input logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? GF_REDUCE : 8'h00);
  endfunction

  function automatic logic [7:0] gf_linear(input logic [7:0] x, input gf_matrix_t rows);
    logic [7:0] result;
    for (int k = 0; k < 8; k++) begin
      result[k] = ^(x & rows[k]);
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Constant functions
  // ---------------------------------------------------------------------------

  // alpha^e
  function automatic logic [7:0] gf_exp(input int e);
    logic [7:0] x;
    x = 8'h01;
    for (int i = 0; i < e % 255; i++) begin
      x = gf_times_alpha(x);
    end
    return x;
  endfunction

  // Shift-and-add product, for constants only
  function automatic logic [7:0] gf_product(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] result;
    logic [7:0] shifted;
    result  = 8'h00;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        result = result ^ shifted;
      end
      shifted = gf_times_alpha(shifted);
    end
    return result;
  endfunction

  // Matrix of the linear map whose column i is columns[i]
  function automatic gf_matrix_t gf_rows(input gf_matrix_t columns);
    gf_matrix_t rows;
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 8; i++) begin
        rows[k][i] = columns[i][k];
      end
    end
    return rows;
  endfunction

  // Multiplication by the constant c
  function automatic gf_matrix_t gf_scale_matrix(input logic [7:0] c);
    gf_matrix_t columns;
    columns[0] = c;
    for (int i = 1; i < 8; i++) begin
      columns[i] = gf_times_alpha(columns[i-1]);
    end
    return gf_rows(columns);
  endfunction

  function automatic gf_matrix_t gf_square_matrix();
    gf_matrix_t columns;
    for (int i = 0; i < 8; i++) begin
      columns[i] = gf_exp(2 * i);
    end
    return gf_rows(columns);
  endfunction

  // Trace of each basis element alpha^i
  function automatic logic [7:0] gf_trace_mask();
    logic [7:0] mask;
    logic [7:0] sum;
    logic [7:0] term;
    for (int i = 0; i < 8; i++) begin
      term = gf_exp(i);
      sum  = 8'h00;
      for (int k = 0; k < 8; k++) begin
        sum  = sum ^ term;
        term = gf_product(term, term);
      end
      mask[i] = sum[0];
    end
    return mask;
  endfunction

  // Solution y of y^2 + y = c, valid when Tr(c) = 0. A basis element of trace
  // one is paired with a fixed element of trace one, so that the sum of the
  // columns over any trace-zero c is a true solution.
  function automatic gf_matrix_t gf_solve_matrix();
    gf_matrix_t columns;
    logic [7:0] trace;
    logic [7:0] offset;
    logic [7:0] target;
    trace  = gf_trace_mask();
    offset = 8'h00;
    for (int i = 7; i >= 0; i--) begin
      if (trace[i]) begin
        offset = gf_exp(i);
      end
    end
    for (int i = 0; i < 8; i++) begin
      target     = trace[i] ? (gf_exp(i) ^ offset) : gf_exp(i);
      columns[i] = 8'h00;
      for (int y = 255; y >= 0; y--) begin
        if ((gf_product(8'(y), 8'(y)) ^ 8'(y)) == target) begin
          columns[i] = 8'(y);
        end
      end
    end
    return gf_rows(columns);
  endfunction

  // log(0) reads 255, which is never a valid position
  function automatic gf_table_t gf_log_table();
    gf_table_t table_value;
    logic [7:0] x;
    table_value[0] = 8'hFF;
    x = 8'h01;
    for (int e = 0; e < 255; e++) begin
      table_value[x] = 8'(e);
      x = gf_times_alpha(x);
    end
    return table_value;
  endfunction

  // Bit k of x^(i+j) mod p(x), at [k][8*i+j]
  function automatic logic [7:0][63:0] gf_product_masks();
    logic [7:0][63:0] masks;
    logic [7:0] term;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        term = gf_exp(i + j);
        for (int k = 0; k < 8; k++) begin
          masks[k][8*i+j] = term[k];
        end
      end
    end
    return masks;
  endfunction

  // ---------------------------------------------------------------------------
  // Composite field GF((2^4)^2) for the inverse
  // ---------------------------------------------------------------------------

  // GF(2^4) with q(x) = x^4 + x + 1
  function automatic logic [3:0] gf16_times_x(input logic [3:0] a);
    return {a[2:0], 1'b0} ^ (a[3] ? 4'h3 : 4'h0);
  endfunction

  function automatic logic [3:0] gf16_product(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] result;
    logic [3:0] shifted;
    result  = 4'h0;
    shifted = a;
    for (int i = 0; i < 4; i++) begin
      if (b[i]) begin
        result = result ^ shifted;
      end
      shifted = gf16_times_x(shifted);
    end
    return result;
  endfunction

  // Element h*Y + l at {h, l}, with Y^2 = Y + lambda
  function automatic logic [7:0] composite_product(input logic [7:0] a, input logic [7:0] b,
                                                   input logic [3:0] lambda);
    logic [3:0] high;
    logic [3:0] low;
    logic [3:0] top;
    top  = gf16_product(a[7:4], b[7:4]);
    high = top ^ gf16_product(a[7:4], b[3:0]) ^ gf16_product(a[3:0], b[7:4]);
    low  = gf16_product(top, lambda) ^ gf16_product(a[3:0], b[3:0]);
    return {high, low};
  endfunction

  // Smallest lambda for which Y^2 + Y + lambda has no root in GF(2^4)
  function automatic logic [3:0] composite_lambda();
    logic [3:0] lambda;
    logic       reducible;
    lambda = 4'h0;
    for (int candidate = 15; candidate >= 1; candidate--) begin
      reducible = 1'b0;
      for (int u = 0; u < 16; u++) begin
        if ((gf16_product(4'(u), 4'(u)) ^ 4'(u)) == 4'(candidate)) begin
          reducible = 1'b1;
        end
      end
      if (!reducible) begin
        lambda = 4'(candidate);
      end
    end
    return lambda;
  endfunction

  // Basis change: alpha^i maps to beta^i, beta the smallest root of p(x)
  function automatic gf_matrix_t composite_map(input logic [3:0] lambda);
    gf_matrix_t columns;
    logic [7:0] beta;
    logic [7:0] value;
    logic [7:0] power;
    beta = 8'h00;
    for (int candidate = 255; candidate >= 2; candidate--) begin
      value = 8'h00;
      power = 8'h01;
      for (int i = 0; i < 9; i++) begin
        if (i == 0 || i == 2 || i == 3 || i == 4 || i == 8) begin
          value = value ^ power;
        end
        power = composite_product(power, 8'(candidate), lambda);
      end
      if (value == 8'h00) begin
        beta = 8'(candidate);
      end
    end
    columns[0] = 8'h01;
    for (int i = 1; i < 8; i++) begin
      columns[i] = composite_product(columns[i-1], beta, lambda);
    end
    return gf_rows(columns);
  endfunction

  function automatic gf_matrix_t composite_unmap(input gf_matrix_t forward);
    gf_matrix_t columns;
    for (int k = 0; k < 8; k++) begin
      columns[k] = 8'h00;
      for (int x = 0; x < 256; x++) begin
        if (gf_linear(8'(x), forward) == (8'h01 << k)) begin
          columns[k] = 8'(x);
        end
      end
    end
    return gf_rows(columns);
  endfunction

  function automatic logic [15:0][3:0] gf16_inverse_table();
    logic [15:0][3:0] table_value;
    table_value[0] = 4'h0;
    for (int a = 1; a < 16; a++) begin
      for (int b = 1; b < 16; b++) begin
        if (gf16_product(4'(a), 4'(b)) == 4'h1) begin
          table_value[a] = 4'(b);
        end
      end
    end
    return table_value;
  endfunction

  function automatic logic [15:0][15:0] gf16_product_masks();
    logic [15:0][15:0] masks;
    logic [3:0] term;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        term = 4'h1;
        for (int e = 0; e < i + j; e++) begin
          term = gf16_times_x(term);
        end
        for (int k = 0; k < 4; k++) begin
          masks[k][4*i+j] = term[k];
        end
      end
    end
    return masks;
  endfunction

  // ---------------------------------------------------------------------------
  // Tables and matrices
  // ---------------------------------------------------------------------------

  localparam gf_matrix_t        SQUARE_MATRIX    = gf_square_matrix();
  localparam gf_matrix_t        SOLVE_MATRIX     = gf_solve_matrix();
  localparam logic [7:0]        TRACE_MASK       = gf_trace_mask();
  localparam gf_table_t         LOG_TABLE        = gf_log_table();
  localparam logic [7:0][63:0]  PRODUCT_MASKS    = gf_product_masks();

  localparam logic [3:0]        COMPOSITE_LAMBDA = composite_lambda();
  localparam gf_matrix_t        COMPOSITE_MAP    = composite_map(COMPOSITE_LAMBDA);
  localparam gf_matrix_t        COMPOSITE_UNMAP  = composite_unmap(COMPOSITE_MAP);
  localparam logic [15:0][3:0]  GF16_INVERSE     = gf16_inverse_table();
  localparam logic [15:0][15:0] GF16_MASKS       = gf16_product_masks();

  // ---------------------------------------------------------------------------
  // Logic helpers
  // ---------------------------------------------------------------------------

  // Product of two variables: an AND array and one balanced XOR tree per bit
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [63:0] terms;
    logic [7:0]  result;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        terms[8*i+j] = a[i] & b[j];
      end
    end
    for (int k = 0; k < 8; k++) begin
      result[k] = ^(terms & PRODUCT_MASKS[k]);
    end
    return result;
  endfunction

  // Product with a constant c: XOR network only
  function automatic logic [7:0] gf_scale(input logic [7:0] a, input logic [7:0] c);
    return gf_linear(a, gf_scale_matrix(c));
  endfunction

  function automatic logic [7:0] gf_square(input logic [7:0] a);
    return gf_linear(a, SQUARE_MATRIX);
  endfunction

  function automatic logic gf_trace(input logic [7:0] a);
    return ^(a & TRACE_MASK);
  endfunction

  function automatic logic [7:0] gf_solve_quadratic(input logic [7:0] c);
    return gf_linear(c, SOLVE_MATRIX);
  endfunction

  function automatic logic [7:0] gf_log(input logic [7:0] a);
    return LOG_TABLE[a];
  endfunction

  function automatic logic [3:0] gf16_mul(input logic [3:0] a, input logic [3:0] b);
    logic [15:0] terms;
    logic [3:0]  result;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        terms[4*i+j] = a[i] & b[j];
      end
    end
    for (int k = 0; k < 4; k++) begin
      result[k] = ^(terms & GF16_MASKS[k]);
    end
    return result;
  endfunction

  // Inverse through GF((2^4)^2): 1/(h*Y + l) = (h*Y + h + l) / (h^2*lambda + h*l + l^2)
  function automatic logic [7:0] gf_inverse(input logic [7:0] a);
    logic [7:0] mapped;
    logic [3:0] high;
    logic [3:0] low;
    logic [3:0] norm;
    logic [3:0] norm_inverse;
    mapped       = gf_linear(a, COMPOSITE_MAP);
    high         = mapped[7:4];
    low          = mapped[3:0];
    norm         = gf16_mul(gf16_mul(high, high), COMPOSITE_LAMBDA) ^ gf16_mul(high, low)
                 ^ gf16_mul(low, low);
    norm_inverse = GF16_INVERSE[norm];
    return gf_linear({gf16_mul(high, norm_inverse), gf16_mul(high ^ low, norm_inverse)},
                     COMPOSITE_UNMAP);
  endfunction

endpackage
