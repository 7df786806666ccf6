// ===========================================================================
// lkc_fft.sv  256-point radix-2^2 delay-feedback FFT
// ===========================================================================

module lkc_fft #(
  parameter int DATA_WIDTH = 14
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         in_valid,
  input  logic                         in_start,
  input  logic [11:0]                  in_i,
  input  logic [11:0]                  in_q,

  output logic                         out_step,
  output logic                         out_bin,
  output logic                         out_first,
  output logic [7:0]                   out_index,
  output logic signed [DATA_WIDTH-1:0] out_re,
  output logic signed [DATA_WIDTH-1:0] out_im
);

  localparam int W = DATA_WIDTH;

  // Position offsets from the input sample count n. Each stage adds one
  // register and each twiddle three, which makes the depth R = 12 steps.
  // The twiddle counts run one step ahead for the angle register.
  localparam logic [5:0] STAGE2_OFFSET   = 6'd60;
  localparam logic [3:0] STAGE3_OFFSET   = 4'd8;
  localparam logic [7:0] TWIDDLE1_OFFSET = 8'd65;
  localparam logic [5:0] TWIDDLE2_OFFSET = 6'd13;
  localparam logic [7:0] OUTPUT_OFFSET   = 8'd245;
  localparam logic [7:0] FIRST_OUTPUT    = 8'd11;

  logic step;

  assign step = in_valid;

  // =========================================================================
  // Sample counter
  // =========================================================================

  logic [7:0] sample_count;
  logic [7:0] sample_position;
  logic       start_misplaced;
  logic       frame_begins;

  // A start restarts the count at once, wherever it stood
  assign sample_position = in_start ? 8'd0 : sample_count;
  assign start_misplaced = in_start && (sample_count != 8'd0);
  assign frame_begins    = in_start || (sample_count == 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else if (step) begin
      sample_count <= sample_position + 8'd1;
    end
  end

  // =========================================================================
  // Stage positions
  // =========================================================================

  // Stage 2 sees position n - 196 and stage 3 sees n - 248. Only stage 1
  // needs the start in its own step: further down, the element of that
  // step belongs to a frame that is cut anyway, so registered counts serve
  // and no adder sits in front of the butterfly selects.
  logic [5:0] stage2_position;
  logic [3:0] stage3_position;
  logic [7:0] twiddle1_index;
  logic [5:0] twiddle2_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_position <= STAGE2_OFFSET;
      stage3_position <= STAGE3_OFFSET;
      twiddle1_index  <= TWIDDLE1_OFFSET;
      twiddle2_index  <= TWIDDLE2_OFFSET;
    end else if (step) begin
      stage2_position <= (in_start ? STAGE2_OFFSET : stage2_position) + 6'd1;
      stage3_position <= (in_start ? STAGE3_OFFSET : stage3_position) + 4'd1;
      twiddle1_index  <= (in_start ? TWIDDLE1_OFFSET : twiddle1_index) + 8'd1;
      twiddle2_index  <= (in_start ? TWIDDLE2_OFFSET : twiddle2_index) + 6'd1;
    end
  end

  // =========================================================================
  // Stages
  // =========================================================================

  logic signed [11:0] sample_re;
  logic signed [11:0] sample_im;
  logic [W-1:0] input_re;
  logic [W-1:0] input_im;
  logic [W-1:0] stage1_re;
  logic [W-1:0] stage1_im;
  logic [W-1:0] twiddle1_re;
  logic [W-1:0] twiddle1_im;
  logic [W-1:0] stage2_re;
  logic [W-1:0] stage2_im;
  logic [W-1:0] twiddle2_re;
  logic [W-1:0] twiddle2_im;
  logic [W-1:0] stage3_re;
  logic [W-1:0] stage3_im;
  logic [W-1:0] twiddle3_re;
  logic [W-1:0] twiddle3_im;

  assign sample_re = in_i;
  assign sample_im = in_q;
  assign input_re  = W'(sample_re);
  assign input_im  = W'(sample_im);

  lkc_fft_stage #(
    .DATA_WIDTH (W),
    .INDEX_BITS (8)
  ) u_stage1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .step    (step),
    .quarter (sample_position[7:6]),
    .in_re   (input_re),
    .in_im   (input_im),
    .out_re  (stage1_re),
    .out_im  (stage1_im)
  );

  lkc_twiddle #(
    .DATA_WIDTH (W),
    .INDEX_BITS (8)
  ) u_twiddle1 (
    .clk     (clk),
    .scan_en (scan_en),
    .step    (step),
    .index   (twiddle1_index),
    .in_re   (stage1_re),
    .in_im   (stage1_im),
    .out_re  (twiddle1_re),
    .out_im  (twiddle1_im)
  );

  lkc_fft_stage #(
    .DATA_WIDTH (W),
    .INDEX_BITS (6)
  ) u_stage2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .step    (step),
    .quarter (stage2_position[5:4]),
    .in_re   (twiddle1_re),
    .in_im   (twiddle1_im),
    .out_re  (stage2_re),
    .out_im  (stage2_im)
  );

  lkc_twiddle #(
    .DATA_WIDTH (W),
    .INDEX_BITS (6)
  ) u_twiddle2 (
    .clk     (clk),
    .scan_en (scan_en),
    .step    (step),
    .index   (twiddle2_index),
    .in_re   (stage2_re),
    .in_im   (stage2_im),
    .out_re  (twiddle2_re),
    .out_im  (twiddle2_im)
  );

  lkc_fft_stage #(
    .DATA_WIDTH (W),
    .INDEX_BITS (4)
  ) u_stage3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .step    (step),
    .quarter (stage3_position[3:2]),
    .in_re   (twiddle2_re),
    .in_im   (twiddle2_im),
    .out_re  (stage3_re),
    .out_im  (stage3_im)
  );

  // Twiddle 3 takes the twiddle 2 count modulo 16
  lkc_twiddle #(
    .DATA_WIDTH (W),
    .INDEX_BITS (4)
  ) u_twiddle3 (
    .clk     (clk),
    .scan_en (scan_en),
    .step    (step),
    .index   (twiddle2_index[3:0]),
    .in_re   (stage3_re),
    .in_im   (stage3_im),
    .out_re  (twiddle3_re),
    .out_im  (twiddle3_im)
  );

  // The stage 4 register is the output register
  lkc_fft_stage #(
    .DATA_WIDTH (W),
    .INDEX_BITS (2)
  ) u_stage4 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .step    (step),
    .quarter (sample_count[1:0]),
    .in_re   (twiddle3_re),
    .in_im   (twiddle3_im),
    .out_re  (out_re),
    .out_im  (out_im)
  );

  // =========================================================================
  // Bin marking
  // =========================================================================

  // entering_marked follows the frame now entering, frame_complete the
  // last frame that entered whole, and emitting the frame now leaving
  logic       entering_marked;
  logic       frame_complete;
  logic       emitting;
  logic       emit_first;
  logic       mark;
  logic [7:0] output_position;

  assign output_position = sample_count + OUTPUT_OFFSET;
  assign emit_first      = (sample_count == FIRST_OUTPUT);
  assign mark            = !start_misplaced && (emit_first ? frame_complete : emitting);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entering_marked <= 1'b0;
      frame_complete  <= 1'b0;
      emitting        <= 1'b0;
    end else if (step) begin
      if (in_start) begin
        entering_marked <= 1'b1;
      end else if (sample_count == 8'd0) begin
        entering_marked <= 1'b0;
      end
      if (frame_begins) begin
        frame_complete <= entering_marked && !start_misplaced;
      end
      emitting <= mark;
    end
  end

  // =========================================================================
  // Output flags
  // =========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_bin   <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_bin   <= step && mark;
      out_first <= step && mark && emit_first;
    end
  end

  // No reset: the table write pins take the step and its index, and a core
  // reset must reach them only at clock edges. The step falls one edge
  // after the FIFO's out_valid, and the index is read only with a step.
  always_ff @(posedge clk) begin
    out_step <= step;
    if (step) begin
      out_index <= output_position;
    end
  end

endmodule
