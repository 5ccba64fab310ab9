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
  input  logic         close,               // the match scan is over: the quads become a closed part
  output logic         old,                 // closed quads are queued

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

  // The present quads in order, each as its mask and its index in the block
  logic [5:0] packed_quad [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      packed_quad[j] = 6'd0;
      for (int q = 0; q < 4; q++) begin
        if (quad_present[q] && quad_position[q] == 2'(j)) begin
          packed_quad[j] = packed_quad[j] | {held_mask[q], 2'(q)};
        end
      end
    end
  end

  // QUEUE STATE
  // Sixteen slots in two halves, and a wave always leaves as one aligned half. At the end of a
  // match scan the quads are closed and leave first, with their descriptor, while the next
  // window's quads gather from the half after them.
  logic [4:0] old_count;                // closed quads
  logic [4:0] open_count;               // quads of the running scan
  logic       read_half;
  logic       open_half;
  logic [3:0] write_slot;
  logic [3:0] inserted;
  logic       emit;
  logic [4:0] old_next;
  logic [4:0] open_next;

  assign inserted = insert ? 4'(quad_total) : 4'd0;
  assign emit = emit_full | emit_short;
  assign old = old_count != 5'd0;
  assign open_half = read_half ^ old;
  assign write_slot = {open_half, 3'd0} + open_count[3:0];

  always_comb begin
    old_next = old_count;
    open_next = open_count + 5'(inserted);
    if (emit && old) begin
      old_next = old_count >= 5'd8 ? old_count - 5'd8 : 5'd0;
    end else if (emit_full) begin
      open_next = open_next - 5'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      old_count <= 5'd0;
      open_count <= 5'd0;
      read_half <= 1'b0;
    end else begin
      if (close) begin
        old_count <= open_next;
        open_count <= 5'd0;
      end else begin
        old_count <= old_next;
        open_count <= open_next;
      end
      if (emit) begin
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

  // Slot i takes the packed quad at its distance from the write slot
  logic [3:0] slot_offset [16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      slot_offset[i] = 4'(i) - write_slot;
    end
  end

  always_ff @(posedge slot_clock) begin
    if (insert) begin
      for (int i = 0; i < 16; i++) begin
        if (slot_offset[i] < 4'(quad_total)) begin
          slot_entry[i] <= {packed_quad[slot_offset[i][1:0]][5:2], insert_block, packed_quad[slot_offset[i][1:0]][1:0]};
        end
      end
    end
  end

  // EMISSION
  logic [3:0] present_count;

  assign full_ready = old ? old_count >= 5'd8 : open_count >= 5'd8;
  assign short_ready = old && old_count < 5'd8;
  assign present_count = full_ready ? 4'd8 : old_count[3:0];
  assign wave_count = present_count;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (4'(k) < present_count) begin
        wave_entries[12*k +: 12] = slot_entry[{read_half, 3'(k)}];
      end else begin
        wave_entries[12*k +: 12] = 12'd0;
      end
    end
  end

  // Closed quads that fill the open part's half leave no room until their first wave is out
  always_comb begin
    if (!old) begin
      room = open_count <= 5'd12;
    end else if (old_count <= 5'd8) begin
      room = open_count <= 5'd4;
    end else begin
      room = 1'b0;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (reset !== 1'b0) insert && has_quads |-> room);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) emit_full |-> full_ready);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) emit_short |-> short_ready);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) close |-> !old);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) old_count + open_count <= 5'd16);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) old_count > 5'd8 |-> open_count == 5'd0);

endmodule
