# ----------------------------------------------------------------------
# skip_loss_tb.patch  Testbench runs for skip counts at a loss
# ----------------------------------------------------------------------
--- a/tb/trc_tb_bench_pkg.sv
+++ b/tb/trc_tb_bench_pkg.sv
@@ -26,6 +26,17 @@
   localparam logic [15:0] ROOT   = 16'h0008;
   localparam logic [15:0] DEVICE = 16'h0100;
 
+  // Slots sampled from LOSS_BEFORE core cycles before the first core edge
+  // that sees trace_rst_n low to LOSS_AFTER cycles after it are placed on
+  // neither side of the loss. Behind the core side's two synchronizer
+  // stages and the two capture and two filter stages (block
+  // specification, section 4), the new epoch nominally begins with the
+  // slot sampled in the cycle before that edge. The range allows a cycle
+  // either way, because the interface specification leaves the
+  // synchronizer's depth open.
+  localparam int LOSS_BEFORE = 3;
+  localparam int LOSS_AFTER  = 0;
+
   // A class, because the simulator inlines a module's tasks at every call
   // and the bench would then take minutes to build
   class trc_bench;
@@ -58,6 +69,10 @@
     longint            exact_from;
     int                idle_setting;
     longint            trace_release_cycle;
+    bit                trace_up;
+    longint            loss_cycle;
+    longint            unplaced_until;
+    longint            counts_marked [COUNTERS];
 
     // Counts by the bench, and their recent history
     typedef struct {
@@ -116,6 +131,12 @@
     // The slots that this edge samples
     function void core_edge();
       cycle++;
+      if (!bus.trace_rst_n && trace_up && bus.core_rst_n && !core_in_reset) begin
+        loss_cycle     = cycle;
+        unplaced_until = cycle + LOSS_AFTER;
+        decoder.mark_loss(cycle, LOSS_BEFORE);
+      end
+      trace_up = bus.trace_rst_n;
       if (!bus.core_rst_n) return;
       if (core_in_reset) begin
         core_in_reset = 0;
@@ -205,6 +226,8 @@
       entry.pass_new     = pass_new;
       entry.window       = window;
       entry.bytes        = tlp.bytes;
+      entry.loss_high    = decoder.losses;
+      entry.loss_low     = (cycle <= unplaced_until) ? decoder.losses - 1 : decoder.losses;
       entry.view         = view_of(tap, slot % 2, tlp);
 
       // Slots of a rule write are left out of the delivery and admission checks
@@ -728,7 +751,11 @@
         "collision":       run_collision();
         "long_latency":    run_long_latency();
         "core_reset":      run_core_reset();
-        "trace_reset":     run_trace_reset();
+        "trace_reset":     begin
+                             run_trace_reset();
+                             run_skip_loss();
+                             run_loss_workload();
+                           end
         "apb_reset":       run_apb_reset();
         "registers":       run_registers();
         "dictionary":      run_dictionary();
@@ -2513,10 +2540,545 @@
       end
     endtask
 
+    // --------------------------------------------------------------------
+    // Run: skip counts at a loss, interface specification 3.6 and 3.9
+    // --------------------------------------------------------------------
+
+    // Asserted 0.4 ns after the clock edge just passed
+    task trace_reset_now();
+      #0.4;
+      bus.trace_rst_n = 0;
+      decoder.trace_reset();
+    endtask
+
+    task trace_reset_assert();
+      @(posedge bus.trace_clk);
+      trace_reset_now();
+    endtask
+
+    task trace_reset_release(int trace_cycles);
+      repeat (trace_cycles + 1) @(posedge bus.trace_clk);
+      #0.6;
+      bus.trace_rst_n     = 1;
+      trace_release_cycle = cycle;
+    endtask
+
+    task core_reset_pulse();
+      #0.43;
+      bus.core_rst_n = 0;
+      repeat (20) @(posedge bus.core_clk);
+      #(RESET_DELAY);
+      bus.core_rst_n = 1;
+    endtask
+
+    // With trace_ready 0 the FIFO and the record queue fill, the grant
+    // falls to 0, and every later slot is skipped with no record after it
+    task fill_and_skip();
+      ready_mode = READY_LOW;
+      repeat (300) send(four_writes());
+      settle();
+      repeat (100) @(posedge bus.core_clk);
+    endtask
+
+    // On an empty record queue the grant is four, and the time sync that
+    // opens an epoch takes one place, so one of the four slots is skipped
+    task first_cycle_of_epoch();
+      admission_window = 1;
+      send(four_writes());
+      settle();
+      admission_window = 0;
+    endtask
+
+    // A lone write announces any count still pending, and the quiet link
+    // before it lets a skip record out first
+    task close_with_write();
+      wait_quiet();
+      send_slot(0, memory_write(16'h0D40, 64'h0000_0000_0D40_0000));
+      wait_quiet();
+    endtask
+
+    // Passed slots of the logged cycles after a core cycle, those coded,
+    // and those skipped after the last coded slot in cycle and slot order
+    function void logged_slots(longint from_cycle, output longint passed, output longint coded,
+                               output longint trailing);
+      longint   key;
+      bit [3:0] slots;
+      bit [3:0] done;
+      passed   = 0;
+      coded    = 0;
+      trailing = 0;
+      if (decoder.admission_passed.first(key)) begin
+        do begin
+          slots = (key > from_cycle) ? decoder.admission_passed[key] : 4'd0;
+          done  = decoder.admission_coded.exists(key) ? decoder.admission_coded[key] : 4'd0;
+          for (int slot = 0; slot < 4; slot++) begin
+            if (!slots[slot]) continue;
+            passed++;
+            if (done[slot]) begin
+              coded++;
+              trailing = 0;
+            end else begin
+              trailing++;
+            end
+          end
+        end while (decoder.admission_passed.next(key));
+      end
+      decoder.admission_passed.delete();
+      decoder.admission_coded.delete();
+      decoder.admission_skipped.delete();
+    endfunction
+
+    // The epoch of the last loss marker, which must be the only one since
+    // the case began. A first skip record of -1 stands for none.
+    function void check_epoch(string what, longint markers, int field_low, int field_high,
+                              longint skip_low, longint skip_high, longint low, longint high);
+      epoch_skips_t last;
+      if (decoder.markers != markers + 1) begin
+        fail($sformatf("%s: %0d loss markers, expected 1", what, decoder.markers - markers));
+        return;
+      end
+      last = decoder.epoch_skips[decoder.epoch_skips.size() - 1];
+      $display("%s: first header skip field %0d, first skip record %0d, %0d%s slots announced, expected %0d to %0d",
+               what, last.first_field, last.first_skip, last.announced, decoder.or_more(last), low, high);
+      if (last.first_field < field_low || last.first_field > field_high) begin
+        fail($sformatf("%s: the first header after the loss marker announces %0d skipped slots, expected %0d to %0d",
+                       what, last.first_field, field_low, field_high));
+      end
+      if (last.first_skip < skip_low || last.first_skip > skip_high) begin
+        fail($sformatf("%s: the first skip record after the loss marker counts %0d slots, expected %0d to %0d",
+                       what, last.first_skip, skip_low, skip_high));
+      end
+      if (last.announced > high || (!last.saturated && last.announced < low)) begin
+        fail($sformatf("%s: %0d%s skipped slots announced after the loss marker, expected %0d to %0d",
+                       what, last.announced, decoder.or_more(last), low, high));
+      end
+    endfunction
+
+    // Where every logged slot is in the new epoch: the first header counts
+    // no skip, the first skip record counts the slots skipped after the
+    // last coded one, and the epoch announces every slot skipped in it
+    task check_exact_epoch(string what, longint markers, output longint skipped);
+      longint passed;
+      longint coded;
+      longint trailing;
+      logged_slots(0, passed, coded, trailing);
+      skipped = passed - coded;
+      if (trailing == 0) trailing = -1;
+      check_epoch(what, markers, 0, 0, trailing, trailing, skipped, skipped);
+    endtask
+
+    task expect_skipped(string what, longint start, longint count);
+      longint value;
+      read_count(CNT_SKIPPED_SLOTS, value);
+      if (value - start != count) fail($sformatf("%s: SKIPPED_SLOTS rose by %0d, expected %0d", what, value - start, count));
+    endtask
+
+    // Every passed slot since the counters were marked is coded, skipped,
+    // or lost at a loss, and SKIPPED_SLOTS holds at least the slots
+    // announced. Only the four counters of the identity are read, to keep
+    // the APB accesses short.
+    task read_skip_counters(output longint values [COUNTERS]);
+      foreach (values[i]) values[i] = 0;
+      read_count(CNT_PASSED_SLOTS, values[CNT_PASSED_SLOTS]);
+      read_count(CNT_HEADER_RECORDS, values[CNT_HEADER_RECORDS]);
+      read_count(CNT_LOST_RECORDS, values[CNT_LOST_RECORDS]);
+      read_count(CNT_SKIPPED_SLOTS, values[CNT_SKIPPED_SLOTS]);
+    endtask
+
+    task mark_counters();
+      read_skip_counters(counts_marked);
+    endtask
+
+    task check_skip_identity(string what, longint announced, bit cleared);
+      longint increase [COUNTERS];
+      longint identity;
+      string  expected;
+      expected = "at least as many";
+      if (cleared) expected = "more";
+      read_skip_counters(increase);
+      foreach (increase[i]) increase[i] -= counts_marked[i];
+      identity = increase[CNT_PASSED_SLOTS] - increase[CNT_HEADER_RECORDS];
+      $display("%s: SKIPPED_SLOTS rose by %0d, %0d slots announced after the loss marker",
+               what, increase[CNT_SKIPPED_SLOTS], announced);
+      if (increase[CNT_SKIPPED_SLOTS] < identity - increase[CNT_LOST_RECORDS] || increase[CNT_SKIPPED_SLOTS] > identity) begin
+        fail($sformatf("%s: SKIPPED_SLOTS rose by %0d, expected %0d to %0d from PASSED_SLOTS, HEADER_RECORDS and LOST_RECORDS",
+                       what, increase[CNT_SKIPPED_SLOTS], identity - increase[CNT_LOST_RECORDS], identity));
+      end
+      if (increase[CNT_SKIPPED_SLOTS] < announced || (cleared && increase[CNT_SKIPPED_SLOTS] == announced)) begin
+        fail($sformatf("%s: SKIPPED_SLOTS rose by %0d beside the %0d slots announced, expected %s",
+                       what, increase[CNT_SKIPPED_SLOTS], announced, expected));
+      end
+    endtask
+
+    // Count pending at the trace reset. The skips end 100 cycles before
+    // the assertion and the next slots follow the release, so the outcome
+    // is exact. IDLE_CYCLES of 64 would let a pending count out as a skip
+    // record once the loss frees the grant, and 1000 keeps it for the
+    // first header.
+    task pending_at_reset(int idle_cycles);
+      string  what;
+      longint markers;
+      longint start;
+      longint skipped;
+      what = $sformatf("count pending at the trace reset, IDLE_CYCLES %0d", idle_cycles);
+      write_idle_cycles(idle_cycles);
+      fill_and_skip();
+      read_count(CNT_SKIPPED_SLOTS, start);
+      markers = decoder.markers;
+      trace_reset_assert();
+      trace_reset_release(40);
+      ready_mode = READY_HIGH;
+      repeat (300) @(posedge bus.core_clk);
+      if (idle_cycles > 64) first_cycle_of_epoch();
+      close_with_write();
+      check_exact_epoch(what, markers, skipped);
+      expect_skipped(what, start, skipped);
+      write_idle_cycles(64);
+    endtask
+
+    // Slots skipped while the trace side is in reset. Four writes a cycle
+    // from 30 cycles after the assertion, so every slot of the burst is in
+    // the new epoch and the outcome is exact. The longer burst runs on
+    // past the release while the record queue drains.
+    task skipped_in_reset(bit past_release);
+      string  what;
+      longint markers;
+      longint start;
+      longint skipped;
+      what = "slots skipped in the trace reset";
+      if (past_release) what = {what, " and after it"};
+      fill_and_skip();
+      read_count(CNT_SKIPPED_SLOTS, start);
+      markers = decoder.markers;
+      trace_reset_assert();
+      repeat (30) @(posedge bus.core_clk);
+      admission_window = 1;
+      repeat (past_release ? 90 : 20) send(four_writes());
+      repeat (past_release ? 30 : 50) @(posedge bus.core_clk);
+      trace_reset_release(0);
+      ready_mode = READY_HIGH;
+      settle();
+      admission_window = 0;
+      close_with_write();
+      check_exact_epoch(what, markers, skipped);
+      expect_skipped(what, start, skipped);
+    endtask
+
+    // Skips in the cycles of the loss. Four writes a cycle with the FIFO
+    // full reach the coder until two cycles or one cycle before the first
+    // edge that sees the reset, or run on through it. The bench cannot
+    // know the cycle of the loss, so the outcome is bounded: a slot
+    // sampled in the unplaced range may have been skipped in either
+    // epoch, and the decoder bounds the first header's skip field the
+    // same way.
+    task skipped_at_loss(int tail);
+      string  what;
+      longint markers;
+      longint key;
+      longint unplaced;
+      longint placed;
+      longint passed;
+      longint coded;
+      longint trailing;
+      longint headers;
+      what = $sformatf("slots skipped up to the loss, %0d more cycles", tail);
+      fill_and_skip();
+      mark_counters();
+      markers = decoder.markers;
+
+      // Asserted after the edge that samples the last slot ahead of the tail
+      admission_window = 1;
+      repeat (20 + ((tail > 0) ? tail : 0)) send(four_writes());
+      while (tap_queue.size() > ((tail > 0) ? tail : 0)) @(posedge bus.core_clk);
+      if (tail < 0) @(posedge bus.core_clk);
+      trace_reset_now();
+      settle();
+      admission_window = 0;
+
+      // Slots placed after the loss and slots not placed
+      unplaced = 0;
+      placed   = 0;
+      if (decoder.admission_passed.first(key)) begin
+        do begin
+          if (key > unplaced_until) placed += $countones(decoder.admission_passed[key]);
+          else if (key >= loss_cycle - LOSS_BEFORE) unplaced += $countones(decoder.admission_passed[key]);
+        end while (decoder.admission_passed.next(key));
+      end
+      if (unplaced == 0) fail($sformatf("%s: no slot in the cycles of the loss", what));
+
+      trace_reset_release(100);
+      ready_mode = READY_HIGH;
+      close_with_write();
+      logged_slots(loss_cycle - LOSS_BEFORE - 1, passed, coded, trailing);
+      headers = decoder.epoch_skips[decoder.epoch_skips.size() - 1].headers - 1;
+      $display("%s: %0d slots placed after the loss and %0d not placed", what, placed, unplaced);
+      if (tail > 0) begin
+        if (trailing == 0) trailing = -1;
+        check_epoch(what, markers, 0, 3, trailing, trailing, placed - headers, placed + unplaced - headers);
+      end else begin
+        check_epoch(what, markers, 0, 3, -1, unplaced, 0, unplaced);
+      end
+      check_skip_identity(what, decoder.epoch_skips[decoder.epoch_skips.size() - 1].announced, 1);
+    endtask
+
+    // Skip record due in the cycles of the loss. Three cycles of four
+    // writes on an idle link overrun the grant, and the slots skipped in
+    // the last of them wait for the skip record that IDLE_CYCLES later
+    // brings. Trace resets one core cycle apart around that time meet the
+    // count pending, or its skip record in the old epoch, so no count may
+    // follow the marker. The skips are far from the loss, so the outcome
+    // is exact.
+    task skip_record_at_loss();
+      string  what;
+      longint markers;
+      longint skipped;
+      write_idle_cycles(16);
+      for (int offset = -6; offset <= 6; offset++) begin
+        what = $sformatf("skip record due at the loss, offset %0d", offset);
+        mark_counters();
+        markers = decoder.markers;
+        repeat (3) send(four_writes());
+        settle();
+        repeat (idle_setting + offset) @(posedge bus.core_clk);
+        trace_reset_now();
+        trace_reset_release(6);
+        close_with_write();
+        check_exact_epoch(what, markers, skipped);
+        check_skip_identity(what, skipped, 0);
+      end
+      write_idle_cycles(64);
+    endtask
+
+    // Two trace resets with no word between them. The count of the old
+    // epoch is cleared at the first, and the outcome after the second is
+    // exact.
+    task two_resets_idle();
+      string  what;
+      longint markers;
+      longint start;
+      longint skipped;
+      what = "two trace resets with no word between them";
+      fill_and_skip();
+      read_count(CNT_SKIPPED_SLOTS, start);
+      markers = decoder.markers;
+      trace_reset_assert();
+      trace_reset_release(20);
+      ready_mode = READY_HIGH;
+      repeat (200) @(posedge bus.core_clk);
+      trace_reset_assert();
+      trace_reset_release(20);
+      repeat (100) @(posedge bus.core_clk);
+      first_cycle_of_epoch();
+      close_with_write();
+      check_exact_epoch(what, markers, skipped);
+      expect_skipped(what, start, skipped);
+    endtask
+
+    // Slots skipped between two trace resets. trace_ready stays 0 after the
+    // first release, so the words of that epoch are discarded by the
+    // second reset before they reach the trace port, and IDLE_CYCLES of
+    // 1000 holds their count pending. The outcome after the second reset
+    // is exact, and SKIPPED_SLOTS must hold the slots that it cleared.
+    task two_resets_loaded();
+      string  what;
+      longint markers;
+      longint skipped;
+      what = "slots skipped between two trace resets";
+      write_idle_cycles(1000);
+      mark_counters();
+      markers = decoder.markers;
+      trace_reset_assert();
+      repeat (30) @(posedge bus.core_clk);
+      repeat (20) send(four_writes());
+      settle();
+      repeat (30) @(posedge bus.core_clk);
+      ready_mode = READY_LOW;
+      trace_reset_release(0);
+      repeat (200) @(posedge bus.core_clk);
+      if (!bus.trace_valid) fail($sformatf("%s: no word is presented after the first release", what));
+      trace_reset_assert();
+      trace_reset_release(20);
+      ready_mode = READY_HIGH;
+      repeat (100) @(posedge bus.core_clk);
+      first_cycle_of_epoch();
+      close_with_write();
+      check_exact_epoch(what, markers, skipped);
+      check_skip_identity(what, skipped, 1);
+      write_idle_cycles(64);
+    endtask
+
+    // Count pending at a core reset, which clears it with SKIPPED_SLOTS.
+    // The boundary is exact.
+    task core_reset_pending();
+      string  what;
+      longint markers;
+      longint start;
+      longint skipped;
+      what = "count pending at the core reset";
+      fill_and_skip();
+      read_count(CNT_SKIPPED_SLOTS, start);
+      if (start == 0) fail($sformatf("%s: no slot was skipped before the reset", what));
+      markers = decoder.markers;
+      @(posedge bus.core_clk);
+      core_reset_pulse();
+      ready_mode = READY_HIGH;
+      repeat (100) @(posedge bus.core_clk);
+      first_cycle_of_epoch();
+      close_with_write();
+      check_exact_epoch(what, markers, skipped);
+      expect_skipped(what, 0, skipped);
+    endtask
+
+    // A core reset while the trace side is in reset. The slots skipped
+    // after the trace reset's loss are pending at the core reset, and no
+    // word is written between the two, so one marker follows. The outcome
+    // is exact, with SKIPPED_SLOTS counted from the core reset.
+    task core_reset_in_trace_reset();
+      string  what;
+      longint markers;
+      longint skipped;
+      what = "core reset during a trace reset";
+      fill_and_skip();
+      markers = decoder.markers;
+      trace_reset_assert();
+      repeat (30) @(posedge bus.core_clk);
+      repeat (20) send(four_writes());
+      settle();
+      repeat (30) @(posedge bus.core_clk);
+      core_reset_pulse();
+      repeat (20) @(posedge bus.core_clk);
+      trace_reset_release(10);
+      ready_mode = READY_HIGH;
+      repeat (100) @(posedge bus.core_clk);
+      first_cycle_of_epoch();
+      close_with_write();
+      check_exact_epoch(what, markers, skipped);
+      expect_skipped(what, 0, skipped);
+    endtask
+
+    task run_skip_loss();
+      probe_depth();
+      decoder.skip_allowed = 1;
+      pending_at_reset(64);
+      pending_at_reset(1000);
+      skipped_in_reset(0);
+      skipped_in_reset(1);
+      skipped_at_loss(-1);
+      skipped_at_loss(0);
+      skipped_at_loss(40);
+      skip_record_at_loss();
+      two_resets_idle();
+      two_resets_loaded();
+      core_reset_pending();
+      core_reset_in_trace_reset();
+    endtask
+
+    // --------------------------------------------------------------------
+    // Run: trace resets under load while slots are skipped
+    // --------------------------------------------------------------------
+
+    // Counter identities at a quiet point, interface specification 2.4.
+    // SKIPPED_SLOTS less the announced counts is what the losses cleared,
+    // which the slots passed over behind the markers bound.
+    task check_loss_counters(string what);
+      longint lost_words;
+      longint unaccounted;
+      longint skipped;
+      longint announced_low;
+      longint announced_high;
+      read_counters();
+      expect_counter(CNT_LOST_RECORDS, decoder.marker_records, decoder.marker_records);
+      expect_counter(CNT_LOST_WORDS, decoder.marker_words, decoder.marker_words);
+      lost_words = longint'(counter_values[CNT_LOST_WORDS]);
+      if (longint'(counter_values[CNT_WORDS_WRITTEN]) - lost_words != decoder.words) begin
+        fail($sformatf("%s: WORDS_WRITTEN %0d less LOST_WORDS %0d, but %0d words reached the trace port",
+                       what, counter_values[CNT_WORDS_WRITTEN], lost_words, decoder.words));
+      end
+      expect_counter(CNT_HEADER_RECORDS, decoder.headers, decoder.headers + 2 * lost_words);
+      expect_counter(CNT_PASSED_SLOTS, count[CNT_PASSED_SLOTS], count[CNT_PASSED_SLOTS]);
+      expect_counter(CNT_SKIPPED_SLOTS, decoder.skipped_exact + decoder.skipped_low,
+                     decoder.skipped_exact + decoder.skipped_high);
+      unaccounted = longint'(counter_values[CNT_PASSED_SLOTS]) - longint'(counter_values[CNT_SKIPPED_SLOTS]) -
+                    longint'(counter_values[CNT_HEADER_RECORDS]);
+      if (unaccounted < 0 || unaccounted > longint'(counter_values[CNT_LOST_RECORDS])) begin
+        fail($sformatf("%s: PASSED_SLOTS less SKIPPED_SLOTS and HEADER_RECORDS leaves %0d, outside 0 to LOST_RECORDS %0d",
+                       what, unaccounted, counter_values[CNT_LOST_RECORDS]));
+      end
+      decoder.announced_skips(announced_low, announced_high);
+      skipped = longint'(counter_values[CNT_SKIPPED_SLOTS]);
+      $display("%s: SKIPPED_SLOTS %0d, %0d to %0d announced, so %0d to %0d cleared at losses, at most %0d",
+               what, skipped, announced_low, announced_high, skipped - announced_high, skipped - announced_low,
+               decoder.unannounced_high);
+      if (skipped < announced_low || (decoder.expected.size() == 0 && skipped - announced_high > decoder.unannounced_high)) begin
+        fail($sformatf("%s: SKIPPED_SLOTS %0d less the %0d to %0d slots announced, expected 0 to %0d",
+                       what, skipped, announced_low, announced_high, decoder.unannounced_high));
+      end
+    endtask
+
+    // Every round fills the FIFO under load, so that slots are skipped
+    // when the reset comes. In every second round the traffic thins out
+    // to a few slots around the reset, and the first header's skip field
+    // must then read below 3.
+    task run_loss_workload();
+      longint skipped;
+      longint earlier;
+      int     losses;
+      bit     sparse;
+      probe_depth();
+      decoder.skip_allowed = 1;
+      tracker.tolerance    = 4;
+      generator.density    = 60;
+      traffic              = 1;
+      ready_mode           = READY_RANDOM;
+      ready_percent        = 50;
+      repeat (500) @(posedge bus.core_clk);
+
+      losses = 0;
+      for (int round = 0; round < 12; round++) begin
+        sparse     = round % 2 == 1;
+        ready_mode = READY_LOW;
+        repeat (urand(150, 400)) @(posedge bus.core_clk);
+        read_count(CNT_SKIPPED_SLOTS, earlier);
+        if (sparse) generator.density = 3;
+        read_count(CNT_SKIPPED_SLOTS, skipped);
+        if (skipped == earlier) fail($sformatf("round %0d: no slot skipped before the trace reset", round));
+        trace_reset_assert();
+        losses++;
+        repeat (30) @(posedge bus.core_clk);
+        generator.density = 60;
+        trace_reset_release(urand(6, 150));
+        ready_mode    = READY_RANDOM;
+        ready_percent = urand(30, 100);
+        repeat (urand(300, 900)) @(posedge bus.core_clk);
+        if (round == 5) begin
+          wait_quiet();
+          check_loss_counters("half way");
+          ready_mode = READY_RANDOM;
+          traffic    = 1;
+        end
+      end
+      wait_quiet();
+      check_loss_counters("end of load");
+
+      foreach (decoder.epoch_skips[e]) begin
+        $display("epoch after marker %0d: first header skip field %0d, first skip record %0d, %0d%s announced, %0d to %0d skipped",
+                 decoder.epoch_skips[e].marker, decoder.epoch_skips[e].first_field, decoder.epoch_skips[e].first_skip,
+                 decoder.epoch_skips[e].announced, decoder.or_more(decoder.epoch_skips[e]),
+                 decoder.epoch_skips[e].seen_low, decoder.epoch_skips[e].seen_high);
+      end
+      $display("loss workload: %0d trace resets, %0d epochs checked, %0d with skip records not placed, %0d first headers held below 3",
+               losses, decoder.epochs_checked, decoder.epochs_unplaced, decoder.narrow_gaps);
+      if (decoder.epochs_checked + decoder.epochs_unplaced < losses) begin
+        fail($sformatf("%0d epochs closed for %0d trace resets", decoder.epochs_checked + decoder.epochs_unplaced, losses));
+      end
+      if (decoder.narrow_gaps < 3) fail($sformatf("only %0d first headers after a marker were held below a skip field of 3", decoder.narrow_gaps));
+    endtask
+
     function new(virtual trc_tb_if ports);
       int seed;
       bus                 = ports;
       trace_release_cycle = -1000;
+      unplaced_until      = -1;
       if (!$value$plusargs("test=%s", test)) test = "workload";
       void'($value$plusargs("period_ns=%f", core_period));
       seed = 1;
--- a/tb/trc_tb_checker_pkg.sv
+++ b/tb/trc_tb_checker_pkg.sv
@@ -25,9 +25,23 @@
     bit           pass_new;
     int           window;
     int unsigned  bytes;
+    int           loss_low;
+    int           loss_high;
     header_view_t view;
   } expected_header_t;
 
+  // Skip counts of one epoch of the trace, from its loss marker to the next
+  typedef struct {
+    longint marker;
+    int     first_field;
+    longint first_skip;
+    longint headers;
+    longint announced;
+    bit     saturated;
+    longint seen_low;
+    longint seen_high;
+  } epoch_skips_t;
+
   // Timestamp counter between two loads or resets
   typedef struct {
     bit     calibrated;
@@ -116,6 +130,18 @@
     longint           skip_field_sum;
     bit               skip_field_open;
 
+    // Losses that the bench has seen, and the skip counts of each epoch.
+    // A slot may belong to any epoch from loss_low to loss_high, a range
+    // where the bench cannot tell on which side of a loss it reached the
+    // coder's lookup stage.
+    int               losses;
+    epoch_skips_t     epoch_skips [$];
+    longint           gap_announced;
+    longint           unannounced_high;
+    int               narrow_gaps;
+    int               epochs_checked;
+    int               epochs_unplaced;
+
     // Header delivery. Each word accepted ahead of a record since its slot
     // adds one trace cycle to the idle flush bound.
     real              core_period;
@@ -191,6 +217,11 @@
       markers            = 0;
       lost_flags         = 0;
       unchecked_latencies = 0;
+      losses             = 0;
+      gap_announced      = 0;
+      narrow_gaps        = 0;
+      epochs_checked     = 0;
+      epochs_unplaced    = 0;
       foreach (pending[t]) pending[t] = new();
       clear_dictionaries();
       clear_counts();
@@ -224,6 +255,7 @@
       skipped_high        = 0;
       skip_field_sum      = 0;
       skip_field_open     = 0;
+      unannounced_high    = 0;
     endfunction
 
     // ------------------------------------------------------------------
@@ -313,6 +345,9 @@
     // announced; the word already presented is kept
     function void core_reset(bit word_kept);
       make_optional();
+      close_epoch();
+      epoch_skips.delete();
+      losses++;
       old_expected = expected;
       expected.delete();
       clear_counts();
@@ -327,6 +362,16 @@
       expect_marker_word = 1;
     endfunction
 
+    // The slots sampled from a few cycles before the bench saw the trace
+    // reset may reach the lookup stage after the loss
+    function void mark_loss(longint cycle, int earlier);
+      losses++;
+      for (int i = expected.size() - 1; i >= 0; i--) begin
+        if (expected[i].cycle < cycle - earlier) break;
+        expected[i].loss_high = losses;
+      end
+    endfunction
+
     // ------------------------------------------------------------------
     // Words from the trace port
     // ------------------------------------------------------------------
@@ -475,6 +520,7 @@
         marker_words   += record[0][15:0];
         marker_records += record[1];
         if (record[0][15:0] == 16'hFFFF || record[1] == 32'hFFFF_FFFF) marker_saturated = 1;
+        open_epoch();
       end
       clear_dictionaries();
       gap_open = 1;
@@ -639,6 +685,9 @@
       int               found;
       int               definite;
       int               passed_over;
+      int               since_loss;
+      int               unplaced;
+      int               loss;
       bit               position_ok;
       bit               time_ok;
       found    = -1;
@@ -664,18 +713,25 @@
         return;
       end
 
-      // Slots passed over
+      // Slots passed over, and behind a loss marker those of the header's
+      // own epoch
       passed_over = 0;
+      since_loss  = 0;
+      unplaced    = 0;
+      loss        = expected_front(found).loss_high;
       repeat (found) begin
         entry = expected_front(0);
         if (entry.maybe && gap_open) fail($sformatf("slot of core cycle %0d lost inside a rule write", entry.cycle));
         else if (entry.maybe) decide(entry, 0);
         else passed_over++;
+        if (!entry.maybe && entry.loss_low >= loss) since_loss++;
+        else if (!entry.maybe && entry.loss_high >= loss) unplaced++;
         if (!entry.maybe && !gap_open && entry.admission_logged) begin
           log_skipped(entry);
         end
         expected_drop(1);
       end
+      log_header_skips(skip_field, passed_over, since_loss, unplaced);
       count_skips(skip_field, passed_over);
 
       entry = expected_front(0);
@@ -741,6 +797,7 @@
           skipped_low  += count;
           skipped_seen += count;
         end
+        log_skip_record(count, 0);
         return;
       end
       passed_over = 0;
@@ -759,6 +816,7 @@
       if (passed_over < count) begin
         fail($sformatf("a skip record announces %0d skipped slots, but only %0d slots are missing", count, passed_over));
       end
+      log_skip_record(count, passed_over);
       last_skip_delay = $realtime - latest;
       if (skip_delivery_checked && last_skip_delay > (2 * skip_idle + 40) * core_period + 75 * 1.25 + skip_slack) begin
         fail($sformatf("a skip record reached the trace port %0.2f ns after its last skipped slot, limit %0.2f ns",
@@ -793,6 +851,106 @@
       end
     endfunction
 
+    // ------------------------------------------------------------------
+    // Skip counts of each epoch, interface specification 3.6 and 3.9
+    // ------------------------------------------------------------------
+
+    function void open_epoch();
+      epoch_skips_t entry;
+      close_epoch();
+      entry             = '{default: 0};
+      entry.marker      = markers;
+      entry.first_field = -1;
+      entry.first_skip  = -1;
+      epoch_skips.push_back(entry);
+      gap_announced = 0;
+    endfunction
+
+    // Every count of an epoch announces slots skipped in that epoch, so
+    // the sum equals the slots passed over between its records. Skip
+    // records that no header of their epoch follows cannot be placed.
+    function void close_epoch();
+      epoch_skips_t entry;
+      if (epoch_skips.size() == 0) return;
+      entry = epoch_skips[epoch_skips.size() - 1];
+      if (gap_open && gap_announced > 0) begin
+        epochs_unplaced++;
+        return;
+      end
+      epochs_checked++;
+      if (entry.announced > entry.seen_high || (!entry.saturated && entry.announced < entry.seen_low)) begin
+        fail($sformatf("the epoch after loss marker %0d announces %0d%s skipped slots, but %0d to %0d slots were skipped in it",
+                       entry.marker, entry.announced, or_more(entry), entry.seen_low, entry.seen_high));
+      end
+    endfunction
+
+    // The first header behind a loss marker, with any skip records before
+    // it, counts the slots of its epoch that it passes over. Slots that
+    // the bench cannot place widen the range.
+    function void log_header_skips(int skip_field, int passed_over, int since_loss, int unplaced);
+      epoch_skips_t entry;
+      longint       low;
+      longint       high;
+      if (decoding_old || epoch_skips.size() == 0) return;
+      entry = epoch_skips[epoch_skips.size() - 1];
+      if (gap_open) begin
+        low  = since_loss - gap_announced;
+        high = since_loss + unplaced - gap_announced;
+        if (high < 3 && passed_over > 0) narrow_gaps++;
+        if (low < 0) low = 0;
+        if (low > 3) low = 3;
+        if (high > 3) high = 3;
+        if (since_loss + unplaced < gap_announced) begin
+          fail($sformatf("skip records behind loss marker %0d announce %0d slots, but at most %0d slots were skipped since the loss",
+                         entry.marker, gap_announced, since_loss + unplaced));
+        end else if (skip_field < low || skip_field > high) begin
+          fail($sformatf("the first header behind loss marker %0d announces %0d skipped slots, expected %0d to %0d skipped since the loss",
+                         entry.marker, skip_field, low, high));
+        end
+        entry.seen_low   += since_loss;
+        entry.seen_high  += since_loss + unplaced;
+        unannounced_high += passed_over - since_loss;
+      end else begin
+        entry.seen_low  += passed_over;
+        entry.seen_high += passed_over;
+      end
+      if (entry.first_field < 0) entry.first_field = skip_field;
+      entry.headers++;
+      entry.announced += skip_field;
+      if (skip_field == 3) entry.saturated = 1;
+      epoch_skips[epoch_skips.size() - 1] = entry;
+    endfunction
+
+    function void log_skip_record(longint count, int passed_over);
+      epoch_skips_t entry;
+      if (decoding_old || epoch_skips.size() == 0) return;
+      entry = epoch_skips[epoch_skips.size() - 1];
+      if (entry.first_skip < 0) entry.first_skip = count;
+      entry.announced += count;
+      if (gap_open) begin
+        gap_announced += count;
+      end else begin
+        entry.seen_low  += passed_over;
+        entry.seen_high += passed_over;
+      end
+      epoch_skips[epoch_skips.size() - 1] = entry;
+    endfunction
+
+    // Slots announced at the trace port since the core reset, counted by
+    // the slots that the counts passed over
+    function void announced_skips(output longint low, output longint high);
+      low  = 0;
+      high = 0;
+      foreach (epoch_skips[e]) begin
+        low  += epoch_skips[e].seen_low;
+        high += epoch_skips[e].seen_high;
+      end
+    endfunction
+
+    function string or_more(epoch_skips_t entry);
+      return entry.saturated ? " or more" : "";
+    endfunction
+
     // Slots of one rule write see the old rules, then the new ones
     function void check_window(int window);
       if (!window_first_new.exists(window) && !window_last_old.exists(window)) begin
@@ -1008,6 +1166,7 @@
     function void flush();
       int undelivered;
       undelivered = 0;
+      close_epoch();
       while (expected.size() > 0) begin
         if (expected[0].maybe) begin
           decide(expected[0], 0);
