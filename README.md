# Gallatin-TU

Gallatin-TU is the theo updater of the options quoting ASIC. For every market
tick of one of its eight underlyings it moves each cached series from its
anchor by a second-order Taylor expansion in spot, vol and time, attaches a
third-order remainder bound, and queues the series whose bound exceeds the
underlying's tolerance for a full reprice. It holds 1,024 series records in
eight 256 x 128 SRAMs, computes two series per cycle in two lanes, and is
hardened as an ASAP7 macro at 1.125 GHz that the chip places 16 times.

![placed design, RTL 5ef79f9, trial core](runs/place-freeze.png)

The design is one flat level, `gallatin_tu`, so its flat timing is the
level's own timing. It is **not signed off**: no routed database, GDS or
complete sign-off run exists yet, and the open items are in
`signoff/pending` and below.

The RTL is frozen at commit 5ef79f9. From then on an RTL change needs a
reason from a report, a review or a failing test. The frozen outline is a
core of 279.504 x 186.300 um in a die of 281.664 x 188.460 um
(die_area_um2 53,082), which puts the placed standard cells at 47.9% of the
core left by the macros (`scripts/frozen_outline.tcl`).

## Targets and results

Figures name the run (a testbench run, or a record under `runs/`) and the
commit they come from. The placed figures rest on the SRAM's typical-only
Liberty view with a 10% derate and on the flow's own parasitic estimates, so
they are estimates; no extracted or routed timing exists yet.

| target | specification | result | run, commit |
|---|---|---|---|
| compute clock, setup at SS 0.63 V 100 C | 889 ps, 27 ps uncertainty, 5% OCV | **-67.5 ps** WNS, TNS -1.7 ns, placed at the frozen outline before the clock tree; -59.3 ps at the trial core | `runs/place-freeze.rst`, 5ef79f9 |
| compute clock, hold at FF | 8 ps uncertainty | +2.3 ps after the clock tree and repair at the frozen outline (9,294 hold buffers); setup there -118.7 ps, TNS -2.1 ns | `runs/place-freeze.rst`, 0a25000 |
| fabric clock | 2.0 ns | met at placement, `hrdata` +592 ps | `runs/place-freeze.rst`, 5ef79f9 |
| port budgets | tick 355, theo 400, reprice 485, AHB 1,000 ps | in the SDC, counted from the mean clock arrival; every port met at placement (trial core) | `runs/place-freeze.rst`, 5ef79f9 |
| modes | func, shift at 100 MHz | both SDCs pass `signoff --early`; shift not timed after placement | CI |
| throughput | 512 series in 256 cycles, a result accepted every cycle | 512 series in 256 cycles, 256 results accepted; with result series at random banks 256 in each of 8 sweeps | `test=workload`, 5ef79f9 |
| tick latency | at most 16 cycles | 15 cycles | `test=workload`, 5ef79f9 |
| queue order | both bounds sorted within 2 cycles | sorted at the end of the cycle after arrival | `test=queue`, 5ef79f9 |
| SLVT share | at most 32% of cells | 9.1% of cells placed (`scripts/slvt_share.tcl`) | `runs/place-freeze.rst`, 5ef79f9 |
| size | about 50,000 cells (estimate) | 128,527 cells, 17,642 flops, 17,718 um2 of standard cells at synthesis | `make synth`, 5ef79f9 |
| outline | 3:2, utilization 48% at freeze | frozen: core 279.504 x 186.300 um, placed cells at 47.9% of the free area (`scripts/check_floorplan.tcl`) | `runs/place-freeze.rst`, 5ef79f9 |
| layers | M1 to M7 | signals on M2 to M7, clocks on M4 to M7, supplies to M7; global route at the frozen outline without a clock tree: 4 of overflow after 15 rip-up rounds, 1.68 m of wire | `runs/place-freeze.rst`, 5ef79f9 |
| static IR drop | 2% per rail, SRAMs at 3 mW | not run with the workload's activity | |
| scan | full scan, 16 chains | 17,636 scan flops in 16 chains (15 of 1,169 or 1,170 on `clk`, one of 95 on `hclk`) at the frozen outline (`scripts/check_floorplan.tcl`); the scan flush was last run on dca863c | `runs/place-freeze.rst`, 5ef79f9 |
| coverage | 90% of lines and branches | 100% of lines, 100% of branches (one exclusion, with its reason) | `signoff --only coverage`, 5ef79f9 |

## Status

Closed: the specification and interface, the reference model and two
ordering models in Murphi, the complete RTL at full size with `LANES` = 2
(frozen), the self-checking testbench (all twelve runs pass), coverage
(in CI from the freeze), the `mutants` check (PASS, four survivors left),
synthesis, constraints for both modes, the open-band floorplan with the
queue's region, the frozen outline, power grid, placement, the clock tree
stage, and the project's own checks (scan flush, four-state reset, SLVT
share, clock report, frozen outline), each seen to fail on a bad input.

Open, each in `signoff/pending`:

- placed setup is 67.5 ps short at the frozen outline (59.3 ps at the
  trial core) against the milestone's 45 ps, in the sequencer's paths
  between the west margin and the strip and the rotator's bank select;
- the clock tree leaves the clk port registers up to 78.6 ps from the mean
  and three SRAMs 1 to 3 ps short of their 40 ps lead at FF;
- the global route at the frozen outline leaves 4 of overflow without the
  clock tree, and detailed routing, GDS, the hand-off views and the
  complete sign-off run have not run on this RTL;
- the lane fences shape global placement only;
- the cell count is 2.6 times the requirements' estimate of about 50,000
  cells, while the locked planned size is 100,000;
- four mutant survivors, which change no port transfer by reasoning on
  the RTL (not a proof);
- the frozen outline is not yet among the locked limits;
- the CI placement, without repair, reads 46.5% utilization against
  48 +- 1 at the frozen outline (47.9% with repair).

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | function, formats, arithmetic, pipeline, ordering rules, resets, clocking |
| `doc/interface.rst` | ports, registers and the outcome wherever requests meet |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `doc/floorplan.rst` | outline, macro and pin placement, fences, power grid, scan chains, clock tree, routing |
| `model/README.rst`, `model/murphi/README.rst` | reference model and ordering models |
| `runs/` | run table (`runs/runs.csv`) and a record of each run that decided something |

## Building and testing

The test command, run by `.ci/run` on every landing, is

    make ci

It runs `signoff run signoff/gallatin_tu.toml --only lock,design,bench`,
then `--only coverage` and `--only mutants`, the flow through global placement (synthesis, floorplan, power grid, and a
wirelength-driven global placement with legalization, `flow/global_place.tcl`,
which leaves out the lane fences while they make the placer diverge),
`signoff run --early` on the placed database, and the floorplan check.
From a clean clone of 25162b9 with an empty HOME it ran 1,561 s, over the
20 minutes aimed at; the synthesis and placement of 128,000 cells and the
mutants are most of it. That run failed at the last step, the floorplan
check, on utilization (46.5% on the CI placement, which has no repair); the
figure is now listed in `signoff/pending`, and the floorplan check alone
was run again on that placement and passed with the item open.

Other targets: `make synth`, the layout stages in flow order (`make
floorplan`, `pdn`, `place`, `cts`, `global-route`, `route`, `finish`,
`gds`), `make views` (netlist, LEF abstract, Liberty at SS and FF, SPEF at
SS and FF, and the SDC of each mode, under `build/pnr/views/`), `make
signoff` (everything to GDS and views, then the complete `signoff run`; it
takes hours), `make check-floorplan`, `make layout-picture`, `make
route-picture`, `make model` (the Murphi
ordering models, outside CI; needs the Debian package `rumur`),
`make model-test` and `make cases` (reference model tests and the
arithmetic vectors in `tests/cases/`), and the project's own checks
`make scan-flush`, `reset-x`, `slvt-share` and `clock-report`
(`mk/checks.mk`). Results go to `build/`, which is not
committed. A stage reruns only when the content of its inputs changes.

## Tools

The project needs the tools of the machine image: the `signoff` command
(the project's sign-off; only SIGNOFF PASS is signed off), Yosys with
read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, Python 3.11, GNU
make, and `rumur` from Debian for `make model`.
