diff --git a/design.json b/design.json
index 2e511f5..f0b46f7 100644
--- a/design.json
+++ b/design.json
@@ -93,7 +93,8 @@
       "+test=resets_packet +seed=7",
       "+test=flush +seed=8",
       "+test=directed +seed=9",
-      "+test=directed +seed=10"
+      "+test=directed +seed=10",
+      "+test=status_drop +seed=11"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 9de8ac5..9ba2248 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -201,7 +201,8 @@ def true_pose(seconds):
     return quaternion(yaw, pitch, roll), [x, y, z]
 
 
-def workload(name, start, description, columns=WORKLOAD_COLUMNS, points=POINTS_PER_COLUMN, flush=True):
+def workload(name, start, description, columns=WORKLOAD_COLUMNS, points=POINTS_PER_COLUMN, flush=True,
+             elevations=(-6.0, 5.0), distances=(6.0, 45.0), exact=True):
     stream = Stream(name, description)
     rng = random.Random(7)
     rig = workload_rig()
@@ -235,20 +236,21 @@ def workload(name, start, description, columns=WORKLOAD_COLUMNS, points=POINTS_P
         stream.column(column, time)
         azimuth = math.radians(22.5 * index)
         for beam in range(points):
-            elevation = math.radians(-6.0 + beam * 11.0 / (points - 1))
+            elevation = math.radians(elevations[0] + beam * (elevations[1] - elevations[0]) / (points - 1))
             heading = azimuth + math.radians(rng.uniform(-0.3, 0.3))
-            distance = rng.uniform(6.0, 45.0)
+            distance = rng.uniform(*distances)
             stream.point(distance * math.cos(elevation) * math.cos(heading),
                          distance * math.cos(elevation) * math.sin(heading),
                          distance * math.sin(elevation))
     if flush:
         stream.flush()
 
-    # Every pair passes the exact test and no status bit is set
+    # Every pair passes the exact test, unless the beams reach outside the images, and no status bit is set
     result = stream.model
     pairs = columns * points * 2
     require(result.counts["pairs"] == pairs, f"{name}: {result.counts['pairs']} pairs made, want {pairs}")
-    require(result.pairs_written == pairs, f"{name}: {pairs - result.pairs_written} pairs fail the exact test")
+    if exact:
+        require(result.pairs_written == pairs, f"{name}: {pairs - result.pairs_written} pairs fail the exact test")
     require(not any(result.status().values()), f"{name}: status {result.status()}")
     return stream
 
@@ -679,6 +681,39 @@ def case_exact_drop():
     return stream
 
 
+def case_full_fov():
+    # The lidar's whole vertical field and returns from 0.3 m, so beams above and below the images
+    # and points inside the near plane fail the exact test in ordinary traffic
+    stream = workload("full_fov", 3_000_000, "the workload over the lidar's whole field, with frustum misses",
+                      elevations=(-25.0, 15.0), distances=(0.3, 45.0), exact=False)
+    pairs = stream.model.trace["pairs"]
+    near = [pair for pair in pairs if not fp.gt(pair["z"], pair["calibration"]["near"])]
+    outside = [pair for pair in pairs if not pair["keep"] and fp.gt(pair["z"], pair["calibration"]["near"])]
+    require(near and outside, f"full_fov: {len(near)} pairs inside the near plane, {len(outside)} outside the image")
+    return stream
+
+
+def case_not_ready():
+    stream = simple_start("not_ready", "frustum misses of a ready camera, then pairs of a camera with no FRAME",
+                          frames=(0,))
+
+    # Camera 0: cells, then pairs above, below and inside the near plane
+    stream.column(10, 1000)
+    for cell in (100, 300, 700):
+        stream.cell_centre(0, cell, 6.0)
+    for u, v, z in [(200.5, -20.5, 6.0), (200.5, 140.5, 6.0), (200.5, 60.5, 0.3)]:
+        stream.target(0, u, v, z)
+    require(stream.model.cameras[0].drops == 3 and not stream.model.status_drop, "not_ready: frustum misses")
+
+    # Camera 1 has its CALIB but no FRAME
+    stream.column(110, 2000)
+    for index in range(4):
+        stream.point(5.0, 4.0 + 0.5 * index, 0.0)
+    require(stream.model.cameras[1].drops == 4 and stream.model.status_drop, "not_ready: pairs of camera 1")
+    stream.column(1000, 3000)
+    return stream
+
+
 def case_reset_geometry():
     stream = Stream("reset_geometry", "cameras with no CALIB since core reset, then one late CALIB")
 
@@ -745,7 +780,7 @@ def case_bank_fill():
 CASE_BUILDERS = [case_short, case_band_time, case_flush_mid_sector, case_flush_sweep_end, case_same_word,
                  case_both_banks, case_no_imu, case_imu_late, case_calib_busy, case_malformed, case_close_pending,
                  case_yaw_flip, case_exact_drop, case_reset_geometry,
-                 case_unit_cells, case_bank_fill]
+                 case_unit_cells, case_bank_fill, case_full_fov, case_not_ready]
 
 
 def main():
diff --git a/model/ldp_model.py b/model/ldp_model.py
index 30dd392..1173dbc 100644
--- a/model/ldp_model.py
+++ b/model/ldp_model.py
@@ -319,8 +319,10 @@ class Model:
         self.status_drop = True
         self.status_point_drops = min(SATURATE, self.status_point_drops + 1)
 
-    def pair_drop_event(self, camera):
-        self.status_drop = True
+    def pair_drop_event(self, camera, frustum=False):
+        # A pair outside the frustum is ordinary traffic, so only the band header counts it
+        if not frustum:
+            self.status_drop = True
         camera.drops = min(SATURATE, camera.drops + 1)
         self.counts["pairs_dropped"] += 1
 
@@ -486,7 +488,7 @@ class Model:
                                             "world": world, "u0": camera.u0, "v0": camera.v0,
                                             "k": camera.k, "calibration": camera.calibration, **result})
             if not result["keep"]:
-                self.pair_drop_event(camera)
+                self.pair_drop_event(camera, frustum=True)
                 continue
             cell = result["cell"]
             camera.cells[cell] = min(camera.cells[cell], result["value"])
diff --git a/tb/themisto_ldp_tb.sv b/tb/themisto_ldp_tb.sv
index cb3be4c..2e522b8 100644
--- a/tb/themisto_ldp_tb.sv
+++ b/tb/themisto_ldp_tb.sv
@@ -448,6 +448,7 @@ module themisto_ldp_tb;
   int           sink_beats = 0;
   int           band_beat = 0;
   int           bands_received = 0;
+  int           header_drops = 0;
   longint       band_header_cycle = 0;
   bit           band_ready_held = 1'b1;
   int           mismatches = 0;
@@ -485,6 +486,7 @@ module themisto_ldp_tb;
     // Band structure, from the interface alone
     if (band_beat == 0) begin
       band_header_cycle = core_cycle;
+      header_drops += int'(beat[47:32]);
       if (beat[127:48] != '0) fail($sformatf("%s: band header with bits [127:48] set: %h", sink_label, beat[127:0]));
     end
     if (beat[128] != (band_beat == BAND_BEATS - 1))
@@ -834,6 +836,7 @@ module themisto_ldp_tb;
     sink_label = label;
     sink_beats = 0;
     bands_received = 0;
+    header_drops = 0;
     mismatches = 0;
   endfunction
 
@@ -904,6 +907,83 @@ module themisto_ldp_tb;
     end
   endtask
 
+  // status_drop must stay low while only frustum misses are sent
+  bit drop_watch = 1'b0;
+
+  always @(posedge clk_core) begin
+    if (drop_watch && rst_core_n && status_drop === 1'b1) begin
+      fail($sformatf("%s: status_drop set by frustum misses alone, after %0d depth updates and %0d bands", sink_label,
+                     ldp_bench_pkg::zbuf_update_writes - case_writes_base, bands_received));
+      drop_watch = 1'b0;
+    end
+  end
+
+  task automatic check_header_drops(bench_case source, string what);
+    if (header_drops == 0 || header_drops != meta_value(source, "pairs_dropped"))
+      fail($sformatf("%s: %0d dropped pairs counted in the band headers, the model drops %0d", what, header_drops,
+                     meta_value(source, "pairs_dropped")));
+    $display("themisto_ldp_tb: %s: %0d dropped pairs counted in %0d band headers, status_drop %0b", what, header_drops,
+             bands_received, status_drop);
+  endtask
+
+  // Frustum misses leave status_drop low, a pair of a camera that is not ready or a dropped point sets it
+  task automatic run_status_drop();
+    bench_case traffic;
+    bench_case staged;
+    int split;
+    string what;
+
+    // Ordinary traffic whose frustum misses only the band headers count
+    traffic = load_case("full_fov");
+    ready_mode = READY_RANDOM;
+    drop_watch = 1'b1;
+    play_case(traffic, "full_fov");
+    drop_watch = 1'b0;
+    check_header_drops(traffic, "full_fov");
+
+    // Misses of camera 0 with the bit watched, then pairs of camera 1, which has no FRAME
+    staged = load_case("not_ready");
+    split = find_packet(staged, TYPE_COLUMN, 1);
+    fresh_start("not_ready");
+    start_label("not_ready");
+    foreach (staged.outs[i]) expect_queue.push_back(staged.outs[i]);
+    drop_watch = 1'b1;
+    push_case_beats(staged, 0, split);
+    wait_source_empty("not_ready, camera 0");
+    wait_quiet("not_ready, camera 0");
+    drop_watch = 1'b0;
+    $display("themisto_ldp_tb: not_ready: status_drop %0b after the misses of camera 0, core cycle %0d", status_drop,
+             core_cycle);
+    push_case_beats(staged, split);
+    finish_case(staged, "not_ready");
+    check_header_drops(staged, "not_ready");
+
+    // POINT beats before any COLUMN, dropped by the decoder
+    what = "points before any COLUMN";
+    fresh_start(what);
+    start_label(what);
+    for (int i = 0; i < 3; i++) push_beat(point_beat(i));
+    wait_source_empty(what);
+    wait_quiet(what);
+    check_status(what, 0, 0, 1, 3);
+    $display("themisto_ldp_tb: %s: status_drop %0b, %0d points counted", what, status_drop, status_point_drops);
+
+    // A column with one held sample, whose points the transform drops before any pair is made
+    what = "points of a column with one held sample";
+    fresh_start(what);
+    start_label(what);
+    for (int index = 0; index < 3; index++) push_beat(imu_beat(index, 32'd1000));
+    push_beat(column_beat(5, 32'd2000));
+    for (int i = 0; i < 4; i++) push_beat(point_beat(i));
+    push_beat(flush_beat());
+    expect_empty_bands();
+    wait_source_empty(what);
+    wait_outputs(what);
+    wait_quiet(what);
+    check_status(what, 0, 0, 1, 4);
+    $display("themisto_ldp_tb: %s: status_drop %0b, %0d points counted", what, status_drop, status_point_drops);
+  endtask
+
   // Time stamps across 2^32, bands as the workload's
   task automatic run_wrap();
     bench_case sweep;
@@ -1290,6 +1370,7 @@ module themisto_ldp_tb;
       "workload": run_workload("workload", 1'b0);
       "workload_gap": run_workload("workload", 1'b1);
       "wrap": run_wrap();
+      "status_drop": run_status_drop();
       "resets_crossing": begin
         for (int kind = 0; kind < 3; kind++)
           for (int offset = 0; offset < 20; offset++)
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 1018888..9d4f834 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -18,8 +18,8 @@ ingest cycles before the beat is offered, then the 128-bit beat in 32 hex digits
 decimal value. The model works in stream order and has no notion of time, so the expected
 output does not depend on the lane count, on idle cycles at the ingest port or on ``out_ready``.
 The generator stops with an error when a case no longer shows what it was written for (a pair
-that misses its aimed cell, a workload pair that fails the exact test, or a wrap case whose bands
-differ from the workload's).
+that misses its aimed cell, a workload pair that fails the exact test, a ``full_fov`` case without
+misses of both kinds, or a wrap case whose bands differ from the workload's).
 
 Cases
 -----
@@ -152,6 +152,17 @@ the origin and camera c looks along 45c degrees with the sector 100c to 100c + 9
        camera 7 the sector 700 to 799, and column 250 leaves it. A FLUSH beat ends the case.
      - sector test
      - 9 bands, 8 pairs counted in the band headers
+   * - ``full_fov``
+     - The workload with the beams spread over the lidar's whole field (-25 to +15 degrees) and
+       returns from 0.3 m, so pairs above and below the images and inside the near plane fail
+       the exact test. No fault of any kind.
+     - F1
+     - 17 bands, 694 updates, 458 pairs counted in the band headers, status bits clear
+   * - ``not_ready``
+     - Cells and three frustum misses of camera 0, then a column of camera 1, which has a CALIB
+       packet but no FRAME beat, with four points.
+     - F1
+     - 2 bands, 3 updates, 7 pairs counted in the band headers, ``status_drop`` set
 
 The ``.meta`` keys ``beats``, ``out_beats``, ``pairs`` (depth updates written) and the four
 ``status_*`` values are what the bench compares. The others (``bands``, ``points``,
