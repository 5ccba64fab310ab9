The testbench for revision 2 of the spare-cell base, applied to a copy of tb/ in the revision's
build folder (patch -p1 in that folder).

The ID value becomes 0x5E7E0002, and STATUS bit 1 (CREDIT_ERROR) is checked against a shadow that
the reference model sets when a wave_credit pulse is counted at 32 credits or more. Such a pulse
remains a bench error in every test but over_credit, where it is the stimulus. That test places
the 33rd credit with and without a send in its cycle, a write of 1 one cycle before it, in its
cycle and one cycle after it, and fabric and core resets with the bit set. It keeps the count
below 64, where the six-bit count would wrap.

--- a/hsr_ref_model.sv
+++ b/hsr_ref_model.sv
@@ -13,7 +13,7 @@
   localparam logic [11:0] REG_TILES       = 12'h01C;
   localparam logic [11:0] REG_SCANS       = 12'h020;
 
-  localparam logic [31:0] ID_VALUE          = 32'h5E7E_0001;
+  localparam logic [31:0] ID_VALUE          = 32'h5E7E_0002;
   localparam logic [31:0] DEPTH_CLEAR_RESET = 32'h3F80_0000;
 
   localparam int WINDOW      = 8;
@@ -262,6 +262,7 @@
     int           scan_count;
     int           beat_count;
     bit           tag_error;
+    bit           credit_error;
     int           flushes_translucent;
     int           flushes_table;
     int           translucent_no_flush;
@@ -298,6 +299,7 @@
       scan_count = 0;
       beat_count = 0;
       tag_error = 1'b0;
+      credit_error = 1'b0;
       flushes_translucent = 0;
       flushes_table = 0;
       translucent_no_flush = 0;
@@ -307,6 +309,14 @@
       full_waves = 0;
     endfunction
 
+    // A pulse counted at 32 credits or more is one that the cluster never held, also when a
+    // wave is sent in its cycle
+    function bit credit_pulse(int count);
+      if (count >= MAX_CREDITS)
+        credit_error = 1'b1;
+      return count >= MAX_CREDITS;
+    endfunction
+
     function void add_descriptor(logic [63:0] descriptor);
       descriptors.push_back(descriptor);
     endfunction
--- a/silvereye_hsr_tb.sv
+++ b/silvereye_hsr_tb.sv
@@ -160,11 +160,18 @@
   int           total_tiles = 0;
   int           last_prim_with_beat = -1;
   int           waves_lost_at_reset = 0;
+  bit           over_credit = 1'b0;       // pulses past 32 credits are stimulus, not a bench error
+  longint       credit_pulse_edge = -1;   // a single pulse, counted at this edge
+  bit           credit_on_send = 1'b0;    // a single pulse in the next cycle that sends at 32 credits
+  longint       last_credit_edge = -1;
+  int           credit_errors = 0;        // pulses counted at 32 credits or more
+  int           credit_errors_with_send = 0;
 
   // register shadows: a counter holds a value in [lo, lo + span]
   logic [31:0]  shadow_clear = DEPTH_CLEAR_RESET;
   bit           shadow_clear_known = 1'b1;
   bit           shadow_tag_error = 1'b0;
+  bit           shadow_credit_error = 1'b0;
   logic [31:0]  blocks_lo = 32'd0;
   int           blocks_span = 0;
   logic [31:0]  waves_lo = 32'd0;
@@ -361,7 +368,13 @@
       if (credit_pulse_last_reset_cycle && !credit_pulsed)
         wave_credit = 1'b1;
     end else if (cluster_out_edges >= 3) begin
-      if (credit_burst_left > 0) begin
+      // wave_valid comes from a register, so it is already steady here
+      if (core_edge + 1 == credit_pulse_edge) begin
+        wave_credit = 1'b1;
+      end else if (credit_on_send && wave_valid === 1'b1 && credits == MAX_CREDITS) begin
+        credit_on_send = 1'b0;
+        wave_credit = 1'b1;
+      end else if (credit_burst_left > 0) begin
         credit_burst_left--;
         wave_credit = 1'b1;
       end else if (!credit_pulsed && !credit_hold) begin
@@ -455,10 +468,24 @@
         credit_starved_cycles++;
     end
     wave_sent_before = wave_valid;
-    if (wave_credit)
+    if (wave_credit) begin
+      // the count before this cycle's send
+      if (model.credit_pulse(credits + int'(wave_valid))) begin
+        if (!over_credit)
+          fail("bench returned more than 32 credits");
+        credit_errors++;
+        if (wave_valid)
+          credit_errors_with_send++;
+      end
       credits++;
-    if (credits > MAX_CREDITS)
-      fail("bench returned more than 32 credits");
+      last_credit_edge = edge_number;
+    end
+    if (model.credit_error) begin
+      shadow_credit_error = 1'b1;
+      model.credit_error = 1'b0;
+    end
+    if (credits >= 64)
+      fail("bench count reached 64, past the block's six-bit count");
   endfunction
 
   function automatic void beat_accepted(longint edge_number);
@@ -938,7 +965,12 @@
           shadow_clear = request.wdata;
           shadow_clear_known = 1'b1;
         end
-        REG_STATUS: if (request.wdata[0]) shadow_tag_error = 1'b0;
+        REG_STATUS: begin
+          if (request.wdata[0])
+            shadow_tag_error = 1'b0;
+          if (request.wdata[1])
+            shadow_credit_error = 1'b0;
+        end
         REG_BLOCKS: begin
           blocks_lo = request.wdata;
           blocks_span = request.at_rest ? 0 : blocks_events + 2;
@@ -969,10 +1001,12 @@
           fail($sformatf("DEPTH_CLEAR reads %h, expected %h", value, shadow_clear));
       end
       REG_STATUS: begin
-        if (value[31:1] != 31'd0)
+        if (value[31:2] != 30'd0)
           fail($sformatf("STATUS reads %h", value));
         else if (model.passes.size() == 0 && beat_queue.size() == 0 && value[0] != shadow_tag_error)
           fail($sformatf("STATUS.TAG_ERROR reads %0d, expected %0d", value[0], shadow_tag_error));
+        else if (value[1] != shadow_credit_error)
+          fail($sformatf("STATUS.CREDIT_ERROR reads %0d, expected %0d", value[1], shadow_credit_error));
       end
       REG_CREDITS: begin
         if (int'(value) < request.credits_min - 1 || int'(value) > request.credits_max + 1)
@@ -1391,6 +1425,7 @@
     shadow_clear = DEPTH_CLEAR_RESET;
     shadow_clear_known = 1'b1;
     shadow_tag_error = 1'b0;
+    shadow_credit_error = 1'b0;
     blocks_lo = 32'd0;
     blocks_span = 0;
     waves_lo = 32'd0;
@@ -3029,6 +3064,182 @@
     check_registers();
   endtask
 
+  // OVER-CREDITING
+  task automatic wait_sent();
+    while (!(stimulus_done() && model.passes.size() == 0))
+      @(posedge clk);
+    wait_cycles(24);
+  endtask
+
+  task automatic wait_bus_quiet();
+    while (ahb_queue.size() > 0 || ahb_addr_request != null || ahb_data_request != null)
+      @(posedge hclk);
+    repeat (8) @(posedge hclk);
+  endtask
+
+  // Pulses past 32 credits set CREDIT_ERROR, with and without a send in their cycle, and the
+  // count goes on past 32. Waves that are sent while the count is out of range get no credit
+  // back, so the only pulses there are the ones that each step places.
+  task automatic test_over_credit();
+    ahb_request request;
+    logic [31:0] value;
+    longint request_edge;
+    int access_offset;
+    int errors_before;
+    int waves_before;
+    int prim;
+    int offset;
+    bit expected;
+    bit error;
+
+    // ordinary traffic first
+    random_tile(10, 10, 3);
+    check_at_rest();
+
+    // Core edge of a register access, from a CREDITS read under a burst of pulses that starts
+    // at zero credits. The offset counts from the fabric edge that raises the request, which
+    // is the second edge after a read is queued on an idle bus.
+    credit_slots = 0;
+    core_reset(5);
+    check_at_rest();
+    over_credit = 1'b1;
+    credit_hold = 1'b1;
+    wait_bus_quiet();
+    request = new_access(1'b0, REG_CREDITS, 32'd0);
+    ahb_queue.push_back(request);
+    credit_burst_left = 24;
+    repeat (2) @(posedge hclk);
+    request_edge = core_edge;
+    ahb_wait(request);
+    while (credit_burst_left > 0)
+      @(posedge clk);
+    wait_cycles(4);
+    access_offset = int'(last_credit_edge - 23 + longint'(request.rdata) - request_edge);
+    note($sformatf("register access at core edge %0d, %0d edges after its request",
+                   last_credit_edge - 23 + longint'(request.rdata), access_offset));
+    if (request.error || request.rdata == 32'd0 || request.rdata >= 32'd24 || credits != 24)
+      fail($sformatf("CREDITS reads %0d%s under a burst of 24 pulses from zero, bench counts %0d",
+                     request.rdata, string'(request.error ? " with ERROR" : ""), credits));
+    if (access_offset < 3)
+      fail($sformatf("register access %0d edges after its request, too early to place a pulse before it",
+                     access_offset));
+
+    // the 32nd credit is in range, the 33rd sets CREDIT_ERROR with no wave sent in its cycle
+    credit_burst_left = MAX_CREDITS - credits;
+    while (credit_burst_left > 0)
+      @(posedge clk);
+    wait_cycles(4);
+    check_registers();
+    credit_burst_left = 1;
+    while (credit_burst_left > 0)
+      @(posedge clk);
+    wait_cycles(4);
+    check_registers();
+    if (credit_errors != 1 || credits != MAX_CREDITS + 1 || !shadow_credit_error)
+      fail($sformatf("the 33rd credit was not generated: %0d credits, %0d past 32", credits,
+                     credit_errors));
+
+    // writes of 0 leave each STATUS bit set, a write of 1 clears its own bit alone
+    prim = new_prim(CMP_LESS, 1'b0);
+    put_beat_tagged(prim, 8'(prim + 100), 6'd4, 16'h0000, flat(32'h3F00_0000), 1'b0);
+    put_tile_end();
+    wait_sent();
+    if (!shadow_tag_error)
+      fail("the tag-error case was not generated");
+    reg_read(REG_STATUS, value);
+    reg_write(REG_STATUS, 32'h0000_0000);
+    reg_read(REG_STATUS, value);
+    reg_write(REG_STATUS, 32'hFFFF_FFFD);
+    reg_read(REG_STATUS, value);
+    reg_write(REG_STATUS, 32'h0000_0002);
+    reg_read(REG_STATUS, value);
+    check_registers();
+
+    // a pulse in the cycle of a send at 32 credits keeps the count at 32 and sets CREDIT_ERROR
+    if (credits != MAX_CREDITS)
+      fail($sformatf("%0d credits before the send at 32", credits));
+    errors_before = credit_errors;
+    credit_on_send = 1'b1;
+    prim = new_prim(CMP_LESS, 1'b0);
+    put_beat(prim, 6'd12, 16'hFFFF, flat(32'h3F00_0000), 1'b1);
+    wait_sent();
+    if (credit_on_send || credit_errors_with_send != 1 || credit_errors != errors_before + 1)
+      fail("no credit pulse met a wave sent at 32 credits");
+    credit_on_send = 1'b0;
+    check_registers();
+
+    // A write of 1 with a pulse one cycle before it clears the bit; with the pulse in its own
+    // cycle or the next it leaves the bit set. A write's request rises two fabric edges after
+    // a read's.
+    for (int trial = 0; trial < 6; trial++) begin
+      offset = trial % 3 - 1;
+      if (!shadow_credit_error) begin
+        credit_burst_left = 1;
+        while (credit_burst_left > 0)
+          @(posedge clk);
+        wait_cycles(4);
+      end
+      wait_bus_quiet();
+      request = new_access(1'b1, REG_STATUS, 32'h0000_0002);
+      request.check = 1'b0;
+      ahb_queue.push_back(request);
+      repeat (4) @(posedge hclk);
+      credit_pulse_edge = core_edge + access_offset + offset;
+      ahb_wait(request);
+      wait_cycles(4);
+      if (last_credit_edge != credit_pulse_edge)
+        fail($sformatf("pulse for edge %0d not counted there", credit_pulse_edge));
+      credit_pulse_edge = -1;
+      expected = offset >= 0;
+      reg_read_unchecked(REG_STATUS, value, error);
+      if (error || value[1] != expected)
+        fail($sformatf("STATUS.CREDIT_ERROR reads %0d%s after a write of 1 with the 33rd credit %0d cycles from it, expected %0d",
+                       value[1], string'(error ? " with ERROR" : ""), offset, expected));
+      shadow_credit_error = expected;
+    end
+    check_registers();
+
+    // a fabric reset keeps CREDIT_ERROR and the count, a core reset clears both
+    if (!shadow_credit_error)
+      fail("CREDIT_ERROR clear before the resets");
+    fabric_reset(5);
+    check_registers();
+    credit_hold = 1'b0;
+    credit_slots = MAX_CREDITS;
+    core_reset(5);
+    check_at_rest();
+
+    // past 32 the count goes on: waves take credits and pulses add them
+    credit_burst_left = 6;
+    while (credit_burst_left > 0)
+      @(posedge clk);
+    for (int tile = 0; tile < 3; tile++)
+      random_tile(12, 10, 4);
+    check_at_rest();
+    credit_hold = 1'b1;
+    waves_before = waves_seen;
+    prim = new_prim(CMP_LESS, 1'b0);
+    for (int block = 0; block < 19; block++)
+      put_beat(prim, 6'(block), 16'hFFFF, flat(32'h3F00_0000), 1'b0);
+    put_beat(prim, 6'd19, quad_mask(0), flat(32'h3F00_0000), 1'b1);
+    wait_sent();
+    if (waves_seen - waves_before != 10 || credits != MAX_CREDITS - 4)
+      fail($sformatf("%0d waves sent from 38 credits, %0d credits left", waves_seen - waves_before,
+                     credits));
+    check_registers();
+    reg_write(REG_STATUS, 32'h0000_0002);
+    credit_hold = 1'b0;
+    while (credits < MAX_CREDITS)
+      @(posedge clk);
+    credit_hold = 1'b1;
+    wait_cycles(4);
+    check_registers();
+    credit_hold = 1'b0;
+    check_at_rest();
+    if (!shadow_credit_error || credits != MAX_CREDITS + 6)
+      fail($sformatf("%0d credits at rest, CREDIT_ERROR %0d", credits, shadow_credit_error));
+  endtask
+
   task automatic test_random();
     int tiles;
     int choice;
@@ -3187,6 +3398,14 @@
     end
   end
 
+  initial begin
+    wait (started);
+    if (test_name == "over_credit") begin
+      test_over_credit();
+      test_done = 1'b1;
+    end
+  end
+
   // RUN
   initial begin
     $timeformat(-9, 1, " ns", 10);
@@ -3229,7 +3448,7 @@
     started = 1'b1;
     if (!(test_name inside {"workload", "small_tile", "bypass", "flush", "edge_cases", "registers",
                             "core_reset", "fabric_reset", "random", "reset_entry", "short_reset",
-                            "resolve_time", "resolve_stalled"}))
+                            "resolve_time", "resolve_stalled", "over_credit"}))
       fail($sformatf("unknown test %s", test_name));
     wait (test_done);
     finish_run();
