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

The picture is the routed top of release 2.4, with the sample broadcast's
and the seed state's repeaters in the band along the spine under the
partitions.

## Release 2.4, register port and TRACK_START repairs

Release 2.4 repairs two faults of the top's RTL and lays the top out again
from synthesis with release 2.3's flow, constraints, limits, footprint and
partition. A request to the register port that meets a core reset is now
answered with `reg_err` (0 for a read) or with the core's own answer, since
the port's answer registers hold through the reset (interface
specification, section "Register port"). `TRACK_START` is accepted at every
phase below `64C` at each allowed count, 16 correlators included. The bench
runs at 14 and 16 correlators as well (`make correlator-counts`). The
partition's netlists and DEF are release 2.2's byte for byte. The figures
below come from the release run, `make signoff` on a fresh clone of
`15838fc` with an empty `build/` and 8 threads, and from a development build
of the same commit whose DEFs equal the release run's byte for byte (`make
power-replay`, `make macro-lead` after routing and on the sign-off
parasitics, `make compare-2-2`, `make footprint-compare` and the pictures;
runs record [Release 2.4](runs/release_2_4.rst)). Fill seen means the
router's extraction with the metal fill (`make fill-timing`).

| Target | Required | Measured (release 2.4) | Check |
|---|---|---|---|
| Setup, each level, slow | closed in `func`, `shift`, `mbist` | partition +0.717 ns, top +0.802 ns (release 2.3: +0.852); `shift` +16.713 / +1.996 ns | whole sign-off |
| Hold, each level, fast | closed in every mode | partition +0.074 ns, top +0.170 ns (release 2.3: +0.193) | whole sign-off |
| Setup and hold, flat | closed in every mode at slow and fast | setup +0.717 ns (the partition's own path), hold +0.094 ns | `make flat-timing` |
| The same with the fill seen | at least 0 at each level and flat, `func` and `mbist`, slow and fast | partition +0.578 / +0.082 ns, top +0.721 / +0.167 ns, flat +0.578 / +0.099 ns | `make fill-timing` |
| Register answers across a core reset | `reg_err` (0 for a read) or the true answer at every offset | a minimum core reset at each of the first 48 `clk` cycles of four requests, at 7.692 and 8.695 ns, on the RTL and the netlists | bench `resets_core`, gate simulation |
| `TRACK_START` at 12, 14 and 16 correlators | accepted at phases below `64C` | accepted; every run of the bench passes at 14 and 16 but two listed misses that take the count as 12 | `make correlator-counts` |
| BIST clock pins | within 20 ps of the port's functional pin at both corners | 0.000 ns at every port of both levels, at global route, after routing and signed off | `make macro-lead` |
| Hold at the macro inputs | at least 0 in all three modes, fast | partition +0.173 ns, top +0.300 ns | `make macro-lead` |
| SRAM slack | at least 0.4 ns in `func` and `mbist`, fill seen too | partition 0.717 ns, top 1.056 ns (fill seen 0.736 / 1.077 ns) | `make sram-slack`, `make fill-timing` |
| Partitions against the top's registers | flat means within 0.1 ns at slow and fast | +0.010 to +0.073 ns | `make clock-balance` |
| Hold buffers on setup paths | none within 0.2 ns of the setup limit | none (2,700 hold buffers, the worst setup through one +0.759 ns) | `make hold-buffers` |
| Seed read into each partition | reported | +4.111, +4.674, +4.586, +3.948 ns at slow | `make flat-timing` |
| Top skew and insertion (aim) | skew at or below 0.226 ns | 0.374 ns at all top registers and without the spare flops, insertion 2.624 ns (release 2.3: 0.254 / 2.537) | `make clock-tree` |
| Spare cells | every cell within 200 um of a group | partition 168.4 um, top 166.9 um, also after the top's tree and global-route repairs | `make spare-check` |
| Power, partition / top with four | at most 17.0 / 80.0 mW | 15.851 / 73.763 mW (release 2.3: 15.851 / 74.007) | whole sign-off goals |
| Power on the replay basis, top | at least 15% below release 2.1 | 55.103 mW against 74.111, 25.6% below | `make power-replay` |
| MBIST, pass, telemetry | as release 2.3 | 10,256, 1,055 and 6 cycles | bench, sign-off goals |
| Scan chains | at most 48, none over 400 flops, shift and capture pass | 48 chains, 14,551 flops, longest 315; capture with all 74 gates and copies of the top with its partitions, 9 of the partition | `make check-scan scan-shift scan-capture` |
| Gate probes | every gate, the answer gate held through a core reset | 9 + 33 gates, 94 bad cases fail | `make check-probes check-probes-bad` |
| Broadcast hop, four-state, seed sweep | as release 2.3 | hop +2.464 ns, four-state and random start pass, seeds 1 to 8 of every run pass (CI) | `make flat-timing check-xprop seed-sweep` |
| Static IR drop | at most 1.5% a level, 3% summed | VDD 0.16% + 0.07%, VSS 0.07% + 0.09% | whole sign-off, `make ir-sum` |
| Antennas, DRC, LVS, density, extra rules | clean | clean; the top's extra rules pass on its GDS (34 minutes on 4 threads) | whole sign-off, `make antenna-strict`, `make drc-extras-top` |
| Outlines | at most 1,624,000 and 9,046,000 um2 | 1,569,282 and 8,782,937 um2 | sign-off goals |
| Frozen footprint | ports, pins, pin order, outline as release 2.2 | top 0 changes; partition byte for byte release 2.2's, the command refusing its frozen check (below) | frozen check, `make compare-2-2`, `make footprint-compare` |

Verdicts of release 2.4: `potoo_corr_130lp` and `potoo_rng_130lp` end
`SIGNOFF OPEN` in their whole runs within `make signoff` (30 and 30 checks
passed, with the lock). The partition is open on its frozen check, which the
sign-off command refuses because the partition is release 2.2's layout byte
for byte, and the top on its levels check, which carries the partition's
verdict, and on its parasitics check, where the command's extraction splits
one spare tie-low net that the GDS joins (Open, first two items). Every
other check of both levels passes. Of the checks across the levels every one
passes and every bad case fails as it must. The top's whole run again at
`781cb37`, which adds the records, the pending row's new text and a comment
of the Makefile and changes no build step, ends the same. CI's 38 steps pass
on clean clones of `9983789` and `9ba1643` with an empty home (34 and 25
minutes beside other runs); later commits change only documents.

## Status

Closed: the specification and its review cases (the top's clock-tree
closure C1 to C5 included, design review), the model, the RTL and benches of
both levels, the clock gating by load enable with its probes, capture
simulation and replay, constraints for the three modes, the flow to GDS with
the broadcast's and seed state's repeaters, the SRAM capture placement, each
SRAM's lead over its own registers with its BIST clock on the lead branch at
both levels, the top's gates among their registers and its partitions
balanced with its registers, spare cells and metal fill, flat timing with and
without the fill seen, the scan and MBIST maps, the hand-off views, the
project's checks with their bad cases, the MBIST read erratum of releases
1.2, 2.1 and 2.2, the register port's answer across a core reset and the
`TRACK_START` bound at 16 correlators. Releases 1.0 to 2.4 are described in
the [release history](doc/release_history.rst). Release 2.2 is rebuilt from its
commit `a47d73f` by `make release-2-2`, release 2.1 is built and signed off
by `make signoff-2-1` from `8d5125f`, and release 1.2 by `make signoff-1-2`
from `57ac4d7`.

Open:

- The sign-off command refuses the partition's frozen check ("frozen.start
  is the final layout itself"), because the partition is release 2.2's
  layout byte for byte, as this release requires, and its frozen start is
  release 2.2's layout. Both whole runs therefore end `SIGNOFF OPEN`, the
  partition on this item and the top on the partition's verdict, and the
  `--release` runs cannot pass. The row in
  [signoff/pending](signoff/pending) starts with `tool:`, and `make
  compare-2-2` and `make footprint-compare` stand in. Holding the partition
  against release 2.1's layout instead, whose footprint release 2.2 kept,
  would have passed, but it would work round the command and was not done.
- The sign-off command's extraction splits `spare_g46_tielo_1_net`, the
  tie-low net of a spare group to seven unused spare inputs, in two where
  four Metal2 paths and a Via1 meet, so the top's parasitics check fails at
  each corner on 1 of 17,259 nets. The GDS joins the parts (LVS passes), the
  router's extraction gives the net whole, and no timing path uses it. The
  `tool:` row of the top's parasitics says so; an ECO that reroutes the net
  would clear the item in the command.
- The sign-off extraction counts no metal fill (`make fill-extraction`), so
  its timing is not a sign-off of the fill. A `tool:` row holds this open for
  each configuration, and `make fill-timing` stands in.
- The top's skew is 0.374 ns at all its registers against the aim of 0.226
  ns (release 2.3: 0.254 ns): free registers at 2.396 ns and the register
  file's gated groups at up to 2.769 ns. Setup keeps +0.802 ns.
- The top's SRAM clocks lead their registers by 1.06 to 1.37 ns against the
  aimed 0.95 ns (`u_buf0` 1.34 ns signed off), since the tree script's
  placement estimate prices the long branches above their routed delay.
  Their reads gain and their input pins keep their setup.
- The top's spares are 4.67% of its cells, above the aim of 1 to 2%, since
  the groups also cover the long nets.
- The five gate copies share their original's enable net, so the RTL's gate
  probes cover them through the original; the scan capture forces each
  copy's own `GATE` pin. In lockstep the four row gates' load conditions are
  equal, so a row gate wired to another partition's `res_valid` would pass
  every probe, bench and assertion; only the RTL's structure shows it.
- The equivalence with release 2.1's RTL is proved unit by unit for the dump
  path and the MBIST engines, but the partition's level proof finds a
  difference at a bank's idle address pins, and the top's ends undecided
  (release 2.2; not run on releases 2.3 and 2.4, whose row gates add the
  lockstep assumption to the gap). The benches, the probes and the four-state check
  stand in.
- Ideas for the top were judged on routed development builds with the
  sign-off command's timing run, since the top routes in under a minute here,
  not at global route: `make flat-timing` reads sign-off runs only.
- The MBIST read erratum subtracts the whole lag, which is 0.02 to 0.12 ns
  pessimistic (the shared clock path), and release 1.2's figures rest on the
  flow's extraction, since no sign-off run of it is kept. `make mbist-errata`
  reports and does not fail on a miss.
- The replay drives the partition cycle by cycle, without cell delays, from
  a recording of the top at RTL. The SRAMs' signed-off power rests on
  independent pin duties (1.25 mW against an access estimate of 7.4 mW), so
  no saving is credited to them.
- On the partition's own bench the code generator and correlator gates still
  pass 97.5% of the edges.
- Bench weaknesses found with the locked benches: the `open_gates` run of the
  partition's bench no longer opens a gate, since `scan_mode` reaches none,
  and `resets_hk` at 8.695 ns streams unknown samples from 757 us on, which
  the energy probe reports while the bench passes. The four-state check has
  no domain for the top's gated registers; the gate probes' reset rule
  covers their reset terms, and for the register port's answer gate that it
  stays shut in a core reset. No core reset of the top bench's runs meets a
  bank read in flight, so the strobe probe judges that case on the
  partition bench alone.
- At 14 and 16 correlators two runs of the locked bench take the count as
  12 and stand as listed misses of `make correlator-counts`: `tracking`'s
  lock-rule part checks the comparisons of the 12-correlator vectors, after
  every other check of the run has passed, and `doppler` expects
  `TRACK_START` refused at phase 768, which lies inside the search at 14 and
  16, so the rest of that run is not judged at those counts.
- The random traffic of `resets_hk` checks no flag but the two refusal flags,
  and compares neither its loop updates nor its peaks with the model. In the
  project's simulator its draws do not follow `+seed`.
- Surviving mutant top 19 (the core acknowledge cleared a cycle late) changes
  no behaviour that the specification defines.
- In `shift`, `hk_rst_n` bypasses its synchronizer, and the crossings check
  takes that entry on its reason without verifying it.
- Not run on release 2.4's build: the pin tables, cell plan, spare maps,
  `make density` (the whole runs' density decks ran), `make power-breakdown`
  (its record compares releases 2.1 and 2.2), the equivalence targets, `make
  clock-tree-compare` (no build of release 2.3 on this machine; its figures
  are taken from its runs record).

## Using the repository

| Command | What it does |
|---|---|
| `make signoff` | Head built and signed off as release 2.4: both levels to GDS, release 2.2's layouts for the frozen footprint and its sign-off timing for the bad cases (`make release-2-2 release-2-2-timing`), the whole runs of `signoff/potoo_corr_130lp.toml` and `signoff/potoo_rng_130lp.toml`, and every check across the levels |
| `make signoff-2-1` | Release 2.1 rebuilt and signed off as before, from its commit in a worktree of its own, by `signoff/potoo_corr_130.toml` and `signoff/potoo_rng_130.toml`, with its own checks across the levels |
| `make signoff-1-2` | Release 1.2 rebuilt and signed off as before (115 MHz), from its commit in a worktree of its own, by `signoff/potoo_corr.toml` and `signoff/potoo_rng_eco1.toml` |
| `make ci` | The test command that CI runs |
| `make footprint-compare` | Each level's hand-off abstract against release 2.2's: size, pins, pin shapes and obstructions |
| `make compare-2-2` | The partition's synthesis netlist, final netlist and DEF against release 2.2's, rebuilt from its commit, byte for byte |
| `make correlator-counts`, `make correlator-counts-bad` | Every run of the top bench at 14 and 16 correlators from a copy of the package and the model's vectors for that count, with two listed misses; and the ten-bit `TRACK_START` bound, which must fail `tracking` at 16 |
| `make seed-sweep`, `make seed-sweep-bad` | Every run of both benches at 7.692 and 8.695 ns with seeds 1 to 8 in Verilator, `SWEEP_JOBS` (8) at a time; and the old random traffic of `resets_hk`, which must fail the sweep on its refused `TBL_BLOCK` write |
| `make first-transfer-bad`, `make lock-rule-bad`, `make ingress-mbist-bad` | The bench's own bad cases: `first_transfer` with its phase sweep off and at the wrong clocks, release 1.1's lock rule with the updates that tell the rules apart counted, and an ingress that runs during MBIST |
| `make compare-2-0` | Release 2.0 rebuilt from its commit, and each level's DEF and netlists of this build against it, byte for byte (equal for release 2.1, different by design since release 2.2) |
| `make power-replay`, `make power-replay-2-1` | The partition's power on two bases: its own bench's workload, and a replay of `u_corr0`'s ports recorded in the top's workload on its final netlist, for this build and for release 2.1's; with the top's own cells plus four partitions on each basis |
| `make power-stage LEVEL=corr STAGE=5_1_grt` | The same two bases on a stage database before detailed routing, with parasitics estimated from the placement |
| `make power-breakdown` | The sign-off power of release 2.2 beside release 2.1's, on both bases, by class, unit and clock gate, from the power checks' own inputs, into [runs/power_breakdown.rst](runs/power_breakdown.rst) |
| `make scan-capture`, `make scan-capture-bad` | A capture simulation of each level's routed netlist: every clock gate's enable held at 0 must change the unloaded chains; and the same with every gate's test enable on `scan_mode`, where the chains must match (placed-partition forms in CI) |
| `make equiv-2-1 LEVEL=corr` | The equivalence of a level's gated netlist with release 2.1's RTL, each gate read as a load enable, with unit proofs |
| `make macro-lead` | Each SRAM's clock lead over its own pin and capture registers, each port's BIST clock pin against its functional pin (at most 20 ps apart at the slow and fast corners), and the hold of every macro input pin in the three modes at the fast corner, at global route, after routing and on the sign-off parasitics (`LEAD_STAGE`) |
| `make clock-balance`, `make hold-buffers` | Each partition's flat register mean within 0.1 ns of the top's at the slow and fast corners; and no hold buffer of the top within 0.2 ns of its setup limit at the slow corner |
| `make mbist-errata`, `make sram-slack-route` | The MBIST read slack of each SRAM port corrected by its BIST clock pin's lag, from a clock-tree or macro-lead report and the SRAM slack table; and the SRAM slack table of a routed layout on the flow's extraction, for a release without a sign-off run |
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
- [doc/release_history.rst](doc/release_history.rst): releases 1.0 to 2.4, with the MBIST read erratum of releases 1.2, 2.1 and 2.2
- [doc/pins_potoo_rng.rst](doc/pins_potoo_rng.rst), [doc/pins_potoo_corr.rst](doc/pins_potoo_corr.rst): pin tables
- [doc/mbist_map.rst](doc/mbist_map.rst): MBIST map
- [doc/scan_chains.tsv](doc/scan_chains.tsv): chain map of release 2.4
- [tb/README.rst](tb/README.rst), [eco/README.rst](eco/README.rst), [runs/](runs/): benches, release 1.2's change, run records
