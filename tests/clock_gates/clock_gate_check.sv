// Clock-gate check, bound to every clock-gate cell of the design under the locked bench. A gate cell
// latches ENA | SE while its clock is low. Every gate's test enable is meant to be the block's scan_en,
// so with the bench's scan_en in place of the cell's SE, a gated clock may rise only when ENA or scan_en
// was high while the clock was low. A rise with both low is a gate left open, whether by its enable or
// by a test enable that is not scan_en. The check reads the cells' pins, so it holds on the RTL, where
// the gates are cell instances, and on a flattened netlist alike.
module hsr_clock_gate_check (
  input logic CLK,
  input logic ENA,
  input logic SE,
  input logic GCLK
);
  logic open_latched;

  always_latch
    if (!CLK)
      open_latched = ENA | silvereye_hsr_tb.scan_en;

  always @(posedge GCLK)
    if (open_latched === 1'b0)
      $error("clock gate check: %m gated clock rose with enable and scan_en low");
endmodule

bind ICGx2_ASAP7_75t_R hsr_clock_gate_check u_clock_gate_check (.*);
bind ICGx8DC_ASAP7_75t_R hsr_clock_gate_check u_clock_gate_check (.*);
