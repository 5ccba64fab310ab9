// Control registers and event counters on the core clock, behind the AHB crossing.
module hsr_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // CROSSING FROM THE FABRIC SIDE
  input  logic        access_request,
  input  logic [9:0]  access_address,      // word address
  input  logic        access_write,
  input  logic [31:0] access_write_data,
  output logic        access_acknowledge,
  output logic [31:0] access_read_data,
  output logic        access_error,
  output logic        core_active,

  // CONFIGURATION
  output logic [31:0] cfg_depth_clear,

  // EVENTS
  input  logic        event_block,
  input  logic        event_pass,
  input  logic        event_tile,
  input  logic        event_tag_error,
  input  logic        event_wave,
  input  logic        event_scan,
  input  logic [5:0]  credit_count
);

  localparam logic [9:0] ADDRESS_ID          = 10'h000;
  localparam logic [9:0] ADDRESS_DEPTH_CLEAR = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS      = 10'h002;
  localparam logic [9:0] ADDRESS_CREDITS     = 10'h003;
  localparam logic [9:0] ADDRESS_BLOCKS      = 10'h004;

  localparam logic [31:0] BLOCK_ID           = 32'h5E7E_0001;
  localparam logic [31:0] DEPTH_CLEAR_RESET  = 32'h3F80_0000;

  // HANDSHAKE
  // The acknowledge is the synchronized request one cycle later, in reset too: a request
  // that meets a core reset is answered with an error, so neither side is left waiting
  // after a reset of the other.
  logic request_synced;
  logic request_new;
  logic perform;

  hsr_sync u_request_sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (access_request),
    .data_out (request_synced)
  );

  always_ff @(posedge clk) begin
    access_acknowledge <= request_synced;
  end

  assign request_new = request_synced && !access_acknowledge;
  assign perform = request_new && !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      core_active <= 1'b0;
    end else begin
      core_active <= 1'b1;
    end
  end

  // DECODE
  logic write_depth_clear;
  logic write_status;

  assign write_depth_clear = perform && access_write && access_address == ADDRESS_DEPTH_CLEAR;
  assign write_status = perform && access_write && access_address == ADDRESS_STATUS;

  // DEPTH_CLEAR AND STATUS
  logic tag_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_depth_clear <= DEPTH_CLEAR_RESET;
      tag_error <= 1'b0;
    end else begin
      if (write_depth_clear) begin
        cfg_depth_clear <= access_write_data;
      end
      tag_error <= event_tag_error || (tag_error && !(write_status && access_write_data[0]));
    end
  end

  // COUNTERS
  // BLOCKS, WAVES, PASSES, TILES and SCANS at consecutive word addresses
  logic [4:0]  counter_event;
  logic [31:0] counter_value [5];

  assign counter_event = {event_scan, event_tile, event_pass, event_wave, event_block};

  for (genvar k = 0; k < 5; k++) begin : g_counter
    logic        counter_clock;
    logic        counter_write;
    logic [31:0] value;

    assign counter_write = perform && access_write && access_address == ADDRESS_BLOCKS + 10'(k);

    hsr_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (counter_event[k] | counter_write | reset),
      .test_enable (scan_en),
      .gated_clk   (counter_clock)
    );

    // A write in the same cycle as an event wins
    always_ff @(posedge counter_clock) begin
      if (reset) begin
        value <= 32'd0;
      end else if (counter_write) begin
        value <= access_write_data;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign counter_value[k] = value;
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (!access_write) begin
      case (access_address)
        ADDRESS_ID:          read_value = BLOCK_ID;
        ADDRESS_DEPTH_CLEAR: read_value = cfg_depth_clear;
        ADDRESS_STATUS:      read_value = {31'd0, tag_error};
        ADDRESS_CREDITS:     read_value = {26'd0, credit_count};
        10'h004:             read_value = counter_value[0];
        10'h005:             read_value = counter_value[1];
        10'h006:             read_value = counter_value[2];
        10'h007:             read_value = counter_value[3];
        10'h008:             read_value = counter_value[4];
        default:             read_value = 32'd0;
      endcase
    end
  end

  // The response is held until the next request
  always_ff @(posedge clk) begin
    if (request_new) begin
      access_read_data <= reset ? 32'd0 : read_value;
      access_error <= reset;
    end
  end

endmodule
