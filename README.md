# Gallatin-TU

Gallatin-TU is the theo updater of the options quoting ASIC. For every market
tick of one of its eight underlyings it moves each cached series from its
anchor by a second-order Taylor expansion in spot, vol and time, attaches a
third-order remainder bound, and queues the series whose bound exceeds the
underlying's tolerance for a full reprice. It holds 1,024 series records in
eight 256 x 128 SRAMs, computes two series per cycle in two lanes, and is
hardened as an ASAP7 macro at 1.125 GHz that the chip places 16 times.

![routed design at the frozen outline, RTL 5453b60](runs/full-pass-layers.png)

Routed design of run `full-pass-layers` (second detailed route, before fill), standard cells coloured by
unit: lane 0 red, lane 1 orange, rotator blue, bank arbiter and write pool
cyan, the banks' write-data registers purple, reprice queue green, sweep
sequencer olive, tick intake and underlying table brown, AHB-Lite and
table handshake pink, clock, repair and other cells grey. The SRAMs are
dark grey: the north group (banks 0 and 1) at the top left, the south group
(banks 2 and 3) at the bottom right.

The design is one flat level, `gallatin_tu`, so its flat timing is the
level's own timing. It is **not signed off**. The design has been routed
at the frozen outline eight times. The latest database, run
`full-pass-layers`, was built by `make signoff SIGNOFF_FLAGS=--record`
from a clean clone, and its complete sign-off run gives SIGNOFF FAIL: 26
checks pass, routing and LVS among them (no router marker), setup is open
on its pending row (-30.7 ps at SS on 11 endpoints, met at TT and FF), and
electrical rules fail on one scan input pin 2.7 ps over the slew limit,
now on a pending row of its own. Hold meets at every corner. The
project's checks pass but for the clock report at SS (one port register
+36.0 ps against 30, two SRAM lead windows). The GDS, LEF, Liberty,
netlist, SPEF and SDC that `make views` builds name their commit and run
and carry its misses. The Liberty views' port arcs are set to flat timing
at the SDC's load.

The flow aims each SRAM at its own lead window and holds clock pins to
42 ps at SS for the 60 ps limit at TT in the tree (`runs/sramlead.rst`),
repairs setup at the global route without removing buffers
(`runs/grt-buffer-removal.rst`), and splits the write pool's entry clock
gates by register cluster before the tree (`runs/gateenable.rst`). After
the first detailed route it repairs slew, setup and hold on the extracted
wires and routes every net a second time (`runs/full-pass-reroute.rst`).
Run `full-pass-reroute` took the database of run `full-pass-gate-split`
through those two stages: hold at FF went from -18.1 ps to met, slew from
25 pins to none, setup at SS from -89.9 to -86.4 ps (TNS -5.42 to
-2.43 ns), and the four early port registers into the bar. The routers of
both runs left markers in the same spot near x = 94, y = 95 um. The
global route stage stops on any overflow that an incremental route leaves.

Since run `full-pass-reroute` the global route gives the worst tenth of
the nets by slack the layers of least resistance, which took the worst
slack on the global route of the same tree from -54.7 to -11.9 ps after
repair (`runs/grt-resistance-aware.rst`); a 7 x 7 um placement blockage
keeps cells out of the router's spot; and the repair stage gives port
registers that miss setup a clock delay buffer within the port window
(`runs/repair-setup-skew.rst`), and repairs setup there with a 10 ps
margin. Run `full-pass-layers`, a `make signoff` from a clean clone with
these changes, met setup on the global route after repair, and both its
detailed routes stayed clear of the old spot; the second ended with no
violation. On the flow's own extraction it ends at -30.7 ps at SS (TNS
-0.1 ns), in the write pool's entry 6 clock gate enables and bank 1's data
selects; the compares behind the result series port meet
(`runs/full-pass-layers.rst`). The sign-off then put the worst at
-30.7 ps too.

Run `full-pass-skew` took the first detailed route of run
`full-pass-layers` through a new repair stage (d111338) and every stage
after it, with `make signoff` in a checkout whose `build/` held the copied
stages. The repair stage now hangs clock gates with late port registers
one buffer up the tree, gives registers and clock gates that miss setup
delay buffers on their clock pins where their own outputs allow, trims
the SRAMs' clock leads back into their windows, and repairs slew with a
20% margin. Its complete sign-off gives SIGNOFF OPEN (26 checks pass,
slack and electrical open on their pending rows): bank 1's data
selects and the clock report's SRAM windows and lane 0 outputs are
mended, but setup misses by 32.2 ps at SS at another of the pool's entry
gates, hold misses by 2.5 ps at FF on two scan inputs, one clock gate
enable is 7.5 ps over the slew limit, and one arbiter compare lies 30.8 ps
after the mean (`runs/full-pass-skew.rst`). It is not better on every
count, so the table below keeps run `full-pass-layers`.

The RTL is frozen at commit 5ef79f9. From then on an RTL change needs a
reason from a report, a review or a failing test. Two changes have been made
since. Commit 5453b60 loads the result input register in every cycle in
place of a clock gate, because the sign-off setup report of run
`full-pass-clock-first` had its worst endpoint (-393.8 ps) at that gate's
enable. Commit d5d878c registers the AHB reset synchronizer's output once
before the AHB logic, because at the first edge of an AHB reset the table
request and the load enable of its access fields sampled a signal that
changed with the pin, so the compute side could apply a stale or mixed
table write. The reset-edge test (`make reset-edge`, in CI) fails on the
RTL before it (105 writes other than the one in flight over 200 trials)
and passes on it. The bench, coverage and mutants pass on both changes.
Every routed figure below is of RTL 5453b60. The frozen
outline is a
core of 279.504 x 186.300 um in a die of 281.664 x 188.460 um
(die_area_um2 53,082), which puts the placed standard cells at 47.9% of the
core left by the macros (`scripts/frozen_outline.tcl`, run `place-freeze`).

## Targets and results

Figures name the run (a testbench run, or a record under `runs/`) and the
commit of the flow that made them. Routed figures come from the sign-off
checks of the complete `signoff run --record` on the database of run
`full-pass-layers` (RTL 5453b60; built by `make signoff` from a clean clone
of da6d8a0, whose flow inputs up to the first detailed route are those of
95a90e7; the repair stage from 95a90e7; signed off at 7d5780f) with
extracted parasitics, and from the project's checks on that database. The SRAM has only a typical Liberty view, read at every
corner, so timing, power and IR drop are estimates.

| target | specification | result | run, commit |
|---|---|---|---|
| compute clock, setup at SS 0.63 V 100 C | 889 ps, 27 ps uncertainty, 5% OCV | **-30.7 ps** routed (11 of 36,562 endpoints, TNS -0.134 ns; the write pool's entry clock gate enables and bank 1's data selects, all launched by the arbiter's compares; three compares behind the result series port by under 1 ps); met at TT (+62.2 ps) and FF (+93.2 ps); -86.4 ps in run `full-pass-reroute` | `runs/full-pass-layers.rst`, 95a90e7 |
| compute clock, hold at FF | 8 ps uncertainty | met routed at SS, TT and FF in both modes (+3.4 ps at FF) | `runs/full-pass-layers.rst`, 95a90e7 |
| fabric clock | 2.0 ns | met routed in both modes; the table crossing meets its 889 ps max delay | `runs/full-pass-layers.rst`, 95a90e7 |
| port budgets | tick 355, theo 400, reprice 485, AHB 1,000 ps | counted from the mean clock arrival; **the result series input misses by 0.9 ps** at SS (-86.4 ps in run `full-pass-reroute`); every other group meets at SS and FF (`scripts/port_slack.py`); clk port registers within -9.7 and **+36.0 ps** of the mean at SS (`scripts/clock_report.tcl`, 30 ps), within 36.0 ps in sign-off (44.45) | `runs/full-pass-layers.rst`, 95a90e7 |
| modes | func, shift at 100 MHz | both timed routed; shift setup meets (+8.4 ps at SS), shift hold as func | `runs/full-pass-layers.rst`, 95a90e7 |
| throughput | 512 series in 256 cycles, a result accepted every cycle | 512 series in 256 cycles, 256 results accepted; with result series at random banks 256 in each of 8 sweeps | `test=workload`, 5453b60 |
| tick latency | at most 16 cycles | 15 cycles | `test=workload`, 5453b60 |
| queue order | both bounds sorted within 2 cycles | sorted at the end of the cycle after arrival | `test=queue`, 5453b60 |
| SLVT share | at most 32% of cells | 9.0% of cells, 5.5% of area, routed (`scripts/slvt_share.tcl`) | `runs/full-pass-layers.rst`, 95a90e7 |
| size | about 50,000 cells (estimate); planned 100,000 in the locked limits, 128,521 at `LANES` = 2 in the specification (Size) | 128,521 cells, 17,642 flops, 17,716 um2 of standard cells at synthesis, within the size check's 150,000; 21,244 um2 of cells routed | `make synth`, 1e4028c (RTL 5453b60); `runs/full-pass-layers.rst`, 95a90e7 |
| outline | 3:2, utilization 48% at freeze | frozen: core 279.504 x 186.300 um, placed cells at 48.1% of the free area on the flow's placement, as CI builds it (`scripts/check_floorplan.tcl`) | `runs/ci-place-stage.rst`, 1e4028c |
| layers | M1 to M7 | signals on M2 to M7, clocks on M4 to M7, supplies to M7; no global-route overflow; no router marker after the second route; DRC and LVS pass | `runs/full-pass-layers.rst`, 95a90e7 |
| electrical | Liberty limits | **1 pin over the slew limit** at SS (a scan input at 322.7 ps against 320); capacitance met; clock slew met (50.5 ps) at TT | `runs/full-pass-layers.rst`, 95a90e7 |
| static IR drop | 2% per rail, SRAMs at 3 mW | 0.76% worst rail (5.31 mV); 131.5 mW on the workload's activity | `runs/full-pass-layers.rst`, 95a90e7 |
| scan | full scan, 16 chains | 17,636 scan flops in 16 chains (15 of 1,169 or 1,170 on `clk`, one of 95 on `hclk`); the scan flush passes on the final netlist | `runs/full-pass-layers.rst`, 95a90e7 |
| reset | no control output unknown after reset | four-state run passes on the synthesized and the final netlist | `runs/full-pass-layers.rst`, 95a90e7 |
| coverage | 90% of lines and branches | 100% of lines, 100% of branches (one exclusion, with its reason) | `signoff --only coverage`, 5453b60 |

## Status

Closed: the specification and interface, the reference model and two
ordering models in Murphi, the complete RTL at full size with `LANES` = 2
(frozen), the self-checking testbench (all twelve runs pass, and again in
a second build whose probes check the clock-gate and SRAM enables), coverage
(in CI from the freeze), the `mutants` check (PASS, 30 of 30 and 20 of 20
control mutants caught; three of the control mutants are caught only by the
second build, which a release run does not count, so it reads 17 of 20
there),
synthesis, constraints for both modes, the open-band floorplan with the
queue's region and the sequencer's fence, the frozen outline, power grid, placement, clock tree,
global and detailed routing, the repair stage and second detailed route, the ECO stage, finishing, GDS and the hand-off views, and the
project's own checks (scan flush, four-state reset, SLVT share, clock
report, frozen outline, floorplan), each seen to fail on a bad input. The
planned size is corrected to the synthesized 128,521 cells in the
specification (Size), and the size check passes on it. The sign-off
checks on the latest routed database (run `full-pass-layers`) pass
routing, DRC, LVS, IR drop, power, equivalence, gate simulation,
crossings, clocks and the goals, and meet hold at every corner. The
project's checks on it pass but for the clock report at SS.

Open, each in `signoff/pending`:

- routed setup misses at SS by 30.7 ps on 11 endpoints in run
  `full-pass-layers` (sign-off; met at TT and FF), at the write pool's
  entry clock gate enables and bank 1's data selects, all launched by the
  arbiter's compares, which are port registers drawn late to the mean
  clock arrival; clock delay buffers in the repair stage (run
  `full-pass-skew`) left -32.2 ps at another entry gate, so registering
  the series by the pins, an RTL change not made, is the attempt left;
- one pin over the slew limit at SS (a scan input at 322.7 ps in run
  `full-pass-layers`, a clock gate enable at 327.5 ps in run
  `full-pass-skew`);
- in the clock report at SS, one port register 36.0 ps after the mean
  (30 ps), and two SRAMs leading by more than the windows of run
  `full-pass-reroute` allow (estimates, from the SRAM's typical-only
  Liberty); in run `full-pass-skew` the SRAMs are inside their windows
  and one compare lies 30.8 ps after the mean;
- hold at FF, met in run `full-pass-layers`, misses by 2.5 ps on two scan
  inputs in run `full-pass-skew`; the repair stage's hold margin is now
  12 ps, not yet run;
- the lane fences shape global placement only.

Open without a pending row, found by reading and not shown by a failing
test:

- until the AHB logic's registered reset asserts, one or two `hclk` edges
  after `hresetn` falls, `hreadyout` and `hresp` keep their normal values
  (review finding A4 in `doc/design_review.rst`);
- the reference model gives a reserved slot to the sweep that has waited
  longest and, when that sweep has no series left, goes round robin over
  all sweeps, where the RTL goes round robin over the starved sweeps only;
  the testbench does not compare the grant order with the model;
- the testbench holds `rst_n` low for 8 `clk` plus 4 `hclk` cycles, which
  at `clk` periods above 1.333 ns is shorter than the specification's 14
  `clk` cycles; it runs only at the rated 889 ps.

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
of the RTL beside the flow. From a clean clone of a683701 with an empty
HOME, on a machine with nothing else running, it passed in 851 s. From a
clean clone of 2a624fa, pinned to five cores while a detailed route and an
ECO route ran on the rest of the machine, it took 1,368 s, and from a
clean clone of d83675c, pinned to three cores beside a detailed route and
a trial run, 1,221 s, both over the 20 minutes aimed at. From a clean
clone of 51e27c7, pinned to six cores beside a detailed route, it passed
in 850 s, and from one of 44dcd77, pinned to seven cores beside a detailed
route and the views' checks, in 889 s, and from one of 4ee9d92 alone on
the machine in 922 s, and from clean clones of da6d8a0, 5963578 and e28ed15, pinned to seven to nine cores beside the layout run `full-pass-layers`, in 792, 676 and 703 s, and from clean clones of 505e2dc and d111338, pinned to seven cores beside the layout run `full-pass-skew`, in 738 and 709 s, and from ones of 468f586 and 8d4e4da, pinned to seven cores beside its sign-off and project checks, in 833 and 801 s, and from one of d95bf36, pinned to three cores beside the layout run `full-pass-crossing`, in 1,040 s (`runs/ci-place-stage.rst` has the earlier timings). The
clones stood outside the project's own folder, so the lock check had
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
