// Wave builder: survivor scan, match scans and wave assembly for one pass.
module hsr_wave #(
  parameter int WINDOW = 8
) (
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,

  // PASS HAND-OFF
  input  logic           pass_start,
  input  logic [7:0]     pass_first_tag,
  input  logic [8:0]     pass_count,
  input  logic           pass_end_of_tile,
  output logic           pass_release,

  // TAG READ PORT
  output logic           tag_read_enable,
  output logic [5:0]     tag_read_address,
  input  logic [127:0]   tag_read_tags,
  input  logic [15:0]    tag_read_valid,

  // PRIMITIVE TABLE READ PORT
  output logic           table_read_enable,
  output logic [7:0]     table_read_address,
  input  logic [63:0]    table_read_data,

  // WAVE FIFO
  output logic           fifo_write,
  output logic [183:0]   fifo_write_data,
  input  logic           fifo_space,

  output logic           event_scan
);

  typedef enum logic [2:0] {
    IDLE,
    SURVIVOR,
    LOAD,
    MATCH,
    DRAIN,
    FINISH
  } state_t;

  state_t state;

  // PASS REGISTERS
  logic [7:0] first_tag;
  logic [8:0] primitive_count;
  logic       end_of_tile;
  logic       whole_pass;                // at most WINDOW primitives: one preloaded window
  logic       preload_start;

  assign preload_start = state == IDLE && pass_start && pass_count <= 9'(WINDOW);

  always_ff @(posedge clk) begin
    if (pass_start) begin
      first_tag <= pass_first_tag;
      primitive_count <= pass_count;
      end_of_tile <= pass_end_of_tile;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      whole_pass <= 1'b0;
    end else if (state == IDLE && pass_start) begin
      whole_pass <= pass_count <= 9'(WINDOW);
    end
  end

  // SCAN ADDRESS
  // Reads are issued ahead of the match stage.  When the queues stall the scan, the reads
  // in flight are dropped and the address is wound back to the first dropped block.
  logic [6:0] scan_address;
  logic       tag_read_match;            // the read belongs to a match scan
  logic       start_scan;
  logic       stall;
  logic       advance;
  logic       p1_valid;
  logic [5:0] p1_block;
  logic       next_loaded;
  logic       window_switch;

  assign advance = !stall;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_read_enable <= 1'b0;
      scan_address <= 7'd64;
      event_scan <= 1'b0;
    end else begin
      tag_read_enable <= 1'b0;
      event_scan <= start_scan || window_switch;
      if (start_scan) begin
        tag_read_enable <= 1'b1;
        tag_read_address <= 6'd0;
        tag_read_match <= state != IDLE;
        scan_address <= 7'd1;
      end else if (stall) begin
        if (p1_valid) begin
          scan_address <= {1'b0, p1_block};
        end else if (tag_read_enable) begin
          scan_address <= {1'b0, tag_read_address};
        end
      end else if ((state == SURVIVOR || state == MATCH) && !scan_address[6]) begin
        tag_read_enable <= 1'b1;
        tag_read_address <= scan_address[5:0];
        tag_read_match <= state == MATCH;
        if (state == MATCH && scan_address[5:0] == 6'd63 && next_loaded) begin
          scan_address <= 7'd0;
        end else begin
          scan_address <= scan_address + 7'd1;
        end
      end
    end
  end

  // TAG PIPELINE
  logic         p1_match;
  logic         s1_valid;
  logic         s1_match;
  logic [5:0]   s1_block;
  logic [127:0] s1_tags;
  logic [15:0]  s1_sample_valid;
  logic [127:0] s1_rel;
  logic         s2_valid;
  logic [5:0]   s2_block;
  logic         s2_final;                // the block ends the pass's last match scan
  logic         s1_scan_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      p1_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      p1_valid <= tag_read_enable && advance;
      if (advance) begin
        s1_valid <= p1_valid;
        s2_valid <= s1_valid && s1_match;
      end
    end
  end

  always_ff @(posedge clk) begin
    p1_block <= tag_read_address;
    p1_match <= tag_read_match;
    if (advance) begin
      s1_block <= p1_block;
      s1_match <= p1_match;
      s1_tags <= tag_read_tags;
      s1_sample_valid <= tag_read_valid;
      s2_block <= s1_block;
      s2_final <= s1_scan_end && !next_loaded;
    end
  end

  // The next window takes over once the scan's last block has been compared, and the next scan's
  // first block is compared in the following cycle
  assign s1_scan_end = s1_valid && s1_match && s1_block == 6'd63;
  assign window_switch = advance && s1_scan_end && next_loaded;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      s1_rel[8*i +: 8] = s1_tags[8*i +: 8] - first_tag;
    end
  end

  // WINDOW
  logic                 window_start;
  logic                 next_start;
  logic                 window_close;
  logic                 find_running;
  logic                 window_nearly_full;
  logic                 lookups_done;
  logic [WINDOW-1:0]    queue_old;
  logic                 survivors_left;
  logic [8*WINDOW-1:0]  entry_rel;
  logic [WINDOW-1:0]    entry_valid;
  logic [8*WINDOW-1:0]  entry_tag;
  logic [64*WINDOW-1:0] entry_descriptor;
  logic [WINDOW-1:0]    entry_descriptor_valid;

  hsr_wave_window #(
    .WINDOW (WINDOW)
  ) u_window (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .pass_clear             (pass_start),
    .first_tag              (first_tag),
    .mark                   (s1_valid && !s1_match),
    .mark_rel               (s1_rel),
    .mark_valid             (s1_sample_valid),
    .window_start           (window_start),
    .preload_start          (preload_start),
    .preload_count          (pass_count),
    .next_start             (next_start),
    .window_switch          (window_switch),
    .window_close           (window_close),
    .queue_old              (queue_old),
    .survivors_left         (survivors_left),
    .find_running           (find_running),
    .window_nearly_full     (window_nearly_full),
    .next_loaded            (next_loaded),
    .lookups_done           (lookups_done),
    .table_read_enable      (table_read_enable),
    .table_read_address     (table_read_address),
    .table_read_data        (table_read_data),
    .entry_rel              (entry_rel),
    .entry_valid            (entry_valid),
    .entry_tag              (entry_tag),
    .entry_descriptor       (entry_descriptor),
    .entry_descriptor_valid (entry_descriptor_valid)
  );

  // CLOSE
  // The match scan's last insert closes every queue's quads. A queue may hold one closed part, so
  // the close waits until the previous one has left and its descriptors are read.
  logic scan_close;
  logic final_close;
  logic close_wait;
  logic switch_wait;

  // QUEUES
  logic [WINDOW-1:0] has_quads;
  logic [WINDOW-1:0] room;
  logic [WINDOW-1:0] full_ready;
  logic [WINDOW-1:0] short_ready;
  logic [WINDOW-1:0] emit_full;
  logic [WINDOW-1:0] emit_short;
  logic [3:0]        queue_count [WINDOW];
  logic [95:0]       queue_entries [WINDOW];

  for (genvar e = 0; e < WINDOW; e++) begin : g_queue
    hsr_wave_queue u_queue (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .match_load   (advance),
      .sample_rel   (s1_rel),
      .sample_valid (s1_sample_valid),
      .entry_rel    (entry_rel[8*e +: 8]),
      .entry_valid  (entry_valid[e]),
      .has_quads    (has_quads[e]),
      .insert       (advance && s2_valid),
      .insert_block (s2_block),
      .room         (room[e]),
      .close        (scan_close),
      .old          (queue_old[e]),
      .full_ready   (full_ready[e]),
      .short_ready  (short_ready[e]),
      .wave_count   (queue_count[e]),
      .wave_entries (queue_entries[e]),
      .emit_full    (emit_full[e]),
      .emit_short   (emit_short[e])
    );
  end

  assign close_wait = s2_valid && s2_block == 6'd63 && (queue_old != '0 || !lookups_done);

  // A waiting lookup reads its entry's key, so the next window takes over only once the window's
  // descriptors are all read
  assign switch_wait = s1_scan_end && next_loaded && !lookups_done;
  assign scan_close = advance && s2_valid && s2_block == 6'd63;
  assign final_close = scan_close && s2_final;
  assign window_close = scan_close && !s2_final;

  assign stall = (s2_valid && |(has_quads & ~room)) || close_wait || switch_wait;

  // WAVE ARBITER
  // Full waves go first. Short waves exist only as closed quads, so the last short wave of the
  // pass can carry the end flags.
  logic [WINDOW-1:0] full_request;
  logic [WINDOW-1:0] short_request;
  logic [WINDOW-1:0] request;
  logic [WINDOW-1:0] grant;
  logic [WINDOW-1:0] queue_busy;
  logic              grant_full;
  logic              grant_short;
  logic              grant_last;
  logic              final_window;
  logic              closed_final;             // the closed quads are the pass's last
  logic              one_busy;

  assign full_request = full_ready & entry_descriptor_valid;
  assign short_request = short_ready & entry_descriptor_valid;
  assign request = |full_request ? full_request : short_request;
  assign queue_busy = full_ready | short_ready;
  assign one_busy = queue_busy != '0 && (queue_busy & (queue_busy - 1'b1)) == '0;
  assign final_window = closed_final;

  always_comb begin
    grant = '0;
    if (fifo_space && (state == MATCH || state == DRAIN)) begin
      grant = request & (~request + 1'b1);
    end
  end

  logic         held_valid;

  assign grant_full = |(grant & full_request);
  assign grant_short = |grant && !grant_full;
  assign grant_last = grant_short && final_window && one_busy && !held_valid;
  assign emit_full = grant_full ? grant : '0;
  assign emit_short = grant_short ? grant : '0;

  // GRANTED WAVE
  logic [63:0] granted_descriptor;
  logic [7:0]  granted_tag;
  logic [3:0]  granted_count;
  logic [95:0] granted_entries;
  logic [171:0] granted_wave;

  always_comb begin
    granted_descriptor = '0;
    granted_tag = '0;
    granted_count = '0;
    granted_entries = '0;
    for (int e = 0; e < WINDOW; e++) begin
      if (grant[e]) begin
        granted_descriptor = granted_descriptor | entry_descriptor[64*e +: 64];
        granted_tag = granted_tag | entry_tag[8*e +: 8];
        granted_count = granted_count | queue_count[e];
        granted_entries = granted_entries | queue_entries[e];
      end
    end
  end

  assign granted_wave = {granted_entries, granted_count, granted_tag, granted_descriptor};

  // HELD SHORT WAVE
  // One short wave is kept back until the pass's next short wave or its end, so that the
  // flags land on a short wave whenever the pass has one, also across windows.
  logic [171:0] held_wave;
  logic         held_load;
  logic         held_clock;
  logic         finish_write;

  assign held_load = grant_short && (held_valid || !final_window);
  assign finish_write = state == FINISH && fifo_space;

  always_ff @(posedge clk) begin
    if (reset || finish_write) begin
      held_valid <= 1'b0;
    end else if (held_load) begin
      held_valid <= 1'b1;
    end
  end

  hsr_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load | reset),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_wave <= granted_wave;
  end

  // FIFO WRITE REGISTER
  logic         write_now;
  logic [171:0] write_wave;
  logic         write_flags;
  logic         write_clock;

  always_comb begin
    write_now = 1'b0;
    write_wave = granted_wave;
    write_flags = 1'b0;
    if (grant_full) begin
      write_now = 1'b1;
    end else if (grant_short) begin
      if (held_valid) begin
        write_now = 1'b1;
        write_wave = held_wave;
      end else if (final_window) begin
        write_now = 1'b1;
        write_flags = grant_last;
      end
    end else if (finish_write) begin
      write_now = 1'b1;
      write_wave = held_valid ? held_wave : '0;
      write_flags = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_write <= 1'b0;
    end else begin
      fifo_write <= write_now;
    end
  end

  hsr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_now | reset),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    fifo_write_data <= {10'd0,
                        write_wave[171:76],
                        write_flags && end_of_tile,
                        write_flags,
                        write_wave[75:0]};
  end

  // PASS SEQUENCE
  logic pass_done;
  logic samples_seen;
  logic survivor_last;
  logic whole_pass_match;
  logic whole_pass_empty;
  logic first_window_ready;

  // Every valid sample holds a tag of the pass, so any valid bit means a survivor
  always_ff @(posedge clk) begin
    if (pass_start) begin
      samples_seen <= 1'b0;
    end else if (p1_valid && !p1_match && tag_read_valid != 16'd0) begin
      samples_seen <= 1'b1;
    end
  end

  assign survivor_last = state == SURVIVOR && p1_valid && !p1_match && p1_block == 6'd63;
  assign whole_pass_match = survivor_last && whole_pass && (samples_seen || tag_read_valid != 16'd0);
  assign whole_pass_empty = survivor_last && whole_pass && !(samples_seen || tag_read_valid != 16'd0);

  // The first match scan reads ahead while the finder takes the window's last two entries, which
  // are in place when the scan's first block reaches the comparators
  assign first_window_ready = state == LOAD && (window_nearly_full || (!find_running && entry_valid[0]));

  assign pass_done = grant_last || finish_write;
  assign start_scan = (state == IDLE && pass_start) || whole_pass_match || first_window_ready;
  assign window_start = state == SURVIVOR && !whole_pass && s1_valid && !s1_match && s1_block == 6'd63;
  assign next_start = state == MATCH && !whole_pass && !find_running && !next_loaded && survivors_left;

  always_ff @(posedge clk) begin
    if (reset || pass_start) begin
      closed_final <= 1'b0;
    end else if (final_close) begin
      closed_final <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      pass_release <= 1'b0;
    end else begin
      pass_release <= pass_done;
      case (state)
        IDLE: begin
          if (pass_start) begin
            state <= SURVIVOR;
          end
        end
        SURVIVOR: begin
          if (whole_pass_match) begin
            state <= MATCH;
          end else if (whole_pass_empty) begin
            state <= FINISH;
          end else if (window_start) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (start_scan) begin
            state <= MATCH;
          end else if (!find_running) begin
            state <= FINISH;
          end
        end
        MATCH: begin
          if (final_close) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (grant_last) begin
            state <= IDLE;
          end else if (queue_busy == '0) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (finish_write) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (reset !== 1'b0) pass_start |-> state == IDLE);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) $onehot0(grant));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) stall |-> state == MATCH);
  // The next scan follows only if the next window was found before the last block was read
  assert property (@(posedge clk) disable iff (reset !== 1'b0)
                   tag_read_enable && tag_read_match && tag_read_address == 6'd63 |-> !find_running);
  for (genvar i = 0; i < 16; i++) begin : g_range_check
    assert property (@(posedge clk) disable iff (reset !== 1'b0)
                     s1_valid && !s1_match && s1_sample_valid[i] |->
                     {1'b0, s1_rel[8*i +: 8]} < primitive_count);
  end

endmodule
