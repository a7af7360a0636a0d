deliberate test bug: IDLE from the probe queue alone, without the sequencer's credits

--- a/eco/1.2/change.patch
+++ b/eco/1.2/change.patch
@@ -288,7 +288,7 @@
  
 +  // No probe queued, and every credit home, so nothing in the pipeline or
 +  // the output queue
-+  assign status_idle = ~head_valid & credits_full;
++  assign status_idle = ~head_valid;
 +
    // --------------------------------------------------------------------------
    // Probe queue
