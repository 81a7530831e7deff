Release 2.4
===========

Release 2.4 repairs two faults of the top's RTL, in ``reg_port`` and
``pass_ctrl``, and lays the top out again from synthesis with release 2.3's
flow, constraints, limits, footprint and partition. The partition is not
touched: its synthesis netlist, final netlist and DEF equal release 2.2's
byte for byte (``make compare-2-2``).

The release was made from a fresh clone of commit ``15838fc`` with an empty
``build/``, on 8 threads, with the locked files beside the clone:
``make signoff`` built both levels to GDS, built release 2.2 from its commit
``a47d73f`` in a worktree and timed it by its own configurations, ran the
whole runs of ``potoo_corr_130lp`` and ``potoo_rng_130lp`` and then every
check across the levels (21:06 to 22:58). The clone was then brought to
``781cb37``, which adds the records, documents, the top's pending row's new
text and a comment of the Makefile and changes no build step, for a second
whole run of
``potoo_rng_130lp`` and ``make drc-extras-top``. A development build of the same commit,
made before it with the same thread count, gave DEFs equal to the release
run's byte for byte (both levels compared), and ``make power-replay``,
``make macro-lead`` after routing and on the sign-off parasitics, ``make
compare-2-2``, ``make footprint-compare``, the pictures and the chain map
were taken on it.

Faults and their repair
-----------------------

=======================  ===============================  =======================  =====================
Fault                    Cause and fix                    Release 2.3              Release 2.4
=======================  ===============================  =======================  =====================
A request whose answer   The core reset cleared           ``resets_core`` of the   ``resets_core`` passes
meets a core reset is    ``err_core`` and ``rdata_core``  locked bench: 38         at 7.692 and 8.695
acknowledged without     while ``hk_clk`` still saw the   failures at 7.692 ns     ns, on the RTL and on
``reg_err``, with        acknowledge synchronized         from offset 6 on (ID     the netlists (gate
``reg_rdata`` 0          before it. The answer            read as 0, unmapped,     simulation)
                         registers now have no reset,     read-only and refused
                         and their gate stays shut in a   requests carried out)
                         core reset
Every ``TRACK_START``    The bound 16 x 4 x C was cast    ``tracking`` at 16       ``tracking`` accepts
refused at 16            to ten bits, 0 at 16. It is      correlators fails on     ``TRACK_START`` at 16
correlators              compared in eleven bits          the refused start        and checks every
                                                                                   update
=======================  ===============================  =======================  =====================

No other register that the housekeeping side loads under a synchronized
qualifier is cleared by the core reset: the held request fields
(``hold_we``, ``hold_addr``, ``hold_wdata``) have no reset, and the
acknowledge and core-ready status are themselves the synchronized levels. No
other phase bound passes its width at 16 correlators: ``code_dll``'s pass and
index arithmetic works in ``int`` or in six bits up to 63, ``peak_search``'s
phase reaches 1,023 in ten bits, and the table read counts 1,024 entries
whatever the count.

The crossing reason of ``rdata_core`` and ``err_core`` in
``potoo_rng_130lp``, the crossing table of the timing budgets, the
integration notes (section "Clocks"), the plan's gate rule and table and the
interface specification (section "Register port") now say that the answer
holds through a core reset. The gate probes' reset rule for the answer gate
fails on an edge in core reset, and ``CLEAR_PORT_ANSWER_RESET``, which puts
the reset term and the clear back, fails it. The four-state check is
unchanged: the answer registers never were one of its domains, and it
passes.

Tests
-----

``tb/potoo_tb.sv`` is the locked bench, whose ``resets_core`` now sweeps a
core reset of the minimum length across each of the first 48 ``clk`` cycles
of a read of ``ID``, of ``LOCK_THRESH``, of the unmapped 0x30 and of a
refused ``DWELL_START``. On release 2.3's ``reg_port`` the run fails 38 times
at 7.692 ns, the first at offset 6. With the repair it passes at both
periods, in Verilator and in the sign-off command's bench and gate
simulation.

``make correlator-counts`` runs every run of the bench at 14 and at 16
correlators, from a copy of ``potoo_pkg`` with only the count changed and
the model's vectors for that count, at both periods:

================  ==========  ============  =======================================
Count             Runs        Passed        Listed misses
================  ==========  ============  =======================================
14 correlators    24          20            ``tracking`` and ``doppler``, each at
                                            both periods
16 correlators    24          20            the same
================  ==========  ============  =======================================

``tracking`` passes every check up to its lock-rule part, which checks that
the vectors give the comparisons of the 12-correlator scenario (``vectors:
the tracking scenario's prompt powers give the comparisons 1101...0111011``
at both counts). ``doppler`` expects ``TRACK_START`` refused at phase 768,
which lies inside the search at 14 and 16, and the rest of the run is not
judged there. ``make correlator-counts-bad`` restores the ten-bit bound:
``tracking`` at 16 fails at both periods on ``write of 0x2 to 0x2 refused``,
and at 12 correlators, where ``tracking`` passes, its listed miss fails the
sweep. Both targets run in CI.

The new sweep moved the top bench's later core resets, and none of them now
meets a bank read in flight (the strobe probe's ``with_read`` counts are 0
in every run of ``potoo_tb``). ``MUTANT_TOP_109``, the bank wrapper's capture
strobe without reset, passed every probe there, so its case now runs the
partition bench's ``resets``, whose resets meet two reads of each bank, and
fails ``a_strobe_in_reset`` on both banks.

Verdicts
--------

===========================  ===============================================  ================
Run                          Verdict                                          Time
===========================  ===============================================  ================
``make signoff``             exit 0: both whole runs OPEN (below), every      21:06 to 22:58
                             check across the levels passes and every bad
                             case fails as it must (94 probe cases among
                             them)
potoo_corr_130lp, whole      SIGNOFF OPEN, 30 passed, open: frozen (the       in make signoff
                             command's refusal, ``tool:`` row)
potoo_rng_130lp, whole       SIGNOFF OPEN, 30 passed, open: parasitics (a     in make signoff
                             split tie-low net and the fill, ``tool:`` row),
                             levels (the partition's verdict)
potoo_rng_130lp, whole,      SIGNOFF OPEN, 30 passed, the same open items,    23:02 to 23:32
again (``781cb37``)          with the pending row's new text
``make drc-extras-top``      PASS, 3 of 3 items (2,036 s on 4 threads)        23:02 to 23:36
``.ci/run`` (``9983789``)    38 passed, 0 failed, on a clean clone with an    22:27 to 23:01
                             empty home
``.ci/run`` (``9ba1643``)    38 passed, 0 failed, the same                    23:40 to 00:05
===========================  ===============================================  ================

Both whole runs compared the lock and passed it, and met the locked goals:
``power_mw`` 15.851 of at most 17.0 and 73.763 of at most 80.0, the
outlines 1,569,282 and 8,782,937 um2, the pass in 1,055 cycles, MBIST in
10,256 and the telemetry in 6. The partition's run is open on its frozen
check, which the command refuses ("frozen.start is the final layout itself")
since the partition is release 2.2's layout byte for byte. The top's run is
open on its levels check, which carries the partition's verdict, and on its
parasitics check: the command's extraction splits ``spare_g46_tielo_1_net``,
a spare group's tie-low net to seven unused spare inputs, where four Metal2
paths and a Via1 meet at (2112.960, 217.140) um, and every corner reports 1
of 17,259 nets with partial parasitics. The router writes every path of
that net without a junction, as it does for all nets, the GDS joins the
parts (LVS passes), and the router's own extraction gives all eight pins one
network. The top's ``tool:`` row of the parasitics check names it beside the
fill. An ECO that reroutes the net would clear the item; it was not made in
this release. Excerpts are in ``release_2_4_corr.txt``,
``release_2_4_top.txt`` and ``release_2_4_levels.txt``.

Timing
------

Signed-off slack at each level (ns; ``func`` and ``mbist`` share their
figures):

=============================  ===================  ===================  ===================
Check                          ``potoo_corr``       ``potoo_rng``        ``potoo_rng``,
                                                                         release 2.3
=============================  ===================  ===================  ===================
Setup, slow, func and mbist    +0.717 (SRAM read)   +0.802 (port         +0.852
                                                    ``tlm_in[48]``)
Setup, slow, shift             +16.713              +1.996               +2.517
Hold, fast, every mode         +0.074 (port         +0.170 (port         +0.193
                               ``smp_i0``)          ``scan_in[44]`` to
                                                    ``u_corr3``)
Hold, slow, every mode         +0.308               +0.520               +0.516
=============================  ===================  ===================  ===================

Flat timing (``make flat-timing``): setup +0.717 ns at the slow corner, on
the partition's own SRAM read, hold +0.324 ns at slow and +0.094 ns at fast,
the broadcast hop +2.464 ns. The code-state table's read into each
partition's ``seed_state`` pins keeps +4.111, +4.674, +4.586 and +3.948 ns
at slow and +0.652, +0.444, +0.515 and +0.670 ns of hold at fast, for
``u_corr0`` to ``u_corr3``.

With the fill seen (``make fill-timing``, router's extraction, with and
without the fill):

=====================  ==============  ==============  ==============  ==============
Scope, slow / fast     Setup without   Setup with      Hold without    Hold with
=====================  ==============  ==============  ==============  ==============
``potoo_corr``         +0.671          +0.578          +0.083          +0.082
``potoo_rng``          +0.805          +0.721          +0.140          +0.167
flat                   +0.671          +0.578          +0.096          +0.099
=====================  ==============  ==============  ==============  ==============

SRAM slack (``make sram-slack``, ``func`` and ``mbist``): partition 0.717
ns (``u_seg`` port B), top 1.056 ns (``u_buf0``); with the fill 0.736 and
1.077 ns. No hold buffer of the top sits within 0.2 ns of a setup limit
(``make hold-buffers``: 2,700 hold buffers, the worst setup through one
+0.759 ns, ``hold7881`` on the ``tlm_in[48]`` port path).

Clock trees
-----------

``make macro-lead`` (slow corner for the lead; every port's BIST clock pin
0.000 ns from its functional pin at slow and fast, at every stage):

=================  ===========  ===========  ===========  ===========
Macro              Lead, grt    Lead, route  Lead, sign-  Release 2.3,
                                             off          sign-off
=================  ===========  ===========  ===========  ===========
code-state table   1.115        1.062        1.124        1.164
``u_buf0``         1.366        1.269        1.336        1.110
``u_buf1``         1.188        1.079        1.157        1.557
``u_bank0``        0.911        0.956        0.959        0.959
``u_bank1``        0.922        0.960        0.964        0.964
``u_seg``          0.803        0.827        0.827        0.827
=================  ===========  ===========  ===========  ===========

The worst hold at any macro input on the sign-off parasitics is +0.300 ns at
the top (the code-state table's ``A_DIN``) and +0.173 ns in the partition
(``u_seg``'s ``A_DIN``), in all three modes at the fast corner.

``make clock-tree`` (``func``, no derates, slow corner; mean insertion and
skew at the registers, ns; release 2.3's figures from its runs record):

==============================  ===============  ===============
Clock, slow corner              Release 2.3      Release 2.4
==============================  ===============  ===============
``clk``, all registers          2.556 / 0.271    2.667 / 0.374
``clk`` in the partitions       2.559 / 0.150    2.674 / 0.152
``clk`` at the top              2.537 / 0.254    2.624 / 0.374
the same, without spare flops   2.538 / 0.213    2.628 / 0.374
``hk_clk``                      0.491 / 0.025    0.580 / 0.019
==============================  ===============  ===============

The top's skew misses the aim of 0.226 ns by more than in release 2.3: its
free registers start at 2.396 ns and the register file's gated groups end
at 2.769 ns. Each partition's register mean lies +0.036 to +0.073 ns after
the top's at slow and +0.010 to +0.040 ns at fast (``make clock-balance``
holds 0.1 ns). The tree step copied five gates (``u_reg_file``'s answer,
stage and track gates, ``u_res_capture.g_row[2]`` and ``u_smp_ingress``'s
count gate), so the scan capture sees 74 gates and copies at the top, as in
release 2.3.

Power, cells and checks
-----------------------

================================  =========  ===========  ===========
Level (mW)                        Basis      Release 2.3  Release 2.4
================================  =========  ===========  ===========
``potoo_corr``, one partition     own bench       15.851       15.851
``potoo_corr``, one partition     replay          11.186       11.186
``potoo_rng``, own cells          either          10.605       10.361
``potoo_rng``, four partitions    own bench       74.007       73.763
``potoo_rng``, four partitions    replay          55.347       55.103
================================  =========  ===========  ===========

The replay basis stays 25.6% below release 2.1's 74.111 mW, against 15%
asked. The top has 8,534 cells after synthesis (8,574), 8,033 logic cells,
18,322 placed cells and 296,812 um2 of cells (299,396), with 2,132.6 mm of
wire (2,079.4). Spares: the partition's farthest cell lies 168.4 um from a
group and the top's 166.9 um, also after the top's tree and global-route
repairs; the top's spares are 4.67% of its cells. Scan: 48 chains, 14,551
flops, the longest 315, shift and capture simulation pass at both levels.
Static IR drop: VDD 0.16% + 0.07%, VSS 0.07% + 0.09%. Antennas clean in both
GDS (``make antenna-strict``). Coverage: top 98.9% of lines and 97.9% of
branches, partition 99.7% and 99.5%; mutants top 86.7% (control 85%),
partition 93.3% (90%), with the survivors of release 2.3 (tb README). Gate
probes: every run passes, and all 94 bad cases fail as they must.

Not run or not met
------------------

* Both levels end ``SIGNOFF OPEN`` (above). The ``--release`` runs were not
  made, since the partition's frozen check keeps them from passing.
* The top's skew is 0.374 ns against the aim of 0.226 ns.
* The top's SRAMs lead their registers by 1.12 to 1.34 ns signed off,
  against 0.95 ns aimed.
* The top's spares are 4.67% of its cells, above the aim of 1 to 2%.
* At 14 and 16 correlators two runs of the bench are listed misses (above).
* Not run on this build: ``make pin-tables``, ``make cell-plan``, ``make
  spare-map``, ``make density``, ``make power-breakdown``, the equivalence
  targets, ``make clock-tree-compare`` (no release 2.3 build here) and the
  ``--release`` runs.
