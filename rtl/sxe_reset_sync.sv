// Reset synchronizer

module sxe_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic release_meta;
  logic release_sync;

  // Both edges of the raw reset are synchronized, so the clock must run
  // while the reset is asserted. Every flop in the block resets synchronously.
  always_ff @(posedge clk) begin
    release_meta <= rst_n_in;
    release_sync <= release_meta;
  end

  assign rst = ~release_sync;

endmodule
