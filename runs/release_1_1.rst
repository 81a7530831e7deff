Release 1.1
===========

Release 1.1 adds spare cells and metal fill to both levels of release 1.0,
and keeps its function, ports, pin shapes and outline. It was built from a
fresh clone of commit ``9d2cd76`` with ``build/`` linked to an empty folder,
on 8 threads. ``make signoff`` rebuilt release 1.0 from its commit for the
frozen check, took both levels to GDS, ran the whole sign-off of both and
then the project's checks across the levels. It ran from 05:37 to 07:17 (100 minutes). The
release 1.0 rebuild and the flow of both levels to GDS took 5 minutes, the
partition's whole sign-off 17 minutes, the top's 44 minutes (its DRC with
density 38 of them), and the level checks 34 minutes. The whole runs
found no copy of the locked limits beside the clone and left the lock check
out as not applicable. The copy was put in place before the release runs,
which compared the lock and passed it.

Findings on the way
-------------------

These came from development runs on the working tree before the release.
Each led to a change that the release holds.

The sign-off command extracts with OpenRCX, which does not count fill. On the
partition its parasitics are the same to the last digit with and without the
365,162 fill shapes (``make fill-extraction``)::

  sign-off extraction (OpenRCX), without fill against with fill
  all 21455 nets                              137.840    137.840   1.000
  spef_compare: 0 of 21455 nets differ

  router extraction, without fill against with fill
  all 21455 nets                              144.701    157.082   1.086
  spef_compare: 21278 of 21455 nets differ

The router's extraction counts the fill as floating metal, so ``make
fill-timing`` times both levels and the flat design on it, with the fill and
without it, and the hand-off views come from it too.

The partition's first fill covered TopMetal2 whole. The abstract then
obstructed TopMetal2, and the top's grid stopped (PDN-0006, the partition's
TopMetal1 supply pins blocked by obstructions on TopMetal2). With the
obstruction taken out the top routed, but the partition's fill would have
met the top's straps. The partition now fills TopMetal2 only in lanes
between bands around the top's strap centres, and its abstract leaves
TopMetal2 open, as in release 1.0.

The spare groups were first placed after the last global placement, to
cover the cells placed then. Buffers that the clock tree and repair added
later landed up to 344.5 um from a group (a hold buffer beside a port whose
port buffer stood 560 um away, and a repeater on the telemetry wire in the
channel between two partitions). The groups are now placed at detailed
placement and cover the ports and the macros' pins as well. The farthest
cell is then 187.0 um from a group in the partition and 197.0 um at the top.

The top's frozen check found ``scan_out[7]`` 1.92 um from its release 1.0
place, after the partition's views had changed and the pin placer with them.
The top now places every port from ``flow/top/pins_release_1_0.tcl``, which
``scripts/pin_positions`` generates from release 1.0's DEF.

The top's electrical check found ``rebuffer5595``, a ``buf_1`` that the
timing repair at global route had put on a 1.2 mm wire to an SRAM's BIST
address, at 304.9 fF against 300 fF at the slow corner. A design repair now
follows that timing repair (``flow/route_repair.tcl``).

A keep-out of 1.0 um from the metal on Metal2 to Metal5, tried on an earlier
placement of the partition, cost 0.081 ns of setup at the slow corner
against 0.120 ns at 0.6 um, but left Metal2 at 35.8%, within a point of its
minimum. The keep-out stays at 0.6 um.

The sign-off bench allows at most 12 runs, so the new ``first_transfer``
test runs at the end of the ``registers`` run.

Whole runs and level checks
---------------------------

Both whole runs said ``SIGNOFF PASS``: the partition with 30 checks, the top
with 31, each with density in its DRC, the frozen check against release 1.0
and its record within 2% of ``runs/signoff.csv``. Every level check passed
and every bad case failed as it must: flat timing, IR sum (0.24% on VDD,
0.16% on VSS), partition shape, the stricter antennas (no marker at either
level), SRAM slack, scan check and shift (48 chains, 144 spare registers off
them), broadcast (4 stages), the four-state reset check, the probes over 24
runs, the partition's views, the spare check and the fill timing.

The layouts equal those of the development runs on the working tree at
``935c6ef``: the DEF of both levels is the same file, and every figure below
is the same.

Release runs
------------

``signoff run --release`` on the same layouts, at commit ``0771400``, which
adds only a check, documents and tools notes to the clone's ``9d2cd76``:

==============  =========================  ==========
Level           Verdict                    Time
==============  =========================  ==========
``potoo_corr``  SIGNOFF PASS (31 checks)   15 minutes
``potoo_rng``   SIGNOFF PASS (32 checks)   34 minutes
==============  =========================  ==========

A release leaves out the kit's extra DRC rules above 10,000 cells, so both
release runs hold the main rules and density. The partition's whole run holds
the extra rules too. The top's were run on the same GDS by ``make
drc-extras-top`` on the development build, whose GDS is the same: 862 rules
with density, no violation, 80 minutes on 2 threads
(``runs/drc_extras_top_04.txt``). ``make handoff`` then wrote the 13 views
of each level with its manifest (run ``release_1_1``), the top's three
Liberty views passing the views check, and ``make pin-tables``, ``make clock-tree``,
``make cell-plan``, ``make scan-map``, ``make images``, ``make spare-map`` and
``make compare-1-0`` ran on the same build.

Figures
-------

=====================================  =======================  =======================
Figure                                 ``potoo_corr``           ``potoo_rng``
=====================================  =======================  =======================
Die                                    1,421.76 x 1,103.76 um   5,897.28 x 1,489.32 um
Core                                   1,401.60 x 1,081.08 um   5,877.12 x 1,466.64 um
Cell area (own cells)                  373,275 um2              269,237 um2
Utilization as sign-off gives it       54.4%                    78.6%
Spare groups, spares, tie cells        25, 275, 125             44, 484, 220
Farthest cell from a group             187.0 um                 197.0 um
Setup slow, func and mbist             +1.101 ns                +0.564 ns
Setup slow, shift                      +18.27 ns                +3.397 ns
Setup typical / fast, func             +1.854 / +2.275 ns       +2.511 / +2.876 ns
Hold fast, every mode                  +0.060 ns                +0.218 ns
Hold slow / typical, func              +0.144 / +0.107 ns       +0.675 / +0.383 ns
SRAM paths, func, slow                 1.382 ns                 1.403 ns
IR drop VDD / VSS                      0.12% / 0.06%            0.12% / 0.10%
Power, workload, typical               17.75 mW                 84.31 mW
Scan chains, longest                   10, 315                  48 in all, 315
Mutants, all / control                 27 of 30 / 19 of 20      27 of 30 / 18 of 20
Coverage, lines / branches             100% / 100%              99.0% / 98.2%
=====================================  =======================  =======================

The sum of both levels' drop is 0.24% on VDD and 0.16% on VSS, against 3%.
Flat timing across both levels (``make flat-timing``, excerpt in
``runs/flat_timing_release_1_1.txt``) closes with setup +0.594 ns at the slow
corner in ``func`` and ``mbist`` (the sample broadcast into
``u_corr0/u_ingress``) and +3.396 ns in ``shift``, and hold +0.144 ns at slow
and +0.060 ns at fast (``u_corr3/u_seg`` ``A_BIST_WEN``). Release 1.0 had
+1.124 ns and +0.081 ns (``u_corr0/u_seg`` ``A_ADDR``).

Density after fill, from the kit's density deck (``make density``):

=========  ==============  ==============  ===========
Layer      ``potoo_corr``  ``potoo_rng``   Limits
=========  ==============  ==============  ===========
Activ      37.71           37.11           35 to 55%
GatPoly    25.52           26.72           at least 15%
Metal1     39.01           38.69           35 to 60%
Metal2     39.44           41.97           35 to 60%
Metal3     41.38           42.78           35 to 60%
Metal4     47.99           48.61           35 to 60%
Metal5     51.39           50.73           35 to 60%
TopMetal1  41.90           41.04           25 to 70%
TopMetal2  38.69           42.91           25 to 70%
=========  ==============  ==============  ===========

The fill's effect on timing, by the router's extraction with the fill and
without it (``make fill-timing``, worst slack in ns, the flat design between
registers):

==============  ===========  ================  ================  ================  ==============
Scope           Modes        Setup slow        Setup typical     Setup fast        Hold fast
==============  ===========  ================  ================  ================  ==============
``potoo_corr``  func, mbist  1.033 to 0.940    1.819 to 1.763    2.257 to 2.224    0.045 to 0.067
``potoo_corr``  shift        18.178 to 18.122  18.827 to 18.796  19.195 to 19.178  0.045 to 0.067
``potoo_rng``   func, mbist  0.552 to 0.404    2.565 to 2.573    2.931 to 2.937    0.201 to 0.231
``potoo_rng``   shift        3.345 to 3.311    5.497 to 5.479    6.681 to 6.670    0.201 to 0.231
flat            func, mbist  0.583 to 0.421    3.943 to 3.853    5.553 to 5.519    0.045 to 0.067
flat            shift        3.345 to 3.311    5.497 to 5.479    6.681 to 6.670    0.045 to 0.067
==============  ===========  ================  ================  ================  ==============

The fill costs setup at every corner but the top's fast and typical ones,
where the worst path does not change, and most at the slow corner (0.093 ns
in the partition, 0.148 ns at the top, 0.162 ns flat). It adds hold
everywhere. With the fill seen, the SRAM paths keep 1.332 ns (partition) and
1.451 ns (top), and the flat hold at the fast corner is +0.067 ns.

What was not run or stays open
------------------------------

* The sign-off command's timing does not see the fill (see above). The
  router's extraction stands in for it.
* The top's worst setup fell from +1.137 ns in release 1.0 to +0.564 ns, on
  the sample broadcast to ``u_corr0``, whose last stages drive about 0.2 pF
  each through ``inv_2`` cells that the timing repair placed. It was not
  improved for this release.
* The top's spares come to 3.19% of its other cells, above the aim of 1 to
  2%.
* No miss came from the fill, so no ECO stage on the routed and filled
  database was written. The one electrical miss found on the way
  (``rebuffer5595``) came from the top's repair, not from the fill, and was
  fixed in the flow ahead of detailed routing.
* Once, on a loaded machine, CI's partition bench through the sign-off
  command stopped with ``prlimit: failed to execute ...: Text file busy``
  while starting a mutant's run. The same step passed in every other run.
