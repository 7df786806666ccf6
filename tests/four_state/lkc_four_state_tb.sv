// ===========================================================================
// lkc_four_state_tb.sv  unknown-value check of lkc control outputs
// ===========================================================================

`timescale 1ns/1ps

module lkc_four_state_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real    CORE_HALF    = 3.6495;
  localparam real    SMP_HALF     = 4.0;
  localparam real    RING_HALF    = 20.0;
  localparam int     SYNC_CYCLES  = 4;
  localparam int     PERIODS      = 4;
  localparam [3:0]   NODE_ID      = 4'h5;
  localparam [3:0]   OP_REG_WRITE = 4'h1;
  localparam [7:0]   ADDR_CONTROL = 8'h00;

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================

  logic        clk_core = 1'b0;
  logic        clk_smp  = 1'b0;
  logic        clk_ring = 1'b0;

  logic        rst_core_n = 1'b0;
  logic        rst_smp_n  = 1'b0;
  logic        rst_ring_n = 1'b0;

  logic [11:0] smp_i      = 'x;
  logic [11:0] smp_q      = 'x;
  logic        smp_valid  = 1'b0;
  logic        smp_start  = 1'bx;

  logic [15:0] bin_i;
  logic [15:0] bin_q;
  logic        bin_valid;
  logic        bin_first;
  logic        bin_tick;

  logic [7:0]  ring_in_data  = 'x;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;

  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in   = 'x;
  logic [7:0]  scan_out;

  // Phases are offset so that no two clocks share an edge at the start
  initial begin
    #1.3;
    forever #(CORE_HALF) clk_core = ~clk_core;
  end

  initial begin
    #2.1;
    forever #(SMP_HALF) clk_smp = ~clk_smp;
  end

  initial begin
    #5.7;
    forever #(RING_HALF) clk_ring = ~clk_ring;
  end

`ifdef NETLIST
  lkc dut (
`else
  lkc #(
    .DATA_WIDTH (12)
  ) dut (
`endif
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
    .ring_node_id   (NODE_ID),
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
  // Checkers
  // ==========================================================================

  logic core_armed  = 1'b0;
  logic ring_armed  = 1'b0;
  int   errors      = 0;
  int   core_checks = 0;
  int   ring_checks = 0;

  int   bin_valid_unknown      = 0;
  int   bin_first_unknown      = 0;
  int   bin_tick_unknown       = 0;
  int   scan_out_unknown       = 0;
  int   ring_out_valid_unknown = 0;
  int   ring_out_data_unknown  = 0;

  // The first errors of each output are printed, so that one output that
  // stays unknown cannot hide another
  task automatic report(input string name, input string value, inout int count);
    errors++;
    count++;
    if (count <= 5)
      $display("FOUR-STATE ERROR %0.1f ns: %s = %s", $realtime, name, value);
  endtask

  // Outputs change after the rising edge, so they are sampled at the falling edge
  always @(negedge clk_core) begin
    if (core_armed) begin
      core_checks++;
      if ($isunknown(bin_valid)) report("bin_valid", $sformatf("%b", bin_valid), bin_valid_unknown);
      if ($isunknown(bin_first)) report("bin_first", $sformatf("%b", bin_first), bin_first_unknown);
      if ($isunknown(bin_tick))  report("bin_tick", $sformatf("%b", bin_tick), bin_tick_unknown);
`ifdef NETLIST
      // In a stitched netlist scan_out is the last flop of each chain, which
      // follows functional data and may have no reset, so it is counted
      // and not judged
      if ($isunknown(scan_out))  scan_out_unknown++;
`else
      if ($isunknown(scan_out))  report("scan_out", $sformatf("%b", scan_out), scan_out_unknown);
`endif
    end
  end

  always @(negedge clk_ring) begin
    if (ring_armed) begin
      ring_checks++;
      if ($isunknown(ring_out_valid)) report("ring_out_valid", $sformatf("%b", ring_out_valid), ring_out_valid_unknown);
      if ($isunknown(ring_out_data))  report("ring_out_data", $sformatf("%b", ring_out_data), ring_out_data_unknown);
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Staggered releases between clock edges
  initial begin
    #103.4 rst_ring_n = 1'b1;
  end

  initial begin
    #131.9 rst_core_n = 1'b1;
  end

  initial begin
    #157.3 rst_smp_n = 1'b1;
  end

  initial begin
    wait (rst_core_n);
    repeat (SYNC_CYCLES) @(posedge clk_core);
    core_armed = 1'b1;
  end

  initial begin
    wait (rst_ring_n);
    repeat (SYNC_CYCLES) @(posedge clk_ring);
    ring_armed = 1'b1;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic ring_byte(input logic [7:0] value);
    @(posedge clk_ring);
    #1 ring_in_valid = 1'b1;
    ring_in_data = value;
  endtask

  task automatic ring_idle();
    @(posedge clk_ring);
    #1 ring_in_valid = 1'b0;
    ring_in_data = 'x;
  endtask

  task automatic send_samples(input int count);
    for (int n = 0; n < count; n++) begin
      @(posedge clk_smp);
      #1 smp_valid = 1'b1;
      smp_start = (n % 256) == 0;
      smp_i = 12'($urandom);
      smp_q = 12'($urandom);
    end
    @(posedge clk_smp);
    #1 smp_valid = 1'b0;
    smp_start = 1'bx;
    smp_i = 'x;
    smp_q = 'x;
  endtask

  int         bins_seen  = 0;
  int         firsts     = 0;
  int         ticks      = 0;
  int         ring_bytes = 0;
  logic [7:0] ring_last  = 8'h00;

  always @(posedge clk_core) begin
    if (bin_valid === 1'b1)
      bins_seen++;
    if (bin_first === 1'b1)
      firsts++;
    if (bin_tick === 1'b1)
      ticks++;
  end

  always @(posedge clk_ring) begin
    if (ring_out_valid === 1'b1) begin
      ring_bytes++;
      ring_last = ring_out_data;
    end
  end

  initial begin
    // Idle after reset
    wait (core_armed && ring_armed);
    #3000;
    $display("FOUR-STATE idle: core checks %0d, ring checks %0d, errors %0d",
             core_checks, ring_checks, errors);

    // Enable through a ring REG_WRITE to CONTROL
    ring_byte({NODE_ID, OP_REG_WRITE});
    ring_byte(ADDR_CONTROL);
    ring_byte(8'h01);
    ring_byte(8'h00);
    ring_idle();
    repeat (8) @(posedge clk_ring);

    // Code periods of random samples
    send_samples(PERIODS * 256);
    #4000;

    $display("FOUR-STATE traffic: core checks %0d, ring checks %0d, ring bytes %0d, ticks %0d, bins %0d, first bins %0d",
             core_checks, ring_checks, ring_bytes, ticks, bins_seen, firsts);

    // The write must come back whole with status OK, or CONTROL never enabled
    if (ring_bytes != 4 || ring_last !== 8'h01) begin
      errors++;
      $display("FOUR-STATE ERROR: ring returned %0d bytes, status %h", ring_bytes, ring_last);
    end

    if (bins_seen == 0) begin
      errors++;
      $display("FOUR-STATE ERROR: no bin left the block");
    end

    $display("FOUR-STATE unknown: bin_valid %0d, bin_first %0d, bin_tick %0d, scan_out %0d, ring_out_valid %0d, ring_out_data %0d",
             bin_valid_unknown, bin_first_unknown, bin_tick_unknown, scan_out_unknown,
             ring_out_valid_unknown, ring_out_data_unknown);

    if (errors == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL (%0d errors)", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $display("FOUR-STATE FAIL (timeout)");
    $finish;
  end

endmodule
