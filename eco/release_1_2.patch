diff --git a/model/potoo_model.py b/model/potoo_model.py
index 9637265..7914767 100644
--- a/model/potoo_model.py
+++ b/model/potoo_model.py
@@ -273,6 +273,7 @@ class DelayLockLoop:
         self.k1 = k1
         self.k2 = k2
         self.lock_thresh = lock_thresh
+        self.previous_above = False
         self.window = (2 * base + 4 * correlators * (phase // (4 * correlators))) & MASK17
         self.delay = ((base << 16) + (phase << 15)) & MASK32
         self.rate = 0
@@ -293,11 +294,16 @@ class DelayLockLoop:
         self.rate = (self.rate + (error >> self.k2)) & MASK32
         estimate = (self.delay + (error >> self.k1)) & MASK32
         self.delay = (estimate + self.rate) & MASK32
+
+        # each update is judged by the threshold that it saw, and only that verdict is carried to the next
+        above = prompt >= self.lock_thresh
+        lock = above and self.previous_above
+        self.previous_above = above
         result = {
             "epoch": epoch & 0xFFFF,
             "chip": estimate >> 16,
             "frac": estimate & 0xFFFF,
-            "lock": int(prompt >= self.lock_thresh),
+            "lock": int(lock),
             "early": early,
             "prompt": prompt,
             "late": late,
@@ -527,8 +533,9 @@ def selftest(args):
     result = loop.update(window, 7)
     ratio = divide_toward_zero((300 - 100) << 14, 400)
     estimate = (10 << 15) + (ratio >> 2)
-    test.check("loop update", (result["chip"] << 16 | result["frac"]) == estimate and result["lock"] == 1
+    test.check("loop update", (result["chip"] << 16 | result["frac"]) == estimate and result["lock"] == 0
                and result["epoch"] == 7 and loop.delay == estimate + (ratio >> 6), str(result))
+    lock_check(test, correlators)
     test.check("truncation toward zero", divide_toward_zero(-7, 2) == -3 and divide_toward_zero(7, -2) == -3, "")
 
     wrap_check(test, correlators)
@@ -547,6 +554,27 @@ def selftest(args):
     return 1 if test.failures else 0
 
 
+def lock_check(test, correlators):
+    """Lock qualification on flat windows, where every phase holds the same power."""
+    cases = (
+        ("one update at the threshold", [300], [300], [0]),
+        ("two updates at the threshold", [300, 300], [300, 300], [0, 1]),
+        ("an update below clears", [300] * 5, [256, 256, 301, 256, 256], [0, 1, 0, 0, 1]),
+        ("a raised threshold keeps the verdict before it", [300, 300, 500], [256, 256, 400], [0, 1, 1]),
+        ("a lowered threshold keeps the verdict before it", [300, 500, 300], [400, 256, 256], [0, 0, 1]),
+    )
+    for name, prompts, thresholds, expected in cases:
+        loop = DelayLockLoop(10, 0, correlators, 2, 6, 0)
+        locks = []
+        for prompt, threshold in zip(prompts, thresholds):
+            loop.lock_thresh = threshold
+            locks.append(loop.update(np.full(4 * correlators, prompt, dtype=np.int64), 0)["lock"])
+        test.check("lock: " + name, locks == expected, "%s against %s" % (locks, expected))
+    restarted = DelayLockLoop(10, 0, correlators, 2, 6, 256)
+    test.check("lock: a new loop starts a new run",
+               restarted.update(np.full(4 * correlators, 300, dtype=np.int64), 0)["lock"] == 0, "first update locked")
+
+
 def wrap_check(test, correlators):
     """Tracking at a 10 ppm code-rate offset while the delay crosses 2^31."""
     from stimulus import Signal, split_blocks
@@ -577,7 +605,8 @@ def wrap_check(test, correlators):
     first = results[0]["chip"] << 16 | results[0]["frac"]
     last = results[-1]["chip"] << 16 | results[-1]["frac"]
     test.check("loop across the 2^31 wrap (worst error %.3f chip)" % worst,
-               first < (1 << 31) <= last and worst < 0.25 and all(r["lock"] for r in results),
+               first < (1 << 31) <= last and worst < 0.25 and not results[0]["lock"]
+               and all(r["lock"] for r in results[1:]),
                "delay %08x to %08x, %d of %d locked" % (first, last, sum(r["lock"] for r in results), blocks))
 
 
diff --git a/model/stimulus.py b/model/stimulus.py
index 974cf23..9b4463f 100644
--- a/model/stimulus.py
+++ b/model/stimulus.py
@@ -218,7 +218,7 @@ def tracking(args, writer):
     results, tracked = model.run_tracking(table[4 * q:4 * q + 4], loop, blocks_i, blocks_q, 0)
     slips = [r["slip"] for r in results if r["slip"]]
     assert len(slips) >= 3, "too few window slips: %s" % slips
-    assert all(r["lock"] for r in results), "lock lost"
+    assert not results[0]["lock"] and all(r["lock"] for r in results[1:]), "lock lost"
 
     write_config(writer, {
         "correlators": c, "blocks in samples.hex": blocks,
@@ -255,7 +255,7 @@ def wrap(args, writer):
     results, tracked = model.run_tracking(table[4 * q:4 * q + 4], loop, blocks_i, blocks_q, 0)
     delays = [r["chip"] << 16 | r["frac"] for r in results]
     assert delays[0] < (1 << 31) <= delays[-1], "the delay does not cross 2^31"
-    assert all(r["lock"] for r in results), "lock lost"
+    assert not results[0]["lock"] and all(r["lock"] for r in results[1:]), "lock lost"
 
     write_config(writer, {
         "correlators": c, "blocks in samples.hex": blocks,
@@ -312,7 +312,7 @@ def quiet(args, writer):
     loop = model.DelayLockLoop(phase, 5, c, 2, 6, 0)
     results, tracked = model.run_tracking(table[4 * q:4 * q + 4], loop, [zeros] * blocks, [zeros] * blocks, 0)
     slips = [r["slip"] for r in results]
-    assert -1 in slips and all(r["lock"] for r in results), slips
+    assert -1 in slips and not results[0]["lock"] and all(r["lock"] for r in results[1:]), slips
     final = list(table)
     final[4 * q:4 * q + 4] = tracked
     write_config(writer, {
diff --git a/rtl/top/code_dll.sv b/rtl/top/code_dll.sv
index 1ac50dd..7defd73 100644
--- a/rtl/top/code_dll.sv
+++ b/rtl/top/code_dll.sv
@@ -100,6 +100,7 @@ module code_dll
   logic [15:0]        early_power;
   logic [15:0]        prompt_power;
   logic [15:0]        late_power;
+  logic               lock_prev;
 
   logic               negative;
   logic               zero_sum;
@@ -276,6 +277,7 @@ module code_dll
       rng_chip <= 16'd0;
       rng_frac <= 16'd0;
       rng_lock <= 1'b0;
+      lock_prev <= 1'b0;
       early <= 16'd0;
       prompt <= 16'd0;
       late <= 16'd0;
@@ -291,6 +293,7 @@ module code_dll
 
       if (loop_stop) begin
         rng_lock <= 1'b0;
+        lock_prev <= 1'b0;
       end else if (loop_init) begin
         loop_pass <= pass_of(init_phase);
         loop_slip <= 2'd0;
@@ -301,6 +304,7 @@ module code_dll
         rate <= 32'd0;
         bin <= init_bin;
         rng_lock <= 1'b0;
+        lock_prev <= 1'b0;
       end else begin
         case (state)
           // prompt index for the next tracked pass
@@ -400,7 +404,9 @@ module code_dll
             rng_epoch <= epoch;
             rng_chip <= acc[31:16];
             rng_frac <= acc[15:0];
-            rng_lock <= prompt_power >= lock_thresh;
+            // lock needs this update and the one before it in the same run at or above the threshold
+            rng_lock <= (prompt_power >= lock_thresh) && lock_prev;
+            lock_prev <= prompt_power >= lock_thresh;
             early <= early_power;
             prompt <= prompt_power;
             late <= late_power;
diff --git a/rtl/top/potoo_regs_pkg.sv b/rtl/top/potoo_regs_pkg.sv
index d012882..a10fae7 100644
--- a/rtl/top/potoo_regs_pkg.sv
+++ b/rtl/top/potoo_regs_pkg.sv
@@ -39,7 +39,7 @@ package potoo_regs_pkg;
 
   // identification
   localparam logic [15:0] ID_TAG     = 16'h504F;
-  localparam logic [7:0]  ID_VERSION = 8'd1;
+  localparam logic [7:0]  ID_VERSION = 8'd2;
 
   // reset values
   localparam logic [7:0]  DWELL_LEN_RESET   = 8'd1;
diff --git a/tb/README.rst b/tb/README.rst
index a51e16b..636033a 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -3,8 +3,9 @@ POTOO-RNG testbench
 
 ``potoo_tb`` drives ``potoo_rng`` (instance ``dut``) at its ports and compares
 every result with the reference model in ``model/``. It reaches nothing inside
-the design, uses no DPI and writes no files. The model's results are read from
-``tests/cases/`` with ``$readmemh``.
+the design, uses no DPI and writes no files. The model's results are read with
+``$readmemh`` from ``tests/cases/``, or from the folder that ``+cases=DIR``
+gives. Either path is taken from the folder where the bench runs.
 
 Operation
 ---------
@@ -34,6 +35,8 @@ Check                                  Rule
 ``rng_frac``
 ``rng_lock``                           rises only with ``rng_valid``, falls only
                                        with ``rng_valid`` or when tracking ends
+``rng_lock`` at the first update of    0, where a run begins when ``rng_mode``
+a tracking run                         enters 3
 ``rng_valid``                          one-cycle pulse, each one against the next
                                        update of the model, or numbered by block
                                        for the code that the bench makes
@@ -59,32 +62,35 @@ Runs
 
 A run is chosen with ``+test=NAME``. It passes when its last line is
 ``BENCH PASS``. The first ``BENCH FAIL`` ends it, unless ``+max_fail=N`` asks
-for more. Every run has a watchdog. The times are for the Verilator build on
-one thread.
+for more. Every run has a watchdog. Every run begins by reading ``ID``, which
+must hold 0x504F, version 2 and 12, 14 or 16 correlators. The times are for
+the Verilator build on one thread.
 
 ====================================================  =====  ===================================================
 Plusargs                                              Time   Content
 ====================================================  =====  ===================================================
-``+test=workload``                                    1.9 s  Table load, one-block dwell at the stated rate,
+``+test=workload``                                    1.7 s  Table load, one-block dwell at the stated rate,
                                                              three-block dwell on the advanced table with
                                                              ``AUTO_TRACK``, two tracked blocks, ``STOP`` with
                                                              ``TRACK_DONE``, the whole table read back, then the
                                                              three blocks again with the table's halves swapped,
                                                              so that the peak accumulates in power bank 1
-``+test=tracking``                                    2.0 s  ``TRACK_START`` on a code drifting 0.15 chip a
+``+test=tracking``                                    1.5 s  ``TRACK_START`` on a code drifting 0.15 chip a
                                                              block, 24 blocks with three window slips, refused
                                                              requests while tracking, tracked entries read back,
                                                              the second half of the updates against the injected
                                                              delay, then 24 blocks of a code whose delay passes
-                                                             0, and the ``wrap`` scenario, whose delay passes
-                                                             2^15 chips
-``+test=registers``                                   1.1 s  Reset values, access types, unmapped addresses,
+                                                             0, the ``wrap`` scenario, whose delay passes
+                                                             2^15 chips, then ``LOCK_THRESH`` moved between 10
+                                                             updates of the ``tracking`` blocks, and tracking
+                                                             started again after ``STOP``
+``+test=registers``                                   0.9 s  Reset values, access types, unmapped addresses,
                                                              600 back-to-back transfers, 256 entries written
                                                              and read, refusals, stale table, ``BLK_COUNT``,
                                                              write one to clear, ``INGRESS_EN`` changed idle,
                                                              armed, in a dwell and in tracking, ``TBL_BLOCK``
                                                              moved after a commit and refused while armed
-``+test=mbist``                                       0.6 s  ``MBIST_START`` refused with the ingress on, in a
+``+test=mbist``                                       0.4 s  ``MBIST_START`` refused with the ingress on, in a
                                                              pass and in the drain of a dwell that clearing
                                                              ``INGRESS_EN`` aborts, a full run, requests refused
                                                              during it, a dwell with a ``TBL_BLOCK`` write
@@ -97,34 +103,34 @@ Plusargs                                              Time   Content
 ``+fault_value=0``
 ``+test=mbist_fault +fault_macro=u_corr1.u_seg``      0.1 s  Last word of a two-port segment store
 ``+fault_expect=6 +fault_word=511 +fault_bit=0``
-``+test=resets_core``                                 2.4 s  ``rst_n`` in each of 48 cycles of a table write,
+``+test=resets_core``                                 2.1 s  ``rst_n`` in each of 48 cycles of a table write,
                                                              held with requests, in a dwell, in MBIST, an
                                                              access in the first cycle after it, a read
                                                              3 ``hk_clk`` cycles after the core leaves reset at
                                                              10 phases of the clocks, then in the transform
                                                              drain after the last pass at three points and
-                                                             between loop updates, each followed by a dwell
-                                                             against the model
-``+test=resets_hk +seed=3``                           0.6 s  ``hk_rst_n`` in each of 14 cycles of a write, a read
+                                                             between loop updates with ``rng_lock`` set, each
+                                                             followed by a dwell or tracking against the model
+``+test=resets_hk +seed=3``                           0.4 s  ``hk_rst_n`` in each of 14 cycles of a write, a read
                                                              and a table write while a dwell runs, both resets
                                                              together after random traffic, and the first
                                                              answer after ``hk_rst_n`` with the core in reset
-``+test=registers +first_transfer``, its end          0.7 s  ``hk_rst_n`` released 480 times after the minimum
+``+test=registers +first_transfer``, its end          0.4 s  ``hk_rst_n`` released 480 times after the minimum
                                                              reset, the first request raised 0 to 4 ``hk_clk``
                                                              cycles after the release as a write or read of
                                                              ``LOCK_THRESH`` or a ``TBL_RLO`` read, alone or
                                                              after a ``TBL_RLO`` read that the reset cuts off,
                                                              each case at 8 phases of ``clk``
-``+test=review``                                      1.1 s  Samples on every cycle in a two-block dwell, starts
+``+test=review``                                      0.9 s  Samples on every cycle in a two-block dwell, starts
                                                              refused and not held, a dwell armed for a block
                                                              after idle blocks, stale table, ``STOP`` armed and
                                                              in a dwell, tracking on zero samples, then
                                                              ``DWELL_START``, ``TRACK_START`` and ``TBL_COMMIT``
                                                              at 10 offsets around the completion of block
                                                              ``TBL_BLOCK``
-``+test=saturation``                                  0.7 s  Four-block dwell with ``P`` clipped and three bins
+``+test=saturation``                                  0.5 s  Four-block dwell with ``P`` clipped and three bins
                                                              at 65,535, where the tie order decides
-``+test=doppler``                                     0.8 s  ``TRACK_START`` refused at phases 768 to 1,023,
+``+test=doppler``                                     0.6 s  ``TRACK_START`` refused at phases 768 to 1,023,
                                                              then 32 tracked blocks, each on its own
                                                              ``TRACK_START`` and ``STOP``: every Doppler bin with
                                                              the prompt in ``u_corr0``, every bin once more with
@@ -172,6 +178,38 @@ with ``TRACK_BASE`` from its ``config.hex``, which adds the base to the
 injected delay, and its updates must step from below 0x8000 to above it as
 well.
 
+The lock qualification of the interface specification (section "Lock
+qualification") is checked at the end of ``tracking`` on the first 10 blocks
+of the ``tracking`` scenario, with a sample every cycle. The bench writes
+``LOCK_THRESH`` after each update from the prompt powers in ``track.hex``, and
+applies the rule itself to find the ``rng_lock`` and ``STATUS.LOCK`` of each
+update. A threshold that lands after the update it is meant for fails the
+run, and so do vectors that no longer give the pattern below.
+
+======  ==========================  ====  ===============================================
+Update  ``LOCK_THRESH``             Lock  Case
+======  ==========================  ====  ===============================================
+0       0x400                       0     first update after ``TRACK_START``
+1       0x400                       1     second update in a row at or above
+2       prompt power + 1            0     below the threshold
+3       prompt power                0     at the threshold after an update below it
+4, 5    prompt power                1     at the threshold two and three times in a row
+6       prompt power of update 5    1     threshold raised above the update before,
+        + 1                               which met its own
+7       prompt power + 1            0     below the threshold
+8       the lower prompt power of   0     threshold lowered to the update before,
+        updates 7 and 8                   which missed its own
+9       0x400                       1     second update in a row at or above
+======  ==========================  ====  ===============================================
+
+``rng_lock`` must be 0 after ``STOP``. Tracking then starts again on the same
+blocks from a fresh ingress, and its first update must leave ``rng_lock`` at 0,
+although the run before ended locked. In ``resets_core`` the loop must hold
+``rng_lock`` after two updates when the core reset comes, and the first update
+of the tracking that follows must leave it at 0. Under the rule of release 1.1
+(``ID`` version 1) updates 0, 3 and 8 and the first update after each start or
+reset would set ``rng_lock``, and the other updates give the same lock.
+
 With the core held in reset the port answers a request at once, so the first
 answer after ``hk_rst_n`` rises shows when the port left reset. The two
 synchronizer flops hold it in reset over the first two ``hk_clk`` edges, and
@@ -216,7 +254,11 @@ Vectors
 
 ``python3 model/potoo_model.py generate`` writes the folders below for 12
 correlators (``--correlators`` gives 14 or 16). Each file opens with the
-command that made it. The bench fails when ``ID`` gives another count.
+command that made it. The bench fails when ``ID`` gives another count. The
+``rng_lock`` bit of each ``track.hex`` follows the rule of the interface
+specification, section "Lock qualification". The first update of every
+tracking run is 0, and in ``doppler``, where each block has a ``TRACK_START``
+of its own, so is every update.
 
 ============  ==============================================================
 Folder        Contents
@@ -297,7 +339,9 @@ outcome for it. No run ends tracking with an overrun: a block takes at least
 time, although the specification puts the work at about 2,300 cycles.
 ``TBL_BLOCK`` writes are refused while armed, in a dwell and in tracking, and
 accepted during MBIST. ``TRACK_BASE`` is set only for ``TRACK_START``, and
-never before a dwell with ``AUTO_TRACK``.
+never before a dwell with ``AUTO_TRACK``. ``LOCK_THRESH`` is never written in
+the cycles around a loop update, because the specification gives no outcome
+for a write that meets one.
 
 The partitions are seen only through the top, and some of their behaviour
 leaves no trace at its ports. The top takes results only from the passes
@@ -664,16 +708,16 @@ sums them over all 24 runs:
 =========================================  ===================================
 Figure                                     Value
 =========================================  ===================================
-Idle cycles checked (code, array,          5,557,433, 5,561,860, 7,206,231,
-transform, loop filter)                    1,807,425
-Multiplier cycles between sets checked     7,597,732
-Pass starts at the top, cycles with the    1,912, 5,748,376
+Idle cycles checked (code, array,          5,623,081, 5,627,604, 7,302,839,
+transform, loop filter)                    1,833,495
+Multiplier cycles between sets checked     7,702,980
+Pass starts at the top, cycles with the    1,960, 5,863,944
 flags held as loaded
-Core acknowledges of ordinary transfers,   29,820, 13.919 ns (``clk`` period
+Core acknowledges of ordinary transfers,   29,937, 13.919 ns (``clk`` period
 least margin to the next ``hk_clk`` edge   8.695 ns)
 Falls after a housekeeping reset, of       372, 75
 them within a ``clk`` period
-Falls by the core reset, of them within    27, 3
+Falls by the core reset, of them within    26, 3
 a ``clk`` period
 Largest energy                             471,859,232 (``extreme``), against
                                            2^30 = 1,073,741,824
diff --git a/tb/potoo_tb.sv b/tb/potoo_tb.sv
index 1fe0c2c..8381cb4 100644
--- a/tb/potoo_tb.sv
+++ b/tb/potoo_tb.sv
@@ -294,7 +294,27 @@ module potoo_tb;
   int track_expect_count;
   int track_expect_next;
 
+  // rng_lock of each update: the vectors' bit, or the bench's own where a test moves LOCK_THRESH
+  logic lock_expect [0:63];
+  string lock_reason [0:63];
+  int run_updates;
+
+  function automatic string lock_what(string what, int index);
+    return (lock_reason[index] == "") ? $sformatf("%s of update %0d", what, index)
+                                      : $sformatf("%s of update %0d (%s)", what, index, lock_reason[index]);
+  endfunction
+
   always @(posedge clk) begin
+    // a tracking run begins when rng_mode enters tracking, and its first update never sets rng_lock
+    if (rng_mode !== 2'(MODE_TRACK)) begin
+      run_updates <= 0;
+    end else if (core_was_reset && !reset_edge && rng_valid === 1'b1) begin
+      if (run_updates == 0 && rng_lock !== 1'b0) begin
+        fail($sformatf("rng_lock set by the first update of a tracking run (epoch %0d)", rng_epoch));
+      end
+      run_updates <= run_updates + 1;
+    end
+
     if (core_was_reset && !reset_edge && rng_valid === 1'b1) begin
       rng_valid_count <= rng_valid_count + 1;
       if (track_expect_next < 64) begin
@@ -308,7 +328,7 @@ module potoo_tb;
         check($sformatf("rng_epoch of update %0d", track_expect_next), rng_epoch, track_expect[track_expect_next][127:112]);
         check($sformatf("rng_chip of update %0d", track_expect_next), rng_chip, track_expect[track_expect_next][111:96]);
         check($sformatf("rng_frac of update %0d", track_expect_next), rng_frac, track_expect[track_expect_next][95:80]);
-        check($sformatf("rng_lock of update %0d", track_expect_next), rng_lock, track_expect[track_expect_next][0]);
+        check(lock_what("rng_lock", track_expect_next), rng_lock, lock_expect[track_expect_next]);
       end
       track_expect_next <= track_expect_next + 1;
     end
@@ -755,14 +775,25 @@ module potoo_tb;
   logic [47:0] peak_words [0:15];
   logic [47:0] final_words [0:127];
   int correlators;
+  string cases_dir;
+
+  // ID from release 1.2
+  localparam logic [7:0] ID_VERSION = 8'h02;
+
+  function automatic logic [31:0] id_word();
+    return {16'h504F, ID_VERSION, 8'(correlators)};
+  endfunction
 
   task automatic load_scenario(string name);
     string folder;
-    folder = {"tests/cases/", name, "/"};
+    folder = {cases_dir, name, "/"};
     for (int i = 0; i < 16; i++) begin
       config_words[i] = 'x;
       peak_words[i] = 'x;
     end
+    for (int i = 0; i < 64; i++) begin
+      lock_reason[i] = "";
+    end
     $readmemh({folder, "config.hex"}, config_words);
     $readmemh({folder, "samples.hex"}, sample_words);
     $readmemh({folder, "table.hex"}, table_words);
@@ -772,6 +803,9 @@ module potoo_tb;
     if (config_words[9] != 0) begin
       $readmemh({folder, "track.hex"}, track_expect);
       $readmemh({folder, "final.hex"}, final_words);
+      for (int i = 0; i < 64; i++) begin
+        lock_expect[i] = track_expect[i][0];
+      end
     end
     if ($isunknown(config_words[0]) || config_words[0] != 32'(correlators)) begin
       fail($sformatf("vectors in %s are for %0d correlators, the design has %0d; regenerate them with the model",
@@ -801,7 +835,7 @@ module potoo_tb;
     expect_reg(DLL_PROMPT, {16'd0, row[63:48]}, $sformatf("DLL_PROMPT of update %0d", index));
     expect_reg(DLL_LATE, {16'd0, row[47:32]}, $sformatf("DLL_LATE of update %0d", index));
     read_status(status);
-    check($sformatf("STATUS.LOCK of update %0d", index), status[5], row[0]);
+    check(lock_what("STATUS.LOCK", index), status[5], lock_expect[index]);
   endtask
 
   task automatic wait_updates(int count, int limit);
@@ -1165,6 +1199,111 @@ module potoo_tb;
     clear_flags();
   endtask
 
+  // LOCK_THRESH moved between the updates of the tracking scenario, then tracking started again after STOP
+  localparam int LOCK_UPDATES = 10;
+
+  task automatic tracking_lock_rule();
+    logic [15:0] prompt [0:LOCK_UPDATES-1];
+    logic [15:0] thresh [0:LOCK_UPDATES-1];
+    logic [LOCK_UPDATES-1:0] wanted;
+    logic [LOCK_UPDATES-1:0] ruled;
+    bit above_before;
+    int phase;
+    int pass;
+    load_scenario("tracking");
+    phase = config_words[7][9:0];
+    pass = phase / (4 * correlators);
+    for (int i = 0; i < LOCK_UPDATES; i++) begin
+      prompt[i] = track_expect[i][63:48];
+    end
+
+    // each threshold is set from the prompt power that its own update will bring
+    thresh[0] = 16'h400;
+    lock_reason[0] = "first update after TRACK_START";
+    thresh[1] = 16'h400;
+    lock_reason[1] = "second update in a row at or above LOCK_THRESH";
+    thresh[2] = prompt[2] + 1;
+    lock_reason[2] = "prompt power one below LOCK_THRESH";
+    thresh[3] = prompt[3];
+    lock_reason[3] = "at LOCK_THRESH after an update below it";
+    thresh[4] = prompt[4];
+    lock_reason[4] = "at LOCK_THRESH twice in a row";
+    thresh[5] = prompt[5];
+    lock_reason[5] = "at LOCK_THRESH three times in a row";
+    thresh[6] = prompt[5] + 1;
+    lock_reason[6] = "LOCK_THRESH raised above the prompt power of the update before, which met its own";
+    thresh[7] = prompt[7] + 1;
+    lock_reason[7] = "prompt power one below LOCK_THRESH";
+    thresh[8] = (prompt[7] < prompt[8]) ? prompt[7] : prompt[8];
+    lock_reason[8] = "LOCK_THRESH lowered to the prompt power of the update before, which missed its own";
+    thresh[9] = 16'h400;
+    lock_reason[9] = "second update in a row at or above LOCK_THRESH";
+    wanted = 10'b1001110010;
+
+    // the vectors must still give the pattern that the reasons describe
+    above_before = 0;
+    for (int i = 0; i < LOCK_UPDATES; i++) begin
+      ruled[i] = (prompt[i] >= thresh[i]) && above_before;
+      above_before = prompt[i] >= thresh[i];
+      lock_expect[i] = ruled[i];
+    end
+    if (ruled !== wanted || prompt[6] <= prompt[5]) begin
+      fail($sformatf("vectors: the tracking scenario's prompt powers give the lock pattern %b, not %b", ruled, wanted));
+      return;
+    end
+
+    write_reg(CTRL, 0);
+    write_reg(CTRL, 1);
+    load_entries(4 * pass, 4, 4 * pass);
+    commit_table(0);
+    write_reg(DLL_GAIN, config_words[6]);
+    write_reg(LOCK_THRESH, thresh[0]);
+    write_reg(TRACK_INDEX, config_words[7]);
+    expect_tracking(0, LOCK_UPDATES);
+    command(TRACK_START);
+    stream(0, LOCK_UPDATES * BLOCK, 1);
+    for (int i = 0; i < LOCK_UPDATES; i++) begin
+      wait_updates(i + 1, 3 * BLOCK);
+      check_update(i);
+      if (i + 1 < LOCK_UPDATES) begin
+        write_reg(LOCK_THRESH, thresh[i + 1]);
+        if (track_expect_next != i + 1) begin
+          fail($sformatf("LOCK_THRESH for update %0d written after that update", i + 1));
+          return;
+        end
+      end
+    end
+    command(STOP);
+    wait_mode(MODE_IDLE, 2500, "STOP of tracking with LOCK_THRESH moved");
+    if (rng_lock !== 1'b0) begin
+      fail("rng_lock still set after STOP ended tracking");
+    end
+
+    // a new run on the same blocks, after a run that ended locked
+    write_reg(CTRL, 0);
+    write_reg(CTRL, 1);
+    load_entries(4 * pass, 4, 4 * pass);
+    commit_table(0);
+    write_reg(LOCK_THRESH, config_words[5]);
+    for (int i = 0; i < 2; i++) begin
+      lock_expect[i] = track_expect[i][0];
+    end
+    lock_reason[0] = "first update after tracking was stopped and started again";
+    lock_reason[1] = "second update after tracking was started again";
+    expect_tracking(0, 2);
+    command(TRACK_START);
+    stream(0, 2 * BLOCK, 1);
+    for (int i = 0; i < 2; i++) begin
+      wait_updates(i + 1, 3 * BLOCK);
+      check_update(i);
+    end
+    command(STOP);
+    wait_mode(MODE_IDLE, 2500, "STOP of the restarted tracking");
+    write_reg(CTRL, 0);
+    clear_flags();
+    $display("note: lock rule checked over %0d updates with LOCK_THRESH moved, and on a restart", LOCK_UPDATES);
+  endtask
+
   // b: tracking a code with a rate offset, with window slips
   task automatic test_tracking();
     int phase;
@@ -1216,6 +1355,7 @@ module potoo_tb;
     command_refused(TRACK_START);
     tracking_across_zero();
     tracking_across_wrap();
+    tracking_lock_rule();
   endtask
 
   // c: reset values, access types, table port, refusals and flags
@@ -1239,7 +1379,7 @@ module potoo_tb;
 
   task automatic list_registers();
     registers.delete();
-    add_register(ID, {16'h504F, 8'h01, 8'(correlators)}, 0, 1);
+    add_register(ID, id_word(), 0, 1);
     add_register(CTRL, 0, 32'h3, 0);
     add_register(STATUS, 0, 0, 1);
     add_register(FLAGS, 0, 0, 0);
@@ -1848,7 +1988,7 @@ module potoo_tb;
     @(negedge hk_clk);
     rst_n <= 1;
     transfer(0, ID, 0, rdata, err, done, 1);
-    if (!err && rdata !== {16'h504F, 8'h01, 8'(correlators)}) begin
+    if (!err && rdata !== id_word()) begin
       fail($sformatf("ID read in the first cycle after the core reset gave 0x%0h", rdata));
     end
     $display("note: access in the first hk_clk cycle after rst_n rose answered with reg_err %b", err);
@@ -1910,7 +2050,7 @@ module potoo_tb;
       end while ($realtime - released < 3.0 * hk_period_ns);
       waited = $realtime - released;
       transfer(0, ID, 0, rdata, err, done, 1);
-      if (!done || err || rdata !== {16'h504F, 8'h01, 8'(correlators)}) begin
+      if (!done || err || rdata !== id_word()) begin
         fail($sformatf("ID read %0.1f ns after the core left reset: done %b, reg_err %b, data 0x%0h",
                        waited, done, err, rdata));
       end
@@ -1968,10 +2108,16 @@ module potoo_tb;
     command(TRACK_START);
     stream(0, 2 * BLOCK, 1);
     wait_updates(2, 4 * BLOCK);
+    if (rng_lock !== 1'b1) begin
+      fail("rng_lock not set by two updates at or above LOCK_THRESH before the core reset");
+    end
     wait_cycles(100);
     core_reset_pulse(core_reset_cycles());
     stream_stop();
     wait_core_out_of_reset();
+    if (rng_lock !== 1'b0) begin
+      fail("rng_lock still set after a core reset between loop updates");
+    end
     expect_reset_values("after a core reset between loop updates");
 
     // the same tracking again from its start, then a dwell
@@ -1981,6 +2127,8 @@ module potoo_tb;
     write_reg(DLL_GAIN, config_words[6]);
     write_reg(LOCK_THRESH, config_words[5]);
     write_reg(TRACK_INDEX, config_words[7]);
+    lock_reason[0] = "first update after a core reset between loop updates";
+    lock_reason[1] = "second update after a core reset between loop updates";
     expect_tracking(0, 2);
     command(TRACK_START);
     stream(0, 2 * BLOCK, 1);
@@ -2520,7 +2668,7 @@ module potoo_tb;
     for (int i = 0; i < 64; i++) begin
       index_words[i] = 'x;
     end
-    $readmemh("tests/cases/doppler/index.hex", index_words);
+    $readmemh({cases_dir, "doppler/index.hex"}, index_words);
     blocks = config_words[9];
     if (blocks < 1 || blocks > 32 || $isunknown(index_words[blocks - 1])) begin
       fail($sformatf("index.hex does not hold %0d TRACK_INDEX words", blocks));
@@ -2725,6 +2873,7 @@ module potoo_tb;
     rng_valid_count = 0;
     track_expect_count = 0;
     track_expect_next = 0;
+    run_updates = 0;
     tlm_clean = 0;
     tlm_known = 0;
     tlm_latency = -1;
@@ -2740,6 +2889,10 @@ module potoo_tb;
     end
     void'($value$plusargs("max_fail=%d", max_failures));
     void'($value$plusargs("seed=%d", seed));
+    cases_dir = "tests/cases/";
+    if ($value$plusargs("cases=%s", cases_dir) && cases_dir.len() > 0 && cases_dir[cases_dir.len() - 1] != "/") begin
+      cases_dir = {cases_dir, "/"};
+    end
     void'($urandom(seed));
     hold_idle = 0;
     track_unmodelled = 0;
@@ -2766,7 +2919,8 @@ module potoo_tb;
     wait_hk(4);
     read_reg(ID, id);
     correlators = id[7:0];
-    check("ID", id, {16'h504F, 8'h01, 8'(correlators)});
+    check("ID version in bits 15:8", id[15:8], ID_VERSION);
+    check("ID", id, id_word());
     if (correlators != 12 && correlators != 14 && correlators != 16) begin
       fail($sformatf("ID gives %0d correlators, expected 12, 14 or 16", correlators));
     end
diff --git a/tests/cases/doppler/track.hex b/tests/cases/doppler/track.hex
index 71ab479..80828c3 100644
--- a/tests/cases/doppler/track.hex
+++ b/tests/cases/doppler/track.hex
@@ -1,34 +1,34 @@
 // generated by: python3 model/potoo_model.py generate --correlators 12 --out tests/cases
 // [127:112] rng_epoch, [111:96] rng_chip, [95:80] rng_frac, [79:64] DLL_EARLY, [63:48] DLL_PROMPT, [47:32] DLL_LATE, [9:8] slip of the pass, [0] rng_lock; one update for each block
-000000001046119608c1002700000001
-000100c58731036710bb08f600000001
-0002013b082702cf114808a500000001
-0003003087a702b80f3e07b500000001
-000400ac076202af0e68074900000001
-0005012187db01cb0bab054100000001
-0006001d07c402320ad6065700000001
-0007009286a801c6089b044d00000001
-0008010810fa07f20431004000000001
-00090003878401b2092804b300000001
-000a007907ec02010acb05f000000001
-000b00f487f402480cf706cb00000001
-000c016a07f402650de3072100000001
-000d0065873f02ee0f1a07c800000001
-000e00db06ef0322117807ed00000001
-000f0150882802a21089081c00000001
-001000520659040012a5094400000001
-001100cd873b034f117e08c500000001
-0012014f065f039b1072086100000001
-00130038880802760eab076c00000001
-001400b4077602b90df0077b00000001
-0015013587ac02690c8a06da00000001
-0016001f064302900b2305dc00000001
-001700a0876901960949045300000001
-0018011c073d018a083a041500000001
-0019000b866a021d099804f100000001
-001a0087071702260b03059200000001
-001b010287e0025d0d0a06f200000001
-001c0172084c02560e14075f00000001
-001d006d872b03100fd9080900000001
-001e00ef06e40379114908bb00000001
-001f017f70000000032b119600000001
+000000001046119608c1002700000000
+000100c58731036710bb08f600000000
+0002013b082702cf114808a500000000
+0003003087a702b80f3e07b500000000
+000400ac076202af0e68074900000000
+0005012187db01cb0bab054100000000
+0006001d07c402320ad6065700000000
+0007009286a801c6089b044d00000000
+0008010810fa07f20431004000000000
+00090003878401b2092804b300000000
+000a007907ec02010acb05f000000000
+000b00f487f402480cf706cb00000000
+000c016a07f402650de3072100000000
+000d0065873f02ee0f1a07c800000000
+000e00db06ef0322117807ed00000000
+000f0150882802a21089081c00000000
+001000520659040012a5094400000000
+001100cd873b034f117e08c500000000
+0012014f065f039b1072086100000000
+00130038880802760eab076c00000000
+001400b4077602b90df0077b00000000
+0015013587ac02690c8a06da00000000
+0016001f064302900b2305dc00000000
+001700a0876901960949045300000000
+0018011c073d018a083a041500000000
+0019000b866a021d099804f100000000
+001a0087071702260b03059200000000
+001b010287e0025d0d0a06f200000000
+001c0172084c02560e14075f00000000
+001d006d872b03100fd9080900000000
+001e00ef06e40379114908bb00000000
+001f017f70000000032b119600000000
diff --git a/tests/cases/quiet/track.hex b/tests/cases/quiet/track.hex
index 6a0e9b9..1268b7b 100644
--- a/tests/cases/quiet/track.hex
+++ b/tests/cases/quiet/track.hex
@@ -1,6 +1,6 @@
 // generated by: python3 model/potoo_model.py generate --correlators 12 --out tests/cases
 // [127:112] rng_epoch, [111:96] rng_chip, [95:80] rng_frac, [79:64] DLL_EARLY, [63:48] DLL_PROMPT, [47:32] DLL_LATE, [9:8] slip of the pass, [0] rng_lock
-00000051000000000000000000000001
+00000051000000000000000000000000
 00010051000000000000000000000301
 00020051000000000000000000000301
 00030051000000000000000000000001
diff --git a/tests/cases/tracking/track.hex b/tests/cases/tracking/track.hex
index d119ef5..e8d8cdd 100644
--- a/tests/cases/tracking/track.hex
+++ b/tests/cases/tracking/track.hex
@@ -1,6 +1,6 @@
 // generated by: python3 model/potoo_model.py generate --correlators 12 --out tests/cases
 // [127:112] rng_epoch, [111:96] rng_chip, [95:80] rng_frac, [79:64] DLL_EARLY, [63:48] DLL_PROMPT, [47:32] DLL_LATE, [9:8] slip of the pass, [0] rng_lock
-000000cb9945016d0d810c2200000001
+000000cb9945016d0d810c2200000000
 000100cbaddf009309a9128d00000001
 000200cbbbc90008053115e100000001
 000300cbf65402a80fa80a6a00000001
diff --git a/tests/cases/workload/track.hex b/tests/cases/workload/track.hex
index 254fa41..63cddde 100644
--- a/tests/cases/workload/track.hex
+++ b/tests/cases/workload/track.hex
@@ -1,4 +1,4 @@
 // generated by: python3 model/potoo_model.py generate --correlators 12 --out tests/cases
 // [127:112] rng_epoch, [111:96] rng_chip, [95:80] rng_frac, [79:64] DLL_EARLY, [63:48] DLL_PROMPT, [47:32] DLL_LATE, [9:8] slip of the pass, [0] rng_lock
-000400878b6c016d09db088c00000001
+000400878b6c016d09db088c00000000
 0005008794cc015c0bb008c100000101
diff --git a/tests/cases/wrap/track.hex b/tests/cases/wrap/track.hex
index 278944d..0db229b 100644
--- a/tests/cases/wrap/track.hex
+++ b/tests/cases/wrap/track.hex
@@ -1,6 +1,6 @@
 // generated by: python3 model/potoo_model.py generate --correlators 12 --out tests/cases
 // [127:112] rng_epoch, [111:96] rng_chip, [95:80] rng_frac, [79:64] DLL_EARLY, [63:48] DLL_PROMPT, [47:32] DLL_LATE, [9:8] slip of the pass, [0] rng_lock
-00007ffe9945016d0d810c2200000001
+00007ffe9945016d0d810c2200000000
 00017ffeaddf009309a9128d00000001
 00027ffebbc90008053115e100000001
 00037ffef65402a80fa80a6a00000001
