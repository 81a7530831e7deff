Partition route 01
==================

The first partition run from placement to GDS, with the clock tree, repair,
global and detailed route, fill, the final DEF, netlist and GDS, and the
timing views and abstract written from the routed database. The netlist and
outline are those of placement run 02 (12 correlators). It was signed off
whole (``build/signoff_full_corr``).

Store against bank 1
--------------------

The first detailed route of the stack left 58 shorts between VDD and VSS on
Metal4, all on one line at y = 566.10 um, which is the top edge of
``u_seg.u_macro`` and the bottom edge of ``u_bank1.u_macro``::

  violation type: Short
        srcs: net:VDD net:VSS
        bbox = (374.3050, 566.1000) - (376.3700, 566.1000) on Layer Metal4

Both SRAMs run their Metal4 supply straps to their edges, the two-port store
at a pitch of 17.68 um and the 512x64 bank at 11.24 um, with obstructions
between them. Where the two macros abut, a VDD strap of one touches a VSS
strap of the other, and no shift along the edge avoids every contact. The
store now stands one row (3.78 um, ``STORE_GAP``) below bank 1. The halo of
10 um keeps cells out of the gap.

===========================  ==============  ===============
Figure                       Abutting        One row apart
===========================  ==============  ===============
Router violations            58 (shorts)     0
Stack height                 unchanged       +3.78 um
===========================  ==============  ===============

The floorplan check still requires the store to abut bank 1 and fails on this
layout (``u_seg.u_macro does not abut u_bank1.u_macro``, 802 of 803 checks
pass). The check must allow the gap of ``STORE_GAP``.

SRAM clock lead
---------------

The SRAM clock pins are taken off the clock net before the tree is built and
are hung on a trunk net of the finished tree, each through an
``sg13g2_buf_8`` of its own. A first version placed that buffer beside the
macro and chose the trunk net by a wire estimate. It led the store by only
0.21 ns, because the long wire to the buffer was driven by a small tree
buffer. The buffer now stands at the trunk net's driver, and the twelve best
candidates are timed in turn before one is kept.

====================  ==============  ==================
SRAM clock pin        Buffer at pin   Buffer at the tap
====================  ==============  ==================
``u_bank0`` A_CLK     0.67 ns         0.64 ns
``u_bank1`` A_CLK     0.67 ns         0.68 ns
``u_seg`` A_CLK       0.21 ns         0.68 ns
``u_seg`` B_CLK       0.21 ns         0.69 ns
====================  ==============  ==================

The leads are taken after the tree at the slow corner, against the mean
latency of the registers (1.47 ns), with placement estimates. The tree was
built with ``-max_skew 0.25``. Without it, the tree builder spent 789 ps of
skew on timing.

Sign-off
--------

======================  ===================================
Figure                  Value
======================  ===================================
Die                     1,422.24 x 1,103.76 um
Core                    1,402.08 x 1,081.08 um
Cells, placed           21,158
Cell area               364,985 um2
SRAM area               450,855 um2
Utilization             53.8%
Router violations       0
DRC markers             0 (main and extra rules)
Antenna violations      0
Clock latency (slow)    1.49 ns, skew 0.095 ns
Port skew               0.056 ns
Clock pin slew          59 ps
======================  ===================================

=======  ===========  =========  =========
Mode     Corner       Setup      Hold
=======  ===========  =========  =========
func     slow         +1.150 ns  +0.140 ns
func     typical      +1.951 ns  +0.095 ns
func     fast         +2.348 ns  +0.066 ns
shift    slow         +18.36 ns  +0.140 ns
shift    typical      +18.93 ns  +0.095 ns
shift    fast         +19.25 ns  +0.066 ns
mbist    slow         +1.150 ns  +0.140 ns
mbist    typical      +1.951 ns  +0.095 ns
mbist    fast         +2.348 ns  +0.066 ns
=======  ===========  =========  =========

The worst setup path runs inside the transform (``u_fft.sel_t_re[2]`` to
``u_fft.ir_low[19]``). The worst hold is the store's data input
``u_seg.u_macro/B_DIN[5]`` at the fast corner, which keeps 66 ps of the
0.1 ns margin that hold repair aimed for.

The run failed on the checks that rest on the testbench::

  FAIL  bench        0 of 1 items passed, 17 s
          fail run/test=workload: BENCH FAIL: tlm_out 0xc738ad8a7af5f700f is not tlm_in
          of 6 cycles before, 0x0 after the core reset (0xc738ad8a7af5f700f without it)
  FAIL  gatesim      0 of 2 items passed, 158 s
          fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL:
          during the housekeeping reset reg_ack 0, reg_err 0, reg_rdata 0x83e1e263, expected 0
  ERROR power        0 of 1 items passed, 194 s
  ERROR ir           0 of 1 items passed, 194 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for potoo_corr

Coverage, mutants, power and IR drop did not run because the workload failed.
The testbench of that time was replaced while the run went on, and bench,
gate simulation, power and IR drop were run again on the same layout
(``build/signoff_slack_corr``)::

  PASS  bench        15 of 15 items passed, 99 s
  FAIL  gatesim      0 of 24 items passed, 100 s
          fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error:
          res_capture.sv:53: Assertion failed in potoo_tb.dut.u_res_capture.a_lockstep
  PASS  power        3 of 3 items passed, 181 s
  PASS  ir           2 of 2 items passed, 241 s

==========================  ============================================
Figure                      Value
==========================  ============================================
Power (workload, typical)   11.8 mW, of which 2.9 mW in the clock
IR drop, VDD                0.056% (0.68 mV), limit 1.5%
IR drop, VSS                0.056% (0.67 mV), limit 1.5%
==========================  ============================================

The drop is taken with the partition fed at its TopMetal1 pins. The top's own
drop down to those pins adds to it. Gate simulation fails on an assertion of
the top's result capture from every random start state, at both netlists,
which is a matter for the RTL and the testbench and not for the layout.

Not checked
-----------

Metal density was not checked. The SRAMs are black boxes to DRC and LVS. The
strict antenna deck was not run on the GDS.
