Top placement 01 and 02
=======================

The top was placed with the four partitions as hardened blocks, from the LEF
abstract and the slow, typical and fast timing views written from the placed
partition, each view in a session of its own and from the partition's SDC less
its ``set_driving_cell`` lines. The top's own RTL needed three files that its
file lists did not name yet (``reset_sync_core.sv``, ``reset_sync_hk.sv`` and
``sync_2ff.sv``), which were added by a private list for these runs.

Floorplan
---------

The outline follows the partition's own size: four partitions of
1,442.40 x 1,118.88 um in a row, three channels of 30 um, a band of 40 um on
the west and east for the edge telemetry stations, and the spine below. The
three SRAMs stand mirrored (MX) at the centre of the core's south edge, with
40 um between them, so that their pins face the top's logic. The telemetry
ports line up with the partitions' own telemetry pins, and all other ports are
on the south edge on both sides of the SRAMs.

Cause
-----

Run 01 used a spine of 300 um. A global route of the placed top overflowed on
228 gcell edges, almost all on the horizontal layers (74 on Metal3, 151 on
Metal5), in a band from x = 2,000 to 2,750 um and y = 200 to 330 um. That is
the strip between the top of the SRAM row (y = 202.7 um) and the partitions'
south edge, over the sample buffers and the code table. The SRAM interface
registers, the sample broadcast and the seed and result buses all run along
the spine through that strip, which was only about 110 um tall.

Fix
---

The spine was made 340 um tall (``SPINE_HEIGHT``), which raises the strip
above the SRAMs to about 150 um. Nothing else changed.

==============================  ====================  ====================
Figure                          01 (spine 300 um)     02 (spine 340 um)
==============================  ====================  ====================
Die (um)                        5,960.16 x 1,443.96   5,960.16 x 1,481.76
Global route overflow           228                   3
Worst setup slack (slow)        +0.33 ns              +0.87 ns
Worst hold slack                -0.54 ns              -0.62 ns
Cells without macros            11,981                11,798
==============================  ====================  ====================

The die is 82 um taller than the first estimate of about 1,400 um, because the
partition came out 1,119 um tall and the spine needs the extra 40 um.

Timing of run 02
----------------

Placed timing meets at the slow corner with ideal clocks. The worst data path
runs from ``u_code_dll.state[4]`` to ``u_code_dll.addend[0]``, 23 cells deep.
Four weakly driven stages on the select of the addend take 3.4 ns of the 7.16 ns
arrival::

  u_code_dll.state[4]$_SDFF_PP0_/Q (sg13g2_sdfrbpq_1)   0.331  0.331 ^
  rebuffer3668/Y (sg13g2_inv_1)      fanout 6, 0.108 pF  0.516  0.946 ^
  rebuffer5220/Y (sg13g2_inv_1)      fanout 6, 0.097 pF  0.806  1.791 v
  _11314_/Y (sg13g2_a22oi_1)                   0.052 pF  0.823  2.640 ^
  rebuffer3874/Y (sg13g2_inv_1)      fanout 6, 0.167 pF  1.066  3.723 v
  ...
  u_code_dll.addend[0]$_SDFFE_PP0P_/D                           7.156
                                                        0.871   slack (MET)

The SRAM reads follow, with ``u_smp_buffer.u_buf1`` into its capture register
at +1.04 ns. The scan enable into the partitions (``u_corr1/scan_en``) has
+0.92 ns against the half period that the flow SDC gives it.

The hold misses are the inputs of the sample buffers (``A_DIN``) at the slow
corner, as in the partition, and wait for the clock tree and hold repair.

Scan
----

Seven chains on ``clk`` of 269 flops and one on ``hk_clk`` of 84 flops, with the
partitions' 40 chains 48 in all. The floorplan check passed on both levels.

Not checked
-----------

The top's figures rest on the partition's abstract and its timing views, so
they are estimates.

Flat timing across the levels, the clock tree, routing and sign-off were not
run. The remaining 3 overflow edges and the tightest area (117% at x = 2,533,
y = 202 um, just above the code table) were left for the global route stage.
