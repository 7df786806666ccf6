// ===========================================================================
// lkc_reset_crossing_tb.sv  resets of one domain read in another
// ===========================================================================

`timescale 1ps/1ps

module lkc_reset_crossing_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Times are in picoseconds. The core clock is high for 3649 ps and low for
  // 3650 ps, because 7299 ps cannot be split into two equal whole halves.
  localparam longint CORE_HIGH    = 3649;
  localparam longint CORE_LOW     = 3650;
  localparam longint CORE_PERIOD  = CORE_HIGH + CORE_LOW;
  localparam longint SMP_HALF     = 4000;
  localparam longint RING_HALF    = 20000;
  localparam longint RING_PERIOD  = 2 * RING_HALF;
  localparam longint INPUT_DELAY  = 1000;
  localparam int     POINTS       = 40;
  localparam int     WIDTHS       = 6;
  localparam int     CODE_LENGTH  = 256;
  localparam int     SETTLE_EDGES = 8;
  localparam int     STREAM_LIMIT = 3 * CODE_LENGTH * 2;
  localparam int     REPORT_LIMIT = 5;

  localparam int SAMPLE_CHECK = 0;
  localparam int CORE_CHECK   = 1;
  localparam int RING_CHECK   = 2;
  localparam int CHECKS       = 3;
  localparam int MODES        = 2;

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================

  logic        clk_core   = 1'b0;
  logic        clk_smp    = 1'b0;
  logic        clk_ring   = 1'b0;

  logic        rst_core_n = 1'b0;
  logic        rst_smp_n  = 1'b0;
  logic        rst_ring_n = 1'b0;

  logic [11:0] smp_i      = '0;
  logic [11:0] smp_q      = '0;
  logic        smp_valid  = 1'b0;
  logic        smp_start  = 1'b0;

  logic [15:0] bin_i;
  logic [15:0] bin_q;
  logic        bin_valid;
  logic        bin_first;
  logic        bin_tick;

  logic [7:0]  ring_in_data  = '0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;

  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in   = '0;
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
    .ring_node_id   (4'h5),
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
  // Watched signals
  // ==========================================================================

  logic fifo_valid;
  logic fifo_start;
  logic core_rst_in_ring_n;
  logic ring_rst_in_core_n;

  assign fifo_valid         = dut.u_sample_fifo.out_valid;
  assign fifo_start         = dut.u_sample_fifo.out_start;
  assign core_rst_in_ring_n = dut.u_ring_node.core_rst_in_ring_n;
  assign ring_rst_in_core_n = dut.u_canceller.u_table_access.ring_rst_in_core_n;

  // ==========================================================================
  // Clock generators
  // ==========================================================================

  // Each generator notes the time of its rising edge, and the level of the
  // watched signal just before it, in the same step as the edge and ahead
  // of every process that the edge wakes.
  realtime core_edge_time = -1.0;
  realtime ring_edge_time = -1.0;
  int      ring_low_edges = 0;
  int      core_low_edges = 0;

  initial begin
    #1300;
    forever begin
      if (ring_rst_in_core_n !== 1'b1)
        core_low_edges++;
      core_edge_time = $realtime;
      clk_core = 1'b1;
      #(CORE_HIGH);
      clk_core = 1'b0;
      #(CORE_LOW);
    end
  end

  initial begin
    #2100;
    forever #(SMP_HALF) clk_smp = ~clk_smp;
  end

  initial begin
    #5700;
    forever begin
      if (core_rst_in_ring_n !== 1'b1)
        ring_low_edges++;
      ring_edge_time = $realtime;
      clk_ring = 1'b1;
      #(RING_HALF);
      clk_ring = 1'b0;
      #(RING_HALF);
    end
  end

  // ==========================================================================
  // Sample stream
  // ==========================================================================

  int sample_count = 0;

  initial begin
    wait (rst_smp_n);
    forever begin
      @(posedge clk_smp);
      #(INPUT_DELAY);
      smp_valid = 1'b1;
      smp_start = (sample_count % CODE_LENGTH) == 0;
      smp_i     = 12'($urandom);
      smp_q     = 12'($urandom);
      sample_count++;
    end
  end

  // ==========================================================================
  // Change checkers
  // ==========================================================================

  string check_name [CHECKS] = '{"sample reset to FIFO read side",
                                  "core reset to ring node",
                                  "ring reset to core"};
  string clock_name [CHECKS] = '{"clk_core", "clk_ring", "clk_core"};
  string mode_name  [MODES]  = '{"functional", "test_mode"};

  logic armed = 1'b0;
  int   check = SAMPLE_CHECK;
  int   mode  = 0;

  int pulses  [CHECKS][MODES];
  int changes [CHECKS][MODES];
  int between [CHECKS][MODES];
  int taken   [CHECKS][MODES];
  int stuck   [CHECKS][MODES];

  // A change in the step of the sampling edge counts as at the edge. The
  // next edge is accepted too, for a change that runs ahead of the
  // generator in that step.
  task automatic judge(input int owner, input string name, input logic value, input realtime edge_time,
                       input longint period);
    changes[owner][mode]++;
    if ($realtime != edge_time && $realtime != edge_time + period) begin
      between[owner][mode]++;
      if (between[owner][mode] <= REPORT_LIMIT)
        $display("RESET-CROSSING ERROR %0.3f ns, %s: %s changed to %b %0.3f ns after the %s edge",
                 $realtime / 1000.0, mode_name[mode], name, value,
                 ($realtime - edge_time) / 1000.0, clock_name[owner]);
    end
  endtask

  // Not judged while the core reset is low, which clears the read side at
  // once together with the FFT
  always @(fifo_valid) begin
    if (armed && rst_core_n === 1'b1)
      judge(SAMPLE_CHECK, "out_valid", fifo_valid, core_edge_time, CORE_PERIOD);
  end

  always @(fifo_start) begin
    if (armed && rst_core_n === 1'b1)
      judge(SAMPLE_CHECK, "out_start", fifo_start, core_edge_time, CORE_PERIOD);
  end

  always @(core_rst_in_ring_n) begin
    if (armed)
      judge(CORE_CHECK, "core_rst_in_ring_n", core_rst_in_ring_n, ring_edge_time, RING_PERIOD);
  end

  always @(ring_rst_in_core_n) begin
    if (armed)
      judge(RING_CHECK, "ring_rst_in_core_n", ring_rst_in_core_n, core_edge_time, CORE_PERIOD);
  end

  // ==========================================================================
  // Stimulus reaching the block
  // ==========================================================================

  // The sample and core resets reach the FIFO through a gate, which must
  // fall in the step of the pin. A pulse lost on the way would pass the
  // checks above without testing anything.
  realtime pin_fall_time = -1.0;
  int      gate_falls [CHECKS][MODES];

  always @(negedge dut.fifo_rst_n) begin
    if (armed && $realtime == pin_fall_time)
      gate_falls[check][mode]++;
  end

  // ==========================================================================
  // Pulses
  // ==========================================================================

  task automatic sampling_edge(input int owner);
    if (owner == CORE_CHECK)
      @(posedge clk_ring);
    else
      @(posedge clk_core);
  endtask

  function automatic longint sampling_period(input int owner);
    sampling_period = (owner == CORE_CHECK) ? RING_PERIOD : CORE_PERIOD;
  endfunction

  // Assertion points across one period, with one picosecond either side of
  // the rising edge and the edge itself
  function automatic longint point_offset(input longint period, input int point);
    if (point == 0)
      point_offset = 0;
    else if (point == 1)
      point_offset = 1;
    else if (point == POINTS + 1)
      point_offset = period - 1;
    else
      point_offset = ((point - 1) * period) / POINTS;
  endfunction

  // Widths of one picosecond, a third of a period, one period less and more
  // one picosecond, and two and a half periods. The releases then fall
  // before, on and after the edge too.
  function automatic longint pulse_width(input longint period, input int index);
    case (index)
      0:       pulse_width = 1;
      1:       pulse_width = period / 3;
      2:       pulse_width = period - 1;
      3:       pulse_width = period;
      4:       pulse_width = period + 1;
      default: pulse_width = (5 * period) / 2;
    endcase
  endfunction

  // The read side restarts at the first start sample after the reset, so the
  // next pulse waits for the stream to reach the FFT again
  task automatic wait_for_stream(input int owner);
    int edges = 0;
    while (fifo_valid !== 1'b1 && edges < STREAM_LIMIT) begin
      @(posedge clk_core);
      edges++;
    end
    if (fifo_valid !== 1'b1) begin
      stuck[owner][mode]++;
      $display("RESET-CROSSING ERROR %0.3f ns, %s: no sample reached the FFT within %0d clk_core cycles",
               $realtime / 1000.0, mode_name[mode], STREAM_LIMIT);
    end
  endtask

  task automatic run_pulses(input int owner);
    longint period;
    longint offset;
    longint width;
    int     low_edges;
    int     missed = 0;
    logic   cleared;

    check  = owner;
    period = sampling_period(owner);
    for (int point = 0; point < POINTS + 2; point++) begin
      for (int index = 0; index < WIDTHS; index++) begin
        offset = point_offset(period, point);
        width  = pulse_width(period, index);

        if (owner == SAMPLE_CHECK) begin
          wait_for_stream(owner);
          repeat (3 + (point * WIDTHS + index) % 29) @(posedge clk_smp);
        end

        // A pulse at the edge is driven without a zero delay. Logic fed by
        // the pin, such as the FIFO reset gate, can miss the change after a
        // zero delay in Verilator 5.046.
        sampling_edge(owner);
        if (offset != 0)
          #(offset);
        core_low_edges = 0;
        ring_low_edges = 0;
        pin_fall_time  = $realtime;
        case (owner)
          SAMPLE_CHECK: rst_smp_n  = 1'b0;
          CORE_CHECK:   rst_core_n = 1'b0;
          default:      rst_ring_n = 1'b0;
        endcase
        #(width);
        case (owner)
          SAMPLE_CHECK: rst_smp_n  = 1'b1;
          CORE_CHECK:   rst_core_n = 1'b1;
          default:      rst_ring_n = 1'b1;
        endcase
        pulses[owner][mode]++;

        repeat (SETTLE_EDGES) sampling_edge(owner);

        // Reset taken
        // The read side counts as cleared when out_valid then stays low
        // for four edges, which the stream alone never does.
        if (owner == SAMPLE_CHECK) begin
          cleared = 1'b1;
          repeat (4) begin
            @(posedge clk_core);
            cleared = cleared && (fifo_valid === 1'b0);
          end
        end else begin
          low_edges = (owner == CORE_CHECK) ? ring_low_edges : core_low_edges;
          cleared   = low_edges != 0;
        end

        if (cleared) begin
          taken[owner][mode]++;
        end else begin
          missed++;
          if (missed <= REPORT_LIMIT)
            $display("RESET-CROSSING ERROR %0.3f ns, %s: pulse of %0d ps at %0d ps after the %s edge not taken",
                     $realtime / 1000.0, mode_name[mode], width, offset, clock_name[owner]);
        end
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int failures = 0;

  task automatic summary(input int owner, input int which);
    logic   failed;
    int     lost;
    string  verdict;
    string  line;

    lost   = (owner == RING_CHECK) ? 0 : pulses[owner][which] - gate_falls[owner][which];
    failed = pulses[owner][which] == 0 || changes[owner][which] == 0 || between[owner][which] != 0
             || taken[owner][which] != pulses[owner][which] || stuck[owner][which] != 0 || lost != 0;
    verdict = failed ? "FAIL" : "PASS";
    if (failed)
      failures++;

    line = $sformatf("RESET-CROSSING %s %s, %s: %0d pulses, %0d taken, %0d changes, %0d between %s edges",
                     verdict, check_name[owner], mode_name[which], pulses[owner][which],
                     taken[owner][which], changes[owner][which], between[owner][which],
                     clock_name[owner]);
    if (owner == SAMPLE_CHECK)
      line = {line, $sformatf(", %0d restarts missed", stuck[owner][which])};
    if (lost != 0)
      line = {line, $sformatf(", %0d pulses lost before the FIFO reset gate", lost)};
    $display("%s", line);
  endtask

  initial begin
    for (int owner = 0; owner < CHECKS; owner++) begin
      for (int which = 0; which < MODES; which++) begin
        pulses[owner][which]     = 0;
        changes[owner][which]    = 0;
        between[owner][which]    = 0;
        taken[owner][which]      = 0;
        stuck[owner][which]      = 0;
        gate_falls[owner][which] = 0;
      end
    end

    // Staggered releases between clock edges
    #103400 rst_ring_n = 1'b1;
    #28500  rst_core_n = 1'b1;
    #25400  rst_smp_n  = 1'b1;

    repeat (SETTLE_EDGES) @(posedge clk_ring);
    armed = 1'b1;

    // Both modes, scan shift off
    for (int which = 0; which < MODES; which++) begin
      mode      = which;
      test_mode = (which == 1);
      repeat (SETTLE_EDGES) @(posedge clk_ring);
      run_pulses(SAMPLE_CHECK);
      run_pulses(CORE_CHECK);
      run_pulses(RING_CHECK);
    end
    armed = 1'b0;

    for (int owner = 0; owner < CHECKS; owner++) begin
      for (int which = 0; which < MODES; which++) begin
        summary(owner, which);
      end
    end

    if (failures != 0)
      $fatal(1, "RESET-CROSSING FAIL (%0d of %0d checks)", failures, CHECKS * MODES);
    $display("RESET-CROSSING PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd5_000_000_000);
    $fatal(1, "RESET-CROSSING FAIL (timeout)");
  end

endmodule
