--- a/rtl/edm_capture.sv
+++ b/rtl/edm_capture.sv
@@ -164,7 +164,8 @@
       capture_busy <= 1'b0;
     end else begin
       trig_last    <= trig_sync;
-      trig_ignored <= trig_rise & ~accept;
+      // Revision 0x02: a trigger is counted only while capture is enabled
+      trig_ignored <= trig_rise & cfg_enable & ~accept;
       capture_busy <= accept | busy_hold;
     end
   end
--- a/rtl/edm_regs.sv
+++ b/rtl/edm_regs.sv
@@ -205,7 +205,7 @@
   always_comb begin
     reg_rdata = '0;
     case (cmd_addr[4:0])
-      ADDR_ID:           reg_rdata = {24'hED0A01, 8'(LANES)};
+      ADDR_ID:           reg_rdata = {24'hED0A02, 8'(LANES)};
       ADDR_CTRL:         reg_rdata = {31'b0, cfg_enable};
       ADDR_STATUS:       reg_rdata = {26'b0, |bist_fail, bist_done, bist_busy, processing_busy, frame_open, capture_busy};
       ADDR_SHOTS:        reg_rdata = {19'b0, cfg_shots};
