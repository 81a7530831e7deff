130 MHz grade: placement and global route
=========================================

Both levels were implemented again from head's RTL with ``clk`` at 7.692 ns.
The flow is fast enough here that each build went on to the GDS, so this
record gives the worst paths of each build at global route, from each level's
``5_1_grt`` database (``make grt-corr grt-top``, ``grt_timing.rpt``, the flow's
estimate at the slow corner, data pins only), and the fixes that each report
led to. The flat figures are from the routed layouts, since flat timing needs
extracted parasitics of both levels. All builds ran on 8 threads.

Builds
------

=====  ========================================  ==================================================
Build  From                                      Change
=====  ========================================  ==================================================
01     82b79f6 (partition only)                  period 7.692 ns, outline fixed, lead 0.9 ns,
                                                 setup margin 0.2 ns
02     82b79f6, scan controls at no input delay  both levels; top lead 0.95 ns
03     9ec9d49 without the pin fix               broadcast repeaters
04     2d7f9d8 + 9ec9d49                         partition ports at release 1.1's positions
05     f103d7e                                   top's SRAM capture registers beside their macros
=====  ========================================  ==================================================

Partition
---------

Build 01 closed at sign-off with +0.889 ns of setup (the bank 0 read into
``u_bank0.dout``) and +0.075 ns of hold, and +0.811 ns with the fill seen,
against the +0.098 ns (and -0.063 ns with the fill) that the plan projected
from release 1.1's layout. Synthesis and repair now work against 7.692 ns,
and the flow keeps 0.2 ns of setup in hand for the fill, so the RTL was not
changed. Its sign-off run failed the frozen check on 183 pin shapes and 167
pins out of order, because the flow placed the south ports afresh. Build 04
places them where release 1.1 has them. Worst paths of build 05 (partition
unchanged since build 04) at global route::

  u_seg.b_dout[1]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    8.35    7.56    0.79 (MET)
  u_ingress.smp_i1_q[2]$_DFF_P_/D (sg13g2_sdfrbpq_1)    0.55    0.65    0.10 (MET)   (hold, fast)

Top
---

Build 02 read -3.34 ns at global route in the flow's own report, a recovery
path from ``scan_mode`` into ``u_reg_port``'s resets on ``hk_clk``. The flow's
SDC has no mode, and the same path read -7.20 ns in release 1.1's build. The
data paths were positive. The broadcast hop into ``u_corr0`` read +1.60 ns,
through the pair select and four inverter stages that the repair had sized
for slack alone (0.65 to 0.84 ns each, driving 0.15 to 0.28 pF)::

  u_smp_bcast.pair_capture$_SDFF_PP0_/Q ... _08301_/X (sg13g2_mux2_2)   0.844
  rebuffer4158/Y (sg13g2_inv_2) 0.689, rebuffer4159/Y 0.648, rebuffer5439/Y 0.836, rebuffer5440/Y 0.741
  u_corr0/smp_q0[1]  arrival 7.735, required 9.338, slack 1.603

Build 03 added ``flow/broadcast.tcl`` (plan, section "Sample broadcast"):
17 nets, a buf_8 a side at the driver and one every 600 um along the spine.
The hop into ``u_corr0`` went to +3.10 ns, six buf_8 stages of 0.20 to
0.26 ns each plus 0.05 to 0.10 ns of wire.

With the ports of build 04 the top's sign-off setup fell from +0.702 ns to
+0.199 ns, on the read of ``u_smp_buffer.u_buf0`` (``A_DOUT[7]`` to
``dout[7]``). Its capture register stood 1.0 mm east of the macro, near the
pair select, behind a buf_4 that drove 0.34 pF::

  u_buf0.u_macro/A_DOUT[7]   8.066
  rebuffer8556/X (sg13g2_buf_4, 0.336 pF)   0.410
  _14803_/X (sg13g2_a21o_1)   0.600
  u_buf0.dout[7]/D   arrival 9.077, required 9.276, slack 0.199

Release 1.1's build had the same registers at x 3,440 to 3,495 um, against
the macro's 2,194 to 2,620 um, which is the 0.27 ns that the read moved
between releases 1.0 and 1.1 (review case G3). Build 05 moves the cells from
each data output to its capture register beside the pin before the design
repair (``flow/sram_capture.tcl``, 365 cells). Worst paths of build 05 at
global route::

  u_tlm_west.q[55]$_SDFF_PP0_/D                       9.52    8.65    0.88 (MET)
  u_smp_buffer.u_buf0.dout[26]$_DFFE_PP_/D            9.73    8.80    0.93 (MET)
  u_corr0/smp_q1[3] (potoo_corr)                       9.31    7.04    2.27 (MET)
  u_corr1/smp_q0[2] (potoo_corr)                       9.37    6.51    2.86 (MET)
  u_corr2/smp_q0[2] (potoo_corr)                       9.45    5.90    3.55 (MET)
  u_corr3/smp_q0[2] (potoo_corr)                       9.40    6.54    2.86 (MET)

The hop into ``u_corr0`` is 0.83 ns less than in build 03, because buf0's
word now crosses from its macro to the pair select after the capture
register, where the hop has the room.

Broadcast hop with and without the plan
---------------------------------------

The same commit (f103d7e) was built a second time with the broadcast plan
left out of ``flow/top/pre_resize.tcl``, in a worktree of its own, and both
tops were timed on the router's extraction (``make fill-timing``, level
``potoo_rng``, ``func``, slow, the worst path into a partition's sample pins):

=====================  ==============  ==============
Build 05               Without fill    With fill
=====================  ==============  ==============
without the plan       +0.362 ns       +0.231 ns
with the plan          +1.698 ns       +1.599 ns
recovered              1.336 ns        1.368 ns
=====================  ==============  ==============

Flat timing of build 05 on the same extraction gives +1.668 ns without the
fill and +1.598 ns with it into the partitions' ingress registers.

Sign-off and fill, build 05
---------------------------

=====================================  ==========  ==========  ======================
Figure                                 Partition   Top         Flat
=====================================  ==========  ==========  ======================
setup, sign-off, slow func             +0.813      +0.515      (release run)
hold, sign-off, fast func              +0.013      +0.180      (release run)
setup, fill seen, slow func            +0.707      +0.525      +0.533
hold, fill seen, fast func             +0.037      +0.176      +0.037
SRAM reads, fill seen, slow            0.820       0.866
SRAM input pins setup, fill, slow      2.934       3.016
SRAM input pins hold, fill, fast       0.037       0.281
=====================================  ==========  ==========  ======================

The partition's hold at the fast corner is the bank BIST data pins
(``u_bank1.bist_bg_q`` into ``u_bank1.u_macro``). It is positive but thin,
and the banks' clock lead reached only 0.64 and 0.69 ns of the 0.9 ns asked,
because no trunk net of the tree lies earlier near them.

Not done: flat timing at global route, and the partition's build with the
broadcast plan left out (the plan is the top's).
