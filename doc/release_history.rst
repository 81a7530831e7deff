POTOO-RNG release history
=========================

POTOO-RNG had three releases with the core clock at 115 MHz (8.695 ns at the
slow corner) before release 2.0, the 130 MHz grade. Release 2.1 keeps
release 2.0's layouts and corrects the benches. Release 2.2 cuts the 130 MHz
grade's workload power by clock gating. Release 2.3 rebuilds the top's layout
from its clock tree on, and the README gives its figures. Every release was built by one run on a fresh
clone with an empty ``build/``, and its runs record gives that run, its log
excerpts and what was not run. A figure marked with a release comes from
that release's run, and the last column of each table names the check that
made it.

Release 1.2 is rebuilt and signed off by ``make signoff-1-2``. It builds the
commit ``57ac4d7``, the last of release 1.2's work, whose layout sources
equal those of ``f34bbab``, in a worktree in ``build/release_1_2/src``, runs
the whole sign-off of ``potoo_corr`` and ``potoo_rng_eco1`` from the current
checkout, whose configurations point into that worktree, and then runs the
release's own checks there (``make -C build/release_1_2/src eco-checks``).
The release-only targets named below (``make eco-equiv``, ``eco-paths``,
``eco-wire``, ``eco-compare``, ``signoff-top`` and the rest) are those of
release 1.2's commit and run in its worktree. In the current checkout
``make eco`` builds the worktree's ECO, and ``make signoff-top-1-1`` signs
off release 1.1's top.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Change
     - Release runs
     - Runs record
   * - 1.0
     - ``d1b8e65``
     - The first release, without spare cells and metal fill
     - ``potoo_corr`` SIGNOFF PASS (30 checks), ``potoo_rng`` SIGNOFF PASS
       (31 checks)
     - `Release 1.0 <../runs/release_1_0.rst>`__
   * - 1.1
     - ``0771400``
     - Spare cells and metal fill at both levels
     - ``potoo_corr`` SIGNOFF PASS (31 checks), ``potoo_rng`` SIGNOFF PASS
       (32 checks)
     - `Release 1.1 <../runs/release_1_1.rst>`__
   * - 1.2
     - ``f34bbab``
     - ``rng_lock`` qualified over two loop updates and ``ID`` version 2, as
       a metal-only ECO of release 1.1's top
     - ``potoo_corr`` SIGNOFF PASS (31 checks), ``potoo_rng_eco1`` SIGNOFF
       PASS (32 checks)
     - `Release 1.2 <../runs/release_1_2.rst>`__
   * - 2.0
     - ``6b5e4cd``
     - The 130 MHz grade at both levels, with release 1.2's function and
       footprint
     - ``potoo_corr_130`` SIGNOFF PASS (31 checks), ``potoo_rng_130`` SIGNOFF
       PASS (32 checks)
     - `Release 2.0 <../runs/release_2_0.rst>`__
   * - 2.1
     - ``e186181``
     - The benches corrected at both grades, on release 2.0's layouts
     - ``potoo_corr_130`` SIGNOFF PASS (31 checks), ``potoo_rng_130``
       SIGNOFF PASS (32 checks)
     - `Release 2.1 <../runs/release_2_1.rst>`__
   * - 2.2
     - ``a47d73f``
     - The 130 MHz grade's workload power cut by clock gating, with release
       2.1's function, benches and footprint
     - ``potoo_corr_130lp`` SIGNOFF PASS (31 checks), ``potoo_rng_130lp``
       SIGNOFF PASS (32 checks)
     - `Release 2.2 <../runs/release_2_2.rst>`__
   * - 2.3
     - ``49e47ad``
     - The top rebuilt from its clock tree on, so that setup holds with the
       fill seen, the MBIST reads are timed from their own clock and every
       cell reaches a spare, with release 2.2's function, benches, footprint
       and partition
     - ``potoo_corr_130lp`` SIGNOFF FAIL (30 checks, the frozen check refused
       by the command), ``potoo_rng_130lp`` SIGNOFF FAIL (31 checks, on the
       partition's verdict); both whole runs SIGNOFF OPEN
     - `Release 2.3 <../runs/release_2_3.rst>`__

Release 1.0
-----------

Release 1.0 is commit ``d1b8e65``. It has no spare cells and no metal fill.
Its layouts and figures come from one run on a fresh clone of commit
``ee71526`` with an empty ``build/``: ``make signoff`` (both levels to GDS,
the whole sign-off of both and the project's checks across the levels, 86
minutes), then ``signoff run --release`` at both levels and ``make
handoff``. The layouts were built on ``ee71526``, and ``d1b8e65`` adds only
the regenerated chain map and the recorded figures. The release runs were
made on it. Both levels say ``SIGNOFF PASS`` in their release runs
(partition 30 checks, top 31 checks), with no pending item.

The run is recorded in runs record `Release 1.0
<../runs/release_1_0.rst>`__, with excerpts in ``runs/release_1_0_corr.txt``,
``runs/release_1_0_top.txt`` and ``runs/flat_timing_release_1_0.txt``.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Measured
     - Run
   * - Core clock, slow corner
     - 115 MHz (8.695 ns)
     - partition setup +1.309 ns, hold +0.075 ns (fast), top setup
       +1.137 ns, hold +0.183 ns (fast)
     - release 1.0, whole sign-off
   * - Setup and hold in func, shift, mbist
     - closed at both levels and flat
     - all 9 mode and corner pairs closed at both levels, flat setup
       +1.124 ns (func, mbist) and +2.178 ns (shift), hold +0.081 ns
     - release 1.0, ``make flat-timing``
   * - Functional SRAM setup slack with MBIST
     - at least 0.4 ns
     - 1.309 ns (partition), 1.137 ns (top)
     - release 1.0, ``make sram-slack``
   * - Pass length
     - at most 1,088 cycles
     - 1,055
     - bench ``workload`` (``FIGURE pass_cycles``)
   * - MBIST, 15 macros, March C-
     - within 25,000 cycles
     - 10,256, pass/fail per macro on ``MBIST_FAIL``, injected faults found
     - bench ``mbist``, ``mbist_fault``
   * - Telemetry crossing
     - at most 7 cycles
     - 6
     - bench (``FIGURE tlm_cycles``)
   * - Sample broadcast
     - at most 4 register stages
     - 4
     - release 1.0, ``make check-broadcast``
   * - Scan chains
     - at most 48, none over 400 flops
     - 48 chains, longest 315, 14,550 scan flops, shift through every chain
     - release 1.0, ``make check-scan scan-shift``
   * - Static IR drop
     - 3% per rail (1.5% a level)
     - partition 0.10%, top 0.07%, sum 0.17% (VDD) and 0.12% (VSS)
     - release 1.0, ``make ir-sum``
   * - Partition outline
     - at most 1,624,000 um2 (52%, 1.3:1)
     - 1,569,282 um2, 54.0%, 1.30
     - release 1.0, goals and ``make partition-shape``
   * - Top outline
     - at most 9,046,000 um2
     - 8,782,937 um2
     - release 1.0, goals
   * - DRC and LVS
     - clean
     - partition clean with the extra rules, top clean without them (as at
       a release), LVS passes at both
     - release 1.0
   * - Antennas across the partition edge
     - kit rule
     - no marker at either level with a diode counted only where joined
       below
     - release 1.0, ``make antenna-strict``
   * - Cells
     - about 78,000 (partition 16,000, top 14,000)
     - 98,901 placed (4 x 20,963 and 15,049), and the plan gives the
       corrected planned size of about 99,000 and why
     - release 1.0, ``make cell-plan``
   * - Bench mutants
     - 26 of 30 and 14 of 20
     - top 27 and 18, partition 27 and 19 (each by its own bench)
     - release 1.0
   * - Coverage
     - 90% of lines and branches
     - top 99.0% and 98.2%, partition 100% and 100%
     - release 1.0

``make release-1-0`` rebuilds the release's routed layouts and hand-off views
from a worktree of ``d1b8e65`` into ``build/release_1_0/`` (about 2.5 minutes
on 4 threads). Its DEF and netlists equal those of the release, and the
frozen checks of release 1.1 start from them. ``make compare-1-0`` compares
the hand-off abstracts of the current build with them.

Open at release 1.0
~~~~~~~~~~~~~~~~~~~

* The kit's extra DRC rules on the top's GDS had not ended in any session
  (``make drc-extras-top``). The kit's full deck runs flat on one core and
  derives 476 layers over the whole die before its first rule (runs record
  "DRC extras, top 02"). A release of over 10,000 cells leaves them out. The
  partition passed them in every run. They were later run on the release
  1.0 layouts and were clean (runs record "DRC extras, top 03").
* Metal density was unchecked at both levels, and the block held no metal
  fill. Release 1.1 added both.
* Surviving mutants: partition 12, 26, 29 and 100, top 18, 26, 28, 109 and
  110. The clock-gate mutants and bit 30 of the saturation test fail the
  probes of ``make check-probes``, which the sign-off bench may not hold. The
  late register-port acknowledge (18), the late ``first`` load (109), the
  bank capture register in reset (110) and the free-running twiddle counter
  (100) change nothing at the ports, and the testbench notes give each case
  that was run.
* In ``shift`` the reset input ``hk_rst_n`` bypasses its synchronizer, and
  the crossings check takes that entry on its reason without verifying it.
* Known weaknesses. The flow's SDC times ``scan_mode`` and ``scan_en`` at the
  core period, which buffers them more than any mode needs. ``TRACK_BASE``
  exists mainly so that a test can reach the loop's wrap in a few blocks.
  The top's timing model leaves out the bounds between ``clk`` and
  ``hk_clk``. The abstract obstructs every layer up to TopMetal2, so the
  chip joins the supply straps on TopMetal2, untried with a chip router. The
  probes' and the four-state check's domain lists are written by hand. The
  four SRAM models in ``tb/models`` repeat most of their code.

Release 1.1
-----------

Release 1.1 is commit ``0771400``. It adds spare cells and metal fill to both
levels and changes neither the function, the ports, the pin shapes nor the
outline, so it replaces release 1.0 in the chip with nothing else changed.
Its layouts and figures come from one run on a fresh clone with an empty
``build/``: ``make signoff``, then ``signoff run --release`` at both levels
and ``make handoff``. The layouts were built on ``9d2cd76``, and ``0771400``
adds only a check, documents and tools notes. The release runs were made on
it. Both levels say ``SIGNOFF PASS`` in their whole and release runs
(partition 30 and 31 checks, top 31 and 32), with the kit's density rules
and the frozen check against release 1.0 in.

The run is recorded in runs record `Release 1.1
<../runs/release_1_1.rst>`__, with excerpts in ``runs/release_1_1_corr.txt``,
``runs/release_1_1_top.txt`` and ``runs/flat_timing_release_1_1.txt``.

What changed since release 1.0:

* Spare cells in groups of eleven (NAND2, NOR2, AOI21, OAI21, two inverters,
  a buffer, MUX2, XOR2, the scan flop with reset and the clock gate), inputs
  tied, outputs open, off the scan chains, every standard cell within 200 um
  of a group (``make spare-check``). The plan, section "Spare cells", gives
  the content and the rule.
* Metal fill on Metal2 to TopMetal2 in the routed database of both levels,
  before the final extraction, and density checked at sign-off. The plan,
  section "Metal fill", gives the rules and the timing it costs.
* The first register transfer after a housekeeping reset is bounded in the
  interface specification and tested.
* The top places its ports from release 1.0's positions, and a design repair
  follows the timing repair at the top's global route.
* ``make release-1-0`` rebuilds release 1.0 from its commit, and each level's
  frozen check starts from that build.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Measured
     - Run
   * - Core clock, slow corner
     - 115 MHz (8.695 ns)
     - partition setup +1.101 ns, hold +0.060 ns (fast), top setup
       +0.564 ns, hold +0.218 ns (fast)
     - release 1.1, whole sign-off
   * - Setup and hold in func, shift, mbist
     - closed at both levels and flat
     - all 9 mode and corner pairs closed at both levels, flat setup
       +0.594 ns (func, mbist) and +3.396 ns (shift), hold +0.060 ns
     - release 1.1, ``make flat-timing``
   * - The same with the fill seen
     - closed
     - worst setup +0.404 ns (top), +0.421 ns (flat), hold +0.067 ns, by the
       router's extraction. The sign-off extraction does not see fill.
     - release 1.1, ``make fill-timing``
   * - Functional SRAM setup slack with MBIST
     - at least 0.4 ns
     - 1.382 ns (partition), 1.403 ns (top), with the fill seen 1.332 and
       1.451 ns
     - release 1.1, ``make sram-slack``, ``make fill-timing``
   * - Metal density
     - kit limits
     - every layer within them at both levels, Metal2, nearest its minimum
       of 35%, at 39.4% (partition) and 42.0% (top)
     - release 1.1, ``make density`` and the sign-off DRC
   * - Spare cells
     - about 1 to 2% of cells, within reach
     - partition 25 groups, 275 spares (1.31%), farthest cell 187.0 um, top
       44 groups, 484 spares (3.19%), 197.0 um
     - release 1.1, ``make spare-check``
   * - Drop-in for release 1.0
     - same ports, pins, pin order, outline
     - frozen check passes at both levels, and the abstracts differ only in
       pin antenna figures
     - release 1.1, ``make compare-1-0``
   * - Pass length
     - at most 1,088 cycles
     - 1,055
     - bench ``workload`` (``FIGURE pass_cycles``)
   * - MBIST, 15 macros, March C-
     - within 25,000 cycles
     - 10,256
     - bench ``mbist``, ``mbist_fault``
   * - Telemetry crossing
     - at most 7 cycles
     - 6
     - bench (``FIGURE tlm_cycles``)
   * - Sample broadcast
     - at most 4 register stages
     - 4
     - release 1.1, ``make check-broadcast``
   * - Scan chains
     - at most 48, none over 400 flops
     - 48 chains, longest 315, 14,550 scan flops, shift through every chain,
       144 spare registers off the chains
     - release 1.1, ``make check-scan scan-shift``
   * - Static IR drop
     - 3% per rail (1.5% a level)
     - partition 0.12%, top 0.12%, sum 0.24% (VDD) and 0.16% (VSS)
     - release 1.1, ``make ir-sum``
   * - Partition outline
     - at most 1,624,000 um2 (52%, 1.3:1)
     - 1,569,282 um2, 54.4%, 1.30
     - release 1.1, goals and ``make partition-shape``
   * - Top outline
     - at most 9,046,000 um2
     - 8,782,937 um2
     - release 1.1, goals
   * - DRC and LVS
     - clean
     - clean at both levels with density, and the top's extra rules clean in
       a run of their own on the same GDS
     - release 1.1, and the excerpt ``runs/drc_extras_top_04.txt``
   * - Antennas across the partition edge
     - kit rule
     - no marker at either level with a diode counted only where joined
       below
     - release 1.1, ``make antenna-strict``
   * - Cells
     - about 78,000
     - 101,382 placed with the spares (4 x 21,376 and 15,878), and the plan
       gives the corrected size
     - release 1.1, ``make cell-plan``
   * - Bench mutants
     - 26 of 30 and 14 of 20
     - top 27 and 18, partition 27 and 19
     - release 1.1
   * - Coverage
     - 90% of lines and branches
     - top 99.0% and 98.2%, partition 100% and 100%
     - release 1.1

``make release-1-1`` rebuilds release 1.1's layouts and views from its commit
in the same way as ``make release-1-0``, and is the start of release 1.2's
ECO. ``make signoff-top`` runs the whole sign-off of release 1.1's routed top
(``signoff/potoo_rng.toml``) by hand.

Open at release 1.1
~~~~~~~~~~~~~~~~~~~

* The sign-off command's extraction does not count metal fill. Its parasitics
  are the same with and without the 365,162 fill shapes of the partition
  (``make fill-extraction``), so its timing is that of the block without
  fill. The project's own timing on the router's extraction, which counts the
  fill, stands in (``make fill-timing``), and closes with the figures above.
  This is a limit of the sign-off command's extraction, so its timing of the
  filled block is not a sign-off of the fill.
* The top's worst setup at the slow corner fell from +1.137 ns in release
  1.0 to +0.564 ns. The path is the sample broadcast to ``u_corr0``, the
  farthest partition, whose last stages drive about 0.2 pF each through
  ``inv_2`` cells placed by the timing repair. It is closed, but a fix near
  it has less room than in release 1.0.
* The top's spare cells come to 3.19% of its other cells, above the aim of 1
  to 2%, because its cells lie thinly along a 5.9 mm band, at the ports and
  in the channels between the partitions, and every one must be within
  200 um of a group.
* Surviving mutants: partition 12, 26, 29 and 100, top 18, 26, 28, 109 and
  110. The clock-gate mutants, bit 30 of the saturation test, the bank
  capture register in reset (110) and the twiddle index counting between
  sets (100) each fail a probe of ``make check-probes``, which the sign-off
  bench may not hold. The late ``first`` load (109) cannot show, since a
  probe finds the pass flags never move during a pass at the top. The late
  register-port acknowledge (18) cannot show either. In ordinary transfers
  the acknowledge falls at least 13.9 ns before the next ``hk_clk`` edge, and
  after a housekeeping reset of the minimum length its late fall always
  comes while the port is still in reset. ``first_transfer`` asserts the
  bound that the interface specification now gives for the first transfer
  after the reset, and passes on the mutant as on the design (testbench
  notes, section "Probes").
* In ``shift`` the reset input ``hk_rst_n`` bypasses its synchronizer, and
  the crossings check takes that entry on its reason without verifying it.
* Known weaknesses. The flow's SDC times ``scan_mode`` and ``scan_en`` at the
  core period, which buffers them more than any mode needs. ``TRACK_BASE``
  exists mainly so that a test can reach the loop's wrap in a few blocks.
  The top's timing model leaves out the bounds between ``clk`` and
  ``hk_clk``. The abstract obstructs every layer up to TopMetal2, so the
  chip joins the supply straps on TopMetal2, untried with a chip router. The
  partition's TopMetal2 lanes follow the top's strap pitch and offset, which
  ``FILL_TM2_BANDS`` repeats by hand. The probes' and the four-state check's
  domain lists are written by hand.

Release 1.2
-----------

Release 1.2 is built from commit ``f34bbab``. Its records, documents and the
later checks' commits follow it and change no layout. It changes the top's
function in metal only, on release 1.1's routed and filled top. ``rng_lock``
sets only when a loop update and the one before it in the same tracking run
both reach ``LOCK_THRESH``, and the ``ID`` register reads version 2
(interface specification, section "Lock qualification", and design review,
case E1). The frozen RTL, bench and model stay as release 1.1 has them.
``eco/release_1_2.patch`` changes a copy of them, which the ECO's sign-off
configuration ``signoff/potoo_rng_eco1.toml`` reads (`Release 1.2 change
<../eco/README.rst>`__). Eight spare cells of groups 27 and 19 are joined to
the logic, 23 nets are routed again and the fill around them is taken off
and put back. No cell is added, removed, moved or resized, and the partition
is release 1.1's. Commit ``393066e``, after the release, applies the same
patch to the sources, so that the top's RTL, reference model, tracking
vectors and bench are release 1.2's.

Its layouts and figures come from one run on a fresh clone of ``f34bbab``
with an empty ``build/``: ``make signoff``, then ``signoff run --release`` of
the partition and of the ECO and ``make handoff`` of the ECO's top. The
checks that later commits added were run on the same build, from ``9412920``
for the wire, the spares' reach and the view comparison. The partition says
``SIGNOFF PASS`` in its whole and release runs (31 checks each), the ECO's
top in its whole run and its release run (32 checks each), with the kit's
density rules and the frozen check against release 1.1 in.

The run is recorded in runs record `Release 1.2
<../runs/release_1_2.rst>`__, with excerpts in ``runs/release_1_2_corr.txt``,
``runs/release_1_2_eco.txt`` and ``runs/release_1_2_paths.txt``.

.. image:: ../runs/potoo_rng_eco1_routed.png
   :alt: ECO of release 1.2

The picture shows the ECO's area around group 27 and ``rng_lock``, with the
wiring of the rerouted nets alone.

.. list-table::
   :header-rows: 1

   * - Target
     - Required
     - Measured
     - Run
   * - Lock qualification and ``ID`` version 2
     - the new tests pass on the patched RTL and the ECO's netlist, and fail
       on release 1.1's RTL
     - bench 16 of 16 and netlist simulation 24 of 24 in the ECO's whole
       run, and on the frozen RTL all six new failures seen
     - release 1.2, whole run and ``make eco-tests-bad``
   * - The ECO's netlist
     - equal to the patched RTL
     - proved equal with scan held off, and the same proof against the
       frozen RTL finds the difference
     - release 1.2, ``make eco-equiv eco-equiv-bad``
   * - Nothing but metal changed
     - no cell added, removed, moved or resized, and ports, pins, pin order,
       outline, base layers and TopVia1 to TopMetal2 unchanged
     - 0 of each, 9 of 9 frozen items, 27 nets rerouted by the command's
       count. The configuration's ``layers`` names the layers that must not
       change (TopVia1 to TopMetal2), which is how the command reads that
       key.
     - release 1.2, frozen check against release 1.1
   * - Core clock, slow corner
     - 115 MHz (8.695 ns)
     - top setup +0.564 ns, hold +0.219 ns (fast), as release 1.1, and the
       partition as release 1.1
     - release 1.2, whole sign-off
   * - The changed paths
     - closed
     - worst at the six changed endpoints, before and after: setup +4.105 to
       +3.326 ns (func, slow), hold +0.346 to +0.221 ns (fast), with the fill
       seen +4.010 to +3.204 ns and +0.354 to +0.220 ns, flat the same
     - release 1.2, ``make eco-paths``
   * - Spare cells used
     - from the groups near the change
     - 8 of 484: group 27's register, ``inv_4``, ``inv_1``, ``nand2``,
       ``a21oi``, ``mux2``, ``xor2`` and group 19's ``a21oi``, each within
       9.2 to 387.1 um of the logic on its nets (846.1 um on a net that was
       already long)
     - release 1.2, ``make spare-check``
   * - Rerouted wire
     -
     - 23 nets, 2,776.5 um before, 4,248.2 um after (+1,471.7 um)
     - release 1.2, ``make eco-wire``
   * - Fill
     - put back where taken off
     - removed on Metal2 to Metal5: 5,216, 3,252, 5,018 and 10,461 shapes.
       After: 154,428, 130,642, 155,853 and 145,416 (before 154,322,
       130,565, 155,902 and 145,055). TopMetal1 and 2 untouched. Density
       after: Metal2 41.95%, Metal3 42.78%, Metal4 48.60%, Metal5 50.72%.
     - release 1.2, ``make eco`` log and the whole run's DRC
   * - Scan chains
     - at most 48, none over 400 flops
     - the spare register on chain 2 ahead of ``rng_lock``: 272 flops
       instead of 271, 14,551 scan flops, longest 315
     - release 1.2, ``make check-scan scan-shift``
   * - Drop-in for release 1.1
     - same abstract and footprint
     - the hand-off LEF and the three SDC files are release 1.1's. The
       Liberty arcs are the same set, ``rng_lock``'s clock-to-output changed
       by up to 7 ps, others by up to 0.111 ns.
     - release 1.2, ``make eco-compare``
   * - Bench mutants
     - 26 of 30 and 14 of 20
     - 27 and 18 on the patched RTL
     - release 1.2, whole run
   * - Coverage
     - 90% of lines and branches
     - 99.0% and 98.2%
     - release 1.2, whole run

The ECO has make targets of its own:

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make eco``, ``make eco-checks``
     - Release 1.2's ECO on release 1.1's routed top into ``build/eco/``
       (`Release 1.2 change <../eco/README.rst>`__), and the checks across
       the levels with the ECO as the top and the ECO's own checks, on it
       alone
   * - ``make eco-equiv``
     - The ECO's netlist proved equal to the patched RTL
   * - ``make eco-tests-bad``
     - The new tests on the frozen RTL, which must fail
   * - ``make eco-paths``
     - The changed endpoints' slack before and after, at the top and flat,
       with the fill seen and without
   * - ``make eco-wire``
     - The rerouted nets' wire
   * - ``make eco-compare``
     - The hand-off abstract and Liberty arcs against release 1.1's

Open at release 1.2
~~~~~~~~~~~~~~~~~~~

* The sign-off command's extraction does not count metal fill. Its
  parasitics are the same with and without the fill (``make
  fill-extraction``, at both levels), so its timing is that of the block
  without fill and not a sign-off of the fill. The rows of
  ``signoff/pending``, one per configuration on the ``parasitics`` check and
  each with a reason that starts with ``tool:``, hold this open, and under
  them the command notes that nothing fails. The project's own timing on the
  router's extraction, which counts the fill, stands in (``make
  fill-timing``), and closes with the figures above.
* The kit's extra DRC rules, which the sign-off leaves out for a design of
  over 10,000 cells, were not run on the ECO's GDS (``make drc-extras-top``,
  80 minutes on 2 threads, was run on release 1.1's top and was clean).
* The top's Liberty views changed beyond ``rng_lock``'s arcs, most arcs by
  under 10 ps and a few by up to 0.111 ns. Which change near each path moved
  it was not traced.
* Three of the new lock checks can fail on release 1.1's RTL only through
  updates 0, 3 and 8 of their runs. The rest of those runs' lock checks pass
  on either RTL. The spare check had never checked the XOR2's output until
  release 1.2, when a joined XOR2 showed it, and it does now.
* The top's worst setup at the slow corner fell from +1.137 ns in release
  1.0 to +0.564 ns, on the sample broadcast to ``u_corr0`` (see release
  1.1).
* The top's spare cells come to 3.19% of its other cells, above the aim of 1
  to 2% (see release 1.1).
* Surviving mutants on the frozen RTL as at release 1.1. On the patched RTL
  of release 1.2 the sign-off draws other mutants. The top's survivors are
  18 (a constant inverted in the register port's acknowledge logic), 26 and
  28 (a clock gate's scan enable and a clock enable stuck at 1) among all,
  and 108 (the pass sequencer's ``first`` from an inverted ``start``) and 109
  (a correlator's reset stuck inactive, seen in a bank's ``read_done_q``)
  among the control mutants. None is in the lock logic. They were not put
  through the probes (release 1.2, the ECO's whole run).
* In ``shift`` the reset input ``hk_rst_n`` bypasses its synchronizer, and
  the crossings check takes that entry on its reason without verifying it.
* The known weaknesses are those of release 1.1.

Release 2.0
-----------

Release 2.0 is commit ``6b5e4cd``. It closes both levels at 130 MHz: ``clk``
at 7.692 ns in ``func`` and ``mbist`` at the slow corner and 40 ns in
``shift``, and ``hk_clk`` at 40 ns. Its RTL carries release 1.2's function,
and both levels keep release 1.2's footprint: the partition's ports and pins
as release 1.1 placed them, and the top's outline and pins. The partition was
implemented again at the new period, the sample broadcast got repeaters along
the spine (``flow/broadcast.tcl``), and the top's SRAM capture registers were
placed beside their macros (``flow/sram_capture.tcl``). The design review's
cases G1 to G3 hold the reasons.

Its layouts and figures come from one run on a fresh clone of ``6b5e4cd``
with an empty ``build/``: ``make signoff`` (94 minutes), the ``--release``
runs of ``potoo_corr_130`` and ``potoo_rng_130``, ``make handoff`` and the
comparison of the abstracts with release 1.2's. The whole runs gave the lock
as not applicable, because the clone had no copy of the locked files beside
it when ``make signoff`` began, and both release runs compared it and passed.
Setup at the slow corner was +0.813 ns in the partition and +0.515 ns at the
top, hold at the fast corner +0.013 and +0.180 ns, flat timing +0.555 and
+0.013 ns, and the broadcast hop into the partitions +1.586 ns. The sign-off
power on the workload at the typical corner was 94.95 mW against 84.31 mW at
115 MHz. The kit's extra DRC rules passed on the top's GDS (862 rules).

The run is recorded in runs record `Release 2.0
<../runs/release_2_0.rst>`__, with excerpts in ``runs/release_2_0_corr.txt``,
``runs/release_2_0_top.txt`` and ``runs/release_2_0_levels.txt``. The
placement study behind the broadcast and capture changes is in runs record
`130 MHz grade: placement and global route
<../runs/grade_130_place.rst>`__.

Open at release 2.0
~~~~~~~~~~~~~~~~~~~

* The partition's hold at the fast corner is +0.013 ns, at a bank's BIST
  data pins.
* Two bench runs took other stimulus than the bench's defaults to pass at
  7.692 ns: ``registers +first_transfer`` at an ``hk_clk`` of 40.1 ns, and
  ``resets_hk`` with seed 5. Their old forms were kept as misses.
* Three of release 1.2's lock checks could fail on release 1.1's RTL only
  through updates 0, 3 and 8 of their runs.
* The sign-off extraction counts no metal fill, the top's spares are 3.23% of
  its cells, top mutant 18 survives, and ``hk_rst_n`` bypasses its
  synchronizer in ``shift``, as before.

Release 2.1
-----------

Release 2.1 is commit ``e186181``. It keeps release 2.0's layouts and
corrects the benches, whose causes of failure at 7.692 ns lay in the bench.
The random traffic of ``resets_hk`` predicts every request as the interface
specification decides it, from ``rng_mode`` and the registers read before
and after it, and draws ``MBIST_START`` too. ``first_transfer`` sweeps the
phase between the clocks itself, by lengthening one low phase of ``hk_clk``
in each housekeeping reset. The lock checks reach every order of two updates
against the threshold, and release 1.1's lock rule now fails ``tracking`` at
11 updates instead of 7. The design files run every run with ``hk_clk`` at
40 ns and its own seed, ``make seed-sweep`` runs every run of both benches at
7.692 and 8.695 ns with seeds 1 to 8 in CI, and ``make bench-misses`` is gone.
No design fault was found, so no layout source changed. Release 1.2 keeps its
own bench in its own commit.

Its layouts and figures come from one run on a fresh clone of ``e186181``
with an empty ``build/`` and the locked files beside it: ``make signoff`` (78
minutes), the ``--release`` runs of both configurations, ``make handoff``,
``make footprint-compare`` and ``make compare-2-0``. Both levels say
``SIGNOFF PASS`` in their whole and release runs (31 and 32 checks), every
check across the levels passes with each bad case failing, and the DEF and
the synthesized and final netlists of both levels equal those of release 2.0
rebuilt from its commit. The figures equal release 2.0's. The mutants of both
levels leave the same survivors as before (top 18, 26, 28, 108 and 109,
partition 12, 26, 29 and 100), which the probes answer but for top 18.

The run is recorded in runs record `Release 2.1 <../runs/release_2_1.rst>`__,
with excerpts in ``runs/release_2_1_corr.txt``, ``runs/release_2_1_top.txt``
and ``runs/release_2_1_levels.txt``. The sign-off power of both grades is
split by class, unit and clock gate in runs record `Sign-off power breakdown
<../runs/power_breakdown.rst>`__.

Release 2.2
-----------

Release 2.2 is commit ``a47d73f``. It gates the clocks of registers that
load under a common enable, in the RTL: the correlators' dump registers, the
power accumulator's stages, word, old word and results, and the MBIST engine
in the partition, and at the top the pass control, register file, register
port, MBIST controller, peak search, result capture and sample ingress. The
SRAM wrappers' registers and the spare flops stay on the free clock. Every
gate takes its test enable from ``scan_en``, the four earlier gates included,
so that scan capture observes its enable. The partition's clock tree puts
each gate among its registers and aims each SRAM clock at its own wrapper
registers, with the BIST clocks on the lead branch, which raises the hold at
the banks' BIST data pins above the +0.013 ns of release 2.1. The top keeps
release 2.1's tree scripts. The benches, the design files and the clocks,
budgets, drivers and loads of the constraints are release 2.1's.

Its figures come from one run on a fresh clone of ``a47d73f`` with an empty
``build/`` and the locked files beside it: ``make signoff``, the
``--release`` runs of ``potoo_corr_130lp`` and ``potoo_rng_130lp``, ``make
handoff``, ``make footprint-compare`` against release 2.1's abstracts and
``make drc-extras-top``. The power falls from 20.01 to 15.85 mW in the
partition and from 94.95 to 72.84 mW at the top with four partitions, each
counted at its own run, and on the replay basis from 74.11 to 54.18 mW.
Release 2.1 is rebuilt and signed off from ``8d5125f`` by ``make
signoff-2-1``, through ``potoo_corr_130`` and ``potoo_rng_130``, whose paths
lead into its worktree.

The run is recorded in runs record `Release 2.2 <../runs/release_2_2.rst>`__,
with excerpts in ``runs/release_2_2_corr.txt``, ``runs/release_2_2_top.txt``
and ``runs/release_2_2_levels.txt``, and the power in runs record `Sign-off
power breakdown <../runs/power_breakdown.rst>`__.

Release 2.3
-----------

Release 2.3 is commit ``49e47ad``, with records added after it. It keeps
release 2.2's function, benches, constraints, limits, footprint and
partition, whose synthesis netlist, final netlist and DEF equal release
2.2's byte for byte (``make compare-2-2``). The top is laid out again from
its clock tree on (plan, section "Top clock tree"). Every SRAM port's BIST
clock pin hangs on the port's lead branch with its functional pin, each SRAM
is aimed at its own registers, each clock gate sits among its registers,
five gates whose registers lie in groups over 500 um apart are copied, one
per group, and the result row has a gate for each partition in the RTL,
enabled by that partition's own ``res_valid``. Each partition's clock pin is
delayed until its registers' mean meets the top's, the code-state table's
read into the partitions rides the broadcast's repeaters, the top repairs
setup to a derived 0.6 ns margin and long nets to a 0.8 ns slew, and its
spare groups also cover the long nets.

Its figures come from one run on a fresh clone of ``bf6576e`` with an empty
``build/`` and the locked files beside it: ``make signoff``, then, in the
same clone brought to ``49e47ad`` (which adds the pending row of the
partition's frozen check, the top's recorded figures and documents, and
changes no input of the build), the whole and ``--release`` runs of
``potoo_corr_130lp`` and ``potoo_rng_130lp``, ``make footprint-compare``
against release 2.2's abstracts and ``make handoff``, and ``make
drc-extras-top`` beside them. The top's setup is +0.852 ns signed off and +0.917
ns with the fill seen (release 2.2: +0.067 and -0.094 ns), every cell lies
within 168.9 um of a spare group, and the BIST clock pins arrive with their
functional pins. The sign-off command refuses the partition's frozen check,
because the partition is release 2.2's layout itself, so both whole runs end
``SIGNOFF OPEN`` and both ``--release`` runs ``SIGNOFF FAIL`` on that one
item, every other check passing (runs record `Release 2.3
<../runs/release_2_3.rst>`__).

Release 2.4
-----------

Release 2.4 repairs two faults of the top's RTL and lays the top out again
from synthesis, with release 2.3's flow, constraints, limits, footprint and
partition, whose netlists and DEF stay release 2.2's byte for byte. The
register port's answer registers no longer clear at a core reset: in
releases up to 2.3 a request whose answer met a core reset, about 15 to 23
``clk`` cycles into the request, could be acknowledged without ``reg_err``
and with ``reg_rdata`` at 0, because the housekeeping side still saw the
acknowledge synchronized before the reset. Now such a request is answered
with ``reg_err`` (0 for a read) or with the core's own answer. The
``TRACK_START`` phase bound is formed in eleven bits: at 16 correlators it
was 0 in ten, and every ``TRACK_START`` was refused. The bench now runs at
14 and 16 correlators as well (``make correlator-counts``).

Its figures come from ``make signoff`` on a fresh clone of ``15838fc``
(runs record `Release 2.4 <../runs/release_2_4.rst>`__).

Erratum: MBIST reads of releases 1.2, 2.1 and 2.2
-------------------------------------------------

In ``mbist`` an SRAM port reads on its BIST clock pin (``A_BIST_CLK`` or
``B_BIST_CLK``), as the kit's simulation model has it, but the kit's Liberty
gives the ``A_DOUT`` and ``B_DOUT`` arcs from ``A_CLK`` and ``B_CLK`` only.
Where a port's BIST clock pin arrives after its functional pin, sign-off
times the MBIST read that much too early, so the read's real setup slack is
the reported slack less the lag. Up to release 2.2 the tree scripts detached
only the pins named ``?_CLK`` from the clock net, and the BIST clock pins
stayed on the register tree. Release 2.2's partition already hangs them on
the lead branch. Release 2.3 does so at the top as well.

The lag below is the reading port's BIST pin arrival less its functional
pin arrival at the slow corner, and the reported slack is the worst setup
slack of the port's ``DOUT`` paths in ``mbist`` at the slow corner (``make
mbist-errata``). Releases 2.1 and 2.2 are measured on their sign-off
parasitics (flat clock tree, ``make clock-tree``, and ``make sram-slack``).
No sign-off run of release 1.2 is kept, so its figures come from the flow's
extraction of its layouts with its own 8.695 ns constraints (``make
macro-lead LEAD_STAGE=route`` and ``make sram-slack-route``). On releases 2.1
and 2.2 that basis came within 0.045 ns of the sign-off basis. The segment
store reads on both ports in MBIST, port A in the first sweep and port B in
the second.

=========  ==============  ================  ======  ========  =========
Release    Level           Macro, port       Lag     Reported  Corrected
=========  ==============  ================  ======  ========  =========
1.2        ``potoo_corr``  ``u_bank0``, A    0.615   1.670     1.055
1.2        ``potoo_corr``  ``u_bank1``, A    0.615   1.629     1.014
1.2        ``potoo_corr``  ``u_seg``, A      0.560   1.508     0.948
1.2        ``potoo_corr``  ``u_seg``, B      0.557   1.343     0.786
1.2        top (ECO)       ``u_code_table``  0.875   2.866     1.991
1.2        top (ECO)       ``u_buf0``        0.957   1.470     0.513
1.2        top (ECO)       ``u_buf1``        0.907   1.647     0.740
2.1        ``potoo_corr``  ``u_bank0``, A    0.607   0.830     0.223
2.1        ``potoo_corr``  ``u_bank1``, A    0.597   0.823     0.226
2.1        ``potoo_corr``  ``u_seg``, A      0.705   0.827     0.122
2.1        ``potoo_corr``  ``u_seg``, B      0.705   0.813     0.108
2.1        ``potoo_rng``   ``u_code_table``  1.207   2.216     1.009
2.1        ``potoo_rng``   ``u_buf0``        1.071   0.885     -0.186
2.1        ``potoo_rng``   ``u_buf1``        1.148   1.222     0.074
2.2        ``potoo_corr``  ``u_bank0``, A    0.000   1.028     1.028
2.2        ``potoo_corr``  ``u_bank1``, A    0.000   0.987     0.987
2.2        ``potoo_corr``  ``u_seg``, A      0.000   0.739     0.739
2.2        ``potoo_corr``  ``u_seg``, B      0.000   0.717     0.717
2.2        ``potoo_rng``   ``u_code_table``  1.178   2.264     1.086
2.2        ``potoo_rng``   ``u_buf0``        1.370   1.493     0.123
2.2        ``potoo_rng``   ``u_buf1``        1.121   0.930     -0.191
=========  ==============  ================  ======  ========  =========

All figures are in ns. At speed, the MBIST read of ``u_buf0`` in release 2.1
and of ``u_buf1`` in release 2.2 misses setup at the slow corner, and release
2.1's partition keeps 0.108 to 0.226 ns, under the 0.4 ns SRAM margin. A chip
that took release 2.1 or 2.2 should run its MBIST below 130 MHz at the slow
corner, or accept that those macros can fail it there without a fault.
Release 1.2 keeps every read positive, the least being ``u_buf0`` at
0.513 ns. The correction takes the whole lag. Traced path by path, the clock
path that the BIST pin shares with the capture register gives back 0.02 to
0.12 ns of it, which leaves the two misses at -0.173 ns (release 2.2) and
-0.091 ns (release 2.1).
