diff -ruN a/tb/fraser_rqd_tb.sv b/tb/fraser_rqd_tb.sv
--- a/tb/fraser_rqd_tb.sv
+++ b/tb/fraser_rqd_tb.sv
@@ -25,12 +25,14 @@
     localparam logic [11:0] REG_ENGINE_BUSY     = 12'h060;
     localparam logic [11:0] REG_ENGINE_SYMBOLS  = 12'h064;
 
-    localparam logic [31:0] ID_VALUE      = 32'h52514431;
-    localparam logic [31:0] CTRL_ENABLE   = 32'h1;
-    localparam logic [31:0] CTRL_CLEAR    = 32'h2;
-    localparam logic [31:0] IRQ_FAILED    = 32'h1;
-    localparam logic [31:0] IRQ_NO_ENGINE = 32'h2;
-    localparam logic [31:0] IRQ_LATE      = 32'h4;
+    localparam logic [31:0] ID_VALUE       = 32'h52514431;
+    localparam logic [31:0] CTRL_ENABLE    = 32'h1;
+    localparam logic [31:0] CTRL_CLEAR     = 32'h2;
+    localparam logic [31:0] IRQ_FAILED     = 32'h1;
+    localparam logic [31:0] IRQ_NO_ENGINE  = 32'h2;
+    localparam logic [31:0] IRQ_LATE       = 32'h4;
+    localparam logic [31:0] IRQ_MISALIGNED = 32'h8;
+    localparam logic [31:0] IRQ_ALL        = 32'hF;
 
     localparam int ENGINES          = 6;
     localparam int STATE_IDLE       = 0;
@@ -620,6 +622,10 @@
     // that edge and is then lost with the core state.
     localparam realtime RESET_SETUP = 0.05ns;
 
+    // A misaligned drop sets IRQ_STATUS.MISALIGNED, which only a clear or a
+    // fabric reset takes back, while a core reset clears the counters.
+    bit misaligned_irq_due = 1'b0;
+
     bit      core_reset_window;
     realtime core_rise_time;
     realtime core_reset_fall_time;
@@ -673,6 +679,7 @@
         @(posedge clk_fabric);
         #(DRIVE_DELAY);
         ahb_hresetn = 1'b0;
+        misaligned_irq_due = 1'b0;
     endtask
 
     // releases in the cycle after a rising edge, as the bus reset does
@@ -1004,12 +1011,16 @@
     // Interrupt line
     // -----------------------------------------------------------------------
 
-    longint irq_rise_core_cycle;
-    int     irq_rises;
-    logic   irq_previous;
+    longint  irq_rise_core_cycle;
+    realtime irq_rise_time;
+    realtime irq_high_time;
+    int      irq_rises;
+    logic    irq_previous;
 
     initial begin
         irq_rise_core_cycle = -1;
+        irq_rise_time = 0.0;
+        irq_high_time = 0.0;
         irq_rises = 0;
         irq_previous = 1'b0;
     end
@@ -1017,8 +1028,12 @@
     always @(negedge clk_fabric) begin
         if (ahb_irq === 1'b1 && irq_previous !== 1'b1) begin
             irq_rise_core_cycle = core_cycle;
+            irq_rise_time = $realtime;
             irq_rises = irq_rises + 1;
         end
+        if (ahb_irq === 1'b1) begin
+            irq_high_time = $realtime;
+        end
         irq_previous = ahb_irq;
     end
 
@@ -1052,6 +1067,12 @@
     bit            ingress_ready_checks;
     longint        ingress_symbols_accepted;
     longint        ingress_beats_accepted;
+    longint        lone_firsts_accepted;
+    longint        lone_seconds_accepted;
+    longint        lone_first_cycle;
+    longint        lone_second_cycle;
+    realtime       lone_first_time;
+    realtime       lone_second_time;
     longint        enable_off_core_cycle;
     longint        enable_on_core_cycle;
     longint        tag_first_symbol_done [0:8191];
@@ -1069,6 +1090,12 @@
         ingress_ready_checks = 1'b0;
         ingress_symbols_accepted = 0;
         ingress_beats_accepted = 0;
+        lone_firsts_accepted = 0;
+        lone_seconds_accepted = 0;
+        lone_first_cycle = -1;
+        lone_second_cycle = -1;
+        lone_first_time = 0.0;
+        lone_second_time = 0.0;
         enable_off_core_cycle = -1;
         enable_on_core_cycle = -1;
         for (int tag = 0; tag < 8192; tag++) begin
@@ -1096,6 +1123,16 @@
         logic [12:0] tag;
         tag = ingress_current.tag;
         ingress_beats_accepted = ingress_beats_accepted + 1;
+        if (ingress_current.beats == BEATS_FIRST) begin
+            lone_first_cycle = cycle;
+            lone_first_time = $realtime - DRIVE_DELAY;
+            lone_firsts_accepted = lone_firsts_accepted + 1;
+        end
+        if (ingress_current.beats == BEATS_SECOND) begin
+            lone_second_cycle = cycle;
+            lone_second_time = $realtime - DRIVE_DELAY;
+            lone_seconds_accepted = lone_seconds_accepted + 1;
+        end
         if (ingress_current.beats != BEATS_BOTH) begin
             return;
         end
@@ -1556,20 +1593,20 @@
         if (status !== expected) begin
             fail(what, $sformatf("IRQ_STATUS reads 0x%08h, expected 0x%08h", status, expected));
         end
-        ahb_expect(REG_IRQ_ENABLE, IRQ_FAILED | IRQ_NO_ENGINE | IRQ_LATE, {what, ": IRQ_ENABLE"});
+        ahb_expect(REG_IRQ_ENABLE, IRQ_ALL, {what, ": IRQ_ENABLE"});
         if (ahb_irq !== (status != 0)) begin
             fail(what, $sformatf("ahb_irq is %b with IRQ_STATUS 0x%08h and every source enabled", ahb_irq, status));
         end
         if (status != 0) begin
 
             // masked by IRQ_ENABLE, then enabled again
-            ahb_write(REG_IRQ_ENABLE, ~status & (IRQ_FAILED | IRQ_NO_ENGINE | IRQ_LATE));
+            ahb_write(REG_IRQ_ENABLE, ~status & IRQ_ALL);
             @(posedge clk_fabric);
             #0.1ns;
             if (ahb_irq !== 1'b0) begin
                 fail(what, "ahb_irq still 1 one cycle after its status bits were disabled");
             end
-            ahb_write(REG_IRQ_ENABLE, IRQ_FAILED | IRQ_NO_ENGINE | IRQ_LATE);
+            ahb_write(REG_IRQ_ENABLE, IRQ_ALL);
             @(posedge clk_fabric);
             #0.1ns;
             if (ahb_irq !== 1'b1) begin
@@ -1584,6 +1621,7 @@
             end
             ahb_expect(REG_IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS after clearing"});
         end
+        misaligned_irq_due = 1'b0;
     endtask
 
     // Both resets from time 0. The fabric reset is released after a rising
@@ -1625,7 +1663,7 @@
         $display("tables loaded at core cycle %0d, longest AHB wait %0d cycles", core_cycle, ahb_max_waits);
         ahb_expect(REG_TABLE_ADDR, 32'h0, "TABLE_ADDR after a full load");
         ahb_expect(REG_STATUS, 32'h0, "STATUS after the table load");
-        ahb_write(REG_IRQ_ENABLE, IRQ_FAILED | IRQ_NO_ENGINE | IRQ_LATE);
+        ahb_write(REG_IRQ_ENABLE, IRQ_ALL);
         ahb_write(REG_CTRL, CTRL_ENABLE);
         clear_all_counters("start");
     endtask
@@ -1675,7 +1713,7 @@
         end
         check_counters(what);
         check_engine_counters(what, busy_sum, symbols_sum);
-        check_irq(irq_bits, what);
+        check_irq(misaligned_irq_due ? (irq_bits | IRQ_MISALIGNED) : irq_bits, what);
         ahb_expect(REG_STATUS, 32'h0, {what, ": STATUS at the end"});
         $display("run %s: %0d of %0d expected recovered symbols checked, %0d symbols taken at the ingress",
                  test_name, expected_received, expected_total, ingress_symbols_accepted);
@@ -2518,6 +2556,7 @@
         held = "no second beat held";
         if (ingress_busy && ingress_beat == 1) begin
             expect_drop_misaligned = 1;
+            misaligned_irq_due = 1'b1;
             held = "second beat held for after the reset";
         end
         $display("core reset at cycle %0d: %s", core_reset_asserted_cycle, held);
@@ -2559,7 +2598,7 @@
         end
         ahb_write(REG_IRQ_ENABLE, IRQ_LATE);
         ahb_expect(REG_IRQ_ENABLE, IRQ_LATE, "core reset: fabric register");
-        ahb_write(REG_IRQ_ENABLE, IRQ_FAILED | IRQ_NO_ENGINE | IRQ_LATE);
+        ahb_write(REG_IRQ_ENABLE, IRQ_ALL);
         ahb_expect(REG_CTRL, CTRL_ENABLE, "core reset: CTRL kept");
 
         // release while the bus keeps trying
@@ -2613,7 +2652,7 @@
         ahb_expect(REG_CTRL, CTRL_ENABLE, "fabric reset: first write after the reset");
         ahb_expect(REG_IRQ_ENABLE, 32'h0, "fabric reset: IRQ_ENABLE");
         ahb_expect(REG_IRQ_STATUS, 32'h0, "fabric reset: IRQ_STATUS");
-        ahb_write(REG_IRQ_ENABLE, IRQ_FAILED | IRQ_NO_ENGINE | IRQ_LATE);
+        ahb_write(REG_IRQ_ENABLE, IRQ_ALL);
 
         wait_ingress_empty(10000);
         wait_expected(10000);
@@ -2658,7 +2697,7 @@
             fail("fabric reset in table load", $sformatf("TABLE_ADDR is 0x%03h after %0d words were taken",
                                                          table_address, words_taken));
         end
-        ahb_write(REG_IRQ_ENABLE, IRQ_FAILED | IRQ_NO_ENGINE | IRQ_LATE);
+        ahb_write(REG_IRQ_ENABLE, IRQ_ALL);
     endtask
 
     // The load stops at its first ERROR, as software does, so that no word
@@ -2733,6 +2772,7 @@
         wait_ingress_empty(4000);
         wait_expected(10000);
         expect_drop_misaligned = expect_drop_misaligned + 2;
+        misaligned_irq_due = 1'b1;
         expect_blocks_done = expect_blocks_done + 1;
         finish_checks("resets: ingress alignment", 32'h0);
     endtask
@@ -2782,8 +2822,8 @@
         ahb_expect(REG_TABLE_ADDR, 32'h0, "tableload: no effect of a refused write");
         ahb_expect(REG_TABLE_DATA, 32'h0, "tableload: TABLE_DATA reads 0");
         ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
-        ahb_expect(REG_IRQ_ENABLE, 32'h7, "tableload: IRQ_ENABLE width");
-        ahb_write(REG_IRQ_ENABLE, IRQ_FAILED | IRQ_NO_ENGINE | IRQ_LATE);
+        ahb_expect(REG_IRQ_ENABLE, IRQ_ALL, "tableload: IRQ_ENABLE width");
+        ahb_write(REG_IRQ_ENABLE, IRQ_ALL);
         ahb_write(REG_CTRL, 32'hFFFF_FFFD);
         ahb_expect(REG_CTRL, CTRL_ENABLE, "tableload: CTRL width");
         ahb_write(REG_IDLE_TIMEOUT, 32'h0000_1234);
@@ -2970,7 +3010,7 @@
         assert_fabric_reset();
         repeat (5) @(posedge clk_fabric);
         release_fabric_reset();
-        ahb_write(REG_IRQ_ENABLE, IRQ_FAILED | IRQ_NO_ENGINE | IRQ_LATE);
+        ahb_write(REG_IRQ_ENABLE, IRQ_ALL);
         ahb_write(REG_CTRL, CTRL_ENABLE);
 
         // Core reset between the two beats of a recovered symbol: the egress
@@ -3088,6 +3128,578 @@
     endtask
 
     // -----------------------------------------------------------------------
+    // Run: misaligned_irq
+    // -----------------------------------------------------------------------
+
+    // The count of a dropped beat may follow its transfer by the
+    // dispatcher's pipeline, taken as 16 cycles as for the late drops.
+    localparam int DROP_PIPELINE = 16;
+
+    int          lone_line;
+    logic [12:0] lone_tag;
+
+    // latest time at which ahb_irq, with only bit 3 enabled, shows the bit
+    // set by a beat taken at the given time
+    function automatic realtime misaligned_limit(input realtime beat_time);
+        return beat_time + DROP_PIPELINE * core_period_ns + (IRQ_DELAY_LIMIT + 1.5) * fabric_period_ns;
+    endfunction
+
+    // ahb_irq high again within this time of its last high sample, while
+    // misaligned beats are taken in every cycle and the bit is cleared
+    bit      irq_gap_checks = 1'b0;
+    realtime irq_gap_limit;
+
+    always @(negedge clk_fabric) begin
+        if (irq_gap_checks && $realtime - irq_high_time > irq_gap_limit) begin
+            fail("misaligned stream: set again after a clear",
+                 $sformatf("ahb_irq low for %0.2f ns with misaligned beats in every cycle, limit %0.2f ns",
+                           $realtime - irq_high_time, irq_gap_limit));
+            irq_gap_checks = 1'b0;
+        end
+    end
+
+    // ahb_irq held at one level: through a core reset with the bit set, or
+    // after a clear until the next second beat alone is taken (-1: no end)
+    bit     irq_hold_checks = 1'b0;
+    logic   irq_hold_level;
+    longint irq_hold_beats;
+    string  irq_hold_what;
+
+    always @(negedge clk_fabric) begin
+        if (irq_hold_checks && (irq_hold_beats < 0 || lone_seconds_accepted == irq_hold_beats)
+            && ahb_irq !== irq_hold_level) begin
+            fail(irq_hold_what, $sformatf("ahb_irq is %b, held at %b expected", ahb_irq, irq_hold_level));
+            irq_hold_checks = 1'b0;
+        end
+    end
+
+    task automatic hold_irq(input logic level, input bit until_beat, input string what);
+        irq_hold_level = level;
+        irq_hold_beats = until_beat ? lone_seconds_accepted : -1;
+        irq_hold_what = what;
+        irq_hold_checks = 1'b1;
+    endtask
+
+    // until every beat alone taken so far has had its time to set the bit
+    task automatic wait_misaligned_settled();
+        while ($realtime < misaligned_limit(lone_first_time > lone_second_time ? lone_first_time : lone_second_time)) begin
+            @(negedge clk_fabric);
+        end
+    endtask
+
+    task automatic queue_lone_stream(input int beats);
+        for (int index = 0; index < beats; index++) begin
+            queue_lone_beat(lone_line, lone_tag, BEATS_SECOND);
+        end
+    endtask
+
+    // write 1 to MISALIGNED, then ahb_irq low one cycle later
+    task automatic clear_misaligned(input string what);
+        ahb_write(REG_IRQ_STATUS, IRQ_MISALIGNED);
+        @(posedge clk_fabric);
+        #(DRIVE_DELAY);
+        if (ahb_irq !== 1'b0) begin
+            fail(what, "ahb_irq still 1 one cycle after MISALIGNED was cleared");
+        end
+        ahb_expect(REG_IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS after the clear"});
+        misaligned_irq_due = 1'b0;
+    endtask
+
+    task automatic expect_irq_rise(input realtime beat_time, input int rises_before, input string what);
+        realtime limit;
+        limit = misaligned_limit(beat_time);
+        while (irq_rises == rises_before && $realtime < limit + 10 * fabric_period_ns) begin
+            @(negedge clk_fabric);
+        end
+        if (irq_rises == rises_before) begin
+            fail(what, $sformatf("ahb_irq did not rise for a misaligned beat taken at %0.3f ns", beat_time));
+        end else if (irq_rise_time > limit || irq_rise_time < beat_time) begin
+            fail(what, $sformatf("ahb_irq rose %0.2f ns after the misaligned beat, limit %0.2f ns",
+                                 irq_rise_time - beat_time, limit - beat_time));
+        end else begin
+            $display("%s: ahb_irq rose %0.2f ns after the beat (limit %0.2f ns)", what, irq_rise_time - beat_time,
+                     limit - beat_time);
+        end
+    endtask
+
+    // The ingress drops a second beat that comes alone. The dispatcher drops
+    // a first beat followed by another first beat, so the event follows the
+    // second of them.
+    task automatic misaligned_alone(input bit from_dispatcher, input string what);
+        int rises_before;
+        longint firsts_before;
+        longint seconds_before;
+        realtime beat_time;
+        rises_before = irq_rises;
+        firsts_before = lone_firsts_accepted;
+        seconds_before = lone_seconds_accepted;
+        if (from_dispatcher) begin
+            queue_lone_beat(lone_line, lone_tag, BEATS_FIRST);
+            queue_lone_beat(lone_line, lone_tag, BEATS_FIRST);
+            queue_lone_beat(lone_line, lone_tag, BEATS_SECOND);
+            wait (lone_firsts_accepted == firsts_before + 2);
+            beat_time = lone_first_time;
+        end else begin
+            queue_lone_beat(lone_line, lone_tag, BEATS_SECOND);
+            wait (lone_seconds_accepted == seconds_before + 1);
+            beat_time = lone_second_time;
+        end
+        expect_drop_misaligned = expect_drop_misaligned + 1;
+        expect_irq_rise(beat_time, rises_before, what);
+        wait_ingress_empty(1000);
+        wait_misaligned_settled();
+        ahb_expect(REG_IRQ_STATUS, IRQ_MISALIGNED, {what, ": IRQ_STATUS"});
+        clear_misaligned(what);
+    endtask
+
+    task automatic irq_follows(input logic [31:0] enable, input logic level, input string what);
+        ahb_write(REG_IRQ_ENABLE, enable);
+        @(posedge clk_fabric);
+        #(DRIVE_DELAY);
+        if (ahb_irq !== level) begin
+            fail(what, $sformatf("ahb_irq is %b one cycle after IRQ_ENABLE was written with 0x%01h, %b expected",
+                                 ahb_irq, enable, level));
+        end
+        ahb_expect(REG_IRQ_ENABLE, enable, {what, ": IRQ_ENABLE read back"});
+    endtask
+
+    // With bit 3 off the event sets the bit and leaves ahb_irq low. Bit 3
+    // then drives ahb_irq alone, whatever the other enable bits are.
+    task automatic misaligned_enable_bit(input string what);
+        int rises_before;
+        longint seconds_before;
+        ahb_write(REG_IRQ_ENABLE, IRQ_ALL & ~IRQ_MISALIGNED);
+        rises_before = irq_rises;
+        seconds_before = lone_seconds_accepted;
+        queue_lone_beat(lone_line, lone_tag, BEATS_SECOND);
+        wait (lone_seconds_accepted == seconds_before + 1);
+        expect_drop_misaligned = expect_drop_misaligned + 1;
+        while ($realtime < misaligned_limit(lone_second_time) + 2 * fabric_period_ns) begin
+            @(negedge clk_fabric);
+        end
+        if (irq_rises != rises_before) begin
+            fail(what, "ahb_irq rose for a misaligned beat with IRQ_ENABLE bit 3 off");
+        end
+        ahb_expect(REG_IRQ_STATUS, IRQ_MISALIGNED, {what, ": IRQ_STATUS set with bit 3 masked"});
+
+        // a write of 0 to the bit leaves it set
+        ahb_write(REG_IRQ_STATUS, IRQ_ALL & ~IRQ_MISALIGNED);
+        ahb_expect(REG_IRQ_STATUS, IRQ_MISALIGNED, {what, ": IRQ_STATUS after a write of 0 to bit 3"});
+
+        irq_follows(IRQ_MISALIGNED, 1'b1, {what, ": bit 3 alone"});
+        irq_follows(32'h0, 1'b0, {what, ": none"});
+        irq_follows(IRQ_ALL, 1'b1, {what, ": all"});
+        irq_follows(IRQ_ALL & ~IRQ_MISALIGNED, 1'b0, {what, ": bits 2:0"});
+        irq_follows(IRQ_MISALIGNED, 1'b1, {what, ": bit 3 again"});
+        clear_misaligned(what);
+    endtask
+
+    // A first beat, a whole symbol and a second beat alone, behind whole
+    // symbols that make the dispatcher wait, with the gaps swept so that
+    // the dispatcher's drop of the first beat and the ingress's drop of the
+    // last come as close as the ports allow. Each pattern adds 2 to
+    // DROP_MISALIGNED and must set the bit.
+    task automatic misaligned_both_sources(input string what);
+        int rises_before;
+        longint firsts_before;
+        realtime beat_time;
+        string pattern;
+        int first_gaps [3] = '{0, 1, 20};
+        for (int whole = 0; whole <= 2; whole += 2) begin
+            foreach (first_gaps[gap_index]) begin
+                for (int gap_second = 0; gap_second <= 2; gap_second += 2) begin
+                    for (int gap_lone = 0; gap_lone <= 2; gap_lone += 2) begin
+                        pattern = $sformatf("%s, %0d whole symbols ahead, gaps %0d %0d %0d", what, whole,
+                                            first_gaps[gap_index], gap_second, gap_lone);
+                        rises_before = irq_rises;
+                        firsts_before = lone_firsts_accepted;
+                        for (int index = 0; index < whole; index++) begin
+                            ingress_queue.push_back({BEATS_FIRST, lone_tag, 16'(lone_line), 16'h0});
+                            ingress_queue.push_back({BEATS_SECOND, lone_tag, 16'(lone_line), 16'h0});
+                        end
+                        ingress_queue.push_back({BEATS_FIRST, lone_tag, 16'(lone_line), 16'h0});
+                        ingress_queue.push_back({BEATS_FIRST, lone_tag, 16'(lone_line), 16'(first_gaps[gap_index])});
+                        ingress_queue.push_back({BEATS_SECOND, lone_tag, 16'(lone_line), 16'(gap_second)});
+                        ingress_queue.push_back({BEATS_SECOND, lone_tag, 16'(lone_line), 16'(gap_lone)});
+                        wait (lone_firsts_accepted == firsts_before + whole + 2);
+                        beat_time = lone_first_time;
+                        expect_drop_misaligned = expect_drop_misaligned + 2;
+                        expect_irq_rise(beat_time, rises_before, pattern);
+                        wait_ingress_empty(1000);
+                        wait_misaligned_settled();
+                        clear_misaligned(pattern);
+                    end
+                end
+            end
+        end
+        check_counters({what, ": counters"});
+    endtask
+
+    // One second beat alone while MISALIGNED is written with 1 in every
+    // fabric cycle, so that its event meets a clear
+    task automatic misaligned_under_clears(input string what);
+        int rises_before;
+        longint seconds_before;
+        realtime burst_end;
+        rises_before = irq_rises;
+        seconds_before = lone_seconds_accepted;
+        ahb_requests.delete();
+        for (int index = 0; index < 80; index++) begin
+            ahb_requests.push_back(make_request(1'b1, REG_IRQ_STATUS, IRQ_MISALIGNED));
+        end
+        fork
+            ahb_run();
+            begin
+                repeat (10) @(posedge clk_fabric);
+                queue_lone_beat(lone_line, lone_tag, BEATS_SECOND);
+            end
+        join
+        burst_end = $realtime;
+        expect_drop_misaligned = expect_drop_misaligned + 1;
+        if (lone_seconds_accepted != seconds_before + 1 || burst_end < misaligned_limit(lone_second_time)) begin
+            fail(what, "the burst of clears ended too soon after the beat, so the test is void");
+        end
+        if (irq_rises == rises_before) begin
+            fail(what, "ahb_irq never rose, so the event was lost to a clear in its cycle");
+        end
+        ahb_expect(REG_IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS after the burst"});
+    endtask
+
+    // Second beats alone in every clk_core cycle, cleared one write at a
+    // time and then by a burst of clears
+    task automatic misaligned_stream(input int beats, input string what);
+        int rises_before;
+        longint seconds_before;
+        longint first_cycle;
+        logic [31:0] status;
+        rises_before = irq_rises;
+        seconds_before = lone_seconds_accepted;
+        queue_lone_stream(beats);
+        wait (lone_seconds_accepted == seconds_before + 1);
+        first_cycle = lone_second_cycle;
+        expect_irq_rise(lone_second_time, rises_before, {what, ": first beat"});
+
+        irq_gap_limit = core_period_ns + (IRQ_DELAY_LIMIT + 2) * fabric_period_ns;
+        irq_gap_checks = 1'b1;
+        for (int index = 0; index < 6; index++) begin
+            ahb_write(REG_IRQ_STATUS, IRQ_MISALIGNED);
+            repeat (12 + 3 * index) @(posedge clk_fabric);
+        end
+        ahb_requests.delete();
+        for (int index = 0; index < 40; index++) begin
+            ahb_requests.push_back(make_request(1'b1, REG_IRQ_STATUS, IRQ_MISALIGNED));
+        end
+        ahb_run();
+        repeat (IRQ_DELAY_LIMIT + 2) @(posedge clk_fabric);
+        ahb_read(REG_IRQ_STATUS, status);
+        if (status !== IRQ_MISALIGNED) begin
+            fail(what, $sformatf("IRQ_STATUS reads 0x%08h after the clears, with beats still dropped", status));
+        end
+        irq_gap_checks = 1'b0;
+        if (lone_seconds_accepted - seconds_before >= beats) begin
+            fail(what, "the stream ended before the last clear, so the test is void");
+        end
+
+        wait_ingress_empty(4 * beats);
+        expect_drop_misaligned = expect_drop_misaligned + beats;
+        if (lone_second_cycle - first_cycle + 1 != beats) begin
+            fail(what, $sformatf("%0d beats took %0d cycles, one a cycle expected", beats,
+                                 lone_second_cycle - first_cycle + 1));
+        end
+        repeat (DROP_PIPELINE) @(posedge clk_core);
+        repeat (IRQ_DELAY_LIMIT + 2) @(posedge clk_fabric);
+        check_counters({what, ": DROP_MISALIGNED counts every beat"});
+        clear_misaligned(what);
+    endtask
+
+    // -----------------------------------------------------------------------
+    // Resets with misaligned beats in flight
+    // -----------------------------------------------------------------------
+
+    // The first batch whose STATUS read returns 0 must have its core-bound
+    // read of DROP_MISALIGNED carried out. IRQ_STATUS shows the bits set
+    // since the reset, IRQ_ENABLE its value from before the reset.
+    task automatic access_after_core_reset_irq(input bit status_kept, input string what);
+        int batches;
+        bit taken;
+        logic [31:0] status;
+        taken = 1'b0;
+        batches = 0;
+        while (!taken && batches < 400) begin
+            ahb_requests.delete();
+            ahb_requests.push_back(make_request(1'b0, REG_STATUS, 32'h0));
+            ahb_requests.push_back(make_request(1'b0, REG_DROP_MISALIGNED, 32'h0));
+            ahb_requests.push_back(make_request(1'b0, REG_IRQ_STATUS, 32'h0));
+            ahb_requests.push_back(make_request(1'b0, REG_IRQ_ENABLE, 32'h0));
+            ahb_run();
+            if (ahb_result_errors[0] || ahb_result_errors[2] || ahb_result_errors[3]) begin
+                fail(what, "a fabric register read got ERROR after the core reset");
+            end
+            if (!ahb_result_errors[1]) begin
+                taken = 1'b1;
+                status = ahb_results[2];
+                if (ahb_results[1] > 32'(expect_drop_misaligned)) begin
+                    fail({what, ": first access"}, $sformatf("DROP_MISALIGNED reads %0d, at most %0d expected",
+                                                             ahb_results[1], expect_drop_misaligned));
+                end
+                if (status_kept ? status !== IRQ_MISALIGNED
+                                : !(status === 32'h0 || (status === IRQ_MISALIGNED && expect_drop_misaligned > 0))) begin
+                    fail({what, ": first access"}, $sformatf("IRQ_STATUS reads 0x%08h", status));
+                end
+                if (ahb_results[3] !== IRQ_ALL) begin
+                    fail({what, ": first access"}, $sformatf("IRQ_ENABLE reads 0x%08h, 0x%08h kept from before the reset",
+                                                             ahb_results[3], IRQ_ALL));
+                end
+            end else if (ahb_results[0][0] === 1'b0) begin
+                fail({what, ": first access"}, "core-bound read after STATUS.CORE_RESET read 0 got ERROR");
+                taken = 1'b1;
+            end
+            batches = batches + 1;
+        end
+        if (!taken) begin
+            fail({what, ": first access"}, "no core-bound read taken after the core reset");
+        end
+    endtask
+
+    // rst_core_n alone, asserted the given cycles after a clear of the bit,
+    // or with the bit left set, while second beats alone come in every
+    // cycle. Events in flight may or may not set the bit, but a clear
+    // during the reset must hold until beats are taken again. With
+    // hold_beat the stream stops one edge later, so that a beat is held
+    // through the reset and dropped after it.
+    task automatic core_reset_in_misaligned_stream(input bit clear_first, input int offset, input bit hold_beat,
+                                                   input string what);
+        longint seconds_before;
+        logic [31:0] status;
+        seconds_before = lone_seconds_accepted;
+        queue_lone_stream(600);
+        wait (lone_seconds_accepted >= seconds_before + 60);
+        repeat (IRQ_DELAY_LIMIT + 2) @(posedge clk_fabric);
+        if (ahb_irq !== 1'b1) begin
+            fail(what, "the stream did not set MISALIGNED before the reset");
+        end
+        if (clear_first) begin
+            ahb_write(REG_IRQ_STATUS, IRQ_MISALIGNED);
+        end
+        repeat (offset) @(posedge clk_core);
+        #(core_period_ns * 0.2 * 1ns);
+        rst_core_n = 1'b0;
+        core_reset_window = 1'b1;
+        if (!clear_first) begin
+            hold_irq(1'b1, 1'b0, {what, ": ahb_irq through the core reset"});
+        end
+        if (hold_beat) begin
+            @(posedge clk_core);
+            #(DRIVE_DELAY * 2);
+        end
+        ingress_queue.delete();
+        forget_pending();
+        clear_expected_counters();
+        misaligned_irq_due = 1'b0;
+        expect_misaligned_after_reset();
+
+        // bus in the core reset
+        repeat (IRQ_DELAY_LIMIT + 2) @(posedge clk_fabric);
+        ahb_read(REG_IRQ_STATUS, status);
+        if (clear_first) begin
+            if (status !== 32'h0 && status !== IRQ_MISALIGNED) begin
+                fail(what, $sformatf("IRQ_STATUS reads 0x%08h in the core reset", status));
+            end
+            $display("%s: MISALIGNED %s by the events in flight", what, status == 32'h0 ? "not set" : "set");
+            ahb_write(REG_IRQ_STATUS, IRQ_MISALIGNED);
+            @(posedge clk_fabric);
+            #(DRIVE_DELAY);
+            hold_irq(1'b0, 1'b1, {what, ": no second setting after the clear in the reset"});
+        end else if (status !== IRQ_MISALIGNED) begin
+            fail(what, $sformatf("IRQ_STATUS reads 0x%08h in the core reset, 0x8 kept", status));
+        end
+        ahb_expect(REG_IRQ_ENABLE, IRQ_ALL, {what, ": IRQ_ENABLE in the core reset"});
+        ahb_expect(REG_STATUS, 32'h1, {what, ": STATUS in the core reset"});
+
+        fork
+            access_after_core_reset_irq(!clear_first, what);
+            begin
+                repeat (12) @(posedge clk_core);
+                release_core_reset();
+            end
+        join
+
+        // the held second beat, if any, is dropped after the reset
+        wait_ingress_empty(1000);
+        repeat (DROP_PIPELINE) @(posedge clk_core);
+        repeat (IRQ_DELAY_LIMIT + 2) @(posedge clk_fabric);
+        irq_hold_checks = 1'b0;
+        ahb_expect(REG_IRQ_STATUS, (!clear_first || expect_drop_misaligned > 0) ? IRQ_MISALIGNED : 32'h0,
+                   {what, ": IRQ_STATUS after the reset"});
+        check_counters({what, ": counters after the reset"});
+        clear_misaligned(what);
+        hold_irq(1'b0, 1'b1, {what, ": no setting after the last clear"});
+        repeat (20) @(posedge clk_fabric);
+        irq_hold_checks = 1'b0;
+    endtask
+
+    // the address phase in the cycle in which ahb_hresetn rises
+    task automatic release_fabric_reset_with(input bit write, input logic [11:0] address, input logic [31:0] wdata,
+                                             output logic [31:0] rdata, output bit error);
+        bit sampled_ready;
+        @(posedge clk_fabric);
+        #(DRIVE_DELAY);
+        ahb_hresetn = 1'b1;
+        drive_address(make_request(write, address, wdata));
+        @(posedge clk_fabric);
+        #(DRIVE_DELAY);
+        ahb_hwdata <= wdata;
+        drive_idle();
+        do begin
+            @(negedge clk_fabric);
+            sampled_ready = (ahb_hreadyout === 1'b1);
+            error = (ahb_hresp === 1'b1);
+            rdata = ahb_hrdata;
+            @(posedge clk_fabric);
+            #(DRIVE_DELAY);
+        end while (!sampled_ready);
+    endtask
+
+    // ahb_hresetn alone while second beats alone come in every cycle. The
+    // cleared CTRL.ENABLE stops them within four cycles, their counts are
+    // kept, and the bit is 0 at the end of the reset unless events in the
+    // window set it. With the stream stopped before the reset the bit must
+    // read 0. The first access is a write of 0x8 to IRQ_ENABLE or a read of
+    // IRQ_STATUS.
+    task automatic fabric_reset_in_misaligned_stream(input bit stream_running, input bit first_write, input int offset,
+                                                     input string what);
+        longint seconds_before;
+        longint seconds_at_reset;
+        longint enable_off_cycle;
+        int rises_before;
+        logic [31:0] status;
+        bit error;
+        bit in_window;
+        seconds_before = lone_seconds_accepted;
+        queue_lone_stream(stream_running ? 600 : 40);
+        wait (lone_seconds_accepted >= seconds_before + 30);
+        if (!stream_running) begin
+            wait_ingress_empty(1000);
+            repeat (DROP_PIPELINE) @(posedge clk_core);
+        end
+        repeat (IRQ_DELAY_LIMIT + 2) @(posedge clk_fabric);
+        if (ahb_irq !== 1'b1) begin
+            fail(what, "the stream did not set MISALIGNED before the reset");
+        end
+        repeat (offset) @(posedge clk_core);
+        assert_fabric_reset();
+        seconds_at_reset = lone_seconds_accepted;
+        @(posedge clk_fabric);
+        enable_off_cycle = core_cycle;
+        repeat (5) @(posedge clk_fabric);
+        if (lone_seconds_accepted != seconds_at_reset && lone_second_cycle > enable_off_cycle + 5) begin
+            fail(what, $sformatf("a second beat alone was taken %0d cycles after CTRL.ENABLE was cleared",
+                                 lone_second_cycle - enable_off_cycle));
+        end
+        in_window = stream_running;
+
+        if (first_write) begin
+            release_fabric_reset_with(1'b1, REG_IRQ_ENABLE, IRQ_MISALIGNED, status, error);
+            if (error) begin
+                fail({what, ": first access"}, "IRQ_ENABLE write in the first cycle after the reset got ERROR");
+            end
+            ahb_expect(REG_IRQ_ENABLE, IRQ_MISALIGNED, {what, ": release detection after the reset"});
+        end else begin
+            release_fabric_reset_with(1'b0, REG_IRQ_STATUS, 32'h0, status, error);
+            if (error || !(status === 32'h0 || (in_window && status === IRQ_MISALIGNED))) begin
+                fail({what, ": first access"}, $sformatf("IRQ_STATUS read in the first cycle after the reset: 0x%08h%s",
+                                                         status, error ? " with ERROR" : ""));
+            end
+            ahb_expect(REG_IRQ_ENABLE, 32'h0, {what, ": IRQ_ENABLE after the reset"});
+        end
+        ahb_expect(REG_CTRL, 32'h0, {what, ": CTRL after the reset"});
+
+        // events of the window sent or not, then nothing more while
+        // CTRL.ENABLE is 0
+        repeat (3 + DROP_PIPELINE) @(posedge clk_core);
+        repeat (IRQ_DELAY_LIMIT + 2) @(posedge clk_fabric);
+        ahb_read(REG_IRQ_STATUS, status);
+        if (!(status === 32'h0 || (in_window && status === IRQ_MISALIGNED))) begin
+            fail(what, $sformatf("IRQ_STATUS reads 0x%08h after the reset", status));
+        end
+        $display("%s: MISALIGNED %s after the reset", what, status == 32'h0 ? "not set" : "set");
+        if (status !== 32'h0 && first_write && ahb_irq !== 1'b1) begin
+            fail(what, "ahb_irq is 0 with MISALIGNED set and enabled");
+        end
+        ahb_write(REG_IRQ_ENABLE, IRQ_ALL);
+        ahb_write(REG_IRQ_STATUS, IRQ_MISALIGNED);
+        @(posedge clk_fabric);
+        #(DRIVE_DELAY);
+        hold_irq(1'b0, 1'b1, {what, ": no setting after the clear"});
+        repeat (20) @(posedge clk_fabric);
+        expect_drop_misaligned = expect_drop_misaligned + int'(lone_seconds_accepted - seconds_before);
+        check_counters({what, ": counts kept through the fabric reset"});
+
+        // the stream goes on once software enables the dispatcher again
+        if (stream_running) begin
+            rises_before = irq_rises;
+            seconds_at_reset = lone_seconds_accepted;
+            ahb_write(REG_CTRL, CTRL_ENABLE);
+            wait (lone_seconds_accepted == seconds_at_reset + 1);
+            irq_hold_checks = 1'b0;
+            expect_irq_rise(lone_second_time, rises_before, {what, ": first beat after CTRL.ENABLE"});
+            wait_ingress_empty(1000);
+            expect_drop_misaligned = expect_drop_misaligned + int'(lone_seconds_accepted - seconds_at_reset);
+            repeat (DROP_PIPELINE) @(posedge clk_core);
+            repeat (IRQ_DELAY_LIMIT + 2) @(posedge clk_fabric);
+            check_counters({what, ": counters at the end"});
+            clear_misaligned(what);
+        end else begin
+            irq_hold_checks = 1'b0;
+            ahb_write(REG_CTRL, CTRL_ENABLE);
+        end
+    endtask
+
+    task automatic run_misaligned_irq();
+        watchdog_cycles = 150000;
+        load_scenario("small");
+        start_run();
+
+        // a line of a block with K above 1, so that the whole symbols
+        // between the lone beats never complete their block
+        lone_line = 0;
+        while (int'(stimulus_words[lone_line][534:528]) < 2) begin
+            lone_line = lone_line + 1;
+        end
+        lone_tag = {5'd20, 8'd1};
+
+        // release detection and width
+        ahb_write(REG_IRQ_ENABLE, IRQ_MISALIGNED);
+        ahb_expect(REG_IRQ_ENABLE, IRQ_MISALIGNED, "misaligned_irq: release detection, 0x8 read back");
+        ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+        ahb_expect(REG_IRQ_ENABLE, IRQ_ALL, "misaligned_irq: IRQ_ENABLE width");
+        ahb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
+        ahb_expect(REG_IRQ_STATUS, 32'h0, "misaligned_irq: IRQ_STATUS before any event");
+        ahb_write(REG_IRQ_ENABLE, IRQ_MISALIGNED);
+
+        misaligned_alone(1'b0, "misaligned_irq: second beat alone");
+        misaligned_enable_bit("misaligned_irq: IRQ_ENABLE bit 3");
+        misaligned_alone(1'b1, "misaligned_irq: first beat dropped");
+        misaligned_both_sources("misaligned_irq: both sources");
+        misaligned_under_clears("misaligned_irq: event meets a clear");
+        misaligned_stream(1200, "misaligned_irq: beats in every cycle");
+
+        // each reset alone
+        ahb_write(REG_IRQ_ENABLE, IRQ_ALL);
+        for (int offset = 0; offset < 6; offset++) begin
+            core_reset_in_misaligned_stream(1'b1, offset, offset % 2 == 1,
+                                            $sformatf("misaligned_irq: core reset %0d cycles after a clear", offset));
+        end
+        core_reset_in_misaligned_stream(1'b0, 0, 1'b0, "misaligned_irq: core reset with the bit set");
+        core_reset_in_misaligned_stream(1'b0, 3, 1'b1, "misaligned_irq: core reset with the bit set, beat held");
+        fabric_reset_in_misaligned_stream(1'b1, 1'b1, 1, "misaligned_irq: fabric reset, IRQ_ENABLE written first");
+        fabric_reset_in_misaligned_stream(1'b1, 1'b0, 4, "misaligned_irq: fabric reset, IRQ_STATUS read first");
+        fabric_reset_in_misaligned_stream(1'b0, 1'b0, 0, "misaligned_irq: fabric reset after the stream");
+
+        finish_checks("misaligned_irq", 32'h0);
+    endtask
+
+    // -----------------------------------------------------------------------
     // Run selection
     // -----------------------------------------------------------------------
 
@@ -3107,7 +3719,11 @@
             "seven":        run_seven();
             "late":         run_late();
             "short":        run_short();
-            "resets":       run_resets();
+            "resets": begin
+                // the sign-off bench has twelve runs at most
+                run_resets();
+                run_misaligned_irq();
+            end
             "tableload":    run_tableload();
             "backpressure": run_backpressure();
             "passthrough":  run_passthrough();
