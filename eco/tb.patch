diff --git a/tb/README.rst b/tb/README.rst
index f26a131..59a245f 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -38,6 +38,11 @@ Runs
 Each run is one ``+test=NAME`` plusarg. The sign-off command adds ``+period_ns`` last, which
 sets the ``clk_adc`` period. ``clk_apb`` runs at 10 ns. Cycle counts are from the RTL.
 
+The plusarg may also name several tests, separated by commas (``+test=calibration,dead_band``).
+Each test then starts from a new model and stimulus and a reset of both domains, so that it runs
+as it does alone, apart from the phase between the two clocks. The sign-off command takes at most
+twelve runs, so the release 1.1 tests share a run with the release 1.0 test of the same subject.
+
 ============  =======  ==============================================================================
 Run           Cycles   What it covers
 ============  =======  ==============================================================================
@@ -105,6 +110,57 @@ registers     23,500   Reset values, clamping of DELAY and BLOCK_LOG2, unused bi
 
 All twelve runs take about 3.5 s together in Verilator at RTL.
 
+Release 1.1 adds the tests below. They need ``DEAD_BAND`` and ``SCALE_HOLD`` and fail on release
+1.0, whose register file ends every access to 074 and 078 with PSLVERR.
+
+===============  =======  ===========================================================================
+Test             Cycles   What it covers
+===============  =======  ===========================================================================
+dead_band        44,400   Busy traffic with calibration on (``B = 8``), and both thresholds set to the
+                          median block sum of the first nine blocks, so that steps of each kind are
+                          held and let through. Then a constant input with the dither off, which gives
+                          ``CL = +-2^15`` and ``CC = +-2^13`` in every block: thresholds equal to the
+                          sums (held) and one mantissa step below (stepped) for both signs, mantissa 0
+                          with exponent 0 and 63, exponents from 36 to 63, ``8 * 2^37`` and ``2^40``
+                          exactly, and ``15 * 2^63``.
+band_overflow    266,900  ``B = 18`` with the dither off and the residue held at full scale, so that
+                          CUB_P and CUB_N both saturate (``CC = -2^40``, ACC_OVF set). A cubic
+                          threshold of ``15 * 2^63``, held at ``2^40``, keeps A3, and a linear one of
+                          ``15 * 2^28`` lets G1 and GD step.
+scale_hold       55,600   Dither scaling with ``B = 8`` on a quiet level, with one sample at
+                          ``e1 = 1736`` marking a block near the range. HOLD 0 and 1 (a decrease
+                          after every quiet block), 5 with a minimum shift of 1 and a near block at
+                          shift 3, thirteen quiet blocks at the minimum followed by a near block, and
+                          63 (no decrease after 62 quiet blocks, one after 63). ``AUTO_SCALE`` off and
+                          on by commits. Then a level at the edge of the stage-2 range with HOLD 3,
+                          where the shift must both rise and fall. The shift is checked in every
+                          dither code and in ``STATUS[5:4]``.
+field_commit     53,900   Shadow writes of both fields while the loop runs, four commits of random
+                          values in mid-traffic, shadow writes after a COMMIT and before the decision
+                          cycle. A COMMIT of new values swept from 19 to 28 ns before the decision
+                          cycle in 1 ns steps, as in set_update, with the active G1 showing which
+                          dead band decided. A shadow write of ``DEAD_BAND`` with a commit pending,
+                          swept across the decision cycle in the same steps: the active copy after
+                          the set cycle shows whether it was taken. Each sweep must switch once.
+field_resets     16,600   Reset of ``clk_adc`` alone in busy traffic with both fields committed and
+                          other values in the shadow set, twice: the first access after the release
+                          is a read of ``DEAD_BAND``, then a write of ``SCALE_HOLD``. Both copies read
+                          their reset values. Reset of ``clk_apb`` alone with a ``SCALE_HOLD`` write
+                          open, after three quiet blocks of six (HOLD 6): the shift must fall exactly
+                          at the sixth, and the fields keep their values.
+field_registers  21,600   Reset values of 074, 078, 0B4 and 0B8, walking ones and random values stored
+                          as written with unused bits zero, ignored ``paddr[1:0]``, partial PSTRB,
+                          writes to the active copies (PSLVERR), 070, 07C, 0B0 and 0BC unmapped,
+                          active copies after a commit.
+golden_eco       8,600    Replays ``golden_hold`` like the golden run. The bench reads it from
+                          ``tests/cases``, else from ``eco/cases``. A missing or short file fails.
+===============  =======  ===========================================================================
+
+The sign-off configuration of the change runs them as ``golden,golden_eco``,
+``apb_reset,field_resets``, ``calibration,dead_band``, ``set_update,field_commit``,
+``overflow,band_overflow``, ``delays,scale_hold`` and ``registers,field_registers``. These twelve
+runs take about 5.7 s together at RTL, 2.2 s of it in ``overflow,band_overflow``.
+
 Readings of the specification
 -----------------------------
 
@@ -121,6 +177,14 @@ Where the specification leaves a choice, the bench takes the reading below.
 - With the residue dominated by dither, the cubic loop rests about 30% below the analytic A3
   (``-k3 * 2^40``), because ``t8`` keeps only ``t >>> 6``. The calibration run therefore holds
   A3 to half its right value.
+- A COMMIT or a shadow write that lands in the decision cycle itself may be taken by that
+  decision or not. The sweeps accept either and require a single switch.
+- The quiet-block count shows at the ports only through a fall of the shift. The shift leaves
+  the minimum only after a near block, which clears the count, so the count kept at the
+  minimum, its stop at 63 and its clearing by a commit, by ``AUTO_SCALE`` 0 or by a reset of
+  ``clk_adc`` change no port. The model follows the specification there, and the runs check
+  what can be seen: the clearing by a near block and by a fall, and the count kept through a
+  reset of ``clk_apb``.
 
 Mutant survivors
 ----------------
diff --git a/tb/kokyu_lin_tb.sv b/tb/kokyu_lin_tb.sv
index 3dd58ca..9187169 100644
--- a/tb/kokyu_lin_tb.sv
+++ b/tb/kokyu_lin_tb.sv
@@ -269,6 +269,8 @@ module kokyu_lin_tb;
   kokyu_ref early_model;
   bit commit_open;
   int fork_block;
+  int fork_addr;                       // the open write that the second model takes early
+  bit [31:0] fork_data;
   realtime adc_edge_time;
   real adc_cycle_ns;                   // period as simulated, after rounding to the time precision
 
@@ -293,7 +295,10 @@ module kokyu_lin_tb;
       pins[k] = raw_pin(k);
     if (commit_open && early_model == null && !model.in_reset && model.next_pos() == 24) begin
       early_model = new model;
-      early_model.pending = 1;
+      if (fork_addr == 16'h00c)
+        early_model.pending = 1;
+      else
+        early_model.write_word(fork_addr, fork_data);
       fork_block = model.block_cnt;
     end
     model.clock_edge(rst_adc_n === 1'b1, pins);
@@ -396,7 +401,8 @@ module kokyu_lin_tb;
       int a;
       a = addr & 16'h3ffc;
       rejected = model.write_rejected(addr, strb);
-      sensitive = ((a >= 16'h040 && a <= 16'h06c) && model.pending) || a == 16'h00c;
+      sensitive = (((a >= 16'h040 && a <= 16'h06c) || a == 16'h074 || a == 16'h078) && model.pending)
+                  || a == 16'h00c;
       if (check && sensitive && model.decisions != decisions_start)
         fail($sformatf("bench: write to %h overlapped a decision cycle", addr));
       if (check && a == 16'h01c && model.block_starts != starts_start)
@@ -719,24 +725,26 @@ module kokyu_lin_tb;
     $finish;
   end
 
-  initial begin
-    errors = 0;
-    adc_edges = 0;
+  // Each test of a list starts from a fresh bench and a reset of both domains, so that it runs
+  // as it would alone apart from the phase between the two clocks.
+  task automatic fresh_bench();
     source = SRC_ADC;
     direct_hold = '0;
+    direct_queue.delete();
     count_on = 0;
     count_cycles = 0;
     count_samples = 0;
     marker_cycle = -1;
+    latency_seen.delete();
     mon_open = 0;
     apb_abort = 0;
     golden_cycles = 0;
     golden_checked = 0;
-    checked_samples = 0;
-    checked_codes = 0;
     rst_rise_time = 0;
     rst_fall_time = 0;
     commit_open = 0;
+    fork_addr = 16'h00c;
+    fork_data = 1;
     early_model = null;
     for (int k = 0; k < 4; k++)
       for (int i = 0; i < 16; i++)
@@ -744,10 +752,10 @@ module kokyu_lin_tb;
     model = new();
     rng = new(64'h6b6f6b79756c696e);
     adc = new(64'h0123456789abcdef);
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "workload";
-    start_run();
-    case (test_name)
+  endtask
+
+  task automatic run_test(input string name);
+    case (name)
       "workload": test_workload();
       "golden": test_golden();
       "adc_reset": test_adc_reset();
@@ -760,8 +768,45 @@ module kokyu_lin_tb;
       "capture": test_capture();
       "delays": test_delays();
       "registers": test_registers();
-      default: fail("unknown test");
+      "dead_band": test_dead_band();
+      "band_overflow": test_band_overflow();
+      "scale_hold": test_scale_hold();
+      "field_commit": test_field_commit();
+      "field_resets": test_field_resets();
+      "field_registers": test_field_registers();
+      "golden_eco": test_golden_eco();
+      default: fail({"unknown test ", name});
     endcase
+  endtask
+
+  initial begin
+    string names[$];
+    string plusarg;
+    int start;
+    errors = 0;
+    adc_edges = 0;
+    checked_samples = 0;
+    checked_codes = 0;
+    if (!$value$plusargs("test=%s", plusarg))
+      plusarg = "workload";
+    start = 0;
+    for (int i = 0; i <= plusarg.len(); i++)
+      if (i == plusarg.len() || plusarg[i] == ",") begin
+        names.push_back(plusarg.substr(start, i - 1));
+        start = i + 1;
+      end
+    foreach (names[i]) begin
+      longint first_edge;
+      test_name = names[i];
+      if (i > 0)
+        apb_wait(4);
+      first_edge = adc_edges;
+      fresh_bench();
+      start_run();
+      run_test(test_name);
+      $display("test %s: %0d cycles", test_name, adc_edges - first_edge);
+    end
+    test_name = plusarg;
     apb_wait(4);
     $display("FIGURE cycles %0d", adc_edges);
     $display("checked %0d output samples and %0d dither codes", checked_samples, checked_codes);
diff --git a/tb/kokyu_lin_tests.svh b/tb/kokyu_lin_tests.svh
index d6b7a9e..07602db 100644
--- a/tb/kokyu_lin_tests.svh
+++ b/tb/kokyu_lin_tests.svh
@@ -37,15 +37,15 @@
   endtask
 
   // 2. GOLDEN VECTORS
-  task automatic run_golden(input string name);
+  task automatic run_golden(input string name, input string folder = "tests/cases");
     string mem_file;
     string set_file;
     int fd;
     int count;
     int expected_block;
     logic [31:0] data;
-    mem_file = {"tests/cases/golden_", name, ".mem"};
-    set_file = {"tests/cases/golden_", name, ".set"};
+    mem_file = {folder, "/golden_", name, ".mem"};
+    set_file = {folder, "/golden_", name, ".set"};
     fd = $fopen(set_file, "r");
     if (fd == 0) begin
       fail({"missing ", set_file});
@@ -1050,3 +1050,646 @@
       reg_check(a);
     reg_check(16'h008);
   endtask
+
+  // DEAD BAND AND SCALE HOLD
+  task automatic write_fields(input coef_set_t set);
+    if (model.pending)
+      wait_safe();
+    reg_write(16'h074, 32'(set.dead_band));
+    if (model.pending)
+      wait_safe();
+    reg_write(16'h078, 32'(set.hold));
+  endtask
+
+  task automatic load_fields(input coef_set_t set);
+    write_set(set);
+    write_fields(set);
+    commit_and_wait();
+  endtask
+
+  task automatic check_fields();
+    reg_check(16'h074);
+    reg_check(16'h078);
+    reg_check(16'h0b4);
+    reg_check(16'h0b8);
+  endtask
+
+  // waits until the set cycle of the next decision has passed
+  task automatic wait_next_set_cycle();
+    int target;
+    target = model.decisions + 1;
+    while (model.in_reset || model.decisions < target || model.pos <= 32)
+      @(posedge clk_apb);
+  endtask
+
+  // smallest M * 2^E at or above a value, as a field of DEAD_BAND
+  function automatic int band_field(longint value);
+    int exponent;
+    longint mantissa;
+    exponent = 0;
+    mantissa = value;
+    while (mantissa > 15 || (mantissa << exponent) < value) begin
+      exponent++;
+      mantissa = (value + (longint'(1) << exponent) - 1) >> exponent;
+    end
+    return (exponent << 4) | int'(mantissa);
+  endfunction
+
+  // One DEAD_BAND value is committed, and the block after the commit decides with it.
+  task automatic band_case(input int word, input int lin_expected, input int cub_expected);
+    int lin_before;
+    int cub_before;
+    wait_safe();
+    reg_write(16'h074, word);
+    commit_and_wait();
+    lin_before = model.lin_steps;
+    cub_before = model.cub_steps;
+    wait_next_set_cycle();
+    if (model.lin_steps - lin_before != lin_expected || model.cub_steps - cub_before != cub_expected)
+      fail($sformatf("DEAD_BAND %h: %0d linear and %0d cubic steps, expected %0d and %0d", word,
+                     model.lin_steps - lin_before, model.cub_steps - cub_before, lin_expected, cub_expected));
+    reg_check(16'h0b4);
+    reg_check(16'h080);
+    reg_check(16'h08c);
+  endtask
+
+  // With the dither off every sign is +1, and a residue of r = +-32 at GR = 1.0 gives
+  // CL = +-2^15 and CC = +-2^13 in every block of 2^8 cycles. A3 keeps the sign of r, so
+  // that T4 stays zero while A3 steps.
+  task automatic band_limits(input int sign);
+    coef_set_t set;
+    kokyu_ref::default_set(set);
+    set.blog2 = 8;
+    set.cal_en = 1;
+    set.dither_en = 0;
+    set.step_g = 6;
+    set.step_a = 4;
+    set.a3 = sign * 20000;
+    direct_hold = all_lanes(raw_word(1, 0, sign * 32));
+    load_fields(set);
+    wait_blocks(2);
+    if (model.readback[0] + model.readback[1] != sign * 32768 || model.readback[2] + model.readback[3] != sign * 8192)
+      fail($sformatf("bench: sums %0d and %0d, expected %0d and %0d", model.readback[0] + model.readback[1],
+                     model.readback[2] + model.readback[3], sign * 32768, sign * 8192));
+
+    // at the sums, and one field step below them
+    if (sign > 0) begin
+      band_case(dead_band_word(1, 15, 8, 10), 0, 0);
+      band_case(dead_band_word(15, 11, 15, 9), 1, 1);
+    end else begin
+      band_case(dead_band_word(8, 12, 2, 12), 0, 0);
+      band_case(dead_band_word(15, 11, 7, 10), 1, 1);
+    end
+
+    // mantissa 0 is a zero threshold at any exponent
+    band_case(dead_band_word(0, 63, 0, 0), 1, 1);
+    band_case(dead_band_word(0, 0, 0, 63), 1, 1);
+
+    // exponents at and above 36, held at 2^40 where the product is larger
+    for (int exponent = (sign > 0) ? 36 : 38; exponent < 64; exponent += 5) begin
+      int mantissa;
+      mantissa = 1 + (exponent * 7) % 15;
+      band_case(dead_band_word(mantissa, exponent, 16 - mantissa, 99 - exponent), 0, 0);
+    end
+    band_case(dead_band_word(8, 37, 1, 40), 0, 0);
+    band_case(dead_band_word(15, 63, 15, 63), 0, 0);
+  endtask
+
+  task automatic test_dead_band();
+    coef_set_t set;
+    longint lin_sizes[$];
+    longint cub_sizes[$];
+    int lin_held;
+    int cub_held;
+    int lin_steps;
+    int cub_steps;
+    logic [31:0] data;
+
+    // busy traffic, thresholds from the sums of the first blocks
+    busy_adc();
+    set = traffic_set(8);
+    load_fields(set);
+    for (int block = 0; block < 9; block++) begin
+      wait_next_set_cycle();
+      lin_sizes.push_back(model.readback[0] + model.readback[1]);
+      cub_sizes.push_back(model.readback[2] + model.readback[3]);
+    end
+    foreach (lin_sizes[i]) begin
+      lin_sizes[i] = (lin_sizes[i] < 0) ? -lin_sizes[i] : lin_sizes[i];
+      cub_sizes[i] = (cub_sizes[i] < 0) ? -cub_sizes[i] : cub_sizes[i];
+    end
+    lin_sizes.sort();
+    cub_sizes.sort();
+    set.dead_band = (band_field(cub_sizes[4]) << 10) | band_field(lin_sizes[4]);
+    $display("busy traffic: median sums %0d and %0d, DEAD_BAND %h", lin_sizes[4], cub_sizes[4], set.dead_band);
+    wait_safe();
+    reg_write(16'h074, set.dead_band);
+    commit_and_wait();
+    lin_held = model.lin_held;
+    cub_held = model.cub_held;
+    lin_steps = model.lin_steps;
+    cub_steps = model.cub_steps;
+    for (int block = 0; block < 24; block++) begin
+      wait_next_set_cycle();
+      reg_check(16'h080 + 4 * (block % 5));
+      if (block % 6 == 0)
+        check_fields();
+    end
+    $display("busy traffic: linear %0d held and %0d stepped, cubic %0d held and %0d stepped",
+             model.lin_held - lin_held, model.lin_steps - lin_steps, model.cub_held - cub_held,
+             model.cub_steps - cub_steps);
+    if (model.lin_held == lin_held || model.lin_steps == lin_steps || model.cub_held == cub_held
+        || model.cub_steps == cub_steps)
+      fail("the busy traffic did not both hold and pass steps of each kind");
+
+    // limits on a known sum
+    source = SRC_DIRECT;
+    band_limits(1);
+    band_limits(-1);
+  endtask
+
+  // With the dither off and a residue held at full scale, CUB_P and CUB_N both saturate within a
+  // block of 2^18 cycles, so CC = -2^40 with ACC_OVF set. A cubic threshold of 15 * 2^63, held at
+  // 2^40, must keep A3, while the linear sum of about -4.8e9 passes 15 * 2^28.
+  task automatic test_band_overflow();
+    coef_set_t set;
+    int cub_before;
+    int lin_before;
+    kokyu_ref::default_set(set);
+    set.dither_en = 0;
+    set.blog2 = 18;
+    set.g2 = Q_MAX;
+    set.gr = Q_MAX;
+    set.a3 = 1000;
+    set.cal_en = 1;
+    set.dead_band = dead_band_word(15, 28, 15, 63);
+    source = SRC_DIRECT;
+    direct_hold = all_lanes(raw_word(-8, -4, -256));
+    load_fields(set);
+    cub_before = model.cub_steps;
+    lin_before = model.lin_steps;
+    wait_cycle(4128 + 60000);
+    reg_check(16'h008);
+    wait_next_set_cycle();
+    $display("saturated block: CL %0d, CC %0d, ACC_OVF %b", model.readback[0] + model.readback[1],
+             model.readback[2] + model.readback[3], model.acc_ovf);
+    if (model.readback[2] != ACC_MIN || model.readback[3] != ACC_MIN || !model.acc_ovf)
+      fail("bench: the cubic sums did not both saturate");
+    if (model.cub_steps != cub_before || model.lin_steps != lin_before + 1)
+      fail("bench: the saturated block gave other steps than intended");
+    reg_check(16'h008);
+    reg_check(16'h08c);
+    reg_check(16'h080);
+    reg_check(16'h0d4);
+    reg_check(16'h0dc);
+  endtask
+
+  // SCALE HOLD
+  // The ADC holds a quiet level, and one sample with e1 = 1736 marks a block near the range.
+  task automatic scale_block(input bit near);
+    int block;
+    block = model.block_starts;
+    while (model.in_reset || (model.block_starts == block && model.pos < 50))
+      @(posedge clk_apb);
+    if (near && model.block_starts == block)
+      direct_queue.push_back(all_lanes(raw_word(0, 3, 200)));
+    while (model.block_starts == block)
+      @(posedge clk_apb);
+  endtask
+
+  // The blocks are given as a string of N (near) and Q (quiet); after each block's set cycle the
+  // shift must be the next digit of shifts.
+  task automatic scale_pattern(input string blocks, input string shifts);
+    for (int i = 0; i < blocks.len(); i++) begin
+      scale_block(blocks[i] == "N");
+      while (model.in_reset || model.pos <= 32)
+        @(posedge clk_apb);
+      if (model.shift != shifts[i] - "0")
+        fail($sformatf("bench: shift %0d after block %0d of %s, expected %s", model.shift, i, blocks,
+                       shifts.substr(i, i)));
+      if (i % 4 == 3)
+        reg_check(16'h008);
+    end
+  endtask
+
+  function automatic coef_set_t scale_set(int hold, int min_shift);
+    coef_set_t set;
+    kokyu_ref::default_set(set);
+    set.blog2 = 8;
+    set.auto_scale = 1;
+    set.min_shift = min_shift;
+    set.hold = hold;
+    return set;
+  endfunction
+
+  task automatic test_scale_hold();
+    coef_set_t set;
+    int ups;
+    int downs;
+    adc.stage1_gain = 0.9;
+    adc.set_offsets(0.0);
+    adc.level(0.0, 2.0);
+
+    // HOLD 0 acts as 1, and 1 is the behaviour of release 1.0
+    load_fields(scale_set(0, 0));
+    check_fields();
+    scale_pattern("NNNNQQQNQQ", "1233210100");
+    load_fields(scale_set(1, 0));
+    scale_pattern("NNQNQQ", "121210");
+
+    // a middle value, with a near block at shift 3 and a minimum shift of 1
+    load_fields(scale_set(5, 1));
+    reg_check(16'h0b8);
+    scale_pattern("NNQQQNQQQQQQQQQQ", "2333333333222221");
+
+    // the count goes on at the minimum, and the near block that leaves it starts a new count
+    scale_pattern("QQQQQQQQQQQQQNQQQQQ", "1111111111111222221");
+    reg_check(16'h008);
+
+    // the largest value
+    load_fields(scale_set(63, 0));
+    check_fields();
+    scale_pattern("NNN", "123");
+    for (int i = 0; i < 62; i++)
+      scale_block(0);
+    wait_next_set_cycle();
+    if (model.shift != 3)
+      fail("bench: shift left 3 before 63 quiet blocks");
+    reg_check(16'h008);
+    scale_pattern("Q", "2");
+    reg_check(16'h008);
+
+    // AUTO_SCALE off and on by commits
+    set = scale_set(2, 1);
+    set.auto_scale = 0;
+    load_fields(set);
+    scale_pattern("NNQQ", "1111");
+    reg_check(16'h008);
+    set.auto_scale = 1;
+    load_fields(set);
+    scale_pattern("NNQQQQ", "233221");
+    set.hold = 3;
+    load_fields(set);
+    check_fields();
+    scale_pattern("NQQQ", "2221");
+
+    // a level at the edge of the stage-2 range, with the ADC following the dither
+    set = scale_set(3, 0);
+    set.cal_en = 1;
+    load_fields(set);
+    adc.level(1700.0, 2.0);
+    ups = model.shift_ups;
+    downs = model.shift_downs;
+    for (int block = 0; block < 16; block++) begin
+      wait_next_set_cycle();
+      if (block % 3 == 0)
+        reg_check(16'h008);
+    end
+    reg_check(16'h0b8);
+    $display("level at the range edge: the shift rose %0d and fell %0d times in 16 blocks",
+             model.shift_ups - ups, model.shift_downs - downs);
+    if (model.shift_ups == ups || model.shift_downs == downs)
+      fail("the shift did not change both ways at the range edge");
+  endtask
+
+  // COMMITS OF THE NEW FIELDS
+  task automatic test_field_commit();
+    coef_set_t set;
+    busy_adc();
+    set = traffic_set(9);
+    set.dead_band = dead_band_word(3, 12, 5, 18);
+    set.hold = 4;
+    load_fields(set);
+    wait_blocks(2);
+
+    // shadow writes while the loop runs
+    reg_write(16'h074, dead_band_word(9, 14, 2, 20));
+    reg_write(16'h078, 7);
+    for (int i = 0; i < 3; i++) begin
+      wait_blocks(1);
+      check_fields();
+    end
+    commit_and_wait();
+    check_fields();
+    reg_check(16'h018);
+
+    // commits of both fields in mid-traffic
+    for (int i = 0; i < 4; i++) begin
+      set.dead_band = rng.below(1 << 20);
+      set.hold = rng.below(64);
+      write_fields(set);
+      commit_and_wait();
+      check_fields();
+      reg_check(16'h080);
+      wait_blocks(1);
+    end
+
+    // shadow writes after COMMIT, before the decision cycle
+    wait_early();
+    reg_write(16'h00c, 1);
+    reg_write(16'h074, 32'h5a5a5);
+    reg_write(16'h078, 32'h2c);
+    wait_blocks(2);
+    check_fields();
+    reg_check(16'h018);
+
+    field_commit_sweep();
+    field_write_sweep();
+  endtask
+
+  // A COMMIT of new DEAD_BAND and SCALE_HOLD values is swept from 19 to 28 ns before the decision
+  // cycle in steps of 1 ns. The input is that of the COMMIT sweep of set_update, so the steps that the dead band
+  // allows or holds show in the active G1 only.
+  task automatic field_commit_sweep();
+    coef_set_t set;
+    int block;
+    bit early;
+    int early_count;
+    real lead;
+    real late_lead;
+    real early_lead;
+    source = SRC_DIRECT;
+    direct_hold = all_lanes(raw_word(0, 0, 25));
+    kokyu_ref::default_set(set);
+    set.blog2 = 9;
+    set.cal_en = 1;
+    set.dither_en = 0;
+    load_fields(set);
+    early_count = 0;
+    late_lead = -1.0;
+    early_lead = 1.0e9;
+    for (int point = 0; point < 10; point++) begin
+      if (point % 2)
+        reg_write(16'h074, dead_band_word(15, 63, 15, 63));
+      else
+        reg_write(16'h074, dead_band_word(point, point, 0, 0));
+      reg_write(16'h078, 4 * point + 2);
+      wait_early();
+      lead = 19.0 + point;
+      place_decision(lead);
+      block = model.block_starts + (model.pos < 24 ? 0 : 1);
+      commit_across(early);
+      if (early) begin
+        early_count++;
+        early_lead = (lead < early_lead) ? lead : early_lead;
+      end else
+        late_lead = (lead > late_lead) ? lead : late_lead;
+      wait_block_pos(block + 1, 48);
+      reg_check(16'h018);
+      reg_check(16'h0b4);
+      reg_check(16'h0b8);
+      reg_check(16'h080);
+    end
+    $display("COMMIT of the new fields: %0d of 10 points applied in their own block", early_count);
+    if (early_count == 0 || early_count == 10)
+      fail("the COMMIT sweep of the new fields missed the decision cycle");
+    else if (late_lead > early_lead)
+      fail($sformatf("COMMIT %0.1f ns ahead applied in this block, %0.1f ns ahead in the next", early_lead, late_lead));
+  endtask
+
+  // The active DEAD_BAND after the set cycle tells whether the shadow write came before the
+  // decision cycle.
+  task automatic settle_field(output bit early);
+    logic [31:0] data;
+    logic err;
+    int waits;
+    bit main_ok;
+    bit early_ok;
+    early = 0;
+    if (early_model == null)
+      return;
+    while (model.block_cnt == fork_block && model.pos < 48)
+      @(posedge clk_apb);
+    apb_xfer(0, 16'h0b4, 0, 4'h0, 0, data, err, waits);
+    if (model.block_cnt != fork_block && model.pos >= 24)
+      fail("bench: shadow write settled after the next decision cycle");
+    main_ok = err === 1'b0 && data == 32'(model.active.dead_band);
+    early_ok = err === 1'b0 && data == 32'(early_model.active.dead_band);
+    if (early_ok && !main_ok) begin
+      model = early_model;
+      early = 1;
+    end else if (!main_ok)
+      fail($sformatf("shadow write across block %0d: active DEAD_BAND %h fits neither side", fork_block, data));
+    early_model = null;
+  endtask
+
+  // A shadow write of DEAD_BAND, with a commit pending, swept across the decision cycle
+  task automatic field_write_sweep();
+    logic [31:0] data;
+    logic err;
+    int waits;
+    int block;
+    int value;
+    bit early;
+    int early_count;
+    real lead;
+    real late_lead;
+    real early_lead;
+    early_count = 0;
+    late_lead = -1.0;
+    early_lead = 1.0e9;
+    for (int point = 0; point < 10; point++) begin
+      value = dead_band_word(1 + point, 20 + point, 15 - point, 30 + point);
+      wait_early();
+      reg_write(16'h00c, 1);
+      lead = 19.0 + point;
+      place_decision(lead);
+      block = model.block_starts + (model.pos < 24 ? 0 : 1);
+      fork_addr = 16'h074;
+      fork_data = value;
+      commit_open = 1;
+      apb_xfer(1, 16'h074, value, 4'hf, 0, data, err, waits);
+      commit_open = 0;
+      fork_addr = 16'h00c;
+      fork_data = 1;
+      if (err !== 1'b0)
+        fail("DEAD_BAND write across the decision cycle ended with PSLVERR");
+      settle_field(early);
+      if (early) begin
+        early_count++;
+        early_lead = (lead < early_lead) ? lead : early_lead;
+      end else
+        late_lead = (lead > late_lead) ? lead : late_lead;
+      wait_block_pos(block + 1, 48);
+      check_fields();
+      reg_check(16'h018);
+    end
+    $display("shadow write after COMMIT: %0d of 10 points taken by the set cycle", early_count);
+    if (early_count == 0 || early_count == 10)
+      fail("the shadow write sweep missed the decision cycle");
+    else if (late_lead > early_lead)
+      fail($sformatf("write %0.1f ns ahead taken by the set cycle, %0.1f ns ahead not", early_lead, late_lead));
+    source = SRC_ADC;
+  endtask
+
+  // RESETS WITH THE NEW FIELDS SET
+  task automatic adc_reset_then(input bit write, input int addr, input bit [31:0] value);
+    @(posedge clk_adc);
+    rst_adc_n <= 0;
+    rst_fall_time = $realtime;
+    apb_wait(6);
+    @(posedge clk_adc);
+    rst_adc_n <= 1;
+    rst_rise_time = $realtime;
+    @(posedge clk_apb);
+    access_after_adc_reset(write, addr, value);
+  endtask
+
+  task automatic test_field_resets();
+    coef_set_t set;
+    logic [31:0] data;
+    logic err;
+    int waits;
+    int old_hold;
+    busy_adc();
+    set = traffic_set(8);
+    set.dead_band = dead_band_word(7, 16, 3, 22);
+    set.hold = 9;
+    first_refused = 0;
+
+    // clk_adc alone, first access a read of DEAD_BAND
+    load_fields(set);
+    wait_blocks(2);
+    reg_write(16'h074, 32'h0abcde);
+    reg_write(16'h078, 32'h15);
+    adc_reset_then(0, 16'h074, 0);
+    expect_value(16'h074, 0);
+    expect_value(16'h078, 1);
+    expect_value(16'h0b4, 0);
+    expect_value(16'h0b8, 1);
+
+    // clk_adc alone, first access a write of SCALE_HOLD
+    load_fields(set);
+    wait_blocks(2);
+    adc_reset_then(1, 16'h078, 32'h3e);
+    check_fields();
+    reg_check(16'h008);
+
+    // clk_apb alone, with a SCALE_HOLD write open, while quiet blocks are counted
+    adc.level(0.0, 2.0);
+    set = scale_set(6, 0);
+    set.dead_band = dead_band_word(5, 9, 11, 13);
+    load_fields(set);
+    scale_pattern("NNN", "123");
+    old_hold = model.shadow.hold;
+    fork
+      begin
+        apb_wait(60);
+        fork
+          apb_xfer(1, 16'h078, 32'h21, 4'hf, 0, data, err, waits);
+          begin
+            apb_wait(3);
+            apb_presetn <= 0;
+            apb_abort = 1;
+          end
+        join
+        apb_abort = 0;
+        apb_wait(3);
+        repeat (3) begin
+          @(posedge clk_apb);
+          if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)
+            fail($sformatf("PREADY %b PSLVERR %b during the APB reset", apb_pready, apb_pslverr));
+        end
+        apb_presetn <= 1;
+        apb_xfer(0, 16'h0b8, 0, 4'h0, 1, data, err, waits);
+        apb_xfer(0, 16'h078, 0, 4'h0, 0, data, err, waits);
+        if (err !== 1'b0 || (data !== 32'(old_hold) && data !== 32'h21))
+          fail($sformatf("SCALE_HOLD after an abandoned write: PSLVERR %b data %h", err, data));
+        else
+          model.shadow.hold = int'(data);
+        reg_check(16'h074);
+        reg_check(16'h0b4);
+      end
+      for (int quiet = 1; quiet <= 6; quiet++) begin
+        wait_next_set_cycle();
+        if (model.shift != ((quiet < 6) ? 3 : 2))
+          fail($sformatf("bench: shift %0d after %0d quiet blocks", model.shift, quiet));
+      end
+    join
+    check_fields();
+    reg_check(16'h008);
+    $display("first transfer after a clk_adc release refused %0d times", first_refused);
+  endtask
+
+  // REGISTER MAP OF THE NEW FIELDS
+  task automatic test_field_registers();
+    bit [3:0] strobes[$];
+    int unmapped[$];
+    busy_adc();
+    expect_value(16'h074, 0);
+    expect_value(16'h078, 1);
+    expect_value(16'h0b4, 0);
+    expect_value(16'h0b8, 1);
+
+    // every value stored as written, unused bits zero
+    reg_write(16'h074, 32'hffffffff);
+    expect_value(16'h074, 32'h000fffff);
+    reg_write(16'h078, 32'hffffffff);
+    expect_value(16'h078, 32'h0000003f);
+    for (int bit_index = 0; bit_index < 32; bit_index++) begin
+      reg_write(16'h074, 32'h1 << bit_index);
+      reg_check(16'h074);
+    end
+    for (int bit_index = 0; bit_index < 8; bit_index++) begin
+      reg_write(16'h078, 32'h1 << bit_index);
+      reg_check(16'h078);
+    end
+    for (int i = 0; i < 8; i++) begin
+      reg_write(16'h074, 32'(rng.next64()));
+      reg_check(16'h074);
+      reg_write(16'h078, 32'(rng.next64()));
+      reg_check(16'h078);
+    end
+    reg_write(16'h078, 0);
+    expect_value(16'h078, 0);
+
+    // ignored address bits and partial strobes
+    reg_write(16'h077, 32'h00054321);
+    expect_value(16'h075, 32'h00054321);
+    reg_write(16'h07b, 32'h00000029);
+    expect_value(16'h079, 32'h00000029);
+    strobes = '{4'h0, 4'h1, 4'h3, 4'h7, 4'he};
+    foreach (strobes[i]) begin
+      reg_write_strobe(16'h074, 32'h000beef, strobes[i]);
+      reg_check(16'h074);
+      reg_write_strobe(16'h078, 32'h0000011, strobes[i]);
+      reg_check(16'h078);
+    end
+
+    // active copies are read only, and the neighbours stay unmapped
+    reg_write(16'h0b4, 32'h00012345);
+    reg_check(16'h0b4);
+    reg_write(16'h0b8, 32'h00000005);
+    reg_check(16'h0b8);
+    unmapped = '{16'h070, 16'h073, 16'h07c, 16'h07e, 16'h0b0, 16'h0bc, 16'h0f4, 16'h0f8};
+    foreach (unmapped[i]) begin
+      reg_check(unmapped[i]);
+      reg_write(unmapped[i], 32'h00000003);
+    end
+    reg_check(16'h06c);
+    reg_check(16'h0ac);
+
+    // a committed value reads back as active
+    wait_safe();
+    reg_write(16'h074, dead_band_word(13, 41, 6, 7));
+    reg_write(16'h078, 32'd63);
+    commit_and_wait();
+    check_fields();
+    reg_check(16'h018);
+    reg_write(16'h074, 32'h00000000);
+    check_fields();
+  endtask
+
+  // GOLDEN VECTORS OF RELEASE 1.1
+  // The vectors stand in eco/cases beside the patches, and a patched copy of the sources has them
+  // in tests/cases.
+  task automatic test_golden_eco();
+    int fd;
+    busy_adc();
+    fd = $fopen("tests/cases/golden_hold.set", "r");
+    if (fd != 0) begin
+      $fclose(fd);
+      run_golden("hold");
+    end else
+      run_golden("hold", "eco/cases");
+  endtask
diff --git a/tb/kokyu_tb_pkg.sv b/tb/kokyu_tb_pkg.sv
index b60f081..81f1ffa 100644
--- a/tb/kokyu_tb_pkg.sv
+++ b/tb/kokyu_tb_pkg.sv
@@ -18,6 +18,8 @@ package kokyu_tb_pkg;
     bit dither_en;
     int step_g;
     int step_a;
+    int dead_band;     // DEAD_BAND[19:0]
+    int hold;          // SCALE_HOLD[5:0]
   } coef_set_t;
 
   // Values that the APB side may see late, kept per cycle for reads that straddle a change
@@ -32,6 +34,7 @@ package kokyu_tb_pkg;
   localparam int Q_MIN = -131072;
   localparam longint ACC_MAX = 64'sd549755813887;   // 2^39 - 1
   localparam longint ACC_MIN = -64'sd549755813888;  // -2^39
+  localparam longint BAND_MAX = 64'sd1099511627776;  // 2^40
 
   function automatic int sext(int value, int bits);
     int shifted;
@@ -51,6 +54,19 @@ package kokyu_tb_pkg;
     return 32'(value);
   endfunction
 
+  // M * 2^E, held at 2^40
+  function automatic longint band_threshold(int mantissa, int exponent);
+    if (mantissa == 0)
+      return 0;
+    if (exponent > 40)
+      return BAND_MAX;
+    return clamp(longint'(mantissa) << exponent, 0, BAND_MAX);
+  endfunction
+
+  function automatic int dead_band_word(int lin_mantissa, int lin_exponent, int cub_mantissa, int cub_exponent);
+    return (cub_exponent << 14) | (cub_mantissa << 10) | (lin_exponent << 4) | lin_mantissa;
+  endfunction
+
   // PSEUDORANDOM NUMBERS
   // The bench keeps its own generator so that a reseeded $urandom changes no stimulus.
   class bench_random;
@@ -104,6 +120,8 @@ package kokyu_tb_pkg;
     bit decision_commit;
     int decided_shift;
     int shift;
+    int decided_quiet;
+    int quiet;                 // quiet-block count
     int pos;
     int block_cnt;
     int set_block;
@@ -112,6 +130,12 @@ package kokyu_tb_pkg;
     int block_starts;
     int commits_applied;
     int steps_taken;
+    int lin_held;              // decisions that the dead band kept from a linear step
+    int cub_held;
+    int lin_steps;
+    int cub_steps;
+    int shift_ups;
+    int shift_downs;
 
     // lanes
     int lfsr[4];
@@ -176,6 +200,8 @@ package kokyu_tb_pkg;
       set.dither_en = 1;
       set.step_g = 4;
       set.step_a = 4;
+      set.dead_band = 0;
+      set.hold = 1;
     endfunction
 
     function void reset_state();
@@ -194,6 +220,8 @@ package kokyu_tb_pkg;
       decision_commit = 0;
       decided_shift = 0;
       shift = 0;
+      decided_quiet = 0;
+      quiet = 0;
       pos = 0;
       block_cnt = 0;
       set_block = 0;
@@ -271,40 +299,76 @@ package kokyu_tb_pkg;
       return active.delay;
     endfunction
 
+    function longint lin_threshold(coef_set_t set);
+      return band_threshold(set.dead_band & 15, (set.dead_band >> 4) & 63);
+    endfunction
+
+    function longint cub_threshold(coef_set_t set);
+      return band_threshold((set.dead_band >> 10) & 15, (set.dead_band >> 14) & 63);
+    endfunction
+
     function void decide();
       longint lin;
       longint cub;
+      longint lin_band;
+      longint cub_band;
+      int hold;
       decision_valid = 1;
       decisions++;
       if (pending) begin
         decided = shadow;
         decision_commit = 1;
         decided_shift = shadow.min_shift;
+        decided_quiet = 0;
         return;
       end
       decided = active;
       decision_commit = 0;
       decided_shift = shift;
+      decided_quiet = quiet;
       if (active.cal_en) begin
         lin = readback[0] + readback[1];
         cub = readback[2] + readback[3];
-        if (lin > 0) begin
+        lin_band = lin_threshold(active);
+        cub_band = cub_threshold(active);
+        if (lin != 0 && lin <= lin_band && lin >= -lin_band)
+          lin_held++;
+        if (cub != 0 && cub <= cub_band && cub >= -cub_band)
+          cub_held++;
+        if (lin > lin_band) begin
           decided.g1 = int'(clamp(longint'(active.g1) + (longint'(1) << active.step_g), Q_MIN, Q_MAX));
           decided.gd = int'(clamp(longint'(active.gd) + (longint'(1) << active.step_g), Q_MIN, Q_MAX));
-        end else if (lin < 0) begin
+          lin_steps++;
+        end else if (lin < -lin_band) begin
           decided.g1 = int'(clamp(longint'(active.g1) - (longint'(1) << active.step_g), Q_MIN, Q_MAX));
           decided.gd = int'(clamp(longint'(active.gd) - (longint'(1) << active.step_g), Q_MIN, Q_MAX));
+          lin_steps++;
         end
-        if (cub > 0)
+        if (cub > cub_band) begin
           decided.a3 = int'(clamp(longint'(active.a3) - (longint'(1) << active.step_a), Q_MIN, Q_MAX));
-        else if (cub < 0)
+          cub_steps++;
+        end else if (cub < -cub_band) begin
           decided.a3 = int'(clamp(longint'(active.a3) + (longint'(1) << active.step_a), Q_MIN, Q_MAX));
+          cub_steps++;
+        end
       end
-      if (active.auto_scale) begin
-        if (near_prev && shift < 3)
+
+      // dither scaling with the quiet-block count
+      if (!active.auto_scale) begin
+        decided_quiet = 0;
+        return;
+      end
+      hold = (active.hold == 0) ? 1 : active.hold;
+      if (near_prev) begin
+        decided_quiet = 0;
+        if (shift < 3)
           decided_shift = shift + 1;
-        else if (!near_prev && shift > active.min_shift)
+      end else begin
+        decided_quiet = (quiet < 63) ? quiet + 1 : 63;
+        if (decided_quiet >= hold && shift > active.min_shift) begin
           decided_shift = shift - 1;
+          decided_quiet = 0;
+        end
       end
     endfunction
 
@@ -312,8 +376,13 @@ package kokyu_tb_pkg;
       if (decided.g1 != active.g1 || decided.gd != active.gd || decided.a3 != active.a3)
         if (!decision_commit)
           steps_taken++;
+      if (decided_shift > shift && !decision_commit)
+        shift_ups++;
+      if (decided_shift < shift && !decision_commit)
+        shift_downs++;
       active = decided;
       shift = decided_shift;
+      quiet = decided_quiet;
       if (decision_commit) begin
         pending = 0;
         set_block = block_cnt;
@@ -512,6 +581,8 @@ package kokyu_tb_pkg;
         5, 6, 7, 8: return (index - 5 < fir_taps) ? q_read(set.h[index - 5]) : 32'd0;
         9: return {26'd0, 2'(set.min_shift), 4'(set.delay)};
         10: return {27'd0, 5'(set.blog2)};
+        13: return {12'd0, 20'(set.dead_band)};
+        14: return {26'd0, 6'(set.hold)};
         default: return {12'd0, 4'(set.step_a), 4'd0, 4'(set.step_g), 5'd0,
                          set.dither_en, set.auto_scale, set.cal_en};
       endcase
@@ -539,9 +610,9 @@ package kokyu_tb_pkg;
         16'h01c: return {1'b0, 32'd0};
         default: ;
       endcase
-      if (a >= 16'h040 && a <= 16'h06c)
+      if ((a >= 16'h040 && a <= 16'h06c) || a == 16'h074 || a == 16'h078)
         return {1'b0, set_word(shadow, (a - 16'h040) >> 2)};
-      if (a >= 16'h080 && a <= 16'h0ac)
+      if ((a >= 16'h080 && a <= 16'h0ac) || a == 16'h0b4 || a == 16'h0b8)
         return {1'b0, set_word(active, (a - 16'h080) >> 2)};
       if (a >= 16'h0c0 && a <= 16'h0dc) begin
         longint sum;
@@ -568,14 +639,15 @@ package kokyu_tb_pkg;
       a = addr & 16'h3ffc;
       if (strb != 4'hf)
         return 1;
-      return !((a >= 16'h040 && a <= 16'h06c) || a == 16'h008 || a == 16'h00c || a == 16'h01c);
+      return !((a >= 16'h040 && a <= 16'h06c) || a == 16'h074 || a == 16'h078 || a == 16'h008
+               || a == 16'h00c || a == 16'h01c);
     endfunction
 
     // An accepted write, performed now
     function void write_word(int addr, bit [31:0] data);
       int a;
       a = addr & 16'h3ffc;
-      if (a >= 16'h040 && a <= 16'h06c) begin
+      if ((a >= 16'h040 && a <= 16'h06c) || a == 16'h074 || a == 16'h078) begin
         int index;
         index = (a - 16'h040) >> 2;
         case (index)
@@ -590,6 +662,8 @@ package kokyu_tb_pkg;
             shadow.min_shift = data[5:4];
           end
           10: shadow.blog2 = int'(clamp(data[4:0], 8, 18));
+          13: shadow.dead_band = int'(data[19:0]);
+          14: shadow.hold = int'(data[5:0]);
           default: begin
             shadow.cal_en = data[0];
             shadow.auto_scale = data[1];
