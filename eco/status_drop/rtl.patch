diff --git a/rtl/themisto_ldp.sv b/rtl/themisto_ldp.sv
index 8492f06..9bf7393 100644
--- a/rtl/themisto_ldp.sv
+++ b/rtl/themisto_ldp.sv
@@ -408,10 +408,11 @@ module themisto_ldp
     .busy              (flush_busy)
   );
 
-  // Status
+  // Status. Pairs outside a camera's frustum are ordinary traffic and are counted only in the band
+  // header, so only a pair dropped for a camera that is not ready sets status_drop.
   ldp_status #(
     .POINT_EVENTS (2),
-    .PAIR_EVENTS  (LANES + 1),
+    .PAIR_EVENTS  (1),
     .BUSY_UNITS   (10)
   ) u_status (
     .clk                (clk_core),
@@ -419,7 +420,7 @@ module themisto_ldp
     .error_event        (decoder_error),
     .fallback_event     (interp_fallback),
     .point_drop_events  ({decoder_point_drop, transform_point_drop}),
-    .pair_drop_events   ({lane_drop_valid, transform_pair_drop}),
+    .pair_drop_events   (transform_pair_drop),
     .unit_busy          ({ingest_busy, decoder_busy, history_busy, interp_busy, transform_busy,
                           |lane_busy, xbar_busy, |depth_busy, flush_busy, ~bank_clear_done}),
     .status_busy        (status_busy),
