--- a/rtl/dpd.sv
+++ b/rtl/dpd.sv
@@ -139,6 +139,8 @@
   end
 
   // SUMMER AND OUTPUT REGISTER
+  logic saturation;
+
   dpd_summer #(.NUM_TERMS(NUM_TERMS)) u_summer (
     .clk           (clk),
     .rst_n         (core_rst_n),
@@ -150,7 +152,8 @@
     .late_q        (late_q),
     .out_i         (tx_out_i),
     .out_q         (tx_out_q),
-    .out_valid     (tx_out_valid)
+    .out_valid     (tx_out_valid),
+    .saturation    (saturation)
   );
 
   // FEEDBACK FIFO AND CAPTURE
@@ -242,7 +245,8 @@
     .out_count      (out_count),
     .fb_count       (fb_count),
     .start_count    (start_count),
-    .overflow       (overflow)
+    .overflow       (overflow),
+    .saturation     (saturation)
   );
 
   // SCAN
--- a/rtl/dpd_envelope.sv
+++ b/rtl/dpd_envelope.sv
@@ -189,8 +189,8 @@
     end
   end
 
-  // the B stepping rounds on this net, ahead of table 0 and the delay line
-  assign index = magnitude[8:1];
+  // round to nearest, holding the last entry
+  assign index = (magnitude[8:1] == 8'hff) ? 8'hff : magnitude[8:1] + 8'(magnitude[0]);
 
   // INDEX DELAY LINE
   logic [7:0] delayed_index [1:DEPTH];
--- a/rtl/dpd_packet.sv
+++ b/rtl/dpd_packet.sv
@@ -28,7 +28,8 @@
   input  logic [11:0]          out_count,
   input  logic [11:0]          fb_count,
   input  logic [31:0]          start_count,
-  input  logic                 overflow
+  input  logic                 overflow,
+  input  logic                 saturation
 );
 
   localparam logic [3:0] WRITE_TABLE = 4'h1;
@@ -170,6 +171,7 @@
   logic        rsp_load;
   logic        pop;
   logic [31:0] status_words [4];
+  logic        saturation_flag;
 
   assign queue_count = write_pointer - read_pointer;
   assign queue_room = queue_count + {2'd0, read_sent} + {2'd0, read_data_valid} < 3'd4;
@@ -179,7 +181,7 @@
   assign pop = rsp_load && queue_count != 3'd0;
 
   assign status_words[0] = {4'h5, DONE_CODE, 12'd0, 12'd3};
-  assign status_words[1] = {13'd0, 3'(NUM_TERMS), 7'd0, !fb_running, 1'b0, overflow, fb_state, out_state, bypass, bank};
+  assign status_words[1] = {13'd0, 3'(NUM_TERMS), 7'd0, !fb_running, saturation_flag, overflow, fb_state, out_state, bypass, bank};
   assign status_words[2] = {4'd0, fb_count, 4'd0, out_count};
   assign status_words[3] = start_count;
 
@@ -422,6 +424,16 @@
     end
   end
 
+  // A saturation in the cycle that copies the flag keeps it set, so no event
+  // is lost between two status reads.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      saturation_flag <= 1'b0;
+    end else begin
+      saturation_flag <= saturation || (saturation_flag && !push_status);
+    end
+  end
+
   // READ_STATUS waits for an empty queue and fills all four places, so it
   // starts both pointers again.
   always_ff @(posedge clk or negedge rst_n) begin
--- a/rtl/dpd_summer.sv
+++ b/rtl/dpd_summer.sv
@@ -12,7 +12,8 @@
   input  logic [15:0]                late_q,
   output logic [15:0]                out_i,
   output logic [15:0]                out_q,
-  output logic                       out_valid
+  output logic                       out_valid,
+  output logic                       saturation
 );
 
   // The total is cut at bit 12, below which only the rounding carry is
@@ -184,6 +185,7 @@
   logic [15:0] clamped_i;
   logic [15:0] clamped_q;
 
+  assign saturation = valid_15 && !bypass_15 && (clamp_high_i || clamp_low_i || clamp_high_q || clamp_low_q);
   assign clamped_i = clamp_high_i ? 16'h7fff : clamp_low_i ? 16'h8000 : result_i;
   assign clamped_q = clamp_high_q ? 16'h7fff : clamp_low_q ? 16'h8000 : result_q;
 
