diff --git a/model/README.rst b/model/README.rst
index ea94ea9..12b5bbc 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -42,7 +42,7 @@ Command                                                Result
 =====================================================  ========================================
 ``python3 model/converge.py check``                    block runner against the cycle model,
                                                        prints CHECK PASS or CHECK FAIL
-``python3 model/make_vectors.py``                      writes both golden scenarios
+``python3 model/make_vectors.py``                      writes the golden scenarios
 ``python3 model/converge.py converge``                 stage-1 loop convergence (R1, R2)
 ``python3 model/converge.py stage2``                   stage-2 correlations against the gain
 ``python3 model/converge.py coupling``                 signs of the linear and cubic steps
@@ -51,11 +51,18 @@ Command                                                Result
 ``python3 model/converge.py gears``                    busy input, coarse then finer steps
 ``python3 model/converge.py a3``                       ``A3`` under full-range inputs
 ``python3 model/converge.py bench``                    the short testbench run on the cycle model
+``python3 model/converge.py deadband``                 wander and convergence with the dead band
+``python3 model/converge.py hold``                     dither shift changes against ``HOLD``
 =====================================================  ========================================
 
 Set ``OMP_NUM_THREADS=1``. The convergence and gear studies take a few minutes, the others less.
 The block runner (``FastRunner``) also takes a commit between blocks, and ``check`` compares it
-with the cycle model across one such commit of finer steps.
+with the cycle model, cycle by cycle and at every set cycle (coefficients, shift and quiet-block
+count), in two runs across a commit: one with the release 1.0 settings and a commit of finer
+steps, and one with a dead band and ``HOLD`` = 3 whose commit changes both. It then runs directed
+cases of ``DEAD_BAND`` and ``SCALE_HOLD``: reset values, stored bits, the unmapped words around
+them, thresholds at and above ``2^40``, steps at the threshold and one beyond it, and the
+quiet-block count.
 
 Golden vectors
 --------------
@@ -65,7 +72,7 @@ Each ``golden_NAME.mem`` line is one ``clk_adc`` cycle from cycle 0, a 160-bit w
 dout_2, dout_3}``. The raw samples come from the ADC model with the codes sent ``D`` cycles
 earlier. ``golden_NAME.set`` holds the number of writes, the (address, data) pairs ending with
 COMMIT, the expected ``SET_BLOCK`` and the number of cycles. The first line of each file is a
-comment naming the command. The vectors are for ``FIR_TAPS`` = 3.
+comment naming the command. The vectors are for ``FIR_TAPS`` = 4.
 
 =========  ====================================================================================
 Scenario   Content
@@ -74,8 +81,18 @@ basic      ADC loop delay 9, every coefficient non-default, taps 0.9, 0.08 and -
            minimum shift 1, B = 10, calibration off, 6,144 cycles
 cal        ADC loop delay 11, G1 and GD 2% low, A3 low, taps 0.95 and 0.05, delay 11, B = 8,
            CAL_EN and AUTO_SCALE on, STEP_G = STEP_A = 6, 8,192 cycles
+hold       as cal, but G1 and GD 0.5% low, ``DEAD_BAND`` = 520B8 (``TL`` = 8 * 2^11, ``TC`` =
+           8 * 2^20) and ``SCALE_HOLD`` = 3, 8,192 cycles
 =========  ====================================================================================
 
+In the hold scenario the dead band holds a step at the set cycles of blocks 4, 7, 8, 10, 11
+and 15, and lets the others through. Blocks 4, 8 and 11 hold both sums, blocks 7 and 15 only
+the linear one and block 10 only the cubic one. The shift climbs from 0 to 3 by block 4 and is
+held at the set cycles of blocks 5 and 6 (shift 3), 8 and 9 (shift 2), 12 and 13 (shift 2), and
+15 and 16 (shift 1). It decreases at blocks 7, 10 and 14, after three quiet blocks each time,
+and rises again at block 11. ``make_vectors.py`` prints these lists. Block ``k`` (from 1) starts
+at cycle ``4,096 + 256*(k - 1)``, and its set cycle is 32 cycles later.
+
 The committed set applies at the set cycle of block 1 (cycle 4,128) when COMMIT is performed
 after cycle 24 and before cycle 4,120, which every write sequence from reset meets. Until then
 the reset set is active, with delay 8, so the first 4,128 cycles of both scenarios run with a
@@ -264,3 +281,132 @@ step of margin. The dither shift stays 0. ``A3`` moves the wrong way, from -1,02
 follows the same path and ``A3`` ends at -1,038. At ``B`` = 8
 (``python3 model/converge.py bench --gear-block-log2 8 --a3-error 1024``) ``G1`` arrives at cycle
 8,992 but later reaches 133, two steps.
+
+Dead band
+~~~~~~~~~
+
+``python3 model/converge.py deadband`` sets ``TL`` and ``TC`` to ``k`` times the block-sum noise
+``t_rms*sqrt(N)`` of the linear and the cubic correlator, measured at the right values and
+rounded to ``M * 2^E``. The busy input runs at ``B`` = 16 for 96 blocks a case, the small inputs
+at ``B`` = 8 and 10 for 160 blocks, all with steps 6/8. "Max" is the largest offset from right in
+steps (64 for ``G1`` and ``GD``, which move together, 256 for ``A3``), and "moves" counts the
+blocks in which the coefficient changed. The busy input has ``t_rms`` = 1,076 LSB, so ``sigma`` is
+551,000 for the linear sum at ``B`` = 16.
+
+At rest, from the right values (``--inputs busy --bands 0 1 2 3 4`` and the default small
+inputs; the 1,000-block rows add ``--rest-blocks 1000``):
+
+=========  ==  ====  =========  ======  =====  ======  =====
+Input      B   k     DEAD_BAND  G1 max  Moves  A3 max  Moves
+=========  ==  ====  =========  ======  =====  ======  =====
+busy       16  0     0          5       95     3       95
+busy       16  1     66908      2       32     3       35
+busy       16  2     6A918      2       5      1       3
+busy       16  3     6BD1D      0       0      0       0
+busy       16  4     6E928      0       0      0       0
+held 4     10  0     0          1       159    0       0
+held 4     10  3     6B         1       2      0       0
+held 32    10  0     0          3       159    18      159
+held 32    10  3     1E49C      0       0      6       8
+held 128   10  0     0          5       159    16      159
+held 128   10  3     36CBC      0       0      0       0
+sine 100   10  0     0          5       159    25      159
+sine 100   10  3     324AD      0       0      0       0
+sine 300   10  0     0          5       159    16      159
+sine 300   10  3     430CA      0       0      0       0
+=========  ==  ====  =========  ======  =====  ======  =====
+
+Over 1,000 blocks of the busy input (about 58 ms, ``--rest-blocks 1000``) the dead band slows
+the wander but does not bound it. The noise steps that remain have random signs, and the
+restoring drift inside the dead band is weak, so the offset still performs a slow random walk.
+Finer steps under the dead band keep it within one coarse step. Offsets here are in coarse steps
+(64 and 256):
+
+====  =====  =========  ======  =====  ======  =====
+k     Steps  DEAD_BAND  G1 max  Moves  A3 max  Moves
+====  =====  =========  ======  =====  ======  =====
+0     6/8    0          9       999    10      999
+2     6/8    6A918      5       67     5       66
+3     6/8    6BD1D      2       4      3       7
+4     6/8    6E928      2       2      2       2
+0     4/6    0          2.5     999    3.25    999
+3     4/6    6BD1D      0.75    3      0.5     5
+====  =====  =========  ======  =====  ======  =====
+
+From ``G1`` and ``GD`` 2% low, blocks until ``G1`` is first within one step of right and the
+offsets after 96 (busy) or 160 blocks. The busy input starts with ``A3`` 4,096 low, the small
+inputs with ``A3`` right:
+
+=========  ==  ==  ========  ========  ========  ========
+Input      B   k   G1 reach  G1 last   A3 reach  A3 last
+=========  ==  ==  ========  ========  ========  ========
+busy       16  0   34        -0.92     54        3.00
+busy       16  1   none      -5.92     none      -10.00
+busy       16  2   none      -9.92     none      -15.00
+busy       16  3   none      -16.92    none      -17.00
+held 32    8   0   18        -0.92               5.00
+held 32    8   1   19        -0.92               1.00
+held 32    8   2   41        -0.92               -34.00
+held 32    8   3   none      -4.92               -159.00
+held 128   10  0   20        1.08                -11.00
+held 128   10  1   41        -0.92               -21.00
+held 128   10  2   none      -2.92               -107.00
+sine 300   8   0   48        -0.92               -25.00
+sine 300   8   1   117       0.08                -19.00
+sine 300   8   2   none      -12.92              -19.00
+=========  ==  ==  ========  ========  ========  ========
+
+A dead band that is on from the start stops the loop where the error's signal falls inside it:
+at ``k`` = 1 the busy input stops 6 steps short, and at ``k`` = 2 most small inputs stop. With
+``G1`` held low, ``GD`` stays low and the cubic sum keeps the bias of the truncated ``t8`` (see
+the idle study), so ``A3`` runs away by up to 159 steps under a cubic dead band that hides the
+noise but not this bias.
+
+The sequence that works is to converge with ``DEAD_BAND`` = 0 and then commit the mean of the
+last eight active values with the dead band. From the ``k`` = 0 busy run above, with steps 6/8
+kept, over the 48 blocks after the commit:
+
+====  =========  ===============  =====  ===============  =====  ===========
+k     DEAD_BAND  G1 range         Moves  A3 range         Moves  SNDR last 4
+====  =========  ===============  =====  ===============  =====  ===========
+1     66908      -2.17 to 1.83    20     -0.25 to 4.75    16     74.6 dB
+2     6A918      -0.17 to 1.83    4      -0.25 to 1.75    5      74.4 dB
+3     6BD1D      -0.17            0      1.75             0      73.7 dB
+4     6E928      -0.17            0      1.75             0      73.7 dB
+====  =========  ===============  =====  ===============  =====  ===========
+
+Scale hold
+~~~~~~~~~~
+
+``python3 model/converge.py hold`` uses the ADC and the busy input of the golden cal scenario
+(``B`` = 8, loop delay and ``DITHER_DELAY`` 11), with the right coefficients, ``CAL_EN`` 0 and
+``AUTO_SCALE`` 1, for 1,040 blocks a case. Input levels held at 1,300 to 1,675 LSB sit at the edge
+of the stage-2 range: a positive dither code reaches it at shift 0, or at shift 2 for 1,550.
+"First 16" counts the changes at the first 16 set cycles, "mean" the changes per 16 blocks over
+the remaining 1,024 blocks, and "most" the largest count in any 16 blocks of them.
+
+=========  ====  ========  =====  ====  ==================
+Input      HOLD  First 16  Mean   Most  Blocks at 0/1/2/3
+=========  ====  ========  =====  ====  ==================
+busy       1     15        16.00  16    15/45/35/5 %
+busy       4     6         5.74   7     1/28/64/7 %
+busy       16    2         1.81   3     0/9/78/14 %
+busy       32    2         0.94   3     0/4/92/3 %
+busy       63    2         0.50   3     0/3/85/12 %
+held 1300  1     15        14.92  16    43/47/10/0 %
+held 1300  16    1         1.88   3     6/73/22/0 %
+held 1300  32    1         0.97   3     3/79/18/0 %
+held 1400  1     15        16.00  16    25/50/25/0 %
+held 1400  16    2         1.89   3     3/49/48/0 %
+held 1400  32    2         0.95   3     2/49/49/0 %
+held 1550  1     15        16.00  16    0/25/50/25 %
+held 1550  32    3         0.95   3     0/2/49/49 %
+=========  ====  ========  =====  ====  ==================
+
+With ``HOLD`` = 1 the shift changes at 15 of 16 set cycles, as in release 1.0 (held 1,400: 0, 1,
+2, 1, 0, 1, 2, ...). Each decrease that lands on the near level is answered within two blocks,
+because increases are not held, and the first ``32 + D`` cycles of the block after an increase
+still carry the old shift, so the next block is near as well and the shift rises twice. The
+changes therefore come in groups of up to three, whatever ``HOLD`` is, and a climb from the
+minimum shift takes two or three changes. ``HOLD`` sets the time between groups: the mean falls
+roughly as ``32/(HOLD + 1)`` and reaches one change per 16 blocks at ``HOLD`` = 32.
diff --git a/model/converge.py b/model/converge.py
index 2ca5239..ad55e01 100644
--- a/model/converge.py
+++ b/model/converge.py
@@ -53,6 +53,7 @@ class FastRunner:
         self.loop_delay = loop_delay
         self.active = start_set.copy()
         self.shift = start_set.shift_min if shift is None else shift
+        self.quiet = 0
         self.fir_taps = fir_taps
         self.length = 1 << start_set.block_log2
         self.lfsr = [LfsrStream(seed) for seed in SEEDS]
@@ -85,12 +86,14 @@ class FastRunner:
                 if self.pending is not None:
                     self.active = self.pending
                     self.shift = self.pending.shift_min
+                    self.quiet = 0
                     self.pending = None
                 else:
-                    self.active, self.shift = decide(self.active, self.shift,
-                                                     [int(v) for v in self.sums], self.near_last)
+                    self.active, self.shift, self.quiet = decide(
+                        self.active, self.shift, self.quiet, [int(v) for v in self.sums], self.near_last)
             cs = self.active
-            self.history.append((first, cs.g1, cs.gd, cs.a3, self.shift, [int(v) for v in self.sums]))
+            self.history.append((first, cs.g1, cs.gd, cs.a3, self.shift, [int(v) for v in self.sums],
+                                 self.quiet, self.near_last))
             n = np.arange(first, last)
             pos = n % length
             second = (pos >= length // 2)[:, None]
@@ -224,22 +227,19 @@ def settle_block(history, right_g, right_a, step_g, step_a):
 
 # CHECK AGAINST THE CYCLE MODEL
 
-def check(arguments):
+def compare_runs(label, source, start, changes, blocks, gear_block):
+    """Run the cycle model and the block runner with one commit of changes (a dict of set
+    fields) inside block gear_block - 1, and compare every cycle and every set cycle."""
     adc = PipelinedAdc(cubic=1.27, stage2_gain=0.99, backend_gain=0.98, noise=0.3, seed=5)
     adc_copy = PipelinedAdc(cubic=1.27, stage2_gain=0.99, backend_gain=0.98, noise=0.3, seed=5)
-    source = Multitone(26000)
-    start = make_set(adc, 8, 6, 8, gain_error=0.02, a3=80000, auto_scale=1, delay=9,
-                     taps=(60000, 3000, -2000, 0))
-    blocks = 12
-    gear_block = 6
     length = 1 << start.block_log2
     fast = FastRunner(adc, source, 9, start)
     fast.run(gear_block, keep=True)
     kept = dict(fast.kept)
-    finer = fast.active.copy()
-    finer.step_g = 2
-    finer.step_a = 5
-    fast.commit(finer)
+    following = fast.active.copy()
+    for field, value in changes.items():
+        setattr(following, field, value)
+    fast.commit(following)
     fast.run(blocks - gear_block, keep=True)
     kept = {key: np.concatenate([kept[key], fast.kept[key]]) for key in kept}
     model = KokyuLin()
@@ -247,14 +247,19 @@ def check(arguments):
     loop = ClosedLoop(adc_copy, source, 9)
     cycles = SET_POS + blocks * length
 
-    # the cycle model gets the finer steps as firmware would write them, inside block 5
+    # the cycle model gets the commit as firmware would write it, from the active read-back
     write_cycle = (gear_block - 1) * length + 100
     mismatches = 0
+    states = []
     for n in range(cycles):
         if n == write_cycle:
             for offset in (0x00, 0x0C, 0x10):
                 model.write(0x040 + offset, model.read(0x080 + offset)[0])
-            model.write(0x06C, (model.read(0x0AC)[0] & ~0xF0F00) | (2 << 8) | (5 << 16))
+            ctrl = model.read(0x0AC)[0] & ~0xF0F00
+            model.write(0x06C, ctrl | (changes["step_g"] << 8) | (changes["step_a"] << 16))
+            for field, address in (("dead_band", 0x074), ("scale_hold", 0x078)):
+                if field in changes:
+                    model.write(address, changes[field])
             model.write(0x00C, 1)
         raw = loop.raw(n)
         dith, dout, valid = model.step(raw)
@@ -263,16 +268,119 @@ def check(arguments):
             mismatches += 1
         if n >= 13 and dout != [int(v) for v in kept["dout"][n - 13]]:
             mismatches += 1
+        if model.pos == SET_POS + 1:
+            states.append((model.active.g1, model.active.gd, model.active.a3, model.shift, model.quiet))
     if model.set_block != gear_block:
         mismatches += 1
+    fast_states = [(entry[1], entry[2], entry[3], entry[4], entry[6]) for entry in fast.history[1:]]
+    if states != fast_states:
+        mismatches += 1
+    if (model.read(0x0B4)[0], model.read(0x0B8)[0]) != (fast.active.dead_band, fast.active.scale_hold):
+        mismatches += 1
+
+    # how often the dead band and the hold count decided the outcome
+    commit_cycle = SET_POS + gear_block * length
+    held = 0
+    taken = 0
+    delayed = 0
+    previous = fast.history[0]
+    for entry in fast.history[1:]:
+        active = following if entry[0] > commit_cycle else start
+        linear_band, cubic_band = active.thresholds()
+        linear = entry[5][0] + entry[5][1]
+        cubic = entry[5][2] + entry[5][3]
+        if entry[0] != commit_cycle:
+            held += (linear != 0 and abs(linear) <= linear_band) + (cubic != 0 and abs(cubic) <= cubic_band)
+            taken += (abs(linear) > linear_band) + (abs(cubic) > cubic_band)
+            delayed += (not entry[7]) and entry[4] == previous[4] and entry[4] > active.shift_min
+        previous = entry
     final = (model.active.g1, model.active.gd, model.active.a3, model.shift, model.active.step_g)
     fast_final = (fast.active.g1, fast.active.gd, fast.active.a3, fast.shift, fast.active.step_g)
-    print(f"cycles {cycles}, mismatching cycles {mismatches}, cycle model {final}, block runner {fast_final}")
-    if mismatches or final != fast_final:
-        print("CHECK FAIL")
-        return 1
-    print("CHECK PASS")
-    return 0
+    print(f"{label}: cycles {cycles}, mismatches {mismatches}, cycle model {final}, "
+          f"block runner {fast_final}, steps taken {taken}, held by the dead band {held}, "
+          f"shift decreases held back {delayed}")
+    return mismatches == 0 and final == fast_final
+
+
+def check_registers():
+    """Register map and sequencer rules of DEAD_BAND and SCALE_HOLD, as directed cases."""
+    failures = []
+    model = KokyuLin()
+    expected = [(0x074, 0), (0x078, 1), (0x0B4, 0), (0x0B8, 1)]
+    failures += [f"reset {a:03x}" for a, v in expected if model.read(a) != (v, True)]
+    model.write(0x074, 0xFFFFFFFF)
+    model.write(0x078, 0xFFFFFFFF)
+    expected = [(0x074, 0xFFFFF), (0x078, 0x3F), (0x0B4, 0), (0x0B8, 1)]
+    failures += [f"write {a:03x}" for a, v in expected if model.read(a) != (v, True)]
+    failures += [f"unmapped {a:03x}" for a in (0x070, 0x07C, 0x0B0, 0x0BC) if model.read(a)[1]]
+    failures += [f"write to {a:03x}" for a in (0x070, 0x07C, 0x0B4, 0x0B8) if model.write(a, 1)]
+    model.write(0x00C, 1)
+    for _ in range(SET_POS + 1):
+        model.step([0] * LANES)
+    if (model.read(0x0B4)[0], model.read(0x0B8)[0]) != (0xFFFFF, 0x3F):
+        failures.append("active after commit")
+
+    cs = CoefficientSet()
+    for dead_band, bands in ((0x3F0 | (0x3F << 14), (0, 0)), ((40 << 4) | 1, (1 << 40, 0)),
+                             ((36 << 4) | 15, (15 << 36, 0)), ((63 << 14) | (15 << 10), (0, 1 << 40)),
+                             ((5 << 14) | (3 << 10) | (2 << 4) | 7, (28, 96))):
+        cs.dead_band = dead_band
+        if cs.thresholds() != bands:
+            failures.append(f"thresholds of {dead_band:05x}")
+
+    # steps at and beyond the dead band
+    cs.cal_en = 1
+    cs.step_g = 0
+    cs.step_a = 0
+    cs.dead_band = (5 << 14) | (3 << 10) | (2 << 4) | 7
+    for linear, cubic, g_step, a_step in ((28, 96, 0, 0), (29, 97, 1, -1), (-28, -96, 0, 0),
+                                           (-29, -97, -1, 1), (ACC_MAX * 2, ACC_MIN * 2, 1, 1)):
+        following, _, _ = decide(cs, 0, 0, [linear, 0, cubic, 0], False)
+        if (following.g1 - cs.g1, following.gd - cs.gd, following.a3 - cs.a3) != (g_step, g_step, a_step):
+            failures.append(f"step at sums {linear}, {cubic}")
+    cs.dead_band = (40 << 4) | 1 | (40 << 14) | (1 << 10)
+    following, _, _ = decide(cs, 0, 0, [ACC_MAX, ACC_MAX, ACC_MIN, ACC_MIN], False)
+    if (following.g1, following.a3) != (cs.g1, cs.a3):
+        failures.append("threshold 2^40 against saturated sums")
+
+    # quiet-block count: shift 2, minimum 0, HOLD 3 (and 0 acting as 1)
+    cs.auto_scale = 1
+    cs.scale_hold = 3
+    shift, quiet, trace = 2, 0, []
+    for near in (False, False, True, False, False, False, False, False, False, False):
+        _, shift, quiet = decide(cs, shift, quiet, [0] * 4, near)
+        trace.append((shift, quiet))
+    if trace != [(2, 1), (2, 2), (3, 0), (3, 1), (3, 2), (2, 0), (2, 1), (2, 2), (1, 0), (1, 1)]:
+        failures.append(f"quiet count {trace}")
+    cs.scale_hold = 0
+    if decide(cs, 1, 0, [0] * 4, False)[1:] != (0, 0):
+        failures.append("HOLD 0")
+    cs.scale_hold = 63
+    if decide(cs, 0, 5, [0] * 4, False)[1:] != (0, 0):
+        failures.append("count at the minimum")
+    cs.auto_scale = 0
+    if decide(cs, 1, 40, [0] * 4, False)[1:] != (1, 0):
+        failures.append("AUTO_SCALE 0")
+    print(f"registers and sequencer rules: {len(failures)} failing" + (": " + ", ".join(failures) if failures else ""))
+    return not failures
+
+
+def check(arguments):
+    source = Multitone(26000)
+    adc = PipelinedAdc(cubic=1.27, stage2_gain=0.99, backend_gain=0.98, noise=0.3, seed=5)
+    start = make_set(adc, 8, 6, 8, gain_error=0.02, a3=80000, auto_scale=1, delay=9,
+                     taps=(60000, 3000, -2000, 0))
+    passed = compare_runs("release 1.0 settings", source, start, {"step_g": 2, "step_a": 5}, 12, 6)
+
+    # dead band and hold count, both changed by the commit
+    start.dead_band = (12 << 4) | 8 | (24 << 14) | (1 << 10)
+    start.scale_hold = 3
+    changes = {"step_g": 4, "step_a": 6, "dead_band": (11 << 4) | 12 | (23 << 14) | (3 << 10),
+               "scale_hold": 2}
+    passed &= compare_runs("dead band and hold", Multitone(27500), start, changes, 16, 8)
+    passed &= check_registers()
+    print("CHECK PASS" if passed else "CHECK FAIL")
+    return 0 if passed else 1
 
 
 # STUDIES
@@ -600,6 +708,176 @@ def study_a3(arguments):
                 print("          A3 - right:", " ".join(str(v) for v in a_offset[::arguments.trace]))
 
 
+def dead_band_field(threshold):
+    """Mantissa and exponent fields (M | E << 4) of the nearest threshold M * 2^E."""
+    threshold = int(round(threshold))
+    if threshold <= 0:
+        return 0
+    exponent = max(threshold.bit_length() - 4, 0)
+    mantissa = int(round(threshold / (1 << exponent)))
+    if mantissa > 15:
+        mantissa, exponent = 8, exponent + 1
+    return mantissa | (exponent << 4)
+
+
+def block_noise(adc, source, block_log2, delay=8):
+    """Block-sum noise t_rms*sqrt(N) of the linear and cubic correlators at the right values."""
+    start = make_set(adc, block_log2, 6, 8, cal_en=0, delay=delay)
+    kept, _ = open_loop(adc, source, start, 2)
+    t = kept["t"]
+    tl = np.clip(t >> 2, -8192, 8191).astype(np.float64)
+    t8 = np.clip(t >> 6, -128, 127).astype(np.float64)
+    root_n = np.sqrt(t.size)
+    return np.sqrt(np.mean(tl ** 2)), np.sqrt(np.mean(tl ** 2)) * root_n, np.sqrt(np.mean(t8 ** 6)) * root_n
+
+
+def moves(offset):
+    return int(np.count_nonzero(np.diff(offset)))
+
+
+def study_deadband(arguments):
+    """Wander at rest and convergence with the dead band at multiples of the block-sum noise."""
+    sources = dict(quiet_sources())
+    sources["busy"] = Multitone(26000)
+    names = arguments.inputs.split(",") if arguments.inputs else ["busy"] + list(quiet_sources())
+    step_g = 1 << arguments.step_g
+    step_a = 1 << arguments.step_a
+    print(f"ADC: stage-1 gain 0.8925, cubic A3 = {arguments.cubic}, loop delay 8, steps "
+          f"{arguments.step_g}/{arguments.step_a}, shift 0. TL = k*sigma_L and TC = k*sigma_C rounded to "
+          f"M*2^E, sigma = t_rms*sqrt(N) of tl and of t8^3 at the right values. Offsets in steps "
+          f"({step_g} for G1 and GD, {step_a} for A3); GD moves with G1.")
+    rest_rows = []
+    converge_rows = []
+    commit_rows = []
+    for name in names:
+        busy = name == "busy"
+        block_sizes = [arguments.gear_block_log2] if busy else arguments.blocks_log2
+        for block_log2 in block_sizes:
+            if busy:
+                rest_blocks, converge_blocks, a3_error = 96, 96, arguments.a3_error
+            else:
+                rest_blocks, converge_blocks, a3_error = 160, 160, 0
+            if arguments.rest_blocks:
+                rest_blocks = arguments.rest_blocks
+            if arguments.quick:
+                rest_blocks, converge_blocks = 8, 8
+            adc = PipelinedAdc(cubic=arguments.cubic, seed=1, noise=0.5 if not busy else 0.3)
+            right = adc.true_coefficients()
+            t_rms, sigma_l, sigma_c = block_noise(adc, sources[name], block_log2)
+            coarse = None
+            for k in arguments.bands:
+                dead_band = dead_band_field(k * sigma_l) | (dead_band_field(k * sigma_c) << 10)
+                band = CoefficientSet()
+                band.dead_band = dead_band
+                linear_band, cubic_band = band.thresholds()
+                label = (name, block_log2, k, dead_band)
+
+                start = make_set(adc, block_log2, arguments.step_g, arguments.step_a)
+                start.dead_band = dead_band
+                runner = FastRunner(adc, sources[name], 8, start)
+                history = runner.run(rest_blocks)
+                g_offset = offsets(history, right, "g1")
+                a_offset = offsets(history, right, "a3")
+                rest_rows.append(label + (t_rms, linear_band / sigma_l, np.abs(g_offset).max() / step_g,
+                                          moves(g_offset), np.abs(a_offset).max() / step_a, moves(a_offset)))
+
+                start = make_set(adc, block_log2, arguments.step_g, arguments.step_a, gain_error=0.02,
+                                 a3=right["a3"] - a3_error)
+                start.dead_band = dead_band
+                runner = FastRunner(adc, sources[name], 8, start)
+                history = runner.run(converge_blocks)
+                g_offset = offsets(history, right, "g1")
+                a_offset = offsets(history, right, "a3")
+                reach, hold = reach_and_hold(g_offset, step_g)
+                a_reach, _ = reach_and_hold(a_offset, step_a)
+                converge_rows.append(label + (reach, None if hold is None else hold / step_g,
+                                              g_offset[-1] / step_g, a_reach, a_offset[-1] / step_a))
+                if k == 0:
+                    coarse = runner
+
+                # the firmware sequence: converge without a dead band, then commit the mean of
+                # the last eight active values with the dead band and the same steps
+                if busy and coarse is not None and k > 0:
+                    fine = copy.deepcopy(coarse)
+                    following = fine.active.copy()
+                    recent = fine.history[-8:]
+                    following.g1 = int(round(np.mean([entry[1] for entry in recent])))
+                    following.gd = following.g1 + (fine.active.gd - fine.active.g1)
+                    following.a3 = int(round(np.mean([entry[3] for entry in recent])))
+                    following.dead_band = dead_band
+                    fine.commit(following)
+                    fine_blocks = 8 if arguments.quick else 48
+                    fine.run(fine_blocks)
+                    g_offset = offsets(fine.history, right, "g1")[converge_blocks:]
+                    a_offset = offsets(fine.history, right, "a3")[converge_blocks:]
+                    total = converge_blocks + fine_blocks
+                    after = sndr(fine.statistics, list(range(total - 4, total)))[0]
+                    commit_rows.append(label + (fine_blocks, g_offset.min() / step_g, g_offset.max() / step_g,
+                                                moves(g_offset), a_offset.min() / step_a,
+                                                a_offset.max() / step_a, moves(a_offset), after))
+
+    print("At rest, from the right values: largest |offset| and number of moves")
+    print(f"{'input':>9} {'B':>3} {'k':>4} {'DEAD_BAND':>9} {'t_rms':>7} {'TL/sig':>6} "
+          f"{'G1 max':>6} {'moves':>5} {'A3 max':>6} {'moves':>5}")
+    for row in rest_rows:
+        print(f"{row[0]:>9} {row[1]:>3} {row[2]:>4} {row[3]:>9x} {row[4]:>7.1f} {row[5]:>6.2f} "
+              f"{row[6]:>6.2f} {row[7]:>5} {row[8]:>6.2f} {row[9]:>5}")
+    print("From G1 and GD 2% low (busy: A3 low by the A3 error): blocks until G1 first within one "
+          "step, largest |G1 - right| after that, last offsets")
+    print(f"{'input':>9} {'B':>3} {'k':>4} {'DEAD_BAND':>9} {'G1 reach':>8} {'then':>6} {'G1 last':>7} "
+          f"{'A3 reach':>8} {'A3 last':>7}")
+    for row in converge_rows:
+        then = "-" if row[5] is None else f"{row[5]:.2f}"
+        print(f"{row[0]:>9} {row[1]:>3} {row[2]:>4} {row[3]:>9x} {str(row[4]):>8} {then:>6} "
+              f"{row[6]:>7.2f} {str(row[7]):>8} {row[8]:>7.2f}")
+    if commit_rows:
+        print("Busy input: the k = 0 run, then a commit of the mean of its last eight active values "
+              "with the dead band; ranges over the blocks after the commit")
+        print(f"{'input':>9} {'B':>3} {'k':>4} {'DEAD_BAND':>9} {'blocks':>6} {'G1 range':>13} {'moves':>5} "
+              f"{'A3 range':>13} {'moves':>5} {'SNDR last 4':>11}")
+        for row in commit_rows:
+            print(f"{row[0]:>9} {row[1]:>3} {row[2]:>4} {row[3]:>9x} {row[4]:>6} {row[5]:>6.2f} {row[6]:>6.2f} "
+                  f"{row[7]:>5} {row[8]:>6.2f} {row[9]:>6.2f} {row[10]:>5} {row[11]:>11.1f}")
+
+
+def shift_changes(shifts, first, window=16):
+    """Changes in the first window set cycles, their mean per window after that, and the most
+    in any window of that many set cycles after the first."""
+    changed = np.array([a != b for a, b in zip(shifts, shifts[1:])], dtype=np.int64)
+    start = changed[:window - 1].sum()
+    tail = changed[first:]
+    sliding = np.convolve(tail, np.ones(window, dtype=np.int64), mode="valid")
+    return int(start), tail.mean() * window, int(sliding.max())
+
+
+def study_hold(arguments):
+    """Dither shift changes at the edge of the stage-2 range against HOLD."""
+    adc = PipelinedAdc(stage1_gain=0.8925, cubic=0.3, stage2_gain=0.99, backend_gain=0.995,
+                       stage1_offset=24.0, stage2_offset=4.0, noise=0.3, seed=12)
+    sources = {"busy": Multitone(26000, seed=22)}
+    for level in arguments.levels:
+        sources[f"held {level}"] = Held(float(level))
+    names = arguments.inputs.split(",") if arguments.inputs else list(sources)
+    blocks = 80 if arguments.quick else 1040
+    print(f"ADC and input of the golden cal scenario (seed 12, busy input seven tones, peak 26,000 LSB, "
+          f"seed 22), loop delay and DITHER_DELAY 11, B = 8, right coefficients, CAL_EN 0, AUTO_SCALE 1, "
+          f"minimum shift 0, {blocks} blocks a run")
+    print("first 16: changes at the first 16 set cycles; mean: changes per 16 blocks over the rest; "
+          "most: most changes in any 16 blocks of the rest; shift share: blocks at shift 0/1/2/3")
+    print(f"{'input':>10} {'HOLD':>4} {'first 16':>8} {'mean':>6} {'most':>4} {'shift share, %':>18}  first 16 shifts")
+    for name in names:
+        for hold in arguments.holds:
+            start = make_set(adc, 8, 6, 6, cal_en=0, auto_scale=1, delay=11)
+            start.scale_hold = hold
+            runner = FastRunner(adc, sources[name], 11, start)
+            history = runner.run(blocks)
+            shifts = [entry[4] for entry in history[1:]]
+            first, mean, most = shift_changes(shifts, 16)
+            share = np.bincount(shifts, minlength=4) * 100.0 / len(shifts)
+            print(f"{name:>10} {hold:>4} {first:>8} {mean:>6.2f} {most:>4} "
+                  + " ".join(f"{value:>4.0f}" for value in share) + "  " + "".join(map(str, shifts[:16])))
+
+
 def bench_writes(right, block_log2, step_g, step_a, a3_error, delay):
     return [
         (0x040, int(round(right["g1"] / 1.02))),
@@ -658,7 +936,8 @@ def study_bench(arguments):
 
 def main():
     parser = argparse.ArgumentParser()
-    parser.add_argument("study", choices=["check", "converge", "stage2", "coupling", "overflow", "idle", "gears", "a3", "bench"])
+    parser.add_argument("study", choices=["check", "converge", "stage2", "coupling", "overflow", "idle", "gears", "a3", "bench",
+                                          "deadband", "hold"])
     parser.add_argument("--cubic", type=float, default=1.27)
     parser.add_argument("--a3-error", type=int, default=4096)
     parser.add_argument("--trace", type=int, default=0)
@@ -674,10 +953,15 @@ def main():
     parser.add_argument("--a3-steps", type=int, nargs="+", default=[8, 10])
     parser.add_argument("--level", type=float, default=4.0)
     parser.add_argument("--cycles", type=int, default=100000)
+    parser.add_argument("--bands", type=float, nargs="+", default=[0, 1, 2, 3])
+    parser.add_argument("--holds", type=int, nargs="+", default=[1, 2, 4, 8, 16, 32, 63])
+    parser.add_argument("--levels", type=int, nargs="+", default=[1300, 1400, 1550])
+    parser.add_argument("--rest-blocks", type=int, default=0)
     arguments = parser.parse_args()
     started = time.time()
     studies = {"check": check, "converge": study_convergence, "stage2": study_stage2,
-               "coupling": study_coupling, "overflow": study_overflow, "idle": study_idle, "gears": study_gears, "a3": study_a3, "bench": study_bench}
+               "coupling": study_coupling, "overflow": study_overflow, "idle": study_idle, "gears": study_gears, "a3": study_a3, "bench": study_bench,
+               "deadband": study_deadband, "hold": study_hold}
     status = studies[arguments.study](arguments)
     print(f"run time {time.time() - started:.1f} s")
     return status or 0
diff --git a/model/kokyu_model.py b/model/kokyu_model.py
index ab79fa5..17ab37c 100644
--- a/model/kokyu_model.py
+++ b/model/kokyu_model.py
@@ -11,6 +11,7 @@ COEF_MIN = -(1 << 17)
 COEF_MAX = (1 << 17) - 1
 ACC_MIN = -(1 << 39)
 ACC_MAX = (1 << 39) - 1
+THRESHOLD_MAX = 1 << 40
 NEAR_HIGH = 1663
 NEAR_LOW = -2175
 CAPTURE_WORDS = 256
@@ -24,6 +25,8 @@ ADDR_SET_BLOCK = 0x018
 ADDR_CAP_CTRL = 0x01C
 ADDR_SHADOW = 0x040
 ADDR_ACTIVE = 0x080
+ADDR_DEAD_BAND = 0x074
+ADDR_SCALE_HOLD = 0x078
 ADDR_SUMS = 0x0C0
 ADDR_CAPTURE = 0x2000
 ID_VALUE = 0x000100
@@ -104,6 +107,8 @@ class CoefficientSet:
         self.dither_en = 1
         self.step_g = 4
         self.step_a = 4
+        self.dead_band = 0
+        self.scale_hold = 1
 
     def copy(self):
         return copy.deepcopy(self)
@@ -119,32 +124,52 @@ class CoefficientSet:
         self.step_g = (value >> 8) & 0xF
         self.step_a = (value >> 16) & 0xF
 
+    def thresholds(self):
+        """Dead bands (TL, TC) of the linear and cubic sums."""
+        linear = (self.dead_band & 0xF) << ((self.dead_band >> 4) & 0x3F)
+        cubic = ((self.dead_band >> 10) & 0xF) << ((self.dead_band >> 14) & 0x3F)
+        return min(linear, THRESHOLD_MAX), min(cubic, THRESHOLD_MAX)
 
-def decide(active, shift, sums, near):
-    """Next set and dither shift from the previous block's sums, with no commit pending."""
+    def hold(self):
+        return max(self.scale_hold & 0x3F, 1)
+
+
+def decide(active, shift, quiet, sums, near):
+    """Next set, dither shift and quiet-block count from the previous block, with no commit
+    pending."""
     following = active.copy()
     new_shift = shift
     if active.cal_en:
         linear = sums[0] + sums[1]
         cubic = sums[2] + sums[3]
+        linear_band, cubic_band = active.thresholds()
         step_g = 1 << active.step_g
         step_a = 1 << active.step_a
-        if linear > 0:
+        if linear > linear_band:
             following.g1 = clamp(active.g1 + step_g, COEF_MIN, COEF_MAX)
             following.gd = clamp(active.gd + step_g, COEF_MIN, COEF_MAX)
-        elif linear < 0:
+        elif linear < -linear_band:
             following.g1 = clamp(active.g1 - step_g, COEF_MIN, COEF_MAX)
             following.gd = clamp(active.gd - step_g, COEF_MIN, COEF_MAX)
-        if cubic > 0:
+        if cubic > cubic_band:
             following.a3 = clamp(active.a3 - step_a, COEF_MIN, COEF_MAX)
-        elif cubic < 0:
+        elif cubic < -cubic_band:
             following.a3 = clamp(active.a3 + step_a, COEF_MIN, COEF_MAX)
-    if active.auto_scale:
-        if near and shift < 3:
+
+    # dither scaling
+    if not active.auto_scale:
+        return following, new_shift, 0
+    if near:
+        if shift < 3:
             new_shift = shift + 1
-        elif not near and shift > active.shift_min:
-            new_shift = shift - 1
-    return following, new_shift
+        return following, new_shift, 0
+    if shift <= active.shift_min:
+        return following, new_shift, 0
+    quiet += 1
+    if quiet >= active.hold():
+        new_shift = shift - 1
+        quiet = 0
+    return following, new_shift, quiet
 
 
 class KokyuLin:
@@ -167,6 +192,7 @@ class KokyuLin:
         self.shadow = CoefficientSet()
         self.active = CoefficientSet()
         self.shift = 0
+        self.quiet = 0
         self.commit_pending = 0
         self.decision = None
         self.lfsr = list(SEEDS)
@@ -190,6 +216,7 @@ class KokyuLin:
         self.active = coefficient_set.copy()
         self.shadow = coefficient_set.copy()
         self.shift = coefficient_set.shift_min if shift is None else shift
+        self.quiet = 0
 
     # REGISTER ACCESS
 
@@ -229,6 +256,12 @@ class KokyuLin:
             else:
                 shadow.set_ctrl(data)
             return True
+        if address == ADDR_DEAD_BAND:
+            shadow.dead_band = data & 0xFFFFF
+            return True
+        if address == ADDR_SCALE_HOLD:
+            shadow.scale_hold = data & 0x3F
+            return True
         return False
 
     def read(self, address):
@@ -246,10 +279,11 @@ class KokyuLin:
             return self.block_cnt, True
         if address == ADDR_SET_BLOCK:
             return self.set_block, True
-        if ADDR_SHADOW <= address <= 0x06C:
+        if ADDR_SHADOW <= address <= 0x06C or address in (ADDR_DEAD_BAND, ADDR_SCALE_HOLD):
             return self._set_word(self.shadow, (address - ADDR_SHADOW) >> 2), True
-        if ADDR_ACTIVE <= address <= 0x0AC:
-            return self._set_word(self.active, (address - ADDR_ACTIVE) >> 2), True
+        active_address = address - ADDR_ACTIVE + ADDR_SHADOW
+        if ADDR_SHADOW <= active_address <= 0x06C or active_address in (ADDR_DEAD_BAND, ADDR_SCALE_HOLD):
+            return self._set_word(self.active, (active_address - ADDR_SHADOW) >> 2), True
         if ADDR_SUMS <= address <= 0x0DC:
             index = (address - ADDR_SUMS) >> 3
             value = self.sums[index] & ((1 << 40) - 1)
@@ -268,7 +302,7 @@ class KokyuLin:
 
     def commit_reading(self):
         """COMMIT_PENDING: a commit not yet taken, or one taken and waiting for its set cycle."""
-        taken = self.decision is not None and self.decision[2]
+        taken = self.decision is not None and self.decision[3]
         return 1 if self.commit_pending or taken else 0
 
     def _set_word(self, coefficient_set, index):
@@ -282,7 +316,11 @@ class KokyuLin:
             return coefficient_set.delay | (coefficient_set.shift_min << 4)
         if index == 10:
             return coefficient_set.block_log2
-        return coefficient_set.ctrl_word()
+        if index == 11:
+            return coefficient_set.ctrl_word()
+        if index == 13:
+            return coefficient_set.dead_band
+        return coefficient_set.scale_hold
 
     # ONE CYCLE
 
@@ -308,14 +346,15 @@ class KokyuLin:
         if pos == DECISION_POS:
             if self.commit_pending:
                 self.commit_pending = 0
-                self.decision = (self.shadow.copy(), self.shadow.shift_min, True)
+                self.decision = (self.shadow.copy(), self.shadow.shift_min, 0, True)
             else:
-                following, new_shift = decide(self.active, self.shift, self.sums, self.near_last)
-                self.decision = (following, new_shift, False)
+                self.decision = decide(self.active, self.shift, self.quiet, self.sums,
+                                       self.near_last) + (False,)
         if pos == SET_POS:
-            following, new_shift, committed = self.decision
+            following, new_shift, new_quiet, committed = self.decision
             self.active = following
             self.shift = new_shift
+            self.quiet = new_quiet
             if committed:
                 self.set_block = self.block_cnt
             self.decision = None
diff --git a/model/make_vectors.py b/model/make_vectors.py
index ac69ce2..cc3ded7 100644
--- a/model/make_vectors.py
+++ b/model/make_vectors.py
@@ -5,7 +5,7 @@ import sys
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from adc import ClosedLoop, Multitone, PipelinedAdc  # noqa: E402
-from kokyu_model import KokyuLin  # noqa: E402
+from kokyu_model import DECISION_POS, KokyuLin  # noqa: E402
 
 COMMAND = "python3 model/make_vectors.py"
 FIR_TAPS = 4
@@ -58,7 +58,29 @@ def scenario_cal():
     return adc, Multitone(26000, seed=22), 11, writes, 8192
 
 
-SCENARIOS = {"basic": scenario_basic, "cal": scenario_cal}
+def scenario_hold():
+    adc = PipelinedAdc(stage1_gain=0.8925, cubic=0.3, stage2_gain=0.99, backend_gain=0.995,
+                       stage1_offset=24.0, stage2_offset=4.0, noise=0.3, seed=12)
+    right = adc.true_coefficients()
+    writes = [
+        (0x040, int(round(right["g1"] / 1.005))),
+        (0x044, right["g2"]),
+        (0x048, right["gr"]),
+        (0x04C, right["a3"] - 1024),
+        (0x050, int(round(right["gd"] / 1.005))),
+        (0x054, q16(0.95)),
+        (0x058, q16(0.05)),
+        (0x064, 0x0B),
+        (0x068, 0x08),
+        (0x06C, 0x00060607),
+        (0x074, 0x520B8),
+        (0x078, 3),
+        (0x00C, 1),
+    ]
+    return adc, Multitone(26000, seed=22), 11, writes, 8192
+
+
+SCENARIOS = {"basic": scenario_basic, "cal": scenario_cal, "hold": scenario_hold}
 
 
 def generate(name, directory):
@@ -71,6 +93,8 @@ def generate(name, directory):
     lines = []
     changes = {"steps": 0, "shifts": 0}
     previous = None
+    held_steps = []
+    held_shifts = []
     for n in range(cycles):
         if n in schedule:
             if not model.write(*schedule[n]):
@@ -86,6 +110,16 @@ def generate(name, directory):
             changes["shifts"] += state[3] != previous[3]
         if model.pos == 33:
             previous = state
+        if model.pos == DECISION_POS + 1 and not model.decision[3]:
+            active = model.active
+            linear_band, cubic_band = active.thresholds()
+            linear = model.sums[0] + model.sums[1]
+            cubic = model.sums[2] + model.sums[3]
+            if active.cal_en and (0 < abs(linear) <= linear_band or 0 < abs(cubic) <= cubic_band):
+                held_steps.append((model.block_cnt, 0 < abs(linear) <= linear_band, 0 < abs(cubic) <= cubic_band))
+            if active.auto_scale and not model.near_last and model.shift > active.shift_min \
+                    and model.decision[1] == model.shift:
+                held_shifts.append((model.block_cnt, model.shift, model.decision[2]))
         fields = [value & 0xFFFF for value in raw]
         fields += [code & 0x1F for code in dith]
         fields += [value & 0xFFFF for value in dout]
@@ -110,6 +144,13 @@ def generate(name, directory):
     print(f"{name}: {cycles} cycles, SET_BLOCK {model.set_block}, coefficient steps {changes['steps']}, "
           f"shift changes {changes['shifts']}, final G1 {active.g1:#x} GD {active.gd:#x} "
           f"A3 {active.a3:#x} shift {model.shift}")
+    if held_steps:
+        print("   steps held by the dead band (block, linear, cubic): "
+              + ", ".join(f"{block} {'GL'[linear] if linear else '-'}{'A' if cubic else '-'}"
+                          for block, linear, cubic in held_steps))
+    if held_shifts:
+        print("   shift decreases held (block, shift, quiet count after): "
+              + ", ".join(f"{block} {shift} {quiet}" for block, shift, quiet in held_shifts))
 
 
 def main():
