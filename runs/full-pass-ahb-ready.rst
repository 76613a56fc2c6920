full-pass-ahb-ready
===================

This run lays out the RTL of commit 2099b4f, which forces ``hreadyout``
high and ``hresp`` OKAY from the moment ``hresetn`` falls, with the flow of
run ``full-pass-crossing`` and two changes: the repair stage's hold margin
of 16 ps (2099b4f) and an M3 routing obstruction along the SRAMs' side
edges (fcf18bd). It is a complete ``make signoff SIGNOFF_FLAGS=--record
RUN_NAME=full-pass-ahb-ready`` in a clean clone of commit fcf18bd with an
empty ``build/``, on twelve threads, brought to ff357f9 before the repair
stage (below). The views, the sign-off run and the project's checks ran by
the same command in a clone of 984d4d4 on the same build folder.

Ready during an AHB reset
-------------------------

AHB-Lite asks every slave to keep ``hreadyout`` high during reset. Since
commit d5d878c the AHB side took ``hreadyout`` and ``hresp`` only from the
registered copy of its reset synchronizer's output (``in_reset``) and from
the onset register behind it, so both followed ``hresetn`` one hclk edge
late, or two when the pin fell inside the copy's setup window. A table
access in a wait state at the fall still showed ``hreadyout`` low at the
first edge with ``hresetn`` low, and an ERROR response could show its
second cycle in the same span.

Commit 2099b4f adds a term that is true while the synchronizer's output is
asserted and its copy is not yet (``entering``). It forces ``hreadyout``
high and ``hresp`` OKAY. The synchronizer's output stays asserted for two
edges after ``hresetn`` rises, while the copy is still asserted, so the term
is never true on the way out of reset, and a transfer captured then is
still held and executed. The request's set term and the access fields'
load enable still come from the copy alone, and ``make reset-edge`` passes
(200 trials on seed 1, the write in flight applied in 91 and dropped in
109).

The testbench now checks both outputs at every hclk edge with ``hresetn``
low, the first one included, and the AHB reset test fails when none of its
resets falls in a wait state of a table transfer. With the bench of
2099b4f and the RTL before it, two tests fail::

   BENCH FAIL test=reset_ahb clk_cycle=1138 time=1011447: hreadyout 0 hresp 0 at an hclk edge with hresetn low (its first edge)
   BENCH FAIL test=reset_ahb errors=20
   BENCH FAIL test=reset_both errors=15

and on 2099b4f all sixteen bench items pass, with 21 AHB resets in a wait
state in ``test=reset_ahb``.

The router marker beside bank 1's second SRAM
---------------------------------------------

Runs ``full-pass-layers`` (first route) and ``full-pass-crossing`` (both
routes) each kept one M2 spacing marker at a side edge of bank 1's second
SRAM, about 7 um above its lower corners. In the second route of
``full-pass-crossing`` net ``_094581_`` (a buffer with loads on both sides
of the macro) ran down the macro's east edge on M3 at x 91.989 um, on the
first M3 track beside the macro (91.960 um), and jogged east on M2 to the
next track. The jog's via leaves its M2 enclosure 15 nm from the macro's
M2 obstruction, where the rule asks 18 nm::

   violation type: Metal Spacing
   	srcs: net:_094581_ inst:bank\[1\].store.sram1.macro
   	bbox = (91.9600, 110.3400) - (91.9750, 110.3580) on Layer M2

The floorplan (fcf18bd) now places an M3 routing obstruction 0.1 um wide
along both side edges of every SRAM, over the macro's height, so no
vertical M3 wire takes those tracks. The SRAM pins are on M4 and keep their
access.

Hold margin
-----------

The second route of ``full-pass-crossing`` lost 15.1 ps of hold at FF
against the repair stage's estimate, 3.1 ps more than its 12 ps margin, on
three write pool record registers. The margin is now 16 ps (2099b4f).

The repair stage's port reference
---------------------------------

The port delays of the SDC count from the register nearest the mean clock
arrival, which ``at_mean_arrival`` chooses when the SDC is read. The repair
stage read it once, before its clock moves. In this run the moves put
three clock delay buffers ahead of the write pool's entry 0 clock gate,
behind which that register lies, so the reference moved from about 570 ps
to 628 ps at SS::

   1.8  628.0 ^ arbiter.pool_record[150]_reg/CLK (SDFHx1_ASAP7_75t_L)
 485.0 1113.0 v input external delay
   ...
        -86.2   slack (VIOLATED)

Every input path then looked 57 ps worse, and every output path 57 ps
better, than sign-off times them. Setup repair stopped at -69.5 ps on
``reprice_res_valid`` into ``arbiter.reprice_res_ready_reg``, a path that a
fresh session on the repaired database, which reads the SDC again and
finds its reference at 570.4 ps, times at +7.4 ps,
and it left the real worst paths (-48.8 ps in that session, into lane 1's
``pool_select`` registers from ``arbiter.in_series[0]``) largely as they
were. The second route of that repair was stopped in its first iteration.

Commit ff357f9 reads the SDC again after the clock moves, and the run went
on from the repair stage with it, on the same first route.

Stages
------

Each stage ran on twelve threads. The CI command ran twice beside the
stages, on seven and on three other cores.

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis
     - 174
     - 128,542 cells, 17,643 flops, 17,716 um2 of cells
   * - floorplan, power grid, placement
     - 122, 26, 611
     - setup -3.9 ps at SS on placement estimates
   * - clock tree
     - 2,527
     - -166.0 ps on the bare tree, -10.7 ps after repair; 2,598 hold
       buffers
   * - global route and its repair
     - 1,162 and 1,335
     - -132.4 ps before repair, -3.1 ps after; hold +6.9 ps at SS and
       +5.0 ps at FF; 2,802 hold buffers; no overflow
   * - first detailed route
     - 5,077
     - no violation from iteration 13 on; peak 26.3 GB; extracted
       -74.8 ps at SS (TNS -11.9 ns), hold -15.7 ps at FF
   * - repair on the extracted wires, reference moved
     - 1,843
     - estimate -69.5 ps at SS (above); second route stopped
   * - repair on the extracted wires, SDC read again (ff357f9)
     - 1,869
     - -58.1 ps after the clock moves; setup repair stopped at -19.4 ps
       on ``reprice_res_valid`` into its ready register (5 endpoints
       left); hold +17.4 ps at SS and +16.0 ps at FF; 6,567 new hold
       buffers, 9,369 in all

The first route left no marker, where runs ``full-pass-layers`` and
``full-pass-crossing`` each left one beside bank 1's second SRAM.

Both repairs made the same clock moves: one clock gate with late port
registers hung one buffer up the tree, 11 delay buffers at port registers
and 1,008 at 344 registers and clock gates for setup, and 454 at port
registers toward the mean, and none at the SRAMs.

.. list-table:: Stages after the repair
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - second detailed route
     - 6,172
     - no violation from iteration 16 on (one left in iterations 13 to
       15); peak 26.9 GB; extracted -45.9 ps at SS (TNS -0.8 ns), hold
       +17.6 ps at SS and +12.4 ps at FF
   * - ECO (threshold voltage)
     - 704 and 25
     - 124 cells to SLVT (none restored for hold); -28.0 ps at SS (TNS
       -0.1 ns), hold +12.4 ps at FF
   * - finishing
     - 1,124
     - final -28.0 ps at SS, +68.1 ps at FF; hold +17.6 ps at SS and
       +12.4 ps at FF; the table crossing's max delay +5.0 ps

The final report's worst setup endpoint is ``reprice_res_valid`` into
``arbiter.reprice_res_ready_reg`` (-28.0 ps), where the repair stage had
stopped, and then the ``same[1]`` registers of lane 1's rotator slices
(-17.3 to -14.1 ps), launched by the arbiter's series registers::

   arbiter.reprice_res_ready_reg/D (SDFHx1_ASAP7_75t_L) 1334.0 1361.9  -28.0 (VIOLATED)
   rotator.lane[1].slice[4].same[1]_reg/D (SDFHx1_ASAP7_75t_L) 1322.3 1339.6  -17.3 (VIOLATED)

Neither detailed route left a marker, so the M3 obstruction removed the
one that runs ``full-pass-layers`` and ``full-pass-crossing`` kept. The
second route lost 26.5 ps of setup against the repair stage's estimate
(-19.4 ps), beyond its 10 ps margin, and 3.6 ps of hold at FF, inside the
16 ps margin.

.. list-table:: Against the last two runs (flow figures after the ECO stage)
   :header-rows: 1

   * - figure
     - full-pass-layers
     - full-pass-crossing
     - this run
   * - setup at SS (ps)
     - -30.7
     - -41.7
     - -28.0
   * - hold at FF (ps)
     - +3.4
     - -3.1
     - +12.4
   * - router markers after the second route
     - 0
     - 1
     - 0
   * - router markers after the first route
     - 1
     - 1
     - 0

The figures of the other two runs are their sign-off figures, which agreed
with their flow's. This run's are the flow's own final figures, on its
extraction.

.. figure:: full-pass-ahb-ready.png

   Second detailed route of this run, before fill, drawn by
   ``scripts/layout_picture.py`` from ``5_reroute.def`` (colours as in the
   README's picture).

Sign-off
--------

The views, the complete sign-off run and the project's checks ran by
``make signoff SIGNOFF_FLAGS=--record RUN_NAME=full-pass-ahb-ready`` in a
clone of commit 984d4d4 whose ``build/`` was this run's. Between ff357f9
and 984d4d4 only the testbench, documents and run records changed, every
content stamp matched, and no layout stage ran again. The views took
25 minutes and the sign-off run 7,571 s, which ended with::

   OPEN  slack        41 of 42 items passed, 3754 s
           fail setup/func/SS: -0.028779 ns (at least 0), reprice_res_valid to arbiter.reprice_res_ready_reg/D; 11 of 36564 endpoints miss, by 0.1017 ns in all
   FAIL  routing      6 of 7 items passed, 7571 s
           fail pending/*: nothing fails under the pending row gallatin_tu:routing: remove the row
   SIGNOFF FAIL gallatin_tu (not signed off): 26 passed; failed: routing; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The routing check finds no violation, open or short, so it failed only on
the pending row of the marker of run ``full-pass-crossing``, which is
removed. ``signoff run --only routing`` on the same database at commit
20a0705, whose pending rows no longer hold it, passes (6 of 6 items). With
those rows the results of the complete run read SIGNOFF OPEN; the complete
run was not repeated. ``--record`` renewed ``runs/signoff.csv``.

Hold meets in every mode and corner (+10.8 ps at FF, +17.6 ps at SS,
+19.2 ps at TT), and setup at TT (+50.4 ps) and FF (+68.1 ps). At SS every
path inside the block meets, and the 11 endpoints that miss are all
inputs of the reprice result port:

.. list-table:: Setup misses at SS (sign-off timing table)
   :header-rows: 1

   * - input
     - endpoint
     - slack (ps)
   * - ``reprice_res_valid``
     - ``arbiter.reprice_res_ready_reg``
     - -28.8
   * - ``reprice_res_series[1]``
     - ``same[1]`` of lane 1's rotator slices 4, 6, 0, 5, 3, 1, 2
     - -18.1 to -1.0
   * - ``reprice_res_series[0]``, ``[9]``
     - ``arbiter.same_bit[60]``, ``[59]``
     - -1.5, -0.8
   * - ``reprice_res_series[2]``
     - ``same[2]`` of lane 1's rotator slice 3
     - -0.3

The pins lie on the east edge at x 281.6 um, and the ready register and
lane 1's rotator compares at x 43 to 76 um. ``reprice_res_valid`` crosses
the block through two repeaters before its first gate::

   485.0 1055.5 v input external delay
    20.1 1082.0 v input835/Y (BUFx12f_ASAP7_75t_SL)
    44.7 1126.6 v wire4549/Y (BUFx12f_ASAP7_75t_SL)
    62.0 1188.6 v wire4548/Y (BUFx12f_ASAP7_75t_SL)
    62.4 1250.9 v _118473_/Y (AND4x2_ASAP7_75t_SL)

The budget counts from the reference register's clock, 570.5 ps at SS
with the late derate of 1.05, and the ready register is captured at
503.3 ps with the early derate of 0.95. Without the derates the two clocks
would lie 13.5 ps apart, so the derates on the tree take about 54 ps of the
377 ps that the budget and the uncertainty leave. The write pool's entry gate enables, which missed
by 41.7 ps in run ``full-pass-crossing``, now meet, and the miss at the
reprice result inputs is larger than in the two runs before (under 1 ps in
run ``full-pass-layers``, 9.2 ps in run ``full-pass-crossing``). Registering
the result inputs by the pins would give the crossing a cycle of its own,
an RTL change that is not made.

DRC passes (the deck on 111 of 551 windows, 62,740 markers in 18 rules
that stock blocks break too), and so do LVS, equivalence, gate simulation
(24 items), crossings and the goals. No pin exceeds a slew, capacitance or
fanout limit (worst slew 309.9 ps against 320 at SS). The static drop is
1.22% on VDD (8.51 mV) and 1.16% on VSS (8.15 mV), both worst at
``delaybuf_20_clk`` at the root of the ``clk`` tree (x 216, y 74 um).
Power on the workload's activity at TT is 133.9 mW (53.0 mW of it the
SRAMs, 24.2 mW the clock, 1.3 mW leakage). The clocks check passes: port
registers within 18.2 ps of the mean at SS (44.45 ps), clock slew 46.5 ps
at TT (60 ps).

The project's checks ran in the make target after the sign-off run, and
first, with the same make targets, in a second clone of 984d4d4 whose
targets read this run's files, beside the sign-off run. Both gave the same
results, and ``make signoff`` ended after 10,285 s with status 2, for the
sign-off verdict and the clock report:

- scan flush: passes, 17,637 scan flops in 16 chains;
- four-state reset: passes on the synthesized and the final netlist (666
  samples each);
- SLVT share: 8.3% of cells, 5.1% of cell area;
- clock report: passes at FF; fails at SS on four SRAM lead windows (bank
  0's second SRAM 236.9 to 324.9 ps against 197.8 to 283.1, bank 1's
  second 222.7 to 344.9 against 226.8 to 332.0, bank 2's first 133.3 to
  201.1 against 145.2 to 236.3, bank 3's first 108.2 to 168.8 against
  137.8 to 265.7); the 737 ``clk`` port registers lie within -12.0 and
  +18.2 ps of the mean at SS and -15.2 and +8.7 ps at FF (30 ps), the 85
  ``hclk`` ones within 2.6 ps;
- view checks: the four Liberty views pass (0.00 ps over 1,976 values in
  functional and 1,984 in shift mode), and the LEF matches the GDS.

The lead windows were derived on the routed design of run
``full-pass-reroute``. ``make sram-slack`` on this database measures every
SRAM's own paths with positive slack at both corners, the least being read
data setup 20.2 ps and read hold 17.6 ps at SS, and input hold 17.1 ps at
FF::

   bank[0].store.sram1.macro  slow  236.9 to 324.9    77.1    17.6    47.3   264.8   -13.3 to  +63.9  173.0 to 338.2
   bank[1].store.sram1.macro  slow  222.7 to 344.9    20.2    18.9    69.8   231.7   -14.7 to   +9.7  213.0 to 359.5

The repair stage had measured the same four outside on the first route
and put no delay buffer at them: such a buffer only shortens a lead,
bank 2's and bank 3's first SRAMs lead too little, bank 1's second spreads
its launching registers over more than its window, and bank 0's second
had 17.2 ps of read data setup.

.. list-table:: Against the last two runs (sign-off and project checks)
   :header-rows: 1

   * - figure
     - full-pass-layers
     - full-pass-crossing
     - this run
   * - setup at SS, TT, FF (ps)
     - -30.7, +62.2, +93.2
     - -41.7, +66.8, +108.3
     - -28.8, +50.4, +68.1
   * - setup endpoints missing at SS, TNS
     - 11, -0.134 ns
     - 8, -0.087 ns
     - 11, -0.102 ns
   * - reprice result inputs, setup at SS (ps)
     - under 1 ps short on three
     - -9.2
     - -28.8
   * - hold, worst corner (ps)
     - +3.4 (FF)
     - -3.1 (FF, 3 endpoints)
     - +10.8 (FF)
   * - router markers after the second route
     - 0
     - 1 (M2 spacing)
     - 0
   * - pins over the slew limit
     - 1
     - 0
     - 0
   * - clk port registers in the clock report at SS (ps)
     - -9.7 to +36.0
     - -9.6 to +19.9
     - -12.0 to +18.2
   * - SRAMs outside their lead windows at SS
     - 2
     - 2
     - 4
   * - static drop, worst rail
     - 0.76% (5.31 mV)
     - 1.12% (7.84 mV)
     - 1.22% (8.51 mV)
   * - power on the workload (mW)
     - 131.5
     - 132.9
     - 133.9
   * - SLVT share of cells
     - 9.0%
     - 8.6%
     - 8.3%

This database is now the handed-off one. It is better than both earlier
runs on the worst setup slack, hold and router markers, and worse on the
reprice result inputs, the SRAM lead windows of the clock report and the
static drop, which still meets its 2% with the chip's share down to
0.78%.

Not checked
-----------

- The fix of the repair stage's reference was tried only on this first
  route, and the first repair of this run is kept only in its logs.
- ``make sram-slack`` ran on this database by hand; the lead windows that
  the flow and the clock report read were not derived again from it, since
  they are flow inputs and a new derivation would start a new run.
