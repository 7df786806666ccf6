// ===========================================================================
// lkc_twiddle.sv  twiddle lookup and rounded complex multiply
// ===========================================================================

module lkc_twiddle #(
  parameter int DATA_WIDTH = 14,
  parameter int INDEX_BITS = 8
) (
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic                         step,
  input  logic [INDEX_BITS-1:0]        index,
  input  logic signed [DATA_WIDTH-1:0] in_re,
  input  logic signed [DATA_WIDTH-1:0] in_im,
  output logic signed [DATA_WIDTH-1:0] out_re,
  output logic signed [DATA_WIDTH-1:0] out_im
);

  localparam int W = DATA_WIDTH;
  localparam int P = 2 * W + 1;

  localparam logic [W-1:0] MAX_VALUE = {1'b0, {(W-1){1'b1}}};
  localparam logic [W-1:0] MIN_VALUE = {1'b1, {(W-1){1'b0}}};

  // =========================================================================
  // Angle
  // =========================================================================

  logic [1:0]            quarter;
  logic [INDEX_BITS-3:0] offset;
  logic [INDEX_BITS-1:0] product;
  logic [7:0]            angle_next;
  logic [7:0]            angle;

  assign quarter = index[INDEX_BITS-1:INDEX_BITS-2];
  assign offset  = index[INDEX_BITS-3:0];

  // Quarters 0..3 take exponents 0, 2, 1, 3
  always_comb begin
    case (quarter)
      2'd1:    product = {1'b0, offset, 1'b0};
      2'd2:    product = {2'b00, offset};
      2'd3:    product = {1'b0, offset, 1'b0} + {2'b00, offset};
      default: product = '0;
    endcase
  end

  assign angle_next = 8'(product) << (8 - INDEX_BITS);

  // =========================================================================
  // Angle and coefficient registers
  // =========================================================================

  logic [W-1:0] twiddle_re;
  logic [W-1:0] twiddle_im;
  logic [W-1:0] coefficient_re;
  logic [W-1:0] coefficient_im;
  logic         step_clk;

  lkc_twiddle_rom #(
    .DATA_WIDTH (W)
  ) u_rom (
    .angle      (angle),
    .twiddle_re (twiddle_re),
    .twiddle_im (twiddle_im)
  );

  lkc_clock_gate u_gate (
    .clk       (clk),
    .enable    (step),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  // The index runs one step ahead, so the angle register and the ROM give
  // the coefficient of the element that enters the stage register. Both
  // meet at the multiplier in the next step.
  always_ff @(posedge step_clk) begin
    angle          <= angle_next;
    coefficient_re <= twiddle_re;
    coefficient_im <= twiddle_im;
  end

  // =========================================================================
  // Multiply
  // =========================================================================

  // The bits below the round bit carry no weight in the result
  /* verilator lint_off UNUSEDSIGNAL */
  logic [P-1:0] product_re;
  logic [P-1:0] product_im;
  /* verilator lint_on UNUSEDSIGNAL */

  // The product registers run on the gated clock of the stage, so that
  // step reaches one gate here and not a hold mux at each register
  lkc_complex_multiplier #(
    .A_WIDTH (W),
    .B_WIDTH (W)
  ) u_multiplier (
    .clk    (step_clk),
    .enable (1'b1),
    .a_re   (in_re),
    .a_im   (in_im),
    .b_re   (coefficient_re),
    .b_im   (coefficient_im),
    .p_re   (product_re),
    .p_im   (product_im)
  );

  // =========================================================================
  // Round and saturate
  // =========================================================================

  // Adding the round bit to the kept bits equals adding 2^(W-3) first
  function automatic logic [W-1:0] round_saturate(input logic [P-1:0] value);
    logic [W+2:0] scaled;
    scaled = value[P-1:W-2] + (W+3)'(value[W-3]);
    if (scaled[W+2:W-1] == '0 || scaled[W+2:W-1] == '1) begin
      round_saturate = scaled[W-1:0];
    end else begin
      round_saturate = scaled[W+2] ? MIN_VALUE : MAX_VALUE;
    end
  endfunction

  always_ff @(posedge step_clk) begin
    out_re <= round_saturate(product_re);
    out_im <= round_saturate(product_im);
  end

endmodule
