Partition placement 02
======================

The package constant was set to ``CORRELATORS`` = 12, the count nearest
16,000 cells (see the record of the correlator count). The flow ran unchanged
from synthesis, and the outline followed the smaller netlist.

============================  ======================  ======================
Figure                        01 (16 correlators)     02 (12 correlators)
============================  ======================  ======================
Cells, synthesized            18,922                  17,717
Flops                         3,336                   3,142
Cells, placed                 21,274                  20,027
Cell area, placed             373,499 um2             350,816 um2
Core                          1,422.24 x 1,096.20 um  1,402.08 x 1,081.08 um
Die                           1,442.40 x 1,118.88 um  1,422.24 x 1,103.76 um
Utilization, placed           52.9%                   52.8%
Worst setup slack (slow)      +0.54 ns                +0.80 ns
Worst data path slack         +0.85 ns                +0.81 ns
Worst hold slack              -0.69 ns                -0.68 ns
Global route overflow         0                       0
Bank channel cell density     44.1%                   44.9%
Scan chains                   10 of 333 to 334        10 of 314 to 315
============================  ======================  ======================

The worst data path is again the read of the segment store into ``b_dout``
(6.94 ns in the SRAM, then one buffer and the load enable's mux), and the
worst setup ends are still the scan enable pins at half a period. The hold
misses are the banks' ``A_DIN`` inputs at the slow corner, before any clock
tree. The bank channel's wire demand is 18% of the tracks across and 8% of
those upright.

The placed netlist is equal to the RTL with ``scan_en`` held at 0. At 12
correlators ``seg_store`` reads its array of dumps with a 4-bit index past its
12 entries (``dumps[corr]``). Simulation gives x there, so the check was run
with an x of the RTL free to take any value in the netlist. Without that it
ends with no answer. An array of 16 entries, or a guard on the index, would
remove the x from the RTL.

Not checked: the clock tree, hold repair, routing and sign-off.
