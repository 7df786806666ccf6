// ===========================================================================
// multiplier_bench.sv  random and corner bench of lkc_complex_multiplier
// ===========================================================================

`timescale 1ns/1ps

module multiplier_bench #(
  parameter int A_WIDTH = 12,
  parameter int B_WIDTH = 12,
  parameter int RANDOM  = 300000
);

  localparam int WIDTH = A_WIDTH + B_WIDTH + 1;

  // ==========================================================================
  // Unit and reference stages
  // ==========================================================================

  logic                      clk = 1'b0;
  logic                      enable;
  logic signed [A_WIDTH-1:0] a_re;
  logic signed [A_WIDTH-1:0] a_im;
  logic signed [B_WIDTH-1:0] b_re;
  logic signed [B_WIDTH-1:0] b_im;
  logic signed [WIDTH-1:0]   p_re;
  logic signed [WIDTH-1:0]   p_im;

  lkc_complex_multiplier #(
    .A_WIDTH (A_WIDTH),
    .B_WIDTH (B_WIDTH)
  ) u_unit (
    .clk    (clk),
    .enable (enable),
    .a_re   (a_re),
    .a_im   (a_im),
    .b_re   (b_re),
    .b_im   (b_im),
    .p_re   (p_re),
    .p_im   (p_im)
  );

  logic signed [WIDTH-1:0] first_re;
  logic signed [WIDTH-1:0] first_im;
  logic signed [WIDTH-1:0] second_re;
  logic signed [WIDTH-1:0] second_im;
  int                      loads = 0;

  always_ff @(posedge clk) begin
    if (enable) begin
      first_re  <= WIDTH'(a_re) * WIDTH'(b_re) - WIDTH'(a_im) * WIDTH'(b_im);
      first_im  <= WIDTH'(a_re) * WIDTH'(b_im) + WIDTH'(a_im) * WIDTH'(b_re);
      second_re <= first_re;
      second_im <= first_im;
      loads     <= loads + 1;
    end
  end

  // ==========================================================================
  // Compare
  // ==========================================================================

  int checks = 0;
  int errors = 0;

  always @(negedge clk) begin
    if (loads >= 2) begin
      checks = checks + 1;
      if (p_re !== second_re || p_im !== second_im) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("MISMATCH  p_re %0d expected %0d  p_im %0d expected %0d", p_re, second_re, p_im, second_im);
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic signed [B_WIDTH-1:0] corner_b [6];
  logic signed [A_WIDTH-1:0] corner_a [6];

  task automatic apply(
    input logic                      enable_next,
    input logic signed [A_WIDTH-1:0] a_re_next,
    input logic signed [A_WIDTH-1:0] a_im_next,
    input logic signed [B_WIDTH-1:0] b_re_next,
    input logic signed [B_WIDTH-1:0] b_im_next
  );
    enable = enable_next;
    a_re   = a_re_next;
    a_im   = a_im_next;
    b_re   = b_re_next;
    b_im   = b_im_next;
    #5 clk = 1'b1;
    #5 clk = 1'b0;
  endtask

  initial begin
    corner_a = '{{1'b1, {(A_WIDTH-1){1'b0}}}, {1'b0, {(A_WIDTH-1){1'b1}}}, '0, '1, A_WIDTH'(1), {1'b1, {(A_WIDTH-2){1'b0}}, 1'b1}};
    corner_b = '{{1'b1, {(B_WIDTH-1){1'b0}}}, {1'b0, {(B_WIDTH-1){1'b1}}}, '0, '1, B_WIDTH'(1), {1'b1, {(B_WIDTH-2){1'b0}}, 1'b1}};

    // Every corner combination, enable high
    for (int i = 0; i < 6; i++) begin
      for (int j = 0; j < 6; j++) begin
        for (int k = 0; k < 6; k++) begin
          for (int l = 0; l < 6; l++) begin
            apply(1'b1, corner_a[i], corner_a[j], corner_b[k], corner_b[l]);
          end
        end
      end
    end

    // Random operands, some drawn from the corners, enable toggling
    for (int n = 0; n < RANDOM; n++) begin
      apply(($urandom % 4) != 0,
            ($urandom % 8) == 0 ? corner_a[$urandom % 6] : A_WIDTH'($urandom),
            ($urandom % 8) == 0 ? corner_a[$urandom % 6] : A_WIDTH'($urandom),
            ($urandom % 8) == 0 ? corner_b[$urandom % 6] : B_WIDTH'($urandom),
            ($urandom % 8) == 0 ? corner_b[$urandom % 6] : B_WIDTH'($urandom));
    end

    if (errors == 0 && checks > RANDOM) begin
      $display("MULTIPLIER PASS  A_WIDTH %0d B_WIDTH %0d  %0d checks", A_WIDTH, B_WIDTH, checks);
    end else begin
      $display("MULTIPLIER FAIL  A_WIDTH %0d B_WIDTH %0d  %0d errors in %0d checks", A_WIDTH, B_WIDTH, errors, checks);
    end
    $finish;
  end

endmodule
