// Reset synchronizer whose output never asserts, so the logic behind it starts and stays unknown.
module hsr_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset
);

  assign reset = 1'b0;

endmodule
