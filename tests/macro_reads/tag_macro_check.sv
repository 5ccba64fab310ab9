// Tag macro check, bound to every fakeregfile_64x64 under the locked bench and acting on the tag macros
// alone. A tag buffer is written by D3 only while it fills, and its tags are read only while it resolves,
// so no tag macro has its read and its write port enabled at the same edge. A read port that is enabled
// while its buffer fills changes only that macro's read-data register and the power, which the locked
// bench does not see. The check starts three edges after the bench's rst_n rises and stops while it is low,
// so that register contents before the first reset are not judged. It reads the macro's pins, so it holds
// on the RTL and on a flattened netlist alike.
module hsr_tag_macro_check (
  input wire rclk,
  input wire ren_in,
  input wire wen_in
);
  bit tag_macro;
  int edges_out_of_reset;

  initial begin
    string scope;
    scope = $sformatf("%m");
    tag_macro = 1'b0;
    for (int i = 0; i + 9 <= scope.len(); i++)
      if (scope.substr(i, i + 8) == "u_tag_ram")
        tag_macro = 1'b1;
  end

  always @(posedge rclk) begin
    if (silvereye_hsr_tb.rst_n !== 1'b1)
      edges_out_of_reset <= 0;
    else if (edges_out_of_reset < 3)
      edges_out_of_reset <= edges_out_of_reset + 1;
    if (tag_macro && edges_out_of_reset >= 3 && ren_in === 1'b1 && wen_in === 1'b1)
      $error("tag macro check: %m read and written at the same edge");
  end
endmodule

bind fakeregfile_64x64 hsr_tag_macro_check u_tag_macro_check (.*);
