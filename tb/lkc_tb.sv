// ===========================================================================
// lkc_tb.sv  self-checking top-level testbench of lkc
// ===========================================================================

`timescale 1ns / 1ps

/* verilator lint_off INITIALDLY */

module lkc_tb;

  localparam int W       = 12;
  localparam int NODE_ID = 5;
  localparam int LATENCY = 7;

  localparam int OP_REG_WRITE = 1;
  localparam int OP_REG_READ  = 2;
  localparam int OP_LOAD_C    = 3;
  localparam int OP_LOAD_CINV = 4;
  localparam int OP_READ_EST  = 5;

  localparam int ST_NONE  = 0;
  localparam int ST_OK    = 1;
  localparam int ST_BUSY  = 2;
  localparam int ST_CORE  = 3;
  localparam int ST_BAD   = 4;

  localparam int REG_CONTROL  = 0;
  localparam int REG_SHIFT    = 1;
  localparam int REG_STATUS   = 2;
  localparam int REG_SERVED   = 3;
  localparam int REG_EST_RE   = 4;
  localparam int REG_EST_IM   = 7;
  localparam int REG_EST_ADDR = 10;

  localparam int TABLE_C    = 0;
  localparam int TABLE_CINV = 1;

  localparam real WATCHDOG_NS = 3.0e6;

  // Loop bounds held in variables, so that Verilator does not unroll the
  // reference arithmetic into tens of megabytes of C++
  int points        = 256;
  int stages        = 4;
  int vector_frames = 8;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        clk_core       = 1'b0;
  logic        clk_smp        = 1'b0;
  logic        clk_ring       = 1'b0;
  logic        rst_core_n     = 1'b1;
  logic        rst_smp_n      = 1'b1;
  logic        rst_ring_n     = 1'b1;
  logic [11:0] smp_i          = 12'd0;
  logic [11:0] smp_q          = 12'd0;
  logic        smp_valid      = 1'b0;
  logic        smp_start      = 1'b0;
  logic [15:0] bin_i;
  logic [15:0] bin_q;
  logic        bin_valid;
  logic        bin_first;
  logic        bin_tick;
  logic [3:0]  ring_node_id   = 4'(NODE_ID);
  logic [7:0]  ring_in_data   = 8'd0;
  logic        ring_in_valid  = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        scan_en        = 1'b0;
  logic        test_mode      = 1'b0;
  logic [7:0]  scan_in        = 8'd0;
  logic [7:0]  scan_out;

  lkc dut (
    .clk_smp        (clk_smp),
    .rst_smp_n      (rst_smp_n),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_valid      (smp_valid),
    .smp_start      (smp_start),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .bin_i          (bin_i),
    .bin_q          (bin_q),
    .bin_valid      (bin_valid),
    .bin_first      (bin_first),
    .bin_tick       (bin_tick),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_node_id   (ring_node_id),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run selection and clocks
  // ==========================================================================

  string test_name   = "workload";
  real   core_period = 7.299;
  real   smp_period  = 8.0;
  real   ring_period = 40.0;
  bit    settings_ready = 1'b0;
  bit    ring_locked    = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    if (test_name == "throughput")
      smp_period = core_period;

    // Resets start high and fall at once, so that asynchronous resets see an
    // edge even when registers start from random values
    #0.5;
    rst_core_n = 1'b0;
    rst_smp_n  = 1'b0;
    rst_ring_n = 1'b0;
    settings_ready = 1'b1;

    fork
      forever begin
        #(core_period / 2.0);
        clk_core = ~clk_core;
      end
      forever begin
        #(smp_period / 2.0);
        clk_smp = ~clk_smp;
      end
      forever begin
        if (ring_locked) begin
          // Five ring cycles in each core cycle, their rising edges 0.05,
          // 0.25, 0.45, 0.65 and 0.85 core periods after the core's rising
          // edge and their falling edges 0.1 core periods later, so that no
          // ring edge meets a core edge
          clk_ring = 1'b0;
          @(posedge clk_core);
          for (int k = 0; k < 5; k++) begin
            #(core_period * (k == 0 ? 0.05 : 0.1));
            clk_ring = 1'b1;
            #(core_period * 0.1);
            clk_ring = 1'b0;
          end
        end else begin
          #(ring_period / 2.0);
          clk_ring = ~clk_ring;
        end
      end
    join_none
  end

  // ==========================================================================
  // Errors and verdict
  // ==========================================================================

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 30)
      $display("ERROR %0.1f ns %s", $realtime, text);
  endfunction

  function automatic void note(input string text);
    $display("%0.1f ns %s", $realtime, text);
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    finish_run();
  end

  // ==========================================================================
  // Reference arithmetic
  // ==========================================================================

  function automatic longint sat(input longint value, input int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low  = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint rnd(input longint value, input int shift);
    if (shift == 0)
      return value;
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic int bitrev(input int position);
    int result;
    result = 0;
    for (int b = 0; b < 8; b++)
      if (position[b])
        result |= 1 << (7 - b);
    return result;
  endfunction

  function automatic int sign_extend(input longint value, input int bits);
    longint masked;
    masked = value & ((longint'(1) <<< bits) - 1);
    if (masked[bits-1])
      masked = masked - (longint'(1) <<< bits);
    return int'(masked);
  endfunction

  // --------------------------------------------------------------------------
  // FFT frame
  // --------------------------------------------------------------------------

  int twiddle_re [256];
  int twiddle_im [256];
  int fft_re     [256];
  int fft_im     [256];

  initial begin
    real angle;
    for (int m = 0; m < points; m++) begin
      angle = 2.0 * 3.14159265358979323846 * real'(m) / 256.0;
      twiddle_re[m] = int'($floor($cos(angle) * real'(1 << (W - 2)) + 0.5));
      twiddle_im[m] = int'($floor(-$sin(angle) * real'(1 << (W - 2)) + 0.5));
    end
  end

  // Transforms fft_re/fft_im in place, from samples to Y in emission order
  function automatic void fft_frame();
    int     size;
    int     quarter;
    int     half;
    int     top;
    int     bottom;
    int     m;
    int     a_re;
    int     a_im;
    int     b_re;
    int     b_im;
    int     exponent [4];
    longint p_re;
    longint p_im;
    exponent = '{0, 2, 1, 3};

    for (int stage = 1; stage <= stages; stage++) begin
      size    = 256 >> (2 * (stage - 1));
      quarter = size / 4;
      half    = size / 2;
      for (int base = 0; base < points; base += size) begin

        // first butterfly
        for (int i = 0; i < half; i++) begin
          top    = base + i;
          bottom = top + half;
          a_re   = fft_re[top];
          a_im   = fft_im[top];
          b_re   = fft_re[bottom];
          b_im   = fft_im[bottom];
          fft_re[top]    = int'(sat(a_re + b_re, W));
          fft_im[top]    = int'(sat(a_im + b_im, W));
          fft_re[bottom] = int'(sat(a_re - b_re, W));
          fft_im[bottom] = int'(sat(a_im - b_im, W));
        end

        // rotation by -j
        for (int i = 3 * quarter; i < size; i++) begin
          a_re = fft_re[base + i];
          fft_re[base + i] = fft_im[base + i];
          fft_im[base + i] = int'(sat(-a_re, W));
        end

        // second butterfly
        for (int h = 0; h < 2; h++) begin
          for (int i = 0; i < quarter; i++) begin
            top    = base + h * half + i;
            bottom = top + quarter;
            a_re   = fft_re[top];
            a_im   = fft_im[top];
            b_re   = fft_re[bottom];
            b_im   = fft_im[bottom];
            fft_re[top]    = (a_re + b_re + 1) >>> 1;
            fft_im[top]    = (a_im + b_im + 1) >>> 1;
            fft_re[bottom] = int'(sat((a_re - b_re + 1) >>> 1, W));
            fft_im[bottom] = int'(sat((a_im - b_im + 1) >>> 1, W));
          end
        end

        // twiddle
        if (stage < 4) begin
          for (int q = 0; q < 4; q++) begin
            for (int i = 0; i < quarter; i++) begin
              m   = i * exponent[q] * (256 / size);
              top = base + q * quarter + i;
              if (m != 0) begin
                p_re = longint'(fft_re[top]) * twiddle_re[m] - longint'(fft_im[top]) * twiddle_im[m];
                p_im = longint'(fft_re[top]) * twiddle_im[m] + longint'(fft_im[top]) * twiddle_re[m];
                fft_re[top] = int'(sat(rnd(p_re, W - 2), W));
                fft_im[top] = int'(sat(rnd(p_im, W - 2), W));
              end
            end
          end
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Canceller state
  // --------------------------------------------------------------------------

  class table_write;
    int       table_id;
    int       word;
    bit [31:0] value;
    int       period;
    int       epoch;
    bit       resolved;
    bit       applied;
    realtime  sent;
  endclass

  localparam int HISTORY = 8;

  int  c_re  [256];
  int  c_im  [256];
  int  ci_re [256];
  int  ci_im [256];
  int  e_re  [256];
  int  e_im  [256];
  bit  estimate_valid    = 1'b0;
  bit  previous_enable   = 1'b0;
  bit  previous_complete = 1'b0;
  int  model_count       = 255;

  int  history_count [HISTORY];
  bit  history_flag  [HISTORY];
  bit  history_has   [HISTORY][256];
  int  history_re    [HISTORY][256];
  int  history_im    [HISTORY][256];
  int  history_end_re [HISTORY][256];
  int  history_end_im [HISTORY][256];
  int  history_next  = 0;
  int  model_epoch   = 0;
  int  resets_seen   = 0;

  table_write writes [$];

  int  model_out_re [256];
  int  model_out_im [256];
  int  model_fft_re [256];
  int  model_fft_im [256];

  function automatic void model_core_reset();
    foreach (writes[i])
      if (writes[i].resolved && !writes[i].applied && writes[i].epoch == model_epoch)
        apply_write(writes[i]);
    estimate_valid    = 1'b0;
    previous_enable   = 1'b0;
    previous_complete = 1'b0;
    model_count       = 255;
    for (int h = 0; h < HISTORY; h++)
      history_count[h] = -1;
  endfunction

  function automatic void model_clear();
    for (int k = 0; k < points; k++) begin
      c_re[k]  = 0;
      c_im[k]  = 0;
      ci_re[k] = 0;
      ci_im[k] = 0;
      e_re[k]  = 0;
      e_im[k]  = 0;
    end
    writes.delete();
    model_core_reset();
    model_epoch = 0;
  endfunction

  function automatic void store_word(input int table_id, input int word, input bit [31:0] value);
    if (table_id == TABLE_C) begin
      c_re[word] = sign_extend(longint'(value[15:0]), 16);
      c_im[word] = sign_extend(longint'(value[31:16]), 16);
    end else begin
      ci_re[word] = sign_extend(longint'(value[15:0]), 16);
      ci_im[word] = sign_extend(longint'(value[31:16]), 16);
    end
  endfunction

  function automatic void apply_write(table_write entry);
    store_word(entry.table_id, entry.word, entry.value);
    entry.applied = 1'b1;
  endfunction

  // Runs one period of n bins (positions 0..n-1) held in model_fft_*. A
  // period that a core reset cut short is run on to `extent` positions, so
  // that the estimate of a bin served before the reset but never emitted
  // is known too.
  function automatic void model_period(input int n, input bit enable, input bit freeze, input int shift,
                                       input int extent = 0);
    int     slot;
    int     k;
    bit     flag;
    bit     write_back;
    bit     all_wrote;
    longint y_re;
    longint y_im;
    longint ep_re;
    longint ep_im;
    longint h_re;
    longint h_im;
    longint n_re;
    longint n_im;
    longint u_re;
    longint u_im;
    longint s_re;
    longint s_im;
    longint x_re;
    longint x_im;

    // period boundary
    model_count = (model_count + 1) & 255;
    foreach (writes[i])
      if (writes[i].resolved && !writes[i].applied && writes[i].epoch == model_epoch &&
          ((model_count - writes[i].period) & 255) > 0 &&
          ((model_count - writes[i].period) & 255) <= 128)
        apply_write(writes[i]);
    if (previous_complete)
      estimate_valid = 1'b1;
    if (enable && !previous_enable)
      estimate_valid = 1'b0;
    flag       = estimate_valid;
    write_back = enable && !freeze;

    slot = history_next;
    history_next = (history_next + 1) % HISTORY;
    history_count[slot] = model_count;
    history_flag[slot]  = flag;
    for (int i = 0; i < points; i++)
      history_has[slot][i] = 1'b0;

    // bins
    all_wrote = 1'b1;
    for (int p = 0; p < (extent > n ? extent : n); p++) begin
      foreach (writes[i])
        if (writes[i].resolved && !writes[i].applied && writes[i].epoch == model_epoch &&
            writes[i].period == model_count && bitrev(writes[i].word) <= p)
          apply_write(writes[i]);
      k     = bitrev(p);
      y_re  = model_fft_re[p];
      y_im  = model_fft_im[p];
      ep_re = flag ? e_re[k] : 0;
      ep_im = flag ? e_im[k] : 0;
      h_re  = sat(rnd(y_re * ci_re[k] - y_im * ci_im[k], W - 7), 24);
      h_im  = sat(rnd(y_re * ci_im[k] + y_im * ci_re[k], W - 7), 24);
      n_re  = sat(ep_re + rnd(h_re - ep_re, shift), 24);
      n_im  = sat(ep_im + rnd(h_im - ep_im, shift), 24);
      u_re  = write_back ? n_re : ep_re;
      u_im  = write_back ? n_im : ep_im;
      s_re  = sat(rnd(u_re, 8), 16);
      s_im  = sat(rnd(u_im, 8), 16);
      x_re  = rnd(s_re * c_re[k] - s_im * c_im[k], 12);
      x_im  = rnd(s_re * c_im[k] + s_im * c_re[k], 12);
      if (enable) begin
        model_out_re[p] = int'(sat(y_re - x_re, 16));
        model_out_im[p] = int'(sat(y_im - x_im, 16));
      end else begin
        model_out_re[p] = int'(y_re);
        model_out_im[p] = int'(y_im);
      end
      if (write_back) begin
        e_re[k] = int'(u_re);
        e_im[k] = int'(u_im);
      end else begin
        all_wrote = 1'b0;
      end
      history_has[slot][k] = 1'b1;
      history_re[slot][k]  = int'(u_re);
      history_im[slot][k]  = int'(u_im);
    end

    // period end
    foreach (writes[i])
      if (writes[i].resolved && !writes[i].applied && writes[i].epoch == model_epoch &&
          writes[i].period == model_count)
        apply_write(writes[i]);
    for (int i = 0; i < points; i++) begin
      history_end_re[slot][i] = e_re[i];
      history_end_im[slot][i] = e_im[i];
    end
    previous_enable   = enable;
    previous_complete = all_wrote && n == 256;
  endfunction

  // Estimate returned for word k served in a period; 0 when that period is not known yet
  function automatic bit model_estimate(input int word, input int period, output int value_re,
                                        output int value_im, output bit flag);
    flag     = 1'b0;
    value_re = 0;
    value_im = 0;
    for (int back = 1; back <= HISTORY; back++) begin
      int slot;
      slot = (history_next - back + HISTORY) % HISTORY;
      if (history_count[slot] == period) begin
        flag = history_flag[slot];
        if (flag && history_has[slot][word]) begin
          value_re = history_re[slot][word];
          value_im = history_im[slot][word];
        end else if (flag) begin
          value_re = history_end_re[slot][word];
          value_im = history_end_im[slot][word];
        end
        return 1'b1;
      end
    end

    // served before the first period after a core reset
    return period == 255;
  endfunction

  // ==========================================================================
  // Cross-check of the reference against model vectors
  // ==========================================================================

  localparam int VECTOR_FRAMES = 8;

  logic [23:0] vector_samples   [VECTOR_FRAMES * 256];
  logic [31:0] vector_fft       [VECTOR_FRAMES * 256];
  logic [31:0] vector_bins      [VECTOR_FRAMES * 256];
  logic [31:0] vector_tables    [512];
  logic [19:0] vector_control   [VECTOR_FRAMES];
  logic [47:0] vector_estimates [257];

  task automatic check_reference();
    int mismatches;
    int length;
    int value_re;
    int value_im;
    bit flag;
    bit [31:0] word;
    mismatches = 0;
    $readmemh("tests/cases/reference_samples.hex", vector_samples);
    $readmemh("tests/cases/reference_fft.hex", vector_fft);
    $readmemh("tests/cases/reference_bins.hex", vector_bins);
    $readmemh("tests/cases/reference_tables.hex", vector_tables);
    $readmemh("tests/cases/reference_control.hex", vector_control);
    $readmemh("tests/cases/reference_estimates.hex", vector_estimates);

    model_clear();
    for (int k = 0; k < points; k++) begin
      store_word(TABLE_C, k, vector_tables[k]);
      store_word(TABLE_CINV, k, vector_tables[256 + k]);
    end

    for (int f = 0; f < vector_frames; f++) begin
      for (int n = 0; n < points; n++) begin
        fft_re[n] = sign_extend(longint'(vector_samples[256 * f + n][11:0]), 12);
        fft_im[n] = sign_extend(longint'(vector_samples[256 * f + n][23:12]), 12);
      end
      fft_frame();
      for (int p = 0; p < points; p++) begin
        word = {16'(fft_im[p]), 16'(fft_re[p])};
        if (word !== vector_fft[256 * f + p])
          mismatches++;
        model_fft_re[p] = fft_re[p];
        model_fft_im[p] = fft_im[p];
      end
      length = int'(vector_control[f][19:8]);
      model_period(length, vector_control[f][5], vector_control[f][4], int'(vector_control[f][3:0]));
      for (int p = 0; p < length; p++) begin
        word = {16'(model_out_im[p]), 16'(model_out_re[p])};
        if (word !== vector_bins[256 * f + p])
          mismatches++;
      end
    end

    for (int k = 0; k < points; k++) begin
      void'(model_estimate(k, model_count, value_re, value_im, flag));
      if ({24'(value_im), 24'(value_re)} !== vector_estimates[k])
        mismatches++;
    end
    if (vector_estimates[256] !== 48'(estimate_valid))
      mismatches++;

    if (mismatches != 0)
      fail($sformatf("reference differs from the model vectors in %0d words", mismatches));
    else
      note("reference agrees with the model vectors");
    model_clear();
  endtask

  // ==========================================================================
  // Sample source and frames
  // ==========================================================================

  localparam int MODE_LEAKAGE    = 0;
  localparam int MODE_CONSTANT   = 1;
  localparam int MODE_FULL_SCALE = 2;
  localparam int MODE_ZERO       = 3;
  localparam int MODE_TONE       = 4;
  localparam int MODE_SQUARE     = 5;
  localparam int MODE_EXTREME    = 6;

  class sample_frame;
    int      index;
    int      y_re [256];
    int      y_im [256];
    longint  first_sample;
    longint  last_sample;
    realtime started;
    bit      required;
    bit      forbidden;
    bit      matched;
    bit      lost;
    bit      late;
  endclass

  sample_frame frames [$];
  sample_frame building;

  bit      stream_on       = 1'b0;
  int      sample_mode     = MODE_LEAKAGE;
  int      noise_amplitude = 24;
  int      misplace_at     = -1;
  bit      omit_start      = 1'b0;
  bit      restart_frame   = 1'b0;
  bit      restart_dropped = 1'b0;
  int      position        = 0;
  longint  samples_sent    = 0;
  int      frames_built    = 0;
  realtime excuse_until    = 0.0;
  int      leak_re [256];
  int      leak_im [256];
  int      build_re [256];
  int      build_im [256];

  initial begin
    int code;
    for (int n = 0; n < points; n++) begin
      code = $urandom_range(1, 0) != 0 ? 1 : -1;
      leak_re[n] = 420 * code + int'($urandom_range(160, 0)) - 80;
      leak_im[n] = -260 * code + int'($urandom_range(160, 0)) - 80;
    end
  end

  // Frames that start before this time may be lost without error
  function automatic void excuse(input realtime limit);
    if (limit > excuse_until)
      excuse_until = limit;
    foreach (frames[i])
      if (!frames[i].matched)
        frames[i].required = 1'b0;
    if (building != null)
      building.required = 1'b0;
  endfunction

  function automatic int sample_value(input int index, input bit imaginary);
    real angle;
    case (sample_mode)
      MODE_CONSTANT:   return imaginary ? leak_im[index] : leak_re[index];
      MODE_FULL_SCALE: return imaginary ? -2048 : 2047;
      MODE_ZERO:       return 0;
      MODE_SQUARE:     return (index + (imaginary ? 64 : 0)) % 256 < 128 ? 2047 : -2048;
      MODE_EXTREME:    return $urandom_range(1, 0) != 0 ? 2047 : -2048;
      MODE_TONE: begin
        angle = 2.0 * 3.14159265358979323846 * real'(3 * index) / 256.0;
        return imaginary ? int'($floor(2047.0 * $sin(angle) + 0.5)) : int'($floor(2047.0 * $cos(angle) + 0.5));
      end
      default: begin
        if (imaginary)
          return leak_im[index] + int'($urandom_range(2 * noise_amplitude, 0)) - noise_amplitude;
        return leak_re[index] + int'($urandom_range(2 * noise_amplitude, 0)) - noise_amplitude;
      end
    endcase
  endfunction

  // Inputs change on the falling edge, clear of the design's own clock edge
  always @(negedge clk_smp) begin
    bit send;
    bit start;
    int value_re;
    int value_im;
    send  = 1'b0;
    start = 1'b0;
    if (restart_frame) begin
      position      = 0;
      restart_frame = 1'b0;
    end
    if (position == misplace_at) begin
      position    = 0;
      misplace_at = -1;
    end
    if (stream_on || position != 0) begin
      send     = 1'b1;
      start    = position == 0 && !omit_start;
      value_re = sample_value(position, 1'b0);
      value_im = sample_value(position, 1'b1);
      samples_sent++;
      record_sample(start, value_re, value_im);
      if (position == 0)
        omit_start = 1'b0;
      position = (position + 1) % 256;
    end
    smp_valid <= send;
    smp_start <= start;
    if (send) begin
      smp_i <= 12'(value_re);
      smp_q <= 12'(value_im);
    end
  end

  function automatic void record_sample(input bit start, input int value_re, input int value_im);
    sample_frame frame;
    if (position == 0) begin
      building = new;
      building.started  = $realtime;
      building.first_sample = samples_sent - 1;
      building.required  = start && $realtime >= excuse_until;
      building.forbidden = !start || restart_dropped;
      restart_dropped    = 1'b0;
    end
    if (building == null)
      return;
    build_re[position] = value_re;
    build_im[position] = value_im;
    if (position == 255) begin
      frame = building;
      building = null;
      for (int n = 0; n < points; n++) begin
        fft_re[n] = sign_extend(longint'(build_re[n]), 12);
        fft_im[n] = sign_extend(longint'(build_im[n]), 12);
      end
      fft_frame();
      frame.y_re        = fft_re;
      frame.y_im        = fft_im;
      frame.index       = frames_built++;
      frame.last_sample = samples_sent;
      frames.push_back(frame);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Samples dropped by a sample reset
  // --------------------------------------------------------------------------

  // Index of the sample presented at each recent rising clk_smp edge, or -1
  realtime smp_edges   [$];
  longint  smp_samples [$];

  always @(posedge clk_smp) begin
    smp_edges.push_back($realtime);
    smp_samples.push_back(smp_valid ? samples_sent - 1 : -1);
    if (smp_edges.size() > 64) begin
      void'(smp_edges.pop_front());
      void'(smp_samples.pop_front());
    end
  end

  // The sample presented at the n-th rising clk_smp edge after time t, or -2
  // where the record does not reach that edge
  function automatic longint sample_after(input realtime t, input int n);
    int seen;
    seen = 0;
    if (smp_edges.size() == 0 || smp_edges[0] >= t)
      return -2;
    foreach (smp_edges[i])
      if (smp_edges[i] > t) begin
        seen++;
        if (seen == n)
          return smp_samples[i];
      end
    return -2;
  endfunction

  // A frame that loses a sample is never marked, and the first frame that
  // begins after the dropped ones must be. A frame that ends at a sample
  // that may or may not be dropped, or whose successor may lose its start,
  // can be marked whole, one frame late, or not at all. A frame whose
  // successor enters fewer samples than the first bin needs can lose its
  // emission to the misplaced start that follows.
  function automatic void classify_frame(sample_frame frame, input longint maybe_from, input longint dropped_from,
                                         input longint dropped_to);
    longint last;
    last = frame.first_sample + 255;
    if (frame.first_sample > dropped_to)
      return;
    if (last >= dropped_from) begin
      if (frame.matched && !frame.lost)
        fail($sformatf("frame %0d was marked, but a sample reset dropped some of its samples", frame.index));
      frame.lost      = 1'b1;
      frame.forbidden = 1'b1;
      frame.required  = 1'b0;
    end else if (last + 1 >= maybe_from) begin
      frame.required = 1'b0;
      frame.late     = 1'b1;
    end else if (maybe_from - last - 1 < 48) begin
      frame.required = 1'b0;
    end
  endfunction

  // The level of rst_smp_n clears the FIFO input register from the third
  // rising clk_smp edge after the pin falls up to the fourth after it rises,
  // and the write side then drops samples up to the next start. The sample
  // presented at the second edge after the fall may be kept or dropped. With
  // the level one edge late, every edge moves one on.
  bit late_sample_level = 1'b0;

  task automatic sample_reset_window(input realtime fall, input realtime rise);
    int     late;
    longint maybe_from;
    longint dropped_from;
    longint dropped_to;
    late = late_sample_level ? 1 : 0;
    while ($realtime <= rise)
      @(posedge clk_smp);
    repeat (5 + late) @(posedge clk_smp);
    maybe_from   = sample_after(fall, 2 + late);
    dropped_from = sample_after(fall, 3 + late);
    dropped_to   = sample_after(rise, 4 + late);
    if (maybe_from < 0 || dropped_from < 0 || dropped_to < 0) begin
      fail($sformatf("sample reset at %0.3f ns: no sample recorded at the edges that the level clears", fall));
      return;
    end
    foreach (frames[i])
      classify_frame(frames[i], maybe_from, dropped_from, dropped_to);
    if (building != null)
      classify_frame(building, maybe_from, dropped_from, dropped_to);
  endtask

  // +late_sample_level makes the level reach the registers that it clears
  // one clock edge after the design's own level does, as where a
  // synchroniser stage takes a cycle more. The level net is forced to a
  // copy of the level's inner stage taken through two bench flops, so the
  // force does not feed back on itself. The force reaches inside the design
  // and is compiled only with LKC_LATE_SAMPLE_LEVEL defined. The net, the
  // stage and the clock can be named for another release's RTL.
`ifdef LKC_LATE_SAMPLE_LEVEL
`ifndef LKC_SAMPLE_LEVEL_NET
`define LKC_SAMPLE_LEVEL_NET dut.smp_rst_level_n
`endif
`ifndef LKC_SAMPLE_LEVEL_STAGE
`define LKC_SAMPLE_LEVEL_STAGE dut.u_reset_smp_level.seen
`endif
`ifndef LKC_SAMPLE_LEVEL_CLOCK
`define LKC_SAMPLE_LEVEL_CLOCK clk_smp
`endif

  logic late_stage = 1'b1;
  logic late_level = 1'b1;

  always @(posedge `LKC_SAMPLE_LEVEL_CLOCK) begin
    late_stage <= `LKC_SAMPLE_LEVEL_STAGE;
    late_level <= late_stage;
  end

  initial
    if ($test$plusargs("late_sample_level")) begin
      late_sample_level = 1'b1;
      force `LKC_SAMPLE_LEVEL_NET = late_level;
    end
`else
  initial
    if ($test$plusargs("late_sample_level"))
      fail("+late_sample_level needs the bench built with LKC_LATE_SAMPLE_LEVEL defined");
`endif

  // ==========================================================================
  // Control bits as the core should see them
  // ==========================================================================

  // A change becomes visible to the core somewhere between its two times
  class control_change;
    realtime earliest;
    realtime latest;
    bit      known;
    bit      enable;
    bit      freeze;
    int      shift;
  endclass

  control_change changes [$];
  int ring_control = 0;
  int ring_shift   = 4;

  function automatic control_change add_change(input realtime earliest);
    control_change change;
    change = new;
    change.earliest = earliest;
    change.latest   = earliest;
    change.known    = 1'b0;
    change.enable   = ring_control[0];
    change.freeze   = ring_control[1];
    change.shift    = ring_shift;
    changes.push_back(change);
    return change;
  endfunction

  // Returns 0 while a change near this time is still unresolved
  function automatic bit control_at(input realtime boundary, output bit enable, output bit freeze,
                                    output int shift);
    enable = 1'b0;
    freeze = 1'b0;
    shift  = 4;
    foreach (changes[i]) begin
      if (changes[i].earliest > boundary)
        break;
      if (!changes[i].known)
        return 1'b0;
      if (changes[i].latest > boundary) begin
        fail($sformatf("control change at %0.1f ns too close to the period boundary at %0.1f ns",
                       changes[i].earliest, boundary));
        continue;
      end
      enable = changes[i].enable;
      freeze = changes[i].freeze;
      shift  = changes[i].shift;
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Bin monitor
  // ==========================================================================

  class observed_period;
    bit      core_reset;
    bit      cut;
    int      frame;
    int      bin_count;
    realtime boundary;
    realtime last_bin;
    int      out_re [256];
    int      out_im [256];
  endclass

  observed_period observed [$];
  observed_period current;

  event    first_seen;
  longint  core_cycle      = 0;
  longint  tick_cycles [$];
  realtime tick_times  [$];
  int      latency_max     = 0;
  int      latency_count   = 0;
  int      output_position = 0;
  bit      core_in_reset   = 1'b1;
  int      reset_cycles    = 0;
  bit      hold_check      = 1'b0;
  logic [15:0] held_i      = 16'd0;
  logic [15:0] held_q      = 16'd0;
  longint  last_first      = -1;
  int      period_max      = 0;
  int      saturated_bins  = 0;
  int      periods_checked = 0;
  int      matched_last    = -1;
  realtime bin_left [256];

  function automatic void close_period();
    if (current != null)
      observed.push_back(current);
    current = null;
  endfunction

  function automatic void open_period(input realtime boundary);
    int best;
    longint distance;
    close_period();
    current = new;
    current.core_reset = 1'b0;
    current.bin_count       = 0;
    current.boundary   = boundary;
    current.frame      = -1;
    // A frame that lost samples fits only where no other frame does. A
    // frame whose successor a sample reset may have dropped leaves one frame
    // late, while the frame after that enters.
    best = -1;
    foreach (frames[i]) begin
      distance = samples_sent - frames[i].last_sample;
      if (frames[i].late && distance > 256)
        distance -= 256;
      if (distance >= 12 && distance <= 48 && !frames[i].matched && (best < 0 || frames[best].lost || !frames[i].lost))
        best = i;
    end
    if (best < 0) begin
      fail($sformatf("bin_first with no frame ending 12 to 48 samples earlier (%0d samples sent)", samples_sent));
      return;
    end
    frames[best].matched = 1'b1;
    if (frames[best].lost)
      fail($sformatf("frame %0d was marked, but a sample reset dropped some of its samples", frames[best].index));
    else if (frames[best].forbidden)
      fail($sformatf("frame %0d was marked, but it began at a wrap or in the first cycle after a reset",
                     frames[best].index));
    current.frame = best;
    for (int i = matched_last + 1; i < best; i++)
      if (frames[i].required)
        fail($sformatf("frame %0d was never marked as a period", frames[i].index));
    matched_last = best;
  endfunction

  // A core reset is taken from its falling edge, so that a pulse shorter
  // than a core cycle, which no clock edge sees low, counts as well
  bit core_reset_fell = 1'b0;
  bit zero_check      = 1'b0;

  always @(negedge rst_core_n)
    core_reset_fell = 1'b1;

  always @(posedge clk_core) begin
    core_cycle++;
    if (!rst_core_n || core_reset_fell) begin
      if (!core_in_reset) begin
        if (current != null)
          current.cut = 1'b1;
        close_period();
        current = new;
        current.core_reset = 1'b1;
        observed.push_back(current);
        current = null;
        tick_cycles.delete();
        tick_times.delete();
        resets_seen++;
      end
      hold_check = 1'b0;
      last_first = -1;
      zero_check = 1'b1;
    end
    core_reset_fell = 1'b0;
    if (!rst_core_n) begin
      core_in_reset = 1'b1;
      reset_cycles++;
      if (reset_cycles > 1 && (bin_valid || bin_tick || bin_first))
        fail("bin_valid, bin_first or bin_tick high during core reset");
      if (reset_cycles > 1 && (bin_i !== 16'd0 || bin_q !== 16'd0))
        fail($sformatf("bin_i, bin_q %04h,%04h during core reset, expected zero", bin_i, bin_q));
    end else begin
      core_in_reset = 1'b0;
      reset_cycles  = 0;

      // the output register keeps its reset value up to the first bin
      if (zero_check && !bin_valid && (bin_i !== 16'd0 || bin_q !== 16'd0)) begin
        fail($sformatf("bin_i, bin_q %04h,%04h after a core reset before the first bin, expected zero", bin_i, bin_q));
        zero_check = 1'b0;
      end
      if (bin_valid)
        zero_check = 1'b0;

      // latency
      if (bin_tick) begin
        tick_cycles.push_back(core_cycle);
        tick_times.push_back($realtime);
      end
      if (tick_cycles.size() > 0 && core_cycle - tick_cycles[0] > LATENCY) begin
        fail("bin_tick without bin_valid 7 cycles later");
        void'(tick_cycles.pop_front());
        void'(tick_times.pop_front());
      end
      if (bin_first && !bin_valid)
        fail("bin_first without bin_valid");

      if (bin_valid) begin
        realtime tick_time;
        int      latency;
        tick_time = $realtime;
        latency   = -1;
        if (tick_cycles.size() == 0) begin
          fail("bin_valid without an earlier bin_tick");
        end else begin
          latency   = int'(core_cycle - tick_cycles.pop_front());
          tick_time = tick_times.pop_front();
        end
        latency_count++;
        if (latency > latency_max)
          latency_max = latency;
        if (latency != LATENCY && latency >= 0)
          fail($sformatf("bin latency %0d cycles", latency));

        if (bin_first) begin
          if (last_first >= 0 && int'(core_cycle - last_first) > period_max)
            period_max = int'(core_cycle - last_first);
          last_first = core_cycle;
          output_position = 0;
          open_period(tick_time);
          -> first_seen;
        end
        if (current == null) begin
          if (!bin_first)
            fail("bin_valid outside a period");
        end else if (current.bin_count >= 256) begin
          fail("more than 256 bins in one period");
        end else begin
          if (bin_i == 16'h7fff || bin_i == 16'h8000 || bin_q == 16'h7fff || bin_q == 16'h8000)
            saturated_bins++;
          current.out_re[current.bin_count] = sign_extend(longint'(bin_i), 16);
          current.out_im[current.bin_count] = sign_extend(longint'(bin_q), 16);
          current.last_bin = tick_time;
          bin_left[bitrev(current.bin_count)] = $realtime;
          current.bin_count++;
          if (current.bin_count == 256)
            close_period();
        end
        output_position++;
        hold_check = 1'b1;
        held_i     = bin_i;
        held_q     = bin_q;
      end else if (hold_check && (bin_i !== held_i || bin_q !== held_q)) begin
        fail("bin_i or bin_q changed between bins");
        hold_check = 1'b0;
      end
    end
    run_checker(1'b0);
  end

  // ==========================================================================
  // Checker
  // ==========================================================================

  class estimate_result;
    int epoch;
    int word;
    int period;
    int value_re;
    int value_im;
    bit flag;
  endclass

  estimate_result results [$];

  // Model estimate of one word in one period, kept for a read that
  // completes after a core reset has cleared the model's history
  int kept_word   = -1;
  int kept_epoch  = -1;
  int kept_period = -1;
  bit kept_ready  = 1'b0;
  int kept_re     = 0;
  int kept_im     = 0;
  bit kept_flag   = 1'b0;

  // An unresolved table write sent before the period's last bin may still land in it
  function automatic bit period_ready(observed_period entry);
    foreach (writes[i])
      if (!writes[i].resolved && writes[i].sent <= entry.last_bin)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void check_period(observed_period entry, input bit enable, input bit freeze,
                                       input int shift);
    int bad;
    sample_frame frame;
    frame = frames[entry.frame];
    for (int p = 0; p < points; p++) begin
      model_fft_re[p] = frame.y_re[p];
      model_fft_im[p] = frame.y_im[p];
    end
    model_period(entry.bin_count, enable, freeze, shift, entry.cut ? points : 0);
    bad = 0;
    for (int p = 0; p < entry.bin_count; p++) begin
      if (entry.out_re[p] != model_out_re[p] || entry.out_im[p] != model_out_im[p]) begin
        bad++;
        if (bad <= 3)
          fail($sformatf("period %0d (frame %0d, enable %0d freeze %0d shift %0d) bin %0d at position %0d: got %0d,%0d expected %0d,%0d",
                         model_count, frame.index, enable, freeze, shift, bitrev(p), p,
                         entry.out_re[p], entry.out_im[p], model_out_re[p], model_out_im[p]));
      end
    end
    if (bad > 3)
      fail($sformatf("period %0d: %0d bins differ", model_count, bad));
    periods_checked++;
  endfunction

  function automatic void check_results(input bit final_pass);
    int value_re;
    int value_im;
    bit flag;
    int i;
    i = 0;
    while (i < results.size()) begin
      if (results[i].epoch != model_epoch) begin
        i++;
        continue;
      end
      if (!model_estimate(results[i].word, results[i].period, value_re, value_im, flag)) begin
        if (final_pass) begin
          fail($sformatf("estimate of word %0d served in period %0d, which was never checked",
                         results[i].word, results[i].period));
          results.delete(i);
        end else begin
          i++;
        end
        continue;
      end
      if (flag != results[i].flag || value_re != results[i].value_re || value_im != results[i].value_im)
        fail($sformatf("estimate of word %0d served in period %0d: got %0d,%0d flag %0d, expected %0d,%0d flag %0d",
                       results[i].word, results[i].period, results[i].value_re, results[i].value_im,
                       results[i].flag, value_re, value_im, flag));
      results.delete(i);
    end
  endfunction

  function automatic void run_checker(input bit final_pass);
    bit enable;
    bit freeze;
    int shift;
    while (observed.size() > 0) begin
      if (observed[0].core_reset) begin
        check_results(1'b1);
        model_core_reset();
        model_epoch++;
        void'(observed.pop_front());
        check_results(1'b0);
        continue;
      end
      if (!period_ready(observed[0])) begin
        if (final_pass)
          fail("a table write was never resolved");
        else
          break;
      end
      if (!control_at(observed[0].boundary, enable, freeze, shift)) begin
        if (final_pass)
          fail("a control write was never resolved");
        else
          break;
      end
      if (observed[0].frame >= 0)
        check_period(observed[0], enable, freeze, shift);
      if (kept_word >= 0 && !kept_ready && kept_epoch == model_epoch && kept_period == model_count)
        kept_ready = model_estimate(kept_word, kept_period, kept_re, kept_im, kept_flag);
      void'(observed.pop_front());
      check_results(1'b0);
    end
    if (final_pass)
      check_results(1'b1);
  endfunction

  // ==========================================================================
  // Ring driver and monitor
  // ==========================================================================

  typedef bit [7:0] byte_queue [$];

  byte_queue ring_reply;
  bit [9:0]  ring_history [2];
  bit        ring_fixed       = 1'b1;
  bit        ring_check       = 1'b0;
  int        busy_count       = 0;
  realtime   packet_start     = 0.0;
  realtime   packet_end       = 0.0;

  always @(posedge clk_ring) begin
    if (ring_out_valid)
      ring_reply.push_back(ring_out_data);
    if (!rst_ring_n && ring_out_valid)
      fail("ring_out_valid during ring reset");
    if (ring_check && rst_ring_n) begin
      if (ring_out_valid !== ring_history[1][8])
        fail("ring byte not forwarded exactly two cycles later");
      else if (ring_out_valid && ring_history[1][9] && ring_out_data !== ring_history[1][7:0])
        fail($sformatf("ring byte %02h forwarded as %02h", ring_history[1][7:0], ring_out_data));
    end
    ring_history[1] = ring_history[0];
    ring_history[0] = {ring_fixed, ring_in_valid, ring_in_data};
  end

  // Sends a packet, then idles until every byte has come back
  task automatic do_ring_send(input byte_queue bytes, input int replaced_first, input int replaced_last,
                           output byte_queue reply);
    ring_reply.delete();
    foreach (bytes[i]) begin
      @(negedge clk_ring);
      if (i == 0)
        packet_start = $realtime;
      ring_in_valid <= 1'b1;
      ring_in_data  <= bytes[i];
      ring_fixed    <= !(i >= replaced_first && i <= replaced_last);
    end
    @(negedge clk_ring);
    packet_end = $realtime;
    ring_in_valid <= 1'b0;
    ring_in_data  <= 8'd0;
    ring_fixed    <= 1'b1;
    repeat (4) @(posedge clk_ring);
    reply = ring_reply;
  endtask

  // Returns the status byte, and the data byte of a register read
  task automatic do_ring_packet(input int node, input int op, input byte_queue body, output int status,
                             output int data);
    byte_queue bytes;
    byte_queue reply;
    bit        own;
    int        first;
    own = node == NODE_ID && op >= OP_REG_WRITE && op <= OP_READ_EST;
    bytes.push_back({4'(node), 4'(op)});
    foreach (body[i])
      bytes.push_back(body[i]);
    bytes.push_back(8'h00);
    first = !own ? 99 : op == OP_REG_READ ? 2 : bytes.size() - 1;
    do_ring_send(bytes, first, own ? bytes.size() - 1 : 99, reply);
    status = -1;
    data   = 0;
    if (reply.size() != bytes.size()) begin
      fail($sformatf("ring packet op %0d: %0d bytes sent, %0d came back", op, bytes.size(), reply.size()));
      return;
    end
    status = int'(reply[bytes.size() - 1]);
    if (op == OP_REG_READ)
      data = int'(reply[2]);
    if (!own && status != ST_NONE)
      fail($sformatf("packet for node %0d op %0d was answered with %0d", node, op, status));
  endtask

  task automatic do_reg_write(input int address, input int value, input int expected);
    int status;
    int data;
    control_change change;
    change = null;
    if (address == REG_CONTROL || address == REG_SHIFT)
      change = add_change($realtime);
    do_ring_packet(NODE_ID, OP_REG_WRITE, '{8'(address), 8'(value)}, status, data);
    if (status != expected)
      fail($sformatf("REG_WRITE %0h=%02h answered %0d, expected %0d", address, value, status, expected));
    if (change != null) begin
      if (status == ST_OK) begin
        if (address == REG_CONTROL)
          ring_control = value & 3;
        else
          ring_shift = value & 15;
      end
      change.enable   = ring_control[0];
      change.freeze   = ring_control[1];
      change.shift    = ring_shift;
      change.earliest = packet_start;
      change.latest   = status == ST_OK ? packet_end + 200.0 : packet_start;
      change.known    = 1'b1;
    end
  endtask

  task automatic do_reg_read(input int address, output int value, input int expected = ST_OK);
    int status;
    do_ring_packet(NODE_ID, OP_REG_READ, '{8'(address), 8'h00}, status, value);
    if (status != expected)
      fail($sformatf("REG_READ %0h answered %0d, expected %0d", address, status, expected));
  endtask

  task automatic do_check_register(input int address, input int expected, input int mask = 255);
    int value;
    do_reg_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register %0h reads %02h, expected %02h (mask %02h)", address, value, expected, mask));
  endtask

  // ==========================================================================
  // Table access
  // ==========================================================================

  // One attempt; a write that was accepted joins the list unresolved
  task automatic do_send_load(input int table_id, input int word, input bit [31:0] value, output int status,
                           output table_write entry);
    int data;
    entry = new;
    entry.table_id = table_id;
    entry.word     = word;
    entry.value    = value;
    entry.resolved = 1'b0;
    entry.applied  = 1'b0;
    entry.sent     = $realtime;
    writes.push_back(entry);
    do_ring_packet(NODE_ID, table_id == TABLE_C ? OP_LOAD_C : OP_LOAD_CINV,
                '{8'(word), value[7:0], value[15:8], value[23:16], value[31:24]}, status, data);
    if (status != ST_OK) begin
      foreach (writes[i])
        if (writes[i] == entry) begin
          writes.delete(i);
          break;
        end
      entry = null;
    end
  endtask

  task automatic do_wait_not_pending();
    int value;
    for (int poll = 0; poll < 200; poll++) begin
      do_reg_read(REG_STATUS, value);
      if (!value[2])
        return;
    end
    fail("access pending never cleared");
  endtask

  function automatic void resolve(table_write entry, input int period);
    entry.period   = period;
    entry.epoch    = resets_seen;
    entry.resolved = 1'b1;
  endfunction

  // Retries on BUSY and CORE_RESET, then reads the period the write was served in
  task automatic do_table_load(input int table_id, input int word, input bit [31:0] value,
                            input bit served_now = 1'b0);
    int status;
    int period;
    table_write entry;
    for (int attempt = 0; attempt < 400; attempt++) begin
      do_send_load(table_id, word, value, status, entry);
      if (status == ST_OK)
        break;
      if (status == ST_BUSY)
        busy_count++;
      else if (status != ST_CORE)
        fail($sformatf("table load answered %0d", status));
    end
    if (entry == null) begin
      fail("table load never accepted");
      return;
    end
    if (served_now) begin
      resolve(entry, model_count_seen());
      return;
    end
    do_wait_not_pending();
    do_reg_read(REG_SERVED, period);
    resolve(entry, period);
  endtask

  // Period count of the last bin_first, as the core counts it
  int count_since_reset = 255;

  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      count_since_reset <= 255;
    else if (bin_valid && bin_first)
      count_since_reset <= (count_since_reset + 1) & 255;

  function automatic int model_count_seen();
    return count_since_reset;
  endfunction

  task automatic do_estimate_read(input int word);
    int status;
    int data;
    for (int attempt = 0; attempt < 400; attempt++) begin
      do_ring_packet(NODE_ID, OP_READ_EST, '{8'(word)}, status, data);
      if (status == ST_OK)
        break;
      if (status == ST_BUSY)
        busy_count++;
      else if (status != ST_CORE)
        fail($sformatf("estimate read answered %0d", status));
    end
    if (status != ST_OK) begin
      fail("estimate read never accepted");
      return;
    end
    do_collect_estimate(word);
  endtask

  // Waits for the result of an accepted estimate read and keeps it for the check
  task automatic do_collect_estimate(input int word);
    int data;
    int value;
    int period;
    estimate_result result;
    value = 0;
    for (int poll = 0; poll < 200; poll++) begin
      do_reg_read(REG_STATUS, value);
      if (value[1])
        break;
    end
    if (!value[1]) begin
      fail("estimate read never completed");
      return;
    end
    if (value[2])
      fail("access pending together with result ready");
    result = new;
    result.epoch = resets_seen;
    result.word = word;
    result.flag = value[5];
    do_reg_read(REG_SERVED, period);
    result.period   = period;
    result.value_re = 0;
    result.value_im = 0;
    for (int b = 0; b < 3; b++) begin
      do_reg_read(REG_EST_RE + b, data);
      result.value_re |= data << (8 * b);
      do_reg_read(REG_EST_IM + b, data);
      result.value_im |= data << (8 * b);
    end
    result.value_re = sign_extend(longint'(result.value_re), 24);
    result.value_im = sign_extend(longint'(result.value_im), 24);
    do_reg_read(REG_EST_ADDR, data);
    if (data != word)
      fail($sformatf("EST_ADDR reads %0d after a read of word %0d", data, word));
    results.push_back(result);
  endtask

  // --------------------------------------------------------------------------
  // Back-to-back reads of STATUS
  // --------------------------------------------------------------------------

  // Register reads of STATUS with one idle cycle between them, five ring
  // cycles each. The data byte of a read gives STATUS as it stood before the
  // ring edge that samples the read's status byte, whose time is kept.
  realtime   poll_slots [$];
  byte_queue poll_reply;

  task automatic do_status_polls(input int count);
    ring_reply.delete();
    poll_slots.delete();
    for (int i = 0; i < count; i++) begin
      for (int b = 0; b < 4; b++) begin
        @(negedge clk_ring);
        if (i == 0 && b == 0)
          packet_start = $realtime;
        ring_in_valid <= 1'b1;
        ring_in_data  <= b == 0 ? 8'(NODE_ID * 16 + OP_REG_READ) : b == 1 ? 8'(REG_STATUS) : 8'h00;
        ring_fixed    <= b < 2;
      end
      @(posedge clk_ring);
      poll_slots.push_back($realtime);
      @(negedge clk_ring);
      ring_in_valid <= 1'b0;
      ring_in_data  <= 8'd0;
      ring_fixed    <= 1'b1;
    end
    packet_end = $realtime;
    repeat (4) @(posedge clk_ring);
    poll_reply = ring_reply;
  endtask

  // ==========================================================================
  // Ring agent
  // ==========================================================================

  // Every ring transaction runs in this one process, so that its code exists
  // once rather than being inlined at every call in the run sequences.
  localparam int CMD_SEND      = 0;
  localparam int CMD_PACKET    = 1;
  localparam int CMD_REG_WRITE = 2;
  localparam int CMD_REG_READ  = 3;
  localparam int CMD_CHECK     = 4;
  localparam int CMD_SEND_LOAD = 5;
  localparam int CMD_WAIT_IDLE = 6;
  localparam int CMD_LOAD      = 7;
  localparam int CMD_ESTIMATE  = 8;
  localparam int CMD_POLL      = 9;
  localparam int CMD_RESULT    = 10;

  bit         command_pending  = 1'b0;
  int         command_kind     = 0;
  int         command_node     = 0;
  int         command_op       = 0;
  int         command_table    = 0;
  int         command_address  = 0;
  bit [31:0]  command_value    = 32'd0;
  int         command_expected = 0;
  int         command_mask     = 0;
  bit         command_flag     = 1'b0;
  int         command_first    = 0;
  int         command_last     = 0;
  byte_queue  command_bytes;
  byte_queue  command_reply;
  int         command_status   = 0;
  int         command_data     = 0;
  table_write command_entry;

  initial begin
    forever begin
      wait (command_pending);
      case (command_kind)
        CMD_SEND:      do_ring_send(command_bytes, command_first, command_last, command_reply);
        CMD_PACKET:    do_ring_packet(command_node, command_op, command_bytes, command_status, command_data);
        CMD_REG_WRITE: do_reg_write(command_address, int'(command_value), command_expected);
        CMD_REG_READ:  do_reg_read(command_address, command_data, command_expected);
        CMD_CHECK:     do_check_register(command_address, int'(command_value), command_mask);
        CMD_SEND_LOAD: do_send_load(command_table, command_address, command_value, command_status, command_entry);
        CMD_WAIT_IDLE: do_wait_not_pending();
        CMD_LOAD:      do_table_load(command_table, command_address, command_value, command_flag);
        CMD_ESTIMATE:  do_estimate_read(command_address);
        CMD_POLL:      do_status_polls(command_address);
        CMD_RESULT:    do_collect_estimate(command_address);
        default:       fail("unknown ring command");
      endcase
      command_pending = 1'b0;
    end
  end

  task automatic ring_command(input int kind);
    command_kind    = kind;
    command_pending = 1'b1;
    wait (!command_pending);
  endtask

  task automatic ring_send(input byte_queue bytes, input int replaced_first, input int replaced_last,
                           output byte_queue reply);
    command_bytes = bytes;
    command_first = replaced_first;
    command_last  = replaced_last;
    ring_command(CMD_SEND);
    reply = command_reply;
  endtask

  task automatic ring_packet(input int node, input int op, input byte_queue body, output int status,
                             output int data);
    command_node  = node;
    command_op    = op;
    command_bytes = body;
    ring_command(CMD_PACKET);
    status = command_status;
    data   = command_data;
  endtask

  task automatic reg_write(input int address, input int value, input int expected);
    command_address  = address;
    command_value    = value;
    command_expected = expected;
    ring_command(CMD_REG_WRITE);
  endtask

  task automatic reg_read(input int address, output int value, input int expected = ST_OK);
    command_address  = address;
    command_expected = expected;
    ring_command(CMD_REG_READ);
    value = command_data;
  endtask

  task automatic check_register(input int address, input int expected, input int mask = 255);
    command_address = address;
    command_value   = expected;
    command_mask    = mask;
    ring_command(CMD_CHECK);
  endtask

  task automatic send_load(input int table_id, input int word, input bit [31:0] value, output int status,
                           output table_write entry);
    command_table   = table_id;
    command_address = word;
    command_value   = value;
    ring_command(CMD_SEND_LOAD);
    status = command_status;
    entry  = command_entry;
  endtask

  task automatic wait_not_pending();
    ring_command(CMD_WAIT_IDLE);
  endtask

  task automatic table_load(input int table_id, input int word, input bit [31:0] value,
                            input bit served_now = 1'b0);
    command_table   = table_id;
    command_address = word;
    command_value   = value;
    command_flag    = served_now;
    ring_command(CMD_LOAD);
  endtask

  task automatic estimate_read(input int word);
    command_address = word;
    ring_command(CMD_ESTIMATE);
  endtask

  task automatic collect_estimate(input int word);
    command_address = word;
    ring_command(CMD_RESULT);
  endtask

  task automatic status_polls(input int count);
    command_address = count;
    ring_command(CMD_POLL);
  endtask

  // --------------------------------------------------------------------------
  // Table contents
  // --------------------------------------------------------------------------

  bit [31:0] table_c    [256];
  bit [31:0] table_cinv [256];

  // C of magnitude 5000 to 16000, and Cinv = 2^27 conj(C) / |C|^2
  function automatic void make_tables(input bit extreme);
    real magnitude;
    real angle;
    real c_real;
    real c_imag;
    int  inv_real;
    int  inv_imag;
    for (int k = 0; k < points; k++) begin
      if (extreme) begin
        table_c[k]    = {k[0] ? 16'h8000 : 16'h7fff, k[1] ? 16'h7fff : 16'h8000};
        table_cinv[k] = {k[2] ? 16'h8000 : 16'h7fff, k[3] ? 16'h7fff : 16'h8000};
      end else begin
        magnitude = 5000.0 + real'($urandom_range(11000, 0));
        angle     = 2.0 * 3.14159265358979323846 * real'($urandom_range(1023, 0)) / 1024.0;
        c_real    = magnitude * $cos(angle);
        c_imag    = magnitude * $sin(angle);
        inv_real  = int'(134217728.0 * c_real / (magnitude * magnitude));
        inv_imag  = int'(-134217728.0 * c_imag / (magnitude * magnitude));
        table_c[k]    = {16'(int'(c_imag)), 16'(int'(c_real))};
        table_cinv[k] = {16'(sat(inv_imag, 16)), 16'(sat(inv_real, 16))};
      end
    end
  endfunction

  // Stopped-stream loads are served at once under the current period count
  task automatic load_tables(input bit extreme);
    int period;
    make_tables(extreme);
    for (int k = 0; k < points; k++) begin
      table_load(TABLE_C, k, table_c[k], 1'b1);
      table_load(TABLE_CINV, k, table_cinv[k], 1'b1);
    end
    wait_not_pending();
    reg_read(REG_SERVED, period);
    if (period != model_count_seen())
      fail($sformatf("SERVED_PERIOD %0d after stopped-stream loads, expected %0d", period, model_count_seen()));
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic wait_firsts(input int count);
    repeat (count) @(first_seen);
  endtask

  task automatic wait_position(input int target);
    while (output_position < target)
      @(posedge clk_core);
  endtask

  task automatic start_up();
    wait (settings_ready);
    repeat (4) @(negedge clk_ring);
    rst_ring_n <= 1'b1;
    @(negedge clk_smp);
    rst_smp_n <= 1'b1;
    @(negedge clk_core);
    rst_core_n <= 1'b1;
    repeat (3) @(posedge clk_ring);
    ring_check = 1'b1;
  endtask

  task automatic stop_stream();
    stream_on = 1'b0;
    wait (position == 0);
  endtask

  // Period, control and estimate checks, with the stream running
  task automatic standard_setup(input int shift);
    load_tables(1'b0);
    reg_write(REG_SHIFT, shift, ST_OK);
    reg_write(REG_CONTROL, 1, ST_OK);
    stream_on = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // workload
  // --------------------------------------------------------------------------

  task automatic run_workload();
    check_reference();
    start_up();
    standard_setup(3);
    wait_firsts(4);
    estimate_read(17);
    wait_firsts(3);
    estimate_read(200);
    estimate_read(bitrev(255));
    wait_firsts(4);
    check_register(REG_STATUS, 8'h01, 8'h1d);
    stop_stream();
  endtask

  // --------------------------------------------------------------------------
  // throughput
  // --------------------------------------------------------------------------

  task automatic run_throughput();
    start_up();
    standard_setup(2);
    wait_firsts(3);
    @(first_seen);
    table_load(TABLE_CINV, 9, table_cinv[9] ^ 32'h0003_0005);
    estimate_read(9);
    estimate_read(130);
    wait_firsts(3);
    stop_stream();
    $display("FIGURE period_cycles %0d", period_max);
    if (period_max != 256)
      fail($sformatf("period of %0d cycles at one sample per core cycle", period_max));
  endtask

  // --------------------------------------------------------------------------
  // Table access held across a core reset
  // --------------------------------------------------------------------------

  // With no sample stream, a table access that the node accepted before a
  // core reset is pending again from edge 5 after rst_core_n rises, when
  // the core reset level has ended, and is served when the idle counter has
  // counted 256 cycles without an output step from there. The acknowledge
  // of a write rises one edge after that service, at the 262nd clk_core
  // rising edge after rst_core_n rises, and that of an estimate read at the
  // 265th, in both modes and also after a pulse that no clock edge sees.
  // The node clears STATUS bit 2 at the third clk_ring rising edge after
  // that core edge. With the ring clock locked to five cycles per core
  // cycle, back-to-back reads of STATUS see the bit clear one core cycle
  // later for each core edge that the service comes late, so a single edge
  // is resolved.
  localparam int HELD_FUNCTIONAL = 0;
  localparam int HELD_TEST_LONG  = 1;
  localparam int HELD_TEST_PULSE = 2;
  localparam int HELD_EDGE_WRITE = 262;
  localparam int HELD_EDGE_READ  = 265;
  localparam int HELD_POLLS      = 16;

  int      release_count  = 0;
  realtime release_edges  [$];
  bit      ring_recording = 1'b0;
  realtime ring_edges     [$];

  // Last two rising clk_core edges
  realtime core_edge        = 0.0;
  realtime core_edge_before = 0.0;

  always @(posedge clk_core) begin
    core_edge_before = core_edge;
    core_edge        = $realtime;
  end

  // Rising clk_core edges counted from the last rise of rst_core_n
  always @(posedge rst_core_n) begin
    release_count = 0;
    release_edges.delete();
  end

  always @(posedge clk_core)
    if (rst_core_n && release_count < 400) begin
      release_count++;
      release_edges.push_back($realtime);
    end

  always @(posedge clk_ring)
    if (ring_recording && ring_edges.size() < 2000)
      ring_edges.push_back($realtime);

  // The third recorded ring rising edge after time t, or -1.0 when the
  // record does not reach back to t
  function automatic realtime third_ring_edge(input realtime t);
    int seen;
    seen = 0;
    if (ring_edges.size() == 0 || ring_edges[0] >= t)
      return -1.0;
    foreach (ring_edges[i])
      if (ring_edges[i] > t) begin
        seen++;
        if (seen == 3)
          return ring_edges[i];
      end
    return -1.0;
  endfunction

  task automatic held_access_reset(input int kind, input int word, input bit estimate = 1'b0);
    string      name;
    string      access;
    int         status;
    int         data;
    int         value;
    int         expected_edge;
    int         seen_edge;
    int         first_clear;
    realtime    expected_clear;
    realtime    clear_at;
    bit         expected_set;
    bit         ordered;
    bit         mismatch;
    table_write entry;
    name = kind == HELD_FUNCTIONAL ? "in the functional mode" :
           kind == HELD_TEST_LONG  ? "with test_mode high" :
                                     "with test_mode high and a pulse shorter than a core cycle";
    access        = estimate ? "estimate read" : "write";
    expected_edge = estimate ? HELD_EDGE_READ : HELD_EDGE_WRITE;

    // bins flowing, the ring clock locked to the core clock
    test_mode   = kind != HELD_FUNCTIONAL;
    ring_locked = 1'b1;
    wait_firsts(1);

    // a Cinv write or an estimate read accepted long before its slot
    if (estimate)
      ring_packet(NODE_ID, OP_READ_EST, '{8'(word)}, status, data);
    else
      send_load(TABLE_CINV, word, table_cinv[word] ^ 32'h0040_0040, status, entry);
    // Nested, since Verilator 5.046 takes this null test as true inside &&
    if (!estimate) begin
      if (entry == null)
        status = ST_NONE;
    end
    if (status != ST_OK) begin
      fail($sformatf("%s before the core reset %s answered %0d", access, name, status));
      test_mode   = 1'b0;
      ring_locked = 1'b0;
      return;
    end

    // the reset cuts the sample stream; the pulse follows an output step
    @(negedge clk_core);
    if (kind == HELD_TEST_PULSE)
      while (!bin_tick)
        @(negedge clk_core);
    stream_on     = 1'b0;
    restart_frame = 1'b1;
    excuse($realtime);
    if (kind == HELD_TEST_PULSE) begin
      #0.2;
      rst_core_n <= 1'b0;
      #0.5;
      rst_core_n <= 1'b1;
    end else begin
      rst_core_n <= 1'b0;
      repeat (6) @(negedge clk_core);
      rst_core_n <= 1'b1;
    end
    @(posedge clk_core);

    // STATUS read once per core cycle around the expected acknowledge
    wait (release_count >= expected_edge - HELD_POLLS / 2);
    ring_edges.delete();
    ring_recording = 1'b1;
    status_polls(HELD_POLLS);
    ring_recording = 1'b0;

    expected_clear = third_ring_edge(release_edges[expected_edge - 1]);
    mismatch       = 1'b0;
    ordered        = 1'b1;
    first_clear    = -1;
    if (poll_reply.size() != 4 * HELD_POLLS || expected_clear < 0.0)
      fail($sformatf("core reset %s: %0d bytes came back from %0d reads of STATUS around core edge %0d", name,
                     poll_reply.size(), HELD_POLLS, expected_edge));
    else for (int i = 0; i < HELD_POLLS; i++) begin
      expected_set = poll_slots[i] <= expected_clear;
      if (poll_reply[4 * i + 3] != 8'(ST_OK))
        fail($sformatf("core reset %s: read of STATUS answered %0d", name, poll_reply[4 * i + 3]));
      if (poll_reply[4 * i + 2][3] || poll_reply[4 * i + 2][0])
        fail($sformatf("core reset %s: STATUS %02h at %0.3f ns, near core edge %0d after the reset, shows the core in reset or the estimate valid",
                       name, poll_reply[4 * i + 2], poll_slots[i], expected_edge));
      if (poll_reply[4 * i + 2][2] != expected_set)
        mismatch = 1'b1;
      if (!poll_reply[4 * i + 2][2] && first_clear < 0)
        first_clear = i;
      if (poll_reply[4 * i + 2][2] && first_clear >= 0)
        ordered = 1'b0;
    end
    if (mismatch) begin
      seen_edge = -1;
      if (ordered && first_clear > 0)
        foreach (release_edges[n]) begin
          clear_at = third_ring_edge(release_edges[n]);
          if (clear_at > poll_slots[first_clear - 1] && clear_at <= poll_slots[first_clear])
            seen_edge = n + 1;
        end
      if (seen_edge > 0)
        fail($sformatf("core reset %s: the %s held across it was acknowledged at core edge %0d after rst_core_n rose, expected %0d",
                       name, access, seen_edge, expected_edge));
      else
        fail($sformatf("core reset %s: the %s held across it was not acknowledged near core edge %0d after rst_core_n rose (first clear read %0d of %0d)",
                       name, access, expected_edge, first_clear, HELD_POLLS));
    end

    // served as a stopped-stream access in period 255, a read with the
    // estimate-valid flag clear
    wait_not_pending();
    if (estimate) begin
      collect_estimate(word);
    end else begin
      reg_read(REG_SERVED, value);
      if (value != 255)
        fail($sformatf("core reset %s: SERVED_PERIOD %0d for the write held across it, expected 255", name, value));
      resolve(entry, value);
    end

    // A reset across clock edges follows the pulse before the stream restarts
    if (kind == HELD_TEST_PULSE) begin
      @(negedge clk_core);
      rst_core_n <= 1'b0;
      repeat (4) @(negedge clk_core);
      rst_core_n <= 1'b1;
      repeat (20) @(posedge clk_core);
    end

    // the stream again, with the ring and mode as before
    test_mode   = 1'b0;
    ring_locked = 1'b0;
    stream_on   = 1'b1;
    wait_firsts(2);
  endtask

  // --------------------------------------------------------------------------
  // reset_core
  // --------------------------------------------------------------------------

  task automatic run_reset_core();
    int status;
    int data;
    int value;
    table_write entry;
    start_up();
    standard_setup(1);
    wait_firsts(4);
    estimate_read(64);

    // accepted load, then the reset before its slot
    @(first_seen);
    send_load(TABLE_CINV, 37, table_cinv[37] ^ 32'h0011_0101, status, entry);
    if (status != ST_OK)
      fail($sformatf("load before the core reset answered %0d", status));
    rst_core_n <= 1'b0;
    excuse($realtime);

    // refused while in reset
    reg_read(REG_STATUS, value);
    if (!value[3])
      fail("STATUS does not show the core in reset");
    ring_packet(NODE_ID, OP_READ_EST, '{8'd5}, status, data);
    if (status != ST_CORE)
      fail($sformatf("estimate read during core reset answered %0d", status));
    ring_packet(NODE_ID, OP_LOAD_C, '{8'd5, 8'h11, 8'h22, 8'h33, 8'h44}, status, data);
    if (status != ST_CORE)
      fail($sformatf("table load during core reset answered %0d", status));

    // release with a frame start and a ring access in the first cycle after
    @(posedge clk_smp);
    restart_frame   = 1'b1;
    restart_dropped = 1'b1;
    @(negedge clk_smp);
    rst_core_n <= 1'b1;
    excuse($realtime + 500.0);
    wait_not_pending();
    if (entry != null) begin
      reg_read(REG_SERVED, value);
      resolve(entry, value);
    end
    estimate_read(21);
    wait_firsts(2);
    estimate_read(21);
    wait_firsts(2);
    estimate_read(37);
    check_register(REG_STATUS, 8'h01, 8'h1d);

    // a table access held across a core reset in each mode
    held_access_reset(HELD_FUNCTIONAL, 21);
    held_access_reset(HELD_TEST_LONG, 13);
    held_access_reset(HELD_TEST_PULSE, 11);
    held_access_reset(HELD_FUNCTIONAL, 7, 1'b1);
    held_access_reset(HELD_TEST_PULSE, 3, 1'b1);
    estimate_read(21);
    reset_pulse_points();
    served_access_points();
    first_sample_points();
    write_reset_points();
    short_reset_points();
    stop_stream();
  endtask

  // --------------------------------------------------------------------------
  // Core reset pulse points
  // --------------------------------------------------------------------------

  // FFT output position of the last bin_tick. A bin leaves exactly LATENCY
  // cycles after its bin_tick, so at each bin_first the position is the
  // number of ticks that followed the first bin's own.
  bit [LATENCY-1:0] recent_ticks  = '0;
  int               tick_position = -1;
  event             output_step;

  always @(negedge clk_core) begin
    recent_ticks = {recent_ticks[LATENCY-2:0], bin_tick};
    if (bin_valid && bin_first)
      tick_position = $countones(recent_ticks);
    else if (bin_tick && tick_position >= 0)
      tick_position = (tick_position + 1) % 256;
    if (bin_tick)
      -> output_step;
  end

  always @(negedge rst_core_n)
    tick_position = -1;

  // Returns at the falling clk_core edge after the output step of the
  // given position
  task automatic wait_output_step(input int target);
    do
      @(output_step);
    while (tick_position != target);
  endtask

  localparam int PULSE_STEP     = 0;
  localparam int PULSE_MIDDLE   = 1;
  localparam int PULSE_FIRST    = 2;
  localparam int PULSE_START    = 3;
  localparam int PULSE_GAP      = 4;
  localparam int PULSE_PENDING  = 5;
  localparam int PULSE_SERVING  = 6;
  localparam int PULSE_SERVED   = 7;
  localparam int PULSE_ONE_EDGE = 8;
  localparam int PULSE_POSITION = 200;

  task automatic reset_pulse(input int point, input bit test);
    string      name;
    int         status;
    int         value;
    int         word;
    bit [31:0]  mask;
    table_write entry;
    name = point == PULSE_STEP    ? "after an output step" :
           point == PULSE_MIDDLE  ? "after the output step of position 128" :
           point == PULSE_FIRST   ? "after the output step of position 0" :
           point == PULSE_START   ? "after the step of a frame's first sample" :
           point == PULSE_GAP     ? "after a cycle without an output step" :
           point == PULSE_PENDING ? "with a C write pending in the core" :
           point == PULSE_SERVING ? "in the cycle that serves a Cinv write" :
           point == PULSE_SERVED  ? "in the cycle after the service of a Cinv write" :
                                    "across one rising clk_core edge";
    name  = $sformatf("%s, test_mode %0d", name, test);
    word  = bitrev(PULSE_POSITION);
    mask  = test ? 32'h0040_0040 : 32'h0004_0004;
    entry = null;
    test_mode   = test;
    ring_locked = point == PULSE_SERVED;
    wait_firsts(1);

    // a table write that reaches the core long before its slot
    if (point == PULSE_PENDING || point == PULSE_SERVING || point == PULSE_SERVED) begin
      wait_output_step(40);
      if (point == PULSE_PENDING)
        send_load(TABLE_C, word, table_c[word] ^ mask, status, entry);
      else
        send_load(TABLE_CINV, word, table_cinv[word] ^ mask, status, entry);
      if (status != ST_OK || entry == null)
        fail($sformatf("core reset pulse %s: load answered %0d", name, status));
    end

    // point of the period
    case (point)
      PULSE_MIDDLE:
        wait_output_step(128);
      PULSE_FIRST:
        wait_output_step(0);
      PULSE_START:
        wait_output_step(245);
      PULSE_GAP: begin
        wait_output_step(100);
        do
          @(negedge clk_core);
        while (bin_tick);
      end

      // A Cinv write of position p is served in the cycle of the output
      // step of position p-4, as its read-ahead, at the edge that ends that
      // cycle. The pulse after the service follows that edge by 0.2 ns,
      // before the ring node can see the acknowledge and complete the
      // access.
      PULSE_SERVING, PULSE_SERVED: begin
        wait_output_step(PULSE_POSITION - 4);
        if (point == PULSE_SERVED)
          @(posedge clk_core);
      end
      default:
        @(output_step);
    endcase

    // the reset, with the sample stream running on
    note({"core reset pulse ", name});
    excuse($realtime + 100.0);
    #0.2;
    rst_core_n <= 1'b0;
    if (point == PULSE_ONE_EDGE) begin
      @(negedge clk_core);
      #0.2;
    end else begin
      #0.5;
    end
    rst_core_n <= 1'b1;

    // served after the reset, in period 255 or at an unmarked step
    if (entry != null) begin
      wait_not_pending();
      reg_read(REG_SERVED, value);
      if (value != 255 && value != 0)
        fail($sformatf("core reset pulse %s: SERVED_PERIOD %0d for the write accepted before it, expected 255 or 0",
                       name, value));
      resolve(entry, value);
    end
    ring_locked = 1'b0;
    wait_firsts(2);
  endtask

  // Every point in both modes, with the stream running
  task automatic reset_pulse_points();
    for (int point = PULSE_STEP; point <= PULSE_ONE_EDGE; point++) begin
      reset_pulse(point, 1'b1);
      reset_pulse(point, 1'b0);
    end
    test_mode = 1'b0;
    wait_firsts(1);
    estimate_read(bitrev(PULSE_POSITION));
    check_register(REG_STATUS, 8'h01, 8'h1d);
  endtask

  // --------------------------------------------------------------------------
  // Core reset after the service of an access
  // --------------------------------------------------------------------------

  // The core serves an estimate read of word k at the edge that ends cycle 4
  // of the step of bin k, and a C write at the edge that ends cycle 1, both
  // counted from the step's bin_tick. Its acknowledge rises one edge later.
  // A core reset after the service must leave the access acknowledged, and
  // the node completes it with the results of that service. Only a reset
  // before the node has taken the acknowledge may instead lead to a second
  // service after the reset, whose results are then returned.
  localparam int  SERVED_READ_WORD = 85;
  localparam int  SERVED_LOAD_WORD = 45;
  localparam int  SERVED_LEAD      = 140;
  localparam real SERVED_PULSE     = 11.0;

  // Pulses rst_core_n `offset` core cycles after the service edge, which
  // ends the given cycle of the step of the position
  task automatic pulse_after_service(input int position, input int cycle, input real offset,
                                     output realtime service, output realtime reset_at);
    int      whole;
    realtime edges [$];
    whole = int'($floor(offset));
    wait_output_step(position);
    repeat (cycle + 1 + whole) begin
      @(posedge clk_core);
      edges.push_back($realtime);
    end
    service = edges[edges.size() - 1] - real'(whole) * (edges[1] - edges[0]);
    #((offset - real'(whole)) * (edges[1] - edges[0]));
    reset_at = $realtime;
    excuse($realtime + 200.0);
    rst_core_n <= 1'b0;
    #(SERVED_PULSE);
    rst_core_n <= 1'b1;
  endtask

  task automatic served_read_reset(input real offset);
    string          name;
    int             word;
    int             position;
    int             period;
    int             epoch;
    int             status;
    int             data;
    int             value;
    int             served;
    int             value_re;
    int             value_im;
    bit             flag;
    realtime        accepted;
    realtime        service;
    realtime        reset_at;
    realtime        taken;
    realtime        ready_at;
    realtime        left_at;
    estimate_result result;
    word     = SERVED_READ_WORD;
    position = bitrev(word);
    name     = $sformatf("estimate read of word %0d, core reset %0.1f core cycles after its service, test_mode %0d",
                         word, offset, test_mode);

    // a period with the estimate valid
    do begin
      @(first_seen);
      @(negedge clk_core);
    end while (model_count_seen() < 1);
    period      = model_count_seen();
    epoch       = resets_seen;
    kept_word   = word;
    kept_epoch  = epoch;
    kept_period = period;
    kept_ready  = 1'b0;

    // read accepted about 1 us before the slot, then the reset
    wait_output_step(position - SERVED_LEAD);
    ring_edges.delete();
    ring_recording = 1'b1;
    fork
      begin
        ring_packet(NODE_ID, OP_READ_EST, '{8'(word)}, status, data);
        accepted = packet_end;
      end
      pulse_after_service(position, 4, offset, service, reset_at);
    join
    if (status != ST_OK) begin
      fail($sformatf("%s: answered %0d", name, status));
      ring_recording = 1'b0;
      kept_word      = -1;
      return;
    end
    if (accepted > service - 100.0)
      fail($sformatf("%s: accepted at %0.1f ns, too close to the service at %0.1f ns", name, accepted, service));

    // completion
    value    = 0;
    ready_at = 0.0;
    for (int poll = 0; poll < 200; poll++) begin
      reg_read(REG_STATUS, value);
      if (value[1]) begin
        ready_at = packet_end;
        left_at  = bin_left[word];
        break;
      end
    end
    ring_recording = 1'b0;
    if (!value[1]) begin
      fail($sformatf("%s: never completed", name));
      kept_word = -1;
      return;
    end
    flag = value[5];
    reg_read(REG_SERVED, served);
    value_re = 0;
    value_im = 0;
    for (int b = 0; b < 3; b++) begin
      reg_read(REG_EST_RE + b, data);
      value_re |= data << (8 * b);
      reg_read(REG_EST_IM + b, data);
      value_im |= data << (8 * b);
    end
    value_re = sign_extend(longint'(value_re), 24);
    value_im = sign_extend(longint'(value_im), 24);
    reg_read(REG_EST_ADDR, data);
    if (data != word)
      fail($sformatf("%s: EST_ADDR reads %0d", name, data));

    // results of the service before the reset, or of a later one
    kept_word = -1;
    taken     = third_ring_edge(service + core_period);
    if (!kept_ready) begin
      fail($sformatf("%s: period %0d was never checked", name, period));
      return;
    end
    if (!kept_flag)
      fail($sformatf("%s: estimate-valid flag clear in period %0d", name, period));
    if (taken < 0.0)
      fail($sformatf("%s: no record of the ring edges after the acknowledge", name));
    if (reset_at > service && served == period && flag == kept_flag && value_re == kept_re && value_im == kept_im) begin
      note($sformatf("%s: completed with %0d,%0d flag %0d SERVED_PERIOD %0d from the service before the reset",
                     name, value_re, value_im, flag, served));
    end else if (reset_at < taken && left_at > reset_at && left_at < ready_at) begin
      note($sformatf("%s: served again after the reset, in period %0d", name, served));
      result          = new;
      result.epoch    = epoch + 1;
      result.word     = word;
      result.period   = served;
      result.value_re = value_re;
      result.value_im = value_im;
      result.flag     = flag;
      results.push_back(result);
    end else begin
      fail($sformatf("%s: completed with %0d,%0d flag %0d SERVED_PERIOD %0d, expected %0d,%0d flag %0d SERVED_PERIOD %0d%s",
                     name, value_re, value_im, flag, served, kept_re, kept_im, kept_flag, period,
                     reset_at < taken ? " or a service after the reset" : ""));
    end
  endtask

  task automatic served_load_reset(input real offset, input bit [31:0] value);
    string      name;
    int         word;
    int         position;
    int         period;
    int         epoch;
    int         status;
    int         served;
    realtime    service;
    realtime    reset_at;
    table_write entry;
    word     = SERVED_LOAD_WORD;
    position = bitrev(word);
    name     = $sformatf("C write of word %0d, core reset %0.1f core cycles after its service, test_mode %0d",
                         word, offset, test_mode);

    // a period counted apart from the reset values 0 and 255
    do begin
      @(first_seen);
      @(negedge clk_core);
    end while (model_count_seen() < 1);
    period = model_count_seen();
    epoch  = resets_seen;

    wait_output_step(position - SERVED_LEAD);
    fork
      send_load(TABLE_C, word, value, status, entry);
      pulse_after_service(position, 1, offset, service, reset_at);
    join
    if (status != ST_OK || entry == null) begin
      fail($sformatf("%s: answered %0d", name, status));
      return;
    end
    if (packet_end > service - 100.0)
      fail($sformatf("%s: accepted at %0.1f ns, too close to the service at %0.1f ns", name, packet_end, service));

    // The reset comes after the write has reached the macro, so the model
    // takes it in the period of the service whatever the node returns.
    wait_not_pending();
    reg_read(REG_SERVED, served);
    entry.period   = period;
    entry.epoch    = epoch;
    entry.resolved = 1'b1;
    if (served != period)
      fail($sformatf("%s: SERVED_PERIOD %0d, expected %0d", name, served, period));
    else
      note($sformatf("%s: SERVED_PERIOD %0d", name, served));
  endtask

  // Resets over the service and the ring edges that take the acknowledge
  task automatic served_access_points();
    real       read_tests [4] = '{0.5, 1.5, 4.5, 9.5};
    real       load_tests [2] = '{1.5, 9.5};
    bit [31:0] value;
    reg_write(REG_SHIFT, 2, ST_OK);
    wait_firsts(2);
    for (int step = -3; step <= 14; step++)
      served_read_reset(real'(step) + 0.5);
    value = table_c[SERVED_LOAD_WORD];
    for (int step = 1; step <= 19; step++) begin
      value ^= 32'h0120_0210;
      served_load_reset(real'(step) + 0.5, value);
    end

    test_mode = 1'b1;
    foreach (read_tests[i])
      served_read_reset(read_tests[i]);
    foreach (load_tests[i]) begin
      value ^= 32'h0120_0210;
      served_load_reset(load_tests[i], value);
    end
    test_mode = 1'b0;
    wait_firsts(2);
    estimate_read(SERVED_READ_WORD);
    check_register(REG_STATUS, 8'h01, 8'h1d);
  endtask

  // --------------------------------------------------------------------------
  // First sample after a core reset
  // --------------------------------------------------------------------------

  // The FIFO write side leaves a core reset at the second rising clk_smp
  // edge after rst_core_n rises, or at the rise with test_mode high, and
  // the read side's active flag rises at core edge 3, or edge 1 with
  // test_mode high. The write side sees the flag through two stages, so the
  // first sample that it writes is the one presented at the second clk_smp
  // edge after the later of the two. A frame start is placed at that edge,
  // where its frame must be marked, or at the edge before it, where the
  // frame must be lost and the next one marked.
  real FIRST_PHASES [3] = '{1.3, 3.7, 6.1};

  // The n-th edge after time t of a clock with an edge at `known`
  function automatic realtime edge_after(input realtime known, input realtime period, input realtime t, input int n);
    longint first;
    longint step;
    longint edge_ps;
    first   = picoseconds(known);
    step    = picoseconds(period);
    edge_ps = first + step * ((picoseconds(t) - first) / step);
    while (edge_ps <= picoseconds(t))
      edge_ps += step;
    return real'(edge_ps + step * (n - 1)) / 1000.0;
  endfunction

  // Distance from time t to the nearest edge of a clock
  function automatic real edge_distance(input realtime known, input realtime period, input realtime t);
    real after;
    after = edge_after(known, period, t, 1) - t;
    return after < period - after ? after : period - after;
  endfunction

  task automatic first_sample_reset(input bit test, input real phase, input bit kept);
    string   name;
    string   place;
    realtime step;
    realtime rise;
    realtime write_side;
    realtime flag;
    realtime taken;
    realtime start;
    test_mode = test;
    place     = kept ? "at" : "just before";
    name      = $sformatf("frame start %s the first sample written after a core reset, release %0.1f ns after a clk_smp edge, test_mode %0d",
                          place, phase, test);
    wait_firsts(1);
    wait_position(100);

    // the reset, with the stream running on
    @(negedge clk_core);
    excuse($realtime);
    rst_core_n <= 1'b0;
    repeat (4) @(negedge clk_core);

    // a release that meets no edge, and no flag edge that meets a clk_smp edge
    @(posedge clk_smp);
    step = core_edge - core_edge_before;
    rise = $realtime + phase;
    for (int attempt = 0; attempt < 8; attempt++) begin
      write_side = test ? rise : edge_after(smp_edges[$], smp_period, rise, 2);
      flag       = edge_after(core_edge, step, rise, test ? 1 : 3);
      if (edge_distance(core_edge, step, rise) > 0.1 && edge_distance(smp_edges[$], smp_period, rise) > 0.1 &&
          edge_distance(smp_edges[$], smp_period, flag) > 0.1)
        break;
      rise += 0.5;
    end
    taken = edge_after(smp_edges[$], smp_period, write_side > flag ? write_side : flag, 1);
    start = kept ? edge_after(smp_edges[$], smp_period, taken, 1) : taken;

    // the release, and the start presented at that edge, which is driven at
    // the falling edge before it and may come before the release
    fork
      begin
        #(rise - $realtime);
        rst_core_n <= 1'b1;
      end
      begin
        while (picoseconds($realtime) < picoseconds(start - smp_period))
          @(posedge clk_smp);
        restart_frame   = 1'b1;
        restart_dropped = !kept;
        @(posedge clk_smp);
        if (picoseconds($realtime) != picoseconds(start))
          fail($sformatf("%s: start presented at %0.3f ns, not at %0.3f ns", name, $realtime, start));
        if (!kept)
          excuse($realtime);
      end
    join
    note(name);
    wait_firsts(2);
  endtask

  task automatic first_sample_points();
    for (int test = 1; test >= 0; test--)
      foreach (FIRST_PHASES[i]) begin
        first_sample_reset(test, FIRST_PHASES[i], 1'b1);
        first_sample_reset(test, FIRST_PHASES[i], 1'b0);
      end
    test_mode = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Core reset at the service of a table write
  // --------------------------------------------------------------------------

  // A C write of word k is served at the edge that ends cycle 1 of the step
  // of position bitrev(k), a Cinv write at the edge that ends the cycle of
  // the step of position bitrev(k) - 4, and a stopped-stream write at the
  // fourth rising clk_core edge after the clk_ring edge that accepts it (two
  // synchroniser stages, the pending copy, the service). The acknowledge
  // rises at the next edge. A reset that falls before that edge leaves the
  // write to be served again after the reset, and SERVED_PERIOD gives the
  // period count that the reset left: 255 with the stream stopped, 0 or 255
  // with it running. A reset after that edge leaves the period of the
  // service. At the acknowledge edge itself either may happen.
  //
  // The write, enable and address pins of C and Cinv take the core reset
  // only at clock edges, so the write stores the pending word at the
  // pending address. A mixed address from a reset inside the setup or hold
  // window of the service edge cannot show in a simulation without delays.
  // The runs check that each write completes once and, through the bins of
  // the later periods, that every word of both tables holds what the model
  // holds.
  localparam int WRITE_WORD_C    = 77;
  localparam int WRITE_WORD_CINV = 105;
  localparam int WRITE_POINTS    = 11;

  real       WRITE_CYCLES [WRITE_POINTS] = '{-1.25, -0.25, 0.0, 0.0, 0.0, 0.5, 1.0, 1.0, 1.0, 1.5, 2.5};
  int        WRITE_PS     [WRITE_POINTS] = '{0, 0, -1, 0, 1, 0, -1, 0, 1, 0, 0};
  real       WRITE_WIDTHS [2]            = '{0.6, 18.0};
  bit [31:0] write_value  [2];

  // Bytes put out on the ring in a row, and the rising clk_ring edge that
  // put out the last of them
  int      bytes_out     = 0;
  realtime byte_out_edge = 0.0;
  event    byte_out;

  always @(posedge clk_ring) begin
    realtime edge_time;
    edge_time = $realtime;
    #0.001;
    bytes_out     = ring_out_valid ? bytes_out + 1 : 0;
    byte_out_edge = edge_time;
    -> byte_out;
  end

  function automatic longint picoseconds(input realtime t);
    return longint'($floor(t * 1000.0 + 0.5));
  endfunction

  task automatic write_reset(input int table_id, input bit stopped, input int point);
    string      name;
    string      table_name;
    string      stream;
    string      sign;
    int         word;
    int         period;
    int         epoch;
    int         status;
    int         served;
    int         value;
    bit         again;
    bit         either;
    bit         prior;
    real        width;
    realtime    step;
    realtime    accept;
    realtime    service;
    realtime    fall;
    realtime    rise;
    table_write entry;
    word       = table_id == TABLE_C ? WRITE_WORD_C : WRITE_WORD_CINV;
    width      = WRITE_WIDTHS[(point + table_id + int'(test_mode)) % 2];
    table_name = table_id == TABLE_C ? "C" : "Cinv";
    stream     = stopped ? " with the stream stopped" : "";
    sign       = WRITE_PS[point] < 0 ? "-" : "+";
    name       = $sformatf("%s write of word %0d%s, core reset of %0.1f ns %0.2f core cycles %s%0d ps after its service, test_mode %0d",
                           table_name, word, stream, width, WRITE_CYCLES[point], sign,
                           WRITE_PS[point] < 0 ? -WRITE_PS[point] : WRITE_PS[point], test_mode);
    write_value[table_id] ^= {16'(32'h0400 + 32'h40 * point), 16'(32'h0300 + 32'h80 * point)};

    // a period counted apart from 0 and 255, then the stream stopped for
    // more than 256 cycles or the step 140 positions before the slot
    do begin
      @(first_seen);
      @(negedge clk_core);
    end while (model_count_seen() < 1);
    if (stopped) begin
      stop_stream();
      repeat (300) @(posedge clk_core);
      wait_ring_phase(RESTART_PHASE);
    end else begin
      wait_output_step(bitrev(word) - SERVED_LEAD);
    end
    period  = model_count_seen();
    epoch   = resets_seen;
    step    = 0.0;
    service = 0.0;
    fall    = 0.0;
    rise    = 0.0;

    // the write, and the reset placed against its service edge
    fork
      send_load(table_id, word, write_value[table_id], status, entry);
      begin
        if (stopped) begin
          do
            @(byte_out);
          while (bytes_out != 7);
          accept  = byte_out_edge;
          step    = core_edge - core_edge_before;
          if (picoseconds(core_edge) == picoseconds(accept))
            fail($sformatf("%s: the clk_ring edge that accepts the write meets a clk_core edge", name));
          service = (core_edge > accept ? core_edge : core_edge + step) + 3.0 * step;
        end else begin
          wait_output_step(table_id == TABLE_C ? bitrev(word) : bitrev(word) - 4);
          step    = core_edge - core_edge_before;
          service = core_edge + (table_id == TABLE_C ? 2.0 : 1.0) * step;
        end
        fall = service + WRITE_CYCLES[point] * step + 0.001 * WRITE_PS[point];
        if (picoseconds(fall) > picoseconds($realtime)) begin
          #(fall - $realtime);
          excuse($realtime + 200.0);
          rst_core_n <= 1'b0;
          #(width);
          rst_core_n <= 1'b1;
          rise = $realtime;
        end
      end
    join
    if (rise == 0.0) begin
      fail($sformatf("%s: the reset could not be placed", name));
      return;
    end
    if (status != ST_OK || entry == null) begin
      fail($sformatf("%s: answered %0d", name, status));
      return;
    end
    if (!stopped && packet_end > service - 100.0)
      fail($sformatf("%s: accepted at %0.1f ns, too close to the service at %0.1f ns", name, packet_end, service));

    // completed once, with the period of the service before the reset or
    // of the one after it
    for (int poll = 0; poll < 200; poll++) begin
      reg_read(REG_STATUS, value);
      if (value[1])
        fail($sformatf("%s: STATUS %02h shows a result ready", name, value));
      if (!value[2])
        break;
    end
    if (value[2]) begin
      fail($sformatf("%s: never completed", name));
      return;
    end
    reg_read(REG_SERVED, served);
    again  = picoseconds(fall) < picoseconds(service + step);
    either = picoseconds(fall) == picoseconds(service + step);
    prior  = served == period;
    if (served != period && served != 255 && (stopped || served != 0))
      fail($sformatf("%s: SERVED_PERIOD %0d, expected %0d or, served again after the reset, %s", name, served,
                     period, stopped ? "255" : "0 or 255"));
    else if (!either && again && prior && period != 255)
      fail($sformatf("%s: completed with SERVED_PERIOD %0d of the service before the reset, expected a service after it",
                     name, served));
    else if (!either && !again && !prior)
      fail($sformatf("%s: completed with SERVED_PERIOD %0d, expected %0d of the service before the reset",
                     name, served, period));
    else
      note($sformatf("%s: SERVED_PERIOD %0d", name, served));

    // Every later bin uses the new word. A write served before the reset
    // belongs to the period of its service, except with the stream stopped,
    // where the model takes it at the first period after the reset.
    if (prior && !stopped) begin
      entry.period   = period;
      entry.epoch    = epoch;
      entry.resolved = 1'b1;
    end else begin
      resolve(entry, stopped ? 255 : served);
    end
    stream_on = 1'b1;
  endtask

  // Every point in both modes, with the stream running and stopped
  task automatic write_reset_points();
    write_value[TABLE_C]    = table_c[WRITE_WORD_C];
    write_value[TABLE_CINV] = table_cinv[WRITE_WORD_CINV];
    for (int test = 1; test >= 0; test--) begin
      test_mode = test;
      for (int point = 0; point < WRITE_POINTS; point++) begin
        write_reset(TABLE_C, 1'b0, point);

        // the Cinv service edge ends the cycle that shows its step, so the
        // reset comes at most half a cycle before it
        if (WRITE_CYCLES[point] > -0.5)
          write_reset(TABLE_CINV, 1'b0, point);
        write_reset(TABLE_C, 1'b1, point);
        write_reset(TABLE_CINV, 1'b1, point);
      end
    end
    test_mode = 1'b0;
    wait_firsts(3);
    estimate_read(WRITE_WORD_C);
    check_register(REG_STATUS, 8'h01, 8'h1d);
  endtask

  // --------------------------------------------------------------------------
  // Table access across a short core reset
  // --------------------------------------------------------------------------

  // With the stream stopped, an access accepted at a clk_ring edge is seen
  // by the request synchroniser at the second rising clk_core edge after
  // it, pending from the third and served at the fourth. The acknowledge
  // of a write rises at the next edge, that of an estimate read at the
  // fourth after the service. A 0.6 ns pulse on rst_core_n between two
  // clk_core edges is placed so that the request reaches the pending stage
  // at edge p, where edge 1 is the first after the pulse and edge 0 the
  // last before it. For p of 4 and 5 the access is accepted after the
  // pulse, clear of the ring edges that answer CORE_RESET.
  //
  // An access acknowledged at edge 0 or earlier completes with its own
  // service. Any other is served again and acknowledged at edge 262 (write)
  // or 265 (estimate read), with SERVED_PERIOD 255, and a read then
  // returns zero with STATUS bit 5 clear. Every write lands in the table,
  // which the bins of the periods after the stream restarts show.
  localparam int  SHORT_READ          = 2;
  localparam int  SHORT_READ_FIRST    = -6;
  localparam int  SHORT_WRITE_FIRST   = -3;
  localparam int  SHORT_LAST          = 5;
  localparam int  SHORT_READ_ACK      = 5;
  localparam int  SHORT_WRITE_ACK     = 2;
  localparam int  SHORT_ACCEPT        = 4;
  localparam int  SHORT_POLLS         = 285;
  localparam real SHORT_WIDTH         = 0.6;
  localparam int  SHORT_WORD_C        = 160;
  localparam int  SHORT_WORD_CINV     = 180;
  localparam int  SHORT_READ_POSITION = 8;

  bit      short_recording = 1'b0;
  realtime short_edges [$];

  always @(posedge clk_core)
    if (short_recording)
      short_edges.push_back($realtime);

  // Stream restarted for two periods with the estimate valid, then stopped
  // for more than 256 core cycles
  task automatic short_pause();
    stream_on = 1'b1;
    do begin
      @(first_seen);
      @(negedge clk_core);
    end while (model_count_seen() < 2);
    stop_stream();
    repeat (300) @(posedge clk_core);
  endtask

  task automatic short_reset(input int access, input int pending_edge, input int word);
    string      name;
    string      kind;
    bit         estimate;
    bit         acknowledged;
    int         length;
    int         count;
    int         status;
    int         data;
    int         value;
    int         served;
    int         expected_edge;
    int         expected_served;
    int         expected_re;
    int         expected_im;
    bit         expected_flag;
    int         value_re;
    int         value_im;
    int         first;
    int         accept_index;
    int         seen_edge;
    bit         found;
    int         first_clear;
    bit         ordered;
    bit         mismatch;
    bit         pattern_set;
    bit [7:0]   reply;
    bit [31:0]  word_value;
    realtime    accept;
    realtime    fall;
    realtime    rise;
    realtime    clear_at;
    table_write entry;
    estimate = access == SHORT_READ;
    length   = estimate ? 3 : 7;
    kind     = access == TABLE_C ? "LOAD_C" : access == TABLE_CINV ? "LOAD_CINV" : "READ_EST";
    name     = $sformatf("%s of word %0d, 0.6 ns core reset, request pending at core edge %0d of the pulse, test_mode %0d",
                         kind, word, pending_edge, test_mode);
    count    = model_count_seen();

    // expected outcome
    expected_edge   = pending_edge + (estimate ? SHORT_READ_ACK : SHORT_WRITE_ACK);
    acknowledged    = expected_edge <= 0;
    if (!acknowledged)
      expected_edge = estimate ? HELD_EDGE_READ : HELD_EDGE_WRITE;
    expected_served = acknowledged ? count : 255;
    expected_re     = 0;
    expected_im     = 0;
    expected_flag   = 1'b0;
    kept_word       = estimate && acknowledged ? word : -1;
    kept_epoch      = resets_seen;
    kept_period     = count;
    kept_ready      = 1'b0;
    if (!estimate) begin
      word_value = access == TABLE_C ? table_c[word] : table_cinv[word];
      word_value = {16'(-sign_extend(longint'(word_value[31:16]), 16)), 16'(-sign_extend(longint'(word_value[15:0]), 16))};
    end

    // The accepting ring edge is the third ring edge of core cycle
    // SHORT_ACCEPT after the start edge, and the pulse falls in cycle
    // SHORT_ACCEPT + 3 - p, after that ring edge or, for p above 3, early in
    // the cycle.
    @(posedge clk_core);
    short_edges.delete();
    short_recording = 1'b1;
    ring_edges.delete();
    ring_recording  = 1'b1;
    accept = 0.0;
    fall   = 0.0;
    rise   = 0.0;
    entry  = null;
    fork
      begin
        repeat (5 * SHORT_ACCEPT + 2 - length) @(posedge clk_ring);
        if (estimate)
          ring_packet(NODE_ID, OP_READ_EST, '{8'(word)}, status, data);
        else
          send_load(access, word, word_value, status, entry);
        status_polls(SHORT_POLLS);
      end
      begin
        do
          @(byte_out);
        while (bytes_out != length);
        accept = byte_out_edge;
      end
      begin
        repeat (SHORT_ACCEPT + 3 - pending_edge) @(posedge clk_core);
        #((pending_edge > 3 ? 0.1 : 0.55) * core_period);
        excuse($realtime + 200.0);
        fall = $realtime;
        rst_core_n <= 1'b0;
        #(SHORT_WIDTH);
        rst_core_n <= 1'b1;
        rise = $realtime;
      end
    join
    short_recording = 1'b0;
    ring_recording  = 1'b0;

    // placement
    first        = -1;
    accept_index = -1;
    foreach (short_edges[i]) begin
      if (first < 0 && short_edges[i] > rise)
        first = i;
      if (accept_index < 0 && short_edges[i] > accept)
        accept_index = i;
    end
    if (status != ST_OK) begin
      fail($sformatf("%s: answered %0d", name, status));
      if (entry != null)
        resolve(entry, 255);
      return;
    end
    if (first < 1 || accept_index < 0 || short_edges[first - 1] >= fall ||
        accept_index + 2 - first + 1 != pending_edge || first + expected_edge - 1 < 0 ||
        first + expected_edge - 1 >= short_edges.size()) begin
      fail($sformatf("%s: the pulse at %0.3f ns could not be placed against the ring edge at %0.3f ns", name, fall,
                     accept));
      if (entry != null)
        resolve(entry, 255);
      return;
    end

    // acknowledge edge, from STATUS bit 2 read once per core cycle
    clear_at    = third_ring_edge(short_edges[first + expected_edge - 1]);
    mismatch    = 1'b0;
    ordered     = 1'b1;
    first_clear = -1;
    if (poll_reply.size() != 4 * SHORT_POLLS || clear_at < 0.0) begin
      fail($sformatf("%s: %0d bytes came back from %0d reads of STATUS", name, poll_reply.size(), SHORT_POLLS));
    end else begin
      for (int i = 0; i < SHORT_POLLS; i++) begin
        reply       = poll_reply[4 * i + 2];
        pattern_set = poll_slots[i] <= clear_at;
        if (poll_reply[4 * i + 3] != 8'(ST_OK))
          fail($sformatf("%s: read of STATUS answered %0d", name, poll_reply[4 * i + 3]));
        if (reply[1] && (reply[2] || !estimate))
          fail($sformatf("%s: STATUS %02h at %0.3f ns shows a result ready", name, reply, poll_slots[i]));
        if (reply[2] != pattern_set)
          mismatch = 1'b1;
        if (!reply[2] && first_clear < 0)
          first_clear = i;
        if (reply[2] && first_clear >= 0)
          ordered = 1'b0;
      end
    end
    if (mismatch) begin
      found     = 1'b0;
      seen_edge = 0;
      if (ordered && first_clear > 0)
        foreach (short_edges[n]) begin
          clear_at = third_ring_edge(short_edges[n]);
          if (clear_at >= poll_slots[first_clear - 1] && clear_at < poll_slots[first_clear]) begin
            found     = 1'b1;
            seen_edge = n - first + 1;
          end
        end
      if (found)
        fail($sformatf("%s: acknowledged at core edge %0d of the pulse, expected %0d", name, seen_edge,
                       expected_edge));
      else
        fail($sformatf("%s: not acknowledged at core edge %0d of the pulse (first clear read %0d of %0d)", name,
                       expected_edge, first_clear, SHORT_POLLS));
    end

    // results of the service before the pulse, or of the one after it
    reg_read(REG_SERVED, served);
    if (served != expected_served)
      fail($sformatf("%s: SERVED_PERIOD %0d, expected %0d", name, served, expected_served));
    if (estimate && acknowledged) begin
      kept_word = -1;
      if (!kept_ready) begin
        fail($sformatf("%s: period %0d was never checked", name, count));
        return;
      end
      if (!kept_flag)
        fail($sformatf("%s: estimate-valid flag clear in period %0d", name, count));
      expected_re   = kept_re;
      expected_im   = kept_im;
      expected_flag = kept_flag;
    end
    if (estimate) begin
      reg_read(REG_STATUS, value);
      value_re = 0;
      value_im = 0;
      for (int b = 0; b < 3; b++) begin
        reg_read(REG_EST_RE + b, data);
        value_re |= data << (8 * b);
        reg_read(REG_EST_IM + b, data);
        value_im |= data << (8 * b);
      end
      value_re = sign_extend(longint'(value_re), 24);
      value_im = sign_extend(longint'(value_im), 24);
      reg_read(REG_EST_ADDR, data);
      if (!value[1] || data != word)
        fail($sformatf("%s: STATUS %02h and EST_ADDR %0d after the read", name, value, data));
      if (value[5] != expected_flag || value_re != expected_re || value_im != expected_im)
        fail($sformatf("%s: returned %0d,%0d flag %0d, expected %0d,%0d flag %0d", name, value_re, value_im,
                       value[5], expected_re, expected_im, expected_flag));
    end else begin
      resolve(entry, 255);
    end
    note($sformatf("%s: acknowledge expected at core edge %0d, SERVED_PERIOD %0d", name, expected_edge, served));
  endtask

  // Both modes, reads from p = -6 and writes of C and Cinv from p = -3, up
  // to p = 5, each write to its own word. An access that completes before
  // the pulse follows a restart of the stream, so that it is served in a
  // period other than 255 and a read finds the estimate valid.
  task automatic short_reset_points();
    int checked;
    int reads;
    int writes;
    ring_locked = 1'b1;
    reads       = 0;
    writes      = 0;
    for (int test = 0; test <= 1; test++) begin
      test_mode = test;
      for (int p = SHORT_READ_FIRST; p <= SHORT_LAST; p++) begin
        if (p + SHORT_READ_ACK <= 0)
          short_pause();
        short_reset(SHORT_READ, p, bitrev(SHORT_READ_POSITION + p - SHORT_READ_FIRST));
        reads++;
      end
      for (int p = SHORT_WRITE_FIRST; p <= SHORT_LAST; p++)
        for (int access = TABLE_C; access <= TABLE_CINV; access++) begin
          if (p + SHORT_WRITE_ACK <= 0)
            short_pause();
          short_reset(access, p, (access == TABLE_C ? SHORT_WORD_C : SHORT_WORD_CINV) + 10 * test + p -
                      SHORT_WRITE_FIRST);
          writes++;
        end

      // the new words in the bins
      checked   = periods_checked;
      stream_on = 1'b1;
      wait_firsts(3);
      if (periods_checked < checked + 2)
        fail($sformatf("%0d periods checked after the writes across a short core reset, test_mode %0d",
                       periods_checked - checked, test));
    end
    test_mode   = 1'b0;
    ring_locked = 1'b0;
    note($sformatf("%0d table accesses across a short core reset: %0d estimate reads, %0d writes of C and Cinv",
                   reads + writes, reads, writes));
    check_register(REG_STATUS, 8'h01, 8'h1d);
  endtask

  // --------------------------------------------------------------------------
  // reset_smp
  // --------------------------------------------------------------------------

  task automatic run_reset_smp();
    int value;
    start_up();
    standard_setup(2);
    wait_firsts(4);
    wait_position(90);
    rst_smp_n <= 1'b0;
    excuse($realtime);
    repeat (40) @(posedge clk_smp);
    check_register(REG_CONTROL, 1);
    @(posedge clk_smp);
    restart_frame   = 1'b1;
    restart_dropped = 1'b1;
    @(negedge clk_smp);
    rst_smp_n <= 1'b1;
    excuse($realtime + 500.0);
    estimate_read(100);
    wait_firsts(3);
    estimate_read(100);
    check_register(REG_STATUS, 8'h01, 8'h1d);
    wait_firsts(1);

    // pulses shorter than a clk_smp cycle, then resets at a frame's end
    short_sample_pulses(1'b1);
    short_sample_pulses(1'b0);
    last_sample_resets(1'b1);
    last_sample_resets(1'b0);
    test_mode = 1'b0;
    estimate_read(100);
    check_register(REG_STATUS, 8'h01, 8'h1d);
    stop_stream();
  endtask

  // --------------------------------------------------------------------------
  // Short sample reset pulses
  // --------------------------------------------------------------------------

  // Each pulse falls 0.2 to 1.2 ns after a rising clk_core edge and rises
  // before the next rising edges of clk_core and clk_smp, so no clk_smp edge
  // sees it low and every pulse drops samples from the same distance after
  // the sample that it lands on. Pulse j lands on a frame position equal to
  // t(j) = j(j+1)/2 modulo 16. FIFO pointers that run on through the resets
  // then move on by c + t(j) from pulse j - 1 to pulse j for some fixed c,
  // and pointers that a reset clears stand at c + j at pulse j, so either
  // way the write pointer meets each of its 16 values twice in 32 pulses.
  // The read pointer trails it by the fill of the FIFO, which changes with
  // the clock phases, and 48 pulses let it meet every value too. The pulses
  // land late and early in a frame by turns, 2.7 to 3.5 us apart, so every
  // other gap holds a complete period.
  localparam int SHORT_PULSES = 48;

  task automatic short_sample_pulses(input bit test);
    longint  previous;
    longint  target;
    realtime cycle_start;
    realtime fall;
    realtime rise;
    real     room;
    real     delay;
    real     width;
    int      place;
    int      value;
    test_mode = test;
    wait_firsts(1);
    previous = -1;
    for (int j = 0; j < SHORT_PULSES; j++) begin

      // the clk_smp cycle before the sample at that frame position
      place = (j % 2 == 0 ? 176 : 48) + 16 * ((j / 2) % 3) + (j * (j + 1) / 2) % 16;
      @(posedge clk_smp);
      target = samples_sent - position + place;
      while (target < (previous < 0 ? samples_sent + 16 : previous + 250))
        target += 256;
      if (previous >= 0 && target > previous + 500)
        fail($sformatf("sample reset pulse %0d comes %0d samples after the one before", j, target - previous));
      previous = target;
      do
        @(posedge clk_smp);
      while (samples_sent != target);
      cycle_start = $realtime;

      // the pulse, inside that cycle
      @(posedge clk_core);
      delay = 0.2 + 1.0 * (0.381 * j - $floor(0.381 * j));
      width = 0.3 + 2.0 * (0.618 * j - $floor(0.618 * j));
      room  = cycle_start + smp_period - 0.05 - $realtime;
      if (delay + width > room) begin
        width = room - delay < 0.3 ? 0.3 : room - delay;
        delay = room - width;
      end
      #(delay);
      fall = $realtime;
      rst_smp_n <= 1'b0;
      #(width);
      rise = $realtime;
      rst_smp_n <= 1'b1;
      sample_reset_window(fall, rise);

      // the overflow bit stays clear
      repeat (24) @(posedge clk_smp);
      reg_read(REG_STATUS, value);
      if (value[4])
        fail($sformatf("STATUS %02h after a sample reset pulse of %0.3f ns, %0.3f ns after a rising clk_core edge, test_mode %0d: overflow set",
                       value, width, delay, test));
    end
    note($sformatf("%0d sample reset pulses, test_mode %0d", SHORT_PULSES, test));
    wait_firsts(2);
  endtask

  // --------------------------------------------------------------------------
  // Sample reset at the end of a frame
  // --------------------------------------------------------------------------

  // The first clk_smp edge after the fall presents frame position 251 to 255
  // or the next frame's position 0, the fall comes at four points of the
  // cycle before it, and the pulse lasts 0.2 to 40 ns, so the frame's 256th
  // sample is written by some pulses and dropped by others. The pulses are
  // three frames apart, so the first frame after the dropped ones leaves
  // whole before the next pulse.
  real LAST_PHASES [4] = '{0.35, 2.9, 5.3, 7.7};
  real LAST_WIDTHS [4] = '{0.2, 4.6, 13.3, 40.0};

  task automatic last_sample_resets(input bit test);
    longint  target;
    realtime fall;
    realtime rise;
    real     width;
    int      value;
    test_mode = test;
    wait_firsts(1);
    for (int offset = -4; offset <= 1; offset++) begin
      for (int point = 0; point < 4; point++) begin
        width = LAST_WIDTHS[(point + offset + 4) % 4];
        @(posedge clk_smp);
        target = samples_sent - position + 767 + offset;
        do
          @(posedge clk_smp);
        while (samples_sent != target);
        #(LAST_PHASES[point]);
        fall = $realtime;
        rst_smp_n <= 1'b0;
        #(width);
        rise = $realtime;
        rst_smp_n <= 1'b1;
        sample_reset_window(fall, rise);
        reg_read(REG_STATUS, value);
        if (value[4])
          fail($sformatf("STATUS %02h after a sample reset of %0.1f ns at frame position %0d, test_mode %0d: overflow set",
                         value, width, (255 + offset) % 256, test));
      end
    end
    note($sformatf("sample resets at the end of a frame, test_mode %0d", test));
    wait_firsts(2);
  endtask

  // --------------------------------------------------------------------------
  // reset_ring
  // --------------------------------------------------------------------------

  task automatic run_reset_ring();
    int        status;
    int        data;
    table_write entry;
    byte_queue reply;
    control_change change;
    start_up();
    standard_setup(2);
    wait_firsts(4);

    // a completed estimate read leaves registers that the reset must clear
    estimate_read(5);

    // last byte of a Cinv(37) load, then the reset long before slot 164
    @(first_seen);
    send_load(TABLE_CINV, 37, 32'h1234_5678, status, entry);
    if (status != ST_OK)
      fail($sformatf("load before the ring reset answered %0d", status));
    @(posedge clk_ring);
    rst_ring_n <= 1'b0;
    ring_check = 1'b0;
    ring_control = 0;
    ring_shift   = 4;
    change = add_change($realtime);
    change.latest = $realtime + 20.0;
    change.known  = 1'b1;
    if (entry != null) begin
      foreach (writes[i])
        if (writes[i] == entry) begin
          writes.delete(i);
          break;
        end
    end
    repeat (6) @(posedge clk_ring);
    rst_ring_n <= 1'b1;

    // a packet in the first cycle after the reset is not taken
    ring_send('{8'(NODE_ID * 16 + OP_REG_WRITE), 8'h01, 8'h07, 8'h00}, 99, 99, reply);
    if (reply.size() != 0)
      fail($sformatf("%0d bytes forwarded from a packet that began before an idle cycle", reply.size()));
    ring_check = 1'b1;
    check_register(REG_CONTROL, 0);
    check_register(REG_SHIFT, 4);
    check_register(REG_STATUS, 0, 8'h06);
    check_register(REG_SERVED, 0);
    check_register(REG_EST_ADDR, 0);
    for (int b = 0; b < 3; b++) begin
      check_register(REG_EST_RE + b, 0);
      check_register(REG_EST_IM + b, 0);
    end
    wait_firsts(2);

    // read back both words with the canceller running again
    reg_write(REG_SHIFT, 2, ST_OK);
    reg_write(REG_CONTROL, 1, ST_OK);
    wait_firsts(3);
    estimate_read(37);
    estimate_read(0);
    table_load(TABLE_CINV, 37, table_cinv[37] ^ 32'h0100_0100);
    wait_firsts(2);
    estimate_read(37);
    ring_pulse_points();
    stop_stream();
  endtask

  // --------------------------------------------------------------------------
  // Ring reset pulse between core edges
  // --------------------------------------------------------------------------

  // A ring reset pulse that no clk_core edge sees must still give the next
  // period enable 0, freeze 0 and a = 4. After an even number of OK writes
  // of CONTROL and SHIFT the qualifier toggle is back at its reset value,
  // so the reset itself shows the core no toggle.
  task automatic ring_reset_pulse(input bit test, input int writes, input real start, input real width);
    realtime       pulse_at;
    control_change change;
    test_mode = test;
    @(first_seen);
    reg_write(REG_CONTROL, 1, ST_OK);
    for (int i = 1; i < writes; i++)
      reg_write(REG_SHIFT, 3, ST_OK);

    // one period cancelled with the new bits, the pulse in the next
    wait_firsts(2);
    wait_output_step(100);
    note($sformatf("ring reset pulse of %0.1f ns, %0.1f ns after a rising clk_core edge, test_mode %0d, %0d writes",
                   width, start, test, writes));
    @(posedge clk_core);
    #(start);
    pulse_at   = $realtime;
    ring_check = 1'b0;
    rst_ring_n <= 1'b0;
    #(width);
    rst_ring_n <= 1'b1;
    ring_control = 0;
    ring_shift   = 4;
    change = add_change(pulse_at);
    change.latest = pulse_at + 6.0 * core_period;
    change.known  = 1'b1;
    repeat (4) @(posedge clk_ring);
    ring_check = 1'b1;
    check_register(REG_CONTROL, 0);
    check_register(REG_SHIFT, 4);

    // bins leave as Y, and the estimate stays as the last enabled period left it
    wait_firsts(2);
    estimate_read(96);
  endtask

  task automatic ring_pulse_points();
    ring_reset_pulse(1'b1, 2, 2.0, 1.9);
    ring_reset_pulse(1'b1, 2, 0.3, 1.9);
    ring_reset_pulse(1'b1, 2, 2.3, 1.9);
    ring_reset_pulse(1'b1, 2, 5.1, 1.9);
    ring_reset_pulse(1'b1, 2, 3.0, 0.3);
    ring_reset_pulse(1'b1, 2, 4.5, 2.3);
    ring_reset_pulse(1'b1, 3, 2.3, 1.9);
    ring_reset_pulse(1'b0, 2, 2.3, 1.9);
    test_mode = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // table_traffic
  // --------------------------------------------------------------------------

  task automatic run_table_traffic();
    int        edge_words [6] = '{0, 128, 64, 192, 127, 255};
    int        status;
    int        second;
    int        value;
    table_write entry;
    table_write refused;
    start_up();
    standard_setup(3);
    wait_firsts(3);

    // loads and read-backs across the period
    for (int i = 0; i < 6; i++) begin
      table_load(i % 2 == 0 ? TABLE_CINV : TABLE_C, 40 * i + 7, $urandom);
      estimate_read(40 * i + 7);
    end

    // slots at both ends of a period
    foreach (edge_words[i]) begin
      table_load(i % 2 == 0 ? TABLE_C : TABLE_CINV, edge_words[i], table_c[edge_words[i]] ^ 32'h0010_0008);
      estimate_read(edge_words[i]);
    end

    // one access in flight, so a second is refused and changes nothing
    @(first_seen);
    send_load(TABLE_C, 19, table_c[19] ^ 32'h0400_0400, status, entry);
    if (status != ST_OK)
      fail($sformatf("first of two loads answered %0d", status));
    send_load(TABLE_CINV, 19, 32'h7fff_7fff, second, refused);
    if (second != ST_BUSY)
      fail($sformatf("load during another access answered %0d, expected BUSY", second));
    ring_packet(NODE_ID, OP_READ_EST, '{8'd19}, second, value);
    if (second != ST_BUSY)
      fail($sformatf("estimate read during another access answered %0d, expected BUSY", second));
    reg_read(REG_STATUS, value);
    if (!value[2])
      fail("STATUS does not show the access pending");
    wait_not_pending();
    if (entry != null) begin
      reg_read(REG_SERVED, value);
      resolve(entry, value);
    end

    // two writes of one word in one period
    @(first_seen);
    table_load(TABLE_C, 200, table_c[200] ^ 32'h0020_0000);
    table_load(TABLE_C, 200, table_c[200] ^ 32'h0000_0020);
    wait_firsts(2);
    estimate_read(200);

    // stopped stream: read and write around the word waiting for the next bin
    stop_stream();
    repeat (300) @(posedge clk_core);
    estimate_read(bitrev(100));
    for (int p = 245; p < 250; p++) begin
      table_load(TABLE_CINV, bitrev(p), table_cinv[bitrev(p)] ^ 32'h0200_0200);
      table_load(TABLE_C, bitrev(p), table_c[bitrev(p)] ^ 32'h0002_0002);
    end
    estimate_read(bitrev(244));
    stream_on = 1'b1;
    wait_firsts(3);

    // stopped-stream writes of waiting words while the stream restarts
    for (int delay = 0; delay < 6; delay++) begin
      stop_stream();
      repeat (300) @(posedge clk_core);
      send_load(TABLE_CINV, bitrev(245 + delay % 3), table_cinv[bitrev(245 + delay % 3)] ^ 32'h0001_0001,
                status, entry);
      repeat (delay) @(posedge clk_smp);
      stream_on = 1'b1;
      if (entry != null) begin
        wait_not_pending();
        reg_read(REG_SERVED, value);
        resolve(entry, value);
      end
      wait_firsts(1);
    end
    wait_firsts(1);

    restart_sweep();
    wait_firsts(1);
    stop_stream();
  endtask

  // --------------------------------------------------------------------------
  // Stopped-stream Cinv write meeting the restart
  // --------------------------------------------------------------------------

  // A stopped-stream write reaches the waiting register two cycles after its
  // service, so a restart one or two cycles after the service is the hazard.
  // The service is not visible at the ports, so the restart is swept one
  // sample period at a time with the core clock phase held against the ring
  // and sample clocks, which moves the first bin_tick by one or two cycles
  // per step. The first restart that finds the load served as stopped then
  // falls in that window.
  localparam int  RESTART_WORD  = 111;
  localparam int  RESTART_FIRST = 32;
  localparam int  RESTART_LIMIT = 8;
  localparam real RESTART_PHASE = 2.0;

  // Returns at a ring falling edge whose successor comes 0 to 0.3 ns after
  // the given core clock phase. That phase moves by 0.29 ns every two ring
  // cycles, so the window is always met.
  task automatic wait_ring_phase(input real phase);
    real ahead;
    real offset;
    forever begin
      @(negedge clk_ring);
      ahead  = $realtime + ring_period - core_edge;
      offset = ahead - core_period * $floor(ahead / core_period);
      if (offset >= phase && offset < phase + 0.3)
        return;
    end
  endtask

  // One load of the word for position 246 with the samples restarting
  // `delay` sample periods after the header byte
  task automatic restart_attempt(input int delay, input bit [31:0] value, output int gap, output bit stopped);
    int         status;
    int         served;
    int         count;
    table_write entry;
    stop_stream();
    repeat (300) @(posedge clk_core);
    count = model_count_seen();
    wait_ring_phase(RESTART_PHASE);
    gap = 0;
    fork
      send_load(TABLE_CINV, RESTART_WORD, value, status, entry);
      begin
        @(negedge clk_ring);
        fork
          begin
            repeat (delay) @(posedge clk_smp);
            stream_on = 1'b1;
          end
          begin
            do begin
              @(posedge clk_core);
              gap++;
            end while (!bin_tick);
          end
        join
      end
    join
    stopped = 1'b0;
    if (entry == null) begin
      fail($sformatf("restart load answered %0d", status));
      return;
    end
    wait_not_pending();
    reg_read(REG_SERVED, served);
    resolve(entry, served);
    stopped = served == count;
    if (served != count && served != ((count + 1) & 255))
      fail($sformatf("restart load served in period %0d, expected %0d or %0d", served, count, (count + 1) & 255));
    note($sformatf("restart %0d sample periods after the header: first bin_tick %0d cycles after it, served in period %0d",
                   delay, gap, served));
    wait_firsts(1);
  endtask

  task automatic restart_sweep();
    bit [31:0] value;
    bit        stopped;
    int        gap;
    int        previous_gap;
    value = {16'(sat(-sign_extend(longint'(table_cinv[RESTART_WORD][31:16]), 16), 16)),
             16'(sat(-sign_extend(longint'(table_cinv[RESTART_WORD][15:0]), 16), 16))};
    previous_gap = -1;
    for (int attempt = 0; attempt < RESTART_LIMIT; attempt++) begin
      restart_attempt(RESTART_FIRST + attempt, attempt % 2 == 0 ? value : table_cinv[RESTART_WORD], gap, stopped);
      if (previous_gap >= 0 && (gap - previous_gap < 1 || gap - previous_gap > 2))
        fail($sformatf("first bin_tick moved by %0d cycles between two restarts", gap - previous_gap));
      if (stopped) begin
        if (previous_gap < 0)
          fail("the first restart of the sweep already came after the service");
        return;
      end
      previous_gap = gap;
    end
    fail("no restart of the sweep came after the service");
  endtask

  // --------------------------------------------------------------------------
  // control
  // --------------------------------------------------------------------------

  task automatic run_control();
    start_up();
    load_tables(1'b0);
    reg_write(REG_SHIFT, 0, ST_OK);
    reg_write(REG_CONTROL, 1, ST_OK);
    stream_on = 1'b1;
    wait_firsts(3);

    // every change right after a period boundary
    @(first_seen);
    reg_write(REG_CONTROL, 3, ST_OK);
    @(first_seen);
    reg_write(REG_CONTROL, 1, ST_OK);
    reg_write(REG_SHIFT, 5, ST_OK);
    @(first_seen);
    reg_write(REG_CONTROL, 0, ST_OK);
    @(first_seen);
    reg_write(REG_CONTROL, 1, ST_OK);
    reg_write(REG_SHIFT, 8, ST_OK);
    wait_firsts(2);

    // the last of two writes in one period wins
    @(first_seen);
    reg_write(REG_SHIFT, 1, ST_OK);
    reg_write(REG_SHIFT, 6, ST_OK);
    reg_write(REG_CONTROL, 2, ST_OK);
    reg_write(REG_CONTROL, 1, ST_OK);
    @(first_seen);
    reg_write(REG_SHIFT, 9, ST_BAD);
    check_register(REG_SHIFT, 6);
    reg_write(REG_SHIFT, 15, ST_BAD);
    @(first_seen);
    reg_write(REG_CONTROL, 3, ST_OK);
    wait_firsts(2);
    estimate_read(3);
    stop_stream();
  endtask

  // --------------------------------------------------------------------------
  // enable_freeze
  // --------------------------------------------------------------------------

  task automatic run_enable_freeze();
    start_up();
    load_tables(1'b0);

    // enable and freeze together from power-up
    estimate_read(12);
    reg_write(REG_SHIFT, 1, ST_OK);
    reg_write(REG_CONTROL, 3, ST_OK);
    stream_on = 1'b1;
    wait_firsts(3);
    estimate_read(12);

    // fill the estimate, then drop enable and raise it with freeze
    @(first_seen);
    reg_write(REG_CONTROL, 1, ST_OK);
    wait_firsts(3);
    estimate_read(12);
    @(first_seen);
    reg_write(REG_CONTROL, 0, ST_OK);
    @(first_seen);
    reg_write(REG_CONTROL, 3, ST_OK);
    wait_firsts(2);
    estimate_read(12);

    // the flag stays clear under freeze, then one full period sets it
    @(first_seen);
    reg_write(REG_CONTROL, 1, ST_OK);
    wait_firsts(3);
    estimate_read(12);
    check_register(REG_STATUS, 8'h01, 8'h01);
    stop_stream();
  endtask

  // --------------------------------------------------------------------------
  // misplaced_start
  // --------------------------------------------------------------------------

  task automatic run_misplaced_start();
    start_up();
    standard_setup(2);
    wait_firsts(3);
    wait_position(60);
    misplace_at = 100;
    excuse($realtime + 2200.0);
    wait_firsts(3);

    // a start seven samples into a frame sends the bin index back from 252
    // to 246, so the E read-ahead meets the words that port B writes
    wait_position(60);
    misplace_at = 7;
    excuse($realtime + 2200.0);
    wait_firsts(3);

    // a frame that begins at a wrap is not marked
    wait_position(60);
    omit_start = 1'b1;
    excuse($realtime + 2200.0);
    wait_firsts(3);
    estimate_read(33);
    stop_stream();
  endtask

  // --------------------------------------------------------------------------
  // overflow
  // --------------------------------------------------------------------------

  task automatic run_overflow();
    int value;
    start_up();
    standard_setup(2);
    wait_firsts(3);
    check_register(REG_STATUS, 8'h00, 8'h10);

    // a burst faster than the core fills the FIFO
    wait_position(40);
    excuse($realtime + 8000.0);
    smp_period = core_period * 0.6;
    repeat (120) @(posedge clk_smp);
    smp_period = 8.0;
    wait_firsts(3);
    check_register(REG_STATUS, 8'h10, 8'h10);
    wait_firsts(1);
    check_register(REG_STATUS, 8'h10, 8'h10);

    // sticky until a sample-domain reset
    stop_stream();
    rst_smp_n <= 1'b0;
    repeat (10) @(negedge clk_smp);
    rst_smp_n <= 1'b1;
    repeat (6) @(posedge clk_ring);
    check_register(REG_STATUS, 8'h00, 8'h10);
    excuse($realtime + 500.0);
    stream_on = 1'b1;
    wait_firsts(3);
    stop_stream();
  endtask

  // --------------------------------------------------------------------------
  // extremes
  // --------------------------------------------------------------------------

  task automatic run_extremes();
    start_up();
    load_tables(1'b1);

    // full scale through mismatched tables, shift 0
    reg_write(REG_SHIFT, 0, ST_OK);
    reg_write(REG_CONTROL, 1, ST_OK);
    sample_mode = MODE_FULL_SCALE;
    stream_on   = 1'b1;
    wait_firsts(2);
    sample_mode = MODE_TONE;
    wait_firsts(3);
    sample_mode = MODE_SQUARE;
    wait_firsts(2);
    sample_mode = MODE_EXTREME;
    wait_firsts(3);
    sample_mode = MODE_ZERO;
    wait_firsts(3);
    stop_stream();
    if (saturated_bins == 0)
      fail("no bin reached the 16-bit limits");

    // constant leakage through matched tables at shift 0 and 8
    load_tables(1'b0);
    sample_mode = MODE_CONSTANT;
    stream_on   = 1'b1;
    wait_firsts(4);
    estimate_read(50);
    @(first_seen);
    reg_write(REG_SHIFT, 8, ST_OK);
    reg_write(REG_CONTROL, 0, ST_OK);
    @(first_seen);
    reg_write(REG_CONTROL, 1, ST_OK);
    @(first_seen);
    reg_write(REG_SHIFT, 9, ST_BAD);
    check_register(REG_SHIFT, 8);
    wait_firsts(4);
    estimate_read(50);
    stop_stream();
  endtask

  // --------------------------------------------------------------------------
  // ring_protocol
  // --------------------------------------------------------------------------

  task automatic run_ring_protocol();
    int        status;
    int        data;
    byte_queue reply;

    // Reset pins act directly with the synchronisers bypassed
    test_mode = 1'b1;
    start_up();
    check_register(REG_CONTROL, 0);
    check_register(REG_SHIFT, 4);
    check_register(REG_SERVED, 0);
    check_register(REG_EST_ADDR, 0);

    // other nodes' packets pass unchanged and change nothing here
    for (int b = 0; b < 4; b++) begin
      ring_packet(NODE_ID ^ (1 << b), OP_REG_WRITE, '{8'h00, 8'h03}, status, data);
      ring_packet(NODE_ID ^ (1 << b), OP_REG_WRITE, '{8'h01, 8'h07}, status, data);
      ring_packet(NODE_ID ^ (1 << b), OP_REG_READ, '{8'h01, 8'h5a}, status, data);
      if (data != 8'h5a)
        fail("data byte of another node's read was changed");
      ring_packet(NODE_ID ^ (1 << b), OP_LOAD_C, '{8'h00, 8'h12, 8'h34, 8'h56, 8'h78}, status, data);
    end
    ring_send('{8'(((NODE_ID ^ 8) << 4) | OP_REG_WRITE), 8'h00, 8'h01, 8'h5a}, 99, 99, reply);
    if (reply.size() != 4 || reply[3] != 8'h5a)
      fail("status byte of another node's packet was changed");
    check_register(REG_CONTROL, 0);
    check_register(REG_SHIFT, 4);

    // own packets: registers, refusals and framing
    reg_write(REG_CONTROL, 8'hff, ST_OK);
    check_register(REG_CONTROL, 3);
    reg_write(REG_CONTROL, 0, ST_OK);
    reg_write(REG_SHIFT, 8, ST_OK);
    reg_write(REG_SHIFT, 9, ST_BAD);
    reg_write(REG_SHIFT, 8'h10, ST_BAD);
    reg_write(REG_SHIFT, 8'hff, ST_BAD);
    check_register(REG_SHIFT, 8);
    reg_write(REG_SHIFT, 0, ST_OK);
    check_register(REG_SHIFT, 0);
    reg_write(REG_STATUS, 1, ST_BAD);
    reg_write(REG_SERVED, 1, ST_BAD);
    reg_write(8'h20, 1, ST_BAD);
    reg_read(8'h0b, data, ST_BAD);
    if (data != 0)
      fail("read of an unknown register returned data");
    ring_packet(NODE_ID, 4'he, '{8'h00, 8'h01}, status, data);
    if (status != ST_NONE)
      fail("own packet with an unknown operation was answered");
    ring_packet(NODE_ID, 4'h0, '{8'h00, 8'h01}, status, data);
    if (status != ST_NONE)
      fail("own packet with operation 0 was answered");
    check_register(REG_CONTROL, 0);

    ring_send('{8'(NODE_ID * 16 + OP_REG_WRITE), 8'h01, 8'h05}, 99, 99, reply);
    check_register(REG_SHIFT, 0);
    ring_send('{8'(NODE_ID * 16 + OP_REG_READ), 8'h00, 8'h5a}, 99, 99, reply);
    if (reply.size() != 3 || reply[2] != 8'h5a)
      fail("data byte of a cut-short register read was changed");
    check_register(REG_STATUS, 0, 8'hc0);
    ring_send('{8'(NODE_ID * 16 + OP_REG_READ), 8'h01, 8'h00, 8'h00, 8'ha5, 8'h5a}, 2, 3, reply);
    if (reply.size() != 6 || reply[2] != 8'h00 || reply[3] != ST_OK || reply[4] != 8'ha5 || reply[5] != 8'h5a)
      fail("bytes beyond the length were not passed unchanged");
    ring_send('{8'(NODE_ID * 16 + OP_LOAD_C), 8'h03, 8'h01, 8'h02}, 99, 99, reply);
    ring_send('{8'(NODE_ID * 16 + OP_REG_WRITE), 8'h01, 8'h03, 8'h00, 8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05},
              3, 3, reply);
    if (reply.size() != 10 || reply[3] != ST_OK)
      fail("long register write not answered OK");
    check_register(REG_SHIFT, 3);
    check_register(REG_STATUS, 0, 8'h06);

    // the canceller still works after all of it
    load_tables(1'b0);
    reg_write(REG_SHIFT, 4, ST_OK);
    reg_write(REG_CONTROL, 1, ST_OK);
    stream_on = 1'b1;
    wait_firsts(3);
    estimate_read(250);
    stop_stream();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  bit finished = 1'b0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    close_period();
    run_checker(1'b1);
    for (int i = matched_last + 1; i < frames.size(); i++)
      if (frames[i].required && samples_sent - frames[i].last_sample >= 64)
        fail($sformatf("frame %0d was never marked as a period", frames[i].index));
    $display("FIGURE bin_latency_cycles %0d", latency_max);
    note($sformatf("%s: %0d periods and %0d bins checked, %0d BUSY answers, %0d errors",
                   test_name, periods_checked, latency_count, busy_count, errors));
    if (test_name != "ring_protocol" && periods_checked < 3)
      fail("fewer than three periods checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    wait (settings_ready);
    model_clear();
    case (test_name)
      "workload":        run_workload();
      "throughput":      run_throughput();
      "reset_core":      run_reset_core();
      "reset_smp":       run_reset_smp();
      "reset_ring":      run_reset_ring();
      "table_traffic":   run_table_traffic();
      "control":         run_control();
      "enable_freeze":   run_enable_freeze();
      "misplaced_start": run_misplaced_start();
      "overflow":        run_overflow();
      "extremes":        run_extremes();
      "ring_protocol":   run_ring_protocol();
      default:           fail({"unknown run ", test_name});
    endcase
    repeat (40) @(posedge clk_core);
    finish_run();
  end

endmodule
