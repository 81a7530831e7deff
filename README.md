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

![Routed partition](runs/potoo_corr_routed.png)

## Targets and results

Figures come from the runs named in the last column, recorded in
[runs/](runs/). The layout runs were made on the RTL that commit `c824aad`
holds (the partition's RTL is unchanged since `9ac2b58`), which later commits
leave as it is.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 115 MHz (8.695 ns) | partition setup +1.150 ns, hold +0.066 ns (fast); top setup +1.263 ns, hold +0.213 ns (fast) | partition `corr_route_01` sign-off; top `top_route_04` slack check |
| Setup and hold in func, shift, mbist | closed at both levels and flat | all 9 mode and corner pairs closed at both levels; flat setup +0.662 ns, hold +0.051 ns between registers, +0.012 ns with ports | `corr_route_01`, `top_route_04`, `make flat-timing` |
| Functional SRAM setup slack with MBIST | at least 0.4 ns | 1.569 ns (partition), 1.896 ns (top) | `make sram-slack` on the signed-off layouts |
| Pass length | at most 1,088 cycles | 1,055 | bench `workload` (`FIGURE pass_cycles`) |
| MBIST, 15 macros, March C- | within 25,000 cycles | 10,256, pass/fail per macro on `MBIST_FAIL`, injected faults found | bench `mbist`, `mbist_fault` |
| Telemetry crossing | at most 7 cycles | 6 | bench (`FIGURE tlm_cycles`) |
| Sample broadcast | at most 4 register stages | 4 | `make check-broadcast` |
| Scan chains | at most 48, none over 400 flops | 48 chains, longest 315, shift through every chain | `make check-scan scan-shift` on the routed netlists |
| Static IR drop | 3% per rail (1.5% a level) | partition 0.056%, top 0.08%, sum 0.14% per rail | `corr_route_01`, `top_route_04` |
| Partition outline | 52% utilization, 1.3:1 | 53.8%, 1.30 | `corr_route_01` |
| DRC and LVS | clean | partition clean; top LVS clean, DRC not finished | `corr_route_01`, `top_route_04` |
| Cells | partition about 16,000, top about 14,000 | partition 16,381 logic cells (12 correlators), top about 9,500 | sign-off `size`, synthesis |
| Bench mutants | 26 of 30 and 14 of 20 | top 27 and 18, partition 27 and 19 | `make bench` |
| Coverage | 90% of lines and branches | top 98.9% and 98.0% | `make bench` |

## Status

Neither level is signed off. Each miss stands in `signoff/pending`. The
top's DRC run did not finish (its main rules and four of six extra rule
groups were clean), and the top's `levels` and `record` checks wait for
whole runs. The partition's whole sign-off run was made with an earlier
bench and must be run again. Gate simulation, which failed from random start
states on assertions that judged before the core reset had acted, passes at
both levels since the bench holds assertions off until the reset has reached
every wrapper (24 of 24 items at each level).

Closed: the specification, the reference model, the full RTL of both
levels (12 correlators a partition), the testbench and the partition's own
bench, constraints for the three modes, the flow of both levels to GDS,
flat timing, scan and MBIST maps, and the project's checks. Open: the
items above, the RTL freeze, and an index guard in `seg_store` that would
let equivalence run without treating an RTL unknown as free.

The figures in this README come from the runs named in the table, and the
status from commit `ee7601d` and its successors on this date.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: the bench at both levels through the sign-off command, the partition's flow through placement, equivalence of its placed netlist with the RTL, the early sign-off checks of both levels, the floorplan, broadcast and reset checks with their bad-input cases |
| `make model` | The reference model's self-test and the bench's vector files |
| `make place-corr`, `make place-top` | Synthesis and layout of a level through detailed placement |
| `make signoff` | Every level to GDS and the whole sign-off |

Required tools: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts, Verilator and the IHP SG13G2 PDK under `$PDK_ROOT`.
Synthesis, place and route, simulation and equivalence run through the
team's tools, whose commands, versions and steps are listed in
[tools/README.rst](tools/README.rst).

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | The specification: datapath arithmetic, units, pass timing, margins, clocks, modes, test budgets |
| [doc/interface.rst](doc/interface.rst) | Ports, registers, commands, resets and the outcome wherever requests meet |
| [doc/budgets.rst](doc/budgets.rst) | Partition port budgets and constraint decisions |
| [doc/design_review.rst](doc/design_review.rst) | Review findings with their fixes and the tests that cover them |
| [runs/](runs/) | Table of runs and a record of each run that decided something |
