--- a/tb/dcr_bank_tb.sv
+++ b/tb/dcr_bank_tb.sv
@@ -1,6 +1,6 @@
 `timescale 1ns/1ps
 
-// Top-level testbench of dcr_bank, driven by the scripts in tests/cases
+// Top-level testbench of dcr_bank revision 2, driven by the scripts in build/revision2/tests/cases
 module dcr_bank_tb;
 
     // Script operations
@@ -50,7 +50,10 @@
     localparam int QUIET_CYCLES  = 200;
     localparam int REPORT_LIMIT  = 20;
     localparam int LATENCY_LIMIT = 24;
-    localparam string CASE_DIRECTORY = "tests/cases/";
+
+    // Revision 2
+    localparam string CASE_DIRECTORY = "build/revision2/tests/cases/";
+    localparam logic [31:0] IDENT_VALUE = 32'h4443_5202;
 
     // Clocks and resets
     real period_ns;
@@ -701,6 +704,7 @@
     // driver's inputs for the next edge are set and the outputs of the last
     // edge have settled. The issue interval is taken from CONFIG once read.
     int          issue_interval;
+    int          ident_reads;
     longint      last_word_edge;
     logic [8:0]  previous_freq_channel;
     logic [31:0] previous_freq_word;
@@ -1071,6 +1075,12 @@
         if (!aborted && response == 2'b00 && entry[171:160] == 12'h004) begin
             issue_interval = int'(data[23:20]);
         end
+        if (!aborted && response == 2'b00 && entry[171:162] == '0) begin
+            ident_reads++;
+            if (data != IDENT_VALUE) begin
+                fail($sformatf("IDENT reads %08h, expected %08h", data, IDENT_VALUE));
+            end
+        end
         if (!aborted && (data & entry[127:96]) != (entry[159:128] & entry[127:96])) begin
             fail($sformatf("read of %03h (operation %0d): %08h, expected %08h under mask %08h",
                            entry[171:160], position, data, entry[159:128], entry[127:96]));
@@ -1209,6 +1219,7 @@
         latency_min = 0;
         latency_samples = 0;
         issue_interval = 0;
+        ident_reads = 0;
         last_word_edge = 0;
         previous_freq_channel = '0;
         previous_freq_word = '0;
@@ -1291,6 +1302,9 @@
         for (int index = 0; index < accuracy_count; index++) begin
             check_accuracy(index);
         end
+        if (ident_reads == 0) begin
+            fail("IDENT was not read");
+        end
         $display("%0d records taken, %0d AXI operations, %0d cycles", records_accepted, axi_done, cycle);
         finish_run();
     end
