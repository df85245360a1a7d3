B0 stepping: the overrun run expects each hold and its STATUS HOLD bit through a flush, and every other STATUS read expects HOLD clear

diff --git a/tb/lane_scoreboard.sv b/tb/lane_scoreboard.sv
index ab65280..7c23b28 100644
--- a/tb/lane_scoreboard.sv
+++ b/tb/lane_scoreboard.sv
@@ -18,6 +18,9 @@ module lane_scoreboard #(
 
   localparam int NO_OVERRUN = 9'h1FF;
   localparam int MAX_DROPS = 256;
+  // groups past the count step wait in the data and sign steps while their lane holds
+  localparam int HOLD_KEPT = 2;
+  localparam int DISPATCH_DEPTH = 3;
 
   logic [99:0] expected [MAX_LINES];
   bit          loaded = 0;
@@ -25,6 +28,7 @@ module lane_scoreboard #(
   logic [7:0]  expected_drops;
   logic [7:0]  tail_status;
   logic [7:0]  tail_drops;
+  logic [7:0]  expected_holds;
 
   // jobs of the expect file, in codestream order
   int          jobs = 0;
@@ -38,6 +42,7 @@ module lane_scoreboard #(
   logic [15:0] job_picture [MAX_JOBS];
   bit          job_first_slice [MAX_JOBS];
   bit          job_droppable [MAX_JOBS];
+  bit          job_held [MAX_JOBS];
   bit          job_dead [MAX_JOBS];
   int          job_lane [MAX_JOBS];
   int          job_shown [MAX_JOBS];
@@ -125,6 +130,7 @@ module lane_scoreboard #(
         expected_drops = record[15:8];
         tail_status = record[23:16];
         tail_drops = record[31:24];
+        expected_holds = record[39:32];
         loaded = 1;
         break;
       end
@@ -144,6 +150,7 @@ module lane_scoreboard #(
       job_groups[j] = int'(record[48:40]);
       job_overrun[j] = int'(record[39:31]);
       job_stretch[j] = int'(record[30:27]);
+      job_held[j] = record[26];
       job_dead[j] = 0;
       job_lane[j] = -1;
       job_shown[j] = 0;
@@ -390,6 +397,34 @@ module lane_scoreboard #(
     end
   endtask
 
+  // at a flush that ends a hold: each held lane stopped at its hold, and every other job that dispatch could
+  // start before the flush has finished
+  task automatic check_hold(input int first, input int holds);
+    int held;
+    int oldest;
+    held = 0;
+    oldest = -1;
+    for (int j = 0; j < first && j < jobs; j++)
+      if (job_held[j] && !job_dead[j]) begin
+        held++;
+        if (oldest < 0)
+          oldest = j;
+        if (job_shown[j] + HOLD_KEPT < job_groups[j])
+          report($sformatf("lane %0d: %s showed %0d of the %0d groups before its hold", job_lane[j], job_name(j),
+                           job_shown[j], job_groups[j]));
+        else
+          $display("lane %0d holds %s after %0d of the %0d groups before its hold", job_lane[j], job_name(j),
+                   job_shown[j], job_groups[j]);
+      end
+    if (held != holds)
+      report($sformatf("%0d held jobs before the flush, where the stream's gap gives %0d", held, holds));
+    for (int j = 0; j < first && j < jobs && oldest >= 0; j++)
+      if (!job_held[j] && !job_dead[j] && !job_done[j] && job_groups[j] > 0
+          && j / 4 < oldest / 4 + DISPATCH_DEPTH)
+        report($sformatf("%s not finished while %s holds (lane %0d, %0d of %0d groups)", job_name(j),
+                         job_name(oldest), job_lane[j], job_shown[j], job_groups[j]));
+  endtask
+
   function automatic bit finished();
     for (int j = 0; j < jobs; j++)
       if (!job_done[j] && !job_droppable[j])
diff --git a/tb/stream_source.sv b/tb/stream_source.sv
index e341f23..98607fb 100644
--- a/tb/stream_source.sv
+++ b/tb/stream_source.sv
@@ -52,6 +52,7 @@ module stream_source #(
   int          gap_action [MAX_GAPS];
   logic [7:0]  gap_status [MAX_GAPS];
   int          gap_drops [MAX_GAPS];
+  int          gap_holds [MAX_GAPS];
 
   bit          silent = 0;
 
@@ -152,6 +153,7 @@ module stream_source #(
           gap_action[gap_count] = int'(line[line_index][23:16]);
           gap_status[gap_count] = line[line_index][31:24];
           gap_drops[gap_count] = int'(line[line_index][39:32]);
+          gap_holds[gap_count] = int'(line[line_index][47:40]);
           gap_count++;
         end
       end else if (kind == 4'h0 || kind == 4'h1) begin
diff --git a/tb/xsfe_tb.sv b/tb/xsfe_tb.sv
index f7faf52..99feadb 100644
--- a/tb/xsfe_tb.sv
+++ b/tb/xsfe_tb.sv
@@ -14,6 +14,7 @@ module xsfe_tb;
   localparam logic [7:0] ID_VALUE = 8'h58;
   localparam logic [7:0] BUSY_BIT = 8'h40;
   localparam logic [7:0] TRUNCATED_BIT = 8'h08;
+  localparam logic [7:0] HOLD_BIT = 8'h80;
 
   localparam int GAP_PAUSE = 0;
   localparam int GAP_FLUSH = 1;
@@ -27,6 +28,8 @@ module xsfe_tb;
 
   localparam int STALL_LIMIT = 5000;
   localparam int CYCLE_LIMIT = 400000;
+  localparam int HOLD_LIMIT = 20000;
+  localparam int QUIET_CYCLES = 200;
 
   logic                  clk_core;
   logic                  rst_core_n;
@@ -118,6 +121,7 @@ module xsfe_tb;
   real   period_ns;
   string test;
   bit    finishing = 0;
+  bit    hold_expected = 0;
 
   // clocks
   initial begin
@@ -220,6 +224,8 @@ module xsfe_tb;
       fail($sformatf("watchdog: nothing moved for %0d cycles (%0d beats taken, %0d lane beats, stream line %0d)",
                      STALL_LIMIT, u_source.accepted, u_lanes.transfers, u_source.position + 1));
       fail($sformatf("watchdog: cs_tready %b, STATUS %h, DROPS %0d", cs_tready, status, drops));
+      if (status[7] === 1'b1 && !hold_expected)
+        fail("watchdog: STATUS HOLD is set, so a lane holds where the case expects none");
       u_lanes.report_unfinished();
       finish_run();
     end
@@ -277,9 +283,14 @@ module xsfe_tb;
       fail($sformatf("first read of ID after power-on answered %h with %h", status, data));
   endtask
 
+  // B0 has its own overrun case, and decodes the others as A0 does
+  function automatic string case_folder();
+    return (test == "overrun") ? "tests/cases/b0/" : "tests/cases/";
+  endfunction
+
   task automatic load_case();
-    u_source.load({"tests/cases/", test, ".stream.hex"});
-    u_lanes.load({"tests/cases/", test, ".expect.hex"});
+    u_source.load({case_folder(), test, ".stream.hex"});
+    u_lanes.load({case_folder(), test, ".expect.hex"});
     for (int g = 0; g < u_source.gap_count; g++)
       if (u_source.gap_action[g] == GAP_FLUSH || u_source.gap_action[g] == GAP_CORE_RESET)
         u_lanes.cut_window(g);
@@ -291,6 +302,8 @@ module xsfe_tb;
     u_ring.access(0, address, 8'h00, 0, value, first, status);
     if (first != ACCEPTED || status != DONE)
       fail($sformatf("read of %h answered %h then %h, expected ACCEPTED then DONE", address, first, status));
+    else if (address == STATUS && value[7] !== hold_expected)
+      fail($sformatf("STATUS reads %h, expected HOLD %b", value, hold_expected));
   endtask
 
   task automatic ring_write(input logic [7:0] address, input logic [7:0] value);
@@ -348,8 +361,9 @@ module xsfe_tb;
   task automatic check_errors(input string when);
     logic [7:0] data;
     ring_read(STATUS, data);
-    if ((data & ~BUSY_BIT) !== {3'b000, status_expected})
-      fail($sformatf("STATUS reads %h %s, expected error bits %h", data, when, status_expected));
+    if ((data & ~BUSY_BIT) !== {hold_expected, 2'b00, status_expected})
+      fail($sformatf("STATUS reads %h %s, expected HOLD %b and error bits %h", data, when, hold_expected,
+                     status_expected));
     ring_read(DROPS, data);
     if (data !== 8'(drops_expected))
       fail($sformatf("DROPS reads %0d %s, expected %0d", data, when, drops_expected));
@@ -483,12 +497,88 @@ module xsfe_tb;
     $display("FIGURE fetch_latency_cycles %0d", latency);
   endtask
 
-  task automatic run_overrun();
-    run_stream(100);
-    if (u_lanes.overrun_groups == 0)
-      fail("no code group carried the overrun tag");
+  // STATUS is polled here because HOLD may be set some cycles after the gap is reached
+  task automatic wait_for_hold();
+    logic [7:0] data;
+    logic [7:0] first;
+    logic [7:0] status;
+    int unsigned limit;
+    limit = cycle + HOLD_LIMIT;
+    do begin
+      u_ring.access(0, STATUS, 8'h00, 0, data, first, status);
+      if (first != ACCEPTED || status != DONE) begin
+        fail($sformatf("read of STATUS answered %h then %h while waiting for a hold", first, status));
+        return;
+      end
+    end while (data[7] !== 1'b1 && cycle < limit);
+    if (data[7] !== 1'b1)
+      fail($sformatf("STATUS reads %h: no hold within %0d cycles of the gap", data, HOLD_LIMIT));
     else
-      $display("%0d code groups carried the overrun tag", u_lanes.overrun_groups);
+      hold_expected = 1;
+  endtask
+
+  task automatic wait_lanes_quiet();
+    int quiet;
+    int seen;
+    quiet = 0;
+    seen = u_lanes.transfers;
+    while (quiet < QUIET_CYCLES) begin
+      @(posedge clk_core);
+      if (lane_valid == '0 && u_lanes.transfers == seen) begin
+        quiet++;
+      end else begin
+        quiet = 0;
+        seen = u_lanes.transfers;
+      end
+    end
+  endtask
+
+  // HOLD stays set while a lane holds and after the flush that releases it, until a write of one
+  task automatic hold_and_flush(input int gap);
+    int first;
+    first = u_lanes.first_job_after_gap(gap);
+    wait_for_hold();
+    wait_lanes_quiet();
+    u_lanes.check_hold(first, u_source.gap_holds[gap]);
+    check_errors("while a lane holds");
+    ring_write(STATUS, HOLD_BIT);
+    check_errors("after writing 1 to HOLD while a lane holds");
+    $display("flush at cycle %0d: %0d lanes held, %0d code groups so far", cycle, u_source.gap_holds[gap],
+             u_lanes.total_groups);
+    ring_write(CONTROL, 8'h01);
+    u_lanes.flush(first);
+    check_errors("after the flush that releases the hold");
+    ring_write(STATUS, ~HOLD_BIT);
+    status_expected = 5'h00;
+    check_errors("after writing 0 to HOLD and 1 to every other bit");
+    ring_write(STATUS, HOLD_BIT);
+    hold_expected = 0;
+    check_errors("after writing 1 to HOLD with no lane held");
+  endtask
+
+  task automatic run_overrun();
+    int holds;
+    load_case();
+    power_on_reset();
+    forget_errors();
+    holds = 0;
+    u_source.start(1);
+    for (int g = 0; g < u_source.gap_count; g++) begin
+      wait_gap(g, GAP_FLUSH);
+      gap_end(g);
+      if (u_source.gap_holds[g] == 0)
+        fail($sformatf("gap %0d of the case follows no hold", g));
+      hold_and_flush(g);
+      holds += u_source.gap_holds[g];
+      u_source.release_gap();
+    end
+    drain();
+    check_end_registers();
+    if (holds != int'(u_lanes.expected_holds) || holds == 0)
+      fail($sformatf("%0d holds ended by a flush, the case expects %0d", holds, u_lanes.expected_holds));
+    if (u_lanes.overrun_groups != 0)
+      fail($sformatf("%0d code groups carried the overrun tag", u_lanes.overrun_groups));
+    $display("%0d holds, each kept in STATUS through the flush that ended it", holds);
   endtask
 
   // a short core reset while an access is outstanding
