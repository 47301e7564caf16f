diff --git a/model/check_model.py b/model/check_model.py
index 854c03b..200f452 100644
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -21,9 +21,7 @@ FADED_SEEDS = range(40)
 
 # Checks that this model is known to fail, with the reason. A listed check that
 # passes fails the run, so the list can only shrink.
-KNOWN_MISSES = {
-    "j": "the 17-bit tone products are taken by floor, and over weak tones the dropped bits add up to more than 2^-12 turn",
-}
+KNOWN_MISSES = {}
 
 
 # schedule of the transform
@@ -337,7 +335,7 @@ def mutate_fold(word):
 
 def mutate_plain_c0(sets, low, high):
     center = (low + high) >> 1
-    products = [model.tone_product(sets[0][index], sets[1][index]) for index in range(low, high + 1)]
+    products = model.tone_products(sets, low, high)
     c1 = [0, 0]
     for offset in range(1, len(products)):
         qr, qi = products[offset]
diff --git a/model/make_cases.py b/model/make_cases.py
index 62b6e12..af1e9db 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -302,10 +302,12 @@ def case_fullscale():
     config = stimulus.make_config([0, 448, 896, 1344], [512, 512, 512, 512], gain=0,
                                   noise_start=0, noise_log2=11, k_noise=0x0100, k_peak=0x4000)
     case = Case("fullscale", config, "full-scale tones, every component +32767 or -32768; shared copies turned by 45, 90 "
-                "and 135 degrees, so the derotator and the butterflies saturate.")
+                "and 135 degrees, so the derotator and the butterflies saturate, and the carried rest takes the imaginary "
+                "part of some tone products past 32767.")
     rng = np.random.default_rng(207)
     for _ in range(2):
         case.occasion(stimulus.beats_from_tones(full_scale_tones(rng, config, [0.0, 0.125, 0.25, 0.375])))
+        assert model.saturation["estimate"], case.notes[-1]
     return case
 
 
@@ -379,7 +381,7 @@ def case_hops_nested():
 
 def slope_pass(sets, low, high, clamp):
     """Slope of the first pass; with clamp set, a previous real part of +32768 is taken as 32767 and not corrected."""
-    products = [model.tone_product(sets[0][index], sets[1][index]) for index in range(low, high + 1)]
+    products = model.tone_products(sets, low, high)
     c1_real = 0
     c1_imag = 0
     for offset in range(1, len(products)):
@@ -487,15 +489,16 @@ ROUND_SINE_INDEX = 1
 
 def case_round_prepare():
     config = stimulus.make_config([0, 480], [512, 512], gain=0, noise_start=1024, noise_log2=10, k_noise=0x0800, k_peak=0x1000)
-    case = Case("round_prepare", config, "two hops whose 32 shared tones are (32767, 0) and (32767, -65), which leaves "
-                "pair 0 at a small negative phase at grid index 0 and a near-zero slope. It sets the calibration state "
-                "for case round_saturate, which follows it with no core reset.")
+    case = Case("round_prepare", config, "two hops whose 32 shared tones are (-32768, 0) and (-32766, 64), which leaves "
+                "pair 0 at a small negative phase at grid index 0 and a near-zero slope. Every tone product is a whole "
+                "multiple of 2^16, so no remainder is carried and the products are all equal. It sets the calibration "
+                "state for case round_saturate, which follows it with no core reset.")
     rng = np.random.default_rng(216)
     tones = stimulus.hop_tones(multipath_response(rng, 15000), config, [0.0, 0.0], [0.0, 0.0], rng, 100.0)
     low, high = model.shared_range(config, 0)
     for index in range(low, high + 1):
-        tones[0][index] = (32767, 0)
-        tones[1][index - config["hop_start"][1]] = (32767, -65)
+        tones[0][index] = (-32768, 0)
+        tones[1][index - config["hop_start"][1]] = (-32766, 64)
     case.occasion(stimulus.beats_from_tones(tones))
     hop_phase, hop_slope = model.derive(case.engine.state)
     case.notes[-1] += (f"; pair 0 phase at grid index 0 {model.signed(hop_phase[1], 24)} and slope "
diff --git a/model/prs_model.py b/model/prs_model.py
index f838bb6..76dada1 100644
--- a/model/prs_model.py
+++ b/model/prs_model.py
@@ -254,18 +254,40 @@ def check_accumulator(value):
 
 
 def tone_product(a, b):
-    """p = b * conj(a) shifted down to 17 bits."""
+    """p = b * conj(a), exact."""
     ar, ai = a
     br, bi = b
-    product_real = br * ar + bi * ai
-    product_imag = bi * ar - br * ai
-    return product_real >> 16, product_imag >> 16
+    return br * ar + bi * ai, bi * ar - br * ai
+
+
+def tone_products(sets, low, high):
+    """Products of the shared tones shifted down to 17 bits.
+
+    The 16 bits that a shift drops are added to the next tone's product, so that
+    the floor's error does not build up over weak tones. The rest can take the
+    imaginary part to +32768, which is limited to 32767 to keep it in 16 bits.
+    """
+    products = []
+    rest_real = 0
+    rest_imag = 0
+    for index in range(low, high + 1):
+        product_real, product_imag = tone_product(sets[0][index], sets[1][index])
+        product_real += rest_real
+        product_imag += rest_imag
+        rest_real = product_real & 0xFFFF
+        rest_imag = product_imag & 0xFFFF
+        imag = product_imag >> 16
+        if imag > 32767:
+            saturation["estimate"] += 1
+            imag = 32767
+        products.append((product_real >> 16, imag))
+    return products
 
 
 def measure_pair(sets, low, high):
     """Return (phase at the centre, slope) of one pair's shared tones."""
     center = (low + high) >> 1
-    products = [tone_product(sets[0][index], sets[1][index]) for index in range(low, high + 1)]
+    products = tone_products(sets, low, high)
 
     # pass 1, slope
     c1_real = 0
