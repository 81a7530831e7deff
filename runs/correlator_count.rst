Correlator count
================

The partition's size follows ``CORRELATORS`` in ``potoo_pkg``, which may be 12,
14 or 16 and is set to the count that comes nearest 16,000 partition cells.
The same RTL was synthesized at each count, with registers kept as written and
the slow corner's Liberty. Only the package constant differed, in a copy
outside the repository.

=====  ==========  ======  ============  ==================
Count  Cells       Flops   Cell area     Worst slack
=====  ==========  ======  ============  ==================
16     18,922      3,336   309,260 um2   -0.38 ns
14     18,420      3,239   300,407 um2   -0.37 ns
12     17,717      3,142   289,699 um2   -0.75 ns
=====  ==========  ======  ============  ==================

Cells exclude the three SRAMs and include flops, clock gates, ties, buffers and
inverters. Slacks are synthesis estimates with ideal clocks and wires by
fanout. A correlator costs about 300 cells and 48 flops, so every count lies
above 16,000, and 12 comes nearest. After placement at 16 the partition held
21,274 cells, of which 880 are tie cells that the flow gives each tied pin of
its own, and the rest repair buffers.

Most of the partition is not in the correlators: the FFT, the power
accumulation and the SRAM wrappers with their interface registers are the same
at every count. The first runs of both levels were made at 16. The package
now holds 12, and the second partition run records the flow at that count.
