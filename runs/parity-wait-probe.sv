// Probe of the wait of a tile's first beat for a beat of the tile before the previous one in
// D1 to D4, for runs/mutants.rst. It is bound into the descriptor control unit and counts, out
// of reset, the cycles in which a first beat is offered while such a beat is in D1 to D4, those
// in which that wait alone holds the beat, and those in which the beat in D4 alone does. It is a
// measurement, not one of the project's tests: compile it with the bench, the RTL and the models.
module probe_wait (input logic clk, input logic reset, input logic beat_valid, input logic descriptor_ready,
  input logic open_ready, input logic tile_start, input logic parity_clear, input logic [4:1] parity_in_stage,
  input logic flush_check, input logic flush_skip);
  longint binding = 0, d4_only = 0, any_wait = 0;
  always @(posedge clk) if (!reset) begin
    if (beat_valid & tile_start & ~parity_clear) any_wait++;
    if (beat_valid & descriptor_ready & open_ready & tile_start & ~parity_clear & (~flush_check | flush_skip)) begin
      binding++;
      if (parity_in_stage[4] & ~|parity_in_stage[3:1]) d4_only++;
    end
  end
  final $display("PROBE parity wait: offered-and-waiting %0d, binding %0d, binding by D4 alone %0d", any_wait, binding, d4_only);
endmodule
bind hsr_prim probe_wait u_probe_wait (.*);
