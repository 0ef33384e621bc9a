--- a/rtl/dpd.sv
+++ b/rtl/dpd.sv
@@ -70,6 +70,7 @@
   logic                       table_bypass;
   logic                       bank;
   logic                       bypass;
+  logic                       index_truncate;
   logic [NUM_TERMS-1:0][15:0] tap_i;
   logic [NUM_TERMS-1:0][15:0] tap_q;
   logic [15:0]                late_i;
@@ -85,6 +86,7 @@
     .in_valid     (tx_in_valid),
     .bank         (bank),
     .bypass       (bypass),
+    .index_truncate(index_truncate),
     .sample_i     (sample_i),
     .sample_q     (sample_q),
     .sample_valid (sample_valid),
@@ -233,6 +235,7 @@
     .table_data     (write_data),
     .bank           (bank),
     .bypass         (bypass),
+    .index_truncate (index_truncate),
     .fb_running     (fb_running),
     .arm_start      (arm_start),
     .read_request   (read_request),
--- a/rtl/dpd_envelope.sv
+++ b/rtl/dpd_envelope.sv
@@ -9,6 +9,7 @@
   input  logic                      in_valid,
   input  logic                      bank,
   input  logic                      bypass,
+  input  logic                      index_truncate,
   output logic [15:0]               sample_i,
   output logic [15:0]               sample_q,
   output logic                      sample_valid,
@@ -176,21 +177,24 @@
   (* keep *) logic [8:0] magnitude;
   logic [7:0] index;
   logic       table_bank;
+  logic       bypass_late;                  // bypass ends one sample after the bank switches
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       magnitude <= '0;
       table_bank <= 1'b0;
+      bypass_late <= 1'b1;
       table_bypass <= 1'b1;
     end else begin
       magnitude <= {root_6, digit_0[10]};
       table_bank <= bank;
-      table_bypass <= bypass;
+      bypass_late <= bypass;
+      table_bypass <= bypass_late;
     end
   end
 
   // round to nearest, holding the last entry
-  assign index = (magnitude[8:1] == 8'hff) ? 8'hff : magnitude[8:1] + 8'(magnitude[0]);
+  assign index = (magnitude[8:1] == 8'hff) ? 8'hff : magnitude[8:1] + 8'(magnitude[0] && !index_truncate);
 
   // INDEX DELAY LINE
   logic [7:0] delayed_index [1:DEPTH];
--- a/rtl/dpd_packet.sv
+++ b/rtl/dpd_packet.sv
@@ -16,6 +16,7 @@
   output logic [27:0]          table_data,
   output logic                 bank,
   output logic                 bypass,
+  output logic                 index_truncate,
   input  logic                 fb_running,
   output logic                 arm_start,
   output logic                 read_request,
@@ -125,6 +126,8 @@
   logic [11:0] capture_count;
   logic        capture_out_of_range;
   logic        capture_not_ready;
+  logic        truncate;
+  logic        enter_bypass;
 
   assign opcode = head[31:28];
   assign table_start = {head[27:25], head[23:16]};
@@ -134,6 +137,8 @@
   assign capture_start = head[26:16];
   assign capture_count = head[11:0];
   assign capture_out_of_range = capture_count == 12'd0 || 13'(capture_start) + 13'(capture_count) > CAPTURE_SAMPLES;
+  assign truncate = head[0];
+  assign enter_bypass = head[1];
   assign capture_not_ready = (capture_buffer ? fb_state : out_state) != BUFFER_DONE;
 
   // COMMAND STATE
@@ -181,7 +186,7 @@
   assign pop = rsp_load && queue_count != 3'd0;
 
   assign status_words[0] = {4'h5, DONE_CODE, 12'd0, 12'd3};
-  assign status_words[1] = {13'd0, 3'(NUM_TERMS), 7'd0, !fb_running, saturation_flag, overflow, fb_state, out_state, bypass, bank};
+  assign status_words[1] = {13'd0, 3'(NUM_TERMS), 6'd0, index_truncate, !fb_running, saturation_flag, overflow, fb_state, out_state, bypass, bank};
   assign status_words[2] = {4'd0, fb_count, 4'd0, out_count};
   assign status_words[3] = start_count;
 
@@ -304,8 +309,12 @@
               end
               SWAP: begin
                 state <= S_WAIT;
-                bank <= !bank;
-                bypass <= 1'b0;
+                if (enter_bypass) begin
+                  bypass <= 1'b1;
+                end else begin
+                  bank <= !bank;
+                  bypass <= 1'b0;
+                end
               end
               ARM_CAPTURE: begin
                 if (!header_push) begin
@@ -424,6 +433,16 @@
     end
   end
 
+  // The index mode changes only when bypass ends, so that no output sample
+  // mixes modes across its delayed indices.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      index_truncate <= 1'b0;
+    end else if (take && state == S_IDLE && opcode == SWAP && bypass && !enter_bypass) begin
+      index_truncate <= truncate;
+    end
+  end
+
   // A saturation in the cycle that copies the flag keeps it set, so no event
   // is lost between two status reads.
   always_ff @(posedge clk or negedge rst_n) begin
