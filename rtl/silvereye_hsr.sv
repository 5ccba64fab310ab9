// Hidden-surface removal and wave builder of one GPU front-end pipe.
module silvereye_hsr #(
  parameter int WINDOW = 8
) (
  // CLOCKS AND RESETS
  input  logic           clk,
  input  logic           rst_n,
  input  logic           hclk,
  input  logic           hresetn,

  // RASTERIZER BLOCKS
  input  logic           rast_valid,
  output logic           rast_ready,
  input  logic [511:0]   rast_depth,
  input  logic [15:0]    rast_mask,
  input  logic [7:0]     rast_tag,
  input  logic [5:0]     rast_addr,
  input  logic           rast_last,

  // PRIMITIVE DESCRIPTORS
  input  logic           desc_valid,
  output logic           desc_ready,
  input  logic [63:0]    desc_data,

  // SHADER WAVES
  output logic           wave_valid,
  output logic [183:0]   wave_data,
  input  logic           wave_credit,

  // AHB-LITE SLAVE
  input  logic           ahb_hsel,
  input  logic [11:0]    ahb_haddr,
  input  logic [1:0]     ahb_htrans,
  input  logic           ahb_hwrite,
  input  logic [2:0]     ahb_hsize,
  input  logic [31:0]    ahb_hwdata,
  input  logic           ahb_hready,
  output logic           ahb_hreadyout,
  output logic           ahb_hresp,
  output logic [31:0]    ahb_hrdata,

  // SCAN
  input  logic           scan_en,
  input  logic [7:0]     scan_in,
  output logic [7:0]     scan_out
);

  // Chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
