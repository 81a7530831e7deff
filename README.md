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

The picture is the routed top of release 1.1, which release 1.2 changes in
metal only.

## Release 2.0 targets

Release 2.0 is the 130 MHz grade: `clk` at 7.692 ns in `func` and `mbist`
at the slow corner and 40 ns in `shift`, and `hk_clk` at 40 ns. Every target
below holds at these clocks. Release 2.0 has not yet been built, and its
figures will come from the release 2.0 run. Release 1.2 (115 MHz, commit
`f34bbab`) is the release signed off today: the partition and the ECO's top
say `SIGNOFF PASS` in their whole and release runs (31 and 32 checks), with
the kit's density rules and the frozen check against release 1.1 in
([release history](doc/release_history.rst)).

| Target | Required | Measured | Check |
|---|---|---|---|
| Setup and hold, each level | closed in `func`, `shift` and `mbist` at the slow and fast corners | not yet run | whole sign-off |
| Setup and hold, flat | closed in every mode at the slow and fast corners | not yet run | `make flat-timing` |
| The same with the fill seen | closed at each level and flat | not yet run | `make fill-timing` |
| SRAM setup slack with MBIST | at least 0.4 ns | not yet run | `make sram-slack` |
| MBIST, March C- | at most 25,000 cycles | not yet run | bench `mbist` |
| Scan chains | at most 48, none over 400 flops, the shift simulation passes | not yet run | `make check-scan scan-shift` |
| Broadcast, resets, four-state, probes | pass, bad cases fail | not yet run | bench, `make check-broadcast check-xprop check-probes` |
| Static IR drop | at most 1.5% a level, 3% per rail summed | not yet run | whole sign-off, `make ir-sum` |
| Density | kit limits | not yet run | `make density` |
| Spare cells | every cell within 200 um of a group | not yet run | `make spare-check` |
| Antennas | kit rule | not yet run | `make antenna-strict` |
| DRC and LVS | clean | not yet run | whole sign-off |
| Partition outline | die area at most 1,624,000 um2 | not yet run | sign-off goals |
| Top outline | die area at most 9,046,000 um2 | not yet run | sign-off goals |
| Pass length | at most 1,088 cycles | not yet run | bench `FIGURE pass_cycles` |
| Telemetry crossing | at most 7 cycles | not yet run | bench `FIGURE tlm_cycles` |
| Frozen footprint | ports, pins, pin order and outline unchanged from release 1.1's partition and release 1.2's top | not yet run | frozen check |
| Sign-off power | given for both grades, with the ratio of 130 MHz to 115 MHz | not yet run | whole sign-off |

## Status

Release 1.2 is signed off, with every check across the levels passing and
each bad case failing. The figures in this file come from its run of commit
`f34bbab` (runs record [Release 1.2](runs/release_1_2.rst)). The RTL was
frozen at commit `c824aad` and changed after that only for the design
review's cases N1 to N5, the segment store's index and release 1.2's case
E1, whose patch commit `393066e` applies to the sources.

Closed: the specification and its review cases, the model, the RTL and
benches of both levels, constraints for the three modes, the flow to GDS
with spare cells and metal fill, flat timing with and without the fill
seen, the scan and MBIST maps, the hand-off views, the kit's extra DRC rules
on the top of releases 1.0 and 1.1, the project's checks with their bad
cases, and release 1.2's ECO with its own checks.

Open:

- The sign-off extraction counts no metal fill (`make fill-extraction`), so
  its timing is not a sign-off of the fill. A `tool:` row in
  [signoff/pending](signoff/pending) holds this open for each 115 MHz
  configuration, and `make fill-timing` stands in.
- The kit's extra DRC rules were not run on the ECO's GDS.
- The top's Liberty arcs that moved beyond `rng_lock`'s were not traced.
- Three of the new lock checks can fail on release 1.1's RTL only through
  updates 0, 3 and 8 of their runs.
- The top's worst setup at the slow corner is +0.564 ns in release 1.2
  (+1.137 ns in release 1.0), on the sample broadcast to `u_corr0`.
- The top's spares are 3.19% of its cells, above the aim of 1 to 2%.
- Surviving mutants: partition 12, 26, 29 and 100 (each fails a probe),
  and on release 1.2's RTL top 18, 26, 28, 108 and 109, not put through the
  probes.
- In `shift`, `hk_rst_n` bypasses its synchronizer, and the crossings check
  takes that entry on its reason without verifying it.
- Known weaknesses: `scan_mode` and `scan_en` timed at the core period,
  `TRACK_BASE` kept mainly for a test, no bounds between `clk` and `hk_clk`
  in the top's timing model, supply straps joined on TopMetal2 untried with
  a chip router, and `FILL_TM2_BANDS` and the probes' and four-state check's
  domain lists kept by hand.

Open in release 2.0: none recorded yet, since it has not been built.

## Using the repository

| Command | What it does |
|---|---|
| `make signoff` | Head built and signed off at 130 MHz: both levels to GDS, the whole runs of `signoff/potoo_corr_130.toml` and `signoff/potoo_rng_130.toml`, and every check across the levels |
| `make signoff-1-2` | Release 1.2 rebuilt and signed off as before (115 MHz), from its commit in a worktree of its own, by `signoff/potoo_corr.toml` and `signoff/potoo_rng_eco1.toml` |
| `make eco-reroutes`, `make eco-arcs` | On release 1.2's build in its worktree, each net whose wiring differs between release 1.1's top and the ECO, with its reason, against the ECO's list and the frozen check's count, and each arc of the top's Liberty views that moved against release 1.1's, traced to the clock or data stage behind it, with and without the fill. `make eco-arcs` needs the ECO's hand-off views and, when they are missing, makes them by `make -C build/release_1_2/src handoff TOP_OUT=build/eco TOP_ODB=build/eco/6_final.odb HANDOFF=build/handoff_eco HANDOFF_RUN=release_1_2` |
| `make ci` | The test command that CI runs |
| `make model` | The reference model's self-test and the bench's vector files |
| `make place-corr`, `make place-top` | Synthesis and layout of a level through detailed placement |
| `make route-corr`, `make views-corr`, `make route-top` | Each level to GDS, and the partition's abstract, Liberty and SPEF at each corner |
| `make handoff` | The views for chip integration of both levels into `build/handoff/`: GDS, LEF, Liberty and SPEF at each corner, netlists, standalone SDC of each mode and a manifest |
| `make pin-tables`, `make clock-tree`, `make cell-plan`, `make scan-map` | The pin tables, the clock trees across both levels, the placed cells against the plan, and the chain map |
| `make check-probes` | Every run of both benches with the probes bound: clock gates, energy, multiplier operands, capture registers, and at the top the pass flags and the register port's acknowledge margin |
| `make check-views` | The partition's three timing views against each other: each corner's operating point, and every clock-to-output and clock-tree delay below the next slower corner's |
| `make density` | Each layer's density in both levels' GDS by the kit's density deck |
| `make spare-check`, `make spare-map` | Every standard cell within reach of a spare group, each group's content and ties, on both routed layouts; and the maps of the groups |
| `make fill-timing`, `make fill-extraction` | Both levels and the flat design timed with the fill and without it by the router's extraction; and whether each extraction sees the fill |
| `make drc-extras-top` | The kit's extra DRC rules on the top's GDS, which a release of over 10,000 cells leaves out (80 minutes on 2 threads with the fill) |
| `make drc-decap-corr`, `make decap-abutment` | The routed partition filled again with decap cells and checked by the kit's DRC through the sign-off command, and every core cell of the library between two decap cells through the kit's deck |

The targets that serve one release only (`make eco` and its checks, `make
signoff-top`, `make release-1-0`, `make compare-1-0`, `make release-1-1`)
are described in the release history.

Required tools: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts, Verilator, KLayout with its Python module and the IHP
SG13G2 PDK under `$PDK_ROOT`. Only `SIGNOFF PASS` is signed off. Synthesis,
place and route, simulation and equivalence run through the team's tools,
listed with their versions in [tools/README.rst](tools/README.rst).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification
- [doc/interface.rst](doc/interface.rst): ports, registers, commands and resets
- [doc/budgets.rst](doc/budgets.rst): partition port budgets
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
- [doc/integration.rst](doc/integration.rst): integration notes for the chip
- [doc/release_history.rst](doc/release_history.rst): releases 1.0 to 1.2
- [doc/pins_potoo_rng.rst](doc/pins_potoo_rng.rst), [doc/pins_potoo_corr.rst](doc/pins_potoo_corr.rst): pin tables
- [doc/mbist_map.rst](doc/mbist_map.rst): MBIST map
- [doc/scan_chains.tsv](doc/scan_chains.tsv), [doc/scan_chains_release_1_1.tsv](doc/scan_chains_release_1_1.tsv): chain maps of releases 1.2 and 1.1
- [tb/README.rst](tb/README.rst), [eco/README.rst](eco/README.rst), [runs/](runs/): benches, release 1.2's change, run records
