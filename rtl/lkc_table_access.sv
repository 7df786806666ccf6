// ===========================================================================
// lkc_table_access.sv  canceller tables, ring accesses and control bits
// ===========================================================================

module lkc_table_access (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               rst_level_n,
  input  logic               rst_released,

  // FFT output register (cycle 0)
  input  logic               step,
  input  logic               step_bin,
  input  logic               step_first,
  input  logic [7:0]         step_index,

  // Ring node
  input  logic               ring_rst_in_core_n,
  input  logic               ctrl_enable,
  input  logic               ctrl_freeze,
  input  logic [3:0]         ctrl_shift,
  input  logic               ctrl_toggle,
  input  logic               access_req,
  input  logic [1:0]         access_op,
  input  logic [7:0]         access_addr,
  input  logic [31:0]        access_data,
  output logic               access_ack,
  output logic [23:0]        result_re,
  output logic [23:0]        result_im,
  output logic [7:0]         result_period,
  output logic               result_flag,
  output logic               estimate_valid,

  // Control of the step at cycle 0
  output logic               bin_enable,
  output logic               bin_freeze,
  output logic [3:0]         bin_shift,
  output logic               bin_flag,

  // Table words
  output logic [31:0]        inverse_word,
  output logic signed [23:0] estimate_re,
  output logic signed [23:0] estimate_im,
  output logic [31:0]        code_word,

  // Estimate left by the bin at cycle 3
  input  logic signed [23:0] update_re,
  input  logic signed [23:0] update_im
);

  localparam logic [1:0] OP_WRITE_C    = 2'd0;
  localparam logic [1:0] OP_WRITE_CINV = 2'd1;
  localparam logic [3:0] RESET_SHIFT   = 4'd4;
  localparam int         READ_AHEAD    = 4;
  localparam int         IDLE_LIMIT    = 256;

  function automatic logic [7:0] bitrev(input logic [7:0] value);
    for (int i = 0; i < 8; i++) begin
      bitrev[i] = value[7-i];
    end
  endfunction

  // ==========================================================================
  // Local step pipeline, cycles 1 to 4
  // ==========================================================================

  logic       first_0;
  logic       step_1;
  logic       bin_1;
  logic       bin_2;
  logic       bin_3;
  logic       bin_4;
  logic       first_1;
  logic       first_2;
  logic       first_3;
  logic       writes_1;
  logic       writes_2;
  logic       writes_3;
  logic       flag_1;
  logic       flag_2;
  logic       flag_3;
  logic       flag_4;
  logic [7:0] index_1;
  logic [7:0] index_2;
  logic [7:0] index_3;
  logic [7:0] index_4;

  assign first_0 = step && step_bin && step_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_1    <= 1'b0;
      bin_2    <= 1'b0;
      bin_3    <= 1'b0;
      bin_4    <= 1'b0;
      first_1  <= 1'b0;
      first_2  <= 1'b0;
      first_3  <= 1'b0;
      writes_1 <= 1'b0;
      writes_2 <= 1'b0;
      writes_3 <= 1'b0;
      flag_1   <= 1'b0;
      flag_2   <= 1'b0;
      flag_3   <= 1'b0;
      flag_4   <= 1'b0;
      index_2  <= '0;
      index_3  <= '0;
      index_4  <= '0;
    end else begin
      bin_1    <= step && step_bin;
      bin_2    <= bin_1;
      bin_3    <= bin_2;
      bin_4    <= bin_3;
      first_1  <= first_0;
      first_2  <= first_1;
      first_3  <= first_2;
      writes_1 <= bin_enable && !bin_freeze;
      writes_2 <= writes_1;
      writes_3 <= writes_2;
      flag_1   <= bin_flag;
      flag_2   <= flag_1;
      flag_3   <= flag_2;
      flag_4   <= flag_3;
      index_2  <= index_1;
      index_3  <= index_2;
      index_4  <= index_3;
    end
  end

  // No reset, like the step itself: both feed the code table's write pins
  always_ff @(posedge clk) begin
    step_1  <= step;
    index_1 <= step_index;
  end

  // ==========================================================================
  // Control bits
  // ==========================================================================

  logic       toggle_sync;
  logic       toggle_seen;
  logic       reload;
  logic       pending_enable;
  logic       pending_freeze;
  logic [3:0] pending_shift;
  logic       period_enable;
  logic       period_freeze;
  logic [3:0] period_shift;
  logic       period_complete;
  logic       next_flag;
  logic [7:0] period_count;

  lkc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ctrl_toggle),
    .q     (toggle_sync)
  );

  // Pending bits for the next period
  // After a core reset the ring registers are copied once without a toggle,
  // because the ring side keeps its bits through a core reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen    <= 1'b0;
      reload         <= 1'b1;
      pending_enable <= 1'b0;
      pending_freeze <= 1'b0;
      pending_shift  <= RESET_SHIFT;
    end else begin
      toggle_seen <= toggle_sync;
      reload      <= 1'b0;
      if (!ring_rst_in_core_n) begin
        pending_enable <= 1'b0;
        pending_freeze <= 1'b0;
        pending_shift  <= RESET_SHIFT;
      end else if (reload || (toggle_sync != toggle_seen)) begin
        pending_enable <= ctrl_enable;
        pending_freeze <= ctrl_freeze;
        pending_shift  <= ctrl_shift;
      end
    end
  end

  // Bits and flag of the step at cycle 0
  assign next_flag  = (period_complete || estimate_valid) && !(pending_enable && !period_enable);
  assign bin_enable = first_0 ? pending_enable : period_enable;
  assign bin_freeze = first_0 ? pending_freeze : period_freeze;
  assign bin_shift  = first_0 ? pending_shift  : period_shift;
  assign bin_flag   = first_0 ? next_flag      : estimate_valid;

  // Period boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_enable   <= 1'b0;
      period_freeze   <= 1'b0;
      period_shift    <= RESET_SHIFT;
      estimate_valid  <= 1'b0;
      period_complete <= 1'b0;
      period_count    <= 8'hFF;
    end else if (first_0) begin
      period_enable   <= pending_enable;
      period_freeze   <= pending_freeze;
      period_shift    <= pending_shift;
      estimate_valid  <= next_flag;
      period_complete <= 1'b0;
      period_count    <= period_count + 8'd1;
    end else if (step && step_bin && (step_index == 8'hFF)) begin
      period_complete <= period_enable && !period_freeze;
    end
  end

  // ==========================================================================
  // Access handshake
  // ==========================================================================

  logic        request_sync;
  logic        request_ok;
  logic        served;
  logic        serve_open;
  logic        pending;
  logic [1:0]  pending_op;
  logic [7:0]  pending_word;
  logic [31:0] pending_data;
  logic        pending_code;
  logic        pending_inverse;
  logic        pending_read;
  logic        stopped;
  logic [8:0]  idle_count;
  logic        serve_inverse;
  logic        serve_code;
  logic        serve_estimate;
  logic        serve_stopped;
  logic        stopped_read;
  logic        stopped_read_pin;
  logic        stopped_read_dout;
  logic        stopped_read_done;
  logic [7:0]  ahead_position;
  logic [7:0]  ahead_word;
  logic [7:0]  served_period;
  logic [7:0]  estimate_period;

  // No reset: the request is seen through a core reset, so that an access
  // served before it is acknowledged until the ring node has taken it.
  lkc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (access_req),
    .q     (request_sync)
  );

  assign request_ok      = request_sync;
  assign ahead_position  = step_index + 8'(READ_AHEAD);
  assign ahead_word      = bitrev(ahead_position);
  assign pending_code    = (pending_op == OP_WRITE_C);
  assign pending_inverse = (pending_op == OP_WRITE_CINV);
  assign pending_read    = pending_op[1];

  // Slots
  assign serve_inverse  = pending && request_ok && pending_inverse && step && (ahead_word == pending_word);
  assign serve_code     = pending && request_ok && pending_code && step_1 && (bitrev(index_1) == pending_word);
  assign serve_estimate = pending && request_ok && pending_read && bin_4 && (bitrev(index_4) == pending_word);
  assign serve_stopped  = pending && request_ok && stopped && !step;
  assign stopped_read   = serve_stopped && pending_read;

  // Stopped stream
  assign stopped = (idle_count == 9'(IDLE_LIMIT));

  always_ff @(posedge clk) begin
    if (!rst_level_n) begin
      idle_count <= '0;
    end else if (step) begin
      idle_count <= '0;
    end else if (idle_count != 9'(IDLE_LIMIT)) begin
      idle_count <= idle_count + 9'd1;
    end
  end

  // Served period
  // A slot belongs to the period whose bin at that position first uses the
  // word. A read-ahead slot is four positions on and may be in the next
  // period, and a slot of an unmarked step always serves the next period.
  assign estimate_period = period_count - 8'((first_1 || first_2 || first_3) ? 1 : 0);

  always_comb begin
    served_period = period_count;
    if (serve_inverse) begin
      if (!step_bin || first_0 || (step_index >= 8'(256 - READ_AHEAD))) begin
        served_period = period_count + 8'd1;
      end
    end else if (serve_code) begin
      served_period = period_count + 8'(bin_1 ? 0 : 1);
    end else if (serve_estimate) begin
      served_period = estimate_period;
    end
  end

  // Services that count
  // The catch stage of the core reset level shuts them at the fall of
  // rst_core_n, before the level has cleared the pins and the idle count,
  // and the level keeps them shut until it rises. A service made while
  // they are shut may write its word but is never acknowledged, so it is
  // made again after the reset.
  assign serve_open = rst_released && rst_level_n;

  // Request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served            <= 1'b0;
      stopped_read_pin  <= 1'b0;
      stopped_read_dout <= 1'b0;
      stopped_read_done <= 1'b0;
    end else begin
      stopped_read_pin  <= serve_open && stopped_read;
      stopped_read_dout <= stopped_read_pin;
      stopped_read_done <= stopped_read_dout;
      served            <= serve_open && (serve_inverse || serve_code || serve_estimate
                                          || (serve_stopped && !stopped_read) || stopped_read_done);
    end
  end

  // Pending access
  // The core reset clears it as a level, at clock edges only, since the
  // table write pins take it.
  always_ff @(posedge clk) begin
    if (!rst_level_n) begin
      pending <= 1'b0;
    end else if (!pending && !served && !access_ack && request_ok && !stopped_read_pin && !stopped_read_dout
                 && !stopped_read_done) begin
      pending <= 1'b1;
    end else if (pending && !request_ok) begin
      pending <= 1'b0;
    end else if (serve_inverse || serve_code || serve_estimate || serve_stopped) begin
      pending <= 1'b0;
    end
  end

  // Acknowledge
  // It rises one edge after the service, from a register that a core reset
  // clears, so a core reset at the service edge either leaves the access
  // unacknowledged, to be served again, or finds the results loaded. It
  // has no core reset, since the ring node may already be taking the
  // results; a ring reset clears it at clock edges.
  always_ff @(posedge clk) begin
    if (!ring_rst_in_core_n) begin
      access_ack <= 1'b0;
    end else if (access_ack && !request_sync) begin
      access_ack <= 1'b0;
    end else if (served) begin
      access_ack <= 1'b1;
    end
  end

  // Copy of the ring holding registers, taken when the request is accepted
  always_ff @(posedge clk) begin
    if (!pending && !served && !access_ack && request_ok) begin
      pending_op   <= access_op;
      pending_word <= access_addr;
      pending_data <= access_data;
    end
  end

  // ==========================================================================
  // Inverse table (Cinv), read four positions ahead
  // ==========================================================================

  logic        inverse_enable_pin;
  logic        inverse_write_pin;
  logic [7:0]  inverse_addr_pin;
  logic [31:0] inverse_dout;
  logic        ahead_dout;
  logic [1:0]  ahead_slot;
  logic        ahead_pin;
  logic [1:0]  ahead_pin_slot;
  logic        inverse_stopped_pin;
  logic        inverse_stopped_dout;
  logic        inverse_stopped_hit;
  logic [7:0]  stopped_position;
  logic [7:0]  last_ahead_position;
  logic [31:0] inverse_waiting [4];
  logic [7:0]  next_position;

  // SRAM pins
  always_ff @(posedge clk) begin
    if (!rst_level_n) begin
      inverse_enable_pin <= 1'b0;
      inverse_write_pin  <= 1'b0;
      inverse_addr_pin   <= '0;
    end else begin
      inverse_enable_pin <= step || (serve_stopped && pending_inverse);
      inverse_write_pin  <= serve_inverse || (serve_stopped && pending_inverse);
      inverse_addr_pin   <= step ? ahead_word : pending_word;
    end
  end

  lkc_sram_1p u_table_cinv (
    .clk          (clk),
    .enable       (inverse_enable_pin),
    .write_enable (inverse_write_pin),
    .addr         (inverse_addr_pin),
    .write_data   (pending_data),
    .read_data    (inverse_dout)
  );

  // Landing of each word
  // The words for the next four positions wait in registers rather than at
  // the macro output, which a stopped-stream write overwrites.
  assign stopped_position = bitrev(pending_word);
  assign next_position    = last_ahead_position - 8'(READ_AHEAD - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_pin            <= 1'b0;
      ahead_pin_slot       <= '0;
      ahead_dout           <= 1'b0;
      ahead_slot           <= '0;
      inverse_stopped_pin  <= 1'b0;
      inverse_stopped_dout <= 1'b0;
      inverse_stopped_hit  <= 1'b0;
      last_ahead_position      <= '0;
    end else begin
      ahead_pin            <= step;
      ahead_pin_slot       <= ahead_position[1:0];
      ahead_dout           <= ahead_pin;
      ahead_slot           <= ahead_pin_slot;
      inverse_stopped_pin  <= serve_stopped && pending_inverse;
      inverse_stopped_dout <= inverse_stopped_pin;
      if (serve_stopped) begin
        inverse_stopped_hit <= ((last_ahead_position - stopped_position) < 8'(READ_AHEAD));
      end
      if (step) begin
        last_ahead_position <= ahead_position;
      end
    end
  end

  // Waiting words, one per position modulo four
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (ahead_dout && (ahead_slot == 2'(slot))) begin
        inverse_waiting[slot] <= inverse_dout;
      end else if (inverse_stopped_dout && inverse_stopped_hit && (stopped_position[1:0] == 2'(slot))) begin
        inverse_waiting[slot] <= inverse_dout;
      end
    end
  end

  // Word for the next step
  // A stopped-stream write reaches the waiting registers two cycles late, so
  // a step in that window takes the new word from the access copy.
  always_ff @(posedge clk) begin
    if (serve_stopped && pending_inverse && (stopped_position == next_position)) begin
      inverse_word <= pending_data;
    end else if (step) begin
      if ((inverse_stopped_pin || inverse_stopped_dout) && inverse_stopped_hit
          && (stopped_position == step_index + 8'd1)) begin
        inverse_word <= pending_data;
      end else begin
        inverse_word <= inverse_waiting[2'(step_index + 8'd1)];
      end
    end
  end

  // ==========================================================================
  // Estimate tables (E), read four positions ahead on port A
  // ==========================================================================

  logic        estimate_read_pin;
  logic [7:0]  estimate_read_addr_pin;
  logic        estimate_write_pin;
  logic [7:0]  estimate_write_addr_pin;
  logic [23:0] estimate_write_re;
  logic [23:0] estimate_write_im;
  logic [31:0] estimate_re_dout;
  logic [31:0] estimate_im_dout;
  logic [15:0] unused_low_bytes;
  logic        estimate_ahead_pin;
  logic        estimate_ahead_dout;
  logic        ahead_collides;
  logic [23:0] waiting_re [4];
  logic [23:0] waiting_im [4];
  logic [23:0] stopped_re;
  logic [23:0] stopped_im;

  // Skip a read-ahead of the word that port B writes in the same cycle. Only
  // an index jump in the FFT leads there, and the step it serves is unmarked.
  assign ahead_collides = bin_3 && writes_3 && (ahead_position == index_3);

  // SRAM pins
  always_ff @(posedge clk) begin
    if (!rst_level_n) begin
      estimate_read_pin       <= 1'b0;
      estimate_read_addr_pin  <= '0;
      estimate_write_pin      <= 1'b0;
      estimate_write_addr_pin <= '0;
    end else begin
      estimate_read_pin       <= (step && !ahead_collides) || stopped_read;
      estimate_read_addr_pin  <= step ? ahead_word : pending_word;
      estimate_write_pin      <= bin_3 && writes_3;
      estimate_write_addr_pin <= bitrev(index_3);
    end
  end

  always_ff @(posedge clk) begin
    estimate_write_re <= update_re;
    estimate_write_im <= update_im;
  end

  lkc_sram_2p u_estimate_re (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (estimate_read_pin),
    .read_addr    (estimate_read_addr_pin),
    .read_data    (estimate_re_dout),
    .write_enable (estimate_write_pin),
    .write_addr   (estimate_write_addr_pin),
    .write_data   ({estimate_write_re, 8'h00})
  );

  lkc_sram_2p u_estimate_im (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (estimate_read_pin),
    .read_addr    (estimate_read_addr_pin),
    .read_data    (estimate_im_dout),
    .write_enable (estimate_write_pin),
    .write_addr   (estimate_write_addr_pin),
    .write_data   ({estimate_write_im, 8'h00})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_ahead_pin  <= 1'b0;
      estimate_ahead_dout <= 1'b0;
    end else begin
      estimate_ahead_pin  <= step && !ahead_collides;
      estimate_ahead_dout <= estimate_ahead_pin;
    end
  end

  // Waiting words and the stopped-stream read
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (estimate_ahead_dout && (ahead_slot == 2'(slot))) begin
        waiting_re[slot] <= estimate_re_dout[31:8];
        waiting_im[slot] <= estimate_im_dout[31:8];
      end
    end
    if (stopped_read_dout) begin
      stopped_re <= estimate_re_dout[31:8];
      stopped_im <= estimate_im_dout[31:8];
    end
  end

  assign unused_low_bytes = {estimate_re_dout[7:0], estimate_im_dout[7:0]};

  assign estimate_re = waiting_re[index_1[1:0]];
  assign estimate_im = waiting_im[index_1[1:0]];

  // ==========================================================================
  // Code table (C), read for the step at cycle 1
  // ==========================================================================

  logic        code_enable_pin;
  logic        code_write_pin;
  logic [7:0]  code_addr_pin;
  logic [31:0] code_dout;
  logic        code_slot_pin;
  logic        code_slot_dout;

  always_ff @(posedge clk) begin
    if (!rst_level_n) begin
      code_enable_pin <= 1'b0;
      code_write_pin  <= 1'b0;
      code_addr_pin   <= '0;
    end else begin
      code_enable_pin <= step_1 || (serve_stopped && pending_code);
      code_write_pin  <= serve_code || (serve_stopped && pending_code);
      code_addr_pin   <= step_1 ? bitrev(index_1) : pending_word;
    end
  end

  lkc_sram_1p u_table_c (
    .clk          (clk),
    .enable       (code_enable_pin),
    .write_enable (code_write_pin),
    .addr         (code_addr_pin),
    .write_data   (pending_data),
    .read_data    (code_dout)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_slot_pin  <= 1'b0;
      code_slot_dout <= 1'b0;
    end else begin
      code_slot_pin  <= step_1;
      code_slot_dout <= code_slot_pin;
    end
  end

  always_ff @(posedge clk) begin
    if (code_slot_dout) begin
      code_word <= code_dout;
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  // No reset: they are held from the service until the ring node has
  // taken them, through a core reset too.
  always_ff @(posedge clk) begin
    if (serve_inverse || serve_code || serve_estimate || serve_stopped) begin
      result_period <= served_period;
    end
    if (serve_estimate) begin
      result_re   <= flag_4 ? estimate_write_re : '0;
      result_im   <= flag_4 ? estimate_write_im : '0;
      result_flag <= flag_4;
    end else if (stopped_read) begin
      result_flag <= estimate_valid;
    end else if (stopped_read_done) begin
      result_re <= result_flag ? stopped_re : '0;
      result_im <= result_flag ? stopped_im : '0;
    end
  end

endmodule
