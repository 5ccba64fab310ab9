// Block port skid buffer, whose main register is D0, and the descriptor queue.
module hsr_input (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // RASTERIZER PORT
  input  logic         rast_valid,
  output logic         rast_ready,
  input  logic [511:0] rast_depth,
  input  logic [15:0]  rast_mask,
  input  logic [7:0]   rast_tag,
  input  logic [5:0]   rast_addr,
  input  logic         rast_last,

  // DESCRIPTOR PORT
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,

  // D0 BEAT
  output logic         beat_valid,
  output logic [511:0] beat_depth,
  output logic [15:0]  beat_mask,
  output logic [7:0]   beat_tag,
  output logic [5:0]   beat_address,
  output logic         beat_last,
  input  logic         beat_advance,

  // QUEUE HEAD
  output logic         head_valid,
  output logic [63:0]  head_descriptor,
  output logic [7:0]   head_sequence,   // sequence number of the head descriptor
  input  logic         head_pop,

  output logic         event_block
);

  // SKID BUFFER CONTROL
  logic rast_accept;
  logic d0_free;
  logic d0_load;
  logic skid_valid;
  logic skid_load;
  logic skid_valid_next;
  logic rast_room;                      // the skid buffer can take a beat

  assign rast_accept = rast_valid & rast_ready;
  assign d0_free = ~beat_valid | beat_advance;
  assign d0_load = d0_free & (skid_valid | rast_accept);
  assign skid_load = ~d0_free & rast_accept;
  assign skid_valid_next = skid_load | (skid_valid & ~d0_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
      rast_room <= 1'b0;
      event_block <= 1'b0;
    end else begin
      beat_valid <= ~d0_free | skid_valid | rast_accept;
      skid_valid <= skid_valid_next;
      rast_room <= ~skid_valid_next;
      event_block <= rast_accept;
    end
  end

  // The synchronous reset clears D0 and the skid register only at its first edge, so the ready
  // is cut in the reset's first cycle too, where it would take a beat that the reset then drops
  assign rast_ready = rast_room & ~reset;

  // D0 REGISTER
  logic d0_clk;
  logic [511:0] skid_depth;
  logic [15:0] skid_mask;
  logic [7:0] skid_tag;
  logic [5:0] skid_address;
  logic skid_last;

  hsr_clock_gate u_d0_gate (
    .clk         (clk),
    .enable      (d0_load | reset),
    .test_enable (scan_en),
    .gated_clk   (d0_clk)
  );

  always_ff @(posedge d0_clk) begin
    if (skid_valid) begin
      beat_depth <= skid_depth;
      beat_mask <= skid_mask;
      beat_tag <= skid_tag;
      beat_address <= skid_address;
      beat_last <= skid_last;
    end else begin
      beat_depth <= rast_depth;
      beat_mask <= rast_mask;
      beat_tag <= rast_tag;
      beat_address <= rast_addr;
      beat_last <= rast_last;
    end
  end

  // SKID REGISTER
  logic skid_clk;

  hsr_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | reset),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_depth <= rast_depth;
    skid_mask <= rast_mask;
    skid_tag <= rast_tag;
    skid_address <= rast_addr;
    skid_last <= rast_last;
  end

  // DESCRIPTOR QUEUE CONTROL
  logic desc_accept;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] queue_count;
  logic [2:0] queue_count_next;
  logic desc_room;                      // the queue can take a descriptor

  assign desc_accept = desc_valid & desc_ready;
  assign head_valid = queue_count != 3'd0;
  assign queue_count_next = queue_count + {2'd0, desc_accept} - {2'd0, head_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      queue_count <= 3'd0;
      head_sequence <= 8'd0;
      desc_room <= 1'b0;
    end else begin
      if (desc_accept)
        write_pointer <= write_pointer + 2'd1;
      if (head_pop)
        read_pointer <= read_pointer + 2'd1;
      if (head_pop)
        head_sequence <= head_sequence + 8'd1;
      queue_count <= queue_count_next;
      desc_room <= queue_count_next != 3'd4;
    end
  end

  // Cut in the reset's first cycle, as the rasterizer port's ready is
  assign desc_ready = desc_room & ~reset;

  // DESCRIPTOR QUEUE ENTRIES
  logic [63:0] entries [4];

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic entry_clk;
    logic [63:0] entry_data;

    hsr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((desc_accept & write_pointer == 2'(entry)) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= desc_data;
    end

    assign entries[entry] = entry_data;
  end

  assign head_descriptor = entries[read_pointer];

endmodule
