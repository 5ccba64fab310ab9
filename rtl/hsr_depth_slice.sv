// One depth slice: samples 2k and 2k+1 of every block and their depth macro.
module hsr_depth_slice (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // D1
  input  logic        beat_advance,
  input  logic [63:0] beat_depth,
  input  logic        d1_valid,
  input  logic [5:0]  d1_address,
  input  logic [3:0]  d1_select,       // one-hot: D3 result, D4 copy, macro word, clear

  // D2
  input  logic        d2_valid,
  input  logic [1:0]  d2_mask,
  input  logic [2:0]  d2_compare,
  input  logic [31:0] d2_clear,

  // D3
  input  logic        d3_valid,
  input  logic        d3_write,
  input  logic [5:0]  d3_address,
  output logic [1:0]  d3_pass
);

  // D1 REGISTER
  logic d1_clk;
  logic [63:0] d1_depth;

  hsr_clock_gate u_d1_gate (
    .clk         (clk),
    .enable      (beat_advance | reset),
    .test_enable (scan_en),
    .gated_clk   (d1_clk)
  );

  always_ff @(posedge d1_clk) begin
    d1_depth <= beat_depth;
  end

  // D2 REGISTER
  logic d2_clk;
  logic [63:0] d2_depth;
  logic [3:0] d2_select;

  hsr_clock_gate u_d2_gate (
    .clk         (clk),
    .enable      (d1_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (d2_clk)
  );

  always_ff @(posedge d2_clk) begin
    d2_depth <= d1_depth;
    d2_select <= d1_select;
  end

  // DEPTH MACRO
  logic [63:0] macro_word;
  logic [63:0] d3_word;

  hsr_rf2p_64x64 u_depth_ram (
    .clk           (clk),
    .read_enable   (d1_valid),
    .read_address  (d1_address),
    .read_data     (macro_word),
    .write_enable  (d3_write),
    .write_address (d3_address),
    .write_data    (d3_word),
    .write_mask    ({64{1'b1}})
  );

  // D2 OLD DEPTH SELECT
  logic [63:0] d4_word;
  logic [63:0] old_word;

  assign old_word = ({64{d2_select[0]}} & d3_word)
                  | ({64{d2_select[1]}} & d4_word)
                  | ({64{d2_select[2]}} & macro_word)
                  | ({64{d2_select[3]}} & {d2_clear, d2_clear});

  // D2 COMPARE AND NEW-OR-OLD SELECT
  logic [1:0] pass;
  logic [63:0] result_word;

  for (genvar sample = 0; sample < 2; sample++) begin : g_sample
    logic holds;

    hsr_depth_compare u_compare (
      .compare   (d2_compare),
      .new_depth (d2_depth[32*sample +: 32]),
      .old_depth (old_word[32*sample +: 32]),
      .holds     (holds)
    );

    assign pass[sample] = d2_mask[sample] & holds;
    assign result_word[32*sample +: 32] = pass[sample] ? d2_depth[32*sample +: 32] : old_word[32*sample +: 32];
  end

  // D3 REGISTER
  logic d3_clk;

  hsr_clock_gate u_d3_gate (
    .clk         (clk),
    .enable      (d2_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (d3_clk)
  );

  always_ff @(posedge d3_clk) begin
    d3_word <= result_word;
    d3_pass <= pass;
  end

  // D4 COPY
  logic d4_clk;

  hsr_clock_gate u_d4_gate (
    .clk         (clk),
    .enable      (d3_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (d4_clk)
  );

  always_ff @(posedge d4_clk) begin
    d4_word <= d3_word;
  end

endmodule
