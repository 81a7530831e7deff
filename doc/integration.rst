POTOO-RNG integration
=====================

POTOO-RNG is handed to the chip as one hard block, ``potoo_rng``, in IHP
SG13G2. It holds four copies of the correlator partition ``potoo_corr`` and
15 SRAMs, runs on ``clk`` at 130 MHz (releases 2.0 to 2.3) or 115 MHz (release 1.2) and
``hk_clk`` at 25 MHz, and is reached through its register port, its sample and range
ports, the telemetry bus, scan and MBIST. The ports and registers are specified in the
interface specification, and the timing budgets in the timing budgets
document.

Figures marked "release 2.3" were measured on the layouts and in the runs of
release 2.3 (runs record "Release 2.3"), and those marked "release 2.2" on
release 2.2's (runs record "Release 2.2"). Figures marked "release 2.0" were measured on the layouts and in the runs of
release 2.0 (runs record "Release 2.0"), those marked "release 1.2" on
release 1.2's (runs record "Release 1.2"), those marked "release 1.1" on release
1.1's (runs record "Release 1.1"), and those marked "release 1.0" on release
1.0's (runs record "Release 1.0"). Release 1.1 adds spare cells and metal
fill to release 1.0 and keeps its ports, pins and outline. Release 1.2
changes the top's function in metal only and keeps all the rest.

Release 2.3, the top's clock tree rebuilt
-----------------------------------------

Release 2.3 takes release 2.2's place with nothing changed in the footprint.
The partition is release 2.2's, equal byte for byte in its netlists and DEF
(``make compare-2-2``), so its GDS, abstract and views are release 2.2's.
The top keeps release 2.2's ports, pin shapes, pin order and outline (the
sign-off command's frozen check, 0 changes, and ``make footprint-compare``
against release 2.2's abstracts, release 2.3), and its function, registers,
commands and cycle counts are release 2.2's.

What changes for the chip is the top's layout behind its footprint, and
with it the top's GDS, netlist, timing views and SPEF of every corner, which
must be taken together from ``make handoff`` of release 2.3. The top's
signed-off setup slack is +0.852 ns (release 2.2: +0.067 ns) and +0.917 ns
with the fill seen, its hold +0.193 ns at the fast corner, and its power on
the workload 74.01 mW with four partitions (72.84 mW in release 2.2). The
top's clock insertion at its registers falls from 2.713 to 2.537 ns at the
slow corner, and each partition's registers now arrive within 0.05 ns of the
top's. Every SRAM's BIST clock pin arrives with its functional pin, so the
MBIST reads are timed as the macros make them, at 1.107 ns or more at the top
(section "MBIST reads of releases 1.2, 2.1 and 2.2"). The chain map
``doc/scan_chains.tsv`` is that of release 2.3: 48 chains and 14,551 flops,
the longest 315, with other first and last flops of some top chains than in
release 2.2. Chain test patterns must be made from release 2.3's netlist,
which has 38 clock gates among the top's own cells against 30 in release
2.2: the result row has a gate for each partition, and the layout adds five
copies of register file and result capture gates, each on its original's
enable.

Release 2.2, the 130 MHz grade with its power recovered
-------------------------------------------------------

Release 2.2 takes release 2.1's place with no other change for the chip. Its
footprint is release 2.1's: the top's and the partition's abstracts have the
same size, pins, pin shapes and obstructions (``make footprint-compare``,
release 2.2), and the sign-off command's frozen check holds the ports, pin
shapes, pin order and outline of both levels against release 2.1's layouts.
The ports, registers, commands and cycle counts are release 2.1's, and the
benches of release 2.1 pass unchanged.

What changes is the power and the views. Sign-off power on the workload at
the typical corner is 72.84 mW against 94.95 mW, each partition counted at
its own run (15.85 mW against 20.01 mW), and 54.18 mW against 74.11 mW when
each partition is driven as the top's workload drives it (runs record
"Sign-off power breakdown"). Static IR drop is 0.16% in the partition and
0.14% at the top. The GDS, netlists, Liberty and SPEF of every view are new
and must be taken together from ``make handoff`` of release 2.2. The clock
trees are built afresh, with 9 clock gates in each partition and 30 among
the top's own cells.

Clock gates follow their enables at the scan capture edge, since their test
enable is now ``scan_en``. The chain test's patterns must therefore be made
from the gated netlist of release 2.2, with ``scan_mode`` at 1 for the whole
test and ``scan_en`` low for each capture. A pattern set made for release
2.1, which held every gate open through capture, no longer predicts the
captured values of the gated registers. The chain map ``doc/scan_chains.tsv``
is that of release 2.2: 48 chains and 14,551 flops, the longest 315, with
other first and last flops than in release 2.1.

MBIST reads of releases 1.2, 2.1 and 2.2
----------------------------------------

Each SRAM reads on its BIST clock pin in ``mbist``, but the kit's Liberty
times its data outputs from the functional clock pin only. In releases 2.1
and 2.2 the top's BIST clock pins arrive 1.07 to 1.37 ns after the
functional ones at the slow corner, and in release 2.1 the partition's by
0.60 to 0.71 ns, so their MBIST reads were signed off too early. Corrected
by the lag, the MBIST read of ``u_buf0`` in release 2.1 and of ``u_buf1`` in
release 2.2 misses setup at the slow corner (-0.186 and -0.191 ns), and
release 2.1's partition keeps 0.108 to 0.226 ns. A chip with either release
should run its MBIST below 130 MHz at the slow corner. Release 1.2 keeps
every corrected read at 0.513 ns or more. The release history gives every
macro's figures (erratum of releases 1.2, 2.1 and 2.2). From release 2.3 the
BIST and functional clock pins of every port are within 20 ps.

Release 2.0, the 130 MHz grade
------------------------------

Release 2.1 changes only the benches. Its DEF and netlists equal release
2.0's byte for byte, and so do the partition's abstract, Liberty views and
SPEF (runs record "Release 2.1"), so what is said here of release 2.0 holds
for release 2.1 as well, and either release's views can be taken.

Release 2.0 is the same channel closed at 130 MHz: ``clk`` at 7.692 ns in
``func`` and ``mbist`` at the slow corner. ``shift`` stays at 40 ns and
``hk_clk`` at 40 ns, and the port budgets in ns, the uncertainty and the
derates are those of release 1.2. Its RTL is release 1.2's, with the lock
qualification and ``ID`` version 2, so software sees no difference. Both
levels are laid out afresh.

The chip can take either grade in the same place. The top's and the
partition's abstracts have the same size, the same pins with the same shapes
and the same obstructions as release 1.2's. Only the pins' antenna data
differ (``make footprint-compare``, release 2.0). The sign-off command's
frozen check holds the ports, pin shapes, pin order and outline of the top
against release 1.2's top and of the partition against release 1.1's, which
release 1.2 carries.

Views to take: every view of ``potoo_rng`` from ``make handoff`` of release
2.0. The GDS, netlists, Liberty and SPEF are new. The SDC files set ``clk``
to 7.692 ns in ``func`` and ``mbist`` and bound the crossings and resets to
7.692 ns. The top's mean clock-to-output at the views' reference point is
1.356 ns fast, 2.096 ns typical and 3.383 ns slow, against 1.275, 1.942 and
3.118 ns in release 1.2, since the top's clock tree now feeds the SRAMs'
capture registers beside their macros and the broadcast's repeaters. The
chip must time the block with release 2.0's own views.

The scan chains are new: 48 chains, 14,551 flops, the longest 315, in the
map ``doc/scan_chains.tsv``, from which the chain test's patterns must be
made again. The spare groups are placed afresh by the same rule, every cell
within 200 um of a group.

Sign-off power on the workload at the typical corner is 94.95 mW at 130 MHz
against 84.31 mW at 115 MHz (1.126 times), each partition 20.01 mW against
17.75 mW.

Release 1.2
-----------

Release 1.2 is release 1.1 with two changes of function at the top, made in
metal on release 1.1's routed and filled top: spare cells joined to the
logic, the touched nets routed again and the fill taken off and put back
around them. No cell was added, removed, moved or resized, and the
partition is release 1.1's.

* ``rng_lock`` sets only when a loop update and the one before it in the
  same tracking run both reach ``LOCK_THRESH`` (interface specification,
  section "Lock qualification"). The first update of a run never sets it.
* The ``ID`` register reads version 2 in bits 15:8 (1 up to release 1.1).
  Software reads it to know which lock rule the block follows.

Views to replace: every view of ``potoo_rng``: its GDS, the netlists
``potoo_rng.v`` and ``potoo_rng.pg.v``, the Liberty and SPEF of each corner.
The abstract ``potoo_rng.lef`` and the three SDC files are the same as
release 1.1's, byte for byte in the LEF and line for line in the SDC but
for their header comments (release 1.2, ``make eco-compare``). The
partition's views are unchanged: the same files, and its GDS equal to
release 1.1's by ``strmcmp``.

In the Liberty views, no arc was added or removed. ``rng_lock``'s
clock-to-output changed by up to 7 ps. Other arcs changed too, most by under
10 ps and a few by up to 0.111 ns (``rng_frac[5]`` at the slow corner). The
changes near those paths are the rerouted nets, the new fill around them and
a new load, the joined spare inverter, on the loop's gated clock; which of
them moved each arc was not traced. For a few tables the writer chose other
index points (release 1.2, ``make eco-compare``).

Scan chain 2 holds one more flop, the joined spare register ahead of
``rng_lock``: 272 flops instead of 271. The chain test's patterns for chain
2 must be made again from the new chain map; the other 47 chains are as
they were. The block now has 14,551 scan flops and 143 spare registers off
the chains.

Views
-----

``make handoff`` writes the views of both levels from the routed databases
into ``build/handoff/potoo_rng/`` and ``build/handoff/potoo_corr/``. The
chip needs only the top's. The partition's are given for the chip's own
checks inside the block. Each folder holds a ``manifest.txt`` with every
file's size, the run of the layouts and the commit of the checkout that made
it. The target fails if a view is missing or empty, and none of the files is
kept under version control.

====================================  =================================================
File                                  Contents
====================================  =================================================
``potoo_rng.gds``                     Merged layout with the cells, SRAMs and routed
                                      partitions
``potoo_rng.lef``                     Abstract with pins, supply pins and obstructions
                                      by layer
``potoo_rng_CORNER.lib``              Timing model at ``slow``, ``typ`` and ``fast``,
                                      from that corner's parasitics, with the partitions
                                      timed by their own views
``potoo_rng_CORNER.spef``             Parasitics of the top's nets at each corner
``potoo_rng.v``                       Routed netlist with scan, without fill cells
``potoo_rng.pg.v``                    The same with supply connections, as LVS reads it
``potoo_rng_MODE.sdc``                Constraints of ``func``, ``shift`` and ``mbist``,
                                      each standalone, with no ``source``
====================================  =================================================

The corners are those of sign-off, slow (1.08 V, 125 C) with maximum RC,
typical (1.2 V, 25 C) with nominal RC and fast (1.32 V, -40 C) with minimum
RC. Parasitics come from the router's extraction with the kit's rules, which
are nominal, with the capacitance scaled by 1.12 at slow and 0.88 at fast.
That extraction counts the metal fill, so the views carry its coupling.

Each Liberty view is written in a session with its corner alone loaded, since
with several loaded the fast view takes the slow clock-to-output and hides
hold misses. ``make check-views`` (the partition's views) and ``make
handoff`` (the top's) hold the three against each other: each has its
corner's operating point, and every clock-to-output and clock-tree delay of
the fast view lies below the typical and of the typical below the slow. The
top's mean clock-to-output is 1.274 ns fast, 1.940 ns typical and 3.116 ns
slow (release 1.1).

Each SDC is the mode's file as sign-off reads it, written out again by the
timer on the final database. Port delays count from a reference pin, the
clock pin of one register whose arrival is the mean of the block's
registers, so the names of those registers appear in the SDC.

Outline and origin
------------------

============================  ======================================
Item                          Value
============================  ======================================
Die (``potoo_rng``)           5,897.28 x 1,489.32 um
Core                          5,877.12 x 1,466.64 um
Origin                        lower-left corner of the die at (0, 0)
GDS top cell                  ``potoo_rng``, 1 nm database unit
Outline in the GDS            layer 189, datatype 4
Pin shapes and labels         datatype 2 and datatype 25 of Metal2,
                              Metal3 and TopMetal2
Partition die                 1,421.76 x 1,103.76 um
============================  ======================================

The four partitions stand in a row along the north side of the core, at x
= 60.00, 1,511.52, 2,963.52 and 4,415.04 um and y = 374.22 um, all in
orientation N. The top's three SRAMs stand at the centre of the south edge,
11.34 um above it, with the top's logic between them and the partitions.

The block places 101,382 cells without fill, decap and antenna cells or
macros, the spare groups included (release 1.1, ``make cell-plan``), against
the estimate of about 78,000. The plan, section "Size", gives the corrected
planned size:

==============  ======  =======  ======================  =========  ========
Level           Copies  Placed   Buffers, delays, ties   Estimate   Ratio
==============  ======  =======  ======================  =========  ========
``potoo_corr``  4       21,376   6,907                   16,000     1.34
``potoo_rng``   1       15,878   8,251                   14,000     1.13
Total                   101,382  35,879                  78,000     1.30
==============  ======  =======  ======================  =========  ========

Pins
----

Every signal pin lies on the die's edge, 0.20 x 0.72 um on Metal2 along the
south edge and 0.72 x 0.20 um on Metal3 on the west and east edges. The
north edge has no pin. Each pin's side, layer, order and position are listed
in the generated document "Pins of potoo_rng" (and "Pins of potoo_corr" for
the partition), which ``make pin-tables`` writes from the final DEF.

=====  ======  ====  ===========================  ===============================
Side   Layer   Pins  Span (um, release 1.1)       Ports
=====  ======  ====  ===========================  ===============================
south  Metal2  240   x = 914.40 to 4,491.36       clocks, resets, samples, range,
                                                  register port, scan
west   Metal3  72    y = 482.58 to 619.08         ``tlm_in``
east   Metal3  72    y = 482.58 to 619.08         ``tlm_out``
=====  ======  ====  ===========================  ===============================

Along the south edge, from west to east, the ports stand in the groups that
the plan, section "Top-level ports", gives: the chain ports of ``u_corr0``
(914 to 933 um) and ``u_corr1`` (1,569 to 1,587 um) under their own scan
pins, the top's west chains, the range outputs (2,109 to 2,159 um), the
sample inputs (2,168 to 2,176 um), then ``scan_mode``, ``scan_en``, ``rst_n``
and ``clk`` (2,176.80 to 2,182.56 um) at the west end of the SRAM row. East
of the row stand ``hk_clk`` (3,713.76 um), ``hk_rst_n``, the register port
(3,716 to 3,788 um) with chain 7, the top's east chains, and the chain ports
of ``u_corr2`` (3,879 to 3,897 um) and ``u_corr3`` (4,473 to 4,491 um).
No pin stands under the SRAMs.

Supply and routing over the block
---------------------------------

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V, for the cells
and the SRAMs alike. Its supply pins are horizontal TopMetal2 straps.

====  =========  ======  =========  ========  ========================  ========================
Net   Layer      Straps  Width      Pitch     Centres (y)               Extent (x)
====  =========  ======  =========  ========  ========================  ========================
VDD   TopMetal2  19      2.20 um    75.60 um  62.74 to 1,423.54 um      10.08 to 5,889.12 um
VSS   TopMetal2  20      2.20 um    75.60 um  24.94 to 1,461.34 um      10.08 to 5,889.12 um
====  =========  ======  =========  ========  ========================  ========================

Inside, the grid is the Metal1 rails of the cell rows, vertical TopMetal1
straps (2.2 um at a pitch of 75.6 um) and the TopMetal2 straps above them.
Metal5 stripes (2.4 um at 19.2 um) join each SRAM's Metal4 supply pins to
TopMetal1, and TopMetal2 joins each partition's TopMetal1 supply pins.

The abstract obstructs every layer from Metal1 to TopMetal2 over the whole
outline, so the chip may route no signal over the block. TopMetal2 is the
top layer of the stack, so the chip's grid joins the straps on TopMetal2
itself, either with straps of its own on the same tracks or at the strap
ends, 10.08 um inside the west and east edges.

Clocks
------

``clk`` (8.695 ns in release 1.2) and ``hk_clk`` (40 ns) are asynchronous,
and every path between them inside the block ends on a synchronizer or on
data held by a synchronized handshake. The core's answer to a request is held
through a core reset too, since the housekeeping side may load it under an
acknowledge synchronized before the reset. In ``shift`` both run at 40 ns. The
SDC takes both as driven by ``sg13g2_buf_4``.

Insertion delay and skew are measured by ``make clock-tree`` on the netlists
and parasitics of both levels together, at the clock pin of every register
(the SRAMs, whose clocks lead their registers on purpose, left out), on the
rising edge, in ``func``, without the SDC's on-chip derates (release 1.1).
The counts include the spare registers, 44 at the top and 25 in each
partition. Sign-off's own figures count one level at a time.

==========  ==================  =======  ======  ======  =======  =======
Clock       Registers           Corner   Min ns  Max ns  Mean ns  Skew ns
==========  ==================  =======  ======  ======  =======  =======
``clk``     top, 1,942          slow     1.978   2.236   2.134    0.258
``clk``     partitions, 12,668  slow     1.947   2.126   2.057    0.179
``clk``     all, 14,610         slow     1.947   2.236   2.067    0.289
``clk``     all, 14,610         typical  1.270   1.476   1.358    0.206
``clk``     all, 14,610         fast     0.880   1.045   0.954    0.165
``hk_clk``  top, 84             slow     0.444   0.480   0.460    0.036
``hk_clk``  top, 84             typical  0.285   0.305   0.295    0.020
``hk_clk``  top, 84             fast     0.195   0.207   0.201    0.013
==========  ==================  =======  ======  ======  =======  =======

The partitions' registers are clocked within 0.08 ns of the top's on average
at the slow corner, since the top's tree is balanced against partition views
written at each corner's parasitics. Flat timing of both levels closes with
setup +0.594 ns and hold +0.060 ns between registers (release 1.1, ``make
flat-timing``), and with the fill seen, +0.421 ns and +0.067 ns (section
"Metal fill").

Resets
------

``rst_n`` resets the ``clk`` domain and ``hk_rst_n`` the ``hk_clk`` domain.
Both are active low and may be driven asynchronously. The SDC bounds each to
one ``clk`` period from its pin (8.695 ns in release 1.2) and checks no hold
on them.

* ``rst_n`` passes two flops without reset, so both its assertion and its
  release are synchronous. The core is in reset from the third ``clk`` edge
  after ``rst_n`` falls until the third edge after it rises.
* ``hk_rst_n`` clears the housekeeping registers at once and is released
  through a two-flop synchronizer. The register port takes a request from the
  third ``hk_clk`` edge after ``hk_rst_n`` rises.
* Each reset must be held low for at least 4 ``hk_clk`` cycles (160 ns)
  with both clocks running.

No order between the two is required, and a reset of one domain leaves the
other domain and the SRAM contents unchanged. After power-up, both resets
are asserted together and released in either order. The register port
answers ``reg_err`` until about 6 ``hk_clk`` cycles after ``rst_n`` rises,
so the first request that must be carried out waits that long. In scan
(``scan_mode`` at 1) ``hk_rst_n`` drives the housekeeping registers directly.
The interface specification, section "Clocks and resets", gives the effect
of each reset.

Port budgets
------------

A budget is the delay outside the block, counted from the mean clock arrival
at the block's registers (the "Mean" column above, at the top's registers).
An input's data must reach the pin within the budget after that arrival, and
an output leaves the chip the budget for its wire and its capture register's
setup. The block keeps the rest of the period less 0.26 ns of setup
uncertainty. Every minimum is 0, so the chip's data must not change before
the mean arrival at the block's registers. Each input is taken as driven by
``sg13g2_buf_4`` and each output as loaded with 0.02 pF. The times that
depend on the period of ``clk`` below are those of release 1.2, at 8.695 ns.

====================================================  ===  ======  ==============  ===============
Ports                                                 Dir  Clock   Outside (max)   Block keeps
====================================================  ===  ======  ==============  ===============
``smp_valid``, ``smp_i``, ``smp_q``                   in   clk     3.5 ns          4.935 ns
``rng_*``                                             out  clk     3.9 ns          4.535 ns
``tlm_in``                                            in   clk     4.8 ns          3.635 ns
``tlm_out``                                           out  clk     4.3 ns          4.135 ns
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``  in   hk_clk  18.0 ns         21.74 ns
``reg_ack``, ``reg_err``, ``reg_rdata``               out  hk_clk  18.0 ns         21.74 ns
``scan_en``, ``scan_mode``, ``scan_in`` but bit 7     in   clk     0.4 T           0.6 T - 0.26 ns
``scan_out`` but bit 7                                out  clk     0.4 T           0.6 T - 0.26 ns
``scan_in[7]``                                        in   hk_clk  16.0 ns         23.74 ns
``scan_out[7]``                                       out  hk_clk  16.0 ns         23.74 ns
``rst_n``, ``hk_rst_n``                               in   none    8.695 ns bound  none
====================================================  ===  ======  ==============  ===============

``T`` is the period of ``clk``, so the scan ports have 3.478 ns outside in
``func`` and ``mbist`` in release 1.2 and 16 ns in ``shift``. In ``shift``
the functional ports keep their functional budgets. The partition's
budgets, which the chip does not see, are in the timing budgets document,
section "Partition budgets".

Telemetry bus
-------------

``tlm_in`` (72 bits, west edge) passes six register stations, one at each
edge of the block and one in each partition, and leaves on ``tlm_out`` (east
edge) exactly 6 ``clk`` cycles later. The modulator's framing allows 7. The
two buses stand at the same heights, so a frame crosses the block on a
straight line. The stations are cleared by the core reset, and a partition's
station may clear one edge after the top's. The bench measures 6 cycles
(release 1.1, ``FIGURE tlm_cycles``).

Static IR drop
--------------

The specification allows 3% of the supply per rail. The plan, section
"Power", shares it as 1.5% to each level of the block. Sign-off's static
analysis takes each supply as ideal at the block's own supply pins, so the
block's drop is counted from those pins (release 1.1, ``make ir-sum``).

=====  ===============  ===============  ===============  ==========================
Rail   Partition        Top              Block            Left to the chip's grid
=====  ===============  ===============  ===============  ==========================
VDD    0.12%            0.12%            0.24%            2.76% (33.1 mV)
VSS    0.06%            0.10%            0.16%            2.84% (34.1 mV)
=====  ===============  ===============  ===============  ==========================

The chip's grid may therefore drop up to 2.76% (33 mV at 1.2 V) on each
rail between its supply and the block's TopMetal2 straps. The block draws
84.3 mW in the bench's workload at the typical corner (release 1.1), about
70 mA.

Scan
----

The block has 48 scan chains, none longer than 400 flops. Chains 0 to 7 are
the top's, chain 7 on ``hk_clk`` and the rest on ``clk``. Chains
``8 + 10p`` to ``17 + 10p`` are those of partition ``u_corr<p>``. Chain
``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The routed netlists hold
14,551 scan flops, and the longest chain holds 315 (release 1.2,
``make check-scan``). The 143 unused spare registers are on no chain, with
their scan enable tied low; the one that release 1.2 joined is on chain 2. The chain map, with each chain's level, copy, clock,
length and first and last flop, is generated by ``make scan-map`` from the
routed netlists and kept beside these documents as a table.

===============  =====  ==============================================
Port             Width  Use
===============  =====  ==============================================
``scan_mode``    1      1 for the whole test, so that ``hk_rst_n`` bypasses
                        its synchronizer
``scan_en``      1      1 to shift, 0 to capture; clock gates are open while
                        it is 1 and follow their enables at capture
``scan_in``      48     chain inputs
``scan_out``     48     chain outputs
===============  =====  ==============================================

A test holds ``scan_mode`` at 1, shifts with ``scan_en`` at 1 on both clocks
at 25 MHz (40 ns), then drops ``scan_en`` for the capture cycles and raises
it again to shift out. The chains of both clocks shift together, and a full
load takes 315 shift cycles. The shift simulation of the routed netlists
passes every chain (release 1.1, ``make scan-shift``).

In the ``shift`` mode only ``scan_mode`` is held at 1, and ``scan_en`` is
timed as a port with its shift budget of 16 ns at the top (18 ns at the
partition). ``func`` and ``mbist`` hold both at 0.

MBIST
-----

One engine in the top and one in each partition run March C- on their SRAMs
together. The chip starts and reads MBIST through the register port:

#. Make sure ``STATUS.MODE`` is idle and ``STATUS.DRAIN`` is 0, and clear
   ``CTRL.INGRESS_EN``.
#. Write 5 (``MBIST_START``) to ``CMD``. A refused start answers
   ``reg_err`` and sets ``FLAGS.MBIST_REFUSED``.
#. Poll ``MBIST_STAT`` (0x21) until bit 0 (done) is set.
#. Read ``MBIST_FAIL`` (0x20). A set bit names a failing macro.
#. Read ``MBIST_CYCLES`` (0x22) if the run length is wanted.
#. Reload the code-state table. MBIST clears ``TBL_VALID`` and leaves the
   SRAM contents undefined.

======  =========================================
Bit     Macro
======  =========================================
0       ``u_smp_buffer.u_buf0.u_macro``
1       ``u_smp_buffer.u_buf1.u_macro``
2       ``u_code_table.u_table.u_macro``
3 + 3p  ``u_corr<p>.u_seg.u_macro`` (either port)
4 + 3p  ``u_corr<p>.u_bank0.u_macro``
5 + 3p  ``u_corr<p>.u_bank1.u_macro``
======  =========================================

A run takes 10,256 ``clk`` cycles, within the 25,000 allowed, and each of
the bench's three injected faults sets exactly its own bit (release 1.1,
bench runs ``mbist`` and ``mbist_fault``). The MBIST map gives the engines'
ports, sweeps and cycle counts.

Antennas at the pins
--------------------

The abstract carries the antenna data of every pin. Each of the 177 inputs
gives its gate area (0.18 um2 for most, up to 1.93 um2 on ``clk``,
``hk_clk`` and ``scan_en``), and each of the 207 outputs its driver's
diffusion area. 10 inputs also have a diode inside the block. The other 167
have none, so the chip's wire to each of them must meet the kit's ratio on
its own or get a diode (release 1.1 abstract). These figures differ from
release 1.0's, since the block's own wiring to the pins changed.

Inside the block no net breaks an antenna rule at either level (release 1.1,
check ``antenna``), and the stricter check, which counts a diode only where
a lower metal joins it, finds no marker in either level's GDS (release 1.1,
``make antenna-strict``).

Spare cells
-----------

Both levels carry groups of spare cells for a fix in metal only. Each group
holds one ``sg13g2_nand2_1``, ``nor2_1``, ``a21oi_1``, ``o21ai_1``,
``inv_1``, ``inv_4``, ``buf_4``, ``mux2_1``, ``xor2_1``, ``sdfrbpq_1`` and
``slgcp_1``, named ``spare_gNN_<kind>_0``. The plan, section "Spare cells",
gives the content and the rule. Inputs are tied through the group's own
``spare_gNN_tielo_<k>`` and ``spare_gNN_tiehi_0`` cells, and outputs are
open. The register's clock is already on the core clock's tree, with its
data, scan data and scan enable tied low and its reset tied high, so it is
on no scan chain. The clock gate's clock is tied low. A fix cuts a spare's
input from its tie net, joins the spare's pins to the nets it needs and
leaves the other cells of the group as they are.

==============  ======  ======  ==========  =========  ============  ================
Level           Groups  Spares  Tie cells   Area um2   Share of      Farthest cell
                                                       other cells   from a group
==============  ======  ======  ==========  =========  ============  ================
``potoo_corr``  25      275     125         5,670      1.31%         187.0 um
``potoo_rng``   44      484     220         9,979      3.19%         197.0 um
==============  ======  ======  ==========  =========  ============  ================

Every standard cell of the routed layout lies within 200 um of a group's
centre (release 1.1, ``make spare-check``). The top needs more groups than
its share of cells would suggest, because its cells lie thinly along a
5.9 mm band, at the ports and in the channels between the partitions. The
spare maps, ``runs/potoo_corr_spares.svg`` and ``runs/potoo_rng_spares.svg``
(``make spare-map``), draw each group's centre with its 200 um circle over
the cells' density.

Metal fill
----------

Both levels are filled on Metal2 to TopMetal2 in the routed database, on
the kit's filler datatype (22), before the final extraction (plan, section
"Metal fill"). The abstract obstructs every layer, so the chip's own fill
must not enter the block. TopMetal2 over each partition holds the top's
supply straps and, between them, the partition's fill in lanes that keep
3.2 um from the straps. At the top, the top's fill keeps 3.2 um from every partition and stays
inside the core, 10 um from the die's edge, and the partition's fill stands
2 um inside its own edge.

Densities from the kit's density deck (release 1.1, ``make density``):

=========  ==============  ==============  ===========
Layer      ``potoo_corr``  ``potoo_rng``   Limits
=========  ==============  ==============  ===========
Metal1     39.01           38.69           35 to 60%
Metal2     39.44           41.97           35 to 60%
Metal3     41.38           42.78           35 to 60%
Metal4     47.99           48.61           35 to 60%
Metal5     51.39           50.73           35 to 60%
TopMetal1  41.90           41.04           25 to 70%
TopMetal2  38.69           42.91           25 to 70%
=========  ==============  ==============  ===========

The sign-off command's extraction does not see fill, so its timing is that
of the block without it. The router's extraction counts the fill as
floating metal, and ``make fill-timing`` times both levels and the flat
design on it with the fill and without it. The change is below (release
1.1, worst slack in ns, the flat design between registers):

==============  ===========  ================  ================  ================  ==============
Scope           Modes        Setup slow        Setup typical     Setup fast        Hold fast
==============  ===========  ================  ================  ================  ==============
``potoo_corr``  func, mbist  1.033 to 0.940    1.819 to 1.763    2.257 to 2.224    0.045 to 0.067
``potoo_corr``  shift        18.178 to 18.122  18.827 to 18.796  19.195 to 19.178  0.045 to 0.067
``potoo_rng``   func, mbist  0.552 to 0.404    2.565 to 2.573    2.931 to 2.937    0.201 to 0.231
``potoo_rng``   shift        3.345 to 3.311    5.497 to 5.479    6.681 to 6.670    0.201 to 0.231
flat            func, mbist  0.583 to 0.421    3.943 to 3.853    5.553 to 5.519    0.045 to 0.067
flat            shift        3.345 to 3.311    5.497 to 5.479    6.681 to 6.670    0.045 to 0.067
==============  ===========  ================  ================  ================  ==============

DRC and LVS
-----------

==============  =================================================  ==============
Level           DRC with density (release 1.1)                     LVS (release 1.1)
==============  =================================================  ==============
``potoo_corr``  clean, main rules and the kit's extra rules        clean
``potoo_rng``   clean, main rules; extra rules clean in a run of   clean
                their own on the same GDS
==============  =================================================  ==============

Each level checks the SRAMs as the kit's black boxes, and the top checks each
partition as a black box that its own run has passed. The fill is on the
filler datatype in the GDS and in the DEF's fill section, and the DRC's
check that the GDS is the database's holds it too.

Open items
----------

* The sign-off command's extraction does not count fill, so its timing is
  that of the block without fill. The router's extraction, which counts it,
  closes the block with the fill in (section "Metal fill"). The hand-off
  SPEF and Liberty views of both levels come from the router's extraction,
  so the chip's timing of the block sees the fill.
* The hand-off abstracts differ from release 1.0's only in the pins'
  antenna figures (``make compare-1-0``), so the chip's antenna check must
  read the 1.1 abstract.
* The top's timing model leaves out the bounds between ``clk`` and
  ``hk_clk``, so it is tighter than the SDC there. The chip times
  crossings into the block with the SDC.
* The abstract obstructs every layer up to TopMetal2 over the whole outline,
  the supply straps included, so the chip joins the straps on TopMetal2.
  This was not tried with a chip router.
