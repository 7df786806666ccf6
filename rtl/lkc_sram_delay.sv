// ===========================================================================
// lkc_sram_delay.sv  step-driven feedback delay in a two-port SRAM
// ===========================================================================

module lkc_sram_delay #(
  parameter int ADDR_BITS  = 7,
  parameter int DATA_WIDTH = 28
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  step,
  input  logic [DATA_WIDTH-1:0] in_data,
  output logic [DATA_WIDTH-1:0] out_data
);

  // =========================================================================
  // Addressing
  // =========================================================================

  // The read runs four steps ahead of the write. A word needs three edges
  // from the step that orders it to a slot and one more to the head
  // register, and steps can come back to back, so up to three words wait
  // in slots.
  localparam int READ_AHEAD = 4;
  localparam int SLOTS      = 3;

  logic [ADDR_BITS-1:0] position;
  logic [ADDR_BITS-1:0] ahead_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (step) begin
      position <= position + 1'b1;
    end
  end

  assign ahead_position = position + ADDR_BITS'(READ_AHEAD);

  // =========================================================================
  // SRAM pin registers
  // =========================================================================

  logic        read_enable;
  logic        write_enable;
  logic [7:0]  read_addr;
  logic [7:0]  write_addr;
  logic [31:0] write_word;

  // No asynchronous reset on the SRAM pins, so a reset edge never lands in
  // the macro's input hold window.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable  <= 1'b0;
      write_enable <= 1'b0;
      read_addr    <= '0;
      write_addr   <= '0;
    end else begin
      read_enable  <= step;
      write_enable <= step;
      read_addr    <= 8'(ahead_position);
      write_addr   <= 8'(position);
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  // Loaded every cycle: the macro writes at the edge after the step, before
  // this register changes.
  always_ff @(posedge clk) begin
    write_word <= 32'(in_data);
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  lkc_sram_2p u_sram (
    .clk          (clk),
    .rst_n        (rst_n),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_word),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_word)
  );

  // =========================================================================
  // Read-ahead slots
  // =========================================================================

  logic             armed;
  logic             landing;
  logic [SLOTS-1:0] fill_slot;
  logic [SLOTS-1:0] drain_slot;

  // A core reset that no clock edge sees leaves the pin registers holding
  // the read of the last step. Nothing lands from the first edge after a
  // reset, so that read never fills a slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else begin
      armed <= 1'b1;
    end
  end

  // One-hot slot pointers. Both start at the slot of word 1, the first that
  // the head register takes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      landing    <= 1'b0;
      fill_slot  <= 3'b010;
      drain_slot <= 3'b010;
    end else begin
      landing <= read_enable && armed;
      if (landing) begin
        fill_slot <= {fill_slot[1:0], fill_slot[2]};
      end
      if (step) begin
        drain_slot <= {drain_slot[1:0], drain_slot[2]};
      end
    end
  end

  // Each slot takes DOUT straight through its own clock gate
  logic [DATA_WIDTH-1:0] slot [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                  slot_enable;
    logic                  slot_clk;
    logic [DATA_WIDTH-1:0] slot_word;

    assign slot_enable = landing && fill_slot[s];

    lkc_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_enable),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_word <= read_word[DATA_WIDTH-1:0];
    end

    assign slot[s] = slot_word;
  end

  // =========================================================================
  // Head register
  // =========================================================================

  logic [DATA_WIDTH-1:0] next_word;
  logic                  head_clk;

  assign next_word = ({DATA_WIDTH{drain_slot[0]}} & slot[0])
                   | ({DATA_WIDTH{drain_slot[1]}} & slot[1])
                   | ({DATA_WIDTH{drain_slot[2]}} & slot[2]);

  lkc_clock_gate u_gate_head (
    .clk       (clk),
    .enable    (step),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  // Takes the word of the next step, so the butterfly sees a plain register
  always_ff @(posedge head_clk) begin
    out_data <= next_word;
  end

endmodule
