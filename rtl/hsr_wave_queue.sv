// Quad queue of one match-window entry, with its tag comparators.
module hsr_wave_queue (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // MATCH STAGE
  input  logic         match_load,          // registers the comparison of this cycle's block
  input  logic [127:0] sample_rel,          // sample tags relative to the pass's first tag
  input  logic [15:0]  sample_valid,
  input  logic [7:0]   entry_rel,
  input  logic         entry_valid,
  output logic         has_quads,           // the registered block holds quads of this entry

  // INSERT
  input  logic         insert,
  input  logic [5:0]   insert_block,
  output logic         room,                // four more quads fit

  // EMISSION
  output logic         full_ready,
  output logic         short_ready,
  output logic [3:0]   wave_count,
  output logic [95:0]  wave_entries,        // eight entries of {mask, quad index}
  input  logic         emit_full,
  input  logic         emit_short
);

  // TAG COMPARE
  logic [15:0] sample_match;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      sample_match[i] = sample_valid[i] && entry_valid && (sample_rel[8*i +: 8] == entry_rel);
    end
  end

  // Quad q holds samples 4y + x with x in 2(q mod 2)..+1 and y in 2(q div 2)..+1
  logic [3:0] quad_mask [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int j = 0; j < 4; j++) begin
        quad_mask[q][j] = sample_match[4 * (2 * (q / 2) + j / 2) + 2 * (q % 2) + j % 2];
      end
    end
  end

  // REGISTERED MATCH
  logic [3:0] held_mask [4];
  logic       held_any;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_any <= 1'b0;
    end else if (match_load) begin
      held_any <= |sample_match;
    end
  end

  always_ff @(posedge clk) begin
    if (match_load) begin
      for (int q = 0; q < 4; q++) begin
        held_mask[q] <= quad_mask[q];
      end
    end
  end

  assign has_quads = held_any;

  // PACKING
  logic [3:0] quad_present;
  logic [1:0] quad_position [4];
  logic [2:0] quad_total;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quad_present[q] = |held_mask[q];
    end
    quad_position[0] = 2'd0;
    quad_position[1] = 2'(quad_present[0]);
    quad_position[2] = 2'(quad_present[0]) + 2'(quad_present[1]);
    quad_position[3] = 2'(quad_present[0]) + 2'(quad_present[1]) + 2'(quad_present[2]);
    quad_total = 3'(quad_position[3]) + 3'(quad_present[3]);
  end

  // QUEUE STATE
  // Sixteen slots in two halves, and a wave always leaves as one aligned half
  logic [4:0] count;
  logic [3:0] write_slot;
  logic       read_half;

  logic [3:0] inserted;

  assign inserted = insert ? 4'(quad_total) : 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 5'd0;
      write_slot <= 4'd0;
      read_half <= 1'b0;
    end else if (emit_short) begin
      count <= 5'd0;
      write_slot <= 4'd0;
      read_half <= 1'b0;
    end else begin
      count <= count - (emit_full ? 5'd8 : 5'd0) + 5'(inserted);
      write_slot <= write_slot + inserted;
      if (emit_full) begin
        read_half <= ~read_half;
      end
    end
  end

  // SLOT STORAGE
  logic        slot_clock;
  logic [11:0] slot_entry [16];

  hsr_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (insert | reset),
    .test_enable (scan_en),
    .gated_clk   (slot_clock)
  );

  logic [3:0] quad_target [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quad_target[q] = write_slot + 4'(quad_position[q]);
    end
  end

  always_ff @(posedge slot_clock) begin
    if (insert) begin
      for (int i = 0; i < 16; i++) begin
        for (int q = 0; q < 4; q++) begin
          if (quad_present[q] && quad_target[q] == 4'(i)) begin
            slot_entry[i] <= {held_mask[q], insert_block, 2'(q)};
          end
        end
      end
    end
  end

  // EMISSION
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (count >= 5'd8 || 5'(k) < count) begin
        wave_entries[12*k +: 12] = slot_entry[{read_half, 3'(k)}];
      end else begin
        wave_entries[12*k +: 12] = 12'd0;
      end
    end
  end

  assign full_ready = count >= 5'd8;
  assign short_ready = count != 5'd0 && count < 5'd8;
  assign wave_count = full_ready ? 4'd8 : count[3:0];
  assign room = count <= 5'd12;

  // CHECKS
  assert property (@(posedge clk) disable iff (reset !== 1'b0) insert && has_quads |-> room);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) emit_full |-> full_ready);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) emit_short |-> short_ready && !insert);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) count <= 5'd16);

endmodule
