# Gallatin-TU

Gallatin-TU is the theo updater of the options quoting ASIC. For every market
tick of one of its eight underlyings it moves each cached series from its
anchor by a second-order Taylor expansion in spot, vol and time, attaches a
third-order remainder bound, and queues the series whose bound exceeds the
underlying's tolerance for a full reprice. It holds 1,024 series records in
eight 256 x 128 SRAMs, computes two series per cycle in two lanes, and is
hardened as an ASAP7 macro at 1.125 GHz that the chip places 16 times.

![placed trial layout](runs/place_trial.png)

The design is one flat level, `gallatin_tu`, so its flat timing is the
level's own timing. It is **not signed off**: the first milestone (full RTL,
testbench and a placed trial) is in progress, and the open items are in
`signoff/pending` and below.

## Targets and results

Figures name the run (a testbench run, or a record under `runs/`) and the
commit they come from. The placed figures rest on the SRAM's typical-only
Liberty view with a 10% derate, so they are estimates.

| target | specification | result | run, commit |
|---|---|---|---|
| compute clock, setup at SS 0.63 V 100 C | 889 ps, 27 ps uncertainty, 5% OCV | **-724 ps** WNS, TNS -1,328 ns after the clock tree (flow estimate, placement parasitics) | `runs/first-full-pass.rst`, 770c851 |
| compute clock, hold at FF | 8 ps uncertainty | **-178 ps** WNS, TNS -22.4 ns after hold repair, on scan inputs (flow estimate) | `runs/first-full-pass.rst`, 770c851 |
| fabric clock | 2.0 ns | +571 ps on `hrdata` (placed) | `runs/place_trial.rst`, 6220581 |
| port budgets | tick 355, theo 400, reprice 485, AHB 1,000 ps | in the SDC; placed: `theo_valid` -74 ps, `reprice_req_valid` -75 ps, `reprice_res_ready` -47 ps | `runs/place_trial.rst`, 6220581 |
| modes | func, shift at 100 MHz | both SDCs pass `signoff --early`; shift not timed after placement | CI |
| throughput | 512 series in 256 cycles, a result accepted every cycle | 512 series in 256 cycles, 256 results accepted | `test=workload`, e67ec06 |
| tick latency | at most 16 cycles | 13 cycles | `test=workload`, e67ec06 |
| queue order | both bounds sorted within 2 cycles | sorted at the end of the cycle after arrival | `test=queue`, e67ec06 |
| SLVT share | at most 32% of cells | 8.1% at synthesis, before repair | `runs/synth_first.rst`, 7a94710 |
| size | about 50,000 cells (estimate) | 120,807 cells, 16,181 um2 of standard cells at synthesis | `runs/first-full-pass.rst`, 770c851 |
| outline | 3:2, utilization 48% at freeze | trial core 270 x 180 um; placed cells 46.0% of the free area (not frozen) | `scripts/check_floorplan.tcl` on the CI placement, 47568d5 |
| layers | M1 to M7 | signals on M2 to M7, clocks on M4 to M7, supplies to M7 | `runs/first-full-pass.rst`, 770c851 |
| static IR drop | 2% per rail, SRAMs at 3 mW | not run | |
| scan | full scan, 16 chains | 13,558 scan flops in 16 chains (15 on `clk`, one on `hclk`), stitched by location after global placement; no shift simulation yet | `scripts/check_floorplan.tcl` on the CI placement, 770c851 |

## Status

Closed: the specification and interface, the reference model and two
ordering models in Murphi, the complete RTL at full size with `LANES` = 2,
the self-checking testbench (all twelve runs pass, `signoff --only
lock,design,bench` PASS), the `mutants` check (PASS with five survivors that
still need better tests), synthesis, constraints for both modes, floorplan,
power grid and a legal placement.

Open, each in `signoff/pending`:

- placed setup is 594 ps short, against the milestone's 45 ps. The issue
  cycle, the queue and the rotator capture are the cause, then the lanes;
  `runs/place_trial.rst` gives the RTL changes that follow;
- the lane fences, now sized from the lanes' measured area, shape global
  placement only, because legalization inside them failed;
- the cell count is 2.4 times the requirements' estimate of about 50,000
  cells, while the locked planned size is 100,000;
- the first full pass (`runs/first-full-pass.rst`) takes the design through
  the clock tree with setup 724 ps and hold 178 ps short, and its global
  route overflows by 55,175 on the horizontal layers; the clock tree's skew
  across the clock gates and the SRAM clock lead are open items, and its
  detailed route, GDS, views and complete sign-off run had not finished when
  the record was written;
- coverage, the scan shift simulation, the four-state reset script and the
  SLVT share script are not written yet.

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
the flow through global placement (synthesis, floorplan, power grid, and a
wirelength-driven global placement with legalization, `flow/global_place.tcl`,
which leaves out the lane fences while they make the placer diverge),
`signoff run --early` on the placed database, and the floorplan check.

Other targets: `make synth`, the layout stages in flow order (`make
floorplan`, `pdn`, `place`, `cts`, `global-route`, `route`, `finish`,
`gds`), `make views` (netlist, LEF abstract, Liberty at SS and FF, SPEF at
SS and FF, and the SDC of each mode, under `build/pnr/views/`), `make
signoff` (everything to GDS and views, then the complete `signoff run`; it
takes hours), `make check-floorplan`, `make layout-picture`, `make
route-picture`, `make model` (the Murphi
ordering models, outside CI; needs the Debian package `rumur`),
`make model-test` and `make cases` (reference model tests and the
arithmetic vectors in `tests/cases/`). Results go to `build/`, which is not
committed. A stage reruns only when the content of its inputs changes.

## Tools

The project needs the tools of the machine image: the `signoff` command
(the project's sign-off; only SIGNOFF PASS is signed off), Yosys with
read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, Python 3.11, GNU
make, and `rumur` from Debian for `make model`.
