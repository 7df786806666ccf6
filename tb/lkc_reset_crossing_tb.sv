// ===========================================================================
// lkc_reset_crossing_tb.sv  resets of one domain read in another
// ===========================================================================

`timescale 1ps/1ps

`define TABLE_ACCESS dut.u_canceller.u_table_access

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
  localparam longint SMP_PERIOD   = 2 * SMP_HALF;
  localparam longint RING_HALF    = 20000;
  localparam longint RING_PERIOD  = 2 * RING_HALF;
  localparam longint INPUT_DELAY  = 1000;
  localparam int     POINTS       = 40;
  localparam int     WIDTHS       = 6;
  localparam int     CODE_LENGTH  = 256;
  localparam int     SETTLE_EDGES = 8;
  localparam int     STREAM_LIMIT = 3 * CODE_LENGTH * 2;
  localparam int     LINK_LIMIT   = 400;
  localparam int     REPORT_LIMIT = 5;

  localparam int SAMPLE_CHECK = 0;
  localparam int CORE_CHECK   = 1;
  localparam int RING_CHECK   = 2;
  localparam int WRITE_CHECK  = 3;
  localparam int TABLE_CHECK  = 4;
  localparam int CHECKS       = 5;
  localparam int MODES        = 2;

  localparam logic [3:0] NODE_ID      = 4'h5;
  localparam logic [3:0] OP_LOAD_C    = 4'h3;
  localparam logic [3:0] OP_LOAD_CINV = 4'h4;
  localparam logic [7:0] STATUS_OK    = 8'h01;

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

  function automatic logic [7:0] bit_reverse(input logic [7:0] value);
    for (int i = 0; i < 8; i++)
      bit_reverse[i] = value[7-i];
  endfunction

  // ==========================================================================
  // Watched signals
  // ==========================================================================

  logic fifo_valid;
  logic fifo_start;
  logic write_enable;
  logic core_rst_in_ring_n;
  logic ring_rst_in_core_n;

  assign fifo_valid         = dut.u_sample_fifo.out_valid;
  assign fifo_start         = dut.u_sample_fifo.out_start;
  assign write_enable       = dut.u_sample_fifo.write_enable;
  assign core_rst_in_ring_n = dut.u_ring_node.core_rst_in_ring_n;
  assign ring_rst_in_core_n = `TABLE_ACCESS.ring_rst_in_core_n;

  // Catch stages, and the clears of the write side and the table pins
  // Releases 1.5 and 1.6 (FIFO_RESET_GATE) take the sample reset into the
  // FIFO through the gate fifo_rst_n, clear the whole write side with it, and
  // clear the table pins from the register clear.
  logic sample_catch_n;
  logic core_in_ring_catch_n;
  logic ring_in_core_catch_n;
  logic table_catch_n;
  logic write_clear;
  logic table_clear;

  assign core_in_ring_catch_n = dut.u_reset_core_in_ring.released;
  assign ring_in_core_catch_n = dut.u_reset_ring_in_core.released;

`ifdef FIFO_RESET_GATE
  assign sample_catch_n = dut.fifo_rst_n;
  assign table_catch_n  = dut.u_reset_core.released;
  assign write_clear    = !dut.u_sample_fifo.wr_rst_n;
  assign table_clear    = `TABLE_ACCESS.clear;
`else
  assign sample_catch_n = dut.u_reset_smp_level.released;
  assign table_catch_n  = dut.u_reset_core_level.released;
  assign write_clear    = !dut.u_sample_fifo.wr_clear_n;
  assign table_clear    = !`TABLE_ACCESS.rst_level_n;
`endif

  // Inputs of the C and Cinv pin registers
  logic       inverse_enable_next;
  logic       inverse_write_next;
  logic [7:0] inverse_addr_next;
  logic       code_enable_next;
  logic       code_write_next;
  logic [7:0] code_addr_next;

  assign inverse_enable_next = !table_clear && (`TABLE_ACCESS.step
                               || (`TABLE_ACCESS.serve_stopped && `TABLE_ACCESS.pending_inverse));
  assign inverse_write_next  = !table_clear && (`TABLE_ACCESS.serve_inverse
                               || (`TABLE_ACCESS.serve_stopped && `TABLE_ACCESS.pending_inverse));
  assign inverse_addr_next   = table_clear ? 8'h00
                               : `TABLE_ACCESS.step ? `TABLE_ACCESS.ahead_word : `TABLE_ACCESS.pending_word;
  assign code_enable_next    = !table_clear && (`TABLE_ACCESS.step_1
                               || (`TABLE_ACCESS.serve_stopped && `TABLE_ACCESS.pending_code));
  assign code_write_next     = !table_clear && (`TABLE_ACCESS.serve_code
                               || (`TABLE_ACCESS.serve_stopped && `TABLE_ACCESS.pending_code));
  assign code_addr_next      = table_clear ? 8'h00
                               : `TABLE_ACCESS.step_1 ? bit_reverse(`TABLE_ACCESS.index_1) : `TABLE_ACCESS.pending_word;

  // ==========================================================================
  // Clock generators
  // ==========================================================================

  // Each generator notes the time of its rising edge, and the levels of the
  // watched signals just before it, in the same step as the edge and ahead
  // of every process that the edge wakes.
  realtime core_edge_time    = -1.0;
  realtime smp_edge_time     = -1.0;
  realtime ring_edge_time    = -1.0;
  int      ring_low_edges    = 0;
  int      core_low_edges    = 0;
  int      table_clear_edges = 0;
  int      write_clear_edges = 0;

  initial begin
    #1300;
    forever begin
      if (ring_rst_in_core_n !== 1'b1)
        core_low_edges++;
      if (table_clear === 1'b1)
        table_clear_edges++;
      core_edge_time = $realtime;
      clk_core = 1'b1;
      #(CORE_HIGH);
      clk_core = 1'b0;
      #(CORE_LOW);
    end
  end

  initial begin
    #6100;
    forever begin
      if (write_clear === 1'b1)
        write_clear_edges++;
      smp_edge_time = $realtime;
      clk_smp = 1'b1;
      #(SMP_HALF);
      clk_smp = 1'b0;
      #(SMP_HALF);
    end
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
  // Ring driver
  // ==========================================================================

  task automatic ring_byte(input logic valid, input logic [7:0] data);
    @(posedge clk_ring);
    #(INPUT_DELAY);
    ring_in_valid = valid;
    ring_in_data  = valid ? data : 8'h00;
  endtask

  // The status byte leaves two ring cycles after it enters
  task automatic send_load(input logic [3:0] operation, input logic [7:0] word, input logic [31:0] data,
                           output logic [7:0] status);
    ring_byte(1'b1, {NODE_ID, operation});
    ring_byte(1'b1, word);
    for (int k = 0; k < 4; k++)
      ring_byte(1'b1, data[8*k +: 8]);
    ring_byte(1'b1, 8'h00);
    ring_byte(1'b0, 8'h00);
    @(posedge clk_ring);
    #(INPUT_DELAY);
    status = ring_out_valid ? ring_out_data : 8'hFF;
  endtask

  task automatic wait_link_idle(output logic idle);
    int edges = 0;
    idle = 1'b0;
    while (!idle && edges < LINK_LIMIT) begin
      @(posedge clk_ring);
      #(INPUT_DELAY);
      idle = dut.u_ring_node.access_req === 1'b0 && dut.u_ring_node.ack_seen === 1'b0
             && core_rst_in_ring_n === 1'b1;
      edges++;
    end
  endtask

  // ==========================================================================
  // Change checkers
  // ==========================================================================

  string check_name [CHECKS] = '{"sample reset to FIFO read side",
                                  "core reset to ring node",
                                  "ring reset to core",
                                  "sample reset to FIFO write side",
                                  "core reset to table write pins"};
  string clock_name [CHECKS] = '{"clk_core", "clk_ring", "clk_core", "clk_smp", "clk_core"};
  string mode_name  [MODES]  = '{"functional", "test_mode"};

  logic armed = 1'b0;
  int   check = SAMPLE_CHECK;
  int   mode  = 0;

  int pulses  [CHECKS][MODES];
  int changes [CHECKS][MODES];
  int between [CHECKS][MODES];
  int taken   [CHECKS][MODES];
  int stuck   [CHECKS][MODES];
  int caught  [CHECKS][MODES];
  int met     [MODES];

  // A change in the step of the sampling edge counts as at the edge. The
  // next edge is accepted too, for a change that runs ahead of the
  // generator in that step.
  task automatic judge(input int owner, input string name, input logic [7:0] value, input realtime edge_time,
                       input longint period);
    changes[owner][mode]++;
    if ($realtime != edge_time && $realtime != edge_time + period) begin
      between[owner][mode]++;
      if (between[owner][mode] <= REPORT_LIMIT)
        $display("RESET-CROSSING ERROR %0.3f ns, %s: %s changed to %0h %0.3f ns after the %s edge",
                 $realtime / 1000.0, mode_name[mode], name, value,
                 ($realtime - edge_time) / 1000.0, clock_name[owner]);
    end
  endtask

  // FIFO sides
  // Not judged while the core reset is low, which clears both sides at once
  // together with the FFT
  always @(fifo_valid) begin
    if (armed && rst_core_n === 1'b1)
      judge(SAMPLE_CHECK, "out_valid", fifo_valid, core_edge_time, CORE_PERIOD);
  end

  always @(fifo_start) begin
    if (armed && rst_core_n === 1'b1)
      judge(SAMPLE_CHECK, "out_start", fifo_start, core_edge_time, CORE_PERIOD);
  end

  always @(write_enable) begin
    if (armed && rst_core_n === 1'b1)
      judge(WRITE_CHECK, "write_enable", write_enable, smp_edge_time, SMP_PERIOD);
  end

  // Reset levels
  always @(core_rst_in_ring_n) begin
    if (armed)
      judge(CORE_CHECK, "core_rst_in_ring_n", core_rst_in_ring_n, ring_edge_time, RING_PERIOD);
  end

  always @(ring_rst_in_core_n) begin
    if (armed)
      judge(RING_CHECK, "ring_rst_in_core_n", ring_rst_in_core_n, core_edge_time, CORE_PERIOD);
  end

  // Table pins
  // Judged through every reset, the core reset included
  always @(inverse_enable_next) begin
    if (armed)
      judge(TABLE_CHECK, "inverse_enable_pin input", inverse_enable_next, core_edge_time, CORE_PERIOD);
  end

  always @(inverse_write_next) begin
    if (armed)
      judge(TABLE_CHECK, "inverse_write_pin input", inverse_write_next, core_edge_time, CORE_PERIOD);
  end

  always @(inverse_addr_next) begin
    if (armed)
      judge(TABLE_CHECK, "inverse_addr_pin input", inverse_addr_next, core_edge_time, CORE_PERIOD);
  end

  always @(code_enable_next) begin
    if (armed)
      judge(TABLE_CHECK, "code_enable_pin input", code_enable_next, core_edge_time, CORE_PERIOD);
  end

  always @(code_write_next) begin
    if (armed)
      judge(TABLE_CHECK, "code_write_pin input", code_write_next, core_edge_time, CORE_PERIOD);
  end

  always @(code_addr_next) begin
    if (armed)
      judge(TABLE_CHECK, "code_addr_pin input", code_addr_next, core_edge_time, CORE_PERIOD);
  end

  // ==========================================================================
  // Stimulus reaching the block
  // ==========================================================================

  // Each pin reaches its catch stage directly, which must fall in the step
  // of the pin. A pulse lost on the way would pass the checks above without
  // testing anything.
  realtime pin_fall_time = -1.0;

  always @(negedge sample_catch_n) begin
    if (armed && check == SAMPLE_CHECK && $realtime == pin_fall_time) begin
      caught[SAMPLE_CHECK][mode]++;
      caught[WRITE_CHECK][mode]++;
    end
  end

  always @(negedge core_in_ring_catch_n) begin
    if (armed && check == CORE_CHECK && $realtime == pin_fall_time)
      caught[CORE_CHECK][mode]++;
  end

  always @(negedge ring_in_core_catch_n) begin
    if (armed && check == RING_CHECK && $realtime == pin_fall_time)
      caught[RING_CHECK][mode]++;
  end

  always @(negedge table_catch_n) begin
    if (armed && check == TABLE_CHECK && $realtime == pin_fall_time)
      caught[TABLE_CHECK][mode]++;
  end

  // A write enable input that rises while watched shows that the pulse met
  // a table write in service
  logic write_watch = 1'b0;
  logic write_seen  = 1'b0;

  always @(inverse_write_next or code_write_next) begin
    if (write_watch && (inverse_write_next || code_write_next))
      write_seen = 1'b1;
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

  // After a sample reset the write side drops samples up to the next start,
  // and after a core reset the read side does, so the next pulse waits for
  // the stream to reach the FFT again
  task automatic wait_for_stream(output logic live);
    int edges = 0;
    while (fifo_valid !== 1'b1 && edges < STREAM_LIMIT) begin
      @(posedge clk_core);
      edges++;
    end
    live = fifo_valid === 1'b1;
    if (!live)
      $display("RESET-CROSSING ERROR %0.3f ns, %s: no sample reached the FFT within %0d clk_core cycles",
               $realtime / 1000.0, mode_name[mode], STREAM_LIMIT);
  endtask

  // Table write ahead of a core pulse
  // A LOAD_C or LOAD_CINV is sent through the ring port for a word 64 to 127
  // steps ahead of the stream. The task returns in the clk_core cycle before
  // the edge that puts the write on the pin register inputs, so a pulse at
  // any point of the next period falls while the write enable and the word's
  // address wait there for the service edge.
  task automatic start_table_write(input logic inverse, output logic ready);
    string      name;
    logic [7:0] status;
    logic [7:0] position;
    logic [7:0] word;
    logic       idle;
    logic       live;
    logic       hit;
    int         edges;

    name  = inverse ? "LOAD_CINV" : "LOAD_C";
    ready = 1'b0;
    wait_link_idle(idle);
    if (!idle)
      $display("RESET-CROSSING ERROR %0.3f ns, %s: table access link not idle within %0d clk_ring cycles",
               $realtime / 1000.0, mode_name[mode], LINK_LIMIT);

    // A stream stopped for 256 cycles, as after a core reset, would serve
    // the write at once instead of at its step.
    wait_for_stream(live);
    repeat (SETTLE_EDGES) @(posedge clk_core);

    if (idle && live) begin
      position = `TABLE_ACCESS.step_index + 8'(64 + $urandom_range(63));
      word     = bit_reverse(position);
      send_load(inverse ? OP_LOAD_CINV : OP_LOAD_C, word, $urandom, status);
      if (status !== STATUS_OK) begin
        $display("RESET-CROSSING ERROR %0.3f ns, %s: %s of word %0d answered with status %0h",
                 $realtime / 1000.0, mode_name[mode], name, word, status);
      end else begin
        edges = 0;
        hit   = 1'b0;
        while (!hit && edges < STREAM_LIMIT) begin
          @(negedge clk_core);
          if (inverse)
            hit = dut.u_fft.step && bit_reverse(dut.u_fft.output_position + 8'd4) == word;
          else
            hit = `TABLE_ACCESS.step && bit_reverse(`TABLE_ACCESS.step_index) == word;
          hit = hit && `TABLE_ACCESS.pending && `TABLE_ACCESS.request_ok;
          edges++;
        end
        ready = hit;
        if (!hit)
          $display("RESET-CROSSING ERROR %0.3f ns, %s: %s of word %0d not served within %0d clk_core cycles",
                   $realtime / 1000.0, mode_name[mode], name, word, STREAM_LIMIT);
      end
    end
  endtask

  task automatic count_taken(input int owner, input logic cleared, input longint width, input longint offset);
    if (cleared) begin
      taken[owner][mode]++;
    end else if (pulses[owner][mode] - taken[owner][mode] <= REPORT_LIMIT) begin
      $display("RESET-CROSSING ERROR %0.3f ns, %s, %s: pulse of %0d ps at %0d ps after the %s edge not taken",
               $realtime / 1000.0, mode_name[mode], check_name[owner], width, offset, clock_name[owner]);
    end
  endtask

  task automatic run_pulses(input int owner);
    longint period;
    longint offset;
    longint width;
    logic   live;
    logic   cleared;

    check  = owner;
    period = sampling_period(owner);
    for (int point = 0; point < POINTS + 2; point++) begin
      for (int index = 0; index < WIDTHS; index++) begin
        offset = point_offset(period, point);
        width  = pulse_width(period, index);

        if (owner == SAMPLE_CHECK) begin
          wait_for_stream(live);
          if (!live) begin
            stuck[SAMPLE_CHECK][mode]++;
            stuck[WRITE_CHECK][mode]++;
          end
          repeat (3 + (point * WIDTHS + index) % 29) @(posedge clk_smp);
        end

        if (owner == TABLE_CHECK) begin
          start_table_write((point + index) % 2 == 1, live);
          if (!live)
            stuck[TABLE_CHECK][mode]++;
          write_seen  = 1'b0;
          write_watch = 1'b1;
        end

        // A pulse at the edge is driven without a zero delay. Logic fed by
        // the pin, such as the catch stages, can miss the change after a
        // zero delay in Verilator 5.046.
        sampling_edge(owner);
        if (offset != 0)
          #(offset);
        core_low_edges    = 0;
        ring_low_edges    = 0;
        table_clear_edges = 0;
        write_clear_edges = 0;
        pin_fall_time     = $realtime;
        case (owner)
          SAMPLE_CHECK: rst_smp_n  = 1'b0;
          RING_CHECK:   rst_ring_n = 1'b0;
          default:      rst_core_n = 1'b0;
        endcase
        #(width);
        case (owner)
          SAMPLE_CHECK: rst_smp_n  = 1'b1;
          RING_CHECK:   rst_ring_n = 1'b1;
          default:      rst_core_n = 1'b1;
        endcase
        write_watch = 1'b0;
        pulses[owner][mode]++;
        if (owner == SAMPLE_CHECK)
          pulses[WRITE_CHECK][mode]++;
        if (owner == TABLE_CHECK && write_seen)
          met[mode]++;

        repeat (SETTLE_EDGES) sampling_edge(owner);

        // Reset taken
        // The read side counts as reached when out_valid then stays low for
        // four edges, which the stream alone never does. The other checks
        // count the edges that see their reset level.
        case (owner)
          SAMPLE_CHECK: begin
            cleared = 1'b1;
            repeat (4) begin
              @(posedge clk_core);
              cleared = cleared && (fifo_valid === 1'b0);
            end
            count_taken(SAMPLE_CHECK, cleared, width, offset);
            count_taken(WRITE_CHECK, write_clear_edges != 0, width, offset);
          end
          CORE_CHECK:  count_taken(CORE_CHECK, ring_low_edges != 0, width, offset);
          RING_CHECK:  count_taken(RING_CHECK, core_low_edges != 0, width, offset);
          default:     count_taken(TABLE_CHECK, table_clear_edges != 0, width, offset);
        endcase
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int failures = 0;

  task automatic summary(input int owner, input int which);
    logic  failed;
    int    lost;
    string verdict;
    string line;

    lost   = pulses[owner][which] - caught[owner][which];
    failed = pulses[owner][which] == 0 || changes[owner][which] == 0 || between[owner][which] != 0
             || taken[owner][which] != pulses[owner][which] || stuck[owner][which] != 0 || lost != 0;
    if (owner == TABLE_CHECK)
      failed = failed || met[which] != pulses[owner][which];
    verdict = failed ? "FAIL" : "PASS";
    if (failed)
      failures++;

    line = $sformatf("RESET-CROSSING %s %s, %s: %0d pulses, %0d taken, %0d changes, %0d between %s edges",
                     verdict, check_name[owner], mode_name[which], pulses[owner][which],
                     taken[owner][which], changes[owner][which], between[owner][which],
                     clock_name[owner]);
    if (owner == SAMPLE_CHECK || owner == WRITE_CHECK)
      line = {line, $sformatf(", %0d restarts missed", stuck[owner][which])};
    if (owner == TABLE_CHECK)
      line = {line, $sformatf(", %0d at a table write, %0d loads not served", met[which], stuck[owner][which])};
    if (lost != 0)
      line = {line, $sformatf(", %0d pulses lost before the catch stage", lost)};
    $display("%s", line);
  endtask

  initial begin
    logic idle;

    for (int owner = 0; owner < CHECKS; owner++) begin
      for (int which = 0; which < MODES; which++) begin
        pulses[owner][which]  = 0;
        changes[owner][which] = 0;
        between[owner][which] = 0;
        taken[owner][which]   = 0;
        stuck[owner][which]   = 0;
        caught[owner][which]  = 0;
        met[which]            = 0;
      end
    end

    // Staggered releases between clock edges
    #103400 rst_ring_n = 1'b1;
    #28500  rst_core_n = 1'b1;
    #25400  rst_smp_n  = 1'b1;

    repeat (SETTLE_EDGES) @(posedge clk_ring);
    armed = 1'b1;

    // Both modes, scan shift off
    // The last table write completes before the ring resets begin.
    for (int which = 0; which < MODES; which++) begin
      mode      = which;
      test_mode = (which == 1);
      repeat (SETTLE_EDGES) @(posedge clk_ring);
      run_pulses(SAMPLE_CHECK);
      run_pulses(CORE_CHECK);
      run_pulses(TABLE_CHECK);
      wait_link_idle(idle);
      if (!idle)
        stuck[TABLE_CHECK][mode]++;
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
    #(64'd10_000_000_000);
    $fatal(1, "RESET-CROSSING FAIL (timeout)");
  end

endmodule

`undef TABLE_ACCESS
