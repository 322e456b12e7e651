deliberate test bug: the LMS update ignores the save window, as in release 1.2
(a fault of release 1.3's change, planted in its patch; make eco1-source writes the faulty copy)

--- a/eco/eco1.patch
+++ b/eco/eco1.patch
@@ -28,7 +28,7 @@
  
    // control
 -  assign update = corr_valid && half_enable && !frozen && !restore_notice && !restore_hold;
-+  assign update = corr_valid && half_enable && !frozen && !save_window && !restore_notice && !restore_hold;
++  assign update = corr_valid && half_enable && !frozen && !restore_notice && !restore_hold;
  
    always_ff @(posedge control_clk) begin
      if (!half_rst_n) begin
