deliberate test bug: the save window holds only E0, not the beats after it
(a fault of release 1.3's change, planted in its patch; make eco1-source writes the faulty copy)

--- a/eco/eco1.patch
+++ b/eco/eco1.patch
@@ -51,7 +51,7 @@
  
 +  // the clk_half edges of a save's beats, at which the lms drops its updates, so that every beat
 +  // holds the taps as at the first; in reset the lms registers take their reset values anyway
-+  assign save_window = saving || tap_cmd_save;
++  assign save_window = tap_cmd_save;
 +
    always_ff @(posedge clk_half) begin
      if (!half_rst_n) begin
