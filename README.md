# Gallatin-TU

Gallatin-TU is the theo updater of the options quoting ASIC. For every market
tick of one of its eight underlyings it moves each cached series from its
anchor by a second-order Taylor expansion in spot, vol and time, attaches a
third-order remainder bound, and queues the series whose bound exceeds the
underlying's tolerance for a full reprice. It holds 1,024 series records in
eight 256 x 128 SRAMs, computes two series per cycle in two lanes, and is
hardened as an ASAP7 macro at 1.125 GHz that the chip places 16 times.

![placed design, commit dca863c](runs/place-integrated.png)

The design is one flat level, `gallatin_tu`, so its flat timing is the
level's own timing. It is **not signed off**: the trial netlist and the
first full pass are in progress, and the open items are in `signoff/pending`
and below.

## Targets and results

Figures name the run (a testbench run, or a record under `runs/`) and the
commit they come from. The placed figures rest on the SRAM's typical-only
Liberty view with a 10% derate and on the flow's own parasitic estimates, so
they are estimates; no extracted or routed timing exists yet.

| target | specification | result | run, commit |
|---|---|---|---|
| compute clock, setup at SS 0.63 V 100 C | 889 ps, 27 ps uncertainty, 5% OCV | **-406 ps** WNS, TNS -175 ns (placed, before the clock tree) | `runs/place-integrated.rst`, dca863c |
| compute clock, hold at FF | 8 ps uncertainty | -12 ps at placement with ideal clocks; after the clock tree and repair -15.9 ps on an earlier snapshot of this RTL, not yet on a commit | `runs/place-integrated.rst`, dca863c |
| fabric clock | 2.0 ns | met at placement: the crossing and table registers +57 ps or better, `hrdata` +524 ps | `runs/place-integrated.rst`, dca863c |
| port budgets | tick 355, theo 400, reprice 485, AHB 1,000 ps | in the SDC, counted from the mean clock arrival; placed: `tick_ready` +201 ps, `theo_*` -39 ps, `reprice_req_*` -199 ps, `reprice_res_ready` -179 ps | `runs/place-integrated.rst`, dca863c |
| modes | func, shift at 100 MHz | both SDCs pass `signoff --early`; shift not timed after placement | CI |
| throughput | 512 series in 256 cycles, a result accepted every cycle | 512 series in 256 cycles, 256 results accepted; with result series at random banks 256 in each of 8 sweeps | `test=workload`, 96c9c12 |
| tick latency | at most 16 cycles | 15 cycles | `test=workload`, 96c9c12 |
| queue order | both bounds sorted within 2 cycles | sorted at the end of the cycle after arrival | `test=queue`, 96c9c12 |
| SLVT share | at most 32% of cells | 9.7% of cells placed (`scripts/slvt_share.tcl`) | `runs/place-integrated.rst`, dca863c |
| size | about 50,000 cells (estimate) | 126,430 cells, 16,955 flops, 17,379 um2 of standard cells at synthesis | `make synth`, 96c9c12 |
| outline | 3:2, utilization 48% at freeze | trial core 270 x 180 um, placed cells at 52.9% of the free area; 48% would take a core of 280.692 x 187.110 um (die 282.852 x 189.270 um, 53,535 um2) (not frozen) | `scripts/check_floorplan.tcl`, `scripts/frozen_outline.tcl`, dca863c |
| layers | M1 to M7 | signals on M2 to M7, clocks on M4 to M7, supplies to M7; the global route of the older netlist overflows by 55,175 | `runs/first-full-pass.rst`, 770c851 |
| static IR drop | 2% per rail, SRAMs at 3 mW | not run with the workload's activity | |
| scan | full scan, 16 chains | 16,951 scan flops in 16 chains (15 of 1,123 or 1,124 flops on `clk`, one of 95 on `hclk`), stitched by location after global placement; a pattern shifted through every chain comes out after exactly the chain's length (`make scan-flush` on the placed database) | `scripts/scan_flush.tcl`, dca863c |
| coverage | 90% of lines and branches | 100% of lines, 100% of branches (one exclusion, with its reason) | `signoff --only coverage`, 96c9c12 |

## Status

Closed: the specification and interface, the reference model and two
ordering models in Murphi, the complete RTL at full size with `LANES` = 2,
the two-cycle issue and the nine lane stages with their review
(`doc/design_review.rst`), the self-checking testbench (all twelve runs
pass), the `mutants` check (PASS, five survivors left), coverage, synthesis,
constraints for both modes, floorplan, power grid, placement, the clock
tree stage, and the project's own checks (scan flush, four-state reset,
SLVT share, clock report, frozen outline), each seen to fail on a bad input.

Open, each in `signoff/pending`:

- placed setup is 406 ps short against the milestone's 45 ps. The
  rotator capture, the reprice queue, the sequencer and the bank write data
  are the worst units (`runs/place-integrated.rst`); the lanes are within
  40 ps;
- the lane fences shape global placement only, because legalization inside
  them failed;
- the cell count is 2.5 times the requirements' estimate of about 50,000
  cells, while the locked planned size is 100,000;
- the first full pass (`runs/first-full-pass.rst`, on the netlist before the
  two-cycle issue) reached the global route, which overflows by 55,175 on
  the horizontal layers. Detailed routing, GDS, the hand-off views and the
  complete sign-off run have not run yet, and the clock tree's skew across
  the clock gates and the SRAM clock lead are open;
- five mutant survivors need better tests;
- the RTL is not frozen, so coverage is not yet in CI and the outline is
  not frozen.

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
then `--only mutants`, the flow through global placement (synthesis, floorplan, power grid, and a
wirelength-driven global placement with legalization, `flow/global_place.tcl`,
which leaves out the lane fences while they make the placer diverge),
`signoff run --early` on the placed database, and the floorplan check.
From a clean clone with an empty HOME it took 1,467 s on dca863c, over the
20 minutes aimed at; the synthesis and placement of 126,000 cells are most
of it.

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
