# POTOO-RNG

POTOO-RNG is the long-code acquisition and tracking channel of a
spread-spectrum TT&C transponder, in IHP SG13G2. It stores a coherent block
of 4-bit I/Q samples in a ping-pong pair of SRAMs and correlates it in four
placements of the partition `potoo_corr` (12 correlators each) against a
48-bit long code at 768 half-chip phases. Each phase's 16 segment sums
become 16 Doppler bins, whose power is summed over a dwell to find the peak,
and a second-order delay-lock loop then tracks the code. The top level
`potoo_rng` holds the sample path, the code-state table, the sequencing,
MBIST control for all 15 SRAMs and the register port on its own clock
(`hk_clk`).

![Routed top](runs/potoo_rng_routed.png)

The picture is the routed top of release 2.2, with the sample broadcast's
repeaters in the band along the spine under the partitions.

## Release 2.2, the 130 MHz grade with its power recovered

Release 2.2 cuts the 130 MHz grade's workload power by clock gating in the
RTL, with release 2.1's function, benches and footprint, so that the chip can
take it in release 2.1's place. Registers that load under a common enable
share a clock gate: the correlators' dump registers, the power accumulator
and the MBIST engine in the partition, and the pass control, register file,
register port, MBIST controller, peak search, result capture and sample
ingress at the top (plan, section "Clock gating by load enable"). Every gate
takes its test enable from `scan_en`, so that scan capture observes its
enable. The partition's clock tree puts each gate among its registers and
aims each SRAM at its own wrapper registers. The figures below come from the
release run of commit `a47d73f`: a fresh clone with an empty `build/`, `make
signoff`, the `--release` runs of `potoo_corr_130lp` and `potoo_rng_130lp`,
`make handoff`, `make footprint-compare` and `make drc-extras-top` (runs
record [Release 2.2](runs/release_2_2.rst)). The replay basis drives the
partition with `u_corr0`'s ports as the top's workload drives them (runs
record [Sign-off power breakdown](runs/power_breakdown.rst)). Fill seen means
the router's extraction with the metal fill (`make fill-timing`).

| Target | Required | Measured (release 2.2) | Check |
|---|---|---|---|
| Power, partition, own bench | at most 17.0 mW | 15.851 mW (release 2.1: 20.014) | whole sign-off goal |
| Power, top with four partitions | at most 80.0 mW | 72.837 mW (94.945) | whole sign-off goal |
| Power on the replay basis, top | at least 15% below release 2.1 | 54.177 mW against 74.111, 26.9% below (partition 11.186 against 14.806) | `make power-replay power-replay-2-1` |
| Setup, each level, slow | closed in `func`, `shift`, `mbist` | partition +0.717 ns, top +0.067 ns (`func`, `mbist`); `shift` +16.713 / +2.050 ns | whole sign-off |
| Hold, each level, fast | closed in every mode | partition +0.074 ns, top +0.254 ns | whole sign-off |
| Setup and hold, flat | closed in every mode at slow and fast | setup +0.067 ns, hold +0.094 ns | `make flat-timing` |
| The same with the fill seen | closed at each level and flat | partition setup +0.578, hold +0.082 ns; **top and flat setup -0.094 ns**, hold +0.241 ns | `make fill-timing` |
| SRAM slack | at least 0.4 ns, fill seen too | partition 0.717 ns, top 0.930 ns (fill seen 0.736 / 0.921 ns) | `make sram-slack`, `make fill-timing` |
| Partition hold at the banks' BIST data pins | raised at its cause | +0.184 / +0.204 ns (release 2.1: +0.074 / +0.013), BIST clocks on the lead branch | `make macro-lead` |
| Broadcast hop into the partitions | closed | flat +1.079 ns | `make flat-timing` |
| MBIST, pass, telemetry | at most 25,000, 1,088 and 7 cycles | 10,256, 1,055 and 6 | bench, sign-off goals |
| Scan chains | at most 48, none over 400 flops, shift passes | 48 chains, 14,551 flops, longest 315 | `make check-scan scan-shift` |
| Scan capture observes every gate | a stuck enable changes the chains | 9 gates of the partition, 66 at the top with its partitions; `SCE` on `scan_mode` is the failing case | `make scan-capture scan-capture-bad` |
| Gate probes | every new gate: open and closed edges, open in reset | 9 + 30 gates, 88 bad cases fail (a tied enable and a dropped reset term for each new gate) | `make check-probes check-probes-bad` |
| Bench seeds | every run at 7.692 and 8.695 ns | seeds 1 to 8 of every run pass (CI) | `make seed-sweep` |
| Mutants and coverage | survivors answered | top 86.7% killed (control 85%), partition 93.3% (90%); every survivor killed by a probe case or free by the specification (tb README); lines 98.9% / 99.7% | whole sign-off, `make check-probes-bad` |
| Equivalence with release 2.1's RTL | where a gate reads as an enable | unit proofs pass; level proofs do not (below) | `make equiv-2-1` |
| Static IR drop | at most 1.5% a level, 3% summed | VDD 0.16% + 0.14%, VSS 0.07% + 0.08% | whole sign-off, `make ir-sum` |
| Spare cells | every cell within 200 um of a group | partition 168.4 um; **top 217.5 um** | `make spare-check` |
| Antennas, DRC, LVS, density | clean | clean; the top's extra rules pass on its GDS (73 minutes on 2 threads) | whole sign-off, `make antenna-strict`, `make drc-extras-top` |
| Outlines | at most 1,624,000 and 9,046,000 um2 | 1,569,282 and 8,782,937 um2 | sign-off goals |
| Frozen footprint | ports, pins, pin order, outline as release 2.1 | 0 changes; abstracts equal but antenna data | frozen check, `make footprint-compare` |

Verdicts of release 2.2 (commit `a47d73f`): `potoo_corr_130lp` and
`potoo_rng_130lp` say `SIGNOFF PASS` in their whole runs (31 and 32 checks,
with the lock) and in their `--release` runs (31 and 32 checks). Of the
checks across the levels, `fill-timing` and `spare-check` fail at the top
(bold above, listed in [signoff/pending](signoff/pending)), and every other
check passes with each bad case failing. Release 2.1 was signed off again
from its commit by `make signoff-2-1` (`SIGNOFF PASS` for both levels, every
check across the levels passing). CI's 34 steps pass on a clean clone of
`7630682` with an empty home (24 minutes); later commits change only the
records.

## Status

Closed: the specification and its review cases (the power recovery's P1 to
P5 included, design review), the model, the RTL and benches of both levels,
the clock gating by load enable with its probes, capture simulation and
replay, constraints for the three modes, the flow to GDS with the
broadcast's repeaters, the SRAM capture placement and each SRAM's lead over
its own registers in the partition, spare cells and metal fill, flat timing
with and without the fill seen, the scan and MBIST maps, the hand-off views,
the project's checks with their bad cases, and the power breakdown of
releases 2.1 and 2.2 on both bases. Releases 1.0 to 2.1 are described in the
[release history](doc/release_history.rst). Release 2.1 is built and signed
off by `make signoff-2-1` from its commit `8d5125f`, and release 1.2 by
`make signoff-1-2` from `57ac4d7`.

Open:

- Release 2.2's top times its MBIST reads from the wrong clock pin: each
  top SRAM's `A_BIST_CLK` stays on the register tree and arrives after its
  `A_CLK` by 1.370 ns (`u_buf0`), 1.121 ns (`u_buf1`) and 1.178 ns (code-state
  table) at the slow corner, while the kit's Liberty gives `A_DOUT` arcs from
  `A_CLK` only and the macro reads on `A_BIST_CLK` in `mbist`. The MBIST read
  slack reported as 1.493 / 0.930 / 2.264 ns is 0.123 / -0.191 / 1.086 ns
  once corrected by the lag (`make clock-tree`, `make sram-slack`, release
  2.2 run), so `u_buf1`'s at-speed read misses setup. Release 2.1's top has
  the same fault. Row in `signoff/pending`.
- The top's setup with the fill seen is -0.094 ns (`make fill-timing`), on
  the result capture's registers into the loop, whose gate the top's clock
  tree leaves 1.7 mm away. Three layouts of the top missed it; a scripted ECO
  on the routed top is the next step. Row in `signoff/pending`.
- One cell of the top lies 217.5 um from a spare group, against 200 um (`make
  spare-check`). Row in `signoff/pending`.
- The top keeps release 2.1's clock-tree scripts: its gates are not moved to
  their sinks, and its SRAMs are aimed at the mean arrival of all registers.
  The partition's scripts at the top missed setup by 0.315 ns.
- The equivalence with release 2.1's RTL is proved unit by unit for the dump
  path and the MBIST engines, but the partition's level proof finds a
  difference at a bank's idle address pins (the accumulator's stages now hold
  between bins), and the top's level proof ends undecided. The locked
  benches, the probes and the four-state check stand in.
- The sign-off extraction counts no metal fill (`make fill-extraction`), so
  its timing is not a sign-off of the fill. A `tool:` row in
  [signoff/pending](signoff/pending) holds this open for each configuration,
  and `make fill-timing` stands in. Tried again with the same command on
  release 2.2's partition: 136.136 pF with and without the fill.
- The replay drives the partition cycle by cycle, without cell delays, from
  a recording of the top at RTL. The SRAMs' signed-off power rests on
  independent pin duties (1.25 mW against an access estimate of 7.4 mW in
  both releases), so no saving is credited to them.
- On the partition's own bench the code generator and correlator gates still
  pass 97.5% of the edges. No gate is keyed on `smp_valid` inside a pass but
  the dump gate, since the top's workload gives no saving there.
- Bench weaknesses found with the locked benches: the `open_gates` run of the
  partition's bench no longer opens a gate, since `scan_mode` reaches none,
  and `resets_hk` at 8.695 ns streams unknown samples from 757 us on, which
  the energy probe reports while the bench passes. The four-state check has
  no domain for the top's new gated registers; the gate probes' reset rule
  covers their reset terms.
- The interface specification does not say whether a `CTRL` write that sets
  `INGRESS_EN` while MBIST runs clears `BLK_COUNT` at once or when MBIST ends.
  The design clears it when MBIST ends, and the bench accepts either value.
- The random traffic of `resets_hk` checks no flag but the two refusal flags,
  and compares neither its loop updates nor its peaks with the model. In the
  project's simulator its draws do not follow `+seed`.
- Surviving mutant top 19 (the core acknowledge cleared a cycle late, release
  2.1's top 18) changes no behaviour that the specification defines.
- The top's spares are 3.40% of its cells, above the aim of 1 to 2%.
- In `shift`, `hk_rst_n` bypasses its synchronizer, and the crossings check
  takes that entry on its reason without verifying it.
- Not run on release 2.2's build: the pin tables, cell plan, spare maps and
  density. The chain map was made from it after the run (`make scan-map`).

## Using the repository

| Command | What it does |
|---|---|
| `make signoff` | Head built and signed off as release 2.2: both levels to GDS, release 2.1's layouts for the frozen footprint (`make release-2-1`), the whole runs of `signoff/potoo_corr_130lp.toml` and `signoff/potoo_rng_130lp.toml`, and every check across the levels |
| `make signoff-2-1` | Release 2.1 rebuilt and signed off as before, from its commit in a worktree of its own, by `signoff/potoo_corr_130.toml` and `signoff/potoo_rng_130.toml`, with its own checks across the levels |
| `make signoff-1-2` | Release 1.2 rebuilt and signed off as before (115 MHz), from its commit in a worktree of its own, by `signoff/potoo_corr.toml` and `signoff/potoo_rng_eco1.toml` |
| `make ci` | The test command that CI runs |
| `make footprint-compare` | Each level's hand-off abstract against release 2.1's: size, pins, pin shapes and obstructions |
| `make seed-sweep`, `make seed-sweep-bad` | Every run of both benches at 7.692 and 8.695 ns with seeds 1 to 8 in Verilator, `SWEEP_JOBS` (8) at a time; and the old random traffic of `resets_hk`, which must fail the sweep on its refused `TBL_BLOCK` write |
| `make first-transfer-bad`, `make lock-rule-bad`, `make ingress-mbist-bad` | The bench's own bad cases: `first_transfer` with its phase sweep off and at the wrong clocks, release 1.1's lock rule with the updates that tell the rules apart counted, and an ingress that runs during MBIST |
| `make compare-2-0` | Release 2.0 rebuilt from its commit, and each level's DEF and netlists of this build against it, byte for byte (equal for release 2.1, different by design since release 2.2) |
| `make power-replay`, `make power-replay-2-1` | The partition's power on two bases: its own bench's workload, and a replay of `u_corr0`'s ports recorded in the top's workload on its final netlist, for this build and for release 2.1's; with the top's own cells plus four partitions on each basis |
| `make power-stage LEVEL=corr STAGE=5_1_grt` | The same two bases on a stage database before detailed routing, with parasitics estimated from the placement |
| `make power-breakdown` | The sign-off power of release 2.2 beside release 2.1's, on both bases, by class, unit and clock gate, from the power checks' own inputs, into [runs/power_breakdown.rst](runs/power_breakdown.rst) |
| `make scan-capture`, `make scan-capture-bad` | A capture simulation of each level's routed netlist: every clock gate's enable held at 0 must change the unloaded chains; and the same with every gate's test enable on `scan_mode`, where the chains must match (placed-partition forms in CI) |
| `make equiv-2-1 LEVEL=corr` | The equivalence of a level's gated netlist with release 2.1's RTL, each gate read as a load enable, with unit proofs |
| `make macro-lead` | Each SRAM's clock lead over its own pin and capture registers, and the hold of every macro input pin in the three modes at the fast corner, at global route, after routing and on the sign-off parasitics |
| `make grt-corr`, `make grt-top` | Each level to global route, with its worst paths, SRAM reads and broadcast hop in `grt_timing.rpt` |
| `make model` | The reference model's self-test and the bench's vector files |
| `make place-corr`, `make place-top` | Synthesis and layout of a level through detailed placement |
| `make route-corr`, `make views-corr`, `make route-top` | Each level to GDS, and the partition's abstract, Liberty and SPEF at each corner |
| `make handoff` | The views for chip integration of both levels into `build/handoff/`: GDS, LEF, Liberty and SPEF at each corner, netlists, standalone SDC of each mode and a manifest |
| `make pin-tables`, `make clock-tree`, `make cell-plan`, `make scan-map` | The pin tables, the clock trees across both levels (insertion and skew per clock, clock gate and SRAM clock pin; `make clock-tree-compare` sets a reference build beside it), the placed cells against the plan, and the chain map |
| `make check-probes` | Every run of both benches with the probes bound: clock gates, energy, multiplier operands, capture registers, and at the top the pass flags and the register port's acknowledge margin |
| `make check-views` | The partition's three timing views against each other: each corner's operating point, and every clock-to-output and clock-tree delay below the next slower corner's |
| `make density` | Each layer's density in both levels' GDS by the kit's density deck |
| `make spare-check`, `make spare-map` | Every standard cell within reach of a spare group, each group's content and ties, on both routed layouts; and the maps of the groups |
| `make fill-timing`, `make fill-extraction` | Both levels and the flat design timed with the fill and without it by the router's extraction; and whether each extraction sees the fill |
| `make drc-extras-top` | The kit's extra DRC rules on the top's GDS, which a release of over 10,000 cells leaves out (76 minutes on 2 threads with the fill); `DRC_EXTRAS_CONFIG` names another top's configuration |
| `make drc-decap-corr`, `make decap-abutment` | The routed partition filled again with decap cells and checked by the kit's DRC through the sign-off command, and every core cell of the library between two decap cells through the kit's deck |

The targets that serve one release only (`make eco`, which builds release
1.2 in its worktree, `make eco-reroutes` and `make eco-arcs`, which trace
its rerouted nets and moved arcs, `make signoff-top-1-1`, `make release-1-0`
and `make release-1-1`) are described in the release history and in runs
record [Release 1.2](runs/release_1_2.rst).

Required tools: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts, Verilator, KLayout with its Python module and the IHP
SG13G2 PDK under `$PDK_ROOT`. Only `SIGNOFF PASS` is signed off. Synthesis,
place and route, simulation and equivalence run through the team's tools,
listed with their versions in [tools/README.rst](tools/README.rst).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the 130 MHz grade's margins
- [doc/interface.rst](doc/interface.rst): ports, registers, commands and resets
- [doc/budgets.rst](doc/budgets.rst): partition port budgets
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
- [doc/integration.rst](doc/integration.rst): integration notes for the chip
- [doc/release_history.rst](doc/release_history.rst): releases 1.0 to 2.2
- [doc/pins_potoo_rng.rst](doc/pins_potoo_rng.rst), [doc/pins_potoo_corr.rst](doc/pins_potoo_corr.rst): pin tables
- [doc/mbist_map.rst](doc/mbist_map.rst): MBIST map
- [doc/scan_chains.tsv](doc/scan_chains.tsv): chain map of release 2.2
- [tb/README.rst](tb/README.rst), [eco/README.rst](eco/README.rst), [runs/](runs/): benches, release 1.2's change, run records
