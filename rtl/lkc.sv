// ===========================================================================
// lkc.sv  top level of the leakage canceller
// ===========================================================================

module lkc #(
  parameter int DATA_WIDTH = 12
) (
  // Sample domain
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        smp_valid,
  input  logic        smp_start,

  // Core domain
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic [15:0] bin_i,
  output logic [15:0] bin_q,
  output logic        bin_valid,
  output logic        bin_first,
  output logic        bin_tick,

  // Ring domain
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic [3:0]  ring_node_id,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Reset synchronisers
  // ==========================================================================

  logic core_rst_n;
  logic ring_rst_n;
  logic fifo_wr_rst_n;
  logic core_rst_in_ring_n;
  logic ring_rst_in_core_n;
  logic smp_rst_level_n;
  logic core_rst_level_n;
  logic core_rst_released;

  lkc_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  lkc_reset_sync u_reset_ring (
    .clk       (clk_ring),
    .rst_n     (rst_ring_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n)
  );

  // A core reset clears both FIFO sides
  lkc_reset_sync u_reset_fifo_write (
    .clk       (clk_smp),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (fifo_wr_rst_n)
  );

  // Resets read as data in another domain
  lkc_reset_level u_reset_core_in_ring (
    .clk      (clk_ring),
    .rst_n    (rst_core_n),
    .released (),
    .level_n  (core_rst_in_ring_n)
  );

  lkc_reset_level u_reset_ring_in_core (
    .clk      (clk_core),
    .rst_n    (rst_ring_n),
    .released (),
    .level_n  (ring_rst_in_core_n)
  );

  // Resets read as data in their own domain
  // The FIFO pointers take the sample reset as data, and the table write
  // pins the core reset, so both reach them as levels.
  lkc_reset_level u_reset_smp_level (
    .clk      (clk_smp),
    .rst_n    (rst_smp_n),
    .released (),
    .level_n  (smp_rst_level_n)
  );

  lkc_reset_level u_reset_core_level (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .released (core_rst_released),
    .level_n  (core_rst_level_n)
  );

  // ==========================================================================
  // Sample FIFO
  // ==========================================================================

  logic        fifo_overflow;
  logic        fifo_valid;
  logic        fifo_start;
  logic [11:0] fifo_i;
  logic [11:0] fifo_q;

  lkc_sample_fifo u_sample_fifo (
    .clk_smp      (clk_smp),
    .wr_rst_n     (fifo_wr_rst_n),
    .wr_clear_n   (smp_rst_level_n),
    .smp_valid    (smp_valid),
    .smp_start    (smp_start),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .overflow     (fifo_overflow),
    .clk_core     (clk_core),
    .rd_rst_n     (core_rst_n),
    .out_valid    (fifo_valid),
    .out_start    (fifo_start),
    .out_i        (fifo_i),
    .out_q        (fifo_q)
  );

  // ==========================================================================
  // FFT
  // ==========================================================================

  logic                         fft_step;
  logic                         fft_bin;
  logic                         fft_first;
  logic [7:0]                   fft_index;
  logic signed [DATA_WIDTH-1:0] fft_re;
  logic signed [DATA_WIDTH-1:0] fft_im;

  lkc_fft #(
    .DATA_WIDTH (DATA_WIDTH)
  ) u_fft (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (fifo_valid),
    .in_start  (fifo_start),
    .in_i      (fifo_i),
    .in_q      (fifo_q),
    .out_step  (fft_step),
    .out_bin   (fft_bin),
    .out_first (fft_first),
    .out_index (fft_index),
    .out_re    (fft_re),
    .out_im    (fft_im)
  );

  assign bin_tick = fft_bin;

  // ==========================================================================
  // Canceller
  // ==========================================================================

  logic        ctrl_enable;
  logic        ctrl_freeze;
  logic [3:0]  ctrl_shift;
  logic        ctrl_toggle;
  logic        access_req;
  logic [1:0]  access_op;
  logic [7:0]  access_addr;
  logic [31:0] access_data;
  logic        access_ack;
  logic [23:0] result_re;
  logic [23:0] result_im;
  logic [7:0]  result_period;
  logic        result_flag;
  logic        estimate_valid;

  lkc_canceller #(
    .DATA_WIDTH (DATA_WIDTH)
  ) u_canceller (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .rst_level_n        (core_rst_level_n),
    .rst_released       (core_rst_released),
    .scan_en            (scan_en),
    .fft_step           (fft_step),
    .fft_bin            (fft_bin),
    .fft_first          (fft_first),
    .fft_index          (fft_index),
    .fft_re             (fft_re),
    .fft_im             (fft_im),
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
    .bin_valid          (bin_valid),
    .bin_first          (bin_first),
    .bin_i              (bin_i),
    .bin_q              (bin_q)
  );

  // ==========================================================================
  // Ring node
  // ==========================================================================

  lkc_ring_node u_ring_node (
    .clk                (clk_ring),
    .rst_n              (ring_rst_n),
    .ring_node_id       (ring_node_id),
    .ring_in_data       (ring_in_data),
    .ring_in_valid      (ring_in_valid),
    .ring_out_data      (ring_out_data),
    .ring_out_valid     (ring_out_valid),
    .core_rst_in_ring_n (core_rst_in_ring_n),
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
    .fifo_overflow      (fifo_overflow)
  );

  // ==========================================================================
  // Scan ends
  // ==========================================================================

  // Chains are stitched after synthesis, so the outputs are tied here and
  // the inputs wait for the scan insertion to connect them.
  logic [7:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out       = 8'h00;

endmodule
