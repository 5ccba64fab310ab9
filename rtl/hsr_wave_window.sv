// Survivor map, find-first and the match window with its descriptors.
module hsr_wave_window #(
  parameter int WINDOW = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // PASS
  input  logic                 pass_clear,          // pass_start: empty the map
  input  logic [7:0]           first_tag,

  // SURVIVOR MARKING
  input  logic                 mark,
  input  logic [127:0]         mark_rel,            // sample tags relative to first_tag
  input  logic [15:0]          mark_valid,

  // WINDOW LOAD
  input  logic                 window_start,        // clears the window, finder fills it from the next cycle
  input  logic                 preload_start,       // the pass's primitives fill the window directly
  input  logic [8:0]           preload_count,
  input  logic                 next_start,          // finder fills the next window from the next cycle
  input  logic                 window_switch,       // the next window replaces the window
  input  logic                 window_close,        // the queues close the window's quads, and the next window's descriptors are due
  input  logic [WINDOW-1:0]    queue_old,           // a queue holds closed quads, whose waves need the old descriptor
  output logic                 survivors_left,      // survivors not yet taken into a window
  output logic                 find_running,
  output logic                 window_nearly_full,  // the window's entries are in place two cycles on
  output logic                 next_loaded,         // the next window is found
  output logic                 lookups_done,        // every entry's descriptor is in place

  // PRIMITIVE TABLE READ PORT
  output logic                 table_read_enable,
  output logic [7:0]           table_read_address,
  input  logic [63:0]          table_read_data,

  // WINDOW ENTRIES
  output logic [8*WINDOW-1:0]  entry_rel,
  output logic [WINDOW-1:0]    entry_valid,
  output logic [8*WINDOW-1:0]  entry_tag,
  output logic [64*WINDOW-1:0] entry_descriptor,
  output logic [WINDOW-1:0]    entry_descriptor_valid
);

  localparam int SLOT_BITS = $clog2(WINDOW + 1);

  // SURVIVOR MAP
  // Indexed by tag minus first_tag, so bit order is submission order
  logic [255:0] survivor_map;
  logic [15:0]  group_left;              // groups with survivors not yet fetched
  logic [255:0] map_set;
  logic [15:0]  group_set;

  always_comb begin
    map_set = '0;
    group_set = '0;
    for (int i = 0; i < 16; i++) begin
      if (mark && mark_valid[i]) begin
        map_set[mark_rel[8*i +: 8]] = 1'b1;
        group_set[mark_rel[8*i + 4 +: 4]] = 1'b1;
      end
    end
  end

  // FIND-FIRST
  // Two levels: the lowest group with survivors is fetched as a 16-bit word, and one
  // survivor a cycle is taken from the word.  The next word is fetched in the cycle that
  // takes the last bit of the current one.
  logic [SLOT_BITS-1:0] find_slot;
  logic                 find_next;      // the finder fills the next window
  logic [3:0]           fetch_group;
  logic [15:0]          fetch_word;

  logic [15:0]          next_group_onehot;
  logic [3:0]           next_group;
  logic [15:0]          next_word;
  logic [15:0]          bit_onehot;
  logic [3:0]           bit_index;
  logic [15:0]          word_rest;
  logic                 word_empty;
  logic                 find_take;
  logic                 fetch;
  logic                 take;           // a window entry is written, found or preloaded
  logic [SLOT_BITS-1:0] take_slot;
  logic [7:0]           found_rel;

  always_comb begin
    next_group_onehot = group_left & (~group_left + 16'd1);
    next_group = 4'd0;
    next_word = 16'd0;
    for (int g = 0; g < 16; g++) begin
      if (next_group_onehot[g]) begin
        next_group = next_group | 4'(g);
        next_word = next_word | survivor_map[16*g +: 16];
      end
    end

    bit_onehot = fetch_word & (~fetch_word + 16'd1);
    bit_index = 4'd0;
    for (int b = 0; b < 16; b++) begin
      if (bit_onehot[b]) begin
        bit_index = bit_index | 4'(b);
      end
    end
    word_rest = fetch_word & ~bit_onehot;
    word_empty = fetch_word == 16'd0;
  end

  assign find_take = find_running && !word_empty;
  assign fetch = find_running && word_rest == 16'd0 && group_left != 16'd0;

  // PRELOAD
  // A pass of at most WINDOW primitives is one window in tag order.  Primitives that did
  // not survive never match, so the window and its descriptors can be loaded during the
  // survivor scan.
  logic                 preload_running;
  logic [SLOT_BITS-1:0] preload_slot;
  logic [SLOT_BITS-1:0] preload_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      preload_running <= 1'b0;
      preload_slot <= '0;
    end else if (preload_start) begin
      preload_running <= preload_count != 9'd0;
      preload_slot <= '0;
      preload_last <= SLOT_BITS'(preload_count - 9'd1);
    end else if (preload_running) begin
      preload_slot <= preload_slot + 1'b1;
      if (preload_slot == preload_last) begin
        preload_running <= 1'b0;
      end
    end
  end

  assign take = (find_take && !find_next) || preload_running;
  assign take_slot = preload_running ? preload_slot : find_slot;
  assign found_rel = preload_running ? 8'(preload_slot) : {fetch_group, bit_index};
  assign survivors_left = !word_empty || group_left != 16'd0;
  assign window_nearly_full = find_take && !find_next && find_slot == SLOT_BITS'(WINDOW - 3);

  always_ff @(posedge clk) begin
    if (reset || pass_clear) begin
      survivor_map <= '0;
      group_left <= '0;
      fetch_group <= 4'd0;
      fetch_word <= 16'd0;
    end else begin
      survivor_map <= survivor_map | map_set;
      if (fetch) begin
        group_left <= (group_left | group_set) & ~next_group_onehot;
        fetch_group <= next_group;
        fetch_word <= next_word;
      end else begin
        group_left <= group_left | group_set;
        if (find_take) begin
          fetch_word <= word_rest;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      find_running <= 1'b0;
      find_slot <= '0;
      find_next <= 1'b0;
    end else if (window_start || next_start) begin
      find_running <= 1'b1;
      find_slot <= '0;
      find_next <= next_start;
    end else if (find_running) begin
      if (find_take) begin
        find_slot <= find_slot + 1'b1;
      end
      if ((find_take && find_slot == SLOT_BITS'(WINDOW - 1)) || !survivors_left) begin
        find_running <= 1'b0;
      end
    end
  end

  // NEXT WINDOW
  // Found during the running match scan, and taken over when its last block has been compared
  logic [8*WINDOW-1:0] next_rel;
  logic [WINDOW-1:0]   next_valid;
  logic                next_take;

  assign next_take = find_take && find_next;

  always_ff @(posedge clk) begin
    if (reset || pass_clear || window_switch) begin
      next_loaded <= 1'b0;
    end else if (find_running && find_next && ((find_take && find_slot == SLOT_BITS'(WINDOW - 1)) || !survivors_left)) begin
      next_loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || next_start) begin
      next_valid <= '0;
    end else if (next_take) begin
      next_valid[find_slot] <= 1'b1;
    end
  end

  for (genvar e = 0; e < WINDOW; e++) begin : g_next
    logic       next_clock;
    logic [7:0] rel;

    hsr_clock_gate u_next_gate (
      .clk         (clk),
      .enable      ((next_take && find_slot == SLOT_BITS'(e)) | reset),
      .test_enable (scan_en),
      .gated_clk   (next_clock)
    );

    always_ff @(posedge next_clock) begin
      rel <= found_rel;
    end

    assign next_rel[8*e +: 8] = rel;
  end

  // DESCRIPTOR LOOKUP
  // The next window's descriptors are due when the queues close the window before it. An entry's
  // descriptor is read once its queue holds no closed quads, whose waves still need the old one,
  // and the lowest such entry goes first.
  logic [WINDOW-1:0]    descriptor_due;
  logic [WINDOW-1:0]    descriptor_read;
  logic [WINDOW-1:0]    lookup_ready;
  logic [WINDOW-1:0]    lookup_onehot;
  logic                 lookup;
  logic [SLOT_BITS-1:0] lookup_slot;
  logic [7:0]           lookup_rel;
  logic [SLOT_BITS-1:0] table_slot;
  logic [SLOT_BITS-1:0] read_slot;
  logic [7:0]           read_tag;
  logic                 read_pending;

  assign lookup_ready = descriptor_due & ~queue_old;
  assign lookup_onehot = lookup_ready & (~lookup_ready + 1'b1);
  assign lookup = lookup_ready != '0;
  assign lookups_done = descriptor_due == '0 && !table_read_enable && !read_pending;

  always_comb begin
    lookup_slot = '0;
    lookup_rel = 8'd0;
    for (int e = 0; e < WINDOW; e++) begin
      if (lookup_onehot[e]) begin
        lookup_slot = lookup_slot | SLOT_BITS'(e);
        lookup_rel = lookup_rel | entry_rel[8*e +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || pass_clear) begin
      descriptor_due <= '0;
    end else if (window_close) begin
      descriptor_due <= entry_valid;
    end else begin
      for (int e = 0; e < WINDOW; e++) begin
        if (take && take_slot == SLOT_BITS'(e)) begin
          descriptor_due[e] <= 1'b1;
        end else if (lookup_onehot[e]) begin
          descriptor_due[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      table_read_enable <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      table_read_enable <= lookup;
      read_pending <= table_read_enable;
    end
  end

  always_ff @(posedge clk) begin
    table_read_address <= first_tag + lookup_rel;
    table_slot <= lookup_slot;
    read_tag <= table_read_address;
    read_slot <= table_slot;
  end

  always_ff @(posedge clk) begin
    if (reset || pass_clear) begin
      descriptor_read <= '0;
    end else begin
      for (int e = 0; e < WINDOW; e++) begin
        if (lookup_onehot[e]) begin
          descriptor_read[e] <= 1'b0;
        end else if (read_pending && read_slot == SLOT_BITS'(e)) begin
          descriptor_read[e] <= 1'b1;
        end
      end
    end
  end

  // Closed quads always have their descriptor, and open quads once it is read
  assign entry_descriptor_valid = descriptor_read & (queue_old | ~descriptor_due);

  // WINDOW ENTRIES
  always_ff @(posedge clk) begin
    if (reset || window_start || preload_start) begin
      entry_valid <= '0;
    end else if (window_switch) begin
      entry_valid <= next_valid;
    end else begin
      for (int e = 0; e < WINDOW; e++) begin
        if (take && take_slot == SLOT_BITS'(e)) begin
          entry_valid[e] <= 1'b1;
        end
      end
    end
  end

  for (genvar e = 0; e < WINDOW; e++) begin : g_entry
    logic        entry_clock;
    logic        take_here;
    logic        read_here;
    logic [7:0]  rel;
    logic [7:0]  tag;
    logic [63:0] descriptor;

    assign take_here = take && take_slot == SLOT_BITS'(e);
    assign read_here = read_pending && read_slot == SLOT_BITS'(e);

    hsr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (take_here | window_switch | read_here | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (window_switch) begin
        rel <= next_rel[8*e +: 8];
      end else if (take_here) begin
        rel <= found_rel;
      end
      if (read_here) begin
        tag <= read_tag;
        descriptor <= table_read_data;
      end
    end

    assign entry_rel[8*e +: 8] = rel;
    assign entry_tag[8*e +: 8] = tag;
    assign entry_descriptor[64*e +: 64] = descriptor;
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (reset !== 1'b0) take |-> take_slot < SLOT_BITS'(WINDOW));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) mark |-> !find_running);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) window_switch |-> next_loaded && !find_running);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(take && window_switch));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) window_close |-> lookups_done && queue_old == '0);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(find_running && preload_running));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) preload_start |-> preload_count <= 9'(WINDOW));

endmodule
