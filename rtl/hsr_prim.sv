// Descriptor control, pass and flush decisions, and the two primitive tables.
module hsr_prim (
  input  logic         clk,
  input  logic         reset,

  // D0 BEAT
  input  logic         beat_valid,
  input  logic [15:0]  beat_mask,
  input  logic [7:0]   beat_tag,
  input  logic         beat_last,
  output logic         beat_advance,
  output logic         beat_parity,
  output logic         beat_buffer,
  output logic [2:0]   beat_compare,

  // DESCRIPTOR QUEUE HEAD
  input  logic         head_valid,
  input  logic [63:0]  head_descriptor,
  input  logic [7:0]   head_sequence,
  output logic         head_pop,

  // PIPELINE OCCUPANCY
  input  logic [4:1]   stage_valid,
  input  logic [4:1]   stage_parity,
  input  logic [3:1]   stage_buffer,

  // TAG BUFFERS
  input  logic [1:0]   buffer_free,
  input  logic         buffer_resolving,
  input  logic [1:0]   visible,
  output logic         open_valid,
  output logic         open_buffer,

  // PASS HAND-OFF
  output logic         pass_start,
  output logic         pass_buffer,
  output logic [7:0]   pass_first_tag,
  output logic [8:0]   pass_count,
  output logic         pass_end_of_tile,
  output logic         resolve_buffer,  // buffer of the last pass handed over

  // PRIMITIVE TABLE READ PORT
  input  logic         table_read_enable,
  input  logic [7:0]   table_read_address,
  output logic [63:0]  table_read_data,

  // EVENTS
  output logic         event_pass,
  output logic         event_tile,
  output logic         event_tag_error
);

  // STATE
  logic have_current;                 // a primitive has started since reset
  logic [7:0] current_tag;
  logic [63:0] current_descriptor;
  logic translucent_pending;          // current primitive is translucent and has had no non-empty beat
  logic fill_buffer;
  logic pass_open;
  logic tile_parity;
  logic tile_start;
  logic [1:0] pass_ended;             // pass ended, waiting for its pass_start
  logic [1:0] ends_tile;
  logic [7:0] first_tag [2];
  logic [8:0] primitive_count [2];

  // BEAT CLASSES
  logic beat_empty;
  logic no_primitive;
  logic new_primitive;
  logic descriptor_ready;

  assign beat_empty = ~|beat_mask;
  assign no_primitive = beat_empty & beat_last;
  assign new_primitive = ~no_primitive & (~have_current | (beat_tag != current_tag));
  assign descriptor_ready = ~new_primitive | head_valid;

  // PIPELINE CHECKS
  // A tile's first beat waits while D1 to D4 hold a beat of its parity, which
  // can only be a beat of the tile before the previous one.
  logic [3:1] fill_in_stage;
  logic [4:1] parity_in_stage;
  logic fill_drained;
  logic parity_clear;

  for (genvar stage = 1; stage <= 3; stage++) begin : g_fill_stage
    assign fill_in_stage[stage] = stage_valid[stage] & (stage_buffer[stage] == fill_buffer);
  end

  for (genvar stage = 1; stage <= 4; stage++) begin : g_parity_stage
    assign parity_in_stage[stage] = stage_valid[stage] & (stage_parity[stage] == tile_parity);
  end

  assign fill_drained = ~|fill_in_stage;
  assign parity_clear = ~|parity_in_stage;

  // FLUSH DECISION
  // Both causes are decided on the beat held in D0. The translucent test reads
  // the visible flag only once the beats ahead in the same buffer are written.
  logic pass_full;
  logic flush_table;
  logic flush_translucent;
  logic flush_check;
  logic flush_skip;
  logic flush_now;

  assign pass_full = primitive_count[fill_buffer] == 9'd256;
  assign flush_table = new_primitive & pass_full;
  assign flush_translucent = ~beat_empty & (new_primitive ? head_descriptor[3] : translucent_pending);
  assign flush_check = beat_valid & pass_open & descriptor_ready & (flush_table | flush_translucent);
  assign flush_skip = fill_drained & ~flush_table & ~visible[fill_buffer];
  assign flush_now = flush_check & fill_drained & (flush_table | visible[fill_buffer]);

  // ADVANCE
  logic other_buffer;
  logic open_ready;
  logic parity_ready;
  logic table_write;

  assign other_buffer = ~fill_buffer;
  assign open_ready = pass_open | buffer_free[other_buffer];
  assign parity_ready = ~tile_start | parity_clear;

  assign beat_advance = beat_valid & descriptor_ready & open_ready & parity_ready & (~flush_check | flush_skip);
  assign beat_buffer = pass_open ? fill_buffer : other_buffer;
  assign beat_parity = tile_parity;
  assign beat_compare = new_primitive ? head_descriptor[2:0] : current_descriptor[2:0];

  assign head_pop = beat_advance & new_primitive;
  assign open_valid = beat_advance & ~pass_open;
  assign open_buffer = other_buffer;
  assign table_write = beat_advance & ~no_primitive & (new_primitive | ~pass_open);

  // PRIMITIVE AND TILE STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      have_current <= 1'b0;
      current_tag <= 8'd0;
      translucent_pending <= 1'b0;
      tile_parity <= 1'b0;
      tile_start <= 1'b1;
      event_tag_error <= 1'b0;
    end else begin
      if (head_pop) begin
        have_current <= 1'b1;
        current_tag <= beat_tag;
        translucent_pending <= head_descriptor[3] & beat_empty;
      end else if (beat_advance & ~beat_empty) begin
        translucent_pending <= 1'b0;
      end
      if (beat_advance) begin
        tile_parity <= tile_parity ^ beat_last;
        tile_start <= beat_last;
      end
      event_tag_error <= head_pop & (beat_tag != head_sequence);
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop)
      current_descriptor <= head_descriptor;
  end

  // PASS STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_buffer <= 1'b1;
      pass_open <= 1'b0;
    end else if (flush_now) begin
      pass_open <= 1'b0;
    end else if (beat_advance) begin
      fill_buffer <= beat_buffer;
      pass_open <= ~beat_last;
    end
  end

  // PASS START
  // The older of two ended passes goes first, and only to an idle builder. A
  // beat in D3 is written at the edge that samples pass_start, so the pass is
  // complete once none of its beats is left in D1 or D2.
  logic start_buffer;
  logic [2:1] start_in_stage;

  assign start_buffer = pass_ended[other_buffer] ? other_buffer : fill_buffer;

  for (genvar stage = 1; stage <= 2; stage++) begin : g_start_stage
    assign start_in_stage[stage] = stage_valid[stage] & (stage_buffer[stage] == start_buffer);
  end

  assign pass_start = pass_ended[start_buffer] & ~|start_in_stage & ~buffer_resolving;
  assign pass_buffer = start_buffer;
  assign pass_first_tag = first_tag[start_buffer];
  assign pass_count = primitive_count[start_buffer];
  assign pass_end_of_tile = ends_tile[start_buffer];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_pass
    logic beat_here;
    logic starting;

    assign beat_here = beat_advance & (beat_buffer == 1'(buffer));
    assign starting = pass_start & (start_buffer == 1'(buffer));

    always_ff @(posedge clk) begin
      if (reset) begin
        pass_ended[buffer] <= 1'b0;
        ends_tile[buffer] <= 1'b0;
        first_tag[buffer] <= 8'd0;
        primitive_count[buffer] <= 9'd0;
      end else begin
        if (flush_now & (fill_buffer == 1'(buffer))) begin
          pass_ended[buffer] <= 1'b1;
          ends_tile[buffer] <= 1'b0;
        end else if (beat_here & beat_last) begin
          pass_ended[buffer] <= 1'b1;
          ends_tile[buffer] <= 1'b1;
        end else if (starting) begin
          pass_ended[buffer] <= 1'b0;
        end
        if (beat_here & ~pass_open) begin
          first_tag[buffer] <= beat_tag;
          primitive_count[buffer] <= {8'd0, table_write};
        end else if (beat_here & table_write) begin
          primitive_count[buffer] <= primitive_count[buffer] + 9'd1;
        end
      end
    end
  end

  // PASS HAND-OFF
  always_ff @(posedge clk) begin
    if (reset) begin
      resolve_buffer <= 1'b0;
      event_pass <= 1'b0;
      event_tile <= 1'b0;
    end else begin
      if (pass_start)
        resolve_buffer <= start_buffer;
      event_pass <= pass_start;
      event_tile <= pass_start & pass_end_of_tile;
    end
  end

  // TABLE WRITE
  // The write is registered to keep the advance decision off the macro pins.
  // The table is read only after its pass starts, which is later than this.
  logic write_valid;
  logic write_buffer;
  logic [7:0] write_address;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (reset)
      write_valid <= 1'b0;
    else
      write_valid <= table_write;
  end

  always_ff @(posedge clk) begin
    if (table_write) begin
      write_buffer <= beat_buffer;
      write_address <= beat_tag;
      write_data <= new_primitive ? head_descriptor : current_descriptor;
    end
  end

  // PRIMITIVE TABLES
  logic [63:0] read_data [2];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_table
    logic writing;
    logic reading;

    assign writing = write_valid & (write_buffer == 1'(buffer));
    assign reading = table_read_enable & (resolve_buffer == 1'(buffer));

    hsr_ram1p_256x64 u_table (
      .clk          (clk),
      .enable       (writing | reading),
      .write_enable (writing),
      .address      (writing ? write_address : table_read_address),
      .write_data   (write_data),
      .read_data    (read_data[buffer])
    );
  end

  assign table_read_data = read_data[resolve_buffer];

endmodule
