--- a/tb/ulrx_tb.sv
+++ b/tb/ulrx_tb.sv
@@ -88,6 +88,7 @@
   localparam logic [11:0] A_FREQ = 12'h104;
   localparam logic [11:0] A_INTEG = 12'h108;
   localparam logic [11:0] A_PHASE = 12'h10C;
+  localparam logic [31:0] ID_VALUE = 32'h5552_0802;   // revision 02
 
   logic [31:0] params [0:255];
   logic [31:0] lane_samples [0:4*DATA_MAX-1];
@@ -201,6 +202,19 @@
   real marker_time [0:3][0:MARKERS_MAX-1];
   int last_marker [0:3];
 
+  // Lost buffer writes
+  // The buffer model drops every write of the word given by +buffer_drop_word. A lane with its request
+  // set sends that word in place of its next sample whose lane edge falls in the middle of a core cycle,
+  // so that each lost write is seen the same number of core cycles after that edge.
+  logic [3:0] drop_request;
+  logic [31:0] drop_word;
+  real drop_edge_ns [0:3];              // core edge before the lane edge of the lost word
+  real core_edge_ns;
+  logic [31:0] underflow_expect;
+
+  always @(posedge core_clk)
+    core_edge_ns = $realtime;
+
   initial begin
     core_clk = 0;
     wait (clocks_on);
@@ -275,6 +289,12 @@
             last_marker[a] = position;
           end else begin
             word = lane_samples[a * data_period + position % data_period];
+            if (drop_request[a] && now - core_edge_ns >= 0.48 * core_period_ns
+                && now - core_edge_ns < 0.54 * core_period_ns) begin
+              word = drop_word;
+              drop_edge_ns[a] = core_edge_ns;
+              drop_request[a] = 0;
+            end
             flags = 4'b0000;
             position = position + 1;
             marker_sent = 0;
@@ -966,8 +986,8 @@
     reg_expect(A_SYMBOL, params[base + S_SYMBOL], 32'h00FF0FFF, "SYMBOL read back");
     reg_expect(A_LOOP, params[P_LOOP], 32'h00001F1F, "LOOP read back");
     reg_expect(A_FREQ + 12'(32 * 7), params[base + S_STREAM + 4 * 7 + 1], 32'hFFFFFFFF, "FREQ read back");
-    reg_write_word(A_ERROR, 32'h00FFFFFF);
-    reg_expect(A_ERROR, 0, 32'h00FFFFFF, "ERROR after clearing");
+    reg_write_word(A_ERROR, 32'hFFFFFFFF);
+    reg_expect(A_ERROR, 0, 32'hFFFFFFFF, "ERROR after clearing");
     build_owner_lists();
     if (params[P_ENABLE_AT] != 0 && segment == 0)
       wait_enable_window(enable_at);
@@ -1191,7 +1211,7 @@
     else
       lane_rst_n[lane] = 1;
     reg_finish(id, "access after a lane reset");
-    if (id != 32'h55520801)
+    if (id != ID_VALUE)
       fail($sformatf("ID reads %08x after lane %0d reset", id, lane));
     wait_lanes(4'hF, 4'hF, 40, $sformatf("lane %0d rejoin", lane));
   endtask
@@ -1321,7 +1341,7 @@
     reset_hold = 0;
     reg_req = 1;
     reg_finish(value, "access in the first cycle after core reset");
-    if (value != 32'h55520801)
+    if (value != ID_VALUE)
       fail($sformatf("ID reads %08x in the first cycle after core reset", value));
 
     if (params[P_EARLY_ENABLE][segment]) begin
@@ -1450,12 +1470,12 @@
       @(posedge core_clk);
     lane_false_marker[2] = 1;
     #300;
-    reg_expect(A_ERROR, 32'h0000_0400, 32'h00FF_FFFF, "ERROR after a false marker on lane 2");
+    reg_expect(A_ERROR, 32'h0000_0400, 32'hFFFF_FFFF, "ERROR after a false marker on lane 2");
     reg_access(0, A_LANE_STATUS, 0, status);
     if (status[2])
       fail($sformatf("lane 2 still running after its alignment error, LANE_STATUS %03x", status[11:0]));
     reg_write_word(A_ERROR, 32'h0000_0400);
-    reg_expect(A_ERROR, 0, 32'h00FF_FFFF, "ERROR after clearing the alignment bit");
+    reg_expect(A_ERROR, 0, 32'hFFFF_FFFF, "ERROR after clearing the alignment bit");
     wait_lanes(4'hF, 4'hF, 40, "lane 2 rejoin after its alignment error");
 
     // Lane 0 falls one word behind every two lane cycles, 40 words in all, so the others fill past 32
@@ -1466,10 +1486,180 @@
       #(2.0 * params[P_LANE_PERIOD] / 1000.0);
     end
     #300;
-    reg_expect(A_ERROR, 32'h0000_000E, 32'h00FF_FFFF, "ERROR after lanes 1 to 3 overflowed");
+    reg_expect(A_ERROR, 32'h0000_000E, 32'hFFFF_FFFF, "ERROR after lanes 1 to 3 overflowed");
     reg_expect(A_LANE_STATUS, 32'h0000_0101, 32'h0000_010F, "LANE_STATUS after lanes 1 to 3 overflowed");
   endtask
 
+  // UNDERFLOW
+
+  localparam int SWEEP_FIRST = 15;      // core cycles from the lost word's core edge to the first timed clear
+  localparam int SWEEP_STEPS = 5;
+
+  task automatic lose_write(input int lane);
+    drop_request[lane] = 1;
+    wait (!drop_request[lane]);
+  endtask
+
+  task automatic wait_lane_words(input int lane, input int words);
+    int start;
+    start = lane_position(lane);
+    while (lane_position(lane) < start + words)
+      @(posedge core_clk);
+  endtask
+
+  // Just after a marker, so that the lane joins for most of a marker spacing before it rejoins
+  task automatic wait_after_marker(input int lane);
+    while (lane_position(lane) % marker_spacing < 32 || lane_position(lane) % marker_spacing >= 96)
+      @(posedge core_clk);
+  endtask
+
+  task automatic wait_joining(input int lane, input string what);
+    logic [31:0] status;
+    real start;
+    start = $realtime;
+    forever begin
+      reg_access(0, A_LANE_STATUS, 0, status);
+      if (status[lane])
+        fail($sformatf("%s: lane %0d running again without joining, LANE_STATUS %03x", what, lane, status[11:0]));
+      if (status[4 + lane])
+        return;
+      if ($realtime - start > 3000.0)
+        fail($sformatf("%s: lane %0d not joining, LANE_STATUS %03x", what, lane, status[11:0]));
+      #41.3;
+    end
+  endtask
+
+  // A write lost at a running lane's buffer sets only that lane's underflow bit and takes the lane down
+  task automatic underflow_event(input int lane, input logic clear);
+    logic [31:0] flag;
+    logic [31:0] status;
+    logic seen_down;
+    real start;
+    string what;
+    flag = 32'h1 << (28 + lane);
+    what = $sformatf("write lost at lane %0d's buffer", lane);
+    wait_after_marker(lane);
+    lose_write(lane);
+
+    // Back-to-back reads, so that the short down state between running and joining is seen
+    seen_down = 0;
+    start = $realtime;
+    forever begin
+      reg_access(0, A_LANE_STATUS, 0, status);
+      if (!status[lane] && !status[4 + lane])
+        seen_down = 1;
+      if (status[4 + lane])
+        break;
+      if ($realtime - start > 3000.0)
+        fail($sformatf("lane %0d not joining after a %s, LANE_STATUS %03x", lane, what, status[11:0]));
+    end
+    if (!seen_down)
+      fail($sformatf("lane %0d joining after a %s without being seen down", lane, what));
+    reg_expect(A_ERROR, flag, 32'hFFFFFFFF, $sformatf("ERROR after a %s", what));
+    wait_lanes(4'hF, 4'hF, 40, $sformatf("lane %0d rejoin after a %s", lane, what));
+    if (clear) begin
+      reg_write_word(A_ERROR, flag);
+      reg_expect(A_ERROR, 0, 32'hFFFFFFFF, $sformatf("ERROR after clearing lane %0d's underflow", lane));
+    end else begin
+      underflow_expect = underflow_expect | flag;
+    end
+  endtask
+
+  // Each step loses a write while the lane joins and clears the lane's underflow bit one core cycle later
+  // than the step before, until the clear returns the bit already set. Since a write returns the value
+  // from before it, every step must see the underflow exactly once, either before or left set. The
+  // lost word's fixed phase to the core clock keeps the underflow in the same cycle from step to step, so
+  // the last step that returns the bit clear is the one whose clear meets the underflow in its cycle.
+  // The ports do not show that cycle: the sweep cannot tell a clear that meets the event from one just
+  // before it if the event's latency changed between steps.
+  task automatic clear_sweep(input int lane);
+    logic [31:0] flag;
+    logic [31:0] returned;
+    logic [31:0] left;
+    real due;
+    flag = 32'h1 << (28 + lane);
+    wait_after_marker(lane);
+    lose_write(lane);
+    repeat (60) @(posedge core_clk);
+    reg_expect(A_ERROR, flag, 32'hFFFFFFFF, "ERROR after the sweep's first lost write");
+    reg_write_word(A_ERROR, flag);
+    for (int step = 0; step < SWEEP_STEPS; step++) begin
+      wait_joining(lane, "clear sweep");
+
+      // Every entry written since the write side's reset, so that the kept word is 32 words old
+      wait_lane_words(lane, 40);
+      if (lane_position(lane) % marker_spacing >= marker_spacing - 48)
+        fail($sformatf("clear sweep on lane %0d reached its next marker at step %0d", lane, step));
+      reg_write = 1;
+      reg_addr = A_ERROR;
+      reg_wdata = flag;
+      lose_write(lane);
+      due = drop_edge_ns[lane] + (SWEEP_FIRST + step) * core_period_ns + 0.3;
+      if (due <= $realtime)
+        fail("clear sweep request due before the lost word");
+      #(due - $realtime);
+      reg_req = 1;
+      reg_finish(returned, "ERROR clear next to an underflow");
+      repeat (60) @(posedge core_clk);
+      reg_access(0, A_ERROR, 0, left);
+      $display("clear sweep lane %0d: request %0d cycles after the lost word, ERROR %08x before the clear, %08x after",
+               lane, SWEEP_FIRST + step, returned, left);
+      if (((returned | left) & ~flag) != 0)
+        fail($sformatf("ERROR %08x before and %08x after the clear, only bit %0d expected", returned, left, 28 + lane));
+      if ((returned & left & flag) != 0)
+        fail($sformatf("clear after lane %0d's underflow left bit %0d set", lane, 28 + lane));
+      if (((returned | left) & flag) == 0)
+        fail($sformatf("underflow of lane %0d lost to a clear of bit %0d", lane, 28 + lane));
+      if ((returned & flag) != 0) begin
+        if (step == 0)
+          fail("clear sweep started after the underflow");
+        return;
+      end
+      reg_write_word(A_ERROR, flag);
+      reg_expect(A_ERROR, 0, 32'hFFFFFFFF, "ERROR after clearing in the sweep");
+    end
+    fail($sformatf("no clear of the sweep came after lane %0d's underflow", lane));
+  endtask
+
+  // Writes lost at every lane in turn, the clear sweep, then lane 0 falling behind so that lanes 1 to 3
+  // overflow with lane 0's underflow bit still set
+  task automatic scenario_underflow();
+    if (!$value$plusargs("buffer_drop_word=%h", drop_word))
+      fail("the underflow run needs +buffer_drop_word");
+    while (lane_position_min() < EARLY_MARKERS + 32)
+      @(posedge core_clk);
+    for (int lane = 0; lane < 4; lane++)
+      underflow_event(lane, 1);
+    clear_sweep(3);
+    wait_lanes(4'hF, 4'hF, 40, "lane 3 rejoin after the clear sweep");
+    underflow_event(0, 0);
+    for (int step = 0; step < 40; step++) begin
+      lane_skew[0] = lane_skew[0] + 1;
+      #(2.0 * params[P_LANE_PERIOD] / 1000.0);
+    end
+    #300;
+    reg_expect(A_ERROR, 32'h1000_000E, 32'hFFFF_FFFF, "ERROR after lanes 1 to 3 overflowed");
+    reg_expect(A_LANE_STATUS, 32'h0000_0101, 32'h0000_010F, "LANE_STATUS after lanes 1 to 3 overflowed");
+  endtask
+
+  // Every ERROR bit is reset by the core reset, seen by a read in the first cycle after it
+  task automatic reset_error_read();
+    logic [31:0] value;
+    reset_hold = 1;
+    core_rst_n = 0;
+    repeat (30) @(posedge core_clk);
+    #0.2;
+    reg_write = 0;
+    reg_addr = A_ERROR;
+    reg_wdata = 0;
+    core_rst_n = 1;
+    reset_hold = 0;
+    reg_req = 1;
+    reg_finish(value, "ERROR read in the first cycle after core reset");
+    if (value != 0)
+      fail($sformatf("ERROR reads %08x in the first cycle after core reset", value));
+  endtask
+
   // The lane is reset after one marker, so that it rejoins at the next, where the case puts the realign flag
   task automatic scenario_rejoin();
     int lane;
@@ -1511,6 +1701,7 @@
       "antennaloss": scenario_antenna_loss();
       "headhold": scenario_head_hold();
       "corereset": scenario_core_reset();
+      "underflow": scenario_underflow();
       default: ;
     endcase
     if (params[P_REJOIN_LANE] != 0)
@@ -1570,6 +1761,9 @@
 
   int collisions;
 
+  // Lanes down in the underflow run: every lane once, lane 0 again, lane 3 in the sweep, 1 to 3 at the end
+  localparam int UNDERFLOW_DOWN_RUNS [0:3] = '{2, 2, 2, 3};
+
   task automatic check_variant(input int s);
     int chosen;
     string outcome;
@@ -1608,6 +1802,9 @@
         fail($sformatf("stream %0d is not flagged down at the end", s));
       if (down_allowed(s) && params[P_MAX_DOWN_RUNS] > 0 && down_runs[s][1] == 0)
         fail($sformatf("stream %0d never showed its lane down", s));
+      if (test_name == "underflow" && down_runs[s][1] != UNDERFLOW_DOWN_RUNS[params[base + S_STREAM + 4 * s] & 3])
+        fail($sformatf("stream %0d body went down %0d times, its lane %0d %0d times", s, down_runs[s][1],
+                       params[base + S_STREAM + 4 * s] & 3, UNDERFLOW_DOWN_RUNS[params[base + S_STREAM + 4 * s] & 3]));
       if (stream_list[s] == RESTART_LIST)
         reg_expect(A_INTEG + 12'(32 * s), params[P_RESTART_FINAL], 32'hFFFFFFFF, "INTEG at the end");
       else if (variant_mask[s] != 0)
@@ -1615,7 +1812,8 @@
       else
         reg_expect(A_INTEG + 12'(32 * s), params[base + S_STREAM + 4 * s + 3], 32'hFFFFFFFF, "INTEG at the end");
     end
-    reg_expect(A_ERROR, params[P_ERROR_EXPECT], params[P_ERROR_CARE], "ERROR at the end");
+    reg_expect(A_ERROR, params[P_ERROR_EXPECT] | underflow_expect, params[P_ERROR_CARE] | 32'hF000_0000,
+               "ERROR at the end");
     reg_expect(A_LANE_STATUS, {23'h0, 1'b1, 4'h0, ~params[P_DOWN_AT_END][3:0]}, 32'h10F, "LANE_STATUS at the end");
     if (params[P_INTEG_STREAMS] != 0) begin
       $display("INTEG writes in the cycle of the loop update: %0d", collisions);
@@ -1742,6 +1940,10 @@
     if (data_period > DATA_MAX)
       fail("antenna data longer than the bench holds");
     lane_false_marker = 0;
+    drop_request = 0;
+    drop_word = 0;
+    core_edge_ns = 0;
+    underflow_expect = 0;
     lane_stopped = 0;
     lane_resync = 0;
     for (int a = 0; a < 4; a++) begin
@@ -1762,7 +1964,7 @@
     reset_seen = 1;
 
     // Registers after reset
-    reg_expect(A_ID, 32'h55520801, 32'hFFFFFFFF, "ID");
+    reg_expect(A_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
     reg_expect(A_SYMBOL, 32'h0080_0400, 32'h00FF0FFF, "SYMBOL reset value");
     reg_expect(A_LOOP, 32'h0000_0A04, 32'h00001F1F, "LOOP reset value");
     reg_expect(A_CONTROL, 0, 32'hFF, "CONTROL reset value");
@@ -1781,6 +1983,8 @@
     if (params[P_ALL_DOWN_AT] != 0 && !rate_done)
       fail("zero-vector rate not measured");
     $display("beats checked in the last segment, extra beats after the lists: %0d", extra_beats);
+    if (test_name == "underflow")
+      reset_error_read();
     completed = 1'b1;
     $finish;
   end
