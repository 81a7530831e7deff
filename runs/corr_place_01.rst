Partition placement 01
======================

The first full partition run, from the RTL with ``CORRELATORS`` = 16 and the
flow SDC ``constraints/potoo_corr.sdc``, through detailed placement. It fixed
the outline, the macro stack, the pins and the scan chains that the flow now
derives on every run.

Outline
-------

The outline is derived from the synthesized netlist at the floorplan step.
Cell area counts every flop at the size of its scan twin, because the swap to
scan flops follows the floorplan.

=========================================  ====================
Figure                                     Value
=========================================  ====================
Cells, flops as scan flops                 357,801 um2
SRAMs (two 512x64, one two-port 512x32)    450,855 um2
Core at 52% and 1.3 to 1                   1,422.24 x 1,096.20 um
Die, with a 10 um margin                   1,442.40 x 1,118.88 um
Placed utilization (cells and macros)      52.9%
=========================================  ====================

The core is narrower than 1,540 um, so the stack variant of the macros was
kept: bank 0 (R0) against the north edge, a channel of 38 rows (143.6 um),
bank 1 (MX), and the segment store (R0) abutting bank 1 from below, all on the
centre line.

Timing
------

Placed timing at the slow corner, with ideal clocks, 5% derate and 0.26 ns of
uncertainty, meets. The worst setup ends are the scan enable pins, which the
flow SDC times at half a period from the port. The worst data path is the
read of the segment store into its capture register::

  u_seg.u_macro/B_DOUT[2] (RM_IHPSG13_2P_512x32_c2_bm_bist)   6.901  6.901 ^
  rebuffer4104/X (sg13g2_buf_2)                                0.131  7.033 ^
  _25653_/Y (sg13g2_a22oi_1)                                   0.101  7.134 v
  _25654_/Y (sg13g2_inv_1)                                     0.107  7.241 ^
  u_seg.b_dout[2]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)                      7.242
                                                               0.850   slack (MET)

The SRAM's own read takes 6.90 ns of it. The three cells after the pin are one
buffer and the load enable of ``b_dout``, which synthesis builds as a mux in
front of the flop (0.21 ns). A capture register without an enable would get
that back.

============================  =========
Figure                        Value
============================  =========
Worst setup slack (all ends)  +0.54 ns
Worst setup slack (data)      +0.85 ns
Total negative slack          0
Worst hold slack              -0.69 ns
============================  =========

The hold misses are the SRAM data inputs (``A_DIN``) at the slow corner, which
need about 1 ns of hold. They are left to the clock tree, which clocks the
macros ahead of their registers, and to hold repair after it. Neither runs yet.

Scan and equivalence
--------------------

All 3,336 flops were swapped for scan flops and stitched into 10 chains on
``clk``, of 333 and 334 flops. No chain ends on a synchronizer's first stage.
The scan enable reaches its pins through a buffer tree of at most 8 loads a
net. The placed netlist was proved equal to the RTL with ``scan_en`` held at 0
and the scan outputs left out (log excerpt in ``tools/logs``).

Bank channel
------------

A global route of the placed partition left no overflow on any layer. The
channel between the banks (784.5 x 143.6 um) holds cells at 44.1% of its area,
and its wire demand, each net spread evenly over its bounding box, is 17% of
the tracks across and 8% of those upright. No blockage or density control was
needed there.

Not checked
-----------

The clock tree, hold repair, routing and everything after them were not run.
The cell count is over the 16,000 estimate at every correlator count (see the
record of the correlator count).
