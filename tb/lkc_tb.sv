// ===========================================================================
// lkc_tb.sv  self-checking top-level testbench of lkc
// ===========================================================================

`timescale 1ns / 1ps

module lkc_tb;

  localparam int W       = 14;
  localparam int NODE_ID = 5;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic        clk_core = 0;
  logic        clk_smp  = 0;
  logic        clk_ring = 0;
  logic        rst_core_n = 0;
  logic        rst_smp_n  = 0;
  logic        rst_ring_n = 0;
  logic [11:0] smp_i = 0;
  logic [11:0] smp_q = 0;
  logic        smp_valid = 0;
  logic        smp_start = 0;
  logic [15:0] bin_i;
  logic [15:0] bin_q;
  logic        bin_valid;
  logic        bin_first;
  logic        bin_tick;
  logic [3:0]  ring_node_id = NODE_ID[3:0];
  logic [7:0]  ring_in_data = 0;
  logic        ring_in_valid = 0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [7:0]  scan_in = 0;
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

  real   core_period = 7.299;
  real   smp_period  = 8.0;
  real   ring_period = 40.0;
  string test_name   = "workload";
  int    errors      = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("period_ns=%f", core_period)) begin end
    if (test_name == "throughput") smp_period = core_period;
    if (test_name == "overflow") smp_period = core_period * 0.75;
  end

  // Clock periods come from plusargs, so the delays are only known at run time
  /* verilator lint_off ZERODLY */
  always #(core_period / 2.0) clk_core = ~clk_core;
  always #(smp_period / 2.0 + 0.013) clk_smp = ~clk_smp;
  always #(ring_period / 2.0) clk_ring = ~clk_ring;
  /* verilator lint_on ZERODLY */

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) $display("ERROR %0t %s", $time, text);
  endfunction

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  function automatic longint sat(input longint v, input int n);
    longint top;
    top = (longint'(1) <<< (n - 1)) - 1;
    if (v > top) return top;
    if (v < -top - 1) return -top - 1;
    return v;
  endfunction

  function automatic longint rnd(input longint v, input int s);
    if (s == 0) return v;
    return (v + (longint'(1) <<< (s - 1))) >>> s;
  endfunction

  function automatic int bitrev(input int p);
    int r;
    r = 0;
    for (int b = 0; b < 8; b++) if (p[b]) r |= 1 << (7 - b);
    return r;
  endfunction

  function automatic longint sext(input longint v, input int n);
    return (v <<< (64 - n)) >>> (64 - n);
  endfunction

  // ==========================================================================
  // FFT frame reference
  // ==========================================================================

  int twiddle_re [256];
  int twiddle_im [256];
  int v_re [256];
  int v_im [256];

  initial begin
    for (int m = 0; m < 256; m++) begin
      twiddle_re[m] = int'($floor($cos(2.0 * 3.14159265358979323846 * m / 256.0) * (2.0 ** (W - 2)) + 0.5));
      twiddle_im[m] = int'($floor(-$sin(2.0 * 3.14159265358979323846 * m / 256.0) * (2.0 ** (W - 2)) + 0.5));
    end
  end

  function automatic void fft_frame();
    int m_size, q_size, a_re, a_im, b_re, b_im, e, m, i0, i1, t;
    longint p_re, p_im;
    for (int s = 1; s <= 4; s++) begin
      m_size = 256 >> (2 * (s - 1));
      q_size = m_size / 4;
      for (int base = 0; base < 256; base += m_size) begin
        // bf2i
        for (int i = 0; i < m_size / 2; i++) begin
          i0 = base + i;
          i1 = i0 + m_size / 2;
          a_re = v_re[i0]; a_im = v_im[i0]; b_re = v_re[i1]; b_im = v_im[i1];
          v_re[i0] = int'(sat(a_re + b_re, W)); v_im[i0] = int'(sat(a_im + b_im, W));
          v_re[i1] = int'(sat(a_re - b_re, W)); v_im[i1] = int'(sat(a_im - b_im, W));
        end

        // rotation by -j
        for (int i = 3 * q_size; i < m_size; i++) begin
          t = v_re[base + i];
          v_re[base + i] = v_im[base + i];
          v_im[base + i] = int'(sat(-t, W));
        end

        // bf2ii
        for (int h = 0; h < 2; h++) begin
          for (int i = 0; i < q_size; i++) begin
            i0 = base + h * m_size / 2 + i;
            i1 = i0 + q_size;
            a_re = v_re[i0]; a_im = v_im[i0]; b_re = v_re[i1]; b_im = v_im[i1];
            v_re[i0] = (a_re + b_re + 1) >>> 1; v_im[i0] = (a_im + b_im + 1) >>> 1;
            v_re[i1] = (a_re - b_re + 1) >>> 1; v_im[i1] = (a_im - b_im + 1) >>> 1;
          end
        end

        // twiddle
        if (s < 4) begin
          for (int q = 0; q < 4; q++) begin
            e = (q == 0) ? 0 : (q == 1) ? 2 : (q == 2) ? 1 : 3;
            for (int i = 0; i < q_size; i++) begin
              m = i * e * (256 / m_size);
              i0 = base + q * q_size + i;
              if (m != 0) begin
                p_re = longint'(v_re[i0]) * twiddle_re[m] - longint'(v_im[i0]) * twiddle_im[m];
                p_im = longint'(v_re[i0]) * twiddle_im[m] + longint'(v_im[i0]) * twiddle_re[m];
                v_re[i0] = int'(sat(rnd(p_re, W - 2), W));
                v_im[i0] = int'(sat(rnd(p_im, W - 2), W));
              end
            end
          end
        end
      end
    end
  endfunction

  // ==========================================================================
  // Transaction reference state
  // ==========================================================================

  class frame_data;
    int y_re [256];
    int y_im [256];
  endclass

  class model_state;
    int e_re   [256];
    int e_im   [256];
    int c_re   [256];
    int c_im   [256];
    int ci_re  [256];
    int ci_im  [256];
    bit flag;
    bit flag_set_next;
    bit previous_enable;
    int ctrl_index;
    int write_index;
    int frame_index;
    int hist_period [4];
    bit hist_flag   [4];
    int hist_re     [4][256];
    int hist_im     [4][256];
    int hist_next;
  endclass

  frame_data  frames [$];
  model_state states [$];

  int ctrl_enable [$];
  int ctrl_freeze [$];
  int ctrl_shift  [$];
  int write_table [$];
  int write_word  [$];
  int write_value [$];
  bit write_optional [$];

  int est_check_period [$];
  int est_check_word   [$];
  int est_check_re     [$];
  int est_check_im     [$];
  bit est_check_flag   [$];

  bit allow_skip      = 0;
  int periods_checked = 0;
  int period_count    = 255;

  initial begin
    model_state s;
    s = new;
    for (int k = 0; k < 256; k++) begin
      s.e_re[k] = 0; s.e_im[k] = 0; s.c_re[k] = 0; s.c_im[k] = 0; s.ci_re[k] = 0; s.ci_im[k] = 0;
    end
    s.flag = 0; s.flag_set_next = 0; s.previous_enable = 0;
    s.ctrl_index = 0; s.write_index = 0; s.frame_index = 0; s.hist_next = 0;
    for (int h = 0; h < 4; h++) s.hist_period[h] = -1;
    states.push_back(s);
    ctrl_enable.push_back(0); ctrl_freeze.push_back(0); ctrl_shift.push_back(4);
  end

  // One period of the canceller for one candidate; returns the first bad bin or -1
  int out_re [256];
  int out_im [256];

  function automatic int run_period(model_state s, int ctrl, int n, frame_data f, bit compare);
    int en, fr, a, k, h;
    longint y_re, y_im, ep_re, ep_im, hr, hi, dr, di, nr, ni, ur, ui, xr, xi, er, ei, o_re, o_im;
    en = ctrl_enable[ctrl]; fr = ctrl_freeze[ctrl]; a = ctrl_shift[ctrl];

    // flag at first bin
    if (s.flag_set_next) s.flag = 1;
    s.flag_set_next = 0;
    if (en != 0 && !s.previous_enable) s.flag = 0;
    h = s.hist_next;
    s.hist_next = (h + 1) % 4;
    s.hist_period[h] = (period_count) & 255;
    s.hist_flag[h] = s.flag;

    for (int p = 0; p < n; p++) begin
      k = bitrev(p);
      y_re = f.y_re[p]; y_im = f.y_im[p];
      ep_re = s.flag ? s.e_re[k] : 0;
      ep_im = s.flag ? s.e_im[k] : 0;
      if (en != 0) begin
        hr = sat(rnd(y_re * s.ci_re[k] - y_im * s.ci_im[k], W - 7), 24);
        hi = sat(rnd(y_re * s.ci_im[k] + y_im * s.ci_re[k], W - 7), 24);
        dr = hr - ep_re; di = hi - ep_im;
        nr = sat(ep_re + rnd(dr, a), 24); ni = sat(ep_im + rnd(di, a), 24);
        ur = (fr == 0) ? nr : ep_re; ui = (fr == 0) ? ni : ep_im;
        er = sat(rnd(ur, 8), 16); ei = sat(rnd(ui, 8), 16);
        xr = rnd(er * s.c_re[k] - ei * s.c_im[k], 12);
        xi = rnd(er * s.c_im[k] + ei * s.c_re[k], 12);
        o_re = sat(y_re - xr, 16); o_im = sat(y_im - xi, 16);
        if (fr == 0) begin
          s.e_re[k] = int'(nr); s.e_im[k] = int'(ni);
        end
      end else begin
        ur = ep_re; ui = ep_im; o_re = y_re; o_im = y_im;
      end
      s.hist_re[h][k] = s.flag ? int'(ur) : 0;
      s.hist_im[h][k] = s.flag ? int'(ui) : 0;
      if (compare && (o_re != longint'(out_re[p]) || o_im != longint'(out_im[p]))) return p;
    end
    if (n == 256 && en != 0 && fr == 0) s.flag_set_next = 1;
    s.previous_enable = (en != 0);
    s.ctrl_index = ctrl;
    return -1;
  endfunction

  function automatic void apply_write(model_state s, int index);
    int k;
    k = write_word[index];
    if (write_table[index] == 0) begin
      s.c_re[k] = int'(sext(write_value[index] & 16'hffff, 16));
      s.c_im[k] = int'(sext((write_value[index] >> 16) & 16'hffff, 16));
    end else begin
      s.ci_re[k] = int'(sext(write_value[index] & 16'hffff, 16));
      s.ci_im[k] = int'(sext((write_value[index] >> 16) & 16'hffff, 16));
    end
  endfunction

  // Every candidate of control value, pending write and frame is tried, and the matching ones live on
  function automatic void finish_period(int n);
    model_state next [$];
    model_state s, c;
    int bad, best_bad, last_frame, skips;
    bit seen;
    best_bad = 999;
    foreach (states[b]) begin
      s = states[b];
      last_frame = s.frame_index + (allow_skip ? 3 : 0);
      if (last_frame > frames.size() - 1) last_frame = frames.size() - 1;
      for (int ctrl = s.ctrl_index; ctrl < ctrl_enable.size(); ctrl++) begin
        for (int wopt = 0; wopt < 4; wopt++) begin
          if (wopt == 1 && s.write_index + 1 > write_table.size()) continue;
          if (wopt == 2 && (s.write_index + 1 > write_table.size() || !write_optional[s.write_index])) continue;
          if (wopt == 3 && s.write_index + 2 > write_table.size()) continue;
          for (int fi = s.frame_index; fi <= last_frame; fi++) begin
            c = new s;
            if (wopt == 1 || wopt == 3) apply_write(c, c.write_index);
            if (wopt == 3) apply_write(c, c.write_index + 1);
            if (wopt == 1 || wopt == 2) c.write_index += 1;
            if (wopt == 3) c.write_index += 2;
            bad = run_period(c, ctrl, n, frames[fi], 1);
            if (bad < 0) begin
              c.frame_index = fi + 1;
              seen = 0;
              foreach (next[j]) if (next[j].ctrl_index == c.ctrl_index && next[j].write_index == c.write_index && next[j].frame_index == c.frame_index) seen = 1;
              if (!seen && next.size() < 16) next.push_back(c);
            end else if (bad < best_bad) begin
              best_bad = bad;
            end
          end
        end
      end
    end
    periods_checked++;
    if (next.size() == 0) begin
      fail($sformatf("period %0d (%0d bins): no reference candidate matches, first bad bin position %0d got %0d,%0d",
                     period_count, n, best_bad, best_bad < 256 ? out_re[best_bad] : 0, best_bad < 256 ? out_im[best_bad] : 0));
      s = states[0];
      if (s.frame_index < frames.size()) begin
        c = new s;
        bad = run_period(c, s.ctrl_index, n, frames[s.frame_index], 0);
        c.frame_index += 1;
        next.push_back(c);
      end else begin
        next.push_back(s);
      end
    end
    states = next;
    resolve_estimates();
  endfunction

  function automatic void resolve_estimates();
    bit found, known;
    int i;
    i = 0;
    while (i < est_check_period.size()) begin
      found = 0; known = 0;
      foreach (states[b])
        for (int h = 0; h < 4; h++)
          if (states[b].hist_period[h] == est_check_period[i]) begin
            known = 1;
            if (states[b].hist_flag[h] == est_check_flag[i] &&
                sext(states[b].hist_re[h][est_check_word[i]], 24) == sext(est_check_re[i], 24) &&
                sext(states[b].hist_im[h][est_check_word[i]], 24) == sext(est_check_im[i], 24)) found = 1;
          end
      if (known) begin
        if (!found) fail($sformatf("estimate read word %0d period %0d: got %0h,%0h flag %0d",
                                   est_check_word[i], est_check_period[i], est_check_re[i], est_check_im[i], est_check_flag[i]));
        est_check_period.delete(i); est_check_word.delete(i); est_check_re.delete(i);
        est_check_im.delete(i); est_check_flag.delete(i);
      end else begin
        i++;
      end
    end
  endfunction

  function automatic void core_reset_model();
    foreach (states[b]) begin
      states[b].flag = 0;
      states[b].flag_set_next = 0;
      states[b].previous_enable = 0;
      states[b].frame_index = frames.size();
    end
    period_count = 255;

    // The core's pending control bits after a core reset are not fixed, so both are allowed
    ctrl_enable.push_back(0); ctrl_freeze.push_back(0); ctrl_shift.push_back(4);
    ctrl_enable.push_back(ctrl_enable[ctrl_enable.size() - 2]);
    ctrl_freeze.push_back(ctrl_freeze[ctrl_freeze.size() - 2]);
    ctrl_shift.push_back(ctrl_shift[ctrl_shift.size() - 2]);
  endfunction

  // ==========================================================================
  // Sample source and frame builder
  // ==========================================================================

  bit smp_run        = 0;
  int smp_mode       = 0;
  int smp_position   = 0;
  bit misplace_req   = 0;
  int leak_re [256];
  int leak_im [256];
  int noise          = 64;

  initial begin
    for (int n = 0; n < 256; n++) begin
      leak_re[n] = $urandom_range(1, 0) ? 600 : -600;
      leak_im[n] = $urandom_range(1, 0) ? 300 : -300;
    end
  end

  function automatic int sample_value(int base, bit imag);
    int v;
    case (smp_mode)
      1: v = imag ? -2048 : 2047;
      2: v = 0;
      3: v = $urandom_range(1, 0) ? 2047 : -2048;
      default: v = base + int'($urandom_range(2 * noise, 0)) - noise;
    endcase
    return v;
  endfunction

  always @(posedge clk_smp) begin
    if (smp_run) begin
      smp_valid <= 1;
      smp_start <= (smp_position == 0);
      smp_i <= 12'(sample_value(leak_re[smp_position], 0));
      smp_q <= 12'(sample_value(leak_im[smp_position], 1));
      smp_position <= (smp_position + 1) % 256;
      if (misplace_req && smp_position == 100) begin
        smp_start <= 1;
        smp_position <= 1;
        misplace_req <= 0;
      end
    end else begin
      smp_valid <= 0;
      smp_start <= 0;
    end
  end

  int  build_count = -1;
  bit  core_in_reset_seen = 0;

  always @(posedge clk_smp) begin
    if (!rst_smp_n || !rst_core_n) begin
      build_count = -1;
    end else if (smp_valid) begin
      if (smp_start) build_count = 0;
      if (build_count >= 0) begin
        v_re[build_count] = int'(sext(longint'(smp_i), 12));
        v_im[build_count] = int'(sext(longint'(smp_q), 12));
        build_count++;
        if (build_count == 256) begin
          frame_data f;
          fft_frame();
          f = new;
          f.y_re = v_re;
          f.y_im = v_im;
          frames.push_back(f);
          build_count = -1;
        end
      end
    end
  end

  // ==========================================================================
  // Bin monitor, latency and period length
  // ==========================================================================

  longint core_cycle     = 0;
  longint tick_times [$];
  int     latency_max    = 0;
  int     bins_in_period = 0;
  bit     period_open    = 0;
  longint last_first     = -1;
  int     period_cycles  = 0;
  int     period_min     = 1 << 30;
  bit     core_was_reset = 1;

  always @(posedge clk_core) begin
    core_cycle++;
    if (!rst_core_n) begin
      if (!core_was_reset) begin
        if (period_open && bins_in_period > 0 && bins_in_period < 256) finish_period(bins_in_period);
        period_open = 0;
        bins_in_period = 0;
        tick_times.delete();
        last_first = -1;
        core_reset_model();
      end
      core_was_reset = 1;
      if (bin_valid || bin_tick) fail("bin_valid or bin_tick during core reset");
    end else begin
      core_was_reset = 0;
      if (bin_tick) tick_times.push_back(core_cycle);
      if (bin_valid) begin
        if (tick_times.size() == 0) begin
          fail("bin_valid without bin_tick");
        end else begin
          int latency;
          latency = int'(core_cycle - tick_times.pop_front());
          if (latency > latency_max) latency_max = latency;
          if (latency != 7) fail($sformatf("bin latency %0d cycles", latency));
        end
        if (bin_first) begin
          if (period_open && bins_in_period < 256) finish_period(bins_in_period);
          period_count = (period_count + 1) & 255;
          if (last_first >= 0) begin
            period_cycles = int'(core_cycle - last_first);
            if (period_cycles < period_min) period_min = period_cycles;
          end
          last_first = core_cycle;
          period_open = 1;
          bins_in_period = 0;
        end
        if (!period_open) begin
          fail("bin_valid before any bin_first");
        end else begin
          out_re[bins_in_period] = int'(sext(longint'(bin_i), 16));
          out_im[bins_in_period] = int'(sext(longint'(bin_q), 16));
          bins_in_period++;
          if (bins_in_period == 256) begin
            finish_period(256);
            period_open = 0;
          end
        end
      end
      if (tick_times.size() > 8) fail("bin_tick without bin_valid");
    end
  end

  // ==========================================================================
  // Ring driver and monitor
  // ==========================================================================

  localparam int OP_REG_WRITE = 1;
  localparam int OP_REG_READ  = 2;
  localparam int OP_LOAD_C    = 3;
  localparam int OP_LOAD_CINV = 4;
  localparam int OP_READ_EST  = 5;

  localparam int ST_NONE = 0;
  localparam int ST_OK   = 1;
  localparam int ST_BUSY = 2;
  localparam int ST_CORE = 3;
  localparam int ST_BAD  = 4;

  bit [7:0] ring_out_bytes [$];
  bit [8:0] ring_in_delay [2];
  bit       ring_delay_check = 0;
  int       busy_count = 0;
  int       ctrl_reg   = 0;
  int       shift_reg  = 4;

  always @(posedge clk_ring) begin
    if (ring_out_valid) ring_out_bytes.push_back(ring_out_data);
    if (!rst_ring_n && ring_out_valid) fail("ring_out_valid during ring reset");
    if (ring_delay_check && rst_ring_n && ring_out_valid != ring_in_delay[1][8])
      fail("ring byte not forwarded exactly two cycles later");
    ring_in_delay[1] = ring_in_delay[0];
    ring_in_delay[0] = {ring_in_valid, ring_in_data};
  end

  // Sends one packet and returns what came back; the last sent byte is followed by idle cycles
  task automatic ring_send(input bit [7:0] bytes [$], output bit [7:0] reply [$]);
    ring_out_bytes.delete();
    foreach (bytes[i]) begin
      @(posedge clk_ring);
      #1;
      ring_in_data  = bytes[i];
      ring_in_valid = 1;
    end
    @(posedge clk_ring);
    #1;
    ring_in_valid = 0;
    ring_in_data  = 0;
    repeat (4) @(posedge clk_ring);
    reply = ring_out_bytes;
  endtask

  task automatic ring_packet(input int node, input int op, input bit [7:0] body [$], output int status,
                             output int data);
    bit [7:0] bytes [$];
    bit [7:0] reply [$];
    bytes.push_back({node[3:0], op[3:0]});
    foreach (body[i]) bytes.push_back(body[i]);
    bytes.push_back(8'h00);
    ring_send(bytes, reply);
    status = -1;
    data = 0;
    if (reply.size() != bytes.size()) begin
      fail($sformatf("ring packet op %0d: %0d bytes sent, %0d returned", op, bytes.size(), reply.size()));
      return;
    end
    for (int i = 0; i < bytes.size() - 1; i++)
      if (reply[i] != bytes[i] && !(node == NODE_ID && op == OP_REG_READ && i == 2))
        fail($sformatf("ring packet op %0d byte %0d changed to %0h", op, i, reply[i]));
    status = reply[bytes.size() - 1];
    if (op == OP_REG_READ) data = reply[2];
    if (node != NODE_ID && status != ST_NONE) fail("packet for another node was answered");
  endtask

  task automatic reg_write(input int address, input int value, input int expect_status);
    int status, data;
    bit [7:0] body [$];
    body = '{address[7:0], value[7:0]};
    ring_packet(NODE_ID, OP_REG_WRITE, body, status, data);
    if (status != expect_status) fail($sformatf("REG_WRITE %0h=%0h status %0d", address, value, status));
    if (status == ST_OK && (address == 0 || address == 1)) begin
      if (address == 0) ctrl_reg = value & 3;
      if (address == 1) shift_reg = value & 15;
      ctrl_enable.push_back(ctrl_reg & 1);
      ctrl_freeze.push_back((ctrl_reg >> 1) & 1);
      ctrl_shift.push_back(shift_reg);
    end
  endtask

  task automatic reg_read(input int address, output int value);
    int status;
    bit [7:0] body [$];
    body = '{address[7:0], 8'h00};
    ring_packet(NODE_ID, OP_REG_READ, body, status, value);
    if (status != ST_OK) fail($sformatf("REG_READ %0h status %0d", address, status));
  endtask

  task automatic table_load(input int table_id, input int word, input int value);
    int status, data, index;
    bit [7:0] body [$];
    body = '{word[7:0], value[7:0], value[15:8], value[23:16], value[31:24]};
    for (int attempt = 0; attempt < 200; attempt++) begin
      index = write_table.size();
      write_table.push_back(table_id);
      write_word.push_back(word);
      write_value.push_back(value);
      write_optional.push_back(1);
      ring_packet(NODE_ID, table_id == 0 ? OP_LOAD_C : OP_LOAD_CINV, body, status, data);
      if (status == ST_OK) begin
        write_optional[index] = 0;
        return;
      end
      if (status == ST_BUSY) busy_count++;
      else if (status != ST_CORE) fail($sformatf("table load status %0d", status));
      repeat (4) @(posedge clk_ring);
    end
    fail("table load never accepted");
  endtask

  // Estimate read and its check against the reference at the served period
  task automatic estimate_read(input int word);
    int status, data, value, period, re, im;
    bit [7:0] body [$];
    body = '{word[7:0]};
    for (int attempt = 0; attempt < 200; attempt++) begin
      ring_packet(NODE_ID, OP_READ_EST, body, status, data);
      if (status == ST_OK) break;
      if (status == ST_BUSY) busy_count++;
      repeat (4) @(posedge clk_ring);
    end
    if (status != ST_OK) begin
      fail("estimate read never accepted");
      return;
    end
    for (int poll = 0; poll < 100; poll++) begin
      reg_read(2, value);
      if (value[1]) break;
    end
    if (!value[1]) begin
      fail("estimate read never completed");
      return;
    end
    reg_read(3, period);
    re = 0; im = 0;
    for (int b = 0; b < 3; b++) begin
      reg_read(4 + b, data); re |= data << (8 * b);
      reg_read(7 + b, data); im |= data << (8 * b);
    end
    reg_read(10, data);
    if (data != word) fail($sformatf("EST_ADDR %0d, expected %0d", data, word));
    est_check_period.push_back(period);
    est_check_word.push_back(word);
    est_check_re.push_back(re);
    est_check_im.push_back(im);
    est_check_flag.push_back(value[5]);
  endtask

  // Tables scaled so that Cinv is near 2^27 / C
  int table_c  [256];
  int table_ci [256];

  task automatic load_tables(input bit extreme);
    int cr, ci, mag, ir, ii;
    for (int k = 0; k < 256; k++) begin
      if (extreme) begin
        cr = (k % 2) ? 32767 : -32768; ci = (k % 3) ? -32768 : 32767;
        ir = cr; ii = ci;
      end else begin
        cr = int'($urandom_range(8000, 0)) - 4000; ci = int'($urandom_range(8000, 0)) - 4000;
        mag = cr * cr + ci * ci + 1000;
        ir = int'((longint'(cr) <<< 27) / mag) >>> 12;
        ii = int'(-(longint'(ci) <<< 27) / mag) >>> 12;
        ir = int'(sat(ir, 16)); ii = int'(sat(ii, 16));
      end
      table_c[k]  = (cr & 16'hffff) | ((ci & 16'hffff) << 16);
      table_ci[k] = (ir & 16'hffff) | ((ii & 16'hffff) << 16);
      table_load(0, k, table_c[k]);
      table_load(1, k, table_ci[k]);
    end
  endtask

  // ==========================================================================
  // Common sequences
  // ==========================================================================

  task automatic wait_periods(input int count);
    int target;
    target = periods_checked + count;
    while (periods_checked < target) @(posedge clk_core);
  endtask

  task automatic start_up();
    ring_delay_check = 0;
    repeat (5) @(posedge clk_ring);
    rst_ring_n = 1;
    @(posedge clk_smp);
    rst_smp_n = 1;
    @(posedge clk_core);
    rst_core_n = 1;
    repeat (4) @(posedge clk_ring);
    ring_delay_check = 1;
  endtask

  task automatic check_register(input int address, input int expected);
    int value;
    reg_read(address, value);
    if (value != expected) fail($sformatf("register %0h reads %0h, expected %0h", address, value, expected));
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Reference self-test against a direct DFT scaled by 1/16
  task automatic run_debug();
    int xr [256], xi [256];
    real dr, di, worst, err;
    worst = 0;
    for (int trial = 0; trial < 4; trial++) begin
      for (int n = 0; n < 256; n++) begin
        xr[n] = int'($urandom_range(800, 0)) - 400;
        xi[n] = int'($urandom_range(800, 0)) - 400;
        v_re[n] = xr[n]; v_im[n] = xi[n];
      end
      fft_frame();
      for (int p = 0; p < 256; p++) begin
        dr = 0; di = 0;
        for (int n = 0; n < 256; n++) begin
          dr += xr[n] * $cos(2.0 * 3.14159265358979323846 * n * bitrev(p) / 256.0) + xi[n] * $sin(2.0 * 3.14159265358979323846 * n * bitrev(p) / 256.0);
          di += xi[n] * $cos(2.0 * 3.14159265358979323846 * n * bitrev(p) / 256.0) - xr[n] * $sin(2.0 * 3.14159265358979323846 * n * bitrev(p) / 256.0);
        end
        err = (v_re[p] - dr / 16.0) ** 2 + (v_im[p] - di / 16.0) ** 2;
        if (err > worst) worst = err;
      end
    end
    $display("FFT reference against DFT/16: worst error %0.2f LSB", $sqrt(worst));
    if ($sqrt(worst) > 4.0) fail("FFT reference differs from DFT/16");
    if (sat(40000, 16) != 32767 || sat(-40000, 16) != -32768 || rnd(-3, 1) != -1 || rnd(3, 1) != 2 || bitrev(1) != 128)
      fail("helper function self-test");
  endtask

  task automatic run_workload();
    // stopped-stream loads, then the sustained stream with smoother and read-back
    start_up();
    load_tables(0);
    reg_write(1, 3, ST_OK);
    reg_write(0, 1, ST_OK);
    smp_run = 1;
    wait_periods(4);
    estimate_read(17);
    wait_periods(8);
    estimate_read(200);
    wait_periods(2);
  endtask

  task automatic run_throughput();
    // sample clock at the core period, one ring access completing mid-stream
    start_up();
    smp_run = 1;
    wait_periods(3);
    estimate_read(5);
    table_load(1, 9, 32'h0100_0200);
    wait_periods(3);
    $display("FIGURE period_cycles %0d", period_min);
    if (period_min != 256) fail($sformatf("period %0d cycles", period_min));
  endtask

  task automatic run_reset_core();
    // core reset mid-traffic: marking from the first complete frame, flag cleared, tables kept
    int status, data;
    allow_skip = 1;
    start_up();
    load_tables(0);
    reg_write(0, 1, ST_OK);
    smp_run = 1;
    wait_periods(4);
    repeat (100) @(posedge clk_core);
    rst_core_n = 0;
    repeat (30) @(posedge clk_core);
    fork
      begin
        @(posedge clk_core);
        rst_core_n = 1;
      end
      begin
        // access while the core is in reset, then at the release
        bit [7:0] body [$];
        body = '{8'd3};
        ring_packet(NODE_ID, OP_READ_EST, body, status, data);
        if (status != ST_CORE && status != ST_OK) fail($sformatf("READ_EST around core reset status %0d", status));
      end
    join
    reg_write(0, 1, ST_OK);
    wait_periods(5);
    estimate_read(40);
    wait_periods(2);
  endtask

  task automatic run_reset_smp();
    // sample reset mid-traffic: core and ring state stay
    allow_skip = 1;
    start_up();
    smp_run = 1;
    wait_periods(3);
    repeat (77) @(posedge clk_smp);
    rst_smp_n = 0;
    repeat (20) @(posedge clk_smp);
    rst_smp_n = 1;
    check_register(0, 0);
    wait_periods(4);
  endtask

  task automatic run_reset_ring();
    // ring reset mid-packet and between a load and its service; node waits for idle, then BUSY until the link is idle
    int status, data, value;
    bit [7:0] body [$];
    bit [7:0] reply [$];
    allow_skip = 1;
    start_up();
    load_tables(0);
    reg_write(1, 2, ST_OK);
    reg_write(0, 1, ST_OK);
    smp_run = 1;
    wait_periods(3);
    fork
      table_load(1, 37, 32'h1234_5678);
      begin
        repeat (8) @(posedge clk_ring);
        ring_delay_check = 0;
        rst_ring_n = 0;
        ctrl_reg = 0; shift_reg = 4;
        ctrl_enable.push_back(0); ctrl_freeze.push_back(0); ctrl_shift.push_back(4);
        repeat (3) @(posedge clk_ring);
        rst_ring_n = 1;
      end
    join_any
    disable fork;
    write_optional[write_optional.size() - 1] = 1;

    // a packet starting in the first cycle after the reset must not be taken
    body = '{8'h00, 8'h00};
    ring_out_bytes.delete();
    ring_send('{8'(NODE_ID << 4 | OP_REG_READ), 8'h00, 8'h00, 8'h00}, reply);
    ring_delay_check = 1;
    if (reply.size() != 0) fail("node forwarded bytes before an idle cycle after ring reset");
    check_register(0, 0);
    check_register(1, 4);
    for (int attempt = 0; attempt < 50; attempt++) begin
      ring_packet(NODE_ID, OP_LOAD_CINV, '{8'd0, 8'h11, 8'h22, 8'h33, 8'h44}, status, data);
      if (status == ST_OK) break;
      if (status != ST_BUSY) fail($sformatf("load after ring reset status %0d", status));
    end
    write_table.push_back(1); write_word.push_back(0); write_value.push_back(32'h4433_2211); write_optional.push_back(0);
    reg_write(0, 1, ST_OK);
    wait_periods(5);
    estimate_read(37);
    estimate_read(0);
    wait_periods(2);
  endtask

  task automatic run_table_traffic();
    // mid-stream loads with BUSY retry, read-back, another node's packet, stopped-stream access
    int status, data;
    start_up();
    load_tables(0);
    reg_write(1, 4, ST_OK);
    reg_write(0, 1, ST_OK);
    smp_run = 1;
    wait_periods(3);
    for (int i = 0; i < 6; i++) begin
      table_load(i % 2, 10 * i + 3, $urandom);
      estimate_read(10 * i + 3);
    end
    ring_packet(NODE_ID ^ 1, OP_LOAD_C, '{8'd3, 8'h0, 8'h0, 8'h0, 8'h0}, status, data);
    ring_packet(NODE_ID, 4'hE, '{8'd3, 8'h0, 8'h0, 8'h0, 8'h0}, status, data);
    if (status != ST_NONE) fail("unknown operation was answered");
    wait_periods(3);
    if (busy_count == 0) fail("no BUSY seen on back-to-back accesses");
    smp_run = 0;
    repeat (1200) @(posedge clk_core);
    estimate_read(bitrev(0));
    table_load(0, bitrev(0), 32'h0040_0400);
    smp_run = 1;
    wait_periods(4);
  endtask

  task automatic run_control();
    // enable, freeze and shift changes mid-stream; shift 0 and 8; refused 9; packet framing
    int status, data;
    bit [7:0] reply [$];
    allow_skip = 0;
    start_up();
    load_tables(0);
    smp_run = 1;
    reg_write(1, 0, ST_OK);
    reg_write(0, 1, ST_OK);
    wait_periods(3);
    reg_write(0, 3, ST_OK);
    wait_periods(2);
    reg_write(0, 1, ST_OK);
    reg_write(1, 8, ST_OK);
    wait_periods(3);
    reg_write(1, 9, ST_BAD);
    check_register(1, 8);
    reg_write(0, 0, ST_OK);
    wait_periods(2);
    reg_write(0, 3, ST_OK);
    wait_periods(2);
    reg_write(2, 1, ST_BAD);
    reg_read(12, data);

    // short packet, over-long packet
    ring_send('{8'(NODE_ID << 4 | OP_REG_WRITE), 8'h00}, reply);
    if (reply.size() != 2) fail("short packet not forwarded");
    check_register(0, 3);
    ring_send('{8'(NODE_ID << 4 | OP_REG_READ), 8'h01, 8'h00, 8'h00, 8'hA5, 8'h5A}, reply);
    if (reply.size() != 6 || reply[2] != 8 || reply[3] != ST_OK || reply[4] != 8'hA5 || reply[5] != 8'h5A)
      fail("over-long packet handled wrongly");
    wait_periods(2);
  endtask

  task automatic run_misplaced_start();
    allow_skip = 1;
    start_up();
    smp_run = 1;
    wait_periods(3);
    misplace_req = 1;
    wait_periods(4);
  endtask

  task automatic run_overflow();
    int value;
    allow_skip = 1;
    start_up();
    smp_run = 1;
    repeat (3000) @(posedge clk_core);
    smp_run = 0;
    reg_read(2, value);
    if (!value[4]) fail("FIFO overflow bit not set");
    rst_smp_n = 0;
    repeat (5) @(posedge clk_smp);
    rst_smp_n = 1;
    repeat (10) @(posedge clk_ring);
    reg_read(2, value);
    if (value[4]) fail("FIFO overflow bit not cleared by sample reset");
  endtask

  task automatic run_extremes();
    start_up();
    load_tables(1);
    reg_write(1, 0, ST_OK);
    reg_write(0, 1, ST_OK);
    smp_mode = 1;
    smp_run = 1;
    wait_periods(3);
    smp_mode = 3;
    wait_periods(3);
    smp_mode = 2;
    wait_periods(3);
  endtask

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================

  initial begin
    #1;
    fork
      begin
        case (test_name)
          "debug":           run_debug();
          "workload":        run_workload();
          "throughput":      run_throughput();
          "reset_core":      run_reset_core();
          "reset_smp":       run_reset_smp();
          "reset_ring":      run_reset_ring();
          "table_traffic":   run_table_traffic();
          "control":         run_control();
          "misplaced_start": run_misplaced_start();
          "overflow":        run_overflow();
          "extremes":        run_extremes();
          default:           fail({"unknown run ", test_name});
        endcase
      end
      begin
        #(3000000.0);
        fail("watchdog expired");
      end
    join_any
    if (test_name != "debug") begin
      $display("FIGURE bin_latency_cycles %0d", latency_max);
      if (periods_checked == 0 && test_name != "overflow") fail("no period checked");
      if (est_check_period.size() != 0) fail("estimate read not matched to a checked period");
    end
    $display("periods checked %0d, errors %0d", periods_checked, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
