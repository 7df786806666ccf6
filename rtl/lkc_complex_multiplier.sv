// ===========================================================================
// lkc_complex_multiplier.sv  two-stage pipelined complex multiplier
// ===========================================================================

module lkc_complex_multiplier #(
  parameter int A_WIDTH = 14,
  parameter int B_WIDTH = 16
) (
  input  logic                              clk,
  input  logic                              enable,
  input  logic signed [A_WIDTH-1:0]         a_re,
  input  logic signed [A_WIDTH-1:0]         a_im,
  input  logic signed [B_WIDTH-1:0]         b_re,
  input  logic signed [B_WIDTH-1:0]         b_im,
  output logic signed [A_WIDTH+B_WIDTH:0]   p_re,
  output logic signed [A_WIDTH+B_WIDTH:0]   p_im
);

  localparam int WIDTH  = A_WIDTH + B_WIDTH + 1;
  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROWS   = 2 * DIGITS + 3;

  // ==========================================================================
  // Partial products
  // ==========================================================================

  // Booth row of x for the digit -2*bits[2] + bits[1] + bits[0], with its
  // top bit inverted. A negative digit gives the one's complement here, and
  // the missing one is added in a free low bit of the next row.
  function automatic logic [A_WIDTH:0] booth_row(
    input logic [A_WIDTH-1:0] x,
    input logic [2:0]         bits
  );
    logic             one;
    logic             two;
    logic             negative;
    logic [A_WIDTH:0] single;
    logic [A_WIDTH:0] double;

    one      = bits[1] ^ bits[0];
    two      = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    negative = bits[2];
    single   = {x[A_WIDTH-1], x};
    double   = {x, 1'b0};

    booth_row = ((single & {(A_WIDTH+1){one}}) | (double & {(A_WIDTH+1){two}})) ^ {(A_WIDTH+1){negative}};
    booth_row[A_WIDTH] = ~booth_row[A_WIDTH];
  endfunction

  // Rows of x*y + u*v + extra*u, all taken modulo 2^WIDTH. The last
  // negation bits of both products share the spare row as a half-adder
  // pair. Every inverted sign bit leaves an offset, and the offsets add up
  // to the constant row.
  function automatic logic [ROWS-1:0][WIDTH-1:0] partial_rows(
    input logic [A_WIDTH-1:0] x,
    input logic [B_WIDTH-1:0] y,
    input logic [A_WIDTH-1:0] u,
    input logic [B_WIDTH-1:0] v,
    input logic               extra
  );
    logic [2*DIGITS:0] y_digits;
    logic [2*DIGITS:0] v_digits;
    logic [WIDTH-1:0]  first_row;
    logic [WIDTH-1:0]  second_row;
    logic [WIDTH-1:0]  offset;

    partial_rows = '0;

    // Booth rows and negation bits
    y_digits = {(2*DIGITS)'(signed'(y)), 1'b0};
    v_digits = {(2*DIGITS)'(signed'(v)), 1'b0};
    for (int j = 0; j < DIGITS; j++) begin
      first_row  = WIDTH'(booth_row(x, y_digits[2*j +: 3])) << (2 * j);
      second_row = WIDTH'(booth_row(u, v_digits[2*j +: 3])) << (2 * j);
      if (j > 0) begin
        first_row[2*j-2]  = y_digits[2*j];
        second_row[2*j-2] = v_digits[2*j];
      end
      partial_rows[j]          = first_row;
      partial_rows[DIGITS + j] = second_row;
    end

    // Spare row
    partial_rows[2*DIGITS][2*DIGITS-2] = y_digits[2*DIGITS] ^ v_digits[2*DIGITS];
    partial_rows[2*DIGITS][2*DIGITS-1] = y_digits[2*DIGITS] & v_digits[2*DIGITS];

    // Extra row
    for (int i = 0; i < A_WIDTH - 1; i++) begin
      partial_rows[2*DIGITS+1][i] = extra & u[i];
    end
    partial_rows[2*DIGITS+1][A_WIDTH-1] = ~(extra & u[A_WIDTH-1]);

    // Constant row
    offset = WIDTH'(1) << (A_WIDTH - 1);
    for (int j = 0; j < DIGITS; j++) begin
      offset = offset + (WIDTH'(2) << (A_WIDTH + 2 * j));
    end
    partial_rows[ROWS-1] = -offset;
  endfunction

  // ==========================================================================
  // Carry-save reduction
  // ==========================================================================

  function automatic logic [1:0][WIDTH-1:0] carry_save(input logic [ROWS-1:0][WIDTH-1:0] rows);
    logic [ROWS-1:0][WIDTH-1:0] level;
    logic [WIDTH-1:0]           x;
    logic [WIDTH-1:0]           y;
    logic [WIDTH-1:0]           z;
    int                         count;
    int                         next;

    level = rows;
    count = ROWS;
    while (count > 2) begin
      next = 0;
      for (int r = 0; r + 2 < count; r += 3) begin
        x               = level[r];
        y               = level[r+1];
        z               = level[r+2];
        level[next]     = x ^ y ^ z;
        level[next + 1] = ((x & y) | (x & z) | (y & z)) << 1;
        next += 2;
      end
      for (int r = (count / 3) * 3; r < count; r++) begin
        level[next] = level[r];
        next += 1;
      end
      count = next;
    end
    carry_save = level[1:0];
  endfunction

  // ==========================================================================
  // Stage 1: partial products in carry-save form
  // ==========================================================================

  logic [1:0][WIDTH-1:0] re_saved;
  logic [1:0][WIDTH-1:0] im_saved;

  // The difference a_re*b_re - a_im*b_im is formed as a_re*b_re
  // + a_im*(~b_im) + a_im, since ~b_im = -b_im - 1 always fits B_WIDTH bits.
  always_ff @(posedge clk) begin
    if (enable) begin
      re_saved <= carry_save(partial_rows(a_re, b_re, a_im, ~b_im, 1'b1));
      im_saved <= carry_save(partial_rows(a_re, b_im, a_im, b_re, 1'b0));
    end
  end

  // ==========================================================================
  // Stage 2: carry-propagate add
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (enable) begin
      p_re <= re_saved[0] + re_saved[1];
      p_im <= im_saved[0] + im_saved[1];
    end
  end

endmodule
