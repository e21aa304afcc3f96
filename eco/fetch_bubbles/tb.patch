--- a/tb/ild_tb.sv
+++ b/tb/ild_tb.sv
@@ -205,12 +205,24 @@
   logic [15:0] hold_model = '0;
   bit hold_known = 1'b1;
 
+  // FETCH_BUBBLES: STATUS bit 0 of the current cycle as the model has it. An event between the
+  // request and the acknowledge of a write of counters_enable may count or not, so the count is a
+  // range from counts to counts plus spread.
+  bit model_stream_active = 1'b0;
+  longint bubbles_spread = 0;
+  longint stalled_idle_cycles = 0;
+  longint stalled_offer_cycles = 0;
+
   // A write of CONTROL may land in any core cycle of its access, so until the bench takes its value
   // the bits that it changes are not known
   bit control_pending = 1'b0;
   logic [1:0] control_pending_value = '0;
   bit enable_writing = 1'b0;
 
+  // The acknowledge of a CONTROL write, unless a reset came during its access
+  bit control_acknowledged = 1'b0;
+  bit control_request_reset = 1'b0;
+
   // Pipeline model: the serial of the block in the spare entry, in A (1) to R (6), in the output
   // register (7) and in the skid, as the stall rules move them
   localparam int EMPTY = -1;
@@ -257,6 +269,11 @@
   function automatic void count_event(counter_t counter, int amount);
     events_seen[counter] += amount;
     if (amount != 0) event_cycle[counter] = cycle;
+    if (counter == COUNTER_BUBBLES && enable_writing) begin
+      if (!control_acknowledged) bubbles_spread += amount;
+      else if (control_pending_value[0]) counts[counter] += amount;
+      return;
+    end
     if (amount != 0 && enable_writing) counts_known[counter] = 1'b0;
     if (control[0]) counts[counter] += amount;
   endfunction
@@ -288,6 +305,7 @@
       counts[k] = 0;
       counts_known[k] = 1'b1;
     end
+    bubbles_spread = 0;
     clear_places();
     model_flushing = 1'b0;
     discard_from = -1;
@@ -295,17 +313,7 @@
     flush_left = 0;
   endfunction
 
-  // Long positions of the open segment's last block, as the pipeline left them: the
-  // next block has not come, so the lookahead was empty
-  function automatic int pending_long();
-    last_model_t last;
-    if (!segment_open) return 0;
-    last = finish_block(previous_data, '0, 1'b0, 1'b0, previous_last_start);
-    return last.long_position;
-  endfunction
-
   function automatic void close_segment();
-    count_event(COUNTER_LONG, pending_long());
     segment_open = 1'b0;
   endfunction
 
@@ -328,7 +336,6 @@
     // the previous block's last instruction
     if (segment_open) begin
       last = finish_block(previous_data, item.data, continuing, !previous_left_b, previous_last_start);
-      count_event(COUNTER_LONG, last.long_position);
       stat_long += last.long_position;
       if (continuing) begin
         entry = last.exit - BLOCK_BYTES;
@@ -340,7 +347,6 @@
     end
 
     model = chain_block(item.data, entry, continuing, crossing);
-    count_event(COUNTER_LONG, model.long_positions);
     stat_long += model.long_positions;
     stat_long_instructions += model.long_instructions;
     stat_blocks++;
@@ -697,6 +703,18 @@
     else handshake_id = PHANTOM;
   endtask
 
+  // A transfer of any kind sets STATUS bit 0 for the next cycle, and the clear of a reset or of a
+  // flush's drop resets it
+  function automatic void fetch_bubble();
+    count_event(COUNTER_BUBBLES, (model_stream_active && fetch_ready === 1'b1 && fetch_valid === 1'b0) ? 1 : 0);
+    if (model_stream_active && rst_n === 1'b1 && fetch_ready === 1'b0) begin
+      if (fetch_valid === 1'b1) stalled_offer_cycles++;
+      else stalled_idle_cycles++;
+    end
+    if (model_clear) model_stream_active = 1'b0;
+    else if (fetch_valid === 1'b1 && fetch_ready === 1'b1) model_stream_active = 1'b1;
+  endfunction
+
   task automatic resets_and_flushes();
     if (rst_n === 1'b0) begin
       reset_model();
@@ -809,6 +827,7 @@
     decode_side();
     model_decide();
     fetch_side();
+    fetch_bubble();
     model_commit();
     resets_and_flushes();
     drive_fetch();
@@ -841,6 +860,7 @@
     if (reg_rst_n === 1'b0 || rst_n === 1'b0) begin
       reset_quiet_cycles = 0;
       ack_seen = 1'b0;
+      control_request_reset = 1'b1;
     end else begin
       reset_quiet_cycles++;
     end
@@ -854,6 +874,8 @@
         ack_seen = 1'b0;
         control_pending = reg_write === 1'b1 && reg_addr === ADDRESS_CONTROL;
         control_pending_value = reg_wdata[1:0];
+        control_acknowledged = 1'b0;
+        control_request_reset = 1'b0;
       end
       if (reg_ack === 1'b1 && previous_ack === 1'b0) begin
         assert (reg_req === 1'b1) else fail($sformatf("%0t: reg_ack rose with no request", $realtime));
@@ -861,6 +883,7 @@
         assert (core_reset_register_cycles < 4)
           else fail($sformatf("%0t: reg_ack rose while the core was in reset", $realtime));
         ack_seen = 1'b1;
+        control_acknowledged = control_pending && !control_request_reset;
       end
       if (reg_ack === 1'b1) assert (!$isunknown(reg_rdata)) else fail($sformatf("%0t: reg_rdata unknown", $realtime));
       if (reg_ack === 1'b1 && previous_ack === 1'b1)
@@ -895,6 +918,8 @@
   longint request_events [5];
   longint acknowledge_counts [5];
   longint acknowledge_events [5];
+  longint request_spread;
+  longint acknowledge_spread;
 
   initial begin : register_master
     register_request_t request;
@@ -905,6 +930,7 @@
       if (!request.at_edge) @(negedge reg_clk);
       request_counts = counts;
       request_events = events_seen;
+      request_spread = bubbles_spread;
       reg_req <= 1'b1;
       reg_write <= request.write;
       reg_addr <= request.address;
@@ -916,6 +942,7 @@
       end while (reg_ack !== 1'b1 && waited < REGISTER_TIMEOUT);
       acknowledge_counts = counts;
       acknowledge_events = events_seen;
+      acknowledge_spread = bubbles_spread;
       register_result = reg_rdata;
       if (reg_ack !== 1'b1) begin
         fail($sformatf("%0t: no reg_ack for the %s of address %h", $realtime,
@@ -968,15 +995,58 @@
 
   // Counters are read once the pipeline is empty; the low word loads HOLD
   function automatic string counter_name(counter_t counter);
-    string names [5] = '{"BLOCKS", "MISPREDICTS", "LONG", "INCOMPLETE", "BACKPRESSURE"};
+    string names [5] = '{"BLOCKS", "MISPREDICTS", "FETCH_BUBBLES", "INCOMPLETE", "BACKPRESSURE"};
     return names[counter];
   endfunction
 
+  // FETCH_BUBBLES counts through every fetch gap of a stream, idle links included, so its low word
+  // is read against the model's range from the request to the acknowledge. A read during which that
+  // range stood still gives the count exactly, and the model takes it.
+  task automatic read_bubbles(string when, bit at_edge, output longint value);
+    logic [31:0] data;
+    longint least;
+    longint most;
+    register_access(1'b0, ADDRESS_BUBBLES, '0, at_edge, data);
+    least = request_counts[COUNTER_BUBBLES];
+    most = acknowledge_counts[COUNTER_BUBBLES] + acknowledge_spread;
+    value = {least[63:32], data};
+    if (value < least) value += 64'h1_0000_0000;
+    hold_model = value[47:32];
+    hold_known = value <= most;
+    if (value > most) begin
+      fail($sformatf("%s: FETCH_BUBBLES low word read %0d, the model's count ran from %0d to %0d during the access", when,
+                     data, least & 64'hFFFF_FFFF_FFFF, most & 64'hFFFF_FFFF_FFFF));
+      return;
+    end
+    $display("%s: FETCH_BUBBLES %0d%s", when, value & 64'hFFFF_FFFF_FFFF,
+             note(least != most, $sformatf(" (%0d to %0d)", least & 64'hFFFF_FFFF_FFFF, most & 64'hFFFF_FFFF_FFFF)));
+    if (request_counts[COUNTER_BUBBLES] == acknowledge_counts[COUNTER_BUBBLES] && request_spread == acknowledge_spread) begin
+      counts[COUNTER_BUBBLES] += value - acknowledge_counts[COUNTER_BUBBLES];
+      bubbles_spread -= acknowledge_spread;
+    end
+  endtask
+
+  // High word and HOLD after a read of the low word
+  task automatic check_bubbles_hold(string when);
+    if (!hold_known) return;
+    register_check(ADDRESS_BUBBLES + 6'd1, {16'd0, hold_model}, {when, ": FETCH_BUBBLES high word"});
+    register_check(ADDRESS_HOLD, {16'd0, hold_model}, {when, ": HOLD after FETCH_BUBBLES"});
+  endtask
+
+  task automatic check_bubbles(string when);
+    longint value;
+    read_bubbles(when, 1'b0, value);
+    check_bubbles_hold(when);
+  endtask
+
   task automatic check_counter(counter_t counter, string when);
     logic [31:0] data;
     longint value;
+    if (counter == COUNTER_BUBBLES) begin
+      read_bubbles(when, 1'b0, value);
+      return;
+    end
     value = counts[counter] & 64'hFFFF_FFFF_FFFF;
-    if (counter == COUNTER_LONG) value += pending_long();
     register_access(1'b0, counter_address(counter), '0, 1'b0, data);
     if (counts_known[counter] && data !== value[31:0])
       fail($sformatf("%s: %s counter is %0d, expected %0d", when, counter_name(counter), data, value[31:0]));
@@ -990,7 +1060,7 @@
     for (int k = 0; k < 5; k++) begin
       check_counter(counter_t'(k), when);
       register_access(1'b0, counter_address(counter_t'(k)) + 6'd1, '0, 1'b0, data);
-      if (counts_known[k] && data !== {16'd0, hold_model})
+      if (hold_known && data !== {16'd0, hold_model})
         fail($sformatf("%s: %s high word is %h, expected %h", when, counter_name(counter_t'(k)), data, hold_model));
     end
     if (hold_known) register_check(ADDRESS_HOLD, {16'd0, hold_model}, "HOLD after the counters");
@@ -1037,13 +1107,32 @@
     push_control(ITEM_READY, int'(mode), percent, 1'b0);
   endfunction
 
+  function automatic bit items_pending();
+    return items.size() != 0 || offering || idle_left != 0 || expected.size() != 0 || flush_left != 0
+           || cycle <= discard_to + 1;
+  endfunction
+
   task automatic wait_items();
-    while (items.size() != 0 || offering || idle_left != 0 || expected.size() != 0 || flush_left != 0
-           || cycle <= discard_to + 1)
-      @(negedge clk);
+    while (items_pending()) @(negedge clk);
     repeat (4) @(negedge clk);
   endtask
 
+  // Bounded waits, for cases that stop the decode link on purpose
+  task automatic wait_items_within(int limit, string when);
+    longint start;
+    start = cycle;
+    while (items_pending() && cycle - start < limit) @(negedge clk);
+    if (items_pending()) fail($sformatf("%s: fetch items still pending after %0d cycles", when, limit));
+    repeat (4) @(negedge clk);
+  endtask
+
+  task automatic wait_serial(int target, int limit, string when);
+    longint start;
+    start = cycle;
+    while (serial < target && cycle - start < limit) @(negedge clk);
+    if (serial < target) fail($sformatf("%s: block %0d not taken within %0d cycles", when, target, limit));
+  endtask
+
   // Code-like bytes
   logic [7:0] code [$];
   logic [119:0] vector_bytes [$];
@@ -1131,6 +1220,20 @@
     end
   endfunction
 
+  // A stream with a fetch gap of up to longest_gap cycles before each continuing block
+  function automatic void push_gapped_stream(int count, int longest_gap);
+    int entry;
+    entry = draw(64);
+    code.delete();
+    next_address = random_address();
+    push_block(code_block(entry, 4), next_address, entry, 1'b1);
+    for (int k = 1; k < count; k++) begin
+      push_idle(draw(longest_gap + 1));
+      next_address++;
+      push_block(code_block(0, 4), next_address, 0, 1'b0);
+    end
+  endfunction
+
   // Files
 
   function automatic logic [511:0] file_block(logic [511:0] word);
@@ -2379,11 +2482,12 @@
       COUNTER_MISPREDICTS: dut.u_regs.g_counter[1].value = value[47:0];
       COUNTER_INCOMPLETE: dut.u_regs.g_counter[2].value = value[47:0];
       COUNTER_BACKPRESSURE: dut.u_regs.g_counter[3].value = value[47:0];
-      default: fail("no counter register at address 0x08");
+      COUNTER_BUBBLES: dut.u_regs.g_counter[4].value = value[47:0];
     endcase
     // an event of the cycle before is still on its way to the counter
     counts[counter] = value + ((control[0] && event_cycle[counter] == cycle - 1) ? 1 : 0);
     counts_known[counter] = 1'b1;
+    if (counter == COUNTER_BUBBLES) bubbles_spread = 0;
   endtask
 `else
   task automatic preset_counter(counter_t counter, longint value);
@@ -2482,9 +2586,26 @@
       fail($sformatf("BACKPRESSURE high word after a BLOCKS low read is %h, BLOCKS bits 47:32 are %h", data,
                      counts[COUNTER_BLOCKS][47:32]));
 
-    // every counter carries, and BLOCKS wraps at 48 bits, with traffic that makes each count
+    // FETCH_BUBBLES through fetch gaps of up to eight cycles
+    carried = 0;
+    first = serial;
+    push_gapped_stream(1000, 8);
+    wait_serial(first + 20, 400, "carry with fetch gaps");
+    for (int step = 0; step < 12; step++) begin
+      @(negedge clk);
+      preset_counter(COUNTER_BUBBLES, 64'h1_0000_0000 - 64'(12 + 24 * step));
+      carry_reads(COUNTER_BUBBLES, carried);
+    end
+    if (items.size() == 0) fail("carry: the stream ended before the last FETCH_BUBBLES read");
+    wait_items_within(20000, "carry with fetch gaps");
+    if (carried < 2) fail($sformatf("carry: FETCH_BUBBLES carried between two reads %0d times", carried));
+    check_counters("carry with fetch gaps");
+
+    // every counter carries, and BLOCKS and FETCH_BUBBLES wrap at 48 bits, with traffic that makes
+    // each count
     @(negedge clk);
     preset_counter(COUNTER_BLOCKS, 64'hFFFF_FFFF_FFFD);
+    preset_counter(COUNTER_BUBBLES, 64'hFFFF_FFFF_FFF0);
     preset_counter(COUNTER_MISPREDICTS, 64'hFFFF_FFFF);
     preset_counter(COUNTER_INCOMPLETE, 64'hFFFF_FFFF);
     preset_counter(COUNTER_BACKPRESSURE, 64'hFFFF_FFFE);
@@ -2667,6 +2788,191 @@
     check_counters("resets");
   endtask
 
+  // FETCH_BUBBLES against the model: fetch gaps of every length, decode stalls, flushes, writes to
+  // the counter and to counters_enable under traffic, and each reset alone in mid-traffic
+  task automatic test_bubbles();
+    logic [31:0] data;
+    longint value;
+    longint stopped;
+    longint least;
+    longint idle_events;
+    longint write_request;
+    longint write_acknowledge;
+    int first;
+    int reads;
+
+    register_check(ADDRESS_ID, ID_VALUE, "ID");
+
+    // no block since reset, so idle cycles do not count
+    repeat (40) @(negedge clk);
+    check_bubbles("before the first block");
+
+    // one stream with a gap of each length
+    code.delete();
+    next_address = random_address();
+    push_block(code_block(0, 4), next_address, 0, 1'b1);
+    for (int gap = 1; gap <= 26; gap++) begin
+      push_idle((gap <= 24) ? gap : 40 * (gap - 24));
+      next_address++;
+      push_block(code_block(0, 4), next_address, 0, 1'b0);
+    end
+    for (reads = 0; items.size() != 0 && reads < 40; reads++) check_bubbles("gaps of 1 to 80 cycles");
+    wait_items_within(2000, "gaps of 1 to 80 cycles");
+    check_bubbles("gaps of 1 to 80 cycles, idle after");
+
+    // decode stalls, so that fetch_ready falls in some gaps
+    push_ready(READY_BURSTS, 6);
+    push_gapped_stream(40, 5);
+    push_ready(READY_RANDOM, 40);
+    push_gapped_stream(40, 3);
+    push_ready(READY_ALWAYS, 100);
+    push_drain();
+    for (reads = 0; items.size() != 0 && reads < 40; reads++) check_bubbles("gaps and decode stalls");
+    wait_items_within(4000, "gaps and decode stalls");
+
+    // A full pipeline with the fetch link idle counts nothing. Blocks go one at a time until the
+    // spare entry holds one, so that no block is left on offer.
+    ready_mode = READY_LOW;
+    code.delete();
+    next_address = random_address();
+    first = serial;
+    push_block(code_block(0, 4), next_address, 0, 1'b1);
+    for (int k = 1; k <= 12; k++) begin
+      wait_serial(first + k, 20, "pipeline full, fetch link idle");
+      repeat (4) @(negedge clk);
+      if (model_spare != EMPTY) break;
+      next_address++;
+      push_block(code_block(0, 4), next_address, 0, 1'b0);
+    end
+    idle_events = events_seen[COUNTER_BUBBLES];
+    repeat (40) @(negedge clk);
+    if (model_spare == EMPTY || offering || fetch_ready !== 1'b0 || events_seen[COUNTER_BUBBLES] != idle_events)
+      fail($sformatf("bubbles: case not built: the spare entry holds %0d, fetch_ready %b, %0d events in 40 idle cycles",
+                     model_spare, fetch_ready, events_seen[COUNTER_BUBBLES] - idle_events));
+    check_bubbles("pipeline full, fetch link idle");
+    ready_mode = READY_ALWAYS;
+    wait_items_within(200, "pipeline full, fetch link idle");
+
+    // flushes with gaps before and after them; the count stands still from the flush's drop on
+    for (int k = 0; k < 14; k++) begin
+      push_gapped_stream(1 + draw(4), 4);
+      push_idle(k % 7);
+      push_flush(1 + k % 3, k % 2);
+      wait_items_within(1000, "flushes");
+      check_bubbles($sformatf("flush of %0d cycles %0d cycles after a block", 1 + k % 3, k % 7));
+    end
+
+    // writes to the counter's words and to counters_enable under traffic with gaps
+    first = serial;
+    push_ready(READY_RANDOM, 80);
+    push_gapped_stream(400, 6);
+    push_ready(READY_ALWAYS, 100);
+    push_drain();
+    wait_serial(first + 10, 200, "writes under traffic");
+    register_write(ADDRESS_BUBBLES, 32'hFFFF_FFFF);
+    register_write(ADDRESS_BUBBLES + 6'd1, 32'h0000_FFFF);
+    register_write(ADDRESS_BUBBLES, 32'd0);
+    check_bubbles("after writes to its words under traffic");
+
+    // events before the write's request follow the old value, events after its acknowledge the new one
+    register_write(ADDRESS_CONTROL, 32'd2);
+    least = request_counts[COUNTER_BUBBLES];
+    write_request = request_events[COUNTER_BUBBLES];
+    write_acknowledge = acknowledge_events[COUNTER_BUBBLES];
+    read_bubbles("counters_enable cleared under traffic", 1'b0, stopped);
+    if (stopped < least || stopped > least + write_acknowledge - write_request)
+      fail($sformatf("FETCH_BUBBLES stopped under traffic at %0d, the write's access allows %0d to %0d", stopped, least,
+                     least + write_acknowledge - write_request));
+    check_bubbles_hold("counters_enable cleared under traffic");
+    check_bubbles("counters_enable cleared, traffic going on");
+    register_write(ADDRESS_CONTROL, 32'd3);
+    write_request = request_events[COUNTER_BUBBLES];
+    write_acknowledge = acknowledge_events[COUNTER_BUBBLES];
+    read_bubbles("counters_enable set again under traffic", 1'b0, value);
+    if (value < stopped + request_events[COUNTER_BUBBLES] - write_acknowledge
+        || value > stopped + acknowledge_events[COUNTER_BUBBLES] - write_request)
+      fail($sformatf("FETCH_BUBBLES restarted under traffic read %0d, the write's access allows %0d to %0d", value,
+                     stopped + request_events[COUNTER_BUBBLES] - write_acknowledge,
+                     stopped + acknowledge_events[COUNTER_BUBBLES] - write_request));
+    check_bubbles_hold("counters_enable set again under traffic");
+    if (items.size() == 0) fail("bubbles: the stream ended before counters_enable was set again");
+    wait_items_within(4000, "writes under traffic");
+    push_flush(1, 1'b0);
+    wait_items_within(100, "writes under traffic");
+    check_bubbles("after the writes under traffic");
+
+    // HOLD is 0 until a counter passes 2^32, so only a preset shows that a read of 0x08 loads it
+`ifdef ILD_COUNTER_PRESET
+    @(negedge clk);
+    preset_counter(COUNTER_BUBBLES, 64'h5A5A_0000_0100);
+    register_access(1'b0, counter_address(COUNTER_BACKPRESSURE), '0, 1'b0, data);
+    check_bubbles("preset above 2^32");
+`else
+    $display("bubbles: no counter preset in this bench, so HOLD is checked at 0 only");
+`endif
+
+    // each reset alone in mid-traffic, with FETCH_BUBBLES read in the first cycle after it
+    traffic_stop = 1'b0;
+    fork
+      begin
+        while (!traffic_stop) begin
+          if (items.size() < 20) begin
+            if (draw(4) == 0) push_ready(READY_RANDOM, 50 + draw(50));
+            push_gapped_stream(2 + draw(6), 6);
+            if (draw(3) == 0) push_idle(draw(10));
+          end
+          @(negedge clk);
+        end
+        push_ready(READY_ALWAYS, 100);
+        push_drain();
+        wait_items_within(4000, "resets");
+      end
+
+      begin
+        for (int k = 0; k < 3; k++) begin
+          repeat (50 + 40 * k) @(negedge clk);
+          register_reset_pulse(1 + k);
+          read_bubbles("first access after reg_rst_n", 1'b1, value);
+          check_bubbles_hold("after reg_rst_n");
+        end
+
+        // rst_n: first a read raised during the reset, which waits for the core and is performed on
+        // the reset state, then reads raised in the first register cycle after it
+        for (int k = 0; k < 3; k++) begin
+          repeat (50 + 40 * k) @(negedge clk);
+          rst_n <= 1'b0;
+          repeat (2 + 6 * k) @(negedge clk);
+          if (k == 0) begin
+            @(negedge reg_clk);
+            fork
+              read_bubbles("access raised during rst_n", 1'b1, value);
+              begin
+                repeat (20) @(negedge clk);
+                rst_n <= 1'b1;
+              end
+            join
+          end else begin
+            rst_n <= 1'b1;
+            @(negedge reg_clk);
+            read_bubbles("first access after rst_n", 1'b1, value);
+          end
+          check_bubbles_hold("after rst_n");
+        end
+        repeat (100) @(negedge clk);
+        traffic_stop = 1'b1;
+      end
+    join
+    push_flush(1, 1'b0);
+    wait_items_within(100, "end");
+    check_counters("bubbles");
+
+    // the stream was active in cycles with fetch_ready low, with and without a block on offer
+    $display("bubbles: fetch_ready low in a stream for %0d cycles with the link idle, %0d with a block offered",
+             stalled_idle_cycles, stalled_offer_cycles);
+    if (stalled_idle_cycles == 0 || stalled_offer_cycles == 0)
+      fail("bubbles: case not built: no cycle with fetch_ready low in a stream, with or without a block offered");
+  endtask
+
   task automatic init_run();
     void'($value$plusargs("seed=%d", generator_state));
     void'($value$plusargs("crossing_stall=%d", crossing_stall));
@@ -2726,6 +3032,7 @@
       "predictor": test_predictor();
       "regs": test_regs();
       "resets": test_resets();
+      "bubbles": test_bubbles();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
     finish_run();
--- a/tb/ild_tb_pkg.sv
+++ b/tb/ild_tb_pkg.sv
@@ -403,13 +403,13 @@
   localparam logic [5:0] ADDRESS_HOLD = 6'h03;
   localparam logic [5:0] ADDRESS_BLOCKS = 6'h04;
   localparam logic [5:0] ADDRESS_MISPREDICTS = 6'h06;
-  localparam logic [5:0] ADDRESS_LONG = 6'h08;
+  localparam logic [5:0] ADDRESS_BUBBLES = 6'h08;
   localparam logic [5:0] ADDRESS_INCOMPLETE = 6'h0A;
   localparam logic [5:0] ADDRESS_BACKPRESSURE = 6'h0C;
-  localparam logic [31:0] ID_VALUE = 32'h494C_4401;
+  localparam logic [31:0] ID_VALUE = 32'h494C_4402;
   localparam logic [1:0] CONTROL_RESET = 2'b11;
 
-  typedef enum int {COUNTER_BLOCKS, COUNTER_MISPREDICTS, COUNTER_LONG, COUNTER_INCOMPLETE,
+  typedef enum int {COUNTER_BLOCKS, COUNTER_MISPREDICTS, COUNTER_BUBBLES, COUNTER_INCOMPLETE,
                     COUNTER_BACKPRESSURE} counter_t;
 
   function automatic logic [5:0] counter_address(counter_t counter);
