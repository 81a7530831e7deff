Top route 01 to 04
==================

The top from placement to GDS, with the four partitions as hardened blocks
from the routed partition's abstract and timing views (partition route 01).
The clock tree balances the partitions by the clock tree paths in their views,
and the SRAM clock pins hang on an early branch as in the partition. The
partitions' GDS is merged into the top's by KLayout.

Global route
------------

The partition's layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above)
left the top's global route with 2,309 tracks of overflow on 1,032 gcell
edges, 1,468 of them on Metal2. They lay at the west and east edge bands,
where the telemetry stations and the partitions' telemetry pins share 50 um,
and above the junction of ``u_buf0`` and the code table. The top's spine is
sparse, so it needs less room for pin access than the partition. With 0.3 on
Metal2 and Metal3 and 0.1 above, 35 edges were left, and 60 after the
repairs of run 02. Detailed routing closed with no violation in every run.

=============================  ====================  ====================
Figure                         0.65 / 0.5 / 0.15     0.3 / 0.3 / 0.1
=============================  ====================  ====================
Overflow, gcell edges          1,032                 35 (60 in run 02)
Tightest area                  113%                  108%
Router violations              0                     0
=============================  ====================  ====================

The remaining edges of run 02 lay between the top of ``u_buf0`` (y = 200 um)
and the partitions' south edge (y = 351.5 um), at x = 2,450 to 2,600 um, and
in the edge bands beside the telemetry pins. A halo of 20 um round the top's
SRAMs made it worse (113 edges) and was not kept. Run 03 made the spine 20 um
taller (``SPINE_HEIGHT`` = 360) and the edge bands 10 um wider
(``EDGE_BAND`` = 50), which left one edge on Metal3 at 102%. The hold
buffers of run 04 brought 15 edges back, most of them in the channel between
``u_corr0`` and ``u_corr1`` (x = 1,450 to 1,500 um, y = 450 um), and detailed
routing closed them.

=============================  ====================  ====================
Figure                         02                    03
=============================  ====================  ====================
Die                            5,879.52 x 1,466.64   5,899.20 x 1,489.32
Overflow, gcell edges          60                    1
Tightest area                  108%                  102%
Setup slack (sign-off)         +0.355 ns             +0.440 ns
Hold slack (sign-off)          +0.061 ns             +0.051 ns
=============================  ====================  ====================

Design rules
------------

Run 01 passed slack and clocks at sign-off, and failed capacitance on five
pins at the slow corner::

  fail capacitance/func/slow_1p08V_125C: 5 pins over; worst remap6007/Y 362.2 fF
       (at most 300), remap6005/Y 345.7 fF (at most 300)

``remap6005`` and ``remap6007`` are ``sg13g2_inv_1`` cells that drive the
selects of the result capture, and the fifth pin was ``u_smp_buffer.u_buf1``
``A_DOUT[15]`` at 72 fF against its limit of 64 fF. The flow's repair judged
them by global route estimates, which the extracted spine wires exceed by
about a fifth. Run 02 repairs design rules with 25% margin on capacitance and
20% on slew (``CAP_MARGIN``, ``SLEW_MARGIN``).

==========================  ==============  ==============
Figure                      01              02
==========================  ==============  ==============
Capacitance misses (slow)   5               0
Setup slack (sign-off)      +0.498 ns       +0.355 ns
Hold slack (sign-off)       +0.060 ns       +0.061 ns
==========================  ==============  ==============

The margins cost setup slack on the sample broadcast, which is the worst
path of run 02 (``u_smp_buffer.u_buf0.dout[23]`` to ``u_corr0/smp_q0[3]``).
In the flow SDC they also lengthened the buffer chain of ``scan_mode`` into
the housekeeping registers' recovery checks, which the flow reports at
-0.25 ns. Sign-off holds ``scan_mode`` by case analysis in every mode, so that
path is not timed there.

Clock tree
----------

============================  =================================
Figure                        Run 04, slow corner, estimates
============================  =================================
Top registers' mean latency   2.24 ns
Partitions' clock pins        from 1.08 ns
SRAM clock lead               0.52 to 0.68 ns
============================  =================================

The tree clocks the partitions' pins about 1.2 ns before the top's registers,
which is the clock tree path of the partition's slow view, so that the
partitions' own registers and the top's are clocked together.

Flat timing
-----------

Flat timing of both levels reads the partition's and the top's netlists and
extracted parasitics from sign-off, every partition copy by ``read_spef
-path``, and the top's mode SDCs (``make flat-timing``). It judges the paths
between registers and macros. The ports are judged by each level's sign-off
against the mean arrival at that level's own registers, which the flat
analysis does not share, so their slack is printed only.

Run 03 passed the top's sign-off at +0.440 ns setup and +0.051 ns hold, and
failed flat timing on the sample broadcast::

  flat func slow: setup -0.094 ns, hold 0.140 ns between registers
  flat func fast: setup 5.487 ns, hold 0.051 ns between registers

The path runs from ``u_smp_buffer.u_buf0.dout[31]`` to
``u_corr0/u_ingress.smp_q1_q[3]``, with slews of 0.8 to 1.3 ns on the spine,
and the partition's slow view let it pass at +0.44 ns. Setup repair with
0.6 ns of margin (``SETUP_SLACK_MARGIN``) mended it, and flat hold then missed
on the telemetry from ``u_tlm_west.q[69]`` to ``u_corr0/u_tlm.q[69]``::

  flat func fast: setup 5.487 ns, hold -0.014 ns between registers

The flow timed that path at +0.235 ns at the fast corner, with the launch
clock at 1.137 ns, where the extracted layout clocks it at 0.923 ns. A hold
margin of 0.2 ns left -0.011 ns, and 0.3 ns (``HOLD_SLACK_MARGIN``) closed it,
for 2,804 hold buffers in all.

=====================================  ==========  ==========  ==========  ==========
Figure                                 03          setup 0.6   hold 0.2    04
=====================================  ==========  ==========  ==========  ==========
Flat setup, between registers (slow)   -0.094 ns   +0.110 ns   +0.223 ns   +0.662 ns
Flat hold, between registers (fast)    +0.051 ns   -0.014 ns   -0.011 ns   +0.051 ns
Flat hold with the ports               -0.042 ns   -0.314 ns   -0.187 ns   +0.012 ns
Top sign-off setup                     +0.440 ns   +1.189 ns   +1.056 ns   +1.263 ns
Top sign-off hold                      +0.051 ns   +0.087 ns   +0.109 ns   +0.213 ns
Hold buffers, tree and global route    not kept    488         1,165       2,804
=====================================  ==========  ==========  ==========  ==========

The flat figures of run 04 hold in all three modes. The worst flat hold
between registers is inside the partitions (``u_seg.u_macro/B_DIN``,
+0.051 ns at the fast corner), as in the partition's own sign-off.

Sign-off of run 04
------------------

Run 04 was signed off whole (``build/signoff_full_top``), with the partition
of partition route 01 as a hardened block. Every check of the layout passed
that finished::

  PASS  placement    3 of 3 items passed
  PASS  antenna      1 of 1 items passed
  PASS  electrical   28 of 28 items passed
  PASS  slack        69 of 69 items passed
  PASS  grid         7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          12 of 12 items passed
  FAIL  gatesim      0 of 24 items passed
          fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error:
          sram_512x64.sv:126: Assertion failed in potoo_tb.dut.u_u_corr0.u_bank0.a_bist_en_quiet

=======  ===========  ==========  ==========
Mode     Corner       Setup       Hold
=======  ===========  ==========  ==========
func     slow         +1.263 ns   +0.662 ns
func     typical      +2.455 ns   +0.374 ns
func     fast         +2.845 ns   +0.213 ns
shift    slow         +1.263 ns   +0.662 ns
shift    typical      +4.433 ns   +0.374 ns
shift    fast         +6.068 ns   +0.213 ns
mbist    slow         +1.263 ns   +0.662 ns
mbist    typical      +2.455 ns   +0.374 ns
mbist    fast         +2.845 ns   +0.213 ns
=======  ===========  ==========  ==========

The figures are those of the check run on the same layout just before
(``build/signoff_slack_top``). The worst setup path is a crossing bounded to
one core period (``u_reg_port.hold_addr[7]`` to ``u_reg_file.access_rdata[11]``).

==========================  ============================================
Figure                      Value
==========================  ============================================
Die                         5,899.20 x 1,489.32 um
IR drop, VDD                0.08% (0.95 mV), limit 1.5%
IR drop, VSS                0.08% (1.02 mV), limit 1.5%
IR drop, both levels        0.14% on each rail, against 3%
Router violations           0
==========================  ============================================

DRC did not finish. The main rules (front end, back end, wells) and extra
rule groups 1, 2, 3 and 5 ended with no marker. Extra groups 0 and 4 had run
for 77 minutes, each on one core, when the run was stopped, so the run wrote
no report and recorded no figures. LVS took the partition as a black box,
because its own run passed LVS and DRC on the same GDS. Gate simulation fails on an assertion in the banks'
wrapper from every random start state, which is a matter for the RTL and the
testbench. The partition's run failed its bench, so the top's ``levels``
check cannot pass on it.
