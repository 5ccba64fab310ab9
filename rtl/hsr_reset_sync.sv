// Reset synchronizer: an active-low pin reset to an active-high synchronous reset.
module hsr_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset
);

  logic reset_n_synced;

  // No ASAP7 scan flop has an asynchronous reset, so assertion is synchronous too
  hsr_sync #(.RESET_VALUE(1'b0)) u_sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (reset_n_async),
    .data_out (reset_n_synced)
  );

  assign reset = ~reset_n_synced;

endmodule
