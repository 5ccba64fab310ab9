// Simulation model of the fakeregfile_64x64 macro, on the pins of its LEF view.
module fakeregfile_64x64 (
  input  wire          rclk,
  input  wire          ren_in,
  input  wire [5:0]    raddr_in,
  output reg  [63:0]   rdata_out,
  input  wire          wclk,
  input  wire          wen_in,
  input  wire [5:0]    waddr_in,
  input  wire [63:0]   wdata_in,
  input  wire [63:0]   wmask_in
);

  reg [63:0] memory [0:63];

  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // A read of the word being written on the same edge is undefined
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && raddr_in == waddr_in)
        rdata_out <= {64{1'bx}};
      else
        rdata_out <= memory[raddr_in];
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

  bit check_rclk = 1'b0;
  bit check_wclk = 1'b0;

  initial begin
    check_rclk = clock_checked($sformatf("%m"), "rclk");
    check_wclk = clock_checked($sformatf("%m"), "wclk");
    if ($test$plusargs("macro_clock_check"))
      $display("macro clock check: %m rclk %0s, wclk %0s", check_rclk ? "checked" : "left out",
               check_wclk ? "checked" : "left out");
  end

  // Nor is a checked read port clocked to read the word written on the same edge, whose data is
  // undefined; this part starts once the read enable has fallen, past any start-up values
  bit read_enable_fell = 1'b0;

  always @(negedge ren_in)
    if (check_rclk)
      read_enable_fell = 1'b1;

  always @(posedge rclk)
    if (check_rclk && !ren_in)
      $error("macro clock check: %m rclk rose with ren_in low");
    else if (check_rclk && read_enable_fell && wen_in && raddr_in == waddr_in)
      $error("macro clock check: %m rclk rose to read the word written on the same edge");

  always @(posedge wclk)
    if (check_wclk && !wen_in)
      $error("macro clock check: %m wclk rose with wen_in low");

endmodule
