# Gallatin-TU

Gallatin-TU is the theo updater of the options quoting ASIC. For every market
tick of one of its eight underlyings it moves each cached series from its
anchor by a second-order Taylor expansion in spot, vol and time, attaches a
third-order remainder bound, and queues the series whose bound exceeds the
underlying's tolerance for a full reprice. It holds 1,024 series records in
eight 256 x 128 SRAMs, computes two series per cycle in two lanes, and is
hardened as an ASAP7 macro at 1.125 GHz that the chip places 16 times.

![routed design at the frozen outline, run full-pass-ahb-ready](runs/full-pass-ahb-ready.png)

Routed design of run `full-pass-ahb-ready` (second detailed route, before
fill), standard cells coloured by unit: lane 0 red, lane 1 orange, rotator
blue, bank arbiter and write pool cyan, the banks' write-data registers
purple, reprice queue green, sweep sequencer olive, tick intake and
underlying table brown, AHB-Lite and table handshake pink, clock, repair
and other cells grey. The SRAMs are dark grey: the north group (banks 0
and 1) at the top left, the south group (banks 2 and 3) at the bottom
right.

The design is one flat level, `gallatin_tu`, so its flat timing is the
level's own timing. It is **not signed off**. The handed-off database is
that of run `full-pass-ahb-ready`, built from an empty `build/` in a clean
clone on twelve threads: synthesis to the first detailed route at commit
fcf18bd, the repair stage and everything after at ff357f9, and then `make
signoff SIGNOFF_FLAGS=--record RUN_NAME=full-pass-ahb-ready` (views,
complete sign-off run, project checks) at 984d4d4 on the same build
folder, whose content stamps matched. Its RTL is that of commit 2099b4f,
the current RTL. The sign-off run gives SIGNOFF FAIL: 26 checks pass,
slack is open on its pending row, and routing fails only on a stale
pending row, since the router left no marker (the row is removed). With
this commit's pending rows the same results read SIGNOFF OPEN. Every
setup miss is an input of the reprice result port at SS. The GDS, LEF,
Liberty, netlist, SPEF and SDC that `make views` writes name commit
984d4d4 and the run and carry these misses. The database is not an ECO
of an earlier one, and no ECO script or patch applies to it.

The RTL is frozen at commit 5ef79f9. From then on an RTL change needs a
reason from a report, a review or a failing test. Three changes have been
made since. Commit 5453b60 loads the result input register in every cycle
in place of a clock gate, because the worst setup endpoint of a sign-off
run lay at that gate's enable (`runs/full-pass-clock-first.rst`). Commit
d5d878c registers the AHB reset synchronizer's output once before the AHB
logic, so that the table request and the load enable of its access fields
take one stable decision at the first edge of an AHB reset
(`runs/full-pass-crossing.rst`, review finding A1). Commit 2099b4f forces
`hreadyout` high and `hresp` OKAY from the moment `hresetn` falls, which
the registered reset had delayed by one or two `hclk` edges (review
finding A4, `runs/full-pass-ahb-ready.rst`). The bench, coverage and mutants pass on all three
changes. The frozen outline is a core of 279.504 x
186.300 um in a die of 281.664 x 188.460 um (die_area_um2 53,082), which
puts the placed standard cells at 47.9% of the core left by the macros
(`scripts/frozen_outline.tcl`, run `place-freeze`).

The flow aims each SRAM at its own clock lead window and holds clock pins
to 42 ps at SS in the tree (`runs/sramlead.rst`), splits the write pool's
entry clock gates by register cluster before the tree
(`runs/gateenable.rst`), and in the global route gives the worst tenth of
the nets the layers of least resistance (`runs/grt-resistance-aware.rst`)
and repairs setup without removing buffers (`runs/grt-buffer-removal.rst`).
After the first detailed route a repair stage works on the extracted
wires: it hangs clock gates with late port registers one buffer up the
tree, gives registers and clock gates that miss setup delay buffers on
their clock pins, trims SRAM leads back into their windows and repairs
slew, setup and hold, and then every net is routed a second time
(`runs/full-pass-reroute.rst`, `runs/full-pass-skew.rst`), with the SDC
read again after its clock moves, since the port delays count from a
register that the moves can shift (`runs/full-pass-ahb-ready.rst`). The
floorplan keeps M3 0.1 um off the SRAMs' side edges, where the router had
left an M2 spacing marker. The ECO stage moves cells on failing paths to
SLVT.

## Targets and results

Figures name the run (a testbench run, or a record under `runs/`) and the
commit that made them. Routed figures come from the sign-off checks of the
complete `signoff run --record` in `make signoff` at commit 984d4d4 on the
database of run `full-pass-ahb-ready` (RTL 2099b4f) with extracted
parasitics, and from the project's checks on that database. The SRAM has
only a typical Liberty view, read at every corner, so timing, power and IR
drop are estimates.

| target | specification | result | run, commit |
|---|---|---|---|
| compute clock, setup at SS 0.63 V 100 C | 889 ps, 27 ps uncertainty, 5% OCV | **-28.8 ps** routed (11 of 36,564 endpoints, TNS -0.102 ns), every one an input of the reprice result port: `reprice_res_valid` into its ready register, and result series bits into lane 1's rotator compares (-18.1 to -0.3 ps) and two arbiter compares; every path inside the block meets; met at TT (+50.4 ps) and FF (+68.1 ps) | `runs/full-pass-ahb-ready.rst`, 984d4d4 |
| compute clock, hold at FF | 8 ps uncertainty | met, +10.8 ps at FF, +17.6 ps at SS and +19.2 ps at TT, in both modes | `runs/full-pass-ahb-ready.rst`, 984d4d4 |
| fabric clock | 2.0 ns | met routed in both modes; the table crossing meets its 889 ps max delay (+5.0 ps at SS) | `runs/full-pass-ahb-ready.rst`, 984d4d4 |
| port budgets | tick 355, theo 400, reprice 485, AHB 1,000 ps | counted from the mean clock arrival; **the reprice result inputs miss by 28.8 ps** at SS (the setup misses above); every other group meets at SS and FF (`scripts/port_slack.py`); clk port registers within -12.0 and +18.2 ps of the mean at SS and -15.2 and +8.7 ps at FF (`scripts/clock_report.tcl`, 30 ps); within 18.2 ps in sign-off (44.45) | `runs/full-pass-ahb-ready.rst`, 984d4d4 |
| modes | func, shift at 100 MHz | both timed routed; shift setup meets (+5.0 ps at SS, on the table crossing's max delay, as in func), shift hold as func | `runs/full-pass-ahb-ready.rst`, 984d4d4 |
| throughput | 512 series in 256 cycles, a result accepted every cycle | 512 series in 256 cycles, 256 results accepted; with result series at random banks 256 in each of 8 sweeps | `test=workload`, 984d4d4 |
| tick latency | at most 16 cycles | 15 cycles | `test=workload`, 984d4d4 |
| queue order | both bounds sorted within 2 cycles | sorted at the end of the cycle after arrival | `test=queue`, 984d4d4 |
| SLVT share | at most 32% of cells | 8.3% of cells, 5.1% of area, routed (`scripts/slvt_share.tcl`) | `runs/full-pass-ahb-ready.rst`, 984d4d4 |
| size | about 50,000 cells (estimate); planned 100,000 in the locked limits, 128,521 at `LANES` = 2 in the specification (Size) | 128,542 cells, 17,643 flops, 17,716 um2 of standard cells at synthesis, within the size check's 150,000; 21,660 um2 of cells routed | `runs/full-pass-ahb-ready.rst`, 984d4d4 |
| outline | 3:2, utilization 48% at freeze | frozen: core 279.504 x 186.300 um, placed cells at 48.1% of the free area on the flow's placement, as CI builds it (`scripts/check_floorplan.tcl`) | `runs/ci-place-stage.rst`, 1e4028c |
| layers | M1 to M7 | signals on M2 to M7, clocks on M4 to M7, supplies to M7; no global-route overflow; no marker after either detailed route, and sign-off's routing check finds no violation; DRC and LVS pass | `runs/full-pass-ahb-ready.rst`, 984d4d4 |
| electrical | Liberty limits | no pin over a slew or capacitance limit at any corner (worst slew 309.9 ps against 320 at SS); neither the Liberty nor the SDC limits fanout; clock slew 46.5 ps at TT (60) | `runs/full-pass-ahb-ready.rst`, 984d4d4 |
| static IR drop | 2% per rail, SRAMs at 3 mW | 1.22% worst rail (8.51 mV on VDD; VSS 1.16%), at the delay buffers of the `clk` tree's root; 133.9 mW on the workload's activity | `runs/full-pass-ahb-ready.rst`, 984d4d4 |
| scan | full scan, 16 chains | 17,637 scan flops in 16 chains (15 of 1,169 or 1,170 on `clk`, one of 96 on `hclk`); the scan flush passes on the final netlist | `runs/full-pass-ahb-ready.rst`, 984d4d4 |
| reset | no control output unknown after reset | four-state run passes on the synthesized and the final netlist; `make reset-edge` passes on the RTL (600 trials) | `runs/full-pass-ahb-ready.rst`, 984d4d4 |
| coverage | 90% of lines and branches | 100% of lines, 100% of branches (one exclusion, with its reason) | `signoff --only coverage`, 984d4d4 |

## Status

Closed: the specification and interface, the reference model and two
ordering models in Murphi, the complete RTL at full size with `LANES` = 2
(frozen), the self-checking testbench (all twelve runs pass, and again in
a second build whose probes check the clock-gate and SRAM enables), coverage
(in CI from the freeze), the `mutants` check (PASS, 30 of 30 and 20 of 20
control mutants caught; three of the control mutants are caught only by the
second build, which a release run does not count, so it reads 17 of 20
there), the reset-edge test of the table crossing, synthesis, constraints
for both modes, the open-band floorplan with the queue's region and the
sequencer's fence, the frozen outline, power grid, placement, clock tree,
global and detailed routing, the repair stage and second detailed route,
the ECO stage, finishing, GDS and the hand-off views, and the project's
own checks (scan flush, four-state reset, SLVT share, clock report, frozen
outline, floorplan, view checks), each seen to fail on a bad input. The
planned size is corrected to the synthesized 128,521 cells in the
specification (Size), and the size check passes on it. The sign-off checks on the database of run
`full-pass-ahb-ready` pass DRC, LVS, routing, IR drop, power, equivalence,
gate simulation, crossings, clocks, electrical rules and the goals, and
meet setup at TT and FF and hold at every corner in both modes. The
project's checks on it (scan flush, four-state reset on both netlists,
SLVT share, the four Liberty views and the LEF) pass but for the clock
report at SS.

Open, each in `signoff/pending`:

- routed setup misses at SS by 28.8 ps on 11 endpoints (met at TT and FF),
  every one an input of the reprice result port: the pins are on the east
  edge and the ready register and lane 1's rotator compares about 210 to
  240 um west of them, which the 485 ps budget does not leave time to
  cross; the gate split, clock delay buffers at registers and gates, and
  the global route's resistance-aware layers are the attempts made (they
  closed the write pool's entry gate enables), and registering the result
  inputs by the pins, an RTL change, is not made;
- in the clock report at SS, four SRAMs outside the lead windows derived
  on an earlier run, while sign-off and `make sram-slack` find every
  SRAM path of this database with positive slack at SS and FF (estimates,
  from the SRAM's typical-only Liberty);
- the lane fences shape global placement only.

Open without a pending row, found by reading or by a probe outside the
testbench, and not shown by a failing test:

- at power-up the first `hclk` edge finds the AHB logic's registers in
  their power-up state, and with its registered reset copies and address
  phase register all at 1, `hreadyout` is low at that edge (RTL bench runs
  from all ones and from one of four random starts); the testbench does
  not judge the first `hclk` edge of a run;
- a tick accepted in the cycle of a write that sets its underlying's
  enable bit starts a sweep in the RTL, which checks the bit in the intake
  cycle only, while the reference model drops it as a tick for a clear
  enable bit; seen in the same simulation;
- the testbench does not check which sweep takes a reserved slot: it
  fails only a reserved slot that issues nothing while a sweep has waited
  24 cycles or more;
- the testbench holds `rst_n` low for 8 `clk` plus 4 `hclk` cycles, which
  at `clk` periods above 1.333 ns is shorter than the specification's 14
  `clk` cycles; it runs only at the rated 889 ps;
- the flow does not repeat exactly at a pinned thread count: an earlier
  build of the same flow inputs on another machine, whose database was
  lost with that machine, inserted 2,940 hold buffers at the tree (3,042
  here) and ended at -53.7 ps at SS with hold met
  (`runs/full-pass-crossing.rst`).

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | function, formats, arithmetic, pipeline, ordering rules, resets, clocking |
| `doc/interface.rst` | ports, registers and the outcome wherever requests meet |
| `doc/design_review.rst` | review findings, their fixes and the tests that cover them |
| `doc/floorplan.rst` | outline, macro and pin placement, fences, power grid, scan chains, clock tree, routing |
| `doc/integration.rst` | abstract, supplies and drop budget, clocks, port timing, resets, scan, and the hand-off views with their provenance and limits, for the chip that places the block |
| `model/README.rst`, `model/murphi/README.rst` | reference model and ordering models |
| `runs/` | run table (`runs/runs.csv`) and a record of each run that decided something |

## Building and testing

The test command, run by `.ci/run` on every landing, is

    make -j2 --output-sync=target ci

It runs `signoff run signoff/gallatin_tu.toml --only lock,design,bench`,
then `--only coverage` and `--only mutants`, the reset-edge test, the flow through the
placement stage (`make place` after synthesis, floorplan and power grid,
with repair and legalization), `signoff run --early` on the placed database
`3_place.odb`, and the floorplan check on the same database. That is the
database on which the outline was frozen, so the check's utilization is
the frozen quantity (48.0% to 48.1%). The two jobs run the sign-off checks
of the RTL beside the flow. From a clean clone with an empty HOME it passed
in 851 s on a machine with nothing else running (a683701), in 676 to 889 s
pinned to six to nine cores beside a layout run, and in 1,040 s pinned to
three cores beside one (d95bf36). Pinned to three to five cores beside a
detailed route, or beside the placement and clock tree of run
`full-pass-crossing` (89beb39), it took 1,221, 1,368 and 1,464 s, over the
20 minutes aimed at. From a clean clone of 43c0ab8, pinned to nine cores
beside that run's last sign-off check and project checks, it passed in
1,001 s. Beside run `full-pass-ahb-ready`, it passed in 1,285 s on seven
cores during the placement (9fff13a) and in 1,812 s on four cores during
the second detailed route (55a840b), both over the 20 minutes. Pinned to
twelve cores with no layout run beside it, 20a0705 passed in 1,040 s.
`runs/ci-place-stage.rst` has the earlier timings.
The clones stood outside the project's own folder, so the lock check had
nothing to compare and read N/A.

Other targets: `make synth`, the layout stages in flow order (`make
floorplan`, `pdn`, `place`, `cts`, `global-route`, `route`, `repair`,
`reroute`, `eco`, `finish`, `gds`), `make views` (GDS, netlist, LEF abstract, Liberty of each mode
at SS and FF, SPEF at SS and FF, and the SDC of each mode, under
`build/pnr/views/`, each naming the commit and `RUN_NAME`, the Liberty's
port arcs set to flat timing), `make
-k view-checks` (the Liberty against flat timing, the LEF against the GDS), `make
signoff` (everything to GDS and views, then the complete `signoff run`
and the project's own checks on the final database; it takes hours, and
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`),
`make check-floorplan`, `make layout-picture`, `make route-picture`,
`make model` (the Murphi ordering models, outside CI; needs the Debian package `rumur`),
`make model-test` and `make cases` (reference model tests and the
arithmetic vectors in `tests/cases/`), and the project's own checks
`make reset-edge` (the table crossing at an AHB reset's first edge, on the
RTL), `scan-flush`, `reset-x`, `slvt-share` and `clock-report`
(`mk/checks.mk`), and `make sram-slack`, which derives the SRAM clock lead
windows from a routed database. Results go to `build/`, which is not
committed. A stage reruns only when the content of its inputs changes.

## Tools

The project needs the tools of the machine image: the `signoff` command
(the project's sign-off; only SIGNOFF PASS is signed off), Yosys with
read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, Python 3.11, GNU
make, and `rumur` from Debian for `make model`.
