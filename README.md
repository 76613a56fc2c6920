# Gallatin-TU

Gallatin-TU is the theo updater of the options quoting ASIC. For every market
tick of one of its eight underlyings it moves each cached series from its
anchor by a second-order Taylor expansion in spot, vol and time, attaches a
third-order remainder bound, and queues the series whose bound exceeds the
underlying's tolerance for a full reprice. It holds 1,024 series records in
eight 256 x 128 SRAMs, computes two series per cycle in two lanes, and is
hardened as an ASAP7 macro at 1.125 GHz that the chip places 16 times.

![routed design at the frozen outline, run ready-beside-pins](runs/ready-beside-pins.png)

Routed design of run `ready-beside-pins` (after the late ECO stage, before
fill, drawn by the commands of `make route-picture`), standard cells coloured by unit: lane 0 red, lane 1 orange, rotator
blue, bank arbiter and write pool cyan, the banks' write-data registers
purple, reprice queue green, sweep sequencer olive, tick intake and
underlying table brown, AHB-Lite and table handshake pink, clock, repair
and other cells grey. The SRAMs are dark grey: the north group (banks 0
and 1) at the top left, the south group (banks 2 and 3) at the bottom
right.

The design is one flat level, `gallatin_tu`, so its flat timing is the
level's own timing. It is **not signed off**. The database that the flow
builds is that of run `ready-beside-pins` (`runs/ready-beside-pins.rst`):
`make gds` in a clean clone of commit 240532c with an empty `build/` on
twelve routing threads, then, in the same clone at commit 16551b4, whose
flow inputs are the same, `make views RUN_NAME=ready-beside-pins` and
`signoff run --record` side by side, and the other project checks in a
second clean clone of 16551b4 on a copy of the finished build folder. Its
final netlist holds the current RTL (bba88b1). The
sign-off run gives SIGNOFF OPEN: 27 checks pass, and slack and crossings
are open on their pending rows. `reprice_res_ready` meets its budget at
SS by 95.2 ps (-6.6 ps in run `clean-checkout`), but setup at SS misses
by 28.7 ps on `reprice_res_series[1]` into the two lanes' bit 1 compare
registers, worse than the -21.6 ps of run `clean-checkout`, and crossings
is open because the AHB reset synchronizer's first stage feeds
`hreadyout`. Hold is met in both modes at every corner, and setup at TT
and FF. Of the project's checks, the clock report fails on a port
register and on SRAM lead windows. The views name
commit 16551b4 and the run. The layout's netlist is synthesized from the
RTL of commit 2099b4f (`flow/layout_base.patch`), and the netlist ECO
stage adds the AHB reset term that the later RTL holds.

The RTL is frozen at commit 5ef79f9. From then on an RTL change needs a
reason from a report, a review or a failing test. Four changes have been
made since. Commit 5453b60 loads the result input register in every cycle
in place of a clock gate, because the worst setup endpoint of a sign-off
run lay at that gate's enable (`runs/full-pass-clock-first.rst`). Commit
d5d878c registers the AHB reset synchronizer's output once before the AHB
logic, so that the table request and the load enable of its access fields
take one stable decision at the first edge of an AHB reset
(`runs/full-pass-crossing.rst`, review finding A1). Commit 2099b4f forces
`hreadyout` high and `hresp` OKAY from the moment `hresetn` falls, which
the registered reset had delayed by one or two `hclk` edges (review
finding A4, `runs/full-pass-ahb-ready.rst`). Commit bba88b1 forces
`hreadyout` high from the AHB reset synchronizer's first stage, which the
pin sets at once, so that it is high at every `hclk` edge with `hresetn`
low, the first edge of a power-on reset included, whatever the registers
powered up in (review finding A4, `runs/ahb-reset-eco.rst`,
`runs/ahb-port-buffer.rst`). The bench,
coverage and mutants pass on all four changes. The frozen outline is a core of 279.504 x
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
SLVT. Changes of cells and connections are made before the second
detailed route, by the netlist ECO stage (`flow/netlist_eco.tcl`) on the
repair stage's database, whose signal wires are removed: it adds the AHB
reset term of commit bba88b1, which the layout's netlist lacks, since that
netlist is synthesized from the RTL with the term taken back out
(`flow/layout_base.patch`), as an OR2 ahead of the port's output buffer,
grows the result input buffers to BUFx12f, and clones a lane's result
series compare beside those of its registers that lie more than 30 um away
when they are left within 50 ps of failing at SS as placed. The placement
stage puts the result port's two ready registers, and the gates from
`reprice_res_valid` to them, beside the port's pins after global placement,
so that neither the valid's path in nor the ready's path out crosses the
core (Gallatin-TU floorplan, Placement fences). Up to commit 05849fb the
netlist ECO stage moved the port's ready register instead, onto the gate
that drives its next state's latest input; that script is kept outside the
build as `eco/ready_register_move.tcl` and runs only in the netlist ECO
stage of that commit. The late ECO
stage (`flow/late_eco.tcl`) then swaps threshold voltages in the routed
database, which keeps every wire, and runs no detailed route: SLVT on the
result input paths within 10 ps and on every path within 3 ps at SS, and
RVT clock delay buffers for a later clock at result input registers within
3 ps (`runs/ahb-reset-eco.rst`, `runs/ahb-port-buffer.rst`,
`runs/ahb-port-skew.rst`, in which the late ECO stage still made the other
changes and routed them, and `runs/ready-beside-pins.rst`).

## Targets and results

Figures name the run (a testbench run, or a record under `runs/`) and the
commit that made them. Routed figures come from the sign-off checks of the
complete `signoff run --record` at commit 16551b4 on the database of run
`ready-beside-pins` (RTL bba88b1), built by `make` from a clean checkout, with
extracted parasitics, and from the project's checks on that database in
clean clones of the same commit. The SRAM has
only a typical Liberty view, read at every corner, so timing, power and IR
drop are estimates.

| target | specification | result | run, commit |
|---|---|---|---|
| compute clock, setup at SS 0.63 V 100 C | 889 ps, 27 ps uncertainty, 5% OCV | **missed** routed, -28.7 ps at SS (`rotator.lane[0].slice[5].same[1]_reg` from `reprice_res_series[1]`; 19 of 36,564 endpoints miss, by 213 ps in all, 18 of them behind `reprice_res_series[1]`; pending), +42.5 ps at TT and +81.7 ps at FF | `runs/ready-beside-pins.rst`, 16551b4 |
| compute clock, hold at FF | 8 ps uncertainty | met, +6.2 ps at FF, +6.5 ps at SS and +6.1 ps at TT, in both modes | `runs/ready-beside-pins.rst`, 16551b4 |
| fabric clock | 2.0 ns | met routed in both modes; the table crossing meets its 889 ps max delay (+12.0 ps at SS) | `runs/ready-beside-pins.rst`, 16551b4 |
| port budgets | tick 355, theo 400, reprice 485, AHB 1,000 ps | counted from the mean clock arrival; `reprice_res_ready` meets, +95.2 ps at SS; **the reprice result inputs miss by 28.7 ps at SS** (the setup row above) and meet at TT and FF; every other output and input meets; clk port registers within -13.8 and **+33.3 ps** of the mean at SS (`scripts/clock_report.tcl`, 30 ps; pending) and -18.1 and +8.6 ps at FF; within 33.3 ps in sign-off (44.45) | `runs/ready-beside-pins.rst`, 16551b4 |
| modes | func, shift at 100 MHz | both timed routed; shift setup meets (+12.0 ps at SS, on the table crossing's max delay, as in func), shift hold as func | `runs/ready-beside-pins.rst`, 16551b4 |
| throughput | 512 series in 256 cycles, a result accepted every cycle | 512 series in 256 cycles, 256 results accepted; with result series at random banks 256 in each of 8 sweeps | `test=workload`, 16551b4 |
| tick latency | at most 16 cycles | 15 cycles | `test=workload`, 16551b4 |
| queue order | both bounds sorted within 2 cycles | sorted at the end of the cycle after arrival; full-queue pairs of both lanes with no pop checked in every class (`runs/queue-full-pairs.rst`) | `test=queue`, 16551b4 |
| SLVT share | at most 32% of cells | 8.5% of cells, 5.3% of area, routed (`scripts/slvt_share.tcl`) | `runs/ready-beside-pins.rst`, 16551b4 |
| size | about 50,000 cells (estimate); planned 100,000 in the locked limits, 128,521 at `LANES` = 2 in the specification (Size) | 128,543 cells, 17,643 flops, 17,716 um2 of standard cells at synthesis of the current RTL, within the size check's 150,000; 21,626 um2 of cells routed | `runs/ready-beside-pins.rst`, 16551b4 |
| outline | 3:2, utilization 48% at freeze | frozen: core 279.504 x 186.300 um, placed cells at 48.1% of the free area on the flow's placement, as CI builds it (`scripts/check_floorplan.tcl`) | `runs/ci-place-stage.rst`, 1e4028c |
| layers | M1 to M7 | signals on M2 to M7, clocks on M4 to M7, supplies to M7; no global-route overflow; no violation after either detailed route, and sign-off's routing check finds no violation; DRC and LVS pass | `runs/ready-beside-pins.rst`, 16551b4 |
| electrical | Liberty limits | sign-off's electrical check passes: no pin over a slew or capacitance limit at any corner, every port meets a buffer; neither the Liberty nor the SDC limits fanout; clock slew 42.3 ps at TT (60) | `runs/ready-beside-pins.rst`, 16551b4 |
| static IR drop | 2% per rail, SRAMs at 3 mW | 1.12% worst rail (7.86 mV on VSS; VDD 1.07%), at the delay buffers of the `clk` tree's root; 132.9 mW on the workload's activity | `runs/ready-beside-pins.rst`, 16551b4 |
| scan | full scan, 16 chains | 16 chains (15 of 1,169 or 1,170 flops on `clk`, one of 96 on `hclk`); the scan flush passes on the final netlist | `runs/ready-beside-pins.rst`, 16551b4 |
| reset | no control output unknown after reset; `hreadyout` high at every `hclk` edge with `hresetn` low | four-state run passes on the synthesized and the final netlist (666 samples each); every bench run judges `hreadyout` at each edge with `hresetn` low, the first included, and passes on the RTL and, without delays, on both netlists; `make reset-edge` passes on the RTL (600 trials and 45 power-ups from all ones and random states); **the AHB reset synchronizer's first stage feeds `hreadyout`**, which the crossings check fails (pending) | `runs/ready-beside-pins.rst`, 16551b4 |
| coverage | 90% of lines and branches | 100% of lines, 100% of branches (one exclusion, with its reason) | `signoff run --record`, 16551b4 |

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
global and detailed routing, the repair stage, the netlist ECO stage and
second detailed route, the ECO stage, the late ECO stage, finishing, GDS and the hand-off views, and the project's
own checks (scan flush, four-state reset, SLVT share, clock report, frozen
outline, floorplan, view checks), each seen to fail on a bad input. The
planned size is corrected to the synthesized 128,521 cells in the
specification (Size), and the size check passes on it. The complete sign-off run on the database of run
`ready-beside-pins` gives SIGNOFF OPEN with 27 checks passing: DRC, LVS,
routing, IR drop, power, electrical, equivalence, the RTL check, gate
simulation, clocks, frozen and the goals pass, hold is met at every corner
in both modes, and setup at TT and FF; slack is open on setup at SS
(-28.7 ps) and crossings on its row. The project's checks on it (scan
flush, four-state reset on both netlists, SLVT share, the four Liberty
views and the LEF) pass, and the clock report fails at SS on a port
register (+33.3 ps against 30) and two SRAM lead windows, and at FF on one.

Open, each in `signoff/pending`:

- the AHB reset synchronizer's first stage feeds `hreadyout` as well as
  the second stage, so a release of `hresetn` inside its recovery window
  could leave `hreadyout` unresolved for a cycle (crossings check); a term
  from the pin itself is not tried, and by the check's rule for resets,
  that the raw reset reaches only synchronizer chains, it would fail too;
- setup at SS in run `ready-beside-pins`: -28.7 ps on
  `reprice_res_series[1]` into lane 0's and lane 1's bit 1 compare
  registers, which it reaches through 225 ps of buffered wire from the
  east pins, after the late ECO stage has given those registers every
  later clock that it can; the compares would need to lie nearer the pins,
  or the input be registered beside them, and neither was tried; this is
  worse than the -21.6 ps of run `clean-checkout`;
- in the clock report at SS, a result compare register 33.3 ps after the
  mean arrival (30 ps), given its later clock by the late ECO stage;
- in the clock report, two SRAMs outside the lead windows derived on an
  earlier run at SS and one at FF, while sign-off's timing finds no SRAM
  path among its misses (estimates, from the SRAM's typical-only
  Liberty);
- the lane fences shape global placement only.

Open without a pending row, found by reading or by a probe outside the
testbench, and not shown by a failing test:

- a transfer captured at the first `hclk` edge after `hresetn` rises is
  held only if the synchronizer's first stage clears at that edge; if the
  pin rises inside that stage's recovery window, the stage clears one edge
  later, and the transfer ends OKAY at the next edge without being
  executed (a forced RTL probe, no project test). A master that is reset by
  `hresetn` drives IDLE at that edge, and AHB-Lite releases the reset
  after an `hclk` edge, so the case needs a master outside the reset or a
  release close to the next edge;
- with the first stage's term in `hreadyout`, the older terms `entering`
  and `onset` matter only for an `hresetn` pulse shorter than an `hclk`
  cycle or a synchronizer powered up against its pin; each replaced by 0 by
  hand still passes the bench, every start and `make reset-edge`, so a
  mutant there would survive;
- a tick accepted in the cycle of a write that sets its underlying's
  enable bit starts a sweep in the RTL, which checks the bit in the intake
  cycle only, while the reference model drops it as a tick for a clear
  enable bit; seen by simulating the tick intake, sequencer and bank
  arbiter RTL beside the model;
- for a sweep that a tick starts, the model counts the intake cycle in the
  starvation count and the RTL does not; it never shows at the ports,
  since such a sweep is always granted in the next cycle (found by reading
  the model against the RTL);
- the testbench does not check which sweep takes a reserved slot: it
  fails only a reserved slot that issues nothing while a sweep has waited
  24 cycles or more;
- the testbench holds `rst_n` low for 8 `clk` plus 4 `hclk` cycles, which
  at `clk` periods above 1.333 ns is shorter than the specification's 14
  `clk` cycles; it runs only at the rated 889 ps;
- the flow does not repeat exactly at a pinned thread count: synthesis
  and placement of commit 240532c gave the same cells and names in two
  builds, but an earlier build, lost with its machine before its second
  route finished, inserted 2,668 hold buffers at the tree (2,671 in run
  `ready-beside-pins`) and ended the repair stage at +3.2 ps at SS
  (-24.3 ps here), so a build from a clean checkout can end with other
  misses than those listed;
- the netlist ECO stage clones a result series compare only where its far
  registers are left within 50 ps of failing at SS as placed; in run
  `ready-beside-pins` the route took about 90 ps from that estimate at the
  bit 1 compares, whose near registers miss as well, so a clone does not
  serve there; when
  the late ECO stage gives a register a later
  clock, it tests the hold of that register's data input but not of its
  scan input, and judges the spread of port registers only through the
  clock report afterwards.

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
placement stage (`make place` after the synthesis of the layout's netlist, floorplan and power grid,
with repair and legalization), `signoff run --early` on the placed database
`3_place.odb`, and the floorplan check on the same database. That is the
database on which the outline was frozen, so the check's utilization is
the frozen quantity (48.0% to 48.1%). The two jobs run the sign-off checks
of the RTL beside the flow. From clean clones with an empty HOME it passed
in 715 to 1,040 s with nothing else running (a683701, 20a0705, e0f7d50,
and 776 s on twelve cores at ab90ebc),
and in 676 to 1,040 s pinned to three to nine cores beside a layout or
sign-off run, in 822 s on five cores beside the sign-off of run
`ahb-port-buffer` (7de6914), and in 1,032 s on four cores beside the
sign-off and views of run `ahb-port-skew` (72c163c), in 826 s on four
cores beside a clock tree and global route (a687133) and in 1,037 s on
four cores beside the sign-off, views and project checks of run
`clean-checkout` (0b4834f). Six runs pinned to three to seven cores
beside a placement, a detailed route or the views took 1,221 to 1,812 s,
over the 20 minutes aimed at. `runs/ci-place-stage.rst` has the earlier
timings.
CI stops at placement. The layout stages after it, the ECO stages among
them, took about three and a half hours in run `ready-beside-pins` and
the sign-off run 98 minutes more, with the views beside it, so they run only in `make signoff` from a clean checkout, outside CI:
a fault that shows only there, such as a stage that stops on another
layout, passes CI, and such a run is the test for it
(`runs/ready-beside-pins.rst`).
The lock check compares the project with the locked limits where they lie
beside the checkout and reads N/A elsewhere; the clones of 7de6914 and
72c163c had them, and it passed.

Other targets: `make synth` (the netlist of the RTL, which sign-off compares, and the layout's
netlist), the layout stages in flow order (`make
floorplan`, `pdn`, `place`, `cts`, `global-route`, `route`, `repair`,
`netlist-eco`, `reroute`, `eco`, `late-eco`, `finish`, `gds`), `make views` (GDS, netlist, LEF abstract, Liberty of each mode
at SS and FF, SPEF at SS and FF, and the SDC of each mode, under
`build/pnr/views/`, each naming the commit and `RUN_NAME`, the Liberty's
port arcs set to flat timing), `make
-k view-checks` (the Liberty against flat timing, the LEF against the GDS), `make
signoff` (everything to GDS and views, then the complete `signoff run`
and the project's own checks on the final database; it takes hours, and
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`; `make project-checks`
run alone needs the `RUN_NAME` of the views, or it writes them again),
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
make, `patch`, and `rumur` from Debian for `make model`.
