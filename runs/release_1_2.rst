Release 1.2
===========

Release 1.2 changes the top's function in metal only, on release 1.1's
routed and filled top: ``rng_lock`` sets only when a loop update and the one
before it in the same tracking run both reach ``LOCK_THRESH``, and the
``ID`` register reads version 2 (interface specification, section "Lock
qualification"; design review, case E1). It was built from a fresh clone of
commit ``f34bbab`` with ``build/`` linked to an empty folder, on 8 threads,
with the locked limits beside the clone from the start, so every run
compared the lock.

``make signoff`` rebuilt release 1.0 and release 1.1 from their commits,
took both levels to GDS, made the ECO on release 1.1's top (``make eco``),
ran the whole sign-off of the partition and of the ECO's configuration
(``signoff/potoo_rng_eco1.toml``), and then the checks across the levels with
the ECO as the top and the ECO's own checks (``make eco-checks``). It ran
from 13:53 to 15:23 (90 minutes). The rebuilds, the flow of both levels and the ECO
took 6 minutes, the partition's whole run 13 minutes, the ECO's 32 minutes
(its DRC with density 1,894 s of them, beside the rest), and the checks 40
minutes.

The checks that the next commits added (``make eco-wire``, ``make
eco-compare``, the spare check's reach of each used spare, the picture) ran
on the same build after ``make signoff``, from a checkout of ``9412920``
in the same clone; they change no layout.

The ECO
-------

``flow/eco.tcl`` reads release 1.1's filled top (``6_1_fill.odb``), which
``make eco-start-check`` first holds against the rebuild of release 1.1: its
DEF (1,128,142 lines in 7 sections) and netlist (208,880 lines) equal
release 1.1's, with nothing ignored. The stage then joins eight spares:

=====================  ==================  ==========================================  ==================================
Spare cell             Kind                Use                                         Reach: cells on its nets, nearest
                                                                                       and farthest (um)
=====================  ==================  ==========================================  ==================================
``spare_g27_sdff_0``   ``sdfrbpq_1``       ``lock_prev``, on chain 2 ahead of          8 cells, 9.2 to 141.2
                                           ``rng_lock``
``spare_g27_invx4_0``  ``inv_4``           a leaf inverter of the loop's gated clock   7 cells, 29.7 to 110.2
``spare_g27_inv_0``    ``inv_1``           the comparison, from the comparator's       1 cell, 34.6
                                           inverted output
``spare_g27_nand2_0``  ``nand2_1``         comparison and ``lock_prev``, into          2 cells, 97.1 to 104.5
                                           ``rng_lock``'s cone
``spare_g27_aoi21_0``  ``a21oi_1``         ``lock_prev`` held while no update and no   5 cells, 99.3 to 370.9
                                           clear comes
``spare_g27_mux2_0``   ``mux2_1``          the update's select                         7 cells, 37.8 to 387.1
``spare_g27_xor2_0``   ``xor2_1``          an inverter, one input tied high            none but spares (the register and
                                                                                       the mux)
``spare_g19_aoi21_0``  ``a21oi_1``         the ``ID`` term into read data bit 9        13 cells, 32.4 to 846.1
=====================  ==================  ==========================================  ==================================

The reach is by cell centre, over every cell of the logic on any of the
spare's nets (``make spare-check``); the farthest cells sit on nets that were
already long (the update strobe, the loop's clear and, for group 19, a read
data term that runs across the register file). The ``ID`` term's old gate
output is left open, and its input to read data bit 8 goes to a tie to low of
group 19.

It takes the wires off 23 touched nets, routes them again with the router's
incremental global and detailed routing (0 violations, ``check_antennas``
clean), and refills the areas it cleared with the fill rules of Metal2 to
Metal5. The rerouted wire (``make eco-wire``): 2,776.5 um before, 4,248.2 um
after, +1,471.7 um; seven nets are new (``eco_lock_*``, 377.7 um together),
``spare_g27_tielo_2_net`` lost its last load and its wire, and the longest
growths are the update strobe ``_01375_`` (43.0 to 496.2 um) and the loop's
clear ``net5230`` (28.5 to 449.4 um).

=========  ============  ============  ============  ================
Layer      Removed       Before        After         Density after
=========  ============  ============  ============  ================
Metal1     0             (none)        (none)        38.69%
Metal2     5,216         154,322       154,428       41.95%
Metal3     3,252         130,565       130,642       42.78%
Metal4     5,018         155,902       155,853       48.60%
Metal5     10,461        145,055       145,416       50.72%
TopMetal1  0             17,298        17,298        41.04%
TopMetal2  0             17,159        17,159        42.91%
=========  ============  ============  ============  ================

Fill shapes are counted in the ECO's log; the densities are the kit's
density deck in the ECO's whole run. Release 1.1's top had Metal2 41.97%,
Metal3 42.78%, Metal4 48.61% and Metal5 50.73%.

The frozen check
----------------

Against release 1.1's DEF, in the ECO's whole run: 9 of 9 items pass.
Base layers, ports, pins, pin order and outline have 0 changes, and so do
TopVia1, TopMetal1, TopVia2 and TopMetal2, which the configuration's
``layers`` names: that key lists the layers that must not change, so the
ECO's layers, Metal1 to Metal5 and their vias, are left out of it. The goals
hold ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` at 0, and each is 0; ``nets_rerouted`` is 27 (the command
counts 4 more than the ECO's 23, not traced).

Whole runs, release runs and checks
-----------------------------------

==================  ============================  ============================  ==========
Configuration       Whole run                     Release run                   Release run
                                                                                time
==================  ============================  ============================  ==========
``potoo_corr``      SIGNOFF PASS (31 checks),     SIGNOFF PASS (31 checks)      13 minutes
                    13 minutes
``potoo_rng_eco1``  SIGNOFF PASS (32 checks),     SIGNOFF PASS (32 checks)                    42 minutes
                    32 minutes
==================  ============================  ============================  ==========

Both release runs started from the same layouts before ``make signoff`` had
finished, the ECO's after the partition's whole run, on 4 threads each.
Neither whole run found anything not applicable but ``rebuilt`` (no view is
listed), ``faults`` and, for the partition, ``levels``. Both leave out the
kit's extra DRC rules above 10,000 cells (the ECO's top has no run of its
own of them; release 1.1's top was clean in ``make drc-extras-top``).

``make signoff`` ended with exit 0: every check across the levels passed with
the ECO as the top, and every bad case failed as it must.

* Flat timing: setup +0.594 ns at slow in ``func`` and ``mbist``, +3.397 ns
  in ``shift``; hold +0.144 ns at slow and +0.060 ns at fast, as release
  1.1.
* IR sum: 0.24% on VDD (0.12 + 0.12) and 0.16% on VSS (0.06 + 0.10).
* Partition shape: 54.39% utilization, aspect 1.30.
* Stricter antennas: no marker at either level on the ECO's GDS.
* SRAM slack: 1.382 ns (partition) and 1.404 ns (top) in ``func`` and
  ``mbist``.
* Scan: 48 chains, 14,551 scan flops, longest 315, 143 spare registers off
  the chains and 1 joined (the ECO's register, on chain 2, 272 flops);
  shift through every chain passes.
* Broadcast 4 stages; the four-state reset check on the patched RTL; the
  probes over all 24 runs, the top's bench reading the patched vectors.
* The partition's views; the spare check (8 spares used, 3.19%, farthest
  cell 197.0 um from a group).
* Fill timing on the ECO's top: setup at slow 0.552 to 0.404 ns with the
  fill seen, hold at fast 0.201 to 0.220 ns, the same as release 1.1.
* ``make fill-extraction`` at both levels: the sign-off extraction gives
  137.840 pF over the partition's 21,455 nets and 355.867 pF over the ECO
  top's 16,307 nets with and without their 365,162 and 620,796 fill shapes,
  no net different; the router's gives 144.701 to 157.082 pF and 361.274 to
  375.638 pF.
* The ECO's own checks: the start check (above), the patched model's
  self-test and vectors, the patched bench on the frozen RTL (all six new
  failures seen), the proof of the ECO's netlist against the patched RTL
  (equivalent, scan held off) and against the frozen RTL (a difference
  found), the spare and scan checks with no spare named as used (both fail
  on the joined register), the changed-path table and its bad case.

Timing of the changed paths
---------------------------

``make eco-paths`` times the six endpoints in ``eco/endpoints.txt`` on
release 1.1's layout and on the ECO's: at the top on each whole run's
parasitics (release 1.1's from a ``--only parasitics,placement`` run of
``signoff/potoo_rng.toml`` on the rebuild), at the top and flat on the
router's extraction with the fill and without it, and flat on the sign-off
parasitics. Worst slack over the six endpoints, in ns, before and after:

=============================  ======  ======  ================  ================
Scope                          Mode    Corner  Setup             Hold
=============================  ======  ======  ================  ================
top, sign-off parasitics       func    slow    4.105 to 3.326    1.027 to 0.662
top, sign-off parasitics       func    typ     5.854 to 5.417    0.587 to 0.378
top, sign-off parasitics       func    fast    6.837 to 6.592    0.346 to 0.221
top, sign-off parasitics       shift   slow    4.314 to 4.314    1.027 to 0.662
top, sign-off parasitics       shift   fast    7.068 to 7.068    0.346 to 0.221
top, router, without fill      func    slow    4.066 to 3.303    1.036 to 0.658
top, router, without fill      func    fast    6.832 to 6.589    0.351 to 0.219
top, router, with fill         func    slow    4.010 to 3.204    1.047 to 0.661
top, router, with fill         func    fast    6.816 to 6.559    0.354 to 0.220
top, router, with fill         shift   slow    4.261 to 4.261    1.047 to 0.661
flat, sign-off parasitics      func    slow    4.105 to 3.326    1.027 to 0.662
flat, sign-off parasitics      func    fast    6.837 to 6.592    0.346 to 0.221
flat, router, without fill     func    slow    4.066 to 3.303    1.036 to 0.658
flat, router, with fill        func    slow    4.010 to 3.204    1.047 to 0.661
flat, router, with fill        func    fast    6.816 to 6.559    0.354 to 0.220
=============================  ======  ======  ================  ================

``mbist`` gives the figures of ``func`` at every corner and scope, and the
typical corner lies between the two. The whole table, 51 rows of worst
slack and every endpoint's slack in each, is in ``runs/release_1_2_paths.txt``.
Flat timing on the sign-off parasitics has the slow and fast corners only.
Every figure after the change is positive.

The setup loss is on ``rng_lock``'s data input, whose cone now holds the
joined NAND2 and the inverter before it (0.779 ns less at slow, func). The
hold loss is on its scan input, now driven by the joined register about
130 um away, which takes its clock from its own leaf inverter, instead of
by the chain's previous flop on a 3.8 um wire (1.027 to 0.662 ns at slow,
0.346 to 0.221 ns at fast); which of the two moved the hold was not traced. Read data bits 8 and 9 move by at most 2 ps. The joined register's
own inputs were constant before, so they have no slack before. In ``shift``
the clock is slower, so the worst of the six is read data bit 8, which does
not change.

The block's own figures do not move: setup +0.564 ns at the slow corner,
hold +0.219 ns at the fast corner (release 1.1: +0.564 and +0.218 ns), and
the flat figures of release 1.1 (setup +0.594 ns, hold +0.060 ns).

Hand-off and comparison with release 1.1
----------------------------------------

``make handoff`` of the ECO's top (``TOP_OUT=build/eco``, run
``release_1_2``) wrote the 13 views of each level with their manifests.
``make eco-compare`` against release 1.1's views:

* ``potoo_rng.lef``: the same file byte for byte (size, 386 pins and their
  shapes and data, one obstruction per layer).
* ``potoo_rng_MODE.sdc``: the same lines but for the header comments.
* Liberty, 774 arcs at each corner, none gone and none new. Changed by more
  than 1 ps: 615 at slow (4 over 0.1 ns, 36 from 0.01 to 0.1 ns, 575 below),
  607 at typical and 99 at fast; tables with other index points: 6, 4 and 8.
  ``rng_lock``'s clock-to-output changed by up to 7, 4 and 2 ps. The
  largest change is ``rng_frac[5]`` at slow (0.111 ns); which of the changes
  near it moved it was not traced.
* The partition's views are the same files but the GDS, whose bytes differ
  and whose shapes ``strmcmp`` finds equal.

What was not run or stays open
------------------------------

* The sign-off command's extraction counts no fill (above); its timing of
  the filled layouts is not a sign-off of the fill. ``signoff/pending``
  holds a row per configuration on ``parasitics``; under each the command
  notes that nothing fails. ``make fill-timing`` stands in.
* The kit's extra DRC rules were not run on the ECO's GDS; ``make
  drc-extras-top`` (80 minutes on 2 threads) was run on release 1.1's top
  only.
* ``make pin-tables``, ``make clock-tree``, ``make cell-plan``, ``make
  scan-map``, ``make images`` and ``make spare-map`` were not run on the
  release build; ``doc/scan_chains.tsv`` was made by ``make scan-map`` on a
  development build of the same ECO, whose DEF is the same file.
* The Liberty arcs that moved beyond ``rng_lock``'s were not traced to a
  cause.
* The command counts 27 rerouted nets where the ECO lists 23; the
  difference was not traced.
* The top's survivors on the patched RTL (18, 26, 28; 108 and 109 among the
  control mutants) were not put through the probes.
* Three of the new lock checks can fail on release 1.1's RTL only through
  updates 0, 3 and 8 of their runs.
