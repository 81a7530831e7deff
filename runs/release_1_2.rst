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

Traced after the release
------------------------

Two figures of the ECO's drop-in comparison were left untraced when release
1.2 was made. The frozen check of the ECO's whole run counts 27 nets rerouted
against release 1.1's top, where the ECO's own list in its log (``eco.log``)
has 23. The Liberty views of the top, compared as release 1.2's ``make
eco-compare`` does, moved 615, 607 and 99 arcs by more than 1 ps at the slow,
typical and fast corners, up to 0.111 ns at ``rng_frac[5]`` (slow), while
``rng_lock`` moved by at most 7 ps. Both were traced on release 1.2's own
databases. The release build holds the ECO's layout and log in
``build/eco``, its whole run in ``build/signoff_full_eco``, the rebuild of
release 1.1 in ``build/release_1_1`` and the ECO's hand-off views in
``build/handoff_eco``. Head builds the same folders in release 1.2's
worktree, under ``build/release_1_2/src/build/``.

The trace is run eco_trace_01. It ran from a clone of ``9412920`` with the new
scripts added and ``build/`` holding links to the release build's folders::

  make eco-reroutes eco-reroutes-bad eco-arcs eco-arcs-bad \
    HANDOFF=build/handoff_eco ECO_TRACE=<own folder> THREADS=4

``ECO_TRACE`` (by default ``build/eco/trace``) was set to a folder of its own
so that the release build was only read. The run took 79 seconds on 4
threads. Both bad cases failed as they must, and both traces passed. The
check that the sessions write the hand-off views again was seen to fail once,
with release 1.1's views given as the ECO's (``HANDOFF=build/release_1_1/handoff``).
``scripts/lib_compare`` on the two hand-offs and ``scripts/reroute_check`` on
the flow's own DEFs were run by hand. So were two figures below, taken from
the trace's views with the functions of ``scripts/arc_trace``: the 482 arcs
that move only at large clock transitions, and the fill's share of each arc's
move.

Head carries the same scripts and bad cases, and its targets of the same
names (``flow/eco_trace.mk``) read release 1.2's build in the worktree. The
ECO, release 1.1's rebuild, the ECO's whole run and its hand-off views are
found through ``TRACE_ECO``, ``TRACE_START``, ``TRACE_SIGNOFF`` and
``TRACE_HANDOFF``, and the trace is written into ``TRACE_OUT``
(``build/release_1_2/trace``), outside the release build. The same run is
therefore the following in head::

  make eco-reroutes eco-reroutes-bad eco-arcs eco-arcs-bad THREADS=4

``make signoff-1-2`` runs ``make eco-reroutes eco-arcs`` after the release's
own checks. It does not make release 1.2's hand-off of the ECO, so ``make
eco-arcs`` first runs the worktree's ``make handoff`` with the ECO's layout
and database as the top when ``TRACE_HANDOFF`` holds no views. The failing
case of the view check above is
``TRACE_HANDOFF=build/release_1_2/src/build/release_1_1/handoff`` in head.
``make ci`` runs both bad cases.

Head's targets were run once on the release build as run eco_trace_02, from
a clone of ``bf9fb5a`` with ``TRACE_ECO``, ``TRACE_START``,
``TRACE_SIGNOFF`` and ``TRACE_HANDOFF`` set to the release build's folders
and ``TRACE_OUT`` to a folder of its own. It took 76 seconds on 4 threads.
Both bad cases failed as they must, both traces passed, and the view check
failed again with release 1.1's views given as the ECO's. The reports are
those of eco_trace_01 but for one line. At the typical corner without fill,
the data part of ``rng_epoch[3]`` is +0.6 ps in eco_trace_02 and +0.7 ps in
eco_trace_01. The script of eco_trace_01 took an arc's rise and fall tables
in an order that changed from run to run, and followed the first when both
moved alike. It now takes rise first. No figure of this section changes.

Rerouted nets: 27 against 23
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The frozen check counts a net as rerouted when its shapes on any layer differ
between the two DEFs it writes, and it counts the metal fill as one net.
``scripts/reroute_check`` reads the same two DEFs of the ECO's whole run
(``frozen/start.def`` and ``frozen/final.def``) with a reader of its own,
finds exactly 27 such nets and gives each its reason:

=======================  ======  ===============================================================
Nets                     Count   Reason
=======================  ======  ===============================================================
the ECO's list           23      pins changed or new, and rerouted by release 1.2's ``flow/eco.tcl``
``fill``                 1       23,947 fill shapes cleared on Metal2 to Metal5 and 24,442 placed
``_00692_``              1       moved by the detailed router's repair, pins unchanged
``net5116``              1       moved by the detailed router's repair, pins unchanged
``net5414``              1       moved by the detailed router's repair, pins unchanged
=======================  ======  ===============================================================

::

  net                          pins            shapes  from a listed net  cause
  _00692_                      same             -1 +9            0.00 um  rerouted by the router's repair at (2509.92 202.58) (2510.49 224.70), nearest _01375_
  net5116                      same             -1 +9            0.00 um  rerouted by the router's repair at (2492.64 220.50) (2518.56 221.34), nearest _07949_
  net5414                      same             -5 +5            0.84 um  rerouted by the router's repair at (2490.72 316.26) (2520.00 316.82), nearest clknet_4_10__f__00733_
  reroute check: 27 nets with other wiring (1 fill, 23 listed, 3 repair), 0 written differently
  reroute check: the frozen check counts 27

The ECO took the wires off the 23 nets alone. The detailed router's first
pass left four violations, a spacing violation on each of Metal2, Metal3 and
Metal4 and a short on Metal2, and its second pass cleared them. The three
untouched nets that moved all lie where the ECO's new wires run, near group
27::

  [INFO DRT-0199]   Number of violations = 4.
  Metal Spacing        1      1      1
  Short                1      0      0
  [INFO DRT-0199]   Number of violations = 0.

``_00692_`` (the sample buffer's ``A_DOUT[23]``) ran on Metal2 through the
new pin access of ``spare_g27_mux2_0/X`` at (2509.79, 216.30), and now hops
over it on Metal4 between y 215.04 and 217.56. ``net5116`` passed the new
Via2 and Via3 of ``clknet_4_10__f__00733_`` at (2504.64, 221.76) on Metal3,
and now jogs to y 220.50. ``net5414`` had its Via3 and Via4 0.84 um from the
clock net's moved Via4, and the stack moved 2.4 um along x. Their pins are the
same, and every change lies within 1 um of a listed net's wire in plan.

The 23,947 fill shapes removed are the sum of ``eco.log``'s counts on Metal2
to Metal5, and the 495 more placed are the sum of its differences between
the counts before and after. No net was renamed, no tie net was split or
joined outside the list (the tie of ``spare_g19_tielo_0_net`` to
``_09103_/C1`` is listed), and no net's DEF text differs where its wiring does
not. The flow's own DEFs, ``top/6_1_fill.def`` of release 1.1's rebuild
against the ECO's ``6_1_fill.def``, give the same 27 nets, so the way the
check writes its DEFs adds nothing. The count is therefore 23 listed nets, 3
nets of the router's repair and the fill.

The ECO's list, and with it release 1.2's ``make eco-wire`` and the picture
of the rerouted nets, leaves out the three repaired nets. ``make
eco-reroutes`` now fails on a net whose pins changed but which the list
lacks, on a wiring change more than 10 um from every listed net, and on a
count other than the frozen check's.

Liberty arcs of the top's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views are written alike. ``scripts/arc_paths.tcl`` sets up a session as
``flow/handoff_timing.tcl`` does, and it wrote each of the six top views of
both releases again to the byte. An extraction alone on each release's
database wrote both nominal SPEF files again to the byte. The partition's
Liberty views and the constraints of the views are the same files in both
hand-offs.

The count of 615 arcs comes from how the views are compared, not from how they
are written. ``scripts/lib_compare`` takes the largest change anywhere in a
table, and the clock transition of a table runs to 2.5 ns. There, a change of
0.5 ps in the clock root's delay becomes 2.4 ps (``tlm_out[71]``, slow), and
482 arcs at the slow corner move 1.0 to 2.9 ps at such corners of their
tables alone. It also compares values by position, while the writer picks each
arc's own index points: 115 arcs at the slow corner have other index points in
the two views.
At typical, ``rng_chip[6]``'s rise transition moves 173 ps by position and
0.04 ps at the same loads. ``scripts/arc_trace`` compares tables at the same
index points and at the operating point (no transition at the clock and the
inputs, 0.02 pF at the outputs, as the constraints set them):

========================================================  =====  =====  =====
Arcs moved by more than 1 ps (eco_trace_01)               slow   typ    fast
========================================================  =====  =====  =====
By table position (release 1.2's ``make eco-compare``)    615    607    99
At the same index points                                  615    605    97
At the operating point                                    133    114    84
Both extracted without fill, by position                  108    108    105
Both extracted without fill, operating point              108    108    102
========================================================  =====  =====  =====

For each arc that moved at the operating point, the trace takes the worst
path to or from its port, edge by edge, in both sessions, splits the change
into the clock path and the data path, and names the stage that changed most.
At the slow corner:

====================================================  ====  ==========  =======================
Stage that changed most                               Arcs  Largest ps  Without fill
====================================================  ====  ==========  =======================
``rng_frac`` register outputs (``net2681`` and more)  18    +110.9      18, up to +115.5
``clkbuf_4_10__f__00733_``, the loaded clock net      26    +34.3       26, up to +37.4
``clkbuf_0__00733_``, root of the gated clock         58    +5.5        60, up to +7.4
others, data paths and the clock root ``clk``         31    +7.3        4, up to +10.8
====================================================  ====  ==========  =======================

::

  arc                                           point ps  grid ps  clock ps  data ps  largest stage change
  rng_frac[5] clk rising_edge                     +110.9   +110.9      +3.4   +113.0  data at u_code_dll.rng_frac[5]$_SDFFE_PP0P_/Q +86.2 ps, net2681 162.7 to 202.3 fF
  rng_frac[13] clk rising_edge                    -100.3   -102.2      +3.4   -108.8  data at u_code_dll.rng_frac[13]$_SDFFE_PP0P_/Q -81.1 ps, net2674 199.2 to 161.5 fF
  rng_frac[9] clk rising_edge                      +47.7    +47.7      +3.2    +46.9  data at u_code_dll.rng_frac[9]$_SDFFE_PP0P_/Q +37.9 ps, net2685 223.7 to 242.0 fF
  rng_epoch[9] clk rising_edge                     +34.3    +34.4     +20.3    +15.7  clock at clkbuf_4_10__f__00733_/Y +11.2 ps, clknet_4_10__f__00733_ 100.1 to 119.1 fF

The columns are the change at the operating point and at the same index
points, then the clock and data parts of the worst path. The loads are those
of the slow corner's session.

The largest moves have a cause that was not among those suspected: coupling
between wires that the ECO rerouted and neighbours that it did not touch. The
ECO joined ``net2685``, the output of the ``rng_frac[9]`` register, to
``spare_g19_aoi21_0/A2`` for read data bit 9, so the whole net was rerouted.
It left its track beside ``net2674`` and ``net2680`` (``rng_frac[13]`` and
``[4]``) for one beside ``net2681`` and ``net2675`` (``rng_frac[5]`` and
``[14]``). The coupling moves with it, and the fill changes it by about 1 fF
(``scripts/spef_coupling`` on the hand-off's nominal SPEF files, and on
both extracted without fill)::

  net                          to                                  before fF   after fF   change
  net2681                      all                                    138.12     173.52   +35.40
                               ground                                  64.11      57.86    -6.25
                               net2685                                  0.11      57.68   +57.56
  net2674                      all                                    170.77     137.06   -33.71
                               ground                                  57.46      65.65    +8.19
                               net2685                                 58.21       0.00   -58.21

  without fill
  net2681                      all                                    128.67     164.99   +36.32
                               net2685                                  0.11      57.68   +57.56
  net2674                      all                                    162.95     127.07   -35.87
                               net2685                                 58.21       0.00   -58.21

``rng_frac[9]`` itself moves by its new pin and its new route. In the same way
the rerouted ``net5230`` now runs beside ``clknet_0__00733_`` (4.85 fF of
coupling, 1.78 fF more in all without fill), which delays the whole gated
clock of ``code_dll`` by 3.4 ps at the slow corner. That accounts for
``rng_lock``'s 7.3 ps, 3.7 ps of clock and the rest at its own output.

Of the suspected causes:

* The extra load on the clock leaf is real and accounts for the 26 arcs of
  ``rng_epoch``, whose registers hang below ``clkbuf_4_10__f__00733_``. The
  spare ``inv_4``'s input (10.6 fF at slow) and the wire to it (7.6 fF
  nominal) add 19 fF to that net, its stage takes 11.2 ps more and its leaf
  5.4 ps more, and the clock latency of those registers rises by 20 ps. It
  is not the cause of the largest moves.
* The refill changes the clock root ``clknet_0_clk`` by -0.63 fF, all of it
  to ground, which is where the router's extraction puts the fill (+0.04 fF
  without fill). That is 0.5 ps at the operating point, but it is what moves
  the 482 arcs at the 2.5 ns end of the clock transition. Without fill none of
  them moves. At the operating point 25 arcs move only with the fill, up to
  7.1 ps (``scan_out[2]``), and the fill shifts the move of every arc that
  moved by -7.5 to +5.6 ps.
* A view written differently is ruled out, as shown above.

Release 1.2's views are therefore not timing-equal to release 1.1's, and the
chip must time with release 1.2's. ``rng_frac[5]`` moves 0.111 ns later at
the slow corner against a slack of +2.992 ns on its output budget in the
views' own session (``eco_slow.rpt`` of the trace).

What was not run or stays open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Three arcs at the slow corner are not shown by their worst paths:
  ``scan_out[25]``, ``[34]`` and ``[44]`` move -4.7 ps in the timing group
  without a condition, where the worst paths move -0.6 ps. They move only
  with the fill, and their tables have other index points. The cause was not
  found.
* The trace follows the worst path of each port and edge alone. A change on
  another path to the same port, and the clock's own arcs
  (``minimum_period`` moved -1.6 ps at fast), are listed but not traced.
* Why 115 arcs get other index points with the fill and only 4 to 6 without
  it was not looked into.
* The share of the inverter's pin and of its wire in the loaded clock net was
  not separated by a run of its own.
* The timing of the three repaired nets' own paths, outside the view arcs, was
  not looked at beyond release 1.2's ``make eco-paths``, which does not name
  them.
* The frozen check itself was not run again. Its DEFs and report of the
  ECO's whole run were read as they stand.
* Head's ``make eco-reroutes`` and ``make eco-arcs`` have not been run with
  their own paths, on release 1.2's build in the worktree, and neither has
  the worktree's ``make handoff`` that ``make eco-arcs`` runs when the ECO's
  views are missing, nor ``make signoff-1-2`` with the trace in it.

The kit's extra DRC rules on the ECO's GDS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's whole run leaves out the kit's extra DRC rules, as the top's does.
They were run afterwards on the ECO's GDS of this release's build (the
fresh clone of ``f34bbab`` above), with the ECO's configuration less
``extra_rules = false`` and with patience 4, the sign-off command's DRC
alone on 2 threads, as head's ``make drc-extras-top
DRC_EXTRAS_CONFIG=signoff/potoo_rng_eco1.toml
DRC_EXTRAS_PARTITION=build/release_1_2/src/build/signoff_full_corr`` runs
them. It started at 16:22 and ended at 17:39 (4,588 s for the check)::

  PASS  drc          3 of 3 items passed, 4588 s
  gds/wires: 0 shapes of the database are missing from the GDS
  gds/cells: 0 cells differ between the GDS and the database
  deck: ran 862 KLayout rules, density
  black boxes, not checked inside: potoo_corr (passed in build/signoff_full_corr/report.json)

As in every whole run, the partitions are black boxes that their own run
passed and the SRAMs are the kit's black boxes.

Rebuilt from release 2.0's checkout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once the current sources carried release 1.2's function, release 1.2 was
rebuilt and signed off by ``make signoff-1-2 THREADS=4`` on a fresh clone of
``a492e07`` with an empty ``build/``, from 18:30 to 20:26 (117 minutes, exit
0). The worktree of ``57ac4d7`` built both levels, releases 1.0 and 1.1 and
the ECO, and the whole runs were made from the clone::

  SIGNOFF PASS potoo_corr: 30 passed; not applicable: lock, rebuilt, levels, faults
  SIGNOFF PASS potoo_rng_eco1: 32 passed; not applicable: rebuilt, faults
  reroute check: 27 nets with other wiring (1 fill, 23 listed, 3 repair), 0 written differently
  reroute check: PASS
  arc trace slow / typ / fast, with and without fill: PASS

The worktree's own checks (``eco-checks``, 30 bad cases failing as they
must) and ``make eco-reroutes eco-arcs`` all passed. The partition's whole
run gives ``lock`` as not applicable because the clone had no copy of the
locked files beside it when that run began; the copy was in place before the
ECO's run, which compares it and passes.
