// Reset synchronizer with an active-high output and a scan bypass.
module reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_out
);

  logic reset_in;
  logic reset_synced;

  assign reset_in = !reset_n_in;

  if (ASYNC_ASSERT) begin : g_async_assert
    sync_cell #(
      .RESET_VALUE(1'b1)
    ) u_sync (
      .clk  (clk),
      .reset(reset_in),
      .d    (1'b0),
      .q    (reset_synced)
    );
  end else begin : g_sync_assert
    // The core variant takes the reset through D, so no clear reaches the core mid-cycle.
    sync_cell #(
      .RESET_VALUE(1'b0)
    ) u_sync (
      .clk  (clk),
      .reset(1'b0),
      .d    (reset_in),
      .q    (reset_synced)
    );
  end

  // Scan drives the reset straight from the pin so that the tester controls it.
  assign reset_out = test_mode ? reset_in : reset_synced;

endmodule
