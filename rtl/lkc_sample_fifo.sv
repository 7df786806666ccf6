// ===========================================================================
// lkc_sample_fifo.sv  asynchronous sample FIFO, sample to core
// ===========================================================================

module lkc_sample_fifo (
  input  logic        clk_smp,
  input  logic        wr_rst_n,
  input  logic        wr_clear_n,
  input  logic        smp_valid,
  input  logic        smp_start,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  output logic        overflow,

  input  logic        clk_core,
  input  logic        rd_rst_n,
  output logic        out_valid,
  output logic        out_start,
  output logic [11:0] out_i,
  output logic [11:0] out_q
);

  localparam int DEPTH         = 8;
  localparam int INDEX_WIDTH   = 3;
  localparam int POINTER_WIDTH = 4;

  // Storage
  logic [DEPTH-1:0] stored_start;
  logic [23:0]      stored_sample [DEPTH];

  // Pointers, Gray coded where they cross
  logic [POINTER_WIDTH-1:0] write_binary;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] read_binary;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] write_gray_seen;
  logic [POINTER_WIDTH-1:0] read_gray_seen;
  logic                     read_active;
  logic                     read_active_seen;

  // ==========================================================================
  // Write side
  // ==========================================================================

  lkc_sync #(
    .WIDTH       (POINTER_WIDTH),
    .RESET_VALUE ('0)
  ) u_sync_read_pointer (
    .clk   (clk_smp),
    .rst_n (wr_rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  // Writing waits for the read side to leave reset, so both pointers start
  // from zero together after a core reset.
  lkc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync_read_active (
    .clk   (clk_smp),
    .rst_n (wr_rst_n),
    .d     (read_active),
    .q     (read_active_seen)
  );

  // Input register
  // A sample reset clears it at clock edges only (wr_clear_n), since the
  // pointers, which it does not clear, take it as data.
  logic        sample_valid;
  logic        sample_start;
  logic [11:0] sample_i;
  logic [11:0] sample_q;

  always_ff @(posedge clk_smp or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      sample_valid <= 1'b0;
      sample_start <= 1'b0;
    end else if (!wr_clear_n) begin
      sample_valid <= 1'b0;
      sample_start <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
      sample_start <= smp_start && smp_valid;
    end
  end

  always_ff @(posedge clk_smp) begin
    sample_i <= smp_i;
    sample_q <= smp_q;
  end

  // Full test and overflow
  logic                     dropping;
  logic                     full;
  logic                     keep;
  logic                     write_enable;
  logic [POINTER_WIDTH-1:0] write_binary_next;

  assign full              = write_gray == {~read_gray_seen[POINTER_WIDTH-1:POINTER_WIDTH-2], read_gray_seen[POINTER_WIDTH-3:0]};
  assign keep              = sample_valid && read_active_seen && (!dropping || sample_start);
  assign write_enable      = keep && !full;
  assign write_binary_next = write_binary + 1'b1;

  // Pointers
  // Only a core reset clears them, together with the read side. A sample
  // reset leaves both pointers running, so the read side never sees the
  // write pointer jump and reads only entries written since its own reset.
  always_ff @(posedge clk_smp or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Drop up to the next start, also after a sample reset
  always_ff @(posedge clk_smp or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      overflow <= 1'b0;
      dropping <= 1'b0;
    end else if (!wr_clear_n) begin
      overflow <= 1'b0;
      dropping <= 1'b1;
    end else begin
      if (keep && full) begin
        overflow <= 1'b1;
        dropping <= 1'b1;
      end else if (write_enable) begin
        dropping <= 1'b0;
      end
    end
  end

  // Entries
  // No reset: the read side reads an entry only after it is written anew,
  // and a clear here would reach the read side at any time.
  always_ff @(posedge clk_smp) begin
    if (write_enable) begin
      stored_start[write_binary[INDEX_WIDTH-1:0]]  <= sample_start;
      stored_sample[write_binary[INDEX_WIDTH-1:0]] <= {sample_i, sample_q};
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  lkc_sync #(
    .WIDTH       (POINTER_WIDTH),
    .RESET_VALUE ('0)
  ) u_sync_write_pointer (
    .clk   (clk_core),
    .rst_n (rd_rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  logic                     aligned;
  logic                     pop;
  logic                     deliver;
  logic                     entry_start;
  logic [POINTER_WIDTH-1:0] read_binary_next;

  assign pop              = read_gray != write_gray_seen;
  assign entry_start      = stored_start[read_binary[INDEX_WIDTH-1:0]];
  assign deliver          = pop && (aligned || entry_start);
  assign read_binary_next = read_binary + 1'b1;

  // Active state for the write side
  always_ff @(posedge clk_core or negedge rd_rst_n) begin
    if (!rd_rst_n)
      read_active <= 1'b0;
    else
      read_active <= 1'b1;
  end

  // Entries before the first start after a core reset are read and
  // discarded. A sample reset does not reach this side.
  always_ff @(posedge clk_core or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
      aligned     <= 1'b0;
      out_valid   <= 1'b0;
      out_start   <= 1'b0;
    end else begin
      if (pop) begin
        read_binary <= read_binary_next;
        read_gray   <= read_binary_next ^ (read_binary_next >> 1);
      end

      if (deliver)
        aligned <= 1'b1;

      out_valid <= deliver;
      out_start <= deliver && entry_start;
    end
  end

  always_ff @(posedge clk_core or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      out_i <= 12'd0;
      out_q <= 12'd0;
    end else if (deliver) begin
      out_i <= stored_sample[read_binary[INDEX_WIDTH-1:0]][23:12];
      out_q <= stored_sample[read_binary[INDEX_WIDTH-1:0]][11:0];
    end
  end

endmodule
