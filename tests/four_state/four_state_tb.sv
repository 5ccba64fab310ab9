// Four-state run from an unknown start: every control output is known once its reset has acted.
`timescale 1ns/1ps
module four_state_tb;

  localparam real CLK_NS = 1.0;
  localparam real HCLK_NS = 2.5;
  localparam int RESET_ACTS = 4;        // edges from a reset's assertion until its logic is reset
  localparam int AHB_WAIT_LIMIT = 64;

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #(CLK_NS / 2) clk = ~clk;

  initial begin
    #0.37;
    forever #(HCLK_NS / 2) hclk = ~hclk;
  end

  // DESIGN
  logic          rst_n;
  logic          hresetn;
  logic          rast_valid;
  wire           rast_ready;
  logic [511:0]  rast_depth;
  logic [15:0]   rast_mask;
  logic [7:0]    rast_tag;
  logic [5:0]    rast_addr;
  logic          rast_last;
  logic          desc_valid;
  wire           desc_ready;
  logic [63:0]   desc_data;
  wire           wave_valid;
  wire  [183:0]  wave_data;
  logic          wave_credit;
  logic          ahb_hsel;
  logic [11:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [31:0]   ahb_hwdata;
  wire           ahb_hreadyout;
  wire           ahb_hresp;
  wire  [31:0]   ahb_hrdata;
  wire  [7:0]    scan_out;

  silvereye_hsr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .rast_valid    (rast_valid),
    .rast_ready    (rast_ready),
    .rast_depth    (rast_depth),
    .rast_mask     (rast_mask),
    .rast_tag      (rast_tag),
    .rast_addr     (rast_addr),
    .rast_last     (rast_last),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .wave_valid    (wave_valid),
    .wave_data     (wave_data),
    .wave_credit   (wave_credit),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // UNKNOWN OUTPUTS
  // Each domain's outputs are watched from the moment its first reset has acted to the end,
  // through the later resets of either domain.
  bit core_watched = 1'b0;
  bit fabric_watched = 1'b0;
  int unknowns = 0;
  int waves = 0;
  int reads = 0;

  always @(posedge clk) if (wave_valid === 1'b1) waves++;

  always @(negedge clk) begin
    if (core_watched && $isunknown({rast_ready, desc_ready, wave_valid})) begin
      if (unknowns < 10)
        $display("%t: core outputs unknown: rast_ready %b desc_ready %b wave_valid %b",
                 $realtime, rast_ready, desc_ready, wave_valid);
      unknowns++;
    end
  end

  always @(negedge hclk) begin
    if (fabric_watched && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      if (unknowns < 10)
        $display("%t: fabric outputs unknown: ahb_hreadyout %b ahb_hresp %b", $realtime, ahb_hreadyout, ahb_hresp);
      unknowns++;
    end
  end

  // TRAFFIC
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge hclk);
    #0.1;
  endtask

  task automatic send_descriptor(input logic [63:0] descriptor);
    desc_valid = 1'b1;
    desc_data = descriptor;
    do @(negedge clk); while (desc_ready !== 1'b1);
    @(posedge clk);
    #0.1;
    desc_valid = 1'b0;
  endtask

  task automatic send_beat(input logic [7:0] tag, input logic [5:0] address, input logic [15:0] mask, input bit last);
    rast_valid = 1'b1;
    rast_tag = tag;
    rast_addr = address;
    rast_mask = mask;
    rast_last = last;
    for (int sample = 0; sample < 16; sample++) rast_depth[32 * sample +: 32] = 32'h3F000000;
    do @(negedge clk); while (rast_ready !== 1'b1);
    @(posedge clk);
    #0.1;
    rast_valid = 1'b0;
  endtask

  task automatic ahb_read(input logic [11:0] address);
    int waits;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    do @(negedge hclk); while (ahb_hreadyout !== 1'b1);
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    waits = 0;
    do begin
      @(negedge hclk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < AHB_WAIT_LIMIT);
    @(posedge hclk);
    #0.1;
    reads++;
    if (waits >= AHB_WAIT_LIMIT) $display("%t: read of 0x%03h not done in %0d fabric cycles", $realtime, address, waits);
  endtask

  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    rast_valid = 1'b0;
    rast_depth = '0;
    rast_mask = '0;
    rast_tag = '0;
    rast_addr = '0;
    rast_last = 1'b0;
    desc_valid = 1'b0;
    desc_data = '0;
    wave_credit = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  end

  initial begin
    repeat (RESET_ACTS) @(posedge clk);
    #0.1 core_watched = 1'b1;
  end

  initial begin
    repeat (RESET_ACTS) @(posedge hclk);
    #0.1 fabric_watched = 1'b1;
  end

  initial begin
    // Both resets from the start, released apart
    fabric_cycles(8);
    hresetn = 1'b1;
    core_cycles(7);
    rst_n = 1'b1;
    core_cycles(4);

    // A pass with one primitive, its waves and a register read
    send_descriptor(64'h0000_0000_0000_0007);
    send_beat(8'd0, 6'd0, 16'hFFFF, 1'b0);
    send_beat(8'd0, 6'd63, 16'h00F0, 1'b1);
    repeat (4) begin
      wave_credit = 1'b1;
      core_cycles(1);
      wave_credit = 1'b0;
      core_cycles(3);
    end
    ahb_read(12'h000);
    ahb_read(12'h00C);
    core_cycles(200);

    // Core reset alone, in traffic
    send_descriptor(64'h0000_0000_0000_0001);
    fork
      send_beat(8'd1, 6'd5, 16'h0F0F, 1'b1);
    join_none
    core_cycles(1);
    rst_n = 1'b0;
    disable fork;
    rast_valid = 1'b0;
    core_cycles(6);
    rst_n = 1'b1;
    ahb_read(12'h004);
    core_cycles(50);

    // Fabric reset alone, in a read
    fork
      ahb_read(12'h010);
    join_none
    fabric_cycles(3);
    hresetn = 1'b0;
    disable fork;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    fabric_cycles(5);
    hresetn = 1'b1;
    ahb_read(12'h008);
    core_cycles(100);

    $display("%0d waves sent, %0d register reads, %0d unknown samples, ended at %t", waves, reads, unknowns, $realtime);
    if (!core_watched || !fabric_watched) $error("the outputs were never watched");
    if (unknowns) begin
      $error("%0d samples with an unknown control output", unknowns);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #20us;
    $display("BENCH FAIL watchdog");
    $fatal(1);
  end

endmodule
