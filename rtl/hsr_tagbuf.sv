// Double-buffered tag store with sample-valid bits and visible flags.
module hsr_tagbuf (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  // TAG WRITE FROM D3
  input  logic          write_valid,
  input  logic          write_buffer,
  input  logic [5:0]    write_address,
  input  logic [7:0]    write_tag,
  input  logic [15:0]   write_pass,

  // BUFFER STATE
  input  logic          open_valid,      // a FREE buffer starts filling
  input  logic          open_buffer,
  input  logic          pass_start,
  input  logic          pass_buffer,
  input  logic          resolve_buffer,
  input  logic          pass_release,
  output logic [1:0]    buffer_free,
  output logic          buffer_resolving,
  output logic [1:0]    visible,

  // TAG READ PORT
  input  logic          tag_read_enable,
  input  logic [5:0]    tag_read_address,
  output logic [127:0]  tag_read_tags,
  output logic [15:0]   tag_read_valid
);

  typedef enum logic [1:0] {
    FREE,
    FILLING,
    RESOLVING
  } buffer_state_t;

  buffer_state_t state [2];
  logic [15:0] read_valid [2];
  logic [127:0] read_tags [2];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic writing;
    logic releasing;

    assign writing = write_valid & (write_buffer == 1'(buffer)) & (|write_pass);
    assign releasing = pass_release & (resolve_buffer == 1'(buffer));

    // STATE
    always_ff @(posedge clk) begin
      if (reset)
        state[buffer] <= FREE;
      else if (releasing)
        state[buffer] <= FREE;
      else if (pass_start & (pass_buffer == 1'(buffer)))
        state[buffer] <= RESOLVING;
      else if (open_valid & (open_buffer == 1'(buffer)))
        state[buffer] <= FILLING;
    end

    assign buffer_free[buffer] = state[buffer] == FREE;

    // VISIBLE FLAG
    always_ff @(posedge clk) begin
      if (reset | releasing)
        visible[buffer] <= 1'b0;
      else if (writing)
        visible[buffer] <= 1'b1;
    end

    // SAMPLE-VALID BITS
    logic valid_clk;
    logic [15:0] sample_valid [64];

    hsr_clock_gate u_valid_gate (
      .clk         (clk),
      .enable      (writing | releasing | reset),
      .test_enable (scan_en),
      .gated_clk   (valid_clk)
    );

    for (genvar address = 0; address < 64; address++) begin : g_address
      always_ff @(posedge valid_clk) begin
        if (reset | releasing)
          sample_valid[address] <= 16'd0;
        else if (write_address == 6'(address))
          sample_valid[address] <= sample_valid[address] | write_pass;
      end
    end

    assign read_valid[buffer] = sample_valid[tag_read_address];

    // TAG MACROS
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic [63:0] write_mask;

      for (genvar sample = 0; sample < 8; sample++) begin : g_sample
        assign write_mask[8*sample +: 8] = {8{write_pass[8*half + sample]}};
      end

      hsr_rf2p_64x64 u_tag_ram (
        .clk           (clk),
        .read_enable   (tag_read_enable & (resolve_buffer == 1'(buffer))),
        .read_address  (tag_read_address),
        .read_data     (read_tags[buffer][64*half +: 64]),
        .write_enable  (writing & (|write_pass[8*half +: 8])),
        .write_address (write_address),
        .write_data    ({8{write_tag}}),
        .write_mask    (write_mask)
      );
    end
  end

  assign buffer_resolving = (state[0] == RESOLVING) | (state[1] == RESOLVING);

  // TAG READ PORT
  always_ff @(posedge clk) begin
    if (reset)
      tag_read_valid <= 16'd0;
    else if (tag_read_enable)
      tag_read_valid <= read_valid[resolve_buffer];
  end

  assign tag_read_tags = read_tags[resolve_buffer];

endmodule
