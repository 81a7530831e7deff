POTOO-RNG design review
=======================

The plan was reviewed against the requirements by reviewers who had no part
in it. Each finding below was shown with a failing case, and the plan was
changed as the fix column says. A second reading of the plan against the
requirements gave findings R1 to R5, which were settled in the specification
in the same way. A review of the plan, the interface and the budgets against
the requirements gave findings N1 to N5, whose fixes changed the RTL of the
top as well as the specification. A review of the plan and the budgets for
the 130 MHz grade gave findings G1 to G3, whose fixes changed the flow but
not the RTL. The last column names the bench run (``+test=NAME``) or the
project script that covers the case.

Plan review
-----------

==  ========================================  ========  ========================================  ==============================
#   Failing case                              Severity  Fix                                       Covered by
==  ========================================  ========  ========================================  ==============================
1   The code states never advanced between    high      Each partition returns its state after    ``workload`` (multi-block
    contiguous blocks, so a dwell of D                  the pass and ``pass_ctrl`` writes it      dwell against the model),
    blocks added power from wrong phases.               back to the entry it read. Table writes   ``registers`` (table write
    A register write could also land on a               are accepted only while idle, through a   during a dwell)
    seed read.                                          48-bit staging register, else
                                                        ``reg_err``. A table-valid flag guards
                                                        every start.
2   Starting MBIST just after the last pass,  high      MBIST starts only with no dwell, no       ``mbist`` (refused mid-pass
    between blocks or during an ingress                 drain and the ingress stopped, else it    and mid-drain, acquisition
    write changed a BIST enable next to an              is refused and flagged. The wrappers      after MBIST), the wrapper
    access, lost bins, zeroed the table and             keep both enables at 0 a cycle either     assertion in every run
    dropped sample words unflagged.                     side of a BIST enable change, with an
                                                        assertion. MBIST clears the table-valid
                                                        flag.
3   A housekeeping reset between the core's   high      Held address and data have no reset. A    ``resets_hk`` and
    sampling of the request and of the held             synchronised core-in-reset status makes   ``resets_core`` (each reset in
    data wrote a wrong register, and with               the port answer ``reg_err`` at once. A    every cycle of a transfer,
    ``rst_n`` alone the port still accepted             stale acknowledge is ignored until it     both together, minimum
    requests.                                           falls. Each reset lasts at least 4        length, access right after)
                                                        ``hk_clk`` cycles.
4   An asynchronous reset at the SRAM pins    medium    Pin registers have no asynchronous        ``resets_core`` (``rst_n`` during
    broke setup and hold of a table write               reset. They clear synchronously, the      a table load and during
    and dropped the BIST enable with a BIST             enables first and the BIST enables one    MBIST, table read back)
    access in flight.                                   cycle later.
5   The sample broadcast took five register   high      No broadcast register stage. Each word    ``scripts`` broadcast stage
    stages.                                             is read twice, the pair select follows    count, ``workload``
                                                        the capture register, and the count is
                                                        four.
6   Registering every partition port put two  high      Telemetry ports are not registered at     ``workload`` prints
    telemetry registers in each partition,              the boundary. One station a partition,    ``FIGURE tlm_cycles``
    10 stages against the limit of 7.                   six in all.
7   Odd correlator counts put a partition's   low       ``CORRELATORS`` is 12, 14 or 16,          elaboration check in the
    base phase on a half chip.                          checked at elaboration.                   package
8   Eight chains of 400 left no room for ECO  medium    10 chains a partition and up to 8 at the  scan chain check and shift
    flops in a partition.                               top, each planned under 360 flops.        simulation
9   The 100 um bank channel was about 80%     medium    Channel widened to about 140 um, bit      first placement record in
    dense beside 696 Metal2 pins.                       masks tied high, one background           ``runs/``
                                                        register for each macro's BIST data.
==  ========================================  ========  ========================================  ==============================

Second reading
--------------

==  ========================================  ========  ========================================  ==============================
#   Failing case                              Severity  Fix                                       Covered by
==  ========================================  ========  ========================================  ==============================
R1  The loop could not move the code that     high      The loop picks early, prompt and late in  ``tracking`` (a code-rate
    the correlators use. With a 10 ppm rate             half-chip steps inside the pass's         offset that forces several
    offset the signal was half a chip off               window, and commands a write-back         window slips, lock held)
    prompt after 49 blocks and left the                 advance of 1,023, 1,024 or 1,025 chips
    window within about a second.                       (``ctl_slip``), so the window follows
                                                        the signal.
R2  ``rst_n`` falling just before a table     high      The core reset is synchronised on both    ``resets_core`` (``rst_n`` in each
    write edge cleared some address bits                edges by flops without asynchronous       cycle of a table write,
    and not the enables, so the word went to            reset, and every ``clk`` register uses    table read back)
    a wrong entry.                                      it synchronously.
R3  A start during MBIST, or before the       medium    A start is refused and flagged while      ``registers``, ``mbist``
    first table load, waited forever,                   MBIST runs or the table is invalid.
    because every table write was refused               ``TBL_COMMIT`` alone sets the flag.
    while a start was pending.
R4  The generator's fill of ``C/2`` steps     high      The seed is the state before the fill,    ``workload`` (peak phase
    made the returned state 1,032 chips on,             and the returned state is captured        stays put over the dwell)
    so each block moved every hypothesis by             exactly ``1024 - slip`` steps after the
    16 phases.                                          load.
R5  Table states were tied to no block, so a  high      ``BLK_COUNT`` and ``TBL_BLOCK`` tie the   ``registers`` (stale table),
    dwell started after idle blocks ran on              table to a block. The table is invalid    ``overrun``
    stale states, and an overrun left a                 after an abort, ``STOP``, tracking, a
    half-advanced table valid.                          reset, MBIST, or a block that completes
                                                        with nothing armed for it.
==  ========================================  ========  ========================================  ==============================

Specification review
--------------------

==  ========================================  ========  ========================================  ==============================
#   Failing case                              Severity  Fix                                       Covered by
==  ========================================  ========  ========================================  ==============================
N1  Clearing and setting ``INGRESS_EN`` in    high      A change of ``INGRESS_EN`` aborts an      ``registers``
    block 4, with a dwell armed for block 5             armed or running dwell or tracking
    at ``BLK_COUNT`` = 3, restarted the                 (``ABORTED``) and clears ``TBL_VALID``
    count, so the dwell ran on a block about            with ``TBL_STALE``.
    4,600 chips away from its states,
    unflagged. Clearing it in a dwell left
    ``MODE`` = 2 for good.
N2  The loop lost lock for good when ``D``    high      ``W`` is kept modulo 2^17 half-chips,     the model's self-test, which
    crossed 2^31. ``D`` was modulo 2^32 and             the span of ``D``, and ``i`` and ``n``    tracks across the wrap at 10
    read signed, while ``W``, ``i`` and                 are 17-bit differences read signed        ppm, and ``tracking`` on the
    ``n`` were exact, so at 10 ppm (about               before the clamp. The plan and the        ``wrap`` vectors
    3.2 million blocks, 18 minutes) ``i``               interface state how ``D``, ``W``,
    clamped to 1, E, P and L came from noise            ``rng_chip`` and ``rng_epoch`` wrap.
    11 chips away and the slips moved the               ``TRACK_BASE`` starts tracking at a
    window off the signal. Every later                  chosen delay, so that a run reaches the
    crossing repeated it.                               wrap within a few blocks.
N3  A ``TBL_BLOCK`` write of 19 after a       medium    ``TBL_BLOCK`` is written only while       ``registers``, ``review``
    commit and ``DWELL_START`` for block 21             ``MODE`` is idle, and a write clears
    was accepted, so the dwell waited about             ``TBL_VALID``. A start or commit is
    65,535 blocks and ran on states 2^26                accepted only while block ``TBL_BLOCK``
    chips stale. A start in the cycle in                is not yet complete, and the cycle in
    which block ``TBL_BLOCK`` completed                 which it completes counts as complete.
    could arm the channel on a table that
    the same cycle made invalid.
N4  The plan gave every ``clk`` register a    medium    The plan states the rule: every gate's    ``resets_core``, the
    synchronous reset, while clock gates                enable includes the core reset of its     four-state check
    stop the correlators, generator,                    level. All four gates (``code_dll`` and
    transform and loop filter outside their             the three of ``potoo_corr``) already had
    work, where a synchronous reset cannot              it, so the RTL is unchanged.
    reach them. The RTL ORed the core reset
    into each gate enable, but the
    specification did not say so.
N5  ``rng_chip`` and ``rng_frac`` gave the    medium    The loop reports the block's estimate     ``tracking``
    loop's prediction for the next block                ``M = D + (e >>> K1)`` and then sets
    under the current block's ``rng_epoch``,            ``D`` to ``M + R``. The interface
    because ``R`` was added before ``D`` was            defines ``rng_*`` as the delay at the
    reported. At 10 ppm that read 671 LSB of            middle of block ``rng_epoch``. The model
    ``rng_frac`` (about 3.3 ns, 1 m one way)            and its vectors follow.
    ahead, about 2.3 m at 23 ppm, and the
    model used the same formula.
==  ========================================  ========  ========================================  ==============================

Release 1.2
-----------

Release 1.2 changes the top's function in metal, on release 1.1's spare
cells. The failing case and the fix are below. The tests are in the patched
bench of release 1.2, and each of them fails on release 1.1's RTL.

==  ========================================  ========  ========================================  ==============================
#   Failing case                              Severity  Fix                                       Covered by
==  ========================================  ========  ========================================  ==============================
E1  ``rng_lock`` and ``STATUS.LOCK`` took     medium    An update sets ``rng_lock`` only when it  ``tracking`` (ten updates with
    the comparison of a single loop update.             and the update before it in the same      ``LOCK_THRESH`` rewritten
    With the prompt power near                          run are at or above ``LOCK_THRESH``,      between them, a restart after
    ``LOCK_THRESH`` the lock changed at                 each against the threshold of its own     ``STOP``), ``resets_core``
    every update, so the lock followed the              update, and an update below clears it.    (a core reset between two
    noise on the prompt power, and the                  The first update of a run sets no lock.   updates), the first-update
    first update after a start could lock               ``ID`` reads version 2.                   check of every run, the ``ID``
    on a single peak.                                                                             check of every run
==  ========================================  ========  ========================================  ==============================

130 MHz grade
-------------

Release 2.0 runs ``clk`` at 7.692 ns, with the budgets, uncertainty,
derate and footprint of release 1.2. Each failing case takes the budgets,
or a figure of release 1.0 or 1.1, to the shorter period.

==  ========================================  ========  ========================================  ==============================
#   Failing case                              Severity  Fix                                       Covered by
==  ========================================  ========  ========================================  ==============================
G1  The top's port budgets stay in ns, so at  low       The budgets stay the specification's.     the port budget checks of the
    7.692 ns the block keeps 1.003 ns less              The remaining times are derived in the    130 MHz configurations
    at each port than at 115 MHz. After the             timing budgets, section "Top-level        (sign-off ``sdc`` check),
    0.26 ns of uncertainty it keeps 3.93 ns             ports", and the 130 MHz configurations    ``make flat-timing`` with the
    after ``smp_*`` (7.692 - 0.26 - 3.5),               time every port against its budget at     ports
    2.63 ns after ``tlm_in``, 3.53 ns before            7.692 ns.
    ``rng_*`` and 3.13 ns before
    ``tlm_out``. The plan first gave these
    without the uncertainty (4.19 ns for the
    samples).
G2  Moved to 7.692 ns, release 1.1's margins  medium    The partition is synthesized and          ``make fill-timing`` at 7.692
    did not hold with the fill seen. The                repaired against 7.692 ns, with 0.2 ns    ns at both levels and flat,
    partition projected +0.098 ns, and                  of setup kept for the fill                the broadcast plan sized for
    -0.063 ns with the fill, and the sample             (``SETUP_SLACK_MARGIN``), which gave      at least 0.6 ns
    broadcast to ``u_corr0`` -0.44 ns, and              +0.813 ns (development build f103d7e),
    -0.60 ns with the fill.                             so the RTL is unchanged. The broadcast
                                                        gets planned repeaters, sized to recover
                                                        at least 0.6 ns (plan, section "Sample
                                                        broadcast").
G3  Release 1.0's worst top setup, +1.137     medium    The top's SRAM clocks lead by 0.95 ns,    ``make sram-slack`` at 7.692
    ns, was the read of a sample buffer, not            sized for the worse build, and the        ns on both levels,
    the sample broadcast that the later                 partition's by 0.9 ns. The capture        ``make fill-timing`` with the
    release records compare it with. That               registers are placed beside their         fill seen, the capture
    read moved by 0.27 ns between releases              macros' data pins before the repair, so   placement, the broadcast hop's
    1.0 and 1.1 (1.137 and 1.403 ns at 8.695            the read carries no wire (plan, section   own slack in level and flat
    ns), and at 7.692 ns with the 0.65 ns               "SRAM read margin").                      timing (``broadcast`` line)
    clock lead the worse build keeps 0.134
    ns against the 0.4 ns required.
==  ========================================  ========  ========================================  ==============================

Power recovery
--------------

Release 2.2 cuts the 130 MHz grade's workload power by clock gating, with
release 2.1's function, benches and footprint. The plan of the power recovery
was reviewed against the requirements, with the power breakdown, the clock
gate and SRAM wrapper RTL, the constraints and the clock tree scripts as
built.

==  ========================================  ========  ========================================  ==============================
#   Failing case                              Severity  Fix                                       Covered by
==  ========================================  ========  ========================================  ==============================
P1  The sign-off counts each partition at     high      Every measure is judged on two bases:     ``make power-replay`` on
    its own bench's activity, which drives              the sign-off run, and a replay of         release 2.1's and release
    ``smp_valid`` at random inside a pass               ``u_corr0``'s port activity from the      2.2's partitions,
    (duty 0.521) and clocks the correlator              top's workload on the partition's         ``make power-stage`` at global
    array on 97.5% of edges. At the top it              netlist. No gate is keyed on              route, the replay basis in
    is high for whole passes (duty 0.353).              ``smp_valid`` inside a pass but the dump  runs record "Sign-off power
    A gate on the correlators' load would               gate, which saves on both bases. The      breakdown"
    save 5 to 6 mW of the top's figure and              top must fall by 15% on the replay
    nothing in the chip.                                basis too.
P2  The banks' and segment store's wrapper    high      The wrappers' registers stay on the free  ``make macro-lead`` at global
    registers are candidate sinks, but the              clock and the macro enables are driven    route and on the sign-off
    macro clock lead is measured against                as in release 2.1. Each macro's tap is    parasitics, with the hold of
    them, and the tree aimed each macro at              aimed at its own pin and capture          every macro input pin in all
    the mean arrival of all ``clk``                     registers, and the BIST clock pins join   three modes at the fast
    registers, which gating moves.                      the functional clock's lead branch.       corner, ``make sram-slack``,
    ``bist_bg_q`` held the banks' BIST data                                                       ``make fill-timing``
    pins by +0.013 ns.
P3  The SRAMs' signed-off power weighs        medium    The SRAM figures are estimates, the       the SRAM table of runs record
    energy by independent pin duties, so a              access estimate stands beside them, and   "Sign-off power breakdown"
    change in how the enables are driven                no saving is credited to the macros
    moves it with the same accesses.                    unless the access estimate falls too.
P4  Taking the spare flops off the clock      medium    The spare flops stay on the clock tree.   ``make spare-check`` on
    tree would leave a metal-only fix                                                             release 2.2's layouts
    routing a clock leaf, with no rehearsal
    on a release 2.2 layout.
P5  ``SCE`` from ``scan_mode`` holds every    medium    Every gate, the four earlier ones         ``make scan-capture`` at both
    gate open through shift and capture, so             included, takes ``SCE`` from              levels (one enable stuck at 0
    scan capture never observes an enable:              ``scan_en``. It is open while shifting    must change the unloaded
    a part whose accumulator gate enable is             and follows its enable at capture.        chains, for every gate), and
    stuck at 0 passes every pattern and                                                           ``make scan-capture-bad``
    MBIST.                                                                                        with ``SCE`` on ``scan_mode``
==  ========================================  ========  ========================================  ==============================

Top clock-tree closure
----------------------

Release 2.3 rebuilds the top's layout from its clock tree on, with release
2.2's function, benches, limits, footprint and partition. The plan of the
closure was reviewed against the requirements, with release 2.2's run
records, the pending list, the budgets, the integration notes, the tree and
spare scripts of both levels and the RTL of the result capture, the clock
gate and the code-state table.

==  ========================================  ===========  ========================================  ==============================
#   Failing case                              Severity     Fix                                       Covered by
==  ========================================  ===========  ========================================  ==============================
C1  The top's tree scripts detach only the    high         Every clock pin of a port hangs on that   ``make macro-lead`` (fails
    pins named ``?_CLK``, so each top SRAM's               port's lead branch at both levels.        when a port's two clock pins
    ``A_BIST_CLK`` stays on the register                   Releases 1.2, 2.1 and 2.2 get an          differ by more than 20 ps at
    tree, 1.12 to 1.37 ns after ``A_CLK``                  erratum with their corrected MBIST read   either corner), with
    at the slow corner, while the kit's                    slacks, and the fault stayed listed       ``macro-lead-bist-bad`` on
    Liberty times ``A_DOUT`` from ``A_CLK``                until this release's layout met it.       release 2.2's top, ``make
    only. ``u_buf1``'s MBIST read really                                                             sram-slack``, ``make
    has about -0.19 ns, not 0.930 ns.                                                                mbist-errata``
C2  The top repairs setup to 0.4 ns, the      high         The top's margin is derived from the      ``make fill-timing`` at the
    flow-to-sign-off gap alone, so a path                  four gaps (0.57 ns, 0.6 ns set), long     top and flat, the whole
    repaired to it signs off near +0.07 ns                 nets are repaired to 0.8 ns of slew, and  sign-off, ``make
    and loses the extraction gap and the                   hold is met by balance, not by buffers    hold-buffers`` (no hold buffer
    fill, which is release 2.2's -0.094 ns.                on paths that setup needs.                within 0.2 ns of the setup
                                                                                                     limit), plan "Top clock tree"
C3  The top's registers arrive 0.27 ns        medium-high  Each partition pin is delayed until its   ``make clock-balance`` and
    after the partitions', so every                        registers' flat mean meets the top's;     ``make clock-tree-compare``
    partition output needs hold delay at                   the seed state rides the broadcast's      per partition, ``make
    the top, and the code-state table's                    repeaters and the table's capture         flat-timing`` with the seed
    read into ``u_corr3`` missed by 0.315                  register stays at its pins.               read's slack per partition
    ns with the partition's scripts.
C4  A repair buffer added after the spare     medium       The groups stay before the tree, and at   ``make spare-check`` on both
    groups are placed lies 217.5 um from                   the top they also cover points along      routed levels and on the top
    the nearest, and placing the groups                    the long nets that repair will buffer,    after its tree and global-route
    after the tree would take their flops                  set in the top's own files.               repairs, ``make compare-2-2``
    off it.
C5  A copy of the result row's gate under     medium-low   The row has a gate for each partition,    gate probes ``capture_row0``
    ``u_corr3`` on partition 0's valid                     enabled by that partition's own           to ``capture_row3`` with a
    takes the enable over 4.35 mm, and a                   ``res_valid`` (lockstep assertion), and   tied enable and a dropped
    capture case that forces the shared net                the flow copies any gate whose registers  reset for each, ``make
    passes with one copy miswired.                         lie in groups over 500 um apart; the      scan-capture`` forcing each
                                                           scan capture forces each copy's own       gate's and copy's own
                                                           ``GATE`` pin.                             ``GATE`` pin
==  ========================================  ===========  ========================================  ==============================
