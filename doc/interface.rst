POTOO-RNG interface
===================

POTOO-RNG is the long-code acquisition and tracking channel of a TT&C
transponder. This document specifies what is seen at the ports and registers
of the top level ``potoo_rng`` and of the correlator partition ``potoo_corr``.
The datapath arithmetic is specified in the plan, section "Datapath
arithmetic", and is referred to here by name.

Clocks and resets
-----------------

=============  ======  =====================================================
Signal         Dir     Description
=============  ======  =====================================================
``clk``        in      Core clock, 130 MHz (7.692 ns) in release 2.0 and
                       115 MHz (8.695 ns) in release 1.2. 25 MHz in scan
                       shift.
``hk_clk``     in      Housekeeping clock, 25 MHz, asynchronous to ``clk``.
``rst_n``      in      Core reset, active low.
``hk_rst_n``   in      Housekeeping reset, active low.
=============  ======  =====================================================

``rst_n`` is sampled on ``clk`` by two flip-flops without asynchronous reset.
Their output is the synchronous reset of every ``clk`` register, so both the
assertion and the release of the core reset are synchronous. This keeps the
address, data and enable registers of the SRAMs from changing apart when
``rst_n`` falls close to a clock edge. The core is in reset from the third
``clk`` edge after ``rst_n`` is low until the third edge after it is high.

``hk_rst_n`` resets the housekeeping registers asynchronously and is released
through a two-flop synchronizer on ``hk_clk``.

Each reset must be held low for at least 4 ``hk_clk`` cycles (160 ns) while
both clocks run. That covers the core reset synchronizer (3 ``clk`` cycles),
the housekeeping synchronizer (2 ``hk_clk`` cycles) and the request and
acknowledge synchronizers of the register port (2 cycles of each clock).

A reset of one domain alone leaves the other domain's registers and every
SRAM's contents unchanged.

=============================  ==============================================
Event                          Effect
=============================  ==============================================
``rst_n`` alone                Every ``clk`` control register is cleared: any dwell,
                               tracking or MBIST stops, the table-valid flag
                               and all flags clear, ``CTRL`` returns to 0 and
                               the ingress stops. The SRAM enables are cleared
                               at the first reset edge and the BIST enables
                               one edge later, so no SRAM word is written.
                               Data registers that are read only with a
                               strobe (the partitions' ``seed_next`` and
                               ``res_*`` data, the SRAM address, data and
                               capture registers) keep their values.
                               The ``rng_*`` outputs, ``RNG_EPOCH`` and
                               ``RNG_DELAY`` clear.
                               While the core is in reset the register port
                               answers every request with ``reg_err``.
``hk_rst_n`` alone             The register port's handshake registers clear
                               and ``reg_ack`` falls. A transfer that the core
                               has already carried out stays done. After the
                               release the port accepts a new request only
                               once the core's acknowledge has fallen.
both together                  Both of the above.
=============================  ==============================================

Top-level ports
---------------

All ports but the register port are timed against ``clk``. The register port
is timed against ``hk_clk``.

======================  =====  =====  ==========================================
Port                    Dir    Width  Description
======================  =====  =====  ==========================================
``smp_valid``           in     1      A new sample is on ``smp_i`` and ``smp_q``
``smp_i``               in     4      In-phase sample, two's complement
``smp_q``               in     4      Quadrature sample, two's complement
``rng_valid``           out    1      One-cycle pulse: a new range measurement
``rng_epoch``           out    16     Block number of the measurement
``rng_chip``            out    16     Code delay in block ``rng_epoch``, whole
                                      chips
``rng_frac``            out    16     Code delay in block ``rng_epoch``, fraction
                                      of a chip (1/65536)
``rng_lock``            out    1      Prompt power at or above ``LOCK_THRESH``
                                      (from release 1.2: at two updates in a
                                      row, see "Lock qualification")
``rng_mode``            out    2      0 idle, 1 armed, 2 acquisition, 3 tracking
``rng_overrun``         out    1      Copy of ``FLAGS.OVERRUN``
``reg_req``             in     1      Register request (``hk_clk``)
``reg_we``              in     1      1 write, 0 read
``reg_addr``            in     8      Register address (word)
``reg_wdata``           in     32     Write data
``reg_ack``             out    1      Acknowledge
``reg_err``             out    1      The request was refused, valid with ack
``reg_rdata``           out    32     Read data, valid with ack
``tlm_in``              in     72     Telemetry frame bus from data handling
``tlm_out``             out    72     Telemetry frame bus to the modulator
``scan_en``             in     1      Scan shift enable (clock gates open)
``scan_mode``           in     1      Scan test mode (housekeeping reset
                                      bypassed)
``scan_in``             in     48     Scan chain inputs
``scan_out``            out    48     Scan chain outputs
======================  =====  =====  ==========================================

``rng_*`` outputs change only with ``rng_valid``, except that ``rng_lock``
clears when tracking starts and when it ends, and all of them clear at a core
reset. ``rng_mode`` and ``rng_overrun``
are levels. ``tlm_out`` is ``tlm_in`` delayed by exactly 6 ``clk`` cycles,
through six register stations. Scan chains 0 to 7 are the top's own (chain 7
on ``hk_clk``), chains 8 + 10p to 17 + 10p are those of partition
``u_corr<p>``. In the RTL the top's own scan outputs are 0.

A range measurement gives the loop's estimate of the code delay in block
``rng_epoch`` (``M`` in the plan's section "Delay-lock loop"), in units of
2^-16 chip on ``{rng_chip, rng_frac}``. The delay is ``TRACK_BASE`` chips plus
that of the received code behind the reference code, which is the code that
the table's states imply at the start of tracking for phase 0 at sample 0 of
block ``TBL_BLOCK``, running on at one chip every two samples. Where the delay drifts within a block, the
estimate is that of the block's middle, the mean over its 2,048 samples, and
not a prediction for the next block. A test that compares ``rng_*`` with the
delay that it injected therefore takes the delay at the middle of block
``rng_epoch``. The delay at the block's first sample differs from it by half
the per-block drift. Each estimate also carries the loop's tracking error.

``{rng_chip, rng_frac}`` is the loop's delay modulo 2^16 chips, so
``rng_chip`` steps from 0xFFFF to 0 when the delay passes a multiple of
65,536 chips, and tracking goes on across the step. ``rng_epoch`` is the block
number modulo 2^16 and wraps with ``BLK_COUNT``. Both are compared as
differences modulo 2^16.

Samples
~~~~~~~

A sample is taken on each ``clk`` edge with ``smp_valid`` high, while
``CTRL.INGRESS_EN`` is 1. The nominal rate is two samples per chip at
3.069 Mchip/s, one sample every 18.74 cycles on average. Samples are packed
four to a 32-bit buffer word, sample ``j`` of a word in bits ``8j+3:8j`` (I)
and ``8j+7:8j+4`` (Q). A block is 2,048 samples (512 words, 1,024 chips).
Setting ``INGRESS_EN`` starts a fresh block 0 and clears ``BLK_COUNT``.
Clearing it drops a partly filled block. Either change breaks the tie between
block numbers and samples, so it also ends an armed or running dwell or
tracking as an overrun does (``ABORTED``), and it clears ``TBL_VALID``, setting
``TBL_STALE`` if the table was valid. A write of ``CTRL`` that leaves
``INGRESS_EN`` unchanged has no such effect. While MBIST runs the ingress takes
no samples, and it starts a fresh block when MBIST is done. A ``CTRL`` write
that sets ``INGRESS_EN`` while MBIST runs clears ``BLK_COUNT`` when MBIST ends.

When a block is complete it is handed to processing and the ingress fills the
other buffer, and ``BLK_COUNT`` increments. If processing still holds the other
buffer, the completed block is dropped instead, ``FLAGS.OVERRUN`` is set, the
ingress fills the same buffer again from word 0, and a running dwell or
tracking is aborted (see below). A block that completes in the same cycle as
processing releases the other buffer is dropped too. ``BLK_COUNT`` counts
dropped blocks, so block numbers always follow the samples. Block numbers are
compared as signed 16-bit differences, so they may wrap.

Register port
~~~~~~~~~~~~~

A four-phase handshake on ``hk_clk``:

#. The master sets ``reg_addr``, ``reg_we`` and ``reg_wdata`` and raises
   ``reg_req``. It holds them until it sees ``reg_ack``.
#. The port raises ``reg_ack``, with ``reg_err`` and (for a read)
   ``reg_rdata`` valid while ``reg_ack`` is high.
#. The master lowers ``reg_req``. The port lowers ``reg_ack`` at the first
   ``hk_clk`` edge that sees ``reg_req`` low.
#. A new request may start once ``reg_ack`` is low.

A transfer takes about 6 to 10 ``hk_clk`` cycles. The port holds the address
and write data in registers without reset, so a housekeeping reset never
corrupts a transfer that the core is carrying out. While the core is in reset
the port answers at once with ``reg_err`` and carries nothing out. The port
learns of the core's release through a synchronizer, so it goes on answering
``reg_err`` for up to 3 ``hk_clk`` cycles after the core leaves reset (about 6
``hk_clk`` cycles after ``rst_n`` rises). ``hk_rst_n`` is released through a
two-flop synchronizer, so the port takes a request from the third ``hk_clk``
edge after ``hk_rst_n`` rises. A request that meets a core reset is
answered with ``reg_err`` (0 for a read) or with the core's own answer from
before the reset. A write that the core carried out
just before a core reset may still be answered with ``reg_err``, so after a
core reset the written register or table entry holds either value. While ``hk_rst_n`` is low
``reg_ack``, ``reg_err`` and ``reg_rdata`` are 0.

After ``hk_rst_n`` rises, the first request is taken at the first ``hk_clk``
edge that sees ``reg_req`` high, but no earlier than the third edge after the
release. ``reg_ack`` then rises no later than the fourth ``hk_clk`` edge
after the one that took the request, so a request raised before the third edge
is acknowledged by the seventh edge after the release. The bound holds at every
phase of ``hk_clk`` against ``clk``, while both clocks run at their stated
frequencies and no core reset comes during the transfer. A transfer that a
housekeeping reset of the minimum length cut off has ended in the core, and its
acknowledge has left the synchronizer, before the port leaves reset, so it does
not delay the first transfer.

``reg_err`` is set for: an unmapped address, a write to a read-only register,
a read of a write-only register, a command that is refused, a table access that
is refused, and any request while the core is in reset. A refused write changes
nothing, and a refused read returns 0 on ``reg_rdata``.

Registers
---------

Reset values are 0 unless given, and bits that no field names read 0.
Addresses are word addresses on ``reg_addr``.

======  =================  ======  ================================================
Addr    Name               Access  Fields
======  =================  ======  ================================================
0x00    ``ID``             RO      [31:16] 0x504F, [15:8] version (1 up to
                                   release 1.1, 2 from release 1.2), [7:0]
                                   the number of correlators per partition
0x01    ``CTRL``           RW      [0] ``INGRESS_EN``, [1] ``AUTO_TRACK``
0x02    ``CMD``            WO      [3:0] command code, see below
0x03    ``STATUS``         RO      [1:0] ``MODE`` (as ``rng_mode``),
                                   [2] ``TBL_VALID``, [3] ``MBIST_RUN``,
                                   [4] ``DRAIN`` (results still being summed),
                                   [5] ``LOCK``
0x04    ``FLAGS``          RW1C    [0] ``OVERRUN``, [1] ``START_REFUSED``,
                                   [2] ``MBIST_REFUSED``, [3] ``ABORTED``,
                                   [4] ``ACQ_DONE``, [5] ``TBL_STALE``,
                                   [6] ``TRACK_DONE``
0x05    ``DWELL_LEN``      RW      [7:0] blocks in a dwell, 1 to 255 (reset 1),
                                   read at ``DWELL_START``
0x06    ``BLK_COUNT``      RO      [15:0] blocks completed since ``INGRESS_EN``
0x07    ``TBL_BLOCK``      RW      [15:0] block that the table's states belong
                                   to, written only while ``MODE`` is idle
0x08    ``TBL_ADDR``       RW      [7:0] table entry for the next table access
0x09    ``TBL_WLO``        RW      [31:0] staging bits 31:0
0x0A    ``TBL_WHI``        RW      [15:0] staging bits 47:32; a write stores the
                                   staging register in entry ``TBL_ADDR`` and
                                   increments ``TBL_ADDR``
0x0B    ``TBL_RLO``        RO      a read fetches entry ``TBL_ADDR``, returns bits
                                   31:0 and holds bits 47:32 for ``TBL_RHI``
0x0C    ``TBL_RHI``        RO      [15:0] held bits 47:32; a read increments
                                   ``TBL_ADDR``
0x10    ``PEAK_POWER``     RO      [15:0] accumulated power of the last peak
0x11    ``PEAK_INDEX``     RO      [9:0] phase in half-chips, [19:16] Doppler bin
0x12    ``TRACK_INDEX``    RW      [9:0] phase, [19:16] bin, for ``TRACK_START``
0x13    ``LOCK_THRESH``    RW      [15:0] lock and automatic tracking threshold
                                   (reset 0x0100)
0x14    ``DLL_GAIN``       RW      [3:0] ``K1`` shift (reset 2), [7:4] ``K2``
                                   shift (reset 6), read at each loop update
0x15    ``RNG_EPOCH``      RO      [15:0] as ``rng_epoch``
0x16    ``RNG_DELAY``      RO      [31:16] ``rng_chip``, [15:0] ``rng_frac``
0x17    ``DLL_EARLY``      RO      [15:0] early power of the last update
0x18    ``DLL_PROMPT``     RO      [15:0] prompt power of the last update
0x19    ``DLL_LATE``       RO      [15:0] late power of the last update
0x1A    ``PASS_CYCLES``    RO      [10:0] longest pass since the last accepted
                                   ``DWELL_START`` or ``TRACK_START``, 0 until
                                   the first pass after the start ends
0x1B    ``TRACK_BASE``     RW      [15:0] whole chips of delay that phase 0 of
                                   the table stands for when tracking starts
0x20    ``MBIST_FAIL``     RO      [14:0] one fail bit for each macro, see below
0x21    ``MBIST_STAT``     RO      [0] done, [1] running
0x22    ``MBIST_CYCLES``   RO      [19:0] cycles from start to the last engine
                                   done; counts from 0 at ``MBIST_START`` while
                                   MBIST runs and holds at the end
======  =================  ======  ================================================

Commands (``CMD``):

====  ===============  =========================================================
Code  Name             Accepted when
====  ===============  =========================================================
1     ``DWELL_START``  ``MODE`` is idle, no MBIST runs, ``TBL_VALID`` is 1,
                       block ``TBL_BLOCK`` is not yet complete and
                       ``DWELL_LEN`` is not 0
2     ``TRACK_START``  the same as ``DWELL_START``, ``DWELL_LEN`` included,
                       and the phase of ``TRACK_INDEX`` below ``64C`` (768)
3     ``STOP``         always; it clears ``TBL_VALID`` in every mode and does
                       not stop MBIST
4     ``TBL_COMMIT``   ``MODE`` is idle, no MBIST runs, and block ``TBL_BLOCK``
                       is not yet complete
5     ``MBIST_START``  ``MODE`` is idle, ``DRAIN`` is 0, ``INGRESS_EN`` is 0 and
                       no MBIST runs
====  ===============  =========================================================

A refused command sets ``START_REFUSED`` (codes 1, 2 and 4) or
``MBIST_REFUSED`` (code 5) and is answered with ``reg_err``. Other codes are
answered with ``reg_err`` and do nothing.

Block ``TBL_BLOCK`` is complete once ``BLK_COUNT - TBL_BLOCK``, as a signed
16-bit difference, is above 0. ``BLK_COUNT`` increments in the cycle in which
the block completes, so a start or commit in that cycle is refused as well.
A start accepted in the cycle before is carried out on that block.

MBIST fail bits: bit 0 ``smp_buffer`` bank 0, bit 1 ``smp_buffer`` bank 1,
bit 2 ``code_table``, and for partition ``u_corr<p>`` bit 3 + 3p its segment
store, bit 4 + 3p its power bank 0 and bit 5 + 3p its power bank 1.

Code-state table
~~~~~~~~~~~~~~~~

The table has 256 entries of 48 bits. A dwell uses entries 0 to 63: entry
``4q + p`` seeds partition ``u_corr<p>`` in pass ``q``. Tracking uses the four
entries of one pass. The entries hold the generator states for block
``TBL_BLOCK``, as the plan's section "Datapath arithmetic" defines.

``BLK_COUNT`` keeps its value while the ingress is off, and a change of
``INGRESS_EN`` invalidates the table, so a table for a fresh start is committed,
and the channel armed, after ``INGRESS_EN`` is set.
``TBL_WHI`` writes and ``TBL_RLO`` reads are refused (``reg_err``, no access,
``START_REFUSED`` unchanged) unless ``MODE`` is idle and no MBIST runs.
``TBL_BLOCK`` writes are refused in the same way unless ``MODE`` is idle, and
they are accepted while MBIST runs. Any table write and any accepted
``TBL_BLOCK`` write clears ``TBL_VALID``. ``TBL_COMMIT`` sets it. It is cleared again by
MBIST, by a core reset, by an abort, by ``STOP``, at the end of tracking, by a
change of ``INGRESS_EN`` and when block ``TBL_BLOCK`` completes with no dwell
or tracking armed for it. ``TBL_STALE`` is set in the last two cases.

Lock qualification
------------------

A loop update is the one that pulses ``rng_valid``. Up to release 1.1
(``ID`` version 1), each update sets ``rng_lock`` to its own comparison: prompt
power at or above ``LOCK_THRESH``. With the prompt power near the threshold
the lock then changes at every update.

From release 1.2 (``ID`` version 2), an update sets ``rng_lock`` only when its
prompt power and that of the update before it, in the same tracking run, are
both at or above ``LOCK_THRESH``. Each update is compared with ``LOCK_THRESH``
as it stands at that update, so a threshold written between two updates
applies to the later one alone. An update below the threshold clears
``rng_lock``. The first update of a tracking run therefore never sets it. As
before, ``rng_lock`` clears when tracking starts (``TRACK_START``, or the end
of a dwell with ``AUTO_TRACK``) and when it ends, and at a core reset. A new
start of tracking begins a new run. ``STATUS.LOCK`` copies ``rng_lock``.
Nothing else changes.

Dwell, tracking and their order
-------------------------------

An accepted ``DWELL_START`` or ``TRACK_START`` arms the channel
(``MODE`` = 1). Processing starts on block ``TBL_BLOCK`` as soon as it is
complete.

A dwell runs 16 passes on each of ``DWELL_LEN`` blocks. Each pass reads four
table entries, runs the partitions over the stored block, and writes their
returned states back to the same entries, which then belong to the next block.
``TBL_BLOCK`` increments at the end of each block's processing. The first block
of a dwell writes the power banks without reading them, and the last block
streams the accumulated powers to the peak search. When the last block's
results are all summed, ``PEAK_POWER`` and ``PEAK_INDEX`` are written and
``ACQ_DONE`` is set. Among equal powers the peak is the first in the order
pass, correlator, bin, partition.

After a dwell, with ``AUTO_TRACK`` set and ``PEAK_POWER`` at or above
``LOCK_THRESH``, tracking is armed at the peak for block ``TBL_BLOCK``.
Otherwise ``MODE`` returns to idle, and the table stays valid for block
``TBL_BLOCK`` until that block completes. If that block completed before the
dwell's results were summed, tracking armed by ``AUTO_TRACK`` starts on it at
once, and with no tracking armed the table is invalid at the end of the dwell,
with ``TBL_STALE``.

Tracking starts at a code delay that software chooses. It writes the table
for block ``TBL_BLOCK`` from a reference state that lies ``TRACK_BASE``
chips behind its own time reference, so that phase ``phi`` of the search
stands for a delay of ``TRACK_BASE + phi / 2`` chips, and it gives the phase
in ``TRACK_INDEX``. The loop then starts at that delay (plan, section
"Delay-lock loop"). ``TRACK_BASE`` is read when tracking starts, at
``TRACK_START`` or at the end of a dwell with ``AUTO_TRACK``, and it offsets
only the reported delay, so the correlations are the same for every value.
With ``TRACK_BASE`` near 32,768 minus half the phase, the delay crosses
2^15 chips (2^31 on the loop's delay) within a few blocks.

Tracking runs one pass on each block, on the pass that holds the tracked
phase, and updates the delay-lock loop once per block (plan, section
"Delay-lock loop"). It writes back each entry advanced by 1,023, 1,024 or
1,025 chips, as the loop commands, so the correlator window follows the
signal. Only the tracked pass's entries advance, so the table is invalid once
tracking ends. Tracking runs until ``STOP``, an overrun or a change of
``INGRESS_EN``, and then sets ``TRACK_DONE``. A tracked block's pass, transform and loop update take about
1,700 cycles, less than the 2,048 cycles in which a block fills at one sample
a cycle, so tracking keeps up at every sample rate.

=========================================  ==========================================
Requests that meet                         Outcome
=========================================  ==========================================
table write during a dwell or tracking     refused, ``reg_err``, table unchanged
table write during MBIST                   refused, ``reg_err``, table unchanged
``DWELL_START`` while armed, in a dwell,   refused, ``reg_err``, ``START_REFUSED``
in tracking or during MBIST
``DWELL_START`` with ``TBL_VALID`` at 0    refused, ``reg_err``, ``START_REFUSED``
``DWELL_START``, ``TRACK_START`` or        refused, ``reg_err``, ``START_REFUSED``
``TBL_COMMIT`` once block ``TBL_BLOCK``
is complete, its completion cycle
included
``TBL_BLOCK`` write while armed, in a      refused, ``reg_err``, ``TBL_BLOCK``
dwell or in tracking                       unchanged
``MBIST_START`` during a pass or a drain   refused, ``reg_err``, ``MBIST_REFUSED``
``MBIST_START`` with the ingress on        refused, ``reg_err``, ``MBIST_REFUSED``
``MBIST_START`` while MBIST runs           refused, ``reg_err``, ``MBIST_REFUSED``;
                                           the run goes on
seed read against write-back               fixed order in ``pass_ctrl``: a pass's
                                           four reads come before its four
                                           write-backs, which come before the next
                                           pass's reads
block completes while processing holds     block dropped, ``OVERRUN``; a dwell or
the other buffer                           tracking ends after its current pass with
                                           ``ABORTED``, no results, table invalid
``STOP`` during a dwell or tracking        ends after the current pass, no results,
                                           table invalid, ``MODE`` idle,
                                           ``ABORTED`` not set
``STOP`` meeting the end of a dwell        either order; either no results, or the
                                           results and ``ACQ_DONE`` with nothing
                                           left armed
``STOP`` while armed                       disarms, table invalid, ``TRACK_DONE``
                                           not set
``INGRESS_EN`` changed while armed, in a   ends after the current pass with
dwell or in tracking                       ``ABORTED``, no results, table invalid,
                                           ``TBL_STALE``, ``TRACK_DONE`` not set
                                           unless in tracking
``INGRESS_EN`` changed while idle          table invalid, ``TBL_STALE`` if it was
                                           valid
=========================================  ==========================================

MBIST
-----

``MBIST_START`` clears ``TBL_VALID`` and starts the five engines (the top's and
one in each partition) in the same cycle. Each runs March C- on its macros:
up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0),
with an all-zero or all-one word. The partition's two-port segment store is
tested through its port A BIST pins and then through its port B BIST pins.
``MBIST_STAT.done`` is set when all five engines are done, and
``MBIST_CYCLES`` holds the cycles from the start. A macro's fail bit is set
if any word read differs from the expected word. MBIST leaves the SRAM contents
undefined, so the table must be reloaded and the first block of the next dwell
writes the banks without reading them. A core reset stops MBIST, with the
enables cleared before the BIST enables.

Partition ports
---------------

``potoo_corr`` has only ``clk``. Every input but ``tlm_in`` is registered at the
boundary, and every output but ``tlm_out`` comes from a register. One set of
port budgets serves all four instances (timing budgets, section
"Partition budgets").

=====================  =====  =====  ============================================
Port                   Dir    Width  Description
=====================  =====  =====  ============================================
``clk``                in     1      Core clock
``rst_n``              in     1      Synchronous core reset from the top
``smp_valid``          in     1      A sample pair is on ``smp_*``
``smp_i0``             in     4      First sample of the pair, in-phase
``smp_q0``             in     4      First sample of the pair, quadrature
``smp_i1``             in     4      Second sample of the pair, in-phase
``smp_q1``             in     4      Second sample of the pair, quadrature
``seed_load``          in     1      Store ``seed_state`` for the next pass
``seed_state``         in     48     Generator state from the table
``seed_next``          out    48     Generator state for the next block
``seed_next_valid``    out    1      One-cycle pulse with a new ``seed_next``
``ctl_start``          in     1      One-cycle pulse: start a pass
``ctl_pass``           in     4      Pass number, with ``ctl_start``
``ctl_first``          in     1      First block of a dwell, with ``ctl_start``
``ctl_last``           in     1      Last block of a dwell, with ``ctl_start``
``ctl_slip``           in     2      Write-back slip, with ``ctl_start``:
                                     0 none, 1 plus one chip, 3 minus one chip
``res_valid``          out    1      A bin result is on ``res_*``
``res_power``          out    16     Accumulated power of the bin
``res_pass``           out    4      Pass number
``res_corr``           out    4      Correlator number
``res_bin``            out    4      Doppler bin
``res_done``           out    1      One-cycle pulse: a pass's bins are summed
``bist_start``         in     1      One-cycle pulse: start MBIST
``bist_done``          out    1      MBIST finished (held until the next start)
``bist_fail``          out    3      [0] segment store, [1] bank 0, [2] bank 1
``tlm_in``             in     72     Telemetry from the west
``tlm_out``            out    72     Telemetry to the east, one station
``scan_en``            in     1      Scan shift enable
``scan_mode``          in     1      Scan test mode
``scan_in``            in     10     Scan chain inputs
``scan_out``           out    10     Scan chain outputs (0 in the RTL)
=====================  =====  =====  ============================================

Pass protocol at the partition ports, in ``clk`` cycles:

#. ``seed_load`` with ``seed_state`` at least one cycle before ``ctl_start``.
#. ``ctl_start`` with ``ctl_pass``, ``ctl_first``, ``ctl_last`` and
   ``ctl_slip``. The generator loads the stored seed and makes ``C/2`` steps
   to fill its delay line, where ``C`` is the number of correlators.
#. At least 16 cycles after ``ctl_start``, exactly 1,024 sample pairs, each
   with ``smp_valid``. Gaps between pairs are allowed.
#. ``seed_next_valid`` with ``seed_next``, the generator state exactly
   ``1024 - slip`` steps after the load (``slip`` = +1, 0 or -1). Because the
   first ``C/2`` steps fill the delay line, this falls within the pass, after
   pair ``1024 - slip - C/2``.
#. The next ``ctl_start`` may follow 16 cycles after the last pair.
#. During the next pass, or within 1,088 cycles of the last pair, the pass's
   ``16 C`` bins are summed. With ``ctl_last`` each summed bin appears on
   ``res_*``, in the order correlator, then bin. ``res_done`` follows the
   pass's last bin whether or not ``ctl_last`` was set.

The partition reads ``ctl_pass``, ``ctl_first`` and ``ctl_last`` only with
``ctl_start``. The top's pass control changes them only with ``ctl_start``
and holds them until the next.

``bist_start`` is accepted only between passes, when no results are pending.
