// AHB-Lite slave on the fabric clock and the fabric side of the register crossing.
module hsr_ahb (
  input  logic        hclk,
  input  logic        hreset,
  input  logic        scan_en,

  // AHB-LITE SLAVE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // CROSSING TO THE CORE SIDE
  input  logic        core_active,
  output logic        access_request,
  output logic [9:0]  access_address,
  output logic        access_write,
  output logic [31:0] access_write_data,
  input  logic        access_acknowledge,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  // SYNCHRONIZERS
  // Neither has a reset, so each shows the other side's real state right after a fabric reset
  logic core_active_synced;
  logic acknowledge_synced;

  hsr_sync u_core_active_sync (
    .clk      (hclk),
    .reset    (1'b0),
    .data_in  (core_active),
    .data_out (core_active_synced)
  );

  hsr_sync u_acknowledge_sync (
    .clk      (hclk),
    .reset    (1'b0),
    .data_in  (access_acknowledge),
    .data_out (acknowledge_synced)
  );

  // REQUEST HOLD-OFF
  // The core side may still acknowledge a request that a fabric reset withdrew, for up to
  // about two fabric cycles after the reset ends.  No request is raised before that
  // acknowledge has come and gone.
  logic [2:0] holdoff;

  always_ff @(posedge hclk) begin
    if (hreset) begin
      holdoff <= 3'd4;
    end else if (holdoff != 3'd0) begin
      holdoff <= holdoff - 3'd1;
    end
  end

  // TRANSFER CONTROL
  typedef enum logic [2:0] {
    IDLE,
    ERROR_FIRST,
    ERROR_LAST,
    START,
    WAIT_IDLE,
    WAIT_ACK
  } state_t;

  state_t state;
  logic   hreadyout_reg;
  logic   hresp_reg;
  logic   transfer;
  logic   accepting;
  logic   malformed;
  logic   may_request;
  logic   load_address;
  logic   load_data;

  assign transfer = ahb_hsel && (ahb_htrans == 2'b10 || ahb_htrans == 2'b11) && ahb_hready;
  assign accepting = state == IDLE || state == ERROR_LAST;
  assign malformed = ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'd0;
  assign may_request = !acknowledge_synced && holdoff == 3'd0;
  assign load_address = !hreset && accepting && transfer && !malformed && core_active_synced;
  assign load_data = !hreset && state == START && access_write;

  always_ff @(posedge hclk) begin
    if (hreset) begin
      state <= IDLE;
      access_request <= 1'b0;
      hreadyout_reg <= 1'b1;
      hresp_reg <= 1'b0;
      ahb_hrdata <= 32'd0;
    end else begin
      case (state)
        IDLE, ERROR_LAST: begin
          hreadyout_reg <= 1'b1;
          hresp_reg <= 1'b0;
          state <= IDLE;
          if (transfer) begin
            hreadyout_reg <= 1'b0;
            if (malformed || !core_active_synced) begin
              hresp_reg <= 1'b1;
              state <= ERROR_FIRST;
            end else begin
              state <= START;
            end
          end
        end
        ERROR_FIRST: begin
          hreadyout_reg <= 1'b1;
          state <= ERROR_LAST;
        end
        START, WAIT_IDLE: begin
          if (!core_active_synced) begin
            hresp_reg <= 1'b1;
            state <= ERROR_FIRST;
          end else if (may_request) begin
            access_request <= 1'b1;
            state <= WAIT_ACK;
          end else begin
            state <= WAIT_IDLE;
          end
        end
        WAIT_ACK: begin
          if (acknowledge_synced) begin
            access_request <= 1'b0;
            if (access_error) begin
              hresp_reg <= 1'b1;
              ahb_hrdata <= 32'd0;
              state <= ERROR_FIRST;
            end else begin
              hreadyout_reg <= 1'b1;
              ahb_hrdata <= access_read_data;
              state <= IDLE;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The synchronized reset forces the idle response from its first cycle on
  assign ahb_hreadyout = hreadyout_reg || hreset;
  assign ahb_hresp = hresp_reg && !hreset;

  // HOLDING REGISTERS
  // No reset: a fabric reset must not change what the core side may still be writing
  logic address_clock;
  logic data_clock;

  hsr_clock_gate u_address_gate (
    .clk         (hclk),
    .enable      (load_address | hreset),
    .test_enable (scan_en),
    .gated_clk   (address_clock)
  );

  hsr_clock_gate u_data_gate (
    .clk         (hclk),
    .enable      (load_data | hreset),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge address_clock) begin
    if (load_address) begin
      access_address <= ahb_haddr[11:2];
      access_write <= ahb_hwrite;
    end
  end

  always_ff @(posedge data_clock) begin
    if (load_data) begin
      access_write_data <= ahb_hwdata;
    end
  end

endmodule
