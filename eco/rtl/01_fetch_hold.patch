--- a/rtl/unpack_lane.sv
+++ b/rtl/unpack_lane.sv
@@ -274,8 +274,8 @@
   logic [2:0]                   reads_in_flight;
   logic [2:0]                   reads_in_flight_next;
 
-  // one named net with a single driver, so that the b0 stepping can add an input to it
-  assign fetch_stall = skid_valid;
+  // a lane that ran past a subpacket's end also stalls, until its next job or a flush
+  assign fetch_stall = skid_valid || end_of_subpacket;
 
   // job load and drop
   assign load = lane_job_valid && lane_job_ready && !flush;
