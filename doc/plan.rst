POTOO-RNG plan
==============

POTOO-RNG stores one coherent block of samples, correlates it against a local
long code at 768 half-chip phases (16 passes of 48), turns the 16 segment sums
of each phase into 16 Doppler bins, sums bin power over a dwell, finds the peak
and then tracks the code with a delay-lock loop. It is built in IHP SG13G2,
with 15 SRAMs, MBIST in five regions and scan. Its core clock runs at
130 MHz (7.692 ns at the slow corner) in release 2.0, the 130 MHz grade,
and at 115 MHz (8.695 ns) in releases 1.0 to 1.2, of which release 1.2 is
the 115 MHz grade. The 130 MHz grade keeps release 1.2's footprint at both
levels and its function, the lock qualification and ``ID`` version 2
included.

The ports and registers are specified in the interface document. This plan
gives the datapath arithmetic, the units, the timing of a pass, the floorplan,
the clocking and the budgets.

Correlator count
----------------

The number of correlators in a partition, ``C`` (``CORRELATORS`` in the
package), may be 12, 14 or 16, and is set to the value whose partition comes
nearest the estimate of 16,000 cells. The first synthesis of the full
partition, with scan-ready registers kept, gave these counts:

===  ==========  =========  ===========================
C    All cells   Registers  Without buffers and ties
===  ==========  =========  ===========================
12   17,717      3,142      16,452
14   18,420      3,239      17,073
16   18,922      3,336      17,703
===  ==========  =========  ===========================

Each correlator costs about 300 cells, and the rest of the partition (the
transform, the power banks' pin and capture registers, MBIST and the
ingress) about 14,100. ``C`` is therefore 12, so a pass covers 48 phases and
a block 768 phases (384 chips). Odd counts are not allowed, because a
partition's base phase must fall on a whole chip.

Size
----

The requirements estimate about 78,000 cells as placed, 16,000 for a
partition and 14,000 for the top. The placed layouts of release 1.1 hold
more, counted without macros and fill, decap and antenna cells, and with the
spare groups (400 cells in a partition and 704 at the top, ties included):

==============  ======  =======  ======================  ========  ========
Level           Copies  Placed   Buffers, delays, ties   Logic     Estimate
==============  ======  =======  ======================  ========  ========
``potoo_corr``  4       21,376   6,907                   14,469    16,000
``potoo_rng``   1       15,878   8,251                   7,627     14,000
Total                   101,382  35,879                  65,503    78,000
==============  ======  =======  ======================  ========  ========

The planned size is therefore about 21,000 cells for a partition and
16,000 for the top, 101,000 in all. Without the spare groups it was 98,901
in release 1.0. The logic itself stays below the
estimate, since 12 correlators is the smallest setting and the next adds
about 300 cells a correlator. The difference lies in the cells that the
layout adds: hold buffers and delay cells at the fast corner, repair
buffers for the fanout limit of 8 on the long nets of the spine and the
sample broadcast, and the clock trees. Registers are kept as written for
equivalence and the sign-off checks, which adds about 5%. Nothing is added
or left out to meet the estimate.

Datapath arithmetic
-------------------

``C`` is the number of correlators in a partition (``CORRELATORS``, 12, 14 or
16). A pass covers ``4C`` phases. All arithmetic is in two's complement
integers, and every result is exact unless a rounding is stated.

Long code
~~~~~~~~~

The generator is a 48-bit Fibonacci shift register. One step maps state ``s``
to ``{s[46:0], s[47] ^ s[46] ^ s[20] ^ s[19]}``, and the chip of a state is its
bit 47. The polynomial is x^48 + x^47 + x^21 + x^20 + 1, which is maximal, so
every state but 0 lies on one cycle of 2^48 - 1 chips. ``g_S[j]`` is the chip
of the state ``j`` steps after ``S``. A chip of 0 multiplies a sample by +1 and
a chip of 1 by -1.

Correlation
~~~~~~~~~~~

A block holds samples ``x[s]``, ``s`` = 0 to 2,047, with ``x = I + jQ`` and I
and Q in -8 to 7. A partition seeded with ``S`` gives its correlator ``k``
(0 to ``C`` - 1) the replica

    ``c_k[s] = g_S[ floor((s - k) / 2) + C/2 ]``

so correlator ``k`` lags correlator 0 by ``k`` half-chips. Segment ``m``
(0 to 15) is samples ``128m`` to ``128m + 127``, and its sum for correlator
``k`` is

    ``y_k[m] = sum over s in segment m of x[s] * (1 - 2 c_k[s])``

computed separately for I and Q. Each part lies in -1,024 to 1,024 and is
stored as 16 bits.

In pass ``q`` partition ``p`` covers phases ``4Cq + Cp`` to ``4Cq + Cp + C - 1``
(``phi``, in half-chips). For a code that starts at state ``R`` at sample 0 of
block ``TBL_BLOCK`` and arrives ``phi`` half-chips late, entry ``4q + p`` holds
``R`` stepped back by ``(4Cq + Cp + C) / 2`` chips. After the pass the
partition returns its state ``1024 - slip`` steps after the load.

Doppler transform
~~~~~~~~~~~~~~~~~

For each correlator the 16 segment sums ``x[m] = y_k[m]`` give 16 bins
``X[d]``, ``d`` = 0 to 15, by a radix-4 transform with one rounding. With
``m = 4 m1 + m2`` and ``d = d1 + 4 d2`` (each index 0 to 3):

#. ``Y[m2][d1] = sum over m1 of x[4 m1 + m2] * (-j)^(m1 d1)``, exact.
#. ``Z[m2][d1] = (Y[m2][d1] * T[m2 d1] + 512) >> 10``, real and imaginary
   parts rounded separately by an arithmetic shift, where
   ``T[e] = round(1024 cos(2 pi e / 16)) - j round(1024 sin(2 pi e / 16))``.
   The real part is ``(Yre Tre - Yim Tim + 512) >> 10`` and the imaginary part
   ``(Yre Tim + Yim Tre + 512) >> 10``.
#. ``X[d1 + 4 d2] = sum over m2 of Z[m2][d1] * (-j)^(m2 d2)``, exact.

``round`` rounds halves away from zero. The values of ``T`` are:

====  ==========  ==========
e     Re T[e]     Im T[e]
====  ==========  ==========
0     1024        0
1     946         -392
2     724         -724
3     392         -946
4     0           -1024
6     -724        -724
9     -946        392
====  ==========  ==========

``Y`` and ``Z`` fit in 14 bits and ``X`` in 16 bits for each part.

The multiplier takes the four ``Y[m2][d1]`` of a set in turn. Between sets
its twiddle index rests at 0, so that neither the held ``Y`` value nor the
twiddle changes and the partial products do not toggle.

Power and accumulation
~~~~~~~~~~~~~~~~~~~~~~

A bin's power is ``P = min((Xre^2 + Xim^2) >> 12, 65535)``. The first block
of a dwell stores ``A = P``, and each later block ``A = min(A + P, 65535)``.
Bin ``(q, k, d)`` of a partition is stored in bank ``q[3]``, word
``{q[2:0], k[3:0], d[3:2]}``, bits ``16 d[1:0] + 15`` to ``16 d[1:0]``.

Peak search
~~~~~~~~~~~

On the last block of a dwell every bin's ``A`` is compared. The global phase of
bin ``(q, p, k, d)`` is ``phi = 4Cq + Cp + k``. The peak is the largest ``A``,
and among equal values the first in the order ``q``, ``k``, ``d``, ``p``.

Delay-lock loop
~~~~~~~~~~~~~~~

Tracking starts at phase ``phi0`` and bin ``d*`` (from ``TRACK_INDEX``, or the
peak with ``AUTO_TRACK``), with a base of ``B`` whole chips (``TRACK_BASE``).
Its pass is ``q* = floor(phi0 / 4C)``, and the window of that pass covers
``W`` to ``W + 4C - 1``, with ``W = 2B + 4C q*`` at the start. The loop keeps
a 32-bit delay ``D`` in units of 2^-16 chip, starting at
``B * 2^16 + phi0 * 2^15``, and a 32-bit rate ``R``, starting at 0. ``B``
offsets ``D`` and ``W`` alike, so it changes the reported delay and nothing
that the correlators see. Window slips move
``W`` by 2 for each chip.

``D``, ``R`` and ``e`` are taken modulo 2^32, so ``D`` wraps at 2^16 chips.
``W`` is kept modulo 2^17 half-chips, the same span, so ``W * 2^15`` has the
modulus of ``D``. The differences ``i`` and ``n`` below are therefore formed
modulo 2^17 and read as signed 17-bit numbers, written ``wrap17``. While the
loop tracks they are small, so they stay right wherever ``D`` and ``W`` wrap.
An exact ``W`` against ``D`` read as signed would lose lock for good each time
``D`` crossed 2^31, after about 3.2 million blocks at 10 ppm.

For each tracked block:

#. The prompt index is ``i = wrap17(((D + 2^14) >> 15) - W)``, clamped to 1
   to ``4C - 2``. E, P and L are the powers ``A`` of bin ``d*`` at window
   phases ``i - 1``, ``i`` and ``i + 1`` (phase ``t`` of the window is
   correlator ``t mod C`` of partition ``floor(t / C)``). A tracked pass is
   the first and the last of its block, so ``A`` is the block's own ``P``.
#. ``r = ((L - E) * 2^14) / (L + E)``, truncated toward zero, or 0 when
   ``L + E`` is 0.
#. ``e = (W + i) * 2^15 + r - D``, as a 32-bit signed number.
#. ``R = R + (e >>> K2)`` and ``M = D + (e >>> K1)``, both modulo 2^32.
   ``M`` is the delay estimate for this block.
#. ``rng_chip`` and ``rng_frac`` are ``M[31:16]`` and ``M[15:0]``,
   ``rng_epoch`` is the block's number, and ``rng_lock`` is ``P >= LOCK_THRESH``.
#. ``D = M + R``, modulo 2^32, which predicts the delay of the next block.
#. The slip for the next tracked pass is chosen from
   ``n = wrap17(((D + R + 2^14) >> 15) - W')``, where ``W'`` is the window of
   the next pass: +1 if ``n > 2C + 1``, -1 if ``n < 2C - 2``, else 0. A pass with
   slip ``s`` writes back its entries ``1024 - s`` steps on, which moves the
   following pass's window by ``2s``.

The slip of the first tracked pass is 0.

``M`` is reported rather than ``D``, because ``D`` already holds the next
block's prediction and would read one block's drift ahead (671 LSB of
``rng_frac`` at a 10 ppm code-rate offset). The correlation of a block
measures the delay averaged over its samples, so ``M`` follows the delay at
the middle of the block.

Units
-----

The top holds the sample path, the sequencing and the control plane. Each
partition holds the correlators and everything that follows them up to the
accumulated bin power.

===============  ================  ============================================
Level            Unit              Function
===============  ================  ============================================
``potoo_rng``    ``smp_ingress``   port register, packs four samples a word,
                                   writes the filling buffer, flags overrun
``potoo_rng``    ``smp_buffer``    two ``sram_512x32`` in ping-pong; during a
                                   pass one read a cycle, each word read twice
``potoo_rng``    ``code_table``    ``sram_256x48``; four seed reads and four
                                   write-backs a pass, register access when idle
``potoo_rng``    ``pass_ctrl``     block, pass and dwell sequencing, table
                                   valid flag, acquisition and tracking
``potoo_rng``    ``smp_bcast``     pair select after the capture register and
                                   the buffered nets to the four partitions
``potoo_rng``    ``peak_search``   largest accumulated bin of the four streams
``potoo_rng``    ``code_dll``      early, prompt and late powers, loop filter,
                                   delay and slip
``potoo_rng``    ``reg_port``      request and acknowledge handshake on
                                   ``hk_clk``, synchronised into ``clk``
``potoo_rng``    ``reg_file``      registers and commands
``potoo_rng``    ``mbist_ctrl``    starts the five MBIST engines, collects
                                   done and fail, counts cycles
``potoo_corr``   ``corr_ingress``  registers every south-edge input
``potoo_corr``   ``code_gen``      48-bit generator and half-chip delay line
``potoo_corr``   ``correlator``    ``C`` instances, complex sums of two samples
                                   a cycle, dumped every 64 chips
``potoo_corr``   ``seg_store``     segment sums into ``sram_2p_512x32``, one
                                   half a pass
``potoo_corr``   ``fft16``         16-point transform of each correlator
``potoo_corr``   ``power_accum``   power, saturating sums in two
                                   ``sram_512x64`` banks, result stream
both             ``mbist_engine``  March C- on the macros of one region
both             ``tlm_station``   72-bit telemetry register
===============  ================  ============================================

SRAMs, clock gates and synchronizers sit behind wrappers. Every input pin of
a macro, functional or BIST, is driven straight from a register in its
wrapper, and its data output goes straight into a capture register. The
BIST comparator reads the capture register, so MBIST adds no load to the
macro's pins. The BIST data pins of a macro are all driven from one
background register.

Pass timing
-----------

A block of 2,048 samples fills in 2,048 x 18.74 = 38,370 cycles at the
nominal sample rate. Its 16 passes take at most 16 x 1,088 = 17,408 cycles,
and the last pass's transform and accumulation take at most one more pass
time, so processing ends 18,496 cycles after the block is complete, well
before the next block is.

One pass reads the 512 words of the block twice each, in 1,024 cycles, and
broadcasts a sample pair a cycle. The remaining 64 cycles of the budget hold
the four seed reads, the seed loads, the generator's fill of ``C/2`` steps,
the pipeline to the last dump and the four write-backs.

The sample broadcast takes four register stages. The read address register
(the pin register of the buffer) loads at edge 0, the macro reads at edge 1,
the capture register loads at edge 2, ``corr_ingress`` at edge 3 and the
correlator accumulator at edge 4. The pair select lies between the capture
register and the partition pins, and no register stage is added on the
broadcast nets.

The telemetry bus crosses six stations (west edge, four partitions, east
edge), so ``tlm_out`` follows ``tlm_in`` by six cycles, within the seven
that the modulator's framing allows.

Sample broadcast
~~~~~~~~~~~~~~~~

Of the four broadcast stages, only the hop from the capture register
through the pair select to the ingress registers of the partitions crosses
the spine. The pair select is placed near x = 3,600 to 3,700 um, and the
sample pins of the partitions lie on their south edges (y = 374.22 um) at
about x = 535, 1,987, 3,438 and 4,890 um. The net to ``u_corr0`` is
therefore about 3.1 mm long.

The platform gives the wire 2.07 ohm/um and 0.173 fF/um, so a 600 um
segment has 1.24 kohm and 104 fF, and 65 ps of RC delay of its own
(0.5 RC). A ``sg13g2_buf_8`` every 600 um keeps each stage's load to one
such segment and the pins on it. The stage delays below were measured at
global route of development build f103d7e (slow corner, the flow's
estimate).

==========================================  ===============  ==============
Stage of the hop to ``u_corr0``             Each             To ``u_corr0``
==========================================  ===============  ==============
Capture register, clock to output           0.36 ns          0.36 ns
Pair select                                 0.7 ns           0.7 ns
Repeater (``buf_8``) and its segment        0.25 to 0.36 ns  1.8 ns (six)
Hop                                                          2.9 ns
==========================================  ===============  ==============

A repeater takes 0.20 to 0.26 ns, and its segment 0.05 to 0.10 ns more.
Without the plan, the flow's own repair drove the same distance through
four inverter stages (``inv_1`` and ``inv_2``) loaded with 0.15 to 0.28 pF,
at 0.65 to 0.84 ns each, 3.3 ns in all.

The repeaters are placed by the flow before the design repair of the top.
It finds the 17 nets that reach the sample pins of the partitions
(``smp_i0``, ``smp_q0``, ``smp_i1`` and ``smp_q1``, 4 bits each, and
``smp_valid``) and traces each back through the buffers and inverter pairs
of synthesis and placement to its driver. Each net then gets one ``buf_8``
a side, west and east, beside its driver, and a ``buf_8`` every 600 um
along the spine, 15 um under the pins of the partitions. Every partition pin
is joined to the segment that passes it. The old buffers are removed, and
the repeaters are marked do-not-touch so that the repair leaves them.
Development build f103d7e places 136 repeaters and removes 82 buffers.

On release 1.1's layout the hop to ``u_corr0`` would miss at 7.692 ns, since
its slack of +0.564 ns (+0.404 ns with the fill seen) at 8.695 ns loses the
1.003 ns by which the period shortens, which projects -0.44 ns (-0.60 ns).
The design review, finding G2, asked the plan to recover at least 0.6 ns.
The slack of the hop into ``u_corr0`` at the slow corner in ``func``:

===================================  ================  ===================
Build                                Extraction        Slack
===================================  ================  ===================
82b79f6 and the SDC fix, no plan     global route      +1.60 ns
9ec9d49, repeaters                   global route      +3.10 ns
f103d7e, repeaters, capture moved    global route      +2.27 ns
f103d7e, top                         router's          +1.698 ns, with the
                                                       fill seen +1.599 ns
f103d7e, flat                        router's          +1.668 ns, with the
                                                       fill seen +1.598 ns
===================================  ================  ===================

The hop lost 0.83 ns at global route when the capture registers moved
beside the sample buffers (section "SRAM read margin"), because the word
read from ``u_buf0`` now travels from ``u_buf0`` to the pair select after
its capture register instead of before it. The hop still keeps more than
1.5 ns with the fill seen.

SRAM read margin
----------------

A 512-word read at the slow corner takes 6.45 ns (1P) and 6.62 ns (2P). With
the 7.692 ns period, 0.26 ns of setup uncertainty and a 5% derate on the
read (0.33 ns), the 2P read leaves 7.692 - 6.62 - 0.26 - 0.33 = 0.48 ns for
the wire to the capture register, the register's setup (about 0.33 ns for
``sg13g2_sdfrbpq`` at the slow corner) and the clock skew. The requirements
keep 0.4 ns of slack on every SRAM path, which the period alone no longer
leaves. The read therefore rests on the lead of each macro's clock over its
capture register and, at the top, on capture registers placed beside their
macro's data pins.

SRAM clock lead
~~~~~~~~~~~~~~~

Each macro's clock pin is clocked ahead of its interface registers
(``MACRO_CLOCK_LEAD``). The capture register is then clocked later than the
macro, so the lead adds to the read's margin one for one. Release 1.1 led
by 0.5 to 0.8 ns, against a target of 0.65 ns.

At 7.692 ns an SRAM path loses the 1.003 ns by which the period shortens.
The SRAM paths of releases 1.0 and 1.1 (``make sram-slack``, at 8.695 ns)
would then keep:

==============  ===========  ===========  ==================
Level           Release 1.0  Release 1.1  Both at 7.692 ns
==============  ===========  ===========  ==================
``potoo_corr``  1.309 ns     1.382 ns     0.306 to 0.379 ns
``potoo_rng``   1.137 ns     1.403 ns     0.134 to 0.400 ns
==============  ===========  ===========  ==================

The top's worst SRAM path is the read of a sample buffer, which moved by
0.27 ns between the two releases with the same lead (design review, finding
G3). The top's lead is sized for the worse build, whose 0.134 ns falls
0.27 ns short of the 0.4 ns, so it is 0.95 ns, about 0.3 ns more than
0.65 ns. The partition's lead is 0.9 ns. The clock tree reaches these leads
(development build f103d7e, log of the clock tree step):

==============  ===========================  ==================
Level           Macro                        Lead
==============  ===========================  ==================
``potoo_corr``  ``u_bank0`` and ``u_bank1``  0.639 and 0.693 ns
``potoo_corr``  ``u_seg``                    0.891 and 0.896 ns
``potoo_rng``   ``u_code_table``             1.005 ns
``potoo_rng``   ``u_buf0``                   0.925 ns
``potoo_rng``   ``u_buf1``                   1.017 ns
==============  ===========================  ==================

The banks stop short of 0.9 ns, because the nearest taps of the clock trunk
allow no more.

The lead costs the macro's input pins as much setup as it gives the read,
and gives them as much hold. The macros ask 1.05 ns of hold at the slow
corner and 0.41 ns at the fast corner, and hold buffers cover what the lead
leaves. The SRAM paths with the fill seen (router's extraction,
``make fill-timing``, development build f103d7e, ``func``):

==============  ===========  ============  ============  ============
Level           Reads,       Input pins,   Input pins,   Input pins,
                setup slow   setup slow    hold slow     hold fast
==============  ===========  ============  ============  ============
``potoo_corr``  0.820 ns     2.934 ns      0.231 ns      0.037 ns
``potoo_rng``   0.866 ns     3.016 ns      0.706 ns      0.281 ns
==============  ===========  ============  ============  ============

The partition's worst hold anywhere is at the BIST data pins of a bank
(``u_bank1.bist_bg_q`` to ``u_bank1.u_macro``), +0.013 ns at the sign-off
command's fast corner without the fill (development build f103d7e).

From release 2.2 the partition aims each SRAM's tap at the mean arrival of
its own pin and capture registers less the lead, since gating moves the mean
of all registers, and hangs each port's BIST clock on the same branch as its
functional clock. Up to release 2.1 the tree script detached only the pins
named ``?_CLK``, so the BIST clocks stayed on the register tree and led by
about 0.17 ns, and the banks' short lead above came from the placement
estimate of the 0.9 mm wire to them. Measured against their own registers on
the sign-off parasitics, the banks lead by 0.96 ns and the segment store by
0.83 ns, and the hold at the banks' BIST data pins is +0.184 and +0.204 ns
(``make macro-lead``, release 2.2). Release 2.2's top kept the aim at the
mean of all registers and release 2.1's tree scripts. From release 2.3 the
top does as the partition does (section "Top clock tree").

Capture placement
~~~~~~~~~~~~~~~~~

Global placement draws the capture registers of the sample buffers towards
the pair select near ``u_buf1``, up to 1.4 mm from ``u_buf0``. Release 1.1
has them there too, at x = 3,440 to 3,495 um for ``u_buf0``'s macro at
x = 2,194 to 2,620 um. The read then carries the wire. With the capture
registers 1 mm away behind a ``buf_4`` driving 0.34 pF, sign-off gave the
top's ``u_buf0`` read +0.199 ns in the development build before the capture
placement.

The flow therefore moves the cells from each macro data output to its
capture register to a site beside the pin, 15 um from the macro, before the
design repair of the top. The read carries no wire, and the wire moves into
the broadcast hop after the capture register (section "Sample broadcast").
Development build f103d7e moves 365 cells, and sign-off gives the
``u_buf0`` read more than 0.8 ns.

Top clock tree
~~~~~~~~~~~~~~

From release 2.3 the top builds its tree as the partition does, with three
additions of its own. Up to release 2.2 the top kept release 2.1's scripts.
Its gates stayed where the placer left them, up to 1.7 mm from their
registers, and each SRAM's ``A_BIST_CLK`` stayed on the register tree, 1.1 to
1.4 ns after its ``A_CLK``. The kit's Liberty gives ``A_DOUT`` arcs from
``A_CLK`` only, while the macro reads on ``A_BIST_CLK`` in ``mbist``, so the
MBIST reads were timed too early (release history, erratum of release 2.3).

Every clock pin of an SRAM port, functional and BIST, hangs on that port's
lead branch, and each SRAM is aimed at the mean arrival of its own pin and
capture registers less 0.95 ns. ``make macro-lead`` fails when a port's two
clock pins differ by more than 20 ps at the slow or fast corner.

Each clock gate sits among its registers. The loads of a gate are grouped by
single linkage at 250 um, and groups whose centres lie within 500 um of each
other are merged. A gate with several groups gets a copy for each further
group, on the same enable and test enable, and every gate or copy is moved
to the centre of its registers before the tree is built. Copies share their
gate's enable net, so the gate probes of the RTL cover them, and the scan
capture forces each copy's own ``GATE`` pin. The result row, whose registers
take the results of all four partitions, has a gate for each partition's part
in the RTL, enabled by that partition's own ``res_valid`` (equal to partition
0's by the lockstep assertion), so that no enable runs along the spine.

The partitions are balanced with the top's registers. The tree builder meets
a partition's clock pin with the latest register of its view, so in release
2.2 the partitions' registers came 0.27 ns before the top's, and every
partition output took hold delay at the top. After the tree, each partition
pin gets ``buf_4`` cells in front of it until the pin's arrival plus 1.58 ns
lies within 0.03 ns of the top's register mean. The 1.58 ns is the mean
insertion of the partition's registers from its pin at the slow corner,
measured flat on release 2.2 (``make clock-tree``, 1.57 to 1.58 ns in each
copy). ``make clock-balance`` holds each copy's flat mean within 0.1 ns of
the top's register mean at the slow and fast corners.

The code-state table's read into the partitions' ``seed_state`` pins rides
the broadcast's repeaters (section "Sample broadcast"), and the table's
capture register stays at its pins. With the partition's tree scripts at the
top, release 2.2's attempt missed this read by 0.315 ns, from the table's
capture register over 2.6 mm of wire into ``u_corr3``.

The top repairs setup to a margin of 0.6 ns, from release 2.2's figures:

==========================================  =======
Gap                                         Setup
==========================================  =======
The flow's final timing against sign-off    0.33 ns
Views against flat timing                   0.03 ns
Router's extraction against sign-off's      0.05 ns
The fill seen, at the top                   0.16 ns
Sum                                         0.57 ns
==========================================  =======

The top's long nets are first repaired to a slew of 0.8 ns. On weak drivers
they reached 1.4 ns, where sign-off read up to 0.4 ns more delay than the
flow did. Hold is repaired to 0.3 ns as before. The balance of the
partitions removes the skew that hold buffers on the partition outputs made
up for, and ``make hold-buffers`` fails when a hold buffer of the top sits
on a path within 0.2 ns of its setup limit at the slow corner.

Floorplan
---------

The partition's core is sized from its synthesized netlist at 52%
utilization (cells, taps and macros over the core) and an aspect of 1.3,
with each flop counted at the size of its scan twin. With 12 correlators the
cells take 335,236 um2 and the three macros 450,855 um2, so the core is
1,402.08 x 1,081.08 um and the die, with a 10 um margin, 1,422.24 x
1,103.76 um.

The partition's outline is frozen at that of release 1.0's layout. Its die
spans (0, 0) to (1,421.76, 1,103.76) um and its core (10.08, 11.34) to
(1,411.68, 1,092.42) um. Its ports stand where release 1.1 has them, in the
partition that release 1.2 carries unchanged. The flow places them after its
own pin placement from a table that is generated from that routed
partition. The first build of the 130 MHz grade (development build 82b79f6)
placed them afresh, and the frozen check failed on 183 pin shapes and on
167 in the pin order. The top keeps release 1.0's port positions in the same
way, and its frozen check against release 1.2's top passes (development
build f103d7e). The chip can therefore take either grade in the same place.

The three partition macros would be 2,254 um wide in one row, so they form
one stack at the centre of the north edge. The core is narrower than the
1,540 um that would let bank 0 and the segment store stand side by side.

=========  ==============================  ===========  ===========================
From top   Macro                           Orientation  Pins
=========  ==============================  ===========  ===========================
1          ``u_bank0`` (784.48 x 191.34)   R0           south, into the channel
channel    bank logic, 140 um              rows
2          ``u_bank1`` (784.48 x 191.34)   MX           north, into the channel
3          ``u_seg`` (685.49 x 219.77)     R0           south, to the logic
=========  ==============================  ===========  ===========================

The segment store stands one row (3.78 um) below bank 1 rather than abutting
it, because the two macros' Metal4 supply straps run to their edges at
different pitches, and touching edges short VDD to VSS. The stack is about
750 um tall. The correlators and ``corr_ingress`` sit at the middle of the
south edge under the store, and every port but the telemetry bus lies on the
south edge over the middle third. ``tlm_in`` and ``tlm_out`` are on Metal3 on
the west and east edges, at the same heights, below the stack.

The top's core is four partitions, three channels of 30 um and two edge bands
of 50 um wide (5,879.04 um), and a partition plus a south spine of 360 um tall
(1,466.64 um). The three top macros stand mirrored at the centre of the
spine's south edge with their pins facing north, and the top's logic lies in
the band between them and the partitions. The spine was raised from 300 um,
where global routing overflowed above the macro row.

Top-level ports
~~~~~~~~~~~~~~~

The top's ports are placed by interface and fixed before placement, so the
logic that serves each interface is drawn towards it. ``tlm_in`` and
``tlm_out`` are on Metal3 on the west and east edges, each in line with the
partitions' own telemetry pin. Every other port is on Metal2 on the south
edge, in the groups below. No port stands under the SRAM row (2,194.56 to
3,704.16 um), because the macros sit on the core's south edge with their
pins facing north, and a wire from a port under them would have to run round
the macro.

The centre groups start 10 um (the macro halo) from the ends of the row and
stand outward from it, core control first on the west and the register port
first on the east. Each port takes four Metal2 tracks of the edge
(``PIN_TRACKS``, 1.92 um), so a group of ``n`` ports spans ``1.92 n`` um. A
partition's chain ports take the part of the partition's width that the
centre groups leave free. The chain groups keep the order of the partition's
own scan pins, and the top's chains are in chain order, west to east.

=================  =================================  =====  ===================  ==============================================
Group              Ports                              Edge   Span (um)            Reason
=================  =================================  =====  ===================  ==============================================
Telemetry in       ``tlm_in``                         west   y 482.58-619.08      In line with the partitions' telemetry pins,
                                                                                  which the bus crosses from west to east.
``u_corr0``        ``scan_in``/``scan_out`` 8 to 17   south  60.00-1,482.24       Under the partition.
``u_corr1``        ``scan_in``/``scan_out`` 18 to 27  south  1,512.00-2,042.48    Under the partition, clear of the row.
Top chains west    ``scan_in``/``scan_out`` 0 to 3    south  2,042.48-2,057.84    The stitch cuts the ``clk`` flops into equal
                                                                                  strips from west to east, and chains 0 to 3
                                                                                  hold the strips west of the centre line.
Results            ``rng_*``                          south  2,057.84-2,159.60    The loop takes the peak of all four
                                                                                  partitions, so its output registers sit near
                                                                                  the centre.
Samples            ``smp_*``                          south  2,159.60-2,176.88    The ingress writes the sample buffers, and
                                                                                  ``u_buf0`` ends the row on this side.
Core control       ``clk``, ``rst_n``, ``scan_en``,   south  2,176.88-2,184.56    The core clock tree, the core reset
                   ``scan_mode``                                                  synchronizer and the scan nets reach all four
                                                                                  partitions and the SRAMs, so they start
                                                                                  nearest the centre.
Register port      ``reg_*``, ``hk_clk``,             south  3,714.16-3,867.76    Every ``hk_clk`` flop is in the register port
                   ``hk_rst_n``, chain 7                                          and its reset synchronizer, and chain 7 holds
                                                                                  them.
Top chains east    ``scan_in``/``scan_out`` 4 to 6    south  3,867.76-3,879.28    Chains 4 to 6 hold the strips east of the
                                                                                  centre line.
``u_corr2``        ``scan_in``/``scan_out`` 28 to 37  south  3,879.28-4,386.72    Under the partition, clear of the row.
``u_corr3``        ``scan_in``/``scan_out`` 38 to 47  south  4,416.48-5,838.72    Under the partition.
Telemetry out      ``tlm_out``                        east   y 482.58-619.08      As ``tlm_in``.
=================  =================================  =====  ===================  ==============================================

The results and the register port, the two widest groups, stand on opposite
ends of the row. With both on the east end, their logic crowded the strip
above ``u_buf1``, and global routing after the clock tree overflowed on 93
to 149 gcell edges there, against 13 to 15 with the order above. The
floorplan check derives the same spans from the placed DEF and fails any
port outside its group.

Clocks and modes
----------------

=========  ==================  ================  =============================
Mode       ``clk``             ``hk_clk``        Held by case analysis
=========  ==================  ================  =============================
``func``   7.692 ns            40 ns             ``scan_mode`` 0, ``scan_en`` 0
``shift``  40 ns               40 ns             ``scan_mode`` 1 (``scan_en``
                                                 timed as a port)
``mbist``  7.692 ns            40 ns             ``scan_mode`` 0, ``scan_en`` 0,
                                                 MBIST enable 1
=========  ==================  ================  =============================

Up to release 1.2, ``clk`` is 8.695 ns in ``func`` and ``mbist``.

``hk_clk`` is asynchronous to ``clk``. The register port crosses between them
through two-flop synchronizers on the request and acknowledge levels, with
the address, data and read data held stable while they cross. Each crossing
is bounded to one ``clk`` period. The partition has ``clk`` alone.

Clock gates (``sg13g2_slgcp_1``) cut the clock of the correlator array and
code generator outside a pass, of the transform when it is idle, and of the
loop filter between updates. From release 2.2 further gates cut the clock of
registers that load under a common enable (section Clock gating by load
enable). The test enable of every gate is ``scan_en``. A gate is then open
while the chains shift and follows its enable at the capture edge, so that
scan capture observes the enable's logic. In release 2.1 and earlier the
test enable was ``scan_mode``, which held every gate open through capture.

A synchronous reset reaches a register only through clock edges, so every
gate's enable is ORed with the core reset of its level (``!rst_n`` in
``code_dll``, the partition's registered reset in ``potoo_corr``). The gated
registers then clear at the same edges as the free-running registers of
their level, whatever the gate's other terms. A new gate must follow the
same rule. The register port's answer gate is the one exception: its
registers have no reset and its gate stays shut in a core reset, because the
housekeeping side may still load the answer under an acknowledge that it
synchronized before the reset. Its enable starts at a register or at shallow logic after one, so
that the gate's setup check closes with its clock lead, and no gate sits in
an SRAM macro's clock.

Clock gating by load enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 moves registers that load under a common enable from a
recirculating multiplexer to a clock gate of their own, in the RTL. A group
gets a gate when it holds about eight registers or more, since a gate and its
enable cost about as much as three or four free-running flops. The gate's
edge comes after a cycle whose enable is high, exactly where the multiplexer
loaded, so the ports see the same values cycle for cycle. Where the exact load
condition is too deep for the gate's setup, the gate opens on the shallow
events that lead to a load and the rest of the condition stays on the data
side (a superset in the tables). Registers without a reset may take extra
edges during a core reset, which the design never reads.

The SRAM wrappers' pin, BIST and capture registers stay on the free clock,
and the macros' ``MEN``, ``WEN`` and ``REN`` are driven as before, because
each macro's clock lead is measured against these registers. The spare flops
stay on the clock tree too, so that a metal-only fix never has to route a
clock leaf. No gate is keyed on ``smp_valid`` inside a pass except the dump
gate, whose edges come once every 64 pairs on either basis of the power
figures.

Gates of the partition:

=====================================  =====  ==========================================
Gate                                   Sinks  Enable (with the core reset)
=====================================  =====  ==========================================
``u_dump_gate``                        292    a segment end of a valid pair in a pass
                                              (the correlators' dump registers and the
                                              segment number)
``u_power_accum.u_pipe_gate``          about  a bin in any stage of the accumulator
                                       250
``u_power_accum.u_word_gate``          64     ``p_valid``
``u_power_accum.u_old_gate``           64     ``p_valid`` at bin 2 of 4
``u_power_accum.u_res_gate``           76     a word write, or result words left
``u_mbist.u_clk_gate``                 65     ``start``, or a phase other than idle
=====================================  =====  ==========================================

The pass sequencer's segment number joins the dump gate. Its pass flags (six
registers, loaded with ``start``) stay on the free clock, as do the
accumulator's valid and write strobes and its copies of the pass flags.

Gates of the top (the MBIST engine's gate as in the partition):

=================  ===============================  =====  ====================================
Unit               Gates                            Sinks  Enable (with the core reset)
=================  ===============================  =====  ====================================
Pass control       ``u_dwell_gate``                 58     table block write, pass end, a
                                                           start in idle, peak at the end of
                                                           acquisition (superset)
Pass control       ``u_schedule_gate``              34     a pass or read under way, a new
                                                           seed (superset)
Pass control       ``g_seed[p].u_seed_gate``,       48     ``seed_next_valid[p]``
                   one per partition
Pass control       ``u_ctl_gate``                   8      a pass pushed to the partitions
Register file      10 gates, one per register       8 to   a write to that register, the
                   group or read stage              33     table write or a read answer
Register port      ``u_answer_gate``                33     the core's answer to a request,
                                                           out of core reset (no reset term)
MBIST controller   ``u_run_gate``                   43     a launched or running MBIST
Peak search        ``u_pair_gate``,                 30 to  a used result, a valid pair, a
                   ``u_row_gate``, ``u_max_gate``,  46     valid row (superset), the end of
                   ``u_peak_gate``                         the search
Result capture     ``g_row[p].u_row_gate``,         16 to  ``res_valid`` of partition p
                   one for each partition           28
Sample ingress     ``u_sample_gate``,               11 to  a sample taken, the slot reset,
                   ``u_slot_gate``,                 24     a block start or end
                   ``u_count_gate``,
                   ``u_block_gate``
=================  ===============================  =====  ====================================

The code-state table has no registers of its own beside its SRAM wrapper, so
it has no gate. The register port's ``hk_clk`` registers and the
synchronizers stay on their free clocks.

Test structures
---------------

Scan uses at most 48 chains of at most 400 flops each, telemetry stations
included. A partition has about 2,400 to 3,000 flops, so it gets 10 chains,
and the top up to 8 (7 on ``clk`` and 1 on ``hk_clk``). Chain lengths are
kept under 360 so that ECO flops fit. No chain mixes clocks or ends on a
synchronizer's first stage.

MBIST runs March C- (10 operations a word) in all five regions at once. A
partition tests its three macros in parallel, and its two-port segment store
once through each port, so it takes 2 x 10 x 512 = 10,240 cycles plus a few
dozen of sequencing. The top's region takes 5,120. The whole run takes about
10,300 of the 25,000 cycles allowed.

Power
-----

The static IR drop limit of 3% per rail is shared, 1.5% to the partition and
1.5% to the top, because the drops of the two levels add.

Spare cells
-----------

Both levels carry groups of spare cells, so that a functional fix after the
base layers are made needs new metal masks only. A group holds one cell of
each kind below, which together cover the fixes that such a block usually
needs: a gate in a condition, an inverted or delayed signal, a stronger
driver for a longer ECO wire, a select, a compare, a register and a gated
clock.

==============  =====================  ==========================================
Kind            Cell                   Use
==============  =====================  ==========================================
``nand2``       ``sg13g2_nand2_1``     AND and OR terms with an inverter
``nor2``        ``sg13g2_nor2_1``      As ``nand2``
``aoi21``       ``sg13g2_a21oi_1``     A two-level term in one cell
``oai21``       ``sg13g2_o21ai_1``     As ``aoi21``
``inv``         ``sg13g2_inv_1``       Polarity
``invx4``       ``sg13g2_inv_4``       Drive for a long ECO wire
``bufx4``       ``sg13g2_buf_4``       Drive, or a delay on a hold fix
``mux2``        ``sg13g2_mux2_1``      A select or a bypass
``xor2``        ``sg13g2_xor2_1``      A compare or a parity bit
``sdff``        ``sg13g2_sdfrbpq_1``   A register, the design's own scan flop
``icg``         ``sg13g2_slgcp_1``     A clock gate, the design's own
==============  =====================  ==========================================

The cells of group ``NN`` are named ``spare_gNN_<kind>_0``, and their tie
cells ``spare_gNN_tielo_<k>`` and ``spare_gNN_tiehi_0``. Every input is tied
through a tie cell of its own group, at most 7 inputs to a tie cell against
the library's fanout limit of 8, and every output is left open. The
register's reset is tied high and its data, scan data and scan enable low,
and its clock is on the core clock's tree, so it is ready to take a data net
and joins no scan chain. The clock gate's clock is tied low with its
enables. Every spare except the register, and every tie cell and tie net,
is marked do-not-touch so that repair and resizing leave them alone. The
register is left free because a do-not-touch register stops the clock tree
builder. With its output open and its inputs constant, no repair finds a
path through it.

The groups are placed at detailed placement. Their sites cover the placed
cells greedily, each site at the centre of a 10 um bucket that holds cells,
so that every group lands in the standard-cell area and outside the macros'
halos. In the partition the groups stand around the macro stack, and at the
top in the band under the partitions and beside the spine's macros. Sites are
chosen so that every cell is within 175 um of one, which leaves room for
legalization and for the buffers that the clock tree and repair add later.
At the top, repair also buffers long nets in the gaps of the spine, away
from every placed cell, and in release 2.2 one such buffer lay 217.5 um from
the nearest group. From release 2.3 the top's sites also cover points every
50 um along the path from each driver to each load farther than 200 um,
across and then up or down, outside the macros and their 10 um halos. This
raises the top's spares from 3.4% to about 4.5% of its cells.

The rule that the routed layout must meet is that every standard cell lies
within 200 um of the centre of a group. A fix that takes a spare at that
distance adds two wires of at most about 280 um (the diagonal, routed
Manhattan), out to the group and back, about 50 fF each at the wire
capacitance of 0.17 fF/um. At the slow corner such a wire adds about 0.35 ns
to a ``nand2_1`` that drives it and 0.06 ns to the group's ``buf_4``
(Liberty tables of the slow corner). A fix through a group at the full
distance therefore fits on most paths, and a fix on the few paths with less
than about 0.8 ns of slack takes the nearest group or the buffer. ``make spare-check`` holds the rule, the group content and the ties
on both routed layouts, and ``spare-check-bad`` sees it fail on the
partition's layout with ten groups removed.

Metal fill
----------

Both levels are filled with metal in the routed database, ahead of the final
extraction and the GDS, so that the delivered block meets the kit's density
rules on its own. The abstract obstructs every layer up to TopMetal1 over
the partition, and every layer over the top, so no fill of the chip enters
either block. Metal1, Activ and GatPoly meet their densities without fill
and are not filled.

==============  ===========================  ==========  ==========  ==========
Layers          Squares, in passes (um)      Apart (um)  From metal  From edge
==============  ===========================  ==========  ==========  ==========
Metal2-Metal5   3.0, 1.6, 1.0                0.6         0.6         2.0
TopMetal1       8.0, 5.0                     3.4         3.2         2.0
TopMetal2       8.0, 5.0 (top); lanes        3.4         3.2         2.0
                (partition)
==============  ===========================  ==========  ==========  ==========

The kit allows filler of 1 to 5 um on Metal2 to Metal5, 0.42 um apart and
from the metal, and of 5 to 10 um on the top metals, 3 um apart and from the
metal. The keep-out of 0.6 um on the lower metals is set by timing (see
below); a wider one leaves Metal2 short of its 35% around the pin-dense
logic. Each pass fills what the pass before left, so the squares fall in
size toward the wires.

The top's TopMetal2 straps run over the partitions, 2.2 um wide at a pitch
of 37.8 um (VDD and VSS alternate), with centres at 24.94 um + k x 37.8 um
of the top's die. A partition copy stands at y = 374.22 um, so in the
partition they fall at 28.72 um + k x 37.8 um. The partition fills
TopMetal2 only in the lanes between bands of 4.3 um each side of those
centres (3.2 um from a strap's edge), with rows of 8 um squares and a row of
5 um where 8 does not fit. The partition's abstract leaves TopMetal2 open,
as in release 1.0, because an obstruction there stops the top's grid from
reaching the TopMetal1 supply pins. The top keeps its own fill 3.2 um clear
of every partition copy on every layer and fills only its core, 10 um inside
the die, and the partition's fill stands 2 um inside its edge.

The sign-off command's extraction does not count fill shapes, whose
parasitics it gives unchanged with and without 365,162 of them in the
partition. The router's extraction counts them as floating metal. It adds
8.6% to the partition's total net capacitance (144.7 to 157.1 pF), and 4 to
9% to its largest nets. ``make fill-timing`` times both levels and the flat
design on that extraction, with the fill and without it, in every mode at
every corner, and fails on a miss or on SRAM paths under 0.4 ns. In release
1.1 the fill cost the most setup at the slow corner: 0.09 ns in the
partition and 0.15 to 0.16 ns at the top and flat, where the worst path was
the sample broadcast into a partition's ingress registers. Hold gained 0.02
to 0.09 ns everywhere, including at the SRAM inputs that bind it at the fast
corner. A keep-out of 1.0 um on the lower metals cost the partition 0.08 ns
rather than 0.12 ns in a trial on an earlier placement, but left Metal2 at
35.8% against its minimum of 35%, so the keep-out stays at 0.6 um, for clock
nets too.

At 7.692 ns the partition's repair keeps 0.2 ns of setup in hand for the
fill (``SETUP_SLACK_MARGIN``). With the fill seen, development build f103d7e
closes with setup 0.707 ns in the partition, 0.525 ns at the top and
0.533 ns flat (slow corner, ``func``), and with hold 0.037 ns in the
partition and flat (fast corner).
