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

  // RESETS
  logic reset;
  logic hreset;

  hsr_reset_sync u_core_reset (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset         (reset)
  );

  hsr_reset_sync u_fabric_reset (
    .clk           (hclk),
    .reset_n_async (hresetn),
    .reset         (hreset)
  );

  // INPUT
  logic beat_valid;
  logic [511:0] beat_depth;
  logic [15:0] beat_mask;
  logic [7:0] beat_tag;
  logic [5:0] beat_address;
  logic beat_last;
  logic beat_advance;
  logic head_valid;
  logic [63:0] head_descriptor;
  logic [7:0] head_sequence;
  logic head_pop;
  logic event_block;

  hsr_input u_input (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .rast_valid      (rast_valid),
    .rast_ready      (rast_ready),
    .rast_depth      (rast_depth),
    .rast_mask       (rast_mask),
    .rast_tag        (rast_tag),
    .rast_addr       (rast_addr),
    .rast_last       (rast_last),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .beat_valid      (beat_valid),
    .beat_depth      (beat_depth),
    .beat_mask       (beat_mask),
    .beat_tag        (beat_tag),
    .beat_address    (beat_address),
    .beat_last       (beat_last),
    .beat_advance    (beat_advance),
    .head_valid      (head_valid),
    .head_descriptor (head_descriptor),
    .head_sequence   (head_sequence),
    .head_pop        (head_pop),
    .event_block     (event_block)
  );

  // DESCRIPTOR CONTROL AND PRIMITIVE TABLES
  logic beat_parity;
  logic beat_buffer;
  logic [2:0] beat_compare;
  logic [4:1] stage_valid;
  logic [4:1] stage_parity;
  logic [3:1] stage_buffer;
  logic [1:0] buffer_free;
  logic buffer_resolving;
  logic [1:0] visible;
  logic open_valid;
  logic open_buffer;
  logic pass_start;
  logic pass_buffer;
  logic [7:0] pass_first_tag;
  logic [8:0] pass_count;
  logic pass_end_of_tile;
  logic resolve_buffer;
  logic pass_release;
  logic table_read_enable;
  logic [7:0] table_read_address;
  logic [63:0] table_read_data;
  logic event_pass;
  logic event_tile;
  logic event_tag_error;

  hsr_prim u_prim (
    .clk                (clk),
    .reset              (reset),
    .beat_valid         (beat_valid),
    .beat_mask          (beat_mask),
    .beat_tag           (beat_tag),
    .beat_last          (beat_last),
    .beat_advance       (beat_advance),
    .beat_parity        (beat_parity),
    .beat_buffer        (beat_buffer),
    .beat_compare       (beat_compare),
    .head_valid         (head_valid),
    .head_descriptor    (head_descriptor),
    .head_sequence      (head_sequence),
    .head_pop           (head_pop),
    .stage_valid        (stage_valid),
    .stage_parity       (stage_parity),
    .stage_buffer       (stage_buffer),
    .buffer_free        (buffer_free),
    .buffer_resolving   (buffer_resolving),
    .visible            (visible),
    .open_valid         (open_valid),
    .open_buffer        (open_buffer),
    .pass_start         (pass_start),
    .pass_buffer        (pass_buffer),
    .pass_first_tag     (pass_first_tag),
    .pass_count         (pass_count),
    .pass_end_of_tile   (pass_end_of_tile),
    .resolve_buffer     (resolve_buffer),
    .table_read_enable  (table_read_enable),
    .table_read_address (table_read_address),
    .table_read_data    (table_read_data),
    .event_pass         (event_pass),
    .event_tile         (event_tile),
    .event_tag_error    (event_tag_error)
  );

  // DEPTH TEST
  logic [31:0] cfg_depth_clear;
  logic tag_write_valid;
  logic tag_write_buffer;
  logic [5:0] tag_write_address;
  logic [7:0] tag_write_tag;
  logic [15:0] tag_write_pass;

  hsr_depth u_depth (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .beat_advance  (beat_advance),
    .beat_depth    (beat_depth),
    .beat_mask     (beat_mask),
    .beat_tag      (beat_tag),
    .beat_address  (beat_address),
    .beat_last     (beat_last),
    .beat_parity   (beat_parity),
    .beat_buffer   (beat_buffer),
    .beat_compare  (beat_compare),
    .depth_clear   (cfg_depth_clear),
    .stage_valid   (stage_valid),
    .stage_parity  (stage_parity),
    .stage_buffer  (stage_buffer),
    .write_valid   (tag_write_valid),
    .write_buffer  (tag_write_buffer),
    .write_address (tag_write_address),
    .write_tag     (tag_write_tag),
    .write_pass    (tag_write_pass)
  );

  // TAG BUFFERS
  logic tag_read_enable;
  logic [5:0] tag_read_address;
  logic [127:0] tag_read_tags;
  logic [15:0] tag_read_valid;

  hsr_tagbuf u_tagbuf (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .write_valid      (tag_write_valid),
    .write_buffer     (tag_write_buffer),
    .write_address    (tag_write_address),
    .write_tag        (tag_write_tag),
    .write_pass       (tag_write_pass),
    .open_valid       (open_valid),
    .open_buffer      (open_buffer),
    .pass_start       (pass_start),
    .pass_buffer      (pass_buffer),
    .resolve_buffer   (resolve_buffer),
    .pass_release     (pass_release),
    .buffer_free      (buffer_free),
    .buffer_resolving (buffer_resolving),
    .visible          (visible),
    .tag_read_enable  (tag_read_enable),
    .tag_read_address (tag_read_address),
    .tag_read_tags    (tag_read_tags),
    .tag_read_valid   (tag_read_valid)
  );

  // WAVE BUILDER
  logic fifo_write;
  logic [183:0] fifo_write_data;
  logic fifo_space;
  logic event_scan;

  hsr_wave #(
    .WINDOW (WINDOW)
  ) u_wave (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .pass_start         (pass_start),
    .pass_first_tag     (pass_first_tag),
    .pass_count         (pass_count),
    .pass_end_of_tile   (pass_end_of_tile),
    .pass_release       (pass_release),
    .tag_read_enable    (tag_read_enable),
    .tag_read_address   (tag_read_address),
    .tag_read_tags      (tag_read_tags),
    .tag_read_valid     (tag_read_valid),
    .table_read_enable  (table_read_enable),
    .table_read_address (table_read_address),
    .table_read_data    (table_read_data),
    .fifo_write         (fifo_write),
    .fifo_write_data    (fifo_write_data),
    .fifo_space         (fifo_space),
    .event_scan         (event_scan)
  );

  // WAVE OUTPUT
  logic event_wave;
  logic [5:0] credit_count;

  hsr_wave_out u_wave_out (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .fifo_write      (fifo_write),
    .fifo_write_data (fifo_write_data),
    .fifo_space      (fifo_space),
    .wave_valid      (wave_valid),
    .wave_data       (wave_data),
    .wave_credit     (wave_credit),
    .event_wave      (event_wave),
    .credit_count    (credit_count)
  );

  // REGISTER ACCESS
  logic core_active;
  logic access_request;
  logic [9:0] access_address;
  logic access_write;
  logic [31:0] access_write_data;
  logic access_acknowledge;
  logic [31:0] access_read_data;
  logic access_error;

  hsr_ahb u_ahb (
    .hclk               (hclk),
    .hreset             (hreset),
    .scan_en            (scan_en),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .core_active        (core_active),
    .access_request     (access_request),
    .access_address     (access_address),
    .access_write       (access_write),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .access_error       (access_error)
  );

  hsr_regs u_regs (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .access_request     (access_request),
    .access_address     (access_address),
    .access_write       (access_write),
    .access_write_data  (access_write_data),
    .access_acknowledge (access_acknowledge),
    .access_read_data   (access_read_data),
    .access_error       (access_error),
    .core_active        (core_active),
    .cfg_depth_clear    (cfg_depth_clear),
    .event_block        (event_block),
    .event_pass         (event_pass),
    .event_tile         (event_tile),
    .event_tag_error    (event_tag_error),
    .event_wave         (event_wave),
    .event_scan         (event_scan),
    .credit_count       (credit_count)
  );

  // SCAN
  // Chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
