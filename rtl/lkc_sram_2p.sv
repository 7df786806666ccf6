// ===========================================================================
// lkc_sram_2p.sv  two-port 256x32 SRAM wrapper
// ===========================================================================

module lkc_sram_2p (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,

  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data
);

  logic [31:0] unused_b_dout;

  // Port A reads, port B writes
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (read_enable),
    .A_ADDR      (read_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write_enable),
    .B_WEN       (write_enable),
    .B_REN       (1'b0),
    .B_ADDR      (write_addr),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // Same-word access
  // The macro leaves a read of the word that port B writes at the same edge
  // undefined, while its behavioural model returns the old word, so only
  // this check shows such an access in simulation. The pin registers start
  // from any value and are cleared at the edges inside the core reset, so
  // the check starts after the reset has ended.
  logic armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else begin
      armed <= 1'b1;
    end
  end

  property no_same_word;
    @(posedge clk) disable iff (!armed) !(read_enable && write_enable && (read_addr == write_addr));
  endproperty

  assert property (no_same_word);

endmodule
