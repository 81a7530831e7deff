Release 2.3
===========

Release 2.3 lays the top out again from its clock tree on, with release
2.2's function, benches, constraints, limits, footprint and partition. It
closes release 2.2's three faults at the top at their cause: setup with the
fill seen (-0.094 ns), a repair buffer 217.5 um from the nearest spare group,
and the SRAMs' BIST clock pins left on the register tree, which timed the
MBIST reads up to 1.37 ns too early (plan, section "Top clock tree"; design
review C1 to C5).

The release was made from a fresh clone of commit ``bf6576e`` with an empty
``build/``, on 8 threads, with the locked files beside the clone:

#. ``make signoff``: both levels to GDS, release 2.2 built from its commit
   ``a47d73f`` in a worktree and timed by its own configurations, the whole
   runs of ``potoo_corr_130lp`` and ``potoo_rng_130lp``, then every check
   across the levels (09:17 to 10:47).
#. ``make drc-extras-top`` on the top's GDS beside it (2 threads).
#. The clone brought to ``49e47ad``, which adds the pending row of the
   partition's frozen check (below), the top's sign-off figures in
   ``runs/signoff.csv`` that the record check compares, and documents, and
   changes no input of the build. The whole runs again, the ``--release``
   runs of both configurations, ``make footprint-compare`` against release
   2.2's abstracts and ``make handoff``.

After the run, on the same build: ``make power-replay``, ``make macro-lead``
at each stage, ``make clock-tree-compare`` against releases 2.2 and 2.1
(their release clones' whole runs), ``make scan-map`` and the pictures.

Verdicts
--------

===========================  ===============================================  ================
Run                          Verdict                                          Time
===========================  ===============================================  ================
``make signoff``             exit 2: both whole runs FAIL (below), every      09:17 to 10:47
(``bf6576e``)                check across the levels passes and every bad
                             case fails as it must
potoo_corr_130lp, whole      SIGNOFF OPEN, 30 passed, open: frozen (the       10:47 to 10:59
                             command's refusal, ``tool:`` row)
potoo_rng_130lp, whole       SIGNOFF OPEN, 31 passed, open: levels (the       10:59 to 11:30
                             partition's verdict)
potoo_corr_130lp, release    SIGNOFF FAIL, 30 passed, failed: frozen          11:30 to 11:40
potoo_rng_130lp, release     SIGNOFF FAIL, 31 passed, failed: levels          11:40 to 12:12
``make footprint-compare``   PASS at both levels against release 2.2          12:12
``make handoff``             exit 0, 13 views a level                         12:12
``make drc-extras-top``      PASS, 3 of 3 items (3,759 s on 2 threads)        09:42 to 10:45
===========================  ===============================================  ================

Both whole runs compared the lock and passed it, and met the locked goals:
``power_mw`` 15.851 of at most 17.0 and 74.007 of at most 80.0, the
outlines 1,569,282 and 8,782,937 um2, the pass in 1,055 cycles, MBIST in
10,256 and the telemetry in 6. Every other check of both levels passes. The
``--release`` runs fail on the same single item, since nothing may be open
there. ``make footprint-compare`` finds the same size, pins, pin shapes and
obstructions in both abstracts as in release 2.2's (only the top's pins'
antenna data differ).

The first whole runs ended ``SIGNOFF FAIL``: the command refused the
partition's frozen check, and the top's record check found its figures
unrecorded (setup +0.852 against +0.067 ns, cell area 299,396 against
272,158 um2). The second pair, with the pending row and the record, ended
``SIGNOFF OPEN`` on the frozen check alone. Every check across the levels
passed in the first run, and every bad case failed as it must (94 probe
cases among them). Excerpts are in ``release_2_3_corr.txt``,
``release_2_3_top.txt`` and ``release_2_3_levels.txt``.

The partition is release 2.2's, equal byte for byte (``make compare-2-2``:
``corr/synth.v``, ``corr/final.v`` and ``corr/final.def`` equal). Its frozen
start is release 2.2's layout, so the command reports "frozen.start is the
final layout itself" and does not run the check. The pending row says so;
``make compare-2-2`` and ``make footprint-compare`` stand in. The top's
frozen check finds 0 changes of ports, pins, pin order and outline against
release 2.2's top.

Release 2.2's faults
--------------------

==========================  ============================  ====================  ====================
Fault (check)               Cause and fix                 Release 2.2           Release 2.3
==========================  ============================  ====================  ====================
Setup with the fill seen    The row gate 1.7 mm from its  top and flat -0.094   top +0.917 ns, flat
(``fill-timing``)           registers, a hold buffer on   ns, from              +0.578 ns (the
                            the setup path, a 0.4 ns      ``u_res_capture``     partition's own
                            margin. Gates among their     ``.corr[1]``          path)
                            registers, partitions
                            balanced, 0.6 ns margin,
                            0.8 ns slew
Farthest cell from a spare  A repair buffer in a gap of   217.5 um              168.9 um
(``spare-check``)           the spine. The groups also    (``rebuffer5863``)    (``hold9328``)
                            cover the long nets
MBIST read at the top       ``A_BIST_CLK`` on the         ``u_buf1`` -0.191 ns  ``u_buf1`` +1.307
(``macro-lead``,            register tree, 1.12 to 1.37   corrected             ns, lag 0.000 ns
``sram-slack``)             ns late. Every clock pin of
                            a port on its lead branch
==========================  ============================  ====================  ====================

Timing
------

Signed-off slack at each level (ns; ``func`` and ``mbist`` share their
figures):

=============================  ===================  ===================  ===================
Check                          ``potoo_corr``       ``potoo_rng``        ``potoo_rng``,
                                                                         release 2.2 / 2.1
=============================  ===================  ===================  ===================
Setup, slow, func and mbist    +0.717 (SRAM read)   +0.852 (port         +0.067 / +0.515
                                                    ``tlm_in[71]``)
Setup, slow, shift             +16.713              +2.517               +2.050
Hold, fast, every mode         +0.074 (port         +0.193 (port         +0.254 / +0.180
                               ``smp_i0``)          ``scan_in[26]`` to
                                                    ``u_corr1``)
Hold, slow, every mode         +0.308               +0.516               +0.656
=============================  ===================  ===================  ===================

Flat timing (``make flat-timing``): setup +0.717 ns at the slow corner, on
the partition's own SRAM read, hold +0.324 ns at slow and +0.094 ns at fast,
the broadcast hop +2.629 ns (release 2.2: +0.067, +0.094 and +1.079 ns). The
code-state table's read into each partition's ``seed_state`` pins keeps
+4.304, +4.926, +4.950 and +4.339 ns at slow, and +0.668, +0.449, +0.427
and +0.601 ns of hold at fast, for ``u_corr0`` to ``u_corr3``. Release
2.2's attempt with the partition's tree scripts at the top missed this read
by 0.315 ns into ``u_corr3``: the table's capture register drove 2.6 mm of
wire through single repair buffers, and the top's registers were clocked
about 0.27 ns after the partitions'. With the seed state on the broadcast's
repeaters and the partitions balanced, the worst of the four reads keeps
+4.304 ns.

With the fill seen (``make fill-timing``, router's extraction, with and
without the fill):

=====================  ==============  ==============  ==============  ==============
Scope, slow / fast     Setup without   Setup with      Hold without    Hold with
=====================  ==============  ==============  ==============  ==============
``potoo_corr``         +0.671          +0.578          +0.083          +0.082
``potoo_rng``          +0.891          +0.917          +0.140          +0.164
flat                   +0.671          +0.578          +0.096          +0.099
=====================  ==============  ==============  ==============  ==============

Setup is at the slow corner and hold at the fast corner, in ``func`` and
``mbist`` alike; the typical corner lies between. The SRAM reads keep 0.736
ns in the partition and 1.099 ns at the top with the fill.

SRAM slack (``make sram-slack``, ``func`` and ``mbist``): partition 1.028,
0.987, 0.739 and 0.717 ns (``u_bank0``, ``u_bank1``, ``u_seg`` ports A and
B), top 2.313, 1.107 and 1.307 ns (code-state table, ``u_buf0``,
``u_buf1``). With every BIST clock pin on its port's branch, the MBIST reads
are the same figures.

No hold buffer of the top sits within 0.2 ns of a setup limit (``make
hold-buffers``: 2,819 hold buffers, the worst setup through one +0.833 ns;
release 2.2: 2,799, the worst +0.067 ns through ``hold8838`` on the path that
failed with the fill).

Clock trees
-----------

``make macro-lead`` (slow corner for the lead, fast for hold; every port's
BIST clock pin 0.000 ns from its functional pin at both corners, at every
stage):

=================  ===========  ===========  ===========
Macro              Lead, grt    Lead, route  Lead, sign-
                                             off
=================  ===========  ===========  ===========
code-state table   1.161        1.119        1.164
``u_buf0``         1.124        1.064        1.110
``u_buf1``         1.621        1.498        1.557
``u_bank0``        0.911        0.956        0.959
``u_bank1``        0.922        0.960        0.964
``u_seg``          0.803        0.827        0.827
=================  ===========  ===========  ===========

The worst hold at any macro input is +0.279 ns at the top (the code-state
table's ``A_DIN``) and +0.173 ns in the partition (``u_seg``'s ``A_DIN``),
in all three modes at the fast corner, on the sign-off parasitics.
The aim is 0.95 ns at the top and 0.9 ns in the partition. ``u_buf1`` leads
by 0.6 ns more than aimed, because the tree script's placement estimate
priced the 1 mm branch to it about 0.7 ns above its routed delay.

``make clock-tree-compare`` (``func``, no derates; mean insertion and skew
at the registers, ns):

==============================  ===============  ===============  ===============
Clock, slow corner              Release 2.1      Release 2.2      Release 2.3
==============================  ===============  ===============  ===============
``clk``, all registers          2.438 / 0.315    2.476 / 0.507    2.556 / 0.271
``clk`` in the partitions       2.417 / 0.133    2.440 / 0.208    2.559 / 0.150
``clk`` at the top              2.581 / 0.226    2.713 / 0.313    2.537 / 0.254
the same, without spare flops   2.582 / 0.226    2.715 / 0.313    2.538 / 0.213
``hk_clk``                      0.509 / 0.015    0.384 / 0.015    0.491 / 0.025
==============================  ===============  ===============  ===============

Each partition against the top's registers (flat mean less the top's mean,
ns; ``make clock-balance`` holds 0.1 ns):

=========  ===============  ===============  ===============  ===============
Copy       Release 2.2,     Release 2.3,     Release 2.2,     Release 2.3,
           slow             slow             fast             fast
=========  ===============  ===============  ===============  ===============
u_corr0    -0.289           +0.019           -0.180           +0.023
u_corr1    -0.227           +0.005           -0.114           +0.004
u_corr2    -0.320           +0.024           -0.141           +0.030
u_corr3    -0.256           +0.041           -0.078           +0.048
=========  ===============  ===============  ===============  ===============

Each partition pin takes one ``buf_4`` in front of it (``cts:`` lines of the
tree step: 0.815 to 0.846 ns at the pin before, +0.008 to +0.040 ns from the
top's mean after, on the placement estimate).

The top's gates, copies and row gates (tree step of the release build):

==================================================  ==========  =============================
Gate                                                Registers   Enable
==================================================  ==========  =============================
``u_res_capture.g_row[0].u_row_gate``               28          ``res_valid[0]``
``u_res_capture.g_row[1].u_row_gate``               16          ``res_valid[1]``
``u_res_capture.g_row[2].u_row_gate``, copy 1       12, 4       ``res_valid[2]``
``u_res_capture.g_row[3].u_row_gate``               16          ``res_valid[3]``
``u_reg_file.u_answer_gate``, copy 1                24, 9       the original's
``u_reg_file.u_stage_lo_gate``, copies 1 and 2      16, 12, 4   the original's
``u_reg_file.u_track_gate``, copy 1                 10, 4       the original's
==================================================  ==========  =============================

Each enable carries the core reset (``|| !rst_n``), and every gate and copy
takes ``SCE`` from ``scan_en``. The top's gates sit among their registers,
with skew at most 0.091 ns under a gate (``u_code_dll``'s 488 registers).

Power
-----

================================  =========  ===========  ===========  ===========
Level (mW)                        Basis      Release 2.1  Release 2.2  Release 2.3
================================  =========  ===========  ===========  ===========
``potoo_corr``, one partition     own bench       20.014       15.851       15.851
``potoo_corr``, one partition     replay          14.806       11.186       11.186
``potoo_rng``, own cells          either          14.889        9.435       10.605
``potoo_rng``, four partitions    own bench       94.945       72.837       74.007
``potoo_rng``, four partitions    replay          74.111       54.177       55.347
================================  =========  ===========  ===========  ===========

The goals hold (15.851 of 17.0 and 74.007 of 80.0 mW), and the replay basis
stays 25.3% below release 2.1's, against 15% asked. The top's own cells draw
1.17 mW more than in release 2.2, from the hold and slew repair, the seed
state's repeaters and the partitions' clock buffers.

Cells and area
--------------

==========================  ===========  ===========
Figure                      Release 2.2  Release 2.3
==========================  ===========  ===========
Top cells (logic)           8,056        8,092
Top placed cells            16,690       18,343
Top cell area               272,158 um2  299,396 um2
Top wire length (mm)        2,035        2,079
Top spares                  3.40%        4.45%
==========================  ===========  ===========

The partition is release 2.2's, unchanged.

Spares (``make spare-check``, 200 um): the partition's farthest cell lies
168.4 um from a group, the top's 168.9 um, also after the top's tree and
global-route repairs. Scan: 48 chains, 14,551 flops, the longest 315, shift
simulation passes at both levels, and the capture simulation shows each of
the 9 gates of the partition and the 74 gates and copies of the top with its
partitions changing the unloaded chains when its own ``GATE`` pin is held at
0 (``make scan-capture``). Static IR drop: VDD 0.16% + 0.10%, VSS 0.07% +
0.10%. Antennas clean in both GDS (``make antenna-strict``). Coverage: top
98.9% of lines and 97.9% of branches, partition 99.7% and 99.5%; mutants
top 86.7% (control 85%), partition 93.3% (90%), the same survivors as release
2.2 (tb README).

Development runs
----------------

The top routes in under a minute here, so each idea was judged on a routed
development build with the sign-off command's timing run (``--only
timing``), ``make flat-timing``, ``make clock-tree``, ``make clock-balance``,
``make hold-buffers``, ``make fill-timing`` and ``make spare-check``, not at
global route:

===  ===================================  =============  ========  ========  ========  =======  =======
Run  Change                               Top setup /    Flat      Top with  Worst     Top      Spare
                                          hold           setup     the fill  balance   skew     reach
===  ===================================  =============  ========  ========  ========  =======  =======
1    The partition's tree scripts, gate   +0.326 /       +0.327    +0.191    -0.150    0.292    187.0
     copies, BIST pins on the lead        +0.136
     branch, balance by 1.69 ns, seed
     repeaters, 0.6 ns margin
2    Balance by 1.58 ns, the flat         +0.779 /       +0.717    +0.734    -0.048    0.315    221.4
     insertion, and long nets repaired    +0.170
     to 0.8 ns of slew
3    Spare groups also cover the long     +0.852 /       +0.717    +0.917    +0.048    0.254    168.9
     nets (this release)                  +0.193
===  ===================================  =============  ========  ========  ========  =======  =======

Run 1's worst path ran from ``u_buf0.read_done_q`` to the capture register
``u_buf0.dout[19]`` through weak drivers with slews up to 1.4 ns, where the
sign-off command read about 0.4 ns more delay than the flow. The partition's
insertion of 1.69 ns in run 1 was measured from its own clock port behind the
SDC's driving cell, which the flat measure does not have.

Not run or not met
------------------

* Both levels end ``SIGNOFF OPEN``: the command refuses the partition's
  frozen check (above), and the top's levels check carries the partition's
  verdict. The ``--release`` runs therefore cannot pass.
* The top's skew is 0.254 ns against the aim of 0.226 ns; 0.213 ns without
  the spare flops.
* ``u_buf1`` leads by about 0.6 ns more than aimed (above).
* The top's spares are 4.45% of its cells, above the aim of 1 to 2%.
* Not run on this build: ``make pin-tables``, ``make cell-plan``, ``make
  spare-map``, ``make density``, ``make power-breakdown`` (its record
  compares releases 2.1 and 2.2) and the equivalence targets (``make
  equiv-2-1``), which add the lockstep assumption of the row gates to their
  known gap. Ideas were not judged at global route (above).
* The MBIST read erratum of releases 1.2, 2.1 and 2.2 is in the release
  history; release 1.2's figures rest on the flow's extraction.
