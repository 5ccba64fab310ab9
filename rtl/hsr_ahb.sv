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

  // EARLY ADDRESS PHASE
  // The master may leave reset one or two cycles before this side does.  An address
  // phase that meets the synchronized reset is kept here, its data phase waits, and the
  // first cycle out of reset takes it as if it were just then.  These registers load only
  // in reset, so they never disturb the holding registers that the core side may read.
  logic       early_valid;
  logic       early_new;
  logic [9:0] early_address;
  logic       early_write;
  logic       early_malformed;
  logic       start_early;
  logic       start_now;
  logic       start_malformed;

  // The reset can outlast a captured address phase by one cycle at most, when the first
  // synchronizer stage resolves late, so an early address phase is held for one cycle at
  // most.  That also clears both flags within two cycles of reset, whatever their state at
  // power-up, so the slave never takes an address phase that it did not see.
  always_ff @(posedge hclk) begin
    early_new <= hreset && transfer;
    early_valid <= hreset && (transfer || (early_valid && early_new));
  end

  always_ff @(posedge hclk) begin
    if (hreset && transfer) begin
      early_address <= ahb_haddr[11:2];
      early_write <= ahb_hwrite;
      early_malformed <= malformed;
    end
  end

  assign start_early = accepting && early_valid;
  assign start_now = accepting && (early_valid || transfer);
  assign start_malformed = early_valid ? early_malformed : malformed;
  assign load_address = !hreset && start_now && !start_malformed && core_active_synced;
  assign load_data = !hreset && state == START && access_write;

  // A write also waits two cycles after its data phase before the request.  A fabric reset
  // that fell in its address or data phase, while the master's bus was no longer valid, has
  // then reached this side through the synchronizer and withdraws the write.
  logic start_write;

  assign start_write = load_address && (start_early ? early_write : ahb_hwrite);

  always_ff @(posedge hclk) begin
    if (hreset) begin
      holdoff <= 3'd4;
    end else if (start_write && holdoff < 3'd2) begin
      holdoff <= 3'd2;
    end else if (holdoff != 3'd0) begin
      holdoff <= holdoff - 3'd1;
    end
  end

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
          if (start_now) begin
            hreadyout_reg <= 1'b0;
            if (start_malformed || !core_active_synced) begin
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

  // The synchronized reset forces the idle response from its first cycle on, except in the
  // data phase of an early address phase, which waits for the end of the reset
  assign ahb_hreadyout = (hreadyout_reg || hreset) && !early_valid;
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
      access_address <= start_early ? early_address : ahb_haddr[11:2];
      access_write <= start_early ? early_write : ahb_hwrite;
    end
  end

  always_ff @(posedge data_clock) begin
    if (load_data) begin
      access_write_data <= ahb_hwdata;
    end
  end

  // CHECKS
  // The holding registers change only where an access starts, in reset too
  assert property (@(posedge hclk) !load_address && !$isunknown({access_address, access_write})
                   |=> $stable({access_address, access_write}));
  assert property (@(posedge hclk) !load_data && !$isunknown(access_write_data)
                   |=> $stable(access_write_data));
  // No response leaves while this side is in reset, and an early address phase waits
  assert property (@(posedge hclk) hreset |-> !ahb_hresp);
  assert property (@(posedge hclk) early_valid |-> !ahb_hreadyout);

endmodule
