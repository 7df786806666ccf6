// ===========================================================================
// lkc_reset_level.sv  reset of another domain as a synchronous level
// ===========================================================================

module lkc_reset_level (
  input  logic clk,
  input  logic rst_n,
  output logic released,
  output logic level_n
);

  logic meta;
  logic seen;

  // Catch stage
  // Cleared by the pin itself, so a pulse that no edge sees is still held
  // low for one full cycle after it ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta     <= 1'b0;
      released <= 1'b0;
    end else begin
      meta     <= 1'b1;
      released <= meta;
    end
  end

  // Two plain stages, since released falls at any time. The level is read
  // as data, so it changes only at clock edges.
  always_ff @(posedge clk) begin
    seen    <= released;
    level_n <= seen;
  end

endmodule
