// Wave FIFO, credit counter and the output register at the shader port.
module hsr_wave_out (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // WAVE FIFO WRITE
  input  logic         fifo_write,
  input  logic [183:0] fifo_write_data,
  output logic         fifo_space,        // a write may be granted in this cycle

  // SHADER PORT
  output logic         wave_valid,
  output logic [183:0] wave_data,
  input  logic         wave_credit,

  // COUNTERS
  output logic         event_wave,
  output logic [5:0]   credit_count
);

  // FIFO POINTERS
  logic [4:0]   write_pointer;
  logic [4:0]   read_pointer;
  logic [5:0]   fill;
  logic [5:0]   fill_next;
  logic         read_issue;
  logic         read_pending;
  logic [183:0] read_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      fill <= 6'd0;
      fifo_space <= 1'b0;
    end else begin
      if (fifo_write) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 5'd1;
      end
      fill <= fill_next;
      // Two writes can be on their way that fill does not show yet: the one in the
      // write register and the one granted in the cycle that sees fifo_space
      fifo_space <= fill_next <= 6'd30;
    end
  end

  assign fill_next = fill + 6'(fifo_write) - 6'(read_issue);

  // FIFO MACROS
  for (genvar m = 0; m < 4; m++) begin : g_macro
    hsr_rf2p_32x46 u_fifo (
      .clk           (clk),
      .read_enable   (read_issue),
      .read_address  (read_pointer),
      .read_data     (read_data[46*m +: 46]),
      .write_enable  (fifo_write),
      .write_address (write_pointer),
      .write_data    (fifo_write_data[46*m +: 46])
    );
  end

  // SEND DECISION
  // A read is issued two cycles ahead of the send, so the credit of a wave that is on the
  // port in this cycle is not yet taken from credit_count.  Reads are at least two cycles
  // apart, so no second send can be pending.
  logic credit_free;
  logic send_valid;

  assign credit_free = credit_count > 6'(send_valid);
  assign read_issue = fill != 6'd0 && !read_pending && credit_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      send_valid <= 1'b0;
      credit_count <= 6'd0;
    end else begin
      read_pending <= read_issue;
      send_valid <= read_pending;
      credit_count <= credit_count + 6'(wave_credit) - 6'(send_valid);
    end
  end

  // OUTPUT REGISTER
  logic output_clock;

  hsr_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read_pending | reset),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (reset) begin
      wave_data <= '0;
    end else begin
      wave_data <= read_data;
    end
  end

  // A send in the first cycle of a core reset is cut off at the port
  assign wave_valid = send_valid && !reset;
  assign event_wave = send_valid;

  // CHECKS
  assert property (@(posedge clk) disable iff (reset !== 1'b0) send_valid |=> !send_valid);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) send_valid |-> credit_count != 6'd0);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) fifo_write |-> fill != 6'd32);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) credit_count <= 6'd32);

endmodule
