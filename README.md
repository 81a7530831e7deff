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

The picture is the routed top of release 2.0, whose layouts release 2.1
keeps, with the sample broadcast's repeaters in the band along the spine
under the partitions.

## Release 2.1, the 130 MHz grade

Release 2.1 closes the channel at 130 MHz: `clk` at 7.692 ns in `func` and
`mbist` at the slow corner and 40 ns in `shift`, and `hk_clk` at 40 ns. Its
layouts are release 2.0's, byte for byte, and its benches are corrected
([tb/README.rst](tb/README.rst)). The random traffic of `resets_hk` predicts
every request as the interface specification decides it, `first_transfer`
sweeps the phase between the clocks itself, and the lock checks reach every
branch of the lock qualification. The design files run every run with
`hk_clk` at 40 ns and its own seed. The figures below come from the release
run of commit `e186181`: a fresh clone with an empty `build/`, `make
signoff`, the `--release` runs of both 130 MHz configurations, `make
handoff` and `make compare-2-0` (runs record
[Release 2.1](runs/release_2_1.rst)). Fill seen means the router's
extraction with the metal fill (`make fill-timing`), which the sign-off
command's extraction does not count.

| Target | Required | Measured (release 2.1) | Check |
|---|---|---|---|
| Setup, each level, slow | closed in `func`, `shift`, `mbist` | partition +0.813 ns, top +0.515 ns (`func`); `shift` +15.8 / +2.115 ns | whole sign-off |
| Hold, each level, fast | closed in every mode | partition +0.013 ns, top +0.180 ns | whole sign-off |
| Setup and hold, flat | closed in every mode at slow and fast | setup +0.555 ns, hold +0.013 ns | `make flat-timing` |
| The same with the fill seen | closed at each level and flat | setup partition +0.707, top +0.525, flat +0.533 ns; hold +0.037 ns | `make fill-timing` |
| SRAM slack | at least 0.4 ns, fill seen too | partition 0.813 ns, top 0.885 ns (fill seen 0.820 / 0.866 ns) | `make sram-slack`, `make fill-timing` |
| Broadcast hop into the partitions | closed; at least 0.6 ns recovered | flat +1.586 ns (+1.598 ns fill seen); the plan recovers 1.34 ns | `make flat-timing`, runs record |
| MBIST, March C- | at most 25,000 cycles | 10,256 | bench `mbist` |
| Scan chains | at most 48, none over 400 flops, shift passes | 48 chains, 14,551 flops, longest 315 | `make check-scan scan-shift` |
| Broadcast, resets, four-state, probes | pass, bad cases fail | pass | bench, `make check-broadcast check-xprop check-probes` |
| Bench seeds | every run of both benches at 7.692 and 8.695 ns, seeds 1 to 16 | 736 runs pass (CI sweeps seeds 1 to 8, 368 runs) | `make seed-sweep`, `scripts/seed_sweep --seeds 16` |
| Mutants and coverage | survivors listed with a reason | top 90% killed (18, 26, 28, 108, 109 survive), partition 90%; lines 99.0% / 100% | whole sign-off, `make check-probes-bad` |
| Static IR drop | at most 1.5% a level, 3% summed | VDD 0.11% + 0.10%, VSS 0.06% + 0.08% | whole sign-off, `make ir-sum` |
| Spare cells | every cell within 200 um of a group | partition 170.2 um, top 191.0 um | `make spare-check` |
| Antennas, DRC, LVS, density | clean | clean (kit deck with density; the top's extra rules, 862 rules, on release 2.0's equal layout) | whole sign-off, `make antenna-strict`, `make drc-extras-top` |
| Partition outline | at most 1,624,000 um2 | 1,569,282 um2 | sign-off goals |
| Top outline | at most 9,046,000 um2 | 8,782,937 um2 | sign-off goals |
| Pass length | at most 1,088 cycles | 1,055 | bench |
| Telemetry crossing | at most 7 cycles | 6 | bench |
| Frozen footprint | ports, pins, pin order, outline as release 1.1's partition and 1.2's top | 0 changes; abstracts equal but antenna data | frozen check, `make footprint-compare` |
| Layouts against release 2.0 | equal | both levels' DEF, synthesized and final netlists equal byte for byte | `make compare-2-0` |
| Sign-off power, workload, typical | both grades, with the ratio | 94.95 mW against 84.31 mW at 115 MHz (1.126); split in [runs/power_breakdown.rst](runs/power_breakdown.rst) | whole sign-off, `make power-breakdown` |

Verdicts of release 2.1 (commit `e186181`): `potoo_corr_130` and
`potoo_rng_130` say `SIGNOFF PASS` in their whole runs (31 and 32 checks,
with the lock, `make signoff`, 78 minutes) and in their `--release` runs (31
and 32 checks), and every check across the levels passes with each bad case
failing. CI's 30 steps pass on a clean clone of `e186181` with an empty home
(12 minutes).

## Status

Closed: the specification and its review cases (the 130 MHz grade's G1 to
G3 included), the model, the RTL and benches of both levels with the
corrections of release 2.1 and the seed sweep, constraints for the three
modes, the flow to GDS with the broadcast's repeaters, the SRAM capture
placement, spare cells and metal fill, flat timing with and without the fill
seen, the scan and MBIST maps, the hand-off views, the project's checks with
their bad cases, release 1.2's ECO and the trace of its figures, the kit's
extra DRC rules on the GDS of release 1.2 and 2.0, and the power breakdown
of both grades. Releases 1.0 to 2.0 are described in the
[release history](doc/release_history.rst). Release 1.2 is still built and
signed off by `make signoff-1-2`, from its commit `57ac4d7`, with its own
bench and design files, and was last run on a fresh clone of `a492e07`
(`SIGNOFF PASS` for `potoo_corr` and `potoo_rng_eco1`).

Open:

- The sign-off extraction counts no metal fill (`make fill-extraction`), so
  its timing is not a sign-off of the fill. A `tool:` row in
  [signoff/pending](signoff/pending) holds this open for each configuration,
  and `make fill-timing` stands in. Tried again with the same command on
  release 2.0's rebuilt layouts: its wire capacitance is still that of the
  layout without fill.
- The partition's hold at the fast corner is +0.013 ns, at a bank's BIST data
  pins, whose clock lead reached 0.64 to 0.69 ns of the 0.9 ns asked.
- The interface specification does not say whether a `CTRL` write that sets
  `INGRESS_EN` while MBIST runs clears `BLK_COUNT` at once or when MBIST ends.
  The design clears it when MBIST ends, and the bench accepts either value
  during MBIST and requires the count to restart after it.
- The random traffic of `resets_hk` checks no flag but the two refusal flags,
  and compares neither its loop updates nor its peaks with the model. In the
  project's simulator its draws do not follow `+seed`, and there it accepts
  no `MBIST_START`, so the seed sweep runs Verilator.
- `first_transfer` lengthens one low phase of `hk_clk` in each of its
  housekeeping resets, so the sign-off's bench check reads a mean `hk_clk` of
  40.05 ns for the `registers` run.
- The power breakdown counts each partition at its own bench's activity, which
  starts passes more often than the top's workload, and the SRAMs' signed-off
  power rests on typical models and may be low
  ([runs/power_breakdown.rst](runs/power_breakdown.rst)).
- Surviving mutant top 18 (the core acknowledge cleared a cycle late), which
  changes no behaviour that the specification defines.
- The top's spares are 3.23% of its cells, above the aim of 1 to 2%.
- In `shift`, `hk_rst_n` bypasses its synchronizer, and the crossings check
  takes that entry on its reason without verifying it.
- Not run on release 2.1's build: the kit's extra DRC rules (they passed on
  release 2.0's top, whose GDS equals release 2.1's but for its dates), and
  the pictures, pin tables, clock trees, cell plan and spare maps, which come
  from builds whose DEFs equal it.
- Known weaknesses: `TRACK_BASE` kept mainly for a test, no bounds between
  `clk` and `hk_clk` in the top's timing model, supply straps joined on
  TopMetal2 untried with a chip router, and `FILL_TM2_BANDS` and the probes'
  and four-state check's domain lists kept by hand.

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
- [doc/release_history.rst](doc/release_history.rst): releases 1.0 to 2.0
- [doc/pins_potoo_rng.rst](doc/pins_potoo_rng.rst), [doc/pins_potoo_corr.rst](doc/pins_potoo_corr.rst): pin tables
- [doc/mbist_map.rst](doc/mbist_map.rst): MBIST map
- [doc/scan_chains.tsv](doc/scan_chains.tsv): chain map of release 2.0
- [tb/README.rst](tb/README.rst), [eco/README.rst](eco/README.rst), [runs/](runs/): benches, release 1.2's change, run records
