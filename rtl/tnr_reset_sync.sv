// ============================================================================
// tnr_reset_sync.sv         Reset synchronizer and stretcher
// ============================================================================

module tnr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic rst_early
);

  logic       capture_n;
  logic       synced_n;
  logic [2:0] history_n;
  logic       release_n;
  logic       rst_q;

  // Synchronizer
  always_ff @(posedge clk) begin
    capture_n <= rst_n;
    synced_n  <= capture_n;
  end

  // Stretch
  // A release is passed on only after the synchronized input has been high
  // on four edges in a row, so that the gates that the reset opens give
  // every flop at least two reset edges even for a one-cycle input pulse.
  assign release_n = synced_n & (&history_n);

  always_ff @(posedge clk) begin
    history_n <= {history_n[1:0], synced_n};
    rst_q     <= ~release_n;
  end

  // Early copy
  // Handshake outputs are registers, so they clear on the edge that raises
  // rst. They are then low from the first cycle of the reset, and no port
  // completes a transfer into logic that is being reset.
  assign rst       = rst_q;
  assign rst_early = rst_q | ~release_n;

endmodule
