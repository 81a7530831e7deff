Release 2.2
===========

Release 2.2 is the 130 MHz grade with its workload power cut by clock gating
in the RTL, with release 2.1's function, benches and footprint. Registers
that load under a common enable share a ``clk_gate`` (plan, section "Clock
gating by load enable"): 6 new gates in the partition (the correlators' dump
registers, four in the power accumulator, the MBIST engine) and 29 at the top
(28 in the pass control, register file, register port, MBIST controller, peak
search, result capture and sample ingress, and the MBIST engine). Every gate,
the four earlier ones included, takes its test enable from ``scan_en``. The
partition's clock tree puts each gate among its registers and aims each SRAM
clock at the mean arrival of its own wrapper registers, with the BIST clock
pins on the same lead branch. The top keeps release 2.1's tree scripts.

The release was made from a fresh clone of commit ``a47d73f`` with an empty
``build/``, on 8 threads, with the locked files beside the clone:

#. ``make signoff``: both levels to GDS, release 2.1 built from its commit
   ``8d5125f`` in a worktree for the frozen checks and the abstracts, the
   whole runs of ``potoo_corr_130lp`` and ``potoo_rng_130lp``, then every
   check across the levels.
#. ``signoff run ... --release`` of both configurations, each started once
   its whole run had passed (4 and 6 threads), and ``make drc-extras-top`` on
   the top's GDS beside them (2 threads).
#. ``make handoff`` and ``make footprint-compare`` against release 2.1's
   abstracts.

The power record (runs record `Sign-off power breakdown
<power_breakdown.rst>`__) was generated from this run's whole runs and from
release 2.1's, which ``make signoff-2-1`` made from ``8d5125f`` in the
development checkout (``SIGNOFF PASS`` for ``potoo_corr_130`` with 31 checks
and ``potoo_rng_130`` with 32, and every check across the levels passing in
release 2.1's worktree).

Verdicts
--------

``make signoff`` ran from 05:18 to 07:01 (103 minutes on 8 threads, beside
the release runs). It exits 2 because two of the project's checks across the
levels fail, ``spare-check`` and ``fill-timing`` (below); every other check
passes and every bad case fails as it must. Excerpts are in
``release_2_2_corr.txt``, ``release_2_2_top.txt`` and
``release_2_2_levels.txt``.

===========================  ===============================================  ================
Run                          Verdict                                          Time
===========================  ===============================================  ================
potoo_corr_130lp, whole      SIGNOFF PASS, 31 passed (N/A rebuilt, levels,    to 05:40, DRC
                             faults)                                          1018 s
potoo_rng_130lp, whole       SIGNOFF PASS, 32 passed (N/A rebuilt, faults)    05:40 to 06:16
potoo_corr_130lp, release    SIGNOFF PASS, 31 passed (N/A rebuilt, levels,    05:40 to 05:57
                             faults)
potoo_rng_130lp, release     SIGNOFF PASS, 32 passed (N/A rebuilt, faults)    06:16 to 06:52
checks across the levels     all pass but ``spare-check`` (top) and           06:16 to 07:01
                             ``fill-timing`` (top); every bad case fails as
                             it must (88 probe cases among them)
``make handoff``             exit 0, 13 views a level                         07:01
``make footprint-compare``   PASS at both levels against release 2.1          07:01
``make drc-extras-top``      PASS, 3 of 3 items                               06:16 to 07:28
===========================  ===============================================  ================

Both whole runs compared the lock and passed it, and met the locked goals:
``power_mw`` 15.851 of at most 17.0 and 72.837 of at most 80.0, the
outlines 1,569,282 and 8,782,937 um2, the pass in 1,055 cycles, MBIST in
10,256 and the telemetry in 6. The frozen check found 0 changes of ports,
pins, pin order and outline against release 2.1's layouts at both levels,
and ``make footprint-compare`` finds the same size, pins, pin shapes and
obstructions in both abstracts (only the pins' antenna data differ).
``make footprint-compare`` rebuilds the two abstracts in the hand-off folder
and left the other views out, so ``make handoff`` was run once more after
it (13 views a level again).

Power
-----

================================  =========  ===========  ===========  ======
Level (mW)                        Basis      Release 2.1  Release 2.2  Change
================================  =========  ===========  ===========  ======
``potoo_corr``, one partition     own bench       20.014       15.851  -20.8%
``potoo_corr``, one partition     replay          14.806       11.186  -24.5%
``potoo_rng``, own cells          either          14.889        9.435  -36.6%
``potoo_rng``, four partitions    own bench       94.945       72.837  -23.3%
``potoo_rng``, four partitions    replay          74.111       54.177  -26.9%
================================  =========  ===========  ===========  ======

The locked goals are met: 15.851 mW against at most 17.0 for the partition
and 72.837 mW against at most 80.0 for the top. On the replay basis the top
falls by 26.9%, against the 15% asked. The registers draw 16.70 mW less and
the clock network 5.43 mW less at the top with four partitions on the
own-bench basis. The power accumulator falls from 2.44 to 0.44 mW, the
correlators from 3.89 to 3.10 mW, the MBIST engine from 0.37 mW to nothing,
and among the top's own cells the pass control from 1.52 to 0.27 mW and the
register file from 0.99 to 0.09 mW. The SRAMs are signed off at 1.25 mW in
both releases, with the access estimate at 7.4 mW in both, so no saving is
credited to them.

At global route the same RTL gives 16.433 mW for the partition on its own
bench and 11.617 mW on the replay, and 75.218 / 55.953 mW for the top with
four partitions (``make power-stage``, parasitics estimated from the
placement, about 3% above the signed-off figures as on release 2.1's
partition). The ideas were judged on the routed layouts of development
builds with the sign-off power check and the replay, not each at global
route, since the stage figure was built alongside them.

What limits further savings: on the partition's own bench the code generator
and the correlator array are clocked on 97.5% of the edges, and a gate keyed
on ``smp_valid`` inside a pass would save nothing in the chip (design review,
finding P1). The telemetry stations (1.37 mW a partition, 2.23 mW at the top)
and the SRAM wrappers' registers load every cycle or must stay on the free
clock, and the sample buffers' and code-state table's wrappers are the
top's largest remaining units.

Timing
------

Signed-off slack at each level (ns; the worst of the modes that share it):

=============================  ===================  ===================
Check                          ``potoo_corr``       ``potoo_rng``
=============================  ===================  ===================
Setup, slow, func and mbist    +0.717 (SRAM read)   +0.067
Setup, slow, shift             +16.713              +2.050
Hold, fast, every mode         +0.074 (port         +0.254 (SRAM BIST
                               ``smp_i0``)          write enable)
Hold, slow, every mode         +0.308               +0.656
Release 2.1, setup / hold      +0.813 / +0.013      +0.515 / +0.180
=============================  ===================  ===================

Flat timing (``make flat-timing``): setup +0.067 ns and hold +0.324 ns at
the slow corner, hold +0.094 ns at the fast corner, the broadcast hop into
the partitions +1.079 ns (release 2.1: +0.555 and +0.013 ns, hop +1.586 ns).

With the fill seen (``make fill-timing``, router's extraction) the partition
keeps +0.578 ns of setup and +0.082 ns of hold, and its SRAM reads 0.736 ns.
The top's setup falls to -0.094 ns in ``func`` and ``mbist`` at the slow
corner (+0.019 ns on the same extraction without the fill), on the path from
``u_res_capture.corr[1]`` to ``u_code_dll.prompt_power[14]``. The result
capture's gate lies where the placer left it, 1.7 mm from its registers, so
their clock arrives about 0.25 ns after that of the capturing registers, and
the data path carries a hold buffer and single-drive repair buffers. The
top's SRAM reads keep 0.921 ns with the fill. This miss stands in
``signoff/pending`` (``project:fill-timing:potoo_rng``).

SRAM slack (``make sram-slack``): 0.717 ns in the partition and 0.930 ns at
the top, against 0.813 and 0.885 ns in release 2.1 and 0.4 ns required.

The banks' clock leads over their own wrapper registers are 0.959 and 0.964
ns at the slow corner on the sign-off parasitics (``make macro-lead``). In
release 2.1 they were 0.78 ns in the flat measure of ``make
clock-tree-compare``, and its BIST clock pins led by only 0.17 ns, because
the tree script detached only the pins named ``?_CLK`` and left the BIST
clocks on the register tree. The hold at the banks' BIST data
pins rises from +0.074 and +0.013 ns to +0.184 and +0.204 ns at the fast
corner, in every mode. The worst hold at any macro input is +0.173 ns in the
partition (``u_seg`` ``A_DIN``) and +0.254 ns at the top.

Clock trees
-----------

``make clock-tree-compare`` against release 2.1's whole runs, slow corner,
``func`` (mean insertion and skew at the registers, ns):

===============================  ===============  =========================
Clock or gate                    Release 2.1      Release 2.2
===============================  ===============  =========================
``clk``, all 14,607 registers    2.438 / 0.315    2.476 / 0.507
``clk`` in the partitions        2.417 / 0.133    2.440 / 0.208
``clk`` at the top               2.581 / 0.226    2.713 / 0.313
``hk_clk``                       0.509 / 0.015    0.384 / 0.015
``u_corr_gate`` (``u_corr0``)    2.392 / 0.049    2.414 / 0.018
``u_dump_gate``                                   2.413 / 0.012
``u_power_accum`` gates                           2.407 to 2.465 / at most
                                                  0.080
top's 28 new gates                                2.583 to 2.845 / at most
                                                  0.072
===============================  ===============  =========================

The partition's gates sit among their registers and each roots its own
subtree. The top keeps release 2.1's tree scripts, so its gates stay where
the placer put them (up to 1.7 mm from their registers for the result
capture's). With the partition's scripts at the top, which move the gates and
aim each SRAM at its own registers, a development build missed setup by
0.315 ns on the code-table read to ``u_corr3``, and with release 2.1's aim
and the gates moved it kept +0.108 ns but broke two slew limits. The skew
across all registers rises from 0.315 to 0.507 ns, within the clocks check.
The SRAM clocks arrive 0.91 to 0.92 ns before the banks' registers and 0.79
ns before the segment store's in the flat measure, against 0.78 and 0.88 ns
in release 2.1.

Cells and area
--------------

==========================  ===========  ===========
Figure                      Release 2.1  Release 2.2
==========================  ===========  ===========
Partition cells (logic)     16,591       15,817
Partition cell area         372,006 um2  367,568 um2
Partition registers         3,142        3,142
Top cells (logic)           8,936        8,056
Top cell area               267,450 um2  272,158 um2
Top registers               1,983        1,983
==========================  ===========  ===========

Spares (``make spare-check``): the partition's farthest cell lies 168.4 um
from a group (1.46% spares). At the top one cell, ``rebuffer5863``, lies
217.5 um from the nearest group against the 200 um rule (3.40% spares), so
the check fails at the top. The groups were not moved for the new netlist.
The miss stands in ``signoff/pending`` (``project:spare-check:potoo_rng``).

Scan: 48 chains, 14,551 flops, the longest 315, shift simulation passes at
both levels, and the capture simulation shows every one of the 9 gates of the
partition and the 66 of the top with its partitions changing the unloaded
chains when its enable is held at 0 (``make scan-capture``), while the same
run with ``SCE`` on ``scan_mode`` leaves them unchanged (``make
scan-capture-bad``). Static IR drop: 0.16% + 0.14% on ``VDD`` and 0.07% +
0.08% on ``VSS``. Antennas clean in both GDS (``make antenna-strict``).

Design files and constraints
----------------------------

Against release 2.1 (``git diff 8d5125f -- design.json designs
constraints``) the design files are unchanged, since the gates use the
existing ``clk_gate`` module and no new RTL file. The constraints change in
two comments only, of the ``shift`` files, which now say that the gates
follow their enables at the capture edge. The clocks, budgets, drivers and
loads are release 2.1's.

Not run or not met
------------------

* ``fill-timing``: the top's setup with the fill seen, -0.094 ns (above).
  Three layouts of the top missed it, and a scripted ECO on the routed top
  was not made in this release.
* ``spare-check``: one cell of the top 217.5 um from a spare group.
* The top's clock tree keeps release 2.1's scripts, so the top's gates are not
  moved to their sinks and its SRAMs are aimed at the mean of all registers,
  not at their own.
* The equivalence with release 2.1's RTL (``make equiv-2-1``) proves the dump
  path, the pass sequencer and the MBIST engines unit by unit, and ends
  not equivalent at the partition, at a bank's address while the bank is
  off: the power accumulator's stages now hold between bins where release
  2.1 loaded them. The top's level proof ends undecided. The locked benches,
  the gate probes and the four-state check stand in.
* The replay is cycle-accurate, without cell delays, and drives the
  partition with inputs that change 1 ps after the edge; the recording comes
  from the top at RTL.
* Not run on this build: ``make pin-tables``, ``make cell-plan``, ``make
  spare-map``, ``make density``, and the equivalence targets, which ran on
  development builds. ``make scan-map`` ran on it after ``make signoff``: the
  chain lengths are release 2.1's, and the first and last flops of the
  chains have changed, so ``doc/scan_chains.tsv`` is the map of release
  2.2.
