// ===========================================================================
// lkc_reset_sync.sv  reset synchroniser with test bypass
// ===========================================================================

module lkc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta     <= 1'b0;
      released <= 1'b0;
    end else begin
      meta     <= 1'b1;
      released <= meta;
    end
  end

  // Pin reset in test, so the reset stays controllable during scan
  assign rst_n_out = test_mode ? rst_n : released;

endmodule
