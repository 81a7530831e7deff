# POTOO-RNG

POTOO-RNG is the long-code acquisition and tracking channel of a
spread-spectrum TT&C transponder, in IHP SG13G2 at 115 MHz. It stores a
coherent block of 4-bit I/Q samples in a ping-pong pair of SRAMs, correlates
it in four identical partitions (`potoo_corr`, 12 correlators each) against a
48-bit long code at 768 half-chip phases a block, turns each phase's 16
segment sums into 16 Doppler bins, sums bin power over a dwell, finds the
peak and then tracks the code with a second-order delay-lock loop. The top
level (`potoo_rng`) holds the sample path, the code-state table, the
sequencing, the register port on its own housekeeping clock and MBIST control
for all 15 SRAMs.

![Routed top](runs/potoo_rng_routed.png)

The routed partition is pictured in [runs/potoo_corr_routed.png](runs/potoo_corr_routed.png).

## Release 1.2

Release 1.2 is built from commit `f34bbab`; its records, documents and the
later checks' commits follow it and change no layout. It changes the top's function in metal
only, on release 1.1's routed and filled top: `rng_lock` sets only when a
loop update and the one before it in the same tracking run both reach
`LOCK_THRESH`, and the `ID` register reads version 2 (interface
specification, section "Lock qualification"; design review, case E1). The
frozen RTL, bench and model stay as release 1.1 has them;
`eco/release_1_2.patch` changes a copy of them, which the ECO's sign-off
configuration `signoff/potoo_rng_eco1.toml` reads (eco/README.rst). Eight
spare cells of groups 27 and 19 are joined to the logic, 23 nets are routed
again and the fill around them is taken off and put back; no cell is added,
removed, moved or resized, and the partition is release 1.1's. Its layouts
and figures come from one run on a fresh clone of `f34bbab` with an empty
`build/`: `make signoff`, then `signoff run --release` of the partition and
of the ECO and `make handoff` of the ECO's top; the checks that later
commits added were run on the same build (runs record
[runs/release_1_2.rst](runs/release_1_2.rst)). The partition says `SIGNOFF
PASS` in its whole and release runs (31 checks each), the ECO's top in its
whole run and its release run (32 checks each), with the kit's density rules
and the frozen check against release 1.1 in.

![ECO of release 1.2](runs/potoo_rng_eco1_routed.png)

The picture shows the ECO's area around group 27 and `rng_lock`, with the
wiring of the rerouted nets alone.

| Target | Required | Measured | Run |
|---|---|---|---|
| Lock qualification and `ID` version 2 | the new tests pass on the patched RTL and the ECO's netlist, and fail on release 1.1's RTL | bench 16 of 16 and netlist simulation 24 of 24 in the ECO's whole run; on the frozen RTL all six new failures seen | release 1.2, whole run and `make eco-tests-bad` |
| The ECO's netlist | equal to the patched RTL | proved equal with scan held off; the same proof against the frozen RTL finds the difference | release 1.2, `make eco-equiv eco-equiv-bad` |
| Nothing but metal changed | no cell added, removed, moved or resized; ports, pins, pin order, outline, base layers and TopVia1 to TopMetal2 unchanged | 0 of each, 9 of 9 frozen items; 27 nets rerouted by the command's count. The configuration's `layers` names the layers that must not change (TopVia1 to TopMetal2), which is how the command reads that key | release 1.2, frozen check against release 1.1 |
| Core clock, slow corner | 115 MHz (8.695 ns) | top setup +0.564 ns, hold +0.219 ns (fast), as release 1.1; partition as release 1.1 | release 1.2, whole sign-off |
| The changed paths | closed | worst at the six changed endpoints, before and after: setup +4.105 to +3.326 ns (func, slow), hold +0.346 to +0.221 ns (fast); with the fill seen +4.010 to +3.204 ns and +0.354 to +0.220 ns; flat the same | release 1.2, `make eco-paths` |
| Spare cells used | from the groups near the change | 8 of 484: group 27's register, `inv_4`, `inv_1`, `nand2`, `a21oi`, `mux2`, `xor2` and group 19's `a21oi`, each within 9.2 to 387.1 um of the logic on its nets (846.1 um on a net that was already long) | release 1.2, `make spare-check` |
| Rerouted wire | | 23 nets, 2,776.5 um before, 4,248.2 um after (+1,471.7 um) | release 1.2, `make eco-wire` |
| Fill | put back where taken off | removed on Metal2 to Metal5: 5,216, 3,252, 5,018 and 10,461 shapes; after: 154,428, 130,642, 155,853 and 145,416 (before 154,322, 130,565, 155,902 and 145,055); TopMetal1 and 2 untouched. Density after: Metal2 41.95%, Metal3 42.78%, Metal4 48.60%, Metal5 50.72% | release 1.2, `make eco` log and the whole run's DRC |
| Scan chains | at most 48, none over 400 flops | the spare register on chain 2 ahead of `rng_lock`: 272 flops instead of 271; 14,551 scan flops, longest 315 | release 1.2, `make check-scan scan-shift` |
| Drop-in for release 1.1 | same abstract and footprint | the hand-off LEF and the three SDC files are release 1.1's; the Liberty arcs are the same set, `rng_lock`'s clock-to-output changed by up to 7 ps, others by up to 0.111 ns | release 1.2, `make eco-compare` |
| Bench mutants | 26 of 30 and 14 of 20 | 27 and 18 on the patched RTL | release 1.2, whole run |
| Coverage | 90% of lines and branches | 99.0% and 98.2% | release 1.2, whole run |

## Release 1.1

Release 1.1 is commit `0771400`. It adds spare cells and metal fill to both
levels and changes neither the function, the ports, the pin shapes nor the
outline, so it replaces release 1.0 in the chip with nothing else changed.
Its layouts and figures come from one run on a fresh clone with an empty
`build/`: `make signoff`, then `signoff run --release` at both levels and
`make handoff` (runs record [runs/release_1_1.rst](runs/release_1_1.rst)).
The layouts were built on `9d2cd76`, and `0771400` adds only a check,
documents and tools notes; the release runs were made on it.
Both levels say `SIGNOFF PASS` in their whole and release runs (partition
30 and 31 checks, top 31 and 32), with the kit's density rules and the
frozen check against release 1.0 in.

What changed since release 1.0:

- Spare cells: groups of eleven cells (NAND2, NOR2, AOI21, OAI21, two
  inverters, a buffer, MUX2, XOR2, the scan flop with reset and the clock
  gate), inputs tied, outputs open, off the scan chains, every standard cell
  within 200 um of a group (`make spare-check`). The plan, section "Spare
  cells", gives the content and the rule.
- Metal fill on Metal2 to TopMetal2 in the routed database of both levels,
  before the final extraction, and density checked at sign-off. The plan,
  section "Metal fill", gives the rules and the timing it costs.
- The first register transfer after a housekeeping reset is bounded in the
  interface specification and tested.
- The top places its ports from release 1.0's positions, and a design repair
  follows the timing repair at the top's global route.
- `make release-1-0` rebuilds release 1.0 from its commit, and each level's
  frozen check starts from that build.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 115 MHz (8.695 ns) | partition setup +1.101 ns, hold +0.060 ns (fast); top setup +0.564 ns, hold +0.218 ns (fast) | release 1.1, whole sign-off |
| Setup and hold in func, shift, mbist | closed at both levels and flat | all 9 mode and corner pairs closed at both levels; flat setup +0.594 ns (func, mbist) and +3.396 ns (shift), hold +0.060 ns | release 1.1, `make flat-timing` |
| The same with the fill seen | closed | worst setup +0.404 ns (top), +0.421 ns (flat), hold +0.067 ns, by the router's extraction; the sign-off extraction does not see fill | release 1.1, `make fill-timing` |
| Functional SRAM setup slack with MBIST | at least 0.4 ns | 1.382 ns (partition), 1.403 ns (top); with the fill seen 1.332 and 1.451 ns | release 1.1, `make sram-slack`, `make fill-timing` |
| Metal density | kit limits | every layer within them at both levels; Metal2, nearest its minimum of 35%, at 39.4% (partition) and 42.0% (top) | release 1.1, `make density` and the sign-off DRC |
| Spare cells | about 1 to 2% of cells, within reach | partition 25 groups, 275 spares (1.31%), farthest cell 187.0 um; top 44 groups, 484 spares (3.19%), 197.0 um | release 1.1, `make spare-check` |
| Drop-in for release 1.0 | same ports, pins, pin order, outline | frozen check passes at both levels; the abstracts differ only in pin antenna figures | release 1.1, `make compare-1-0` |
| Pass length | at most 1,088 cycles | 1,055 | bench `workload` (`FIGURE pass_cycles`) |
| MBIST, 15 macros, March C- | within 25,000 cycles | 10,256 | bench `mbist`, `mbist_fault` |
| Telemetry crossing | at most 7 cycles | 6 | bench (`FIGURE tlm_cycles`) |
| Sample broadcast | at most 4 register stages | 4 | release 1.1, `make check-broadcast` |
| Scan chains | at most 48, none over 400 flops | 48 chains, longest 315, 14,550 scan flops, shift through every chain, 144 spare registers off the chains | release 1.1, `make check-scan scan-shift` |
| Static IR drop | 3% per rail (1.5% a level) | partition 0.12%, top 0.12%, sum 0.24% (VDD) and 0.16% (VSS) | release 1.1, `make ir-sum` |
| Partition outline | at most 1,624,000 um2 (52%, 1.3:1) | 1,569,282 um2, 54.4%, 1.30 | release 1.1, goals and `make partition-shape` |
| Top outline | at most 9,046,000 um2 | 8,782,937 um2 | release 1.1, goals |
| DRC and LVS | clean | clean at both levels with density; the top's extra rules clean in a run of their own on the same GDS | release 1.1; drc extras top 04 |
| Antennas across the partition edge | kit rule | no marker at either level with a diode counted only where joined below | release 1.1, `make antenna-strict` |
| Cells | about 78,000 | 101,382 placed with the spares (4 x 21,376 and 15,878); the plan gives the corrected size | release 1.1, `make cell-plan` |
| Bench mutants | 26 of 30 and 14 of 20 | top 27 and 18, partition 27 and 19 | release 1.1 |
| Coverage | 90% of lines and branches | top 99.0% and 98.2%, partition 100% and 100% | release 1.1 |

## Release 1.0

Release 1.0 is commit `d1b8e65`, recorded in
[runs/release_1_0.rst](runs/release_1_0.rst) with excerpts in
[runs/release_1_0_corr.txt](runs/release_1_0_corr.txt),
[runs/release_1_0_top.txt](runs/release_1_0_top.txt) and
[runs/flat_timing_release_1_0.txt](runs/flat_timing_release_1_0.txt). It has
no spare cells and no metal fill. `make release-1-0` rebuilds its routed
layouts and hand-off views from a worktree of that commit into
`build/release_1_0/` (about 2.5 minutes on 4 threads). Its DEF and netlists
equal those of the release, and the frozen checks of release 1.1 start from
them.

## Status

The design is signed off as release 1.2: the whole runs of the partition
and of the ECO's top and their release runs pass, and every project check
across the levels passes with the ECO as the top, each with its bad case
failing; the ECO's own checks pass and fail as they must on their bad
cases. Figures marked release 1.2 are from that run (runs record
[runs/release_1_2.rst](runs/release_1_2.rst), excerpts
[runs/release_1_2_corr.txt](runs/release_1_2_corr.txt) and
[runs/release_1_2_eco.txt](runs/release_1_2_eco.txt)); those marked
release 1.1 are from release 1.1's, with excerpts in
[runs/release_1_1_corr.txt](runs/release_1_1_corr.txt),
[runs/release_1_1_top.txt](runs/release_1_1_top.txt) and
[runs/flat_timing_release_1_1.txt](runs/flat_timing_release_1_1.txt). The
integration notes quote the same runs. This file's release 1.2 figures are
from the run of commit `f34bbab` (and, for the wire, the spares' reach and
the view comparison, of `9412920` on the same build).

The RTL was frozen at commit `c824aad`. It changed after that only for the
review of the specification (cases N1 to N5 in the design review, and the
segment store's index), each commit naming its case. Release 1.2 leaves
the frozen RTL as it is and changes a copy of it through
`eco/release_1_2.patch`.

Open:

- The sign-off command's extraction does not count metal fill: its
  parasitics are the same with and without the fill (`make
  fill-extraction`, at both levels). Its timing is therefore that of the
  block without fill, and not a sign-off of the fill. The rows of
  [signoff/pending](signoff/pending), one per configuration on the
  `parasitics` check and each with a reason that starts with `tool:`, hold
  this open; under them the command notes that nothing fails. The project's
  own timing on the router's extraction, which counts the fill, stands in
  (`make fill-timing`), and closes with the figures above.
- The kit's extra DRC rules, which the sign-off leaves out for a design of
  over 10,000 cells, were not run on the ECO's GDS (`make drc-extras-top`,
  80 minutes on 2 threads, was run on release 1.1's top and was clean).
- The top's Liberty views changed beyond `rng_lock`'s arcs, most arcs by
  under 10 ps and a few by up to 0.111 ns; which change near each path moved
  it was not traced.
- Three of the new lock checks can fail on release 1.1's RTL only through
  updates 0, 3 and 8 of their runs; the rest of those runs' lock checks pass
  on either RTL. The spare check had never checked the XOR2's output until
  release 1.2, when a joined XOR2 showed it; it does now.
- The top's worst setup at the slow corner fell from +1.137 ns in release
  1.0 to +0.564 ns. The path is the sample broadcast to `u_corr0`, the
  farthest partition, whose last stages drive about 0.2 pF each through
  `inv_2` cells placed by the timing repair. It is closed, but a fix near
  it has less room than in release 1.0.
- The top's spare cells come to 3.19% of its other cells, above the aim of 1
  to 2%, because its cells lie thinly along a 5.9 mm band, at the ports and
  in the channels between the partitions, and every one must be within
  200 um of a group.
- Surviving mutants: partition 12, 26, 29 and 100, top 18, 26, 28, 109 and
  110. The clock-gate mutants, bit 30 of the saturation test, the bank
  capture register in reset (110) and the twiddle index counting between
  sets (100) each fail a probe of `make check-probes`, which the sign-off
  bench may not hold. The late `first` load (109) cannot show, since a
  probe finds the pass flags never move during a pass at the top. The late
  register-port acknowledge (18) cannot show: in ordinary transfers the
  acknowledge falls at least 13.9 ns before the next `hk_clk` edge, and after
  a housekeeping reset of the minimum length its late fall always comes while
  the port is still in reset. `first_transfer` asserts the bound that the
  interface specification now gives for the first transfer after the reset,
  and passes on the mutant as on the design (tb/README.rst, "Probes").
  On the patched RTL of release 1.2 the sign-off draws other mutants: the
  top's survivors are 18 (a constant inverted in the register port's
  acknowledge logic), 26 and 28 (a clock gate's scan enable and a clock
  enable stuck at 1) among all, and 108 (the pass sequencer's `first` from
  an inverted `start`) and 109 (a correlator's reset stuck inactive, seen in
  a bank's `read_done_q`) among the control mutants; none is in the lock
  logic. They were not put through the probes (release 1.2, the ECO's whole
  run).
- In `shift` the reset input `hk_rst_n` bypasses its synchronizer, and the
  crossings check takes that entry on its reason without verifying it.
- Known weaknesses: the flow's SDC times `scan_mode` and `scan_en` at the
  core period, which buffers them more than any mode needs; `TRACK_BASE`
  exists mainly so that a test can reach the loop's wrap in a few blocks;
  the top's timing model leaves out the bounds between `clk` and `hk_clk`;
  the abstract obstructs every layer up to TopMetal2, so the chip joins the
  supply straps on TopMetal2, untried with a chip router; the partition's
  TopMetal2 lanes follow the top's strap pitch and offset, which
  `FILL_TM2_BANDS` repeats by hand; the probes' and the four-state check's
  domain lists are written by hand.

Closed: the specification and its review cases N1 to N5 with their tests,
the bound on the first register transfer after a housekeeping reset, the
reference model, the RTL of both levels, the benches of both levels with
their probes, constraints for the three modes, partition views at each
corner's parasitics, the flow of both levels to GDS with decap fill, spare
cells and metal fill, flat timing with and without the fill seen, the scan
and MBIST maps, the hand-off views and the integration notes, the kit's
extra DRC rules on the top's GDS of releases 1.0 and 1.1 (clean, runs
[runs/drc_extras_top_03.rst](runs/drc_extras_top_03.rst) and
[runs/drc_extras_top_04.txt](runs/drc_extras_top_04.txt)), the project's
own checks with their bad cases, and release 1.2's lock qualification and
`ID` version 2 as a metal-only ECO of the top with its own checks (design
review, case E1).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: the bench at both levels through the sign-off command, the partition's flow through placement, equivalence of its placed netlist with the RTL, the early sign-off checks of both levels, the floorplan, broadcast, reset and probe checks with their bad-input cases, the antenna check's bad case, and for release 1.2 the patched bench through the ECO's configuration (`--only lock,design,bench`), the patched model, the new tests failing on the frozen RTL and the bad cases of the ECO's own checks |
| `make model` | The reference model's self-test and the bench's vector files |
| `make place-corr`, `make place-top` | Synthesis and layout of a level through detailed placement |
| `make route-corr`, `make views-corr`, `make route-top` | Each level to GDS, and the partition's abstract, Liberty and SPEF at each corner |
| `make signoff` | Both levels to GDS, release 1.0 and 1.1 rebuilt from their commits, the top's ECO of release 1.2, the whole sign-off of the partition and of the ECO (`signoff/potoo_rng_eco1.toml`), and the project's checks across the levels with the ECO as the top (flat timing, IR sum, partition shape, antennas, SRAM slack, scan, broadcast, reset, probes, views, spares, fill timing) and the ECO's own checks, each with its bad case |
| `make eco`, `make eco-checks` | Release 1.2's ECO on release 1.1's routed top into `build/eco/` (eco/README.rst), and the checks above on it alone |
| `make eco-equiv`, `make eco-tests-bad`, `make eco-paths`, `make eco-wire`, `make eco-compare` | The ECO's netlist proved equal to the patched RTL; the new tests on the frozen RTL, which must fail; the changed endpoints' slack before and after, at the top and flat, with the fill seen and without; the rerouted nets' wire; the hand-off abstract and Liberty arcs against release 1.1's |
| `make signoff-top` | The whole sign-off of release 1.1's routed top (`signoff/potoo_rng.toml`), by hand |
| `make handoff` | The views for chip integration of both levels into `build/handoff/`: GDS, LEF, Liberty and SPEF at each corner, netlists, standalone SDC of each mode and a manifest |
| `make pin-tables`, `make clock-tree`, `make cell-plan`, `make scan-map` | The pin tables, the clock trees across both levels, the placed cells against the plan, and the chain map |
| `make check-probes` | Every run of both benches with the probes bound: clock gates, energy, multiplier operands, capture registers, and at the top the pass flags and the register port's acknowledge margin |
| `make check-views` | The partition's three timing views against each other: each corner's operating point, and every clock-to-output and clock-tree delay below the next slower corner's |
| `make density` | Each layer's density in both levels' GDS by the kit's density deck |
| `make spare-check`, `make spare-map` | Every standard cell within reach of a spare group, each group's content and ties, on both routed layouts; and the maps of the groups |
| `make fill-timing`, `make fill-extraction` | Both levels and the flat design timed with the fill and without it by the router's extraction; and whether each extraction sees the fill |
| `make release-1-0`, `make compare-1-0`, `make release-1-1` | Release 1.0's layouts and views rebuilt from its commit, and the hand-off abstracts compared with them; release 1.1's rebuilt in the same way, the ECO's start |
| `make drc-extras-top` | The kit's extra DRC rules on the top's GDS, which a release of over 10,000 cells leaves out (80 minutes on 2 threads with the fill) |
| `make drc-decap-corr`, `make decap-abutment` | The routed partition filled again with decap cells and checked by the kit's DRC through the sign-off command, and every core cell of the library between two decap cells through the kit's deck |

Required tools: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts, Verilator, KLayout with its Python module and the IHP
SG13G2 PDK under `$PDK_ROOT`.
Synthesis, place and route, simulation and equivalence run through the
team's tools, whose commands, versions and steps are listed in
[tools/README.rst](tools/README.rst).

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | The specification: datapath arithmetic, units, pass timing, margins, clocks, modes, test budgets, floorplan and port groups |
| [doc/interface.rst](doc/interface.rst) | Ports, registers, commands, resets and the outcome wherever requests meet |
| [doc/budgets.rst](doc/budgets.rst) | Partition port budgets and constraint decisions |
| [doc/design_review.rst](doc/design_review.rst) | Review findings with their fixes and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | Integration notes for the chip: views, outline, pins, supplies, clocks, resets, budgets, scan, MBIST and open items |
| [doc/pins_potoo_rng.rst](doc/pins_potoo_rng.rst), [doc/pins_potoo_corr.rst](doc/pins_potoo_corr.rst) | Generated pin tables of both levels |
| [doc/mbist_map.rst](doc/mbist_map.rst), [doc/scan_chains.tsv](doc/scan_chains.tsv), [doc/scan_chains_release_1_1.tsv](doc/scan_chains_release_1_1.tsv) | MBIST map, and the generated chain maps of release 1.2 and of release 1.1 |
| [eco/README.rst](eco/README.rst) | Release 1.2's change: the patch to the frozen RTL, bench and model, and the spare cells that the ECO joins |
| [tb/README.rst](tb/README.rst) | The benches, their runs and checks, the probes and the four-state check |
| [runs/](runs/) | Table of runs and a record of each run that decided something |
