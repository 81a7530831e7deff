Release 2.1
===========

Release 2.1 is release 2.0's 130 MHz layouts with the benches corrected. Two
bench runs had passed at 7.692 ns only with other stimulus than the bench's
defaults, and both causes lay in the bench. The random traffic of
``resets_hk`` took a ``TBL_BLOCK`` write that the interface specification
refuses while ``MODE`` is not idle for a failure, and ``first_transfer``
relied on the drift between the two clock periods for its phases, which at
exactly 40 ns against 7.692 ns gives about five. No design fault was found,
so no layout source changed.

The release was made from a fresh clone of commit ``e186181`` with an empty
``build/``, on 8 threads, with the locked files beside the clone:

#. ``make signoff``: both levels to GDS, release 1.2 built from its commit in
   a worktree for the frozen checks, the whole runs of ``potoo_corr_130`` and
   ``potoo_rng_130``, then every check across the levels.
#. ``signoff run ... --release`` of both configurations, each started once
   its whole run had passed (4 and 6 threads).
#. ``make handoff``, ``make footprint-compare`` against release 1.2, and
   ``make compare-2-0`` against release 2.0 rebuilt from its commit.

Verdicts
--------

``make signoff`` ran from 22:53 to 00:11 (78 minutes, exit 0). Excerpts are
in ``release_2_1_corr.txt``, ``release_2_1_top.txt`` and
``release_2_1_levels.txt``.

===========================  ===============================================  =================
Run                          Verdict                                          Time
===========================  ===============================================  =================
potoo_corr_130, whole        SIGNOFF PASS, 31 passed (N/A rebuilt, levels,    to 23:10, DRC
                             faults)                                          799 s
potoo_rng_130, whole         SIGNOFF PASS, 32 passed (N/A rebuilt, faults)    to 23:38
potoo_corr_130, release      SIGNOFF PASS, 31 passed (N/A rebuilt, levels,    23:10 to 23:23
                             faults)
potoo_rng_130, release       SIGNOFF PASS, 32 passed (N/A rebuilt, faults)    23:38 to 00:17
checks across the levels     every check passes, every bad case fails as it   after the whole
                             must                                             runs, to 00:11
``make handoff``             exit 0, 13 views a level                         00:17
``make footprint-compare``   PASS at both levels against release 1.2          00:18
``make compare-2-0``         6 of 6 files equal                               00:19
===========================  ===============================================  =================

Both whole runs compared the lock and passed it. Every figure of both
levels' reports equals release 2.0's: setup +0.813 and +0.515 ns at the slow
corner, hold +0.013 and +0.180 ns at the fast corner, flat +0.555 and
+0.013 ns, the broadcast hop +1.586 ns (+1.598 ns with the fill seen), power
20.01 and 94.95 mW, static IR drop 0.107% and 0.098%. The checks across the
levels give the same lines as release 2.0's but for the probe counts, which
follow the corrected benches (2,040 pass starts at the top against 1,956).

The sign-off extraction was tried again for its ``tool:`` rows with the same
command (1.6d) on release 2.0's layouts, rebuilt from ``6b5e4cd`` before this
release: ``--only parasitics`` gave a typical wire capacitance of 139.480 pF
for the partition and 381.973 pF for the top, the figures of those layouts
without fill, where the router's extraction gives 159.306 and 401.674 pF with
it. The rows stay.

Layouts against release 2.0
---------------------------

``make compare-2-0``         6 of 6 files equal                               00:19
(``build/release_2_0/src``) and compared each level's DEF and its
synthesized and final netlists with this build's::

  corr/synth.v: equal, sha256 531d2b4a172f995f
  corr/final.v: equal, sha256 1686dcf12001feab
  corr/final.def: equal, sha256 a398306faac53b4d
  top/synth.v: equal, sha256 684b007056d73c92
  top/final.v: equal, sha256 ad428afd55b1b056
  top/final.def: equal, sha256 0244d09ed9061060
  build_compare: 6 of 6 files equal

The same digests came from the clone of ``6b5e4cd`` built at the start of
this work. The partition's abstract, Liberty views and SPEF of both builds
are equal byte for byte as well. Both levels' GDS files differ only in the
dates of their library and structure records, which a comparison by hand of
every other GDS record showed (a script outside the repository). So release
2.1's layouts are release 2.0's, and its hand-off views can stand for
release 2.0's.

Benches
-------

The random traffic of ``resets_hk`` now predicts every request from what the
ports show: ``rng_mode`` in every cycle, and ``BLK_COUNT``, ``STATUS`` and
``TBL_BLOCK`` read before and after each command. It checks the refusal flags,
``TBL_BLOCK``, ``TBL_VALID``, the table and the register map against that
prediction, and it draws ``MBIST_START`` as well. Over seeds 1 to 16 at
7.692 and 8.695 ns every run passes, with these totals::

  transfers 17,911, refused 7,534, undecided 8 (at most 2 in a run)
  commands 5,578, undecided 6; starts accepted 424, MBIST runs 34
  INGRESS_EN set during MBIST 34 times

Before the change the run failed at seeds 1 to 4, 6, 7, 9 and 13 at
7.692 ns and at seeds 1, 2, 4 to 6, 8, 13 and 15 at 8.695 ns, always on its
own refused ``TBL_BLOCK`` write. Every other run of both benches passed seeds
1 to 16 at both periods before the change, except ``registers
+first_transfer`` at 7.692 ns, which failed its gap rule at every seed.

``first_transfer`` now lengthens one low phase of ``hk_clk`` in each
housekeeping reset by less than a ``clk`` period, so that the edge that takes
the first request meets a phase that the bench sets. The gap rule and its
bound are unchanged.

==============================  ==================  ==================
Widest phase gap                Before              After
==============================  ==================  ==================
7.692 ns, ``hk_clk`` 40 ns      2.916 ns (fails)    0.963 ns
8.695 ns, 40 ns                 1.135 ns            1.088 ns
10 ns, 40 ns                    10.000 ns (fails)   1.250 ns
==============================  ==================  ==================

The lock checks now reach every order of two consecutive updates against
the threshold (above, at and below it, and a reset or a new start between
two updates). On a copy of the RTL with release 1.1's lock rule (``make
lock-rule-bad``) the ``tracking`` run tells the rules apart at 11 updates,
where it did at 7, and ``resets_core`` at 2, as before. ``workload``,
``registers`` and ``review`` do at 1 update each and ``doppler`` at 32, in
both benches. The record "First transfers and lock qualification 01" gives
the details.

The design file runs every run at ``hk_clk`` 40 ns and with its own seed,
and ``make bench-misses`` is gone. The new bad cases all fail as they must
in CI: the two ``TBL_BLOCK`` mutants of the register file (``make
check-probes-bad``), the old random traffic under the seed sweep (``make
seed-sweep-bad``), ``first_transfer`` at one phase and at the wrong clocks
(``make first-transfer-bad``), release 1.1's lock rule (``make
lock-rule-bad``) and an ingress that runs during MBIST (``make
ingress-mbist-bad``).

``make seed-sweep`` runs every run of both benches at both periods with
seeds 1 to 8, 368 runs in all, and passes (90 s with 8 jobs, 70 s of it
building). The same script with ``--seeds 16`` ran all 23 runs with seeds 1
to 16 at both periods, 736 runs, and every one passed (162 s with 6 jobs)::

  random traffic: 17911 transfers, 8 undecided
  seed sweep: 736 runs, 736 passed, 0 failed, 161.8 s wall (85.4 s building), 6 jobs

``make seed-sweep-bad`` fails the sweep on the old random traffic
at 11 of 16 runs (33 s). The CI run on a clean clone of ``e186181``, with an
empty home, passed its 30 steps in 724 s, against 766 s for release 2.0's 24
steps. The new steps took 90 s (seed sweep, 8 threads), 33 s (its bad case),
47 s (``first-transfer-bad``, 5 threads), 54 s (``lock-rule-bad``,
5 threads) and 38 s (``ingress-mbist-bad``, 8 threads), and ``make
bench-misses``, which CI no longer runs, took 25 s.

Mutants and coverage
--------------------

The whole and release runs drew the same mutants as the bench runs before
the correction (``make bench`` on ``017cceb``) and left the same survivors:
at the top 18, 26, 28, 108 and 109 (90% killed, control mutants 90%), in the
partition 12, 26, 29 and 100 (90%, control 95%). Coverage is 99.0% of lines
and 98.2% of branches at the top, 100% of both in the partition. The probes
answer every survivor but top 18, as the bench README's table of survivors
gives: a gate or sequencer probe fails on each, and the energy probe shows
that bit 30, which partition mutant 26 holds at 0, is never set. Top 18, the core acknowledge cleared one
``clk`` cycle late, still changes no behaviour that the specification
defines, and no corrected check kills it.

Power breakdown
---------------

Runs record `Sign-off power breakdown <power_breakdown.rst>`__ splits the
sign-off power of both grades by class, by unit and by clock gate. It was
generated from release 2.0's rebuilt layouts, which equal release 2.1's. The
four partitions take 84% of the top's 94.95 mW, registers that hardly change
on ungated clocks draw 17.8 mW and the ungated trees 16.1 mW more, and the
gates of the code generator and correlators pass 97.5% of the clock's edges
in the workload.

Not run or open
---------------

* The interface specification does not say whether a ``CTRL`` write that
  sets ``INGRESS_EN`` while MBIST runs clears ``BLK_COUNT`` at once or when
  MBIST ends. The design clears it when MBIST ends. The random traffic, which
  had left ``BLK_COUNT`` unchecked while MBIST might run, now accepts 0 or
  the count before the write during MBIST and requires the count to restart
  once MBIST is done.
* The random traffic checks no flag but the two refusal flags and compares
  neither its loop updates nor its peaks with the model. In the project's
  simulator its draws do not follow ``+seed`` and accept no ``MBIST_START``,
  so the seed sweep and ``ingress-mbist-bad`` run Verilator. The second
  ``TBL_BLOCK`` mutant fails 25 of 32 runs of seeds 1 to 16 at both periods,
  its own seed among them.
* ``first_transfer``'s housekeeping resets last up to one ``clk`` period more
  than the minimum, and the sign-off's bench check reads a mean ``hk_clk`` of
  40.05 ns for the ``registers`` run.
* The power breakdown counts each partition at its own bench's activity, and
  the SRAMs at their typical models (see its record).
* The partition's hold at the fast corner is +0.013 ns at a bank's BIST data
  pins, as in release 2.0.
* Not run on this build: the kit's extra DRC rules (they passed on release
  2.0's top, whose GDS this equals but for its dates), ``make pin-tables``,
  ``clock-tree``, ``cell-plan``, ``spare-map``, ``images`` and ``scan-map``,
  whose results come from builds with equal DEFs. ``make signoff-1-2`` was not
  run, since release 1.2 keeps its bench in its own commit.
* The 115 MHz grade is release 1.2, judged with its own bench and design
  files, which still run ``resets_hk`` with seed 3. The corrected bench runs
  at 8.695 ns in the seed sweep and in the runs above, not through those
  configurations.
* The times of the new CI steps were measured on a machine that ran other
  work: ``first-transfer-bad`` and ``lock-rule-bad`` on 5 threads.
