// ===========================================================================
// lkc_canceller.sv  inverse multiply, smoother and leakage subtraction
// ===========================================================================

module lkc_canceller #(
  parameter int DATA_WIDTH = 14
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         rst_level_n,
  input  logic                         rst_released,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                         fft_step,
  input  logic                         fft_bin,
  input  logic                         fft_first,
  input  logic [7:0]                   fft_index,
  input  logic signed [DATA_WIDTH-1:0] fft_re,
  input  logic signed [DATA_WIDTH-1:0] fft_im,

  input  logic                         ring_rst_in_core_n,
  input  logic                         ctrl_enable,
  input  logic                         ctrl_freeze,
  input  logic [3:0]                   ctrl_shift,
  input  logic                         ctrl_toggle,
  input  logic                         access_req,
  input  logic [1:0]                   access_op,
  input  logic [7:0]                   access_addr,
  input  logic [31:0]                  access_data,
  output logic                         access_ack,
  output logic [23:0]                  result_re,
  output logic [23:0]                  result_im,
  output logic [7:0]                   result_period,
  output logic                         result_flag,
  output logic                         estimate_valid,

  output logic                         bin_valid,
  output logic                         bin_first,
  output logic signed [15:0]           bin_i,
  output logic signed [15:0]           bin_q
);

  localparam int W             = DATA_WIDTH;
  localparam int H_SHIFT       = W - 7;
  localparam int INVERSE_WIDTH = W + 17;
  localparam int SUM_WIDTH     = W + 19;
  localparam int LEAKAGE_WIDTH = 33;

  // ==========================================================================
  // Tables and control bits
  // ==========================================================================

  logic                  bin_enable;
  logic                  bin_freeze;
  logic [3:0]            bin_shift;
  logic                  bin_flag;
  logic [31:0]           inverse_word;
  logic signed [23:0]    estimate_word [2];
  logic [31:0]           code_word;
  logic signed [23:0]    update [2];

  lkc_table_access u_table_access (
    .clk                (clk),
    .rst_n              (rst_n),
    .rst_level_n        (rst_level_n),
    .rst_released       (rst_released),
    .step               (fft_step),
    .step_bin           (fft_bin),
    .step_first         (fft_first),
    .step_index         (fft_index),
    .ring_rst_in_core_n (ring_rst_in_core_n),
    .ctrl_enable        (ctrl_enable),
    .ctrl_freeze        (ctrl_freeze),
    .ctrl_shift         (ctrl_shift),
    .ctrl_toggle        (ctrl_toggle),
    .access_req         (access_req),
    .access_op          (access_op),
    .access_addr        (access_addr),
    .access_data        (access_data),
    .access_ack         (access_ack),
    .result_re          (result_re),
    .result_im          (result_im),
    .result_period      (result_period),
    .result_flag        (result_flag),
    .estimate_valid     (estimate_valid),
    .bin_enable         (bin_enable),
    .bin_freeze         (bin_freeze),
    .bin_shift          (bin_shift),
    .bin_flag           (bin_flag),
    .inverse_word       (inverse_word),
    .estimate_re        (estimate_word[0]),
    .estimate_im        (estimate_word[1]),
    .code_word          (code_word),
    .update_re          (update[0]),
    .update_im          (update[1])
  );

  // ==========================================================================
  // Control pipeline
  // ==========================================================================

  logic       bin_stage    [1:6];
  logic       first_stage  [1:6];
  logic       enable_stage [1:6];
  logic       writes_1;
  logic       writes_2;
  logic       flag_1;
  logic [3:0] shift_1;
  logic [3:0] shift_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 1; n <= 6; n++) begin
        bin_stage[n]    <= 1'b0;
        first_stage[n]  <= 1'b0;
        enable_stage[n] <= 1'b0;
      end
      writes_1 <= 1'b0;
      writes_2 <= 1'b0;
      flag_1   <= 1'b0;
      shift_1  <= '0;
      shift_2  <= '0;
    end else begin
      bin_stage[1]    <= fft_step && fft_bin;
      first_stage[1]  <= fft_step && fft_bin && fft_first;
      enable_stage[1] <= bin_enable;
      for (int n = 2; n <= 6; n++) begin
        bin_stage[n]    <= bin_stage[n-1];
        first_stage[n]  <= first_stage[n-1];
        enable_stage[n] <= enable_stage[n-1];
      end
      writes_1 <= bin_enable && !bin_freeze;
      writes_2 <= writes_1;
      flag_1   <= bin_flag;
      shift_1  <= bin_shift;
      shift_2  <= shift_1;
    end
  end

  // ==========================================================================
  // FFT output delay line
  // ==========================================================================

  logic signed [W-1:0] fft_delay [2][1:6];

  always_ff @(posedge clk) begin
    fft_delay[0][1] <= fft_re;
    fft_delay[1][1] <= fft_im;
    for (int n = 2; n <= 6; n++) begin
      fft_delay[0][n] <= fft_delay[0][n-1];
      fft_delay[1][n] <= fft_delay[1][n-1];
    end
  end

  // ==========================================================================
  // Cycles 0 to 2: Y times Cinv
  // ==========================================================================

  logic signed [INVERSE_WIDTH-1:0] inverse_product [2];

  lkc_complex_multiplier #(
    .A_WIDTH (W),
    .B_WIDTH (16)
  ) u_inverse (
    .clk    (clk),
    .enable (1'b1),
    .a_re   (fft_re),
    .a_im   (fft_im),
    .b_re   (inverse_word[15:0]),
    .b_im   (inverse_word[31:16]),
    .p_re   (inverse_product[0]),
    .p_im   (inverse_product[1])
  );

  // ==========================================================================
  // Cycles 1 to 3: smoother
  // ==========================================================================

  logic signed [23:0]          previous_2 [2];
  logic signed [23:0]          previous_3 [2];
  logic signed [24:0]          rounded_3  [2];
  logic signed [24:0]          step_3     [2];
  logic signed [15:0]          ehat_4     [2];
  logic signed [SUM_WIDTH-1:0] rounding;
  logic signed [SUM_WIDTH-1:0] difference [2];
  logic signed [SUM_WIDTH-1:0] shifted    [2];
  logic signed [25:0]          sum        [2];
  logic signed [25:0]          sum_ehat   [2];
  logic signed [17:0]          ehat_wide  [2];

  // Previous estimate, zero while the flag is clear
  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      previous_2[part] <= flag_1 ? estimate_word[part] : '0;
      previous_3[part] <= previous_2[part];
      rounded_3[part]  <= 25'(previous_2[part]) + 25'sd128;
    end
  end

  // H and D are not formed on their own. The rounding of H and of D, and the
  // subtraction of Ep, are folded into one sum over the product, so that
  // rnd(rnd(P, W-7) - Ep, a) takes one carry chain and one shift. The
  // rounding constant depends on a alone and is set up a cycle early.
  always_ff @(posedge clk) begin
    rounding <= (SUM_WIDTH'(1) <<< (H_SHIFT - 1))
                + ((shift_1 != 4'd0) ? ((SUM_WIDTH'(1) <<< H_SHIFT) <<< (shift_1 - 4'd1)) : '0);
  end

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      difference[part] = SUM_WIDTH'(inverse_product[part]) + rounding
                         - (SUM_WIDTH'(previous_2[part]) <<< H_SHIFT);
      shifted[part]    = (difference[part] >>> H_SHIFT) >>> shift_2;
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      step_3[part] <= writes_2 ? shifted[part][24:0] : '0;
    end
  end

  // En and Ehat
  // Ehat is rounded from the unsaturated sum, which gives the same result as
  // rounding sat_24(En), so the two carry chains run side by side. The 128
  // of the rounding is added to Ep a cycle early.
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      sum[part]       = 26'(previous_3[part]) + 26'(step_3[part]);
      sum_ehat[part]  = 26'(rounded_3[part]) + 26'(step_3[part]);
      ehat_wide[part] = sum_ehat[part][25:8];
      if (sum[part][25:23] == 3'b000 || sum[part][25:23] == 3'b111) begin
        update[part] = sum[part][23:0];
      end else begin
        update[part] = sum[part][25] ? -24'sd8388608 : 24'sd8388607;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      if (ehat_wide[part][17:15] == 3'b000 || ehat_wide[part][17:15] == 3'b111) begin
        ehat_4[part] <= ehat_wide[part][15:0];
      end else begin
        ehat_4[part] <= ehat_wide[part][17] ? -16'sd32768 : 16'sd32767;
      end
    end
  end

  // ==========================================================================
  // Cycles 4 to 6: Ehat times C
  // ==========================================================================

  logic signed [LEAKAGE_WIDTH-1:0] leakage_product [2];

  lkc_complex_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (16)
  ) u_leakage (
    .clk    (clk),
    .enable (1'b1),
    .a_re   (ehat_4[0]),
    .a_im   (ehat_4[1]),
    .b_re   (code_word[15:0]),
    .b_im   (code_word[31:16]),
    .p_re   (leakage_product[0]),
    .p_im   (leakage_product[1])
  );

  // ==========================================================================
  // Cycle 6: subtraction and output register
  // ==========================================================================

  logic signed [LEAKAGE_WIDTH+1:0] cleaned [2];
  logic signed [15:0]              bin_out [2];

  // Y - rnd(P, 12) is formed as floor((Y*4096 - P + 2047) / 4096), which needs
  // one carry chain instead of two.
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      cleaned[part] = (((LEAKAGE_WIDTH+2)'(fft_delay[part][6]) <<< 12)
                       - (LEAKAGE_WIDTH+2)'(leakage_product[part]) + (LEAKAGE_WIDTH+2)'(2047)) >>> 12;
      if (!enable_stage[6]) begin
        bin_out[part] = 16'(fft_delay[part][6]);
      end else if (cleaned[part][LEAKAGE_WIDTH+1:15] == '0 || cleaned[part][LEAKAGE_WIDTH+1:15] == '1) begin
        bin_out[part] = cleaned[part][15:0];
      end else begin
        bin_out[part] = cleaned[part][LEAKAGE_WIDTH+1] ? -16'sd32768 : 16'sd32767;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      bin_first <= 1'b0;
      bin_i     <= '0;
      bin_q     <= '0;
    end else begin
      bin_valid <= bin_stage[6];
      bin_first <= first_stage[6];
      if (bin_stage[6]) begin
        bin_i <= bin_out[0];
        bin_q <= bin_out[1];
      end
    end
  end

endmodule
