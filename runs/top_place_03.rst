Top placement 03
================

The top placed with the 12-correlator partition (1,422.24 x 1,103.76 um) and
the top's own file lists, now complete. The die shrank to 5,879.52 x
1,466.64 um. The flow and its settings were those of run 02.

==============================  ==================  ==================
Figure                          02                  03
==============================  ==================  ==================
Worst setup slack (slow)        +0.87 ns            -0.31 ns
Total negative slack            0                   -0.31 ns
Worst hold slack                -0.62 ns            -0.55 ns
Global route overflow           3                   1
Cells without macros, placed    11,798              12,206
==============================  ==================  ==================

Failing path
------------

One end misses, by 0.31 ns, within the 0.43 ns allowed at placement. An
earlier RTL of the same day placed the same path at -0.18 ns.

==================  ==========================================================
Start               port ``scan_mode``, input delay 3.48 ns (40% of the period)
End                 ``u_corr0/scan_mode``, setup 0.26 ns in the partition's
                    slow view
Depth               23 buffers and 2 inverters, no logic
Dominant            2.9 mm of wire from the port at x = 3,695 um, east of the
                    SRAM row, to ``u_corr0`` at the west end, 5.0 ns in all
==================  ==========================================================

::

  scan_mode (in)                                    3.478   3.488 ^
  rebuffer2551/X (sg13g2_buf_2)                     0.105   3.592 ^
  ...   20 more buffers along the spine             3.108   6.700 ^
  rebuffer5110/Y (sg13g2_inv_2)                     0.061   6.762 v
  rebuffer5111/Y (sg13g2_inv_4)        0.163 pF     0.171   6.933 ^
  load_slew5540/X (sg13g2_buf_2)       0.223 pF     0.713   7.646 ^
  rebuffer2564/X (sg13g2_buf_2)        0.082 pF     0.831   8.477 ^
  u_corr0/scan_mode (potoo_corr)       wire         0.007   8.485 ^
                                                   -0.311   slack (VIOLATED)

The last two buffers drive 0.08 to 0.22 pF with ``sg13g2_buf_2`` and take
1.5 ns. They were sized for slew only, because placement repairs design rules
and not setup. No RTL change is asked for: ``scan_mode`` is static in every
mode but shift, where the period is 40 ns. Setup repair after the clock tree,
with cells sized for the load, is expected to close it. Any port that every
partition reads is at least 2.9 mm from one end partition, because the SRAM
row takes the centre of the south edge. ``scan_en`` makes the same trip to the
partitions and meets.

The next ends are the west telemetry station (``u_tlm_west.q[71]``, +0.40 ns)
and the read of ``u_smp_buffer.u_buf0`` into its capture register
(+0.43 ns). The hold misses are the code table's ``A_DIN`` inputs at the slow
corner.

The top's figures rest on the partition's abstract and its timing views, which
were written from the placed partition with ideal clocks, so they are
estimates.

Not checked: setup repair, the clock tree, flat timing across the levels,
routing and sign-off.
