diff -ru a/rtl/cci_sample_path.v b/rtl/cci_sample_path.v
--- a/rtl/cci_sample_path.v
+++ b/rtl/cci_sample_path.v
@@ -31,7 +31,6 @@
     assign capture_ovr = capture_flag;
 
     // transport east, beside the replica register
-    // the raw sample and its flag stay in registers up to the subtractor, where revision A1 selects the raw sample on overrange.
     reg [9:0]  transport_sample;
     reg        transport_flag;
     reg [17:0] replica_sample;
@@ -65,12 +64,14 @@
 
     wire [11:0] cleaned = (rounded[14:11] == {4{rounded[11]}}) ? rounded[11:0] : {rounded[14], {11{~rounded[14]}}};
 
+    // output, raw sample on overrange
+    // the residual is taken ahead of this select, so gain adaptation does not see it
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             out_data <= 12'd0;
             out_lock <= 1'b0;
         end else begin
-            out_data <= cleaned;
+            out_data <= transport_flag ? {transport_sample, 2'b00} : cleaned;
             out_lock <= replica_flag;
         end
     end
diff -ru a/rtl/cci_template_updater.v b/rtl/cci_template_updater.v
--- a/rtl/cci_template_updater.v
+++ b/rtl/cci_template_updater.v
@@ -22,7 +22,7 @@
     output reg [8:0] upd_read_word,
     input [31:0] upd_read_data,
 
-    output reg upd_write_valid,
+    output upd_write_enable,
     output [2:0] upd_write_class,
     output [8:0] upd_write_word,
     output reg [31:0] upd_write_data,
@@ -100,6 +100,7 @@
     reg read_wait;
     reg read_arrives;
     reg step_ready;
+    reg upd_write_valid;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -149,12 +150,27 @@
     end
 
     // write strobe and overrange
-    // upd_write_valid feeds the store, the pass count and the overrange count,
-    // so a gate on it reaches all three
+    // the overrange count is taken ahead of the write gate, so it still counts the suppressed writes
     assign template_ovr_count = upd_write_valid && read_ovr;
 
+    // line overrange
+    // the first overranged write stops every later write of its line
+    reg line_overrange;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            line_overrange <= 1'b0;
+        end else if (line_first) begin
+            line_overrange <= 1'b0;
+        end else if (template_ovr_count) begin
+            line_overrange <= 1'b1;
+        end
+    end
+
+    assign upd_write_enable = upd_write_valid && !read_ovr && !line_overrange;
+
     // pass count
-    wire pass_complete = upd_write_valid && upd_write_word == 9'd507;
+    wire pass_complete = upd_write_enable && upd_write_word == 9'd507;
 
     genvar c;
     generate
diff -ru a/rtl/silba_cci.v b/rtl/silba_cci.v
--- a/rtl/silba_cci.v
+++ b/rtl/silba_cci.v
@@ -339,7 +339,7 @@
     wire        upd_read_valid;
     wire  [2:0] upd_read_class;
     wire  [8:0] upd_read_word;
-    wire        upd_write_valid;
+    wire        upd_write_enable;
     wire  [2:0] upd_write_class;
     wire  [8:0] upd_write_word;
     wire [31:0] upd_write_data;
@@ -368,7 +368,7 @@
         .upd_read_class      (upd_read_class),
         .upd_read_word       (upd_read_word),
         .upd_read_data       (store_read_data),
-        .upd_write_valid     (upd_write_valid),
+        .upd_write_enable    (upd_write_enable),
         .upd_write_class     (upd_write_class),
         .upd_write_word      (upd_write_word),
         .upd_write_data      (upd_write_data),
@@ -439,7 +439,7 @@
         .upd_read_valid    (upd_read_valid),
         .upd_read_class    (upd_read_class),
         .upd_read_word     (upd_read_word),
-        .upd_write_valid   (upd_write_valid),
+        .upd_write_valid   (upd_write_enable),
         .upd_write_class   (upd_write_class),
         .upd_write_word    (upd_write_word),
         .upd_write_data    (upd_write_data),
