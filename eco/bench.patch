diff -ruN a/tb/prs_engine_tb.sv b/tb/prs_engine_tb.sv
--- a/tb/prs_engine_tb.sv
+++ b/tb/prs_engine_tb.sv
@@ -926,7 +926,7 @@
   // Case round_saturate starts from the calibration state that round_prepare leaves, so no core reset comes
   // between them.
   task automatic test_fullscale();
-    run_cases('{"fullscale", "estimator_edge", "round_prepare"});
+    run_cases('{"fullscale", "estimator_edge", "carried_rest", "large_offset", "round_prepare"});
     run_case("round_saturate", 1'b0, 1'b0);
   endtask
 
diff -ruN a/tb/unit/front/make_vectors.py b/tb/unit/front/make_vectors.py
--- a/tb/unit/front/make_vectors.py
+++ b/tb/unit/front/make_vectors.py
@@ -165,6 +165,9 @@
 
 # estimator with the loops: occasions of channel tones and full-scale tones
 
+LARGE_DELAYS = (500.0, 1000.0, -500.0)
+
+
 def make_estimator(folder, rng, count):
     state = model.CalibrationState()
     for case in range(count):
@@ -176,7 +179,12 @@
             config.update(hop_count=4, hop_start=[0, 400, 800, 1200], hop_length=[512, 512, 512, 512], gain=0)
         if case == 1:
             config.update(hop_count=2, hop_start=[100, 101], hop_length=[300, 300])
-        sets = channel_sets(rng, config, rng.uniform(-20, 20), rng.uniform(-math.pi, math.pi))
+        delay = rng.uniform(-20, 20)
+
+        # large offsets, so that the phase pass turns the carried rest
+        if case >= 8:
+            delay = LARGE_DELAYS[case - 8]
+        sets = channel_sets(rng, config, delay, rng.uniform(-math.pi, math.pi))
         if case == 2:
             for index in range(model.POINTS):
                 sets[0][index] = random_sample(rng, True)
@@ -326,7 +334,7 @@
     if "cal_loop" in units:
         make_cal_loop(folder, rng)
     if "estimator" in units:
-        make_estimator(folder, rng, 8)
+        make_estimator(folder, rng, 8 + len(LARGE_DELAYS))
     if "derotator" in units:
         make_derotator(folder, rng, 4)
     if "ingest" in units:
