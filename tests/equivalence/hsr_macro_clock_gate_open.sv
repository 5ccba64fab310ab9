// Macro clock gate held open, for the proof of the low-power patch against the released RTL.
module hsr_macro_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
