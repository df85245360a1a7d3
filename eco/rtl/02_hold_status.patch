--- a/rtl/unpack_lane.sv
+++ b/rtl/unpack_lane.sv
@@ -41,7 +41,8 @@
   output logic                 lane_last,
   output logic [63:0]          lane_data,
   output logic [15:0]          lane_tag,
-  output logic                 lane_busy
+  output logic                 lane_busy,
+  output logic                 end_of_subpacket
 );
 
   localparam int STREAMS = 4;
@@ -76,7 +77,6 @@
   (* keep *) logic fetch_stall;
 
   logic                         skid_valid;
-  logic                         end_of_subpacket;
 
   logic                         load;
   logic                         abort;
--- a/rtl/xsfe.sv
+++ b/rtl/xsfe.sv
@@ -104,6 +104,8 @@
   logic [LANES-1:0]                  lane_abort;
   logic [LANES-1:0]                  drop_notice;
   logic [LANES-1:0]                  lane_busy;
+  logic [LANES-1:0]                  end_of_subpacket;
+  logic                              lane_held;
 
   // lanes to crossbar, crossbar to banks
   logic [LANES-1:0]                  fetch_request;
@@ -432,7 +434,8 @@
       .lane_last               (lane_last[i]),
       .lane_data               (lane_data[64*i +: 64]),
       .lane_tag                (lane_tag[16*i +: 16]),
-      .lane_busy               (lane_busy[i])
+      .lane_busy               (lane_busy[i]),
+      .end_of_subpacket        (end_of_subpacket[i])
     );
   end
 
@@ -475,6 +478,16 @@
     .core_read_data   (core_read_data)
   );
 
+  // any lane's end-of-subpacket flag, registered once on its way across the die to the register file, on the
+  // crossbar's clock, which runs in every cycle in which a flag can change and for three cycles after
+  always_ff @(posedge crossbar_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      lane_held <= 1'b0;
+    end else begin
+      lane_held <= |end_of_subpacket;
+    end
+  end
+
   reg_file #(
     .LANES (LANES)
   ) u_regs (
@@ -496,7 +509,8 @@
     .error_marker     (error_marker),
     .precinct_dropped (precinct_dropped),
     .front_busy       (front_busy),
-    .back_busy        (back_busy)
+    .back_busy        (back_busy),
+    .lane_held        (lane_held)
   );
 
 endmodule
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -19,7 +19,8 @@
   input  logic             error_marker,
   input  logic             precinct_dropped,
   input  logic             front_busy,
-  input  logic             back_busy
+  input  logic             back_busy,
+  input  logic             lane_held
 );
 
   localparam logic [7:0] ADDRESS_ID = 8'h00;
@@ -40,6 +41,7 @@
   logic       dropped_event;
   logic       busy;
   logic [4:0] status_sticky;
+  logic       status_hold;
   logic [7:0] lane_enable_register;
   logic [7:0] lane_enable_upper;
   logic [7:0] drops;
@@ -172,6 +174,17 @@
     end
   end
 
+  // STATUS HOLD: set while any lane is held, and a set wins over a write of one
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      status_hold <= 1'b0;
+    end else if (status_write) begin
+      status_hold <= (status_hold && !write_data_bit7) || lane_held;
+    end else begin
+      status_hold <= status_hold || lane_held;
+    end
+  end
+
   // DROPS: a write wins over a drop in the same cycle
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -195,7 +208,7 @@
       default: read_value = 8'h00;
     endcase
     if (status_read_select) begin
-      read_value = {1'b0, busy, 1'b0, status_sticky};
+      read_value = {status_hold, busy, 1'b0, status_sticky};
     end
   end
 
