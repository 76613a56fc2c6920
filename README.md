# Gallatin-TU

Gallatin-TU is the theo updater of the options quoting ASIC. For every market
tick of one of its eight underlyings it moves each cached series from its
anchor by a second-order Taylor expansion in spot, vol and time, attaches a
third-order remainder bound, and queues the series whose bound exceeds the
underlying's tolerance for a full reprice. It holds 1,024 series records in
eight 256 x 128 SRAMs, computes two series per cycle in two lanes, and is
hardened as an ASAP7 macro at 1.125 GHz that the chip places 16 times.

![routed design at the frozen outline, RTL 5ef79f9](runs/full-pass-frozen.png)

The design is one flat level, `gallatin_tu`, so its flat timing is the
level's own timing. It is **not signed off**. The frozen RTL has been
routed at the frozen outline and run through the complete sign-off
(run `full-pass-frozen`): DRC, LVS, routing, IR drop, equivalence, gate
simulation, crossings and the bench pass, and timing, clocks and electrical
rules miss (`SIGNOFF FAIL`, and `OPEN` with those misses listed in
`signoff/pending`), as shown below. The GDS, LEF,
Liberty, netlist, SPEF and SDC that `make views` and `make gds` build
come from that database and carry its misses.

The RTL is frozen at commit 5ef79f9. From then on an RTL change needs a
reason from a report, a review or a failing test. The frozen outline is a
core of 279.504 x 186.300 um in a die of 281.664 x 188.460 um
(die_area_um2 53,082), which puts the placed standard cells at 47.9% of the
core left by the macros (`scripts/frozen_outline.tcl`).

## Targets and results

Figures name the run (a testbench run, or a record under `runs/`) and the
commit of the flow that made them. Routed figures come from the complete
sign-off run on the database of run `full-pass-frozen` (flow a50428d, RTL
5ef79f9) with extracted parasitics. The SRAM has only a typical Liberty
view, read at every corner, so timing, power and IR drop are estimates.

| target | specification | result | run, commit |
|---|---|---|---|
| compute clock, setup at SS 0.63 V 100 C | 889 ps, 27 ps uncertainty, 5% OCV | **-632.0 ps** routed (1,678 of 36,499 endpoints), `runs/full-pass-frozen.rst`, a50428d; -29.3 ps placed with the sequencer's fence, `runs/place-sequencer-fence.rst`, bea5a13 | as named |
| compute clock, hold at FF | 8 ps uncertainty | **-270.0 ps** routed (2,704 endpoints, arbiter scan inputs behind a late clock); +2.3 ps after the clock tree on the placement estimate | `runs/full-pass-frozen.rst`, a50428d |
| fabric clock | 2.0 ns | met routed, +568.7 ps at SS; the table crossing misses its 889 ps max delay by 153.4 ps | `runs/full-pass-frozen.rst`, a50428d |
| port budgets | tick 355, theo 400, reprice 485, AHB 1,000 ps | counted from the mean clock arrival; routed, `theo_series` misses by 363.4 ps at SS (48 of 197 outputs); clk port registers spread 129.3 ps from the mean against 44.45 | `runs/full-pass-frozen.rst`, a50428d |
| modes | func, shift at 100 MHz | both timed routed; shift setup meets except the table crossing, shift hold as func | `runs/full-pass-frozen.rst`, a50428d |
| throughput | 512 series in 256 cycles, a result accepted every cycle | 512 series in 256 cycles, 256 results accepted; with result series at random banks 256 in each of 8 sweeps | `test=workload`, 3478955 |
| tick latency | at most 16 cycles | 15 cycles | `test=workload`, 3478955 |
| queue order | both bounds sorted within 2 cycles | sorted at the end of the cycle after arrival | `test=queue`, 3478955 |
| SLVT share | at most 32% of cells | 9.5% of cells, 5.8% of area, routed (`scripts/slvt_share.tcl`) | `runs/full-pass-frozen.rst`, a50428d |
| size | about 50,000 cells (estimate) | 128,527 cells, 17,642 flops, 17,718 um2 of standard cells at synthesis; 21,111 um2 routed | `make synth`, 5ef79f9 |
| outline | 3:2, utilization 48% at freeze | frozen: core 279.504 x 186.300 um, placed cells at 48.1% of the free area (`scripts/check_floorplan.tcl`) | `runs/place-sequencer-fence.rst`, bea5a13 |
| layers | M1 to M7 | signals on M2 to M7, clocks on M4 to M7, supplies to M7; 31 of global-route overflow, detailed route clean, DRC and LVS pass | `runs/full-pass-frozen.rst`, a50428d |
| electrical | Liberty limits | 2,618 pins over the slew limit at SS, 33 over capacitance | `runs/full-pass-frozen.rst`, a50428d |
| static IR drop | 2% per rail, SRAMs at 3 mW | 0.71% on VDD, 0.94% on VSS; 127.5 mW on the workload's activity | `runs/full-pass-frozen.rst`, a50428d |
| scan | full scan, 16 chains | 17,636 scan flops in 16 chains (15 of 1,169 or 1,170 on `clk`, one of 95 on `hclk`); the scan flush passes on the final netlist | `runs/full-pass-frozen.rst`, a50428d |
| reset | no control output unknown after reset | four-state run passes on the synthesized and the final netlist | `runs/full-pass-frozen.rst`, a50428d |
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
report, frozen outline), each seen to fail on a bad input. The complete
sign-off run on the routed frozen design passes DRC, LVS, routing, IR drop,
power, equivalence, gate simulation and crossings.

Open, each in `signoff/pending`:

- routed timing misses by 632.0 ps (setup, SS) and 270.0 ps (hold, FF),
  with 2,618 slew and 33 capacitance misses: routed wires beside the north
  macro columns and on the clock tree run two to six times their placement
  estimate, and the flow has no repair after the global route yet (a trial
  of one reached -216.7 ps at the global route);
- the routed clock tree spreads 335.5 ps at SS, the clk port registers up
  to 129.3 ps from the mean, and two SRAMs are clocked late (their trunks
  now have repeaters, from a2d8b2e, not yet routed);
- the global route leaves 31 of overflow, which detailed routing clears;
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
floorplan`, `pdn`, `place`, `cts`, `global-route`, `route`, `finish`,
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
