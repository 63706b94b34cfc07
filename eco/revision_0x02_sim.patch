--- a/sim/startup_tb.sv
+++ b/sim/startup_tb.sv
@@ -151,9 +151,9 @@
     @(negedge ring_clk);
     ring_load = 1'b0;
     $display("ID read response: %h", response);
-    if (response[47:46] !== 2'b01 || response[45:32] !== 14'h0000 || response[31:8] !== 24'hED0A01) begin
+    if (response[47:46] !== 2'b01 || response[45:32] !== 14'h0000 || response[31:8] !== 24'hED0A02) begin
       errors++;
-      $display("ID read answered %h, expected status 01 and ID ED0A01xx", response);
+      $display("ID read answered %h, expected status 01 and ID ED0A02xx", response);
     end
     repeat (100) @(posedge adc_clk);
 
