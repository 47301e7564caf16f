diff -ruN a/model/check_model.py b/model/check_model.py
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -23,9 +23,7 @@
 
 # Checks that this model is known to fail, with the reason. A listed check that
 # passes fails the run, so the list can only shrink.
-KNOWN_MISSES = {
-    "j": "the 17-bit tone products are taken by floor, and over weak tones the dropped bits add up to more than 2^-12 turn",
-}
+KNOWN_MISSES = {}
 
 
 # schedule of the transform
@@ -356,7 +354,7 @@
 
 def mutate_plain_c0(sets, low, high):
     center = (low + high) >> 1
-    products = [model.tone_product(sets[0][index], sets[1][index]) for index in range(low, high + 1)]
+    products = model.tone_products(sets, low, high)
     c1 = [0, 0]
     for offset in range(1, len(products)):
         qr, qi = products[offset]
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -302,10 +302,12 @@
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
 
 
@@ -379,7 +381,7 @@
 
 def slope_pass(sets, low, high, clamp):
     """Slope of the first pass; with clamp set, a previous real part of +32768 is taken as 32767 and not corrected."""
-    products = [model.tone_product(sets[0][index], sets[1][index]) for index in range(low, high + 1)]
+    products = model.tone_products(sets, low, high)
     c1_real = 0
     c1_imag = 0
     for offset in range(1, len(products)):
@@ -424,6 +426,74 @@
     return case
 
 
+def rest_case_tones(rng, config, patterns):
+    """Weak channel tones with each pair's first two shared tones set to a pattern (tone lo, tone lo + 1)."""
+    tones = stimulus.hop_tones(multipath_response(rng, 4000), config, [0.0] * 4, [0.0] * 4, rng, 30.0)
+    for pair, pattern in enumerate(patterns):
+        low, _ = model.shared_range(config, pair)
+        for offset, (a, b) in enumerate(pattern):
+            tones[pair][low + offset - config["hop_start"][pair]] = a
+            tones[pair + 1][low + offset - config["hop_start"][pair + 1]] = b
+    return tones
+
+
+# Tone lo leaves a rest that takes tone lo + 1 to a limit: the real part to +32768 from a rest
+# of 65535 or of 32768, and the imaginary part to 2^31, which is limited to 32767.
+REST_PATTERNS = [
+    [((1, 0), (-1, 0)), ((32767, -32768), (32767, -32768))],
+    [((1, 0), (-32768, 0)), ((-32768, -32768), (-32768, -32767))],
+    [((1, 0), (-1, -1)), ((-32768, -32767), (32767, -32768))],
+]
+
+
+def case_carried_rest():
+    config = stimulus.make_config([1, 449, 897, 1345], [512, 512, 512, 512], gain=0,
+                                  noise_start=0, noise_log2=11, k_noise=0x0400, k_peak=0x4000)
+    case = Case("carried_rest", config, "four hops that start on odd tones, so each pair's shared range starts beside "
+                "a half-word that no hop writes. The first two shared tones of each pair take the second tone's product "
+                "to a limit with the rest of the first: pair 0 a real part of +32768 from a rest of 65535, pair 1 a real "
+                "part of +32768 with an imaginary part of -1 from a rest of 32768, pair 2 an imaginary part of 2^31, "
+                "which is limited to 32767. The outputs do not change when the banks start with random full-scale "
+                "contents.")
+    rng = np.random.default_rng(218)
+    expected = [[(-1, 0), (32768, 0)], [(-1, 0), (32768, -1)], [(-1, -1), (0, 32767)]]
+    for _ in range(2):
+        tones = rest_case_tones(rng, config, REST_PATTERNS)
+        beats = stimulus.beats_from_tones(tones)
+
+        # the same occasion from random stale contents
+        stale = copy.deepcopy(case.engine)
+        stale.sets = [full_scale_tones(rng, stimulus.make_config([0], [model.POINTS]), [0.0])[0] for _ in range(2)]
+        stale_words = stale.run_occasion(config, beats)
+
+        sets = [list(values) for values in case.engine.sets]
+        model.ingest(sets, config, beats)
+        for pair, wanted in enumerate(expected):
+            low, _ = model.shared_range(config, pair)
+            assert model.tone_products(sets, low, low + 1) == wanted, (pair, model.tone_products(sets, low, low + 1))
+        case.occasion(beats)
+        assert case.outputs[-len(stale_words):] == stale_words, "stale contents changed an output"
+        turns = [model.rest_turn(case.engine.state.slope[pair]) for pair in range(3)]
+        case.notes[-1] += f"; phase pass turns the rest by {turns} quarter turns"
+    return case
+
+
+def case_large_offset():
+    config = stimulus.make_config([0, 480, 960, 1440], [512, 512, 512, 512], gain=0,
+                                  noise_start=0, noise_log2=11, k_noise=0x0400, k_peak=0x4000)
+    case = Case("large_offset", config, "weak tones with large timing offsets between the hops, so that the phase pass "
+                "turns the carried rest by one, two and three quarter turns in pairs 0, 1 and 2.")
+    rng = np.random.default_rng(219)
+    for _ in range(2):
+        response = multipath_response(rng, 3000)
+        tones = stimulus.hop_tones(response, config, [0.0, 0.2, 0.45, 0.7], [0.0, -500.0, 524.0, 1000.0], rng, 20.0)
+        case.occasion(stimulus.beats_from_tones(tones))
+        turns = [model.rest_turn(case.engine.state.slope[pair]) for pair in range(3)]
+        assert turns == [1, 2, 3], turns
+        case.notes[-1] += f"; rest turned by {turns} quarter turns"
+    return case
+
+
 def case_far_path():
     config = stimulus.make_config([0, 480, 960, 1440], [512, 512, 512, 512], gain=0,
                                   noise_start=1024, noise_log2=15, k_noise=0x1000, k_peak=0x8000)
@@ -487,15 +557,16 @@
 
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
@@ -550,6 +621,8 @@
         case_estimator_edge(),
         case_far_path(),
         case_noise_edge(),
+        case_carried_rest(),
+        case_large_offset(),
     ]
     prepare = case_round_prepare()
     cases.extend([prepare, case_round_saturate(prepare)])
diff -ruN a/model/prs_model.py b/model/prs_model.py
--- a/model/prs_model.py
+++ b/model/prs_model.py
@@ -254,18 +254,52 @@
 
 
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
+def tone_products(sets, low, high, turn=0):
+    """Products of the shared tones shifted down to 17 bits.
+
+    The 16 bits that a shift drops are turned by turn quarter turns and added to
+    the next tone's product. The imaginary part is limited to 16 bits.
+    """
+    products = []
+    rest_real = 0
+    rest_imag = 0
+    for index in range(low, high + 1):
+        product_real, product_imag = tone_product(sets[0][index], sets[1][index])
+        carried_real, carried_imag = turn_rest(rest_real, rest_imag, turn)
+        product_real += carried_real
+        product_imag += carried_imag
+        rest_real = product_real & 0xFFFF
+        rest_imag = product_imag & 0xFFFF
+        products.append((product_real >> 16, sat16(product_imag >> 16, "estimate")))
+    return products
+
+
+def turn_rest(rest_real, rest_imag, turn):
+    """The rest times j^turn."""
+    if turn == 0:
+        return rest_real, rest_imag
+    if turn == 1:
+        return -rest_imag, rest_real
+    if turn == 2:
+        return -rest_real, -rest_imag
+    return rest_imag, -rest_real
+
+
+def rest_turn(slope):
+    """Quarter turns nearest to the slope, which the phase pass turns the rest by."""
+    return ((slope + (1 << 21)) % TURN) >> 22
 
 
 def measure_pair(sets, low, high):
     """Return (phase at the centre, slope) of one pair's shared tones."""
     center = (low + high) >> 1
-    products = [tone_product(sets[0][index], sets[1][index]) for index in range(low, high + 1)]
+    products = tone_products(sets, low, high)
 
     # pass 1, slope
     c1_real = 0
@@ -277,7 +311,8 @@
         c1_imag = check_accumulator(c1_imag + qi * pr - qr * pi)
     slope = cordic(c1_real, c1_imag)
 
-    # pass 2, phase at the centre
+    # pass 2, phase at the centre, with the rest turned by the slope
+    products = tone_products(sets, low, high, rest_turn(slope))
     c0_real = 0
     c0_imag = 0
     for offset, (qr, qi) in enumerate(products):
