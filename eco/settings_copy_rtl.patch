--- a/sps_ingress.v
+++ b/sps_ingress.v
@@ -10,7 +10,7 @@
   input  [127:0] dd_data,
   output         dd_ready,
 
-  // settings copied at each header
+  // settings copied as each beat is taken
   input  [7:0]   thresh_k,
   input  [3:0]   median_step,
   input  [3:0]   mad_step,
@@ -61,6 +61,7 @@
   reg         input_header;
   reg [127:0] input_data;
   reg   [9:0] input_link;            // LINK in the cycle the beat was taken
+  reg  [15:0] input_settings;        // STEPS and THRESH in that cycle
   reg         ready;
 
   wire        arrived;
@@ -79,6 +80,7 @@
     input_header <= dd_header;
     input_data <= dd_data;
     input_link <= {link_dm, link_width, link_time};
+    input_settings <= {mad_step, median_step, thresh_k};
   end
 
   assign arrived = input_valid & input_ready;
@@ -92,12 +94,15 @@
   reg  [127:0] skid_data_1;
   reg  [9:0]   skid_link_0;
   reg  [9:0]   skid_link_1;
+  reg  [15:0]  skid_settings_0;
+  reg  [15:0]  skid_settings_1;
 
   wire         skid_any;
   wire         head_valid;
   wire         head_header;
   wire [127:0] head_data;
   wire [9:0]   head_link;
+  wire [15:0]  head_settings;
   wire         pop;
   wire         bypass;
   wire         store;
@@ -113,6 +118,7 @@
   assign head_header = skid_any ? skid_header_0 : input_header;
   assign head_data = skid_any ? skid_data_0 : input_data;
   assign head_link = skid_any ? skid_link_0 : input_link;
+  assign head_settings = skid_any ? skid_settings_0 : input_settings;
 
   assign bypass = pop & ~skid_any;
   assign store = arrived & ~bypass;
@@ -148,12 +154,14 @@
     skid_header_0 <= (skid_count == 2'd2) ? skid_header_1 : input_header;
     skid_data_0 <= (skid_count == 2'd2) ? skid_data_1 : input_data;
     skid_link_0 <= (skid_count == 2'd2) ? skid_link_1 : input_link;
+    skid_settings_0 <= (skid_count == 2'd2) ? skid_settings_1 : input_settings;
   end
 
   always @(posedge skid_clk_1) begin
     skid_header_1 <= input_header;
     skid_data_1 <= input_data;
     skid_link_1 <= input_link;
+    skid_settings_1 <= input_settings;
   end
 
   // A beat taken in this cycle may still land in the skid buffer two cycles
@@ -365,7 +373,7 @@
     beat_kind_q <= offer_flush ? KIND_FLUSH : offer_header ? KIND_HEADER : KIND_DATA;
     beat_lead_q <= (beat_number < 9'd8);
     beat_count_q <= (beat_number < 9'd8) ? beat_number[7:0] : data_number;
-    beat_info_q <= {mad_step, median_step, thresh_k, offer_flush ? flush_copy : head_link, close_cause,
+    beat_info_q <= {head_settings, offer_flush ? flush_copy : head_link, close_cause,
                     head_block[7:0], head_dm, head_beam};
     beat_data_q <= head_data;
   end
--- a/sps_output_fifo.v
+++ b/sps_output_fifo.v
@@ -50,7 +50,7 @@
   end
 
   // Each memory's quarter of the write register has a gate of its own, so that
-  // the gate can sit beside that memory on the south edge.
+  // the gate can sit beside that memory at the top of the east column.
   genvar word;
 
   generate
