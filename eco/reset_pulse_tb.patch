--- a/tb/lkc_tb.sv
+++ b/tb/lkc_tb.sv
@@ -1865,6 +1865,164 @@
     held_access_reset(HELD_TEST_LONG, 13);
     held_access_reset(HELD_TEST_PULSE, 11);
     estimate_read(21);
+
+    // The bench holds twelve runs at most, so +pulse adds the reset pulse
+    // points to this run
+    if ($test$plusargs("pulse"))
+      reset_pulse_points();
+    stop_stream();
+  endtask
+
+  // --------------------------------------------------------------------------
+  // reset_pulse
+  // --------------------------------------------------------------------------
+
+  // FFT output position of the last bin_tick. A bin leaves exactly LATENCY
+  // cycles after its bin_tick, so at each bin_first the position is the
+  // number of ticks that followed the first bin's own.
+  bit [LATENCY-1:0] recent_ticks  = '0;
+  int               tick_position = -1;
+  event             output_step;
+
+  always @(negedge clk_core) begin
+    recent_ticks = {recent_ticks[LATENCY-2:0], bin_tick};
+    if (bin_valid && bin_first)
+      tick_position = $countones(recent_ticks);
+    else if (bin_tick && tick_position >= 0)
+      tick_position = (tick_position + 1) % 256;
+    if (bin_tick)
+      -> output_step;
+  end
+
+  always @(negedge rst_core_n)
+    tick_position = -1;
+
+  // Returns at the falling clk_core edge after the output step of the
+  // given position
+  task automatic wait_output_step(input int target);
+    do
+      @(output_step);
+    while (tick_position != target);
+  endtask
+
+  localparam int PULSE_STEP     = 0;
+  localparam int PULSE_MIDDLE   = 1;
+  localparam int PULSE_FIRST    = 2;
+  localparam int PULSE_START    = 3;
+  localparam int PULSE_GAP      = 4;
+  localparam int PULSE_PENDING  = 5;
+  localparam int PULSE_SERVING  = 6;
+  localparam int PULSE_SERVED   = 7;
+  localparam int PULSE_ONE_EDGE = 8;
+  localparam int PULSE_POSITION = 200;
+
+  task automatic reset_pulse(input int point, input bit test);
+    string      name;
+    int         status;
+    int         value;
+    int         word;
+    bit [31:0]  mask;
+    table_write entry;
+    name = point == PULSE_STEP    ? "after an output step" :
+           point == PULSE_MIDDLE  ? "after the output step of position 128" :
+           point == PULSE_FIRST   ? "after the output step of position 0" :
+           point == PULSE_START   ? "after the step of a frame's first sample" :
+           point == PULSE_GAP     ? "after a cycle without an output step" :
+           point == PULSE_PENDING ? "with a C write pending in the core" :
+           point == PULSE_SERVING ? "in the cycle that serves a Cinv write" :
+           point == PULSE_SERVED  ? "in the cycle after the service of a Cinv write" :
+                                    "across one rising clk_core edge";
+    name  = $sformatf("%s, test_mode %0d", name, test);
+    word  = bitrev(PULSE_POSITION);
+    mask  = test ? 32'h0040_0040 : 32'h0004_0004;
+    entry = null;
+    test_mode   = test;
+    ring_locked = point == PULSE_SERVED;
+    wait_firsts(1);
+
+    // a table write that reaches the core long before its slot
+    if (point == PULSE_PENDING || point == PULSE_SERVING || point == PULSE_SERVED) begin
+      wait_output_step(40);
+      if (point == PULSE_PENDING)
+        send_load(TABLE_C, word, table_c[word] ^ mask, status, entry);
+      else
+        send_load(TABLE_CINV, word, table_cinv[word] ^ mask, status, entry);
+      if (status != ST_OK || entry == null)
+        fail($sformatf("core reset pulse %s: load answered %0d", name, status));
+    end
+
+    // point of the period
+    case (point)
+      PULSE_MIDDLE:
+        wait_output_step(128);
+      PULSE_FIRST:
+        wait_output_step(0);
+      PULSE_START:
+        wait_output_step(245);
+      PULSE_GAP: begin
+        wait_output_step(100);
+        do
+          @(negedge clk_core);
+        while (bin_tick);
+      end
+
+      // A Cinv write of position p is served in the cycle of the output
+      // step of position p-4, as its read-ahead. The acknowledge rises at
+      // the edge that ends that cycle, so the pulse after the service
+      // follows that edge by 0.2 ns, before the locked ring clock can see
+      // the acknowledge and complete the access.
+      PULSE_SERVING, PULSE_SERVED: begin
+        wait_output_step(PULSE_POSITION - 4);
+        if (point == PULSE_SERVED)
+          @(posedge clk_core);
+      end
+      default:
+        @(output_step);
+    endcase
+
+    // the reset, with the sample stream running on
+    note({"core reset pulse ", name});
+    excuse($realtime + 100.0);
+    #0.2;
+    rst_core_n <= 1'b0;
+    if (point == PULSE_ONE_EDGE) begin
+      @(negedge clk_core);
+      #0.2;
+    end else begin
+      #0.5;
+    end
+    rst_core_n <= 1'b1;
+
+    // served after the reset, in period 255 or at an unmarked step
+    if (entry != null) begin
+      wait_not_pending();
+      reg_read(REG_SERVED, value);
+      if (value != 255 && value != 0)
+        fail($sformatf("core reset pulse %s: SERVED_PERIOD %0d for the write accepted before it, expected 255 or 0",
+                       name, value));
+      resolve(entry, value);
+    end
+    ring_locked = 1'b0;
+    wait_firsts(2);
+  endtask
+
+  // Every point in both modes, with the stream running
+  task automatic reset_pulse_points();
+    for (int point = PULSE_STEP; point <= PULSE_ONE_EDGE; point++) begin
+      reset_pulse(point, 1'b1);
+      reset_pulse(point, 1'b0);
+    end
+    test_mode = 1'b0;
+    wait_firsts(1);
+    estimate_read(bitrev(PULSE_POSITION));
+    check_register(REG_STATUS, 8'h01, 8'h1d);
+  endtask
+
+  task automatic run_reset_pulse();
+    start_up();
+    standard_setup(2);
+    wait_firsts(3);
+    reset_pulse_points();
     stop_stream();
   endtask
 
@@ -2462,6 +2620,7 @@
       "workload":        run_workload();
       "throughput":      run_throughput();
       "reset_core":      run_reset_core();
+      "reset_pulse":     run_reset_pulse();
       "reset_smp":       run_reset_smp();
       "reset_ring":      run_reset_ring();
       "table_traffic":   run_table_traffic();
