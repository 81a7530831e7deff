Sign-off 02
===========

Whole sign-off runs of both levels on the layouts of partition route 01 and
top route 04, which were not changed. The RTL is that of commit ``c824aad``.
The partition's bench and the sign-off configurations were changed before
these runs, as described below. Both runs end in ``SIGNOFF PASS``
(``runs/signoff_02_corr.txt``, ``runs/signoff_02_top.txt``).

Partition bench
---------------

The partition was first tested where it stands, by the top's bench, with its
own bench as an extra bench. The whole run then passed every check but the
record, and the mutants check noted::

  note: all: 83.3% by the design's own bench alone, which is what binds at a release

Two mutants (``last`` stuck at 1 in the pass sequencer and ``capture``
inverted in the code generator) change only outputs that the top never reads,
so no test at the top's ports can catch them. ``corr_tb`` is now the
partition's own bench, with ten runs. Its check that ``scan_out`` stays 0
failed in gate simulation of the routed netlist, where ``scan_out`` carries
the chains, and was removed.

=============================  ======================  ======================
Figure                         Top's bench             Own bench
=============================  ======================  ======================
Mutants, all draw              25 of 30 (own alone)    27 of 30
Mutants, control draw          18 of 20                19 of 20
Coverage, lines and branches   over 90%                100% and 100%
Gate simulation                24 of 24                20 of 20
Power, workload run            12.62 mW                17.15 mW
=============================  ======================  ======================

The survivors are the two clock-gate enables forced on, bit 30 of the power
saturation test (which no input reaches) and the free-running twiddle counter
of the transform. Their reasoning is in the testbench notes.

Top DRC
-------

The top's earlier whole run did not end, because the kit's extra rule groups
0 and 4 ran for over 77 minutes on one core each. The top holds over 10,000
cells, so its whole run now leaves the extra rules out, as a release does::

  PASS  drc          3 of 3 items passed, 1216 s

The extra rules run on the same GDS in ``make drc-extras-top``. That run was
started at 10:07 and was still in the kit's full deck, on one core, after
more than three hours, so it has no result yet.

Results
-------

==================================  ==================  ==================
Figure                              potoo_corr          potoo_rng
==================================  ==================  ==================
Verdict                             PASS (28 checks)    PASS (30 checks)
Run time, 8 threads                 25 min              22 min
Setup, slow corner (func, mbist)    +1.150 ns           +1.263 ns
Setup, slow corner (shift)          +18.39 ns           +1.263 ns
Hold, fast corner (all modes)       +0.066 ns           +0.213 ns
IR drop, VDD and VSS                0.063%, 0.060%      0.079%, 0.085%
Power, workload, typical corner     17.15 mW            81.73 mW
DRC                                 0, extra rules too  0, main rules
==================================  ==================  ==================

The project's own checks ran on the outputs of these runs
(``runs/level_checks_02.txt``). Flat timing across both levels: setup
+0.662 ns in func and mbist and +1.263 ns in shift at the slow corner, hold
+0.051 ns between registers and +0.012 ns with the ports at the fast corner.
IR drop of both levels added is 0.14% on each rail. Functional SRAM setup
slack is 1.569 ns in the partition and 1.784 ns at the top. The stricter
antenna check found no marker at either level. Each of these checks failed on
its bad input in the same session.

Release runs (``--release``) were made afterwards on commit ``7bf1243``,
which holds the same inputs. Both say ``SIGNOFF PASS``: the partition in
6 minutes (29 checks) and the top in 24 minutes (31 checks), each leaving out
the extra DRC rules as a release of over 10,000 cells does
(``runs/release_01_corr.txt``, ``runs/release_01_top.txt``).

Not run to its end: the top's extra DRC rules.
