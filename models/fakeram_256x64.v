// Simulation model of the fakeram_256x64 macro, on the pins of its LEF view.
module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        rd_out <= memory[addr_in];
    end
  end

  // GATED CLOCK CHECK
  // Off unless a run gives +macro_clock_check, as the low-power level's extra bench does with scan_en
  // held low. A clock pin may then rise only while its port is enabled: the port's gate latches this
  // same enable net while the clock is low, so a rise with the enable low here is a gate left open. A
  // pin named by +macro_clock_ungated=INSTANCE.PIN (part of the instance's name, and the pin) stays
  // on the clock by design and is left out.
  function automatic bit clock_checked(string scope, string pin);
    string ungated;
    int cut;
    clock_checked = $test$plusargs("macro_clock_check");
    if (clock_checked && $value$plusargs("macro_clock_ungated=%s", ungated)) begin
      cut = ungated.len() - pin.len() - 1;
      if (cut > 0 && ungated.substr(cut, ungated.len() - 1) == {".", pin})
        for (int i = 0; i + cut <= scope.len(); i++)
          if (scope.substr(i, i + cut - 1) == ungated.substr(0, cut - 1))
            clock_checked = 1'b0;
    end
  endfunction

  bit check_clk = 1'b0;

  initial begin
    check_clk = clock_checked($sformatf("%m"), "clk");
    if ($test$plusargs("macro_clock_check"))
      $display("macro clock check: %m clk %0s", check_clk ? "checked" : "left out");
  end

  always @(posedge clk)
    if (check_clk && !ce_in)
      $error("macro clock check: %m clk rose with ce_in low");

endmodule
