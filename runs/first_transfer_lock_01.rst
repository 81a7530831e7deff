First transfers and lock qualification 01
=========================================

``first_transfer`` took the phases of its releases against ``clk`` from the
drift between the two periods alone. At exactly 40 ns against 7.692 ns,
5 ``hk_clk`` periods span 26 ``clk`` periods within 8 ps, so the releases met
about five phases and the gap rule failed at 2.916 ns against a bound of
1.923 ns. The 130 MHz design file therefore ran the run at an ``hk_clk`` of
40.1 ns. At 10 ns every release met one phase. The bench now lengthens one low
phase of ``hk_clk`` in each housekeeping reset by less than a ``clk`` period,
so that the edge taking the first request meets a phase that the bench sets.
The gap rule and its bound are unchanged, and the design file runs the run at
40 ns. Releases are 32 ``hk_clk`` cycles apart instead of 42, because the
drift no longer matters::

  note: 480 first transfers after hk_rst_n, reg_ack 3 to 4 edges after the taking edge, largest clk phase gap 0.963 ns
  first-transfer-bad: +period_ns=10 +phase_sweep=0 fails on the gap rule alone: gap of 10.000 ns
  first-transfer-bad: +period_ns=13 fails on the acknowledge edge alone, 429 of 480 transfers, largest clk phase gap 1.625 ns
  SIGNOFF clock hk_clk 40.045104 47795

The lock checks of release 1.2 could fail on release 1.1's rule only through
updates 0, 3 and 8 of the ``LOCK_THRESH`` table and the first update after each
start or reset. The table now covers all 24 updates of the ``tracking``
scenario with thresholds far above, one above, at, one below and far below each
prompt power, and the restart after ``STOP`` and both runs around the core
reset in ``resets_core`` take their thresholds from the prompt powers as well.
``make lock-rule-bad`` runs every run with a lock check on a copy of the RTL
with release 1.1's rule::

  lock-rule-bad: tracking fails on its lock checks alone: updates told apart 11, messages 25
  lock-rule-bad: resets_core fails on its lock checks alone: updates told apart 2, messages 6

=======================================================  ==================  ==================
Figure                                                   Before              After
=======================================================  ==================  ==================
Widest phase gap, ``clk`` 7.692 ns, ``hk_clk`` 40 ns     2.916 ns (fails)    0.963 ns
Widest phase gap, 8.695 ns, 40 ns                        1.135 ns            1.088 ns
Widest phase gap, 10 ns, 40 ns                           10.000 ns (fails)   1.250 ns
Widest phase gap, 7.692 ns, 40.1 ns                      1.104 ns            0.963 ns
Widest phase gap, 13 ns, 40 ns (edge fails in both)      2.000 ns            1.625 ns
Widest phase gap, 7.692 ns, 20 ns (edge fails in both)   1.644 ns            0.963 ns
``first_transfer`` alone, instructions at 7.692 ns       3.10e9              2.39e9
``tracking``, instructions at 8.695 ns                   8.93e9              9.84e9
``resets_core``, instructions at 8.695 ns                12.74e9             12.75e9
Updates telling the lock rules apart, ``tracking``       7                   11
Updates telling the lock rules apart, ``resets_core``    2                   2
Acknowledges after a housekeeping reset within a         153 of 370          148 of 370
``clk`` period of the next ``hk_clk`` edge
=======================================================  ==================  ==================

The gaps come from the bench's own note with ``+max_fail=1000``, the
instruction counts from callgrind on the Verilator build (``registers`` with
and without ``+first_transfer``), and the last row from ``make check-probes``
on the 130 MHz design file, with the earlier bench and design file for the
first column. ``workload``, ``registers``, ``review`` and ``doppler`` tell the
rules apart at 1, 1, 1 and 32 updates in both columns.

With the bench as it is, the design file's 12 runs pass at 7.692 ns through
``signoff run signoff/potoo_rng_130.toml --only design,bench`` (27 s on
4 threads), and ``registers +first_transfer``, ``tracking`` and ``resets_core``
pass at 8.695 ns with seeds 1 to 4. ``make check-probes``, ``make
check-probes-bad``, ``make bench-misses`` and ``make model`` pass. The whole
of ``make ci`` was not run. The sign-off bench check now reports an applied
``hk_clk`` period of 40.05 ns for the ``registers`` run, the mean over the run
with the stretches. The earlier design file set 40.1 ns for that run, and the
sign-off of the earlier bench was not repeated for this record.
