# Gallatin-TU

Gallatin-TU is the theo updater of the options quoting ASIC. For every market
tick of one of its eight underlyings it moves each cached series from its
anchor by a second-order Taylor expansion in spot, vol and time, attaches a
third-order remainder bound, and queues the series whose bound exceeds the
underlying's tolerance for a full reprice. It holds 1,024 series records in
eight 256 x 128 SRAMs, computes two series per cycle in two lanes, and is
hardened as an ASAP7 macro at 1.125 GHz that the chip places 16 times.

![routed design at the frozen outline, RTL 5ef79f9](runs/full-pass-clock-first.png)

The design is one flat level, `gallatin_tu`, so its flat timing is the
level's own timing. It is **not signed off**. The frozen RTL has been
routed at the frozen outline twice. The latest database (run
`full-pass-clock-first`) was run through every check of the sign-off in
four groups: DRC, LVS, IR drop, power, equivalence, gate simulation,
crossings, the bench, coverage and mutants pass, slack, clocks and
electrical rules miss and stand in `signoff/pending`, and routing fails on
one spacing violation at a macro edge, as shown below. The first complete
run, on the earlier database, is `full-pass-frozen`. The GDS, LEF,
Liberty, netlist, SPEF and SDC that `make views` and `make gds` build
come from the latest database and carry its misses.

The RTL is frozen at commit 5ef79f9. From then on an RTL change needs a
reason from a report, a review or a failing test. The frozen outline is a
core of 279.504 x 186.300 um in a die of 281.664 x 188.460 um
(die_area_um2 53,082), which puts the placed standard cells at 47.9% of the
core left by the macros (`scripts/frozen_outline.tcl`, run `place-freeze`).

## Targets and results

Figures name the run (a testbench run, or a record under `runs/`) and the
commit of the flow that made them. Routed figures come from the sign-off
checks on the database of run `full-pass-clock-first` (flow 3f19b12, RTL
5ef79f9, checks run on commit 143a33a) with extracted parasitics. The SRAM has only a typical Liberty
view, read at every corner, so timing, power and IR drop are estimates.

| target | specification | result | run, commit |
|---|---|---|---|
| compute clock, setup at SS 0.63 V 100 C | 889 ps, 27 ps uncertainty, 5% OCV | **-393.8 ps** routed (700 of 36,499 endpoints; the result input's clock gate), `runs/full-pass-clock-first.rst`, 3f19b12; -29.3 ps placed, `runs/place-sequencer-fence.rst`, bea5a13 | as named |
| compute clock, hold at FF | 8 ps uncertainty | **-34.5 ps** routed (978 endpoints, scan inputs of the pool registers); -13.8 ps at TT, -10.4 ps at SS | `runs/full-pass-clock-first.rst`, 3f19b12 |
| fabric clock | 2.0 ns | met routed at SS; the table crossing misses its 889 ps max delay by 80.0 ps in shift (8 endpoints) | `runs/full-pass-clock-first.rst`, 3f19b12 |
| port budgets | tick 355, theo 400, reprice 485, AHB 1,000 ps | counted from the mean clock arrival; routed, every theo output meets its budget (worst +38.6 ps at SS) and one reprice request output misses by 14.9 ps, on the flow's extracted timing; clk port registers spread 50.4 ps from the mean at SS against 44.45 (4 of 767) | `runs/full-pass-clock-first.rst`, 3f19b12 |
| modes | func, shift at 100 MHz | both timed routed; shift setup meets except the table crossing, shift hold as func | `runs/full-pass-clock-first.rst`, 3f19b12 |
| throughput | 512 series in 256 cycles, a result accepted every cycle | 512 series in 256 cycles, 256 results accepted; with result series at random banks 256 in each of 8 sweeps | `test=workload`, 3478955 |
| tick latency | at most 16 cycles | 15 cycles | `test=workload`, 3478955 |
| queue order | both bounds sorted within 2 cycles | sorted at the end of the cycle after arrival | `test=queue`, 3478955 |
| SLVT share | at most 32% of cells | 9.1% of cells, 5.6% of area, routed (`scripts/slvt_share.tcl`) | `runs/full-pass-clock-first.rst`, 3f19b12 |
| size | about 50,000 cells (estimate) | 128,527 cells, 17,642 flops, 17,718 um2 of standard cells at synthesis; 21,552 um2 routed (`runs/full-pass-clock-first.rst`) | `make synth`, 5ef79f9; 3f19b12 |
| outline | 3:2, utilization 48% at freeze | frozen: core 279.504 x 186.300 um, placed cells at 48.1% of the free area (`scripts/check_floorplan.tcl`) | `runs/place-sequencer-fence.rst`, bea5a13 |
| layers | M1 to M7 | signals on M2 to M7, clocks on M4 to M7, supplies to M7; no global-route overflow, one router violation left (M2 spacing at a macro edge), DRC and LVS pass | `runs/full-pass-clock-first.rst`, 3f19b12 |
| electrical | Liberty limits | 489 pins over the slew limit at SS, 8 at TT and FF; capacitance and clock slew met | `runs/full-pass-clock-first.rst`, 3f19b12 |
| static IR drop | 2% per rail, SRAMs at 3 mW | 1.18% on VDD, 1.33% on VSS; 129.0 mW on the workload's activity | `runs/full-pass-clock-first.rst`, 3f19b12 |
| scan | full scan, 16 chains | 17,636 scan flops in 16 chains (15 of 1,169 or 1,170 on `clk`, one of 95 on `hclk`); the scan flush passes on the final netlist | `runs/full-pass-clock-first.rst`, 3f19b12 |
| reset | no control output unknown after reset | four-state run passes on the synthesized and the final netlist | `runs/full-pass-clock-first.rst`, 3f19b12 |
| coverage | 90% of lines and branches | 100% of lines, 100% of branches (one exclusion, with its reason) | `signoff --only coverage`, 3478955 |

## Status

Closed: the specification and interface, the reference model and two
ordering models in Murphi, the complete RTL at full size with `LANES` = 2
(frozen), the self-checking testbench (all twelve runs pass), coverage
(in CI from the freeze), the `mutants` check (PASS, three survivors left),
synthesis, constraints for both modes, the open-band floorplan with the
queue's region and the sequencer's fence, the frozen outline, power grid, placement, clock tree,
global and detailed routing, finishing, GDS and the hand-off views, and the
project's own checks (scan flush, four-state reset, SLVT share, clock
report, frozen outline), each seen to fail on a bad input. The sign-off
checks on the latest routed database pass DRC, LVS, IR drop, power,
equivalence, gate simulation and crossings.

Open, each in `signoff/pending`:

- routed timing misses by 393.8 ps (setup, SS) and 34.5 ps (hold, FF),
  with 489 slew misses: the pool, the result input register and the
  rotator's capture registers sit in the north group's channels, and clock
  gate enables lose the latency of their gated branch;
- one M2 spacing violation left by the detailed router at a macro edge;
- the routed clock tree spreads 157.8 ps at SS in the project's report, the
  clk port registers up to 50.4 ps from the mean against 44.45 (39.4 ps
  against the specification's 30 in the project's report), and seven SRAMs
  leave their 60 to 100 ps lead window at SS;
- the lane fences shape global placement only;
- the cell count is 2.6 times the requirements' estimate of about 50,000
  cells, while the locked planned size is 100,000;
- three mutant survivors: one shown unobservable at the lane outputs
  outside reset by a scratch proof, and two that change no port by
  reasoning on the RTL (not a proof);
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
From a clean clone of 68571ec with an empty HOME it passed in 865 s,
within the 20 minutes aimed at; the synthesis and placement of 128,000
cells and the mutants are most of it. The floorplan check reports the CI
placement's utilization (46.5%, without repair) as open, as listed in
`signoff/pending`.

Other targets: `make synth`, the layout stages in flow order (`make
floorplan`, `pdn`, `place`, `cts`, `global-route`, `route`, `eco`, `finish`,
`gds`), `make views` (netlist, LEF abstract, Liberty at SS and FF, SPEF at
SS and FF, and the SDC of each mode, under `build/pnr/views/`), `make
signoff` (everything to GDS and views, then the complete `signoff run`
and the project's own checks on the final database; it takes hours),
`make check-floorplan`, `make layout-picture`, `make route-picture`,
`make model` (the Murphi ordering models, outside CI; needs the Debian package `rumur`),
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
