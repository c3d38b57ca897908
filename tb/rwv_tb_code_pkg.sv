// =============================================================================
// rwv_tb_code_pkg.sv  -  testbench RS(240,230) code and locator model
// =============================================================================

`timescale 1ns / 1ps

package rwv_tb_code_pkg;

  localparam int CW_BYTES    = 240;
  localparam int DATA_BYTES  = 230;
  localparam int CHECK_BYTES = 10;
  localparam int PAIR_BYTES  = 480;
  localparam int PAIR_WORDS  = 60;
  localparam int LAST_POS    = CW_BYTES - 1;

  // Byte n of a codeword is element [n], byte b of a pair is element [b]
  typedef logic [CW_BYTES-1:0][7:0]    codeword_t;
  typedef logic [PAIR_BYTES-1:0][7:0]  pair_data_t;
  typedef logic [CHECK_BYTES-1:0][7:0] syndromes_t;

  typedef enum int {
    LOC_NONE = 0,
    LOC_ONE  = 1,
    LOC_TWO  = 2,
    LOC_FAIL = 3
  } locate_kind_t;

  typedef struct packed {
    locate_kind_t kind;
    logic [7:0]   pos0;
    logic [7:0]   pos1;
  } locate_t;

  // Compare figures of one pair
  typedef struct packed {
    logic [7:0] count0;
    logic [7:0] count1;
    logic [7:0] pos00;
    logic [7:0] pos01;
    logic [7:0] pos10;
    logic [7:0] pos11;
    logic [8:0] burst;
  } compare_t;

  localparam int CAUSE_SYMBOLS  = 0;
  localparam int CAUSE_BURST    = 1;
  localparam int CAUSE_DISAGREE = 2;
  localparam int CAUSE_CUT      = 3;
  localparam int CAUSE_UNREAD   = 4;

  // ---------------------------------------------------------------------------
  // GF(2^8), p(x) = x^8 + x^4 + x^3 + x^2 + 1
  // ---------------------------------------------------------------------------

  logic [7:0] gf_exp [0:511];
  int         gf_log [0:255];
  logic [7:0] generator [0:CHECK_BYTES];

  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    if (a == 0 || b == 0) return 8'h00;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic logic [7:0] gf_div(logic [7:0] a, logic [7:0] b);
    if (a == 0 || b == 0) return 8'h00;
    return gf_exp[gf_log[a] + 255 - gf_log[b]];
  endfunction

  function automatic logic [7:0] gf_alpha(int power);
    return gf_exp[power % 255];
  endfunction

  function automatic void code_setup();
    logic [8:0] value;
    logic [7:0] next [0:CHECK_BYTES];

    value = 9'h001;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i]       = value[7:0];
      gf_exp[i + 255] = value[7:0];
      gf_log[value[7:0]] = i;
      value = value << 1;
      if (value[8]) value = value ^ 9'h11D;
    end
    gf_exp[510] = gf_exp[0];
    gf_exp[511] = gf_exp[1];
    gf_log[0]   = -1;

    // g(x) = prod (x - alpha^j), j = 0..9, generator[i] is the coefficient of x^i
    for (int i = 0; i <= CHECK_BYTES; i++) generator[i] = 8'h00;
    generator[0] = 8'h01;
    for (int j = 0; j < CHECK_BYTES; j++) begin
      for (int i = 0; i <= CHECK_BYTES; i++) begin
        next[i] = gf_mul(generator[i], gf_alpha(j));
        if (i > 0) next[i] = next[i] ^ generator[i - 1];
      end
      for (int i = 0; i <= CHECK_BYTES; i++) generator[i] = next[i];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Encoder and syndromes
  // ---------------------------------------------------------------------------

  // Bytes 0..229 of the codeword are taken as data and 230..239 are replaced
  function automatic codeword_t rs_encode(codeword_t word);
    logic [7:0] remainder [0:CHECK_BYTES-1];
    logic [7:0] feedback;

    for (int i = 0; i < CHECK_BYTES; i++) remainder[i] = 8'h00;
    for (int n = 0; n < DATA_BYTES; n++) begin
      feedback = word[n] ^ remainder[CHECK_BYTES - 1];
      for (int i = CHECK_BYTES - 1; i > 0; i--)
        remainder[i] = remainder[i - 1] ^ gf_mul(feedback, generator[i]);
      remainder[0] = gf_mul(feedback, generator[0]);
    end
    for (int i = 0; i < CHECK_BYTES; i++)
      word[DATA_BYTES + i] = remainder[CHECK_BYTES - 1 - i];
    return word;
  endfunction

  function automatic syndromes_t rs_syndromes(codeword_t word);
    syndromes_t s;
    for (int j = 0; j < CHECK_BYTES; j++) s[j] = word[0];
    for (int n = 1; n < CW_BYTES; n++)
      for (int j = 0; j < CHECK_BYTES; j++)
        s[j] = gf_mul(s[j], gf_alpha(j)) ^ word[n];
    return s;
  endfunction

  function automatic codeword_t pair_codeword(pair_data_t pair, int index);
    codeword_t word;
    for (int n = 0; n < CW_BYTES; n++) word[n] = pair[2 * n + index];
    return word;
  endfunction

  function automatic pair_data_t pair_merge(codeword_t word0, codeword_t word1);
    pair_data_t pair;
    for (int n = 0; n < CW_BYTES; n++) begin
      pair[2 * n]     = word0[n];
      pair[2 * n + 1] = word1[n];
    end
    return pair;
  endfunction

  // ---------------------------------------------------------------------------
  // Closed-form locator
  // ---------------------------------------------------------------------------

  function automatic int value_position(logic [7:0] value);
    if (value == 0 || gf_log[value] > LAST_POS) return -1;
    return LAST_POS - gf_log[value];
  endfunction

  function automatic locate_t rs_locate(syndromes_t s);
    locate_t    result;
    logic [7:0] x, d, sigma1, sigma2, x1, x2, e1, e2;
    int         position1, position2, roots;
    bit         fits;

    result = '{kind: LOC_FAIL, pos0: 8'h00, pos1: 8'h00};
    if (s == '0) begin
      result.kind = LOC_NONE;
      return result;
    end

    // One error
    if (s[0] != 0) begin
      x    = gf_div(s[1], s[0]);
      fits = (x != 0);
      for (int j = 0; j < CHECK_BYTES - 1; j++)
        if (s[j + 1] != gf_mul(x, s[j])) fits = 0;
      if (fits && value_position(x) >= 0) begin
        result.kind = LOC_ONE;
        result.pos0 = 8'(value_position(x));
        return result;
      end
    end

    // Two errors
    d = gf_mul(s[0], s[2]) ^ gf_mul(s[1], s[1]);
    if (d == 0) return result;
    sigma1 = gf_div(gf_mul(s[0], s[3]) ^ gf_mul(s[1], s[2]), d);
    sigma2 = gf_div(gf_mul(s[1], s[3]) ^ gf_mul(s[2], s[2]), d);
    if (sigma1 == 0 || sigma2 == 0) return result;
    for (int j = 0; j < CHECK_BYTES - 2; j++)
      if (s[j + 2] != (gf_mul(sigma1, s[j + 1]) ^ gf_mul(sigma2, s[j]))) return result;

    // The closed form and a search over the field give the same two roots
    roots = 0;
    x1 = 0;
    x2 = 0;
    for (int z = 1; z < 256; z++) begin
      if ((gf_mul(8'(z), 8'(z)) ^ gf_mul(sigma1, 8'(z)) ^ sigma2) == 0) begin
        if (roots == 0) x1 = 8'(z);
        else            x2 = 8'(z);
        roots++;
      end
    end
    if (roots != 2) return result;
    position1 = value_position(x1);
    position2 = value_position(x2);
    if (position1 < 0 || position2 < 0) return result;
    e1 = gf_div(s[1] ^ gf_mul(x2, s[0]), sigma1);
    e2 = s[0] ^ e1;
    if (e1 == 0 || e2 == 0) return result;

    result.kind = LOC_TWO;
    result.pos0 = 8'(position1 < position2 ? position1 : position2);
    result.pos1 = 8'(position1 < position2 ? position2 : position1);
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Compare, agreement and cause
  // ---------------------------------------------------------------------------

  function automatic compare_t pair_compare(pair_data_t reference, pair_data_t readback);
    compare_t result;
    int       count [2];
    int       first [2][2];
    int       run, longest;

    count = '{0, 0};
    first = '{'{0, 0}, '{0, 0}};
    run = 0;
    longest = 0;
    for (int b = 0; b < PAIR_BYTES; b++) begin
      if (reference[b] != readback[b]) begin
        if (count[b % 2] < 2) first[b % 2][count[b % 2]] = b / 2;
        count[b % 2]++;
        run++;
        if (run > longest) longest = run;
      end else begin
        run = 0;
      end
    end
    result.count0 = 8'(count[0]);
    result.count1 = 8'(count[1]);
    result.pos00  = 8'(first[0][0]);
    result.pos01  = 8'(first[0][1]);
    result.pos10  = 8'(first[1][0]);
    result.pos11  = 8'(first[1][1]);
    result.burst  = 9'(longest);
    return result;
  endfunction

  function automatic bit locator_agrees(int count, int pos0, int pos1, locate_t found);
    if (count == 0) return found.kind == LOC_NONE;
    if (count == 1) return found.kind == LOC_ONE && int'(found.pos0) == pos0;
    if (count == 2) return found.kind == LOC_TWO && int'(found.pos0) == pos0 && int'(found.pos1) == pos1;
    return found.kind == LOC_FAIL;
  endfunction

  function automatic logic [11:0] pair_cause(pair_data_t reference, pair_data_t readback,
                                             int sym_limit, int burst_limit);
    compare_t    figures;
    locate_t     found0, found1;
    logic [11:0] cause;

    figures = pair_compare(reference, readback);
    found0  = rs_locate(rs_syndromes(pair_codeword(readback, 0)));
    found1  = rs_locate(rs_syndromes(pair_codeword(readback, 1)));
    cause   = '0;
    if (int'(figures.count0) > sym_limit || int'(figures.count1) > sym_limit) cause[CAUSE_SYMBOLS] = 1;
    if (int'(figures.burst) > burst_limit)                                   cause[CAUSE_BURST]   = 1;
    if (!locator_agrees(int'(figures.count0), int'(figures.pos00), int'(figures.pos01), found0) ||
        !locator_agrees(int'(figures.count1), int'(figures.pos10), int'(figures.pos11), found1))
      cause[CAUSE_DISAGREE] = 1;
    return cause;
  endfunction

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  // Own generator, so that every simulator draws the same sequence from a seed
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void random_seed(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(unsigned'(seed)) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) random_state = 64'h1;
  endfunction

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  // Uniform in low..high inclusive
  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit random_chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic [7:0] random_nonzero();
    return 8'(random_range(1, 255));
  endfunction

endpackage
