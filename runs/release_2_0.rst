Release 2.0
===========

Release 2.0 is the 130 MHz grade of both levels: ``clk`` at 7.692 ns in
``func`` and ``mbist`` at the slow corner, 40 ns in ``shift``, ``hk_clk`` at
40 ns. It was made from a fresh clone of commit ``6b5e4cd`` with an empty
``build/``, on 8 threads, as follows:

#. ``make signoff``: both levels to GDS, release 1.2 built from its commit in
   a worktree for the frozen checks, the whole runs of ``potoo_corr_130`` and
   ``potoo_rng_130``, then every check across the levels.
#. ``signoff run ... --release`` of both configurations, each started once
   its whole run had passed (4 and 6 threads).
#. ``make handoff``, and ``make footprint-compare`` against release 1.2.

The clone had no copy of the locked files beside it when ``make signoff``
started, so its two whole runs give ``lock`` as not applicable. The copy was
put in place at 18:41, before both release runs, which compare the lock and
pass it. The development build of the same commit, on which
``runs/signoff.csv`` was recorded, wrote DEFs identical to the release's.

Verdicts
--------

``make signoff`` ran from 18:11 to 19:46 (94 minutes, exit 0). Excerpts are
in ``release_2_0_corr.txt``, ``release_2_0_top.txt`` and
``release_2_0_levels.txt``.

=========================  ===============================================  =================
Run                        Verdict                                          Time
=========================  ===============================================  =================
potoo_corr_130, whole      SIGNOFF PASS, 30 passed (N/A lock, rebuilt,      DRC 1,033 s
                           levels, faults)
potoo_rng_130, whole       SIGNOFF PASS, 31 passed (N/A lock, rebuilt,      DRC 2,170 s
                           faults)
potoo_corr_130, release    SIGNOFF PASS, 31 passed (N/A rebuilt, levels,    18:47 to 19:04
                           faults)
potoo_rng_130, release     SIGNOFF PASS, 32 passed (N/A rebuilt, faults)    19:10 to 19:53
checks across the levels   every check passes, every bad case fails as it   after the whole
                           must                                             runs, to 19:46
=========================  ===============================================  =================

The partition's whole run was restarted as its release run once at 18:47,
after the locked files were put beside the clone (its first start at 18:38
had given ``lock`` as not applicable). The top's whole run reports one
surviving mutant of the draw (109, a bank's capture strobe losing its reset),
which the draw allows and the probes' new ``a_strobe_in_reset`` catches.

Timing
------

Sign-off, worst slack by mode and corner (ns)::

  potoo_corr_130  func/mbist  setup slow +0.813  (u_seg.u_macro/B_DOUT[22] to u_seg.b_dout[22])
                              hold fast  +0.013  (u_bank1.bist_bg_q to u_bank1.u_macro/A_BIST_DIN[3])
                  shift       setup slow +15.808, hold fast +0.013
  potoo_rng_130   func/mbist  setup slow +0.515  (u_corr0/bist_done to u_mbist_ctrl.fail[8])
                              hold fast  +0.180  (smp_valid to u_smp_ingress.port_valid)
                  shift       setup slow +2.115, hold fast +0.180

Flat, on the sign-off parasitics of both levels (``make flat-timing``)::

  flat func slow: setup 0.555 ns, hold 0.150 ns with the ports
  flat func slow: broadcast 1.586 ns into the partitions' ingress registers
  flat func fast: setup 1.919 ns, hold 0.013 ns with the ports
  flat shift slow: setup 2.115 ns, hold 0.150 ns with the ports
  flat shift fast: setup 5.738 ns, hold 0.013 ns with the ports

Release 1.1's layout at the new period was projected at +0.098 ns in the
partition and -0.44 ns at the top's broadcast hop (-0.063 and -0.60 ns with
the fill seen). The re-implementation closes the partition by synthesis and
repair against 7.692 ns with 0.2 ns kept for the fill, and the hop by the
planned repeaters. The builds and each fix's cause are in the record
"130 MHz grade: placement and global route".

Other figures
-------------

=================================  =====================  =====================
Figure                             potoo_corr_130         potoo_rng_130
=================================  =====================  =====================
Die area (goal)                    1,569,282 um2          8,782,937 um2
                                   (1,624,000)            (9,046,000)
Synthesized cells                  17,572                 9,535
Placed cells                       21,412                 16,787
Cell area                          372,006 um2            267,450 um2
Wire                               1,038,836 um           2,070,544 um
Static IR drop, VDD / VSS          0.107% / 0.062%        0.098% / 0.077%
Sign-off power, workload, typ      20.01 mW               94.95 mW (with the
                                                          partitions)
Spares, farthest cell              264, 170.2 um          484 (3.23%), 191.0 um
Frozen check                       0 changes in 4 keys    0 changes in 4 keys
=================================  =====================  =====================

Power at both grades, each on its workload at the typical corner: top
94.95 mW at 130 MHz against 84.31 mW at 115 MHz (1.126), partition 20.01
against 17.75 mW (1.128). The period ratio is 1.130.

Bench (top): pass 1,055 of 1,088 cycles, MBIST 10,256 of 25,000, telemetry 6
of 7.

Checks across the levels
------------------------

=================================  ============================================================
Check                              Result (release 2.0)
=================================  ============================================================
flat timing, sign-off parasitics   setup +0.555 ns slow, hold +0.013 ns fast; broadcast +1.586 ns
fill timing, fill seen             partition +0.707, top +0.525, flat +0.533 ns setup (slow);
                                   hold +0.037 ns (fast); SRAM 0.820 and 0.866 ns
SRAM slack (sign-off)              partition 0.813 ns, top 0.885 ns, func and mbist
IR sum                             VDD 0.11 + 0.10 = 0.21%, VSS 0.06 + 0.08 = 0.14% (limit 3%)
partition shape                    utilization 54.31% (52 +- 4), aspect 1.30
strict antennas                    0 markers at both levels
scan                               partition 10 chains, top 48 chains, 14,551 flops, longest
                                   315; the shift simulation passes at both levels
broadcast stages                   4 of 4
four-state                         pass from X and from a random start
probes                             24 runs pass, register port margin 16.927 ns at 7.692 ns
views                              the three partition views in order
spare cells                        both levels within 200 um
fill extraction                    the command's extraction: 139.480 pF (partition) and
                                   381.973 pF (top) with and without the fill; the router's:
                                   146.480 to 159.306 pF and 387.436 to 401.674 pF
=================================  ============================================================

Hand-off
--------

``make handoff`` (``HANDOFF_RUN=release_2_0``) wrote every view of both
levels. The top's views hold each corner's operating point and lie in order,
with a mean clock-to-output of 1.356, 2.096 and 3.383 ns (fast, typical,
slow). Against release 1.2's abstracts, each level's has the same size, the
same pins with the same shapes and the same obstructions; 324 of the
partition's 329 pins and 384 of the top's 386 differ in their antenna data
alone (``scripts/lef_compare``, as ``make footprint-compare`` runs it; the
clone predates that target, so it was run by hand on the clone's views)::

  potoo_corr: size 1421.76 x 1103.76 and 1421.76 x 1103.76: same
  pins: 329 and 329; 0 gone, 0 new, 0 with other shapes, 324 with other data
  potoo_rng: size 5897.28 x 1489.32 and 5897.28 x 1489.32: same
  pins: 386 and 386; 0 gone, 0 new, 0 with other shapes, 384 with other data

The top's LEF of the release equals that of the development build byte for
byte.

The kit's extra DRC rules
-------------------------

The whole runs leave out the kit's extra DRC rules on the top. They ran on
the release's top GDS with the top's configuration less ``extra_rules =
false`` and with patience 4, the sign-off command's DRC alone on 4 threads,
as ``make drc-extras-top`` runs it (the clone predates that target's
``DRC_EXTRAS_CONFIG``, so the configuration was written by hand the same
way), from 20:02 to 20:43::

  PASS  drc          3 of 3 items passed, 2471 s
  gds/wires: 0 shapes of the database are missing from the GDS
  gds/cells: 0 cells differ between the GDS and the database
  deck: ran 862 KLayout rules, density

Not run or open
---------------

* The partition's hold at the fast corner is +0.013 ns at a bank's BIST data
  pins.
* ``make pin-tables``, ``clock-tree``, ``cell-plan`` and ``spare-map`` were
  not run on the release build. ``make images`` and ``make scan-map`` were run
  on the development build, whose DEFs equal the release's.
