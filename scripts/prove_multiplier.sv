// ===========================================================================
// prove_multiplier.sv  reference product and proof steps
// ===========================================================================

// ===========================================================================
// Reference
// ===========================================================================

module multiplier_reference #(
  parameter int A_WIDTH = 12,
  parameter int B_WIDTH = 12
) (
  input  logic signed [A_WIDTH-1:0]       a_re,
  input  logic signed [A_WIDTH-1:0]       a_im,
  input  logic signed [B_WIDTH-1:0]       b_re,
  input  logic signed [B_WIDTH-1:0]       b_im,
  output logic signed [A_WIDTH+B_WIDTH:0] p_re,
  output logic signed [A_WIDTH+B_WIDTH:0] p_im
);

  assign p_re = a_re * b_re - a_im * b_im;
  assign p_im = a_re * b_im + a_im * b_re;

endmodule

// ===========================================================================
// Proof step
// ===========================================================================

// Every step gives the same two sums as its neighbours and differs from
// them in one place. Step 0 is the unit's carry-save tree and adder on
// Booth rows of its own. The following steps take the 3:2 compressors out
// one at a time, last first, until the rows are summed in order. Then the
// rows are taken one at a time into a leading word, written as
// shift-and-add products and the offsets still owed, and each product is
// carried up to the full width one bit at a time, the second one on top of
// the first. The last steps move the first product out of that sum one bit
// at a time, which leaves the shift-and-add form of the reference.
//
// With PAIR set, the words that steps PAIR and PAIR+1 share below the
// place where they differ are read from cut, so that the pair is proven
// for every value of those words. With PAIR at -1 every word is computed,
// and words gives the shared words of the pair that starts at STEP.
module multiplier_step #(
  parameter int A_WIDTH = 12,
  parameter int B_WIDTH = 12,
  parameter int STEP    = 0,
  parameter int PAIR    = -1
) (
  input  logic signed [A_WIDTH-1:0]            a_re,
  input  logic signed [A_WIDTH-1:0]            a_im,
  input  logic signed [B_WIDTH-1:0]            b_re,
  input  logic signed [B_WIDTH-1:0]            b_im,
  input  logic        [3:0][A_WIDTH+B_WIDTH:0] cut_re,
  input  logic        [3:0][A_WIDTH+B_WIDTH:0] cut_im,
  output logic        [A_WIDTH+B_WIDTH:0]      p_re,
  output logic        [A_WIDTH+B_WIDTH:0]      p_im,
  output logic        [3:0][A_WIDTH+B_WIDTH:0] words_re,
  output logic        [3:0][A_WIDTH+B_WIDTH:0] words_im
);

  localparam int WIDTH  = A_WIDTH + B_WIDTH + 1;
  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROWS   = 2 * DIGITS + 3;
  localparam int SPARE  = 2 * DIGITS;
  localparam int EXTRA  = 2 * DIGITS + 1;

  typedef logic [WIDTH-1:0]      word_t;
  typedef logic [3:0][WIDTH-1:0] words_t;

  function automatic int compressor_count(input int rows);
    int count;

    count = 0;
    while (rows > 2) begin
      count = count + rows / 3;
      rows  = 2 * (rows / 3) + rows % 3;
    end
    return count;
  endfunction

  // Last step of each stage
  localparam int COMPRESSORS = compressor_count(ROWS);
  localparam int FIRST_ROWS  = COMPRESSORS + DIGITS;
  localparam int FIRST_WIDE  = FIRST_ROWS + WIDTH - 2 * DIGITS;
  localparam int SECOND_ROWS = FIRST_WIDE + DIGITS;
  localparam int SECOND_WIDE = SECOND_ROWS + WIDTH - 2 * DIGITS;
  localparam int FOLDED      = SECOND_WIDE + 3;
  localparam int LAST        = FOLDED + WIDTH + 1;

  // Bits of y and b summed into the two products by a step of the rows
  function automatic int first_count(input int step);
    if (step <= COMPRESSORS) begin
      return 0;
    end else if (step <= FIRST_ROWS) begin
      return 2 * (step - COMPRESSORS);
    end else if (step <= FIRST_WIDE) begin
      return 2 * DIGITS + step - FIRST_ROWS;
    end
    return WIDTH;
  endfunction

  function automatic int second_count(input int step);
    if (step <= FIRST_WIDE) begin
      return 0;
    end else if (step <= SECOND_ROWS) begin
      return 2 * (step - FIRST_WIDE);
    end else if (step <= SECOND_WIDE) begin
      return 2 * DIGITS + step - SECOND_ROWS;
    end
    return WIDTH;
  endfunction

  // Bits of b moved out of the sum by a step of the fold
  function automatic int split_count(input int step);
    return (step - FOLDED < WIDTH) ? step - FOLDED : WIDTH;
  endfunction

  // Shared words of the pair
  localparam bit TREE_CUT   = PAIR >= 0 && PAIR < COMPRESSORS;
  localparam int CUT_AT     = COMPRESSORS - PAIR - 1;
  localparam int CAPTURE_AT = COMPRESSORS - STEP - 1;
  localparam int FIRST_CUT  = (PAIR >= COMPRESSORS) ? first_count(PAIR) : 0;
  localparam int SECOND_CUT = (PAIR >= COMPRESSORS && PAIR < FOLDED) ? second_count(PAIR) : 0;
  localparam int SPLIT_CUT  = (PAIR > FOLDED) ? split_count(PAIR) : 0;

  if (STEP < 0 || STEP > LAST) begin : step_range
    $error("STEP %0d outside 0 to %0d", STEP, LAST);
  end

  if (PAIR >= 0 && STEP != PAIR && STEP != PAIR + 1) begin : pair_range
    $error("STEP %0d is not in pair %0d", STEP, PAIR);
  end

  // ==========================================================================
  // Words
  // ==========================================================================

  // Shift-and-add over bits from to count-1 of y, from the word start
  function automatic word_t fold(
    input word_t x,
    input word_t y,
    input word_t start,
    input int    from,
    input int    count,
    input logic  subtract
  );
    word_t sum;

    sum = start;
    for (int i = from; i < count; i++) begin
      if (subtract) begin
        sum = y[i] ? sum - (x << i) : sum;
      end else begin
        sum = y[i] ? sum + (x << i) : sum;
      end
    end
    return sum;
  endfunction

  // x times the low count bits of y, continued from the cut word at bit
  // from when the pair cuts there
  function automatic word_t shift_add(
    input word_t x,
    input word_t y,
    input int    count,
    input word_t cut,
    input int    from
  );
    return fold(x, y, (from > 0) ? cut : '0, from, count, 1'b0);
  endfunction

  // Offset 2^A_WIDTH of each of the first count Booth rows
  function automatic word_t row_offsets(input int count);
    word_t offset;

    offset = '0;
    for (int j = 0; j < count; j++) begin
      offset = offset + (word_t'(1) << (A_WIDTH + 2 * j));
    end
    return offset;
  endfunction

  // Booth digit j of y times x, less its negation bit, in an A_WIDTH+1
  // bit field offset by 2^A_WIDTH, with the negation bit of digit j-1 in
  // the free bit two places below
  function automatic word_t booth_row(input word_t x, input word_t y, input int j);
    logic  [2:0] bits;
    word_t       field;

    bits = {y[2*j+1], y[2*j], (j > 0) ? y[2*j-1] : 1'b0};
    case (bits)
      3'b001, 3'b010: field = x;
      3'b011:         field = x << 1;
      3'b100:         field = -(x << 1);
      3'b101, 3'b110: field = -x;
      default:        field = '0;
    endcase
    field = field - word_t'(bits[2]) + (word_t'(1) << A_WIDTH);
    field = (field & ((word_t'(1) << (A_WIDTH + 1)) - 1)) << (2 * j);
    if (j > 0) begin
      field[2*j-2] = y[2*j-1];
    end
    return field;
  endfunction

  // Weight still owed for the sign of the last digit taken and for the
  // bits of y above count
  function automatic word_t owed(input word_t x, input word_t y, input int count, input int taken);
    return y[2*taken-1] ? (x << count) + (word_t'(1) << (2 * taken - 2)) : '0;
  endfunction

  // ==========================================================================
  // One part of the complex product
  // ==========================================================================

  // x*y + u*b for the imaginary part, x*y - u*b for the real part, which
  // the unit forms as x*y + u*(~b) + u. The real part's second rows are
  // those of ~b, whose digits are minus those of b except the lowest,
  // which is one less. Returns the sum and the shared words.
  function automatic logic [4:0][WIDTH-1:0] part(
    input word_t  x,
    input word_t  y,
    input word_t  u,
    input word_t  b,
    input logic   real_part,
    input words_t cut
  );
    word_t  v;
    word_t  rows [ROWS];
    word_t  level [ROWS];
    word_t  fresh [ROWS];
    word_t  list [ROWS+1];
    words_t words;
    word_t  first;
    word_t  second;
    word_t  first_owed;
    word_t  split;
    word_t  base;
    word_t  sum;
    int     count;
    int     next;
    int     applied;
    int     taken;
    int     start;
    logic   stop;

    v     = real_part ? ~b : b;
    words = '0;

    // Rows in the unit's order
    for (int j = 0; j < DIGITS; j++) begin
      rows[j]          = booth_row(x, y, j);
      rows[DIGITS + j] = booth_row(u, v, j);
    end
    rows[SPARE]  = (word_t'(y[2*DIGITS-1]) + word_t'(v[2*DIGITS-1])) << (2 * DIGITS - 2);
    rows[EXTRA]  = (real_part ? u : '0) + (word_t'(1) << (A_WIDTH - 1));
    rows[ROWS-1] = -((word_t'(1) << (A_WIDTH - 1)) + 2 * row_offsets(DIGITS));

    for (int i = 0; i <= ROWS; i++) begin
      list[i] = '0;
    end

    // Carry-save tree with its last compressors left out. At the
    // compressor of the pair the words so far and its three inputs are
    // captured or cut.
    if (STEP <= COMPRESSORS) begin
      level   = rows;
      count   = ROWS;
      applied = 0;
      stop    = 1'b0;
      while (count > 2 && !stop) begin
        next = 0;
        for (int r = 0; r < ROWS; r++) begin
          fresh[r] = '0;
        end
        for (int r = 0; r + 2 < count; r += 3) begin
          if (!stop && PAIR < 0 && applied == CAPTURE_AT) begin
            for (int i = 0; i < next; i++) begin
              words[0] = (i == 0) ? fresh[0] : words[0] + fresh[i];
            end
            words[1] = level[r];
            words[2] = level[r+1];
            words[3] = level[r+2];
          end
          if (!stop && TREE_CUT && applied == CUT_AT) begin
            if (next > 0) begin
              fresh[0] = cut[0];
              next     = 1;
            end
            level[r]   = cut[1];
            level[r+1] = cut[2];
            level[r+2] = cut[3];
          end
          if (!stop && applied == COMPRESSORS - STEP) begin
            for (int i = r; i < count; i++) begin
              fresh[next] = level[i];
              next += 1;
            end
            stop = 1'b1;
          end else if (!stop) begin
            fresh[next]     = level[r] ^ level[r+1] ^ level[r+2];
            fresh[next + 1] = ((level[r] & level[r+1]) | (level[r] & level[r+2]) | (level[r+1] & level[r+2])) << 1;
            next    += 2;
            applied += 1;
          end
        end
        if (!stop) begin
          for (int r = (count / 3) * 3; r < count; r++) begin
            fresh[next] = level[r];
            next += 1;
          end
        end
        level = fresh;
        count = next;
      end
      for (int i = 0; i < ROWS; i++) begin
        list[i] = level[i];
      end
    end

    // Leading word and the rows not yet taken. The second product is
    // added to or taken from the first one bit of b at a time, and at the
    // end the first product is moved out of that sum one bit at a time.
    // The real part starts that sum from x*y - u and carries the u of the
    // extra row beside it, to keep u out of every step but the last.
    else begin
      first      = shift_add(x, y, first_count(STEP), cut[0], FIRST_CUT);
      first_owed = y[2*DIGITS-1] ? word_t'(1) << (2 * DIGITS - 2) : '0;
      base       = real_part ? first - u : first;
      if (STEP <= FOLDED) begin
        split  = '0;
        second = fold(u, b, (SECOND_CUT > 0) ? cut[1] : base, SECOND_CUT, second_count(STEP), real_part);
      end else begin
        split  = shift_add(u, b, split_count(STEP), cut[1], SPLIT_CUT);
        second = fold(u, b, real_part ? base - split : base + split, split_count(STEP), WIDTH, real_part);
      end
      if (STEP <= FIRST_WIDE) begin
        taken   = (STEP <= FIRST_ROWS) ? STEP - COMPRESSORS : DIGITS;
        list[0] = (first + row_offsets(taken)) - owed(x, y, first_count(STEP), taken);
        start   = taken;
      end else if (STEP <= SECOND_WIDE) begin
        taken = (STEP <= SECOND_ROWS) ? STEP - FIRST_WIDE : DIGITS;
        if (real_part) begin
          list[0] = ((second + (row_offsets(DIGITS) + row_offsets(taken) - (word_t'(1) << (2 * taken - 2)))) - first_owed)
                    + owed(u, b, second_count(STEP), taken);
        end else begin
          list[0] = ((second + (row_offsets(DIGITS) + row_offsets(taken))) - first_owed)
                    - owed(u, b, second_count(STEP), taken);
        end
        start = DIGITS + taken;
      end else if (STEP == SECOND_WIDE + 1) begin
        list[0] = second + 2 * row_offsets(DIGITS);
        start   = EXTRA;
      end else if (STEP == SECOND_WIDE + 2) begin
        list[0] = second + (2 * row_offsets(DIGITS) + (word_t'(1) << (A_WIDTH - 1)));
        list[0] = real_part ? list[0] + u : list[0];
        start   = ROWS - 1;
      end else if (STEP < LAST) begin
        list[0] = real_part ? second + u : second;
        start   = ROWS;
      end else begin
        list[0] = real_part ? first - split : first + split;
        start   = ROWS;
      end
      count = 1;
      for (int i = start; i < ROWS; i++) begin
        list[count] = rows[i];
        count += 1;
      end
      if (PAIR < 0) begin
        words[0] = first;
        words[1] = (STEP < FOLDED) ? second : split;
      end
    end

    // Sum in list order
    sum = list[0];
    for (int i = 1; i < count; i++) begin
      sum = sum + list[i];
    end
    return {words, sum};
  endfunction

  // ==========================================================================
  // Outputs
  // ==========================================================================

  word_t a_re_wide;
  word_t a_im_wide;
  word_t b_re_wide;
  word_t b_im_wide;

  assign a_re_wide = WIDTH'(a_re);
  assign a_im_wide = WIDTH'(a_im);
  assign b_re_wide = WIDTH'(b_re);
  assign b_im_wide = WIDTH'(b_im);

  assign {words_re, p_re} = part(a_re_wide, b_re_wide, a_im_wide, b_im_wide, 1'b1, cut_re);
  assign {words_im, p_im} = part(a_re_wide, b_im_wide, a_im_wide, b_re_wide, 1'b0, cut_im);

endmodule

// ===========================================================================
// Step of a pair with its shared words free
// ===========================================================================

module multiplier_cut #(
  parameter int A_WIDTH = 12,
  parameter int B_WIDTH = 12,
  parameter int STEP    = 0,
  parameter int PAIR    = 0
) (
  input  logic signed [A_WIDTH-1:0]            a_re,
  input  logic signed [A_WIDTH-1:0]            a_im,
  input  logic signed [B_WIDTH-1:0]            b_re,
  input  logic signed [B_WIDTH-1:0]            b_im,
  input  logic        [3:0][A_WIDTH+B_WIDTH:0] cut_re,
  input  logic        [3:0][A_WIDTH+B_WIDTH:0] cut_im,
  output logic        [A_WIDTH+B_WIDTH:0]      p_re,
  output logic        [A_WIDTH+B_WIDTH:0]      p_im
);

  multiplier_step #(
    .A_WIDTH (A_WIDTH),
    .B_WIDTH (B_WIDTH),
    .STEP    (STEP),
    .PAIR    (PAIR)
  ) u_step (
    .a_re     (a_re),
    .a_im     (a_im),
    .b_re     (b_re),
    .b_im     (b_im),
    .cut_re   (cut_re),
    .cut_im   (cut_im),
    .p_re     (p_re),
    .p_im     (p_im),
    .words_re (),
    .words_im ()
  );

endmodule

// ===========================================================================
// Step of a pair with its shared words computed
// ===========================================================================

// The shared words come from step PAIR with every word computed, so for
// both steps of a pair this is the cut step with the same words put in
module multiplier_joined #(
  parameter int A_WIDTH = 12,
  parameter int B_WIDTH = 12,
  parameter int STEP    = 0,
  parameter int PAIR    = 0
) (
  input  logic signed [A_WIDTH-1:0]       a_re,
  input  logic signed [A_WIDTH-1:0]       a_im,
  input  logic signed [B_WIDTH-1:0]       b_re,
  input  logic signed [B_WIDTH-1:0]       b_im,
  output logic        [A_WIDTH+B_WIDTH:0] p_re,
  output logic        [A_WIDTH+B_WIDTH:0] p_im
);

  logic [3:0][A_WIDTH+B_WIDTH:0] words_re;
  logic [3:0][A_WIDTH+B_WIDTH:0] words_im;

  multiplier_step #(
    .A_WIDTH (A_WIDTH),
    .B_WIDTH (B_WIDTH),
    .STEP    (PAIR),
    .PAIR    (-1)
  ) u_words (
    .a_re     (a_re),
    .a_im     (a_im),
    .b_re     (b_re),
    .b_im     (b_im),
    .cut_re   ('0),
    .cut_im   ('0),
    .p_re     (),
    .p_im     (),
    .words_re (words_re),
    .words_im (words_im)
  );

  multiplier_cut #(
    .A_WIDTH (A_WIDTH),
    .B_WIDTH (B_WIDTH),
    .STEP    (STEP),
    .PAIR    (PAIR)
  ) u_step (
    .a_re   (a_re),
    .a_im   (a_im),
    .b_re   (b_re),
    .b_im   (b_im),
    .cut_re (words_re),
    .cut_im (words_im),
    .p_re   (p_re),
    .p_im   (p_im)
  );

endmodule
