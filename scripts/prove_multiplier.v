// ===========================================================================
// prove_multiplier.v  product map and register stage wrappers
// ===========================================================================

`ifdef MAP_MULTIPLY

// ===========================================================================
// Shift-and-add map of $mul
// ===========================================================================

(* techmap_celltype = "$mul" *)
module shift_add_multiply (A, B, Y);
  parameter A_SIGNED = 0;
  parameter B_SIGNED = 0;
  parameter A_WIDTH  = 1;
  parameter B_WIDTH  = 1;
  parameter Y_WIDTH  = 1;

  input  [A_WIDTH-1:0] A;
  input  [B_WIDTH-1:0] B;
  output [Y_WIDTH-1:0] Y;

  wire [1023:0] _TECHMAP_DO_ = "proc";

  wire [Y_WIDTH-1:0] a_wide;
  wire [Y_WIDTH-1:0] b_wide;
  reg  [Y_WIDTH-1:0] sum;
  integer            i;

  assign a_wide = A_SIGNED ? {{Y_WIDTH{A[A_WIDTH-1]}}, A} : {{Y_WIDTH{1'b0}}, A};
  assign b_wide = B_SIGNED ? {{Y_WIDTH{B[B_WIDTH-1]}}, B} : {{Y_WIDTH{1'b0}}, B};

  always @* begin
    sum = {Y_WIDTH{1'b0}};
    for (i = 0; i < Y_WIDTH; i = i + 1) begin
      sum = b_wide[i] ? sum + (a_wide << i) : sum;
    end
  end

  assign Y = sum;
endmodule

`else

// ===========================================================================
// Both register stages in one cone
// ===========================================================================

// The unit is read after expose -evert-dff, so every register is a .q
// input and a .d output. The first copy gives the saved words of the
// operands, the second copy the product of those saved words. The inputs
// tied to zero are shown not to matter by multiplier_unit_twin.
module multiplier_unit_pipe (a_re, a_im, b_re, b_im, p_re, p_im);
  parameter A_WIDTH = 12;
  parameter B_WIDTH = 12;

  localparam WIDTH = A_WIDTH + B_WIDTH + 1;

  input  [A_WIDTH-1:0] a_re;
  input  [A_WIDTH-1:0] a_im;
  input  [B_WIDTH-1:0] b_re;
  input  [B_WIDTH-1:0] b_im;
  output [WIDTH-1:0]   p_re;
  output [WIDTH-1:0]   p_im;

  wire [2*WIDTH-1:0] re_saved;
  wire [2*WIDTH-1:0] im_saved;

  lkc_complex_multiplier first (
    .clk           (1'b0),
    .enable        (1'b1),
    .a_re          (a_re),
    .a_im          (a_im),
    .b_re          (b_re),
    .b_im          (b_im),
    .p_re          (),
    .p_im          (),
    .\re_saved.c   (),
    .\re_saved.d   (re_saved),
    .\re_saved.q   ({2*WIDTH{1'b0}}),
    .\im_saved.c   (),
    .\im_saved.d   (im_saved),
    .\im_saved.q   ({2*WIDTH{1'b0}}),
    .\p_re.c       (),
    .\p_re.d       (),
    .\p_re.q       ({WIDTH{1'b0}}),
    .\p_im.c       (),
    .\p_im.d       (),
    .\p_im.q       ({WIDTH{1'b0}})
  );

  lkc_complex_multiplier second (
    .clk           (1'b0),
    .enable        (1'b1),
    .a_re          ({A_WIDTH{1'b0}}),
    .a_im          ({A_WIDTH{1'b0}}),
    .b_re          ({B_WIDTH{1'b0}}),
    .b_im          ({B_WIDTH{1'b0}}),
    .p_re          (),
    .p_im          (),
    .\re_saved.c   (),
    .\re_saved.d   (),
    .\re_saved.q   (re_saved),
    .\im_saved.c   (),
    .\im_saved.d   (),
    .\im_saved.q   (im_saved),
    .\p_re.c       (),
    .\p_re.d       (p_re),
    .\p_re.q       ({WIDTH{1'b0}}),
    .\p_im.c       (),
    .\p_im.d       (p_im),
    .\p_im.q       ({WIDTH{1'b0}})
  );
endmodule

// ===========================================================================
// Register inputs that do not matter with enable high
// ===========================================================================

// With enable high the saved words depend on the operands alone, and the
// products on the saved words alone. Each pair of copies differs only in
// the inputs that must not matter.
module multiplier_unit_twin (
  a_re, a_im, b_re, b_im, re_saved, im_saved,
  other_a_re, other_a_im, other_b_re, other_b_im,
  other_re_saved, other_im_saved, other_p_re, other_p_im,
  saved_same, product_same
);
  parameter A_WIDTH = 12;
  parameter B_WIDTH = 12;

  localparam WIDTH = A_WIDTH + B_WIDTH + 1;

  input  [A_WIDTH-1:0]   a_re;
  input  [A_WIDTH-1:0]   a_im;
  input  [B_WIDTH-1:0]   b_re;
  input  [B_WIDTH-1:0]   b_im;
  input  [2*WIDTH-1:0]   re_saved;
  input  [2*WIDTH-1:0]   im_saved;
  input  [A_WIDTH-1:0]   other_a_re;
  input  [A_WIDTH-1:0]   other_a_im;
  input  [B_WIDTH-1:0]   other_b_re;
  input  [B_WIDTH-1:0]   other_b_im;
  input  [2*WIDTH-1:0]   other_re_saved;
  input  [2*WIDTH-1:0]   other_im_saved;
  input  [WIDTH-1:0]     other_p_re;
  input  [WIDTH-1:0]     other_p_im;
  output                 saved_same;
  output                 product_same;

  wire [2*WIDTH-1:0] re_saved_tied;
  wire [2*WIDTH-1:0] im_saved_tied;
  wire [2*WIDTH-1:0] re_saved_other;
  wire [2*WIDTH-1:0] im_saved_other;
  wire [WIDTH-1:0]   p_re_tied;
  wire [WIDTH-1:0]   p_im_tied;
  wire [WIDTH-1:0]   p_re_other;
  wire [WIDTH-1:0]   p_im_other;

  // Saved words, registers tied or free
  lkc_complex_multiplier saved_tied (
    .clk           (1'b0),
    .enable        (1'b1),
    .a_re          (a_re),
    .a_im          (a_im),
    .b_re          (b_re),
    .b_im          (b_im),
    .p_re          (),
    .p_im          (),
    .\re_saved.c   (),
    .\re_saved.d   (re_saved_tied),
    .\re_saved.q   ({2*WIDTH{1'b0}}),
    .\im_saved.c   (),
    .\im_saved.d   (im_saved_tied),
    .\im_saved.q   ({2*WIDTH{1'b0}}),
    .\p_re.c       (),
    .\p_re.d       (),
    .\p_re.q       ({WIDTH{1'b0}}),
    .\p_im.c       (),
    .\p_im.d       (),
    .\p_im.q       ({WIDTH{1'b0}})
  );

  lkc_complex_multiplier saved_free (
    .clk           (1'b0),
    .enable        (1'b1),
    .a_re          (a_re),
    .a_im          (a_im),
    .b_re          (b_re),
    .b_im          (b_im),
    .p_re          (),
    .p_im          (),
    .\re_saved.c   (),
    .\re_saved.d   (re_saved_other),
    .\re_saved.q   (other_re_saved),
    .\im_saved.c   (),
    .\im_saved.d   (im_saved_other),
    .\im_saved.q   (other_im_saved),
    .\p_re.c       (),
    .\p_re.d       (),
    .\p_re.q       (other_p_re),
    .\p_im.c       (),
    .\p_im.d       (),
    .\p_im.q       (other_p_im)
  );

  // Products, operands and product registers tied or free
  lkc_complex_multiplier product_tied (
    .clk           (1'b0),
    .enable        (1'b1),
    .a_re          ({A_WIDTH{1'b0}}),
    .a_im          ({A_WIDTH{1'b0}}),
    .b_re          ({B_WIDTH{1'b0}}),
    .b_im          ({B_WIDTH{1'b0}}),
    .p_re          (),
    .p_im          (),
    .\re_saved.c   (),
    .\re_saved.d   (),
    .\re_saved.q   (re_saved),
    .\im_saved.c   (),
    .\im_saved.d   (),
    .\im_saved.q   (im_saved),
    .\p_re.c       (),
    .\p_re.d       (p_re_tied),
    .\p_re.q       ({WIDTH{1'b0}}),
    .\p_im.c       (),
    .\p_im.d       (p_im_tied),
    .\p_im.q       ({WIDTH{1'b0}})
  );

  lkc_complex_multiplier product_free (
    .clk           (1'b0),
    .enable        (1'b1),
    .a_re          (other_a_re),
    .a_im          (other_a_im),
    .b_re          (other_b_re),
    .b_im          (other_b_im),
    .p_re          (),
    .p_im          (),
    .\re_saved.c   (),
    .\re_saved.d   (),
    .\re_saved.q   (re_saved),
    .\im_saved.c   (),
    .\im_saved.d   (),
    .\im_saved.q   (im_saved),
    .\p_re.c       (),
    .\p_re.d       (p_re_other),
    .\p_re.q       (other_p_re),
    .\p_im.c       (),
    .\p_im.d       (p_im_other),
    .\p_im.q       (other_p_im)
  );

  assign saved_same   = re_saved_tied == re_saved_other && im_saved_tied == im_saved_other;
  assign product_same = p_re_tied == p_re_other && p_im_tied == p_im_other;
endmodule

`endif
