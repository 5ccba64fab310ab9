// Depth test pipeline D1 to D4 over eight slices, with the word-valid flags.
module hsr_depth (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // D0 BEAT
  input  logic         beat_advance,
  input  logic [511:0] beat_depth,
  input  logic [15:0]  beat_mask,
  input  logic [7:0]   beat_tag,
  input  logic [5:0]   beat_address,
  input  logic         beat_last,
  input  logic         beat_parity,
  input  logic         beat_buffer,
  input  logic [2:0]   beat_compare,

  input  logic [31:0]  depth_clear,

  // PIPELINE OCCUPANCY
  output logic [4:1]   stage_valid,
  output logic [4:1]   stage_parity,
  output logic [3:1]   stage_buffer,

  // TAG WRITE
  output logic         write_valid,
  output logic         write_buffer,
  output logic [5:0]   write_address,
  output logic [7:0]   write_tag,
  output logic [15:0]  write_pass
);

  // STAGE VALID BITS
  logic d1_valid;
  logic d2_valid;
  logic d3_valid;
  logic d4_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      d1_valid <= 1'b0;
      d2_valid <= 1'b0;
      d3_valid <= 1'b0;
      d4_valid <= 1'b0;
    end else begin
      d1_valid <= beat_advance;
      d2_valid <= d1_valid;
      d3_valid <= d2_valid;
      d4_valid <= d3_valid;
    end
  end

  // D1 CONTROL
  logic d1_clk;
  logic [15:0] d1_mask;
  logic [7:0] d1_tag;
  logic [5:0] d1_address;
  logic d1_last;
  logic d1_parity;
  logic d1_buffer;
  logic [2:0] d1_compare;

  hsr_clock_gate u_d1_gate (
    .clk         (clk),
    .enable      (beat_advance | reset),
    .test_enable (scan_en),
    .gated_clk   (d1_clk)
  );

  always_ff @(posedge d1_clk) begin
    d1_mask <= beat_mask;
    d1_tag <= beat_tag;
    d1_address <= beat_address;
    d1_last <= beat_last;
    d1_parity <= beat_parity;
    d1_buffer <= beat_buffer;
    d1_compare <= beat_compare;
  end

  // D2 CONTROL
  logic d2_clk;
  logic [15:0] d2_mask;
  logic [7:0] d2_tag;
  logic [5:0] d2_address;
  logic d2_last;
  logic d2_parity;
  logic d2_buffer;
  logic [2:0] d2_compare;
  logic [31:0] d2_clear;

  hsr_clock_gate u_d2_gate (
    .clk         (clk),
    .enable      (d1_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (d2_clk)
  );

  always_ff @(posedge d2_clk) begin
    d2_mask <= d1_mask;
    d2_tag <= d1_tag;
    d2_address <= d1_address;
    d2_last <= d1_last;
    d2_parity <= d1_parity;
    d2_buffer <= d1_buffer;
    d2_compare <= d1_compare;
    d2_clear <= depth_clear;
  end

  // D3 CONTROL
  logic d3_clk;
  logic [7:0] d3_tag;
  logic [5:0] d3_address;
  logic d3_last;
  logic d3_parity;
  logic d3_buffer;

  hsr_clock_gate u_d3_gate (
    .clk         (clk),
    .enable      (d2_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (d3_clk)
  );

  always_ff @(posedge d3_clk) begin
    d3_tag <= d2_tag;
    d3_address <= d2_address;
    d3_last <= d2_last;
    d3_parity <= d2_parity;
    d3_buffer <= d2_buffer;
  end

  // D4 PARITY
  logic d4_parity;

  always_ff @(posedge clk) begin
    if (reset)
      d4_parity <= 1'b0;
    else if (d3_valid)
      d4_parity <= d3_parity;
  end

  // WORD-VALID FLAGS
  // A word is written only when one of its block's samples passes, so a block
  // that never passed still reads the current clear value.
  logic [15:0] d3_pass;
  logic d3_write;
  logic [63:0] word_valid [2];

  assign d3_write = d3_valid & (|d3_pass);

  for (genvar parity = 0; parity < 2; parity++) begin : g_parity
    always_ff @(posedge clk) begin
      if (reset)
        word_valid[parity] <= 64'd0;
      else if (d3_valid & d3_last & (d3_parity == 1'(parity)))
        word_valid[parity] <= 64'd0;
      else if (d3_write & (d3_parity == 1'(parity)))
        word_valid[parity][d3_address] <= 1'b1;
    end
  end

  // D1 OLD DEPTH SELECT
  logic hit_d2;
  logic hit_d3;
  logic word_flag;
  logic [3:0] d1_select;

  assign hit_d2 = d2_valid & (d2_address == d1_address) & (d2_parity == d1_parity);
  assign hit_d3 = d3_valid & (d3_address == d1_address) & (d3_parity == d1_parity);
  assign word_flag = word_valid[d1_parity][d1_address];

  always_comb begin
    if (hit_d2)
      d1_select = 4'b0001;
    else if (hit_d3)
      d1_select = 4'b0010;
    else if (word_flag)
      d1_select = 4'b0100;
    else
      d1_select = 4'b1000;
  end

  // SLICES
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    hsr_depth_slice u_slice (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .beat_advance (beat_advance),
      .beat_depth   (beat_depth[64*slice +: 64]),
      .d1_valid     (d1_valid),
      .d1_address   (d1_address),
      .d1_select    (d1_select),
      .d2_valid     (d2_valid),
      .d2_mask      (d2_mask[2*slice +: 2]),
      .d2_compare   (d2_compare),
      .d2_clear     (d2_clear),
      .d3_valid     (d3_valid),
      .d3_write     (d3_write),
      .d3_address   (d3_address),
      .d3_pass      (d3_pass[2*slice +: 2])
    );
  end

  // OUTPUTS
  assign stage_valid = {d4_valid, d3_valid, d2_valid, d1_valid};
  assign stage_parity = {d4_parity, d3_parity, d2_parity, d1_parity};
  assign stage_buffer = {d3_buffer, d2_buffer, d1_buffer};

  assign write_valid = d3_valid;
  assign write_buffer = d3_buffer;
  assign write_address = d3_address;
  assign write_tag = d3_tag;
  assign write_pass = d3_pass;

  // ASSERTIONS
  // A beat that leaves D0 reaches the write stage three cycles later. The check looks back three
  // cycles, so it holds only where the reset was low in each of them as well as now.
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    $past(beat_advance, 3) && $past(reset, 1) === 1'b0 && $past(reset, 2) === 1'b0 && $past(reset, 3) === 1'b0
    |-> d3_valid && (d3_address == $past(beat_address, 3)) && (d3_tag == $past(beat_tag, 3)));

  // The macro word is never chosen while D3 writes that word
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
    d1_valid && d3_write && (d3_address == d1_address) |-> !d1_select[2]);

endmodule
