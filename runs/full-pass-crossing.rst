full-pass-crossing
==================

This run lays out the RTL of commit d5d878c, which changes the AHB side's
reset, with the flow of run ``full-pass-skew`` and the repair stage's
settings that followed it (hold margin 12 ps, port registers' delay
buffers bounded at 18 ps after the mean). It is a complete ``make signoff
SIGNOFF_FLAGS=--record RUN_NAME=full-pass-crossing`` in a clean clone of
commit 89beb39 with an empty ``build/``, on twelve threads.

The table crossing
------------------

The AHB side's ``table_start`` contained the output of the AHB reset
synchronizer, which asserts with ``hresetn`` at any time. Both the table
request register (as its set term) and the clock gate of the access fields
(as its enable) sampled it. With ``hresetn`` falling inside the sampling
window of the edge that starts a table write, the request could be set
while the gate's latch closed, and the compute side then applied the
previous write again, or a mix of the old and new fields.

Commit d5d878c registers the synchronizer's output once (``in_reset``) and
resets the AHB logic from that copy, so the request's set term and the
fields' load enable are one decision, taken from registers that do not
change near the edge. The request register keeps the synchronizer's output
as its reset, so that a request in flight still drops at once.

The reset-edge test (``tb/tu_reset_edge_tb.v``, ``make reset-edge``)
simulates the whole RTL and, at the first ``hclk`` edge after ``hresetn``
falls 50 ps before it, lets the request register and each bit of the
access fields take the value from before or after the fall at random. A
monitor fails on any table write other than the one in flight. On the RTL
before the change it fails::

   505.075 ns  table write of register 3c data 6d6dc1da applied, the access in flight is register 03 data f259f0e4
   reset_edge: 200 trials, the write in flight applied in 26 and dropped in 174, the request's inputs differed across the fall in 200 and the fields' in 200
   reset_edge FAILED: 105 table writes other than the one in flight, or errors

(seed 1; seeds 2 and 3 fail with 122 and 91),

and on d5d878c it passes with three seeds of 200 trials each::

   reset_edge: 200 trials, the write in flight applied in 95 and dropped in 105, the request's inputs differed across the fall in 200 and the fields' in 0
   reset_edge passed

(seed 1; seeds 2 and 3 apply 94 and 91). With the registered copy the
fields' load enable does not change near the edge, so only the request
register's input differs across the fall.

Stages
------

Each stage ran on twelve threads. The CI command ran on three other cores
beside the placement and the clock tree, and the project's own checks beside
the views and the sign-off.

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis
     - 142
     - 128,552 cells, 17,643 flops, 17,715 um2 of cells
   * - floorplan, power grid, placement
     - 89, 21, 522
     - setup -2.9 ps at SS on placement estimates
   * - clock tree
     - 2,235
     - -188.4 ps on the bare tree, -5.4 ps after repair; 3,042 hold
       buffers; clock pins at most 43.8 ps at SS or FF
   * - global route and its repair
     - 1,026 and 1,036
     - -137.1 ps before repair, -3.0 ps after; hold +5.6 ps at SS and
       +5.0 ps at FF; 3,209 hold buffers; no overflow
   * - first detailed route
     - 3,923
     - one M2 spacing marker from iteration 15 on (below); peak 26.3 GB;
       extracted -72.4 ps at SS (TNS -7.6 ns), hold -14.1 ps at FF
   * - repair on the extracted wires
     - 1,199
     - see below; estimate -32.0 ps at SS, hold +14.8 ps at SS and
       +12.0 ps at FF; 6,654 hold buffers
   * - second detailed route
     - 4,166
     - one M2 spacing marker from iteration 13 on (below); peak 26.8 GB;
       extracted -41.7 ps at SS (TNS -0.5 ns), hold -3.1 ps at FF
   * - ECO (threshold voltage)
     - 618 and 28
     - 91 cells to SLVT (8 more restored for hold); -41.7 ps at SS
       (TNS -0.1 ns)
   * - finishing, GDS, views
     - 920, then about 25 minutes
     - final -41.7 ps at SS, +108.3 ps at FF; hold +14.6 ps at SS,
       -3.1 ps at FF

The repair stage hung lane 0's output clock gate one buffer up the tree
(22.1 ps earlier at SS, 12.3 ps at FF, 85 registers), gave 699 clock delay
buffers to 281 registers and clock gates that missed setup and 449 to port
registers, trimmed bank 1's second SRAM with one buffer, and repaired slew
with 381 buffers on 263 nets. Its setup repair then stopped at -32.0 ps, at
the write pool's entry 6 clock gate ``arbiter.entry[6].gate.latch``: the
gate misses by 74.6 ps on the first route, and its 19 registers have only
41.9 ps to spare on their own outputs, so it took one delay buffer. The
second route lost 9.7 ps of setup against that estimate and 15.1 ps of
hold at FF, 3.1 ps more than the 12 ps margin.

Both detailed routes ended with one M2 spacing marker between a signal
wire and bank 1's second SRAM (x 75.240 to 91.960 um, y from 103.344 um),
7 um above the macro's lower corners::

   violation type: Metal Spacing
   	srcs: net:_094581_ inst:bank\[1\].store.sram1.macro
   	bbox = (91.9600, 110.3400) - (91.9750, 110.3580) on Layer M2

on its east edge (the first route's on its west edge, at y 110.74 um, net
``_094593_``). The first route was down to this one marker from its fifteenth
iteration on and the second from its thirteenth, and both kept it to
their last iteration. The first route of run
``full-pass-layers`` left one of the same kind beside the same SRAM.


Sign-off
--------

The sign-off timing tables (functional mode) agree with the flow's final
figures: setup misses at SS by 41.7 ps on 8 of 36,564 endpoints (TNS
-0.087 ns) and meets at TT (+66.8 ps) and FF (+108.3 ps); hold meets at SS
(+14.6 ps) and TT (+13.5 ps) and misses at FF by 3.1 ps on 3 endpoints.

.. list-table:: Setup misses at SS and hold misses at FF (ps)
   :header-rows: 1

   * - endpoint
     - start
     - slack
   * - ``arbiter.entry[6].gate.latch/ENA``
     - ``arbiter.same_bit[72]_reg``
     - -41.7
   * - ``arbiter.entry[2].gate.latch/ENA``
     - ``arbiter.same_bit[72]_reg``
     - -14.3
   * - ``arbiter.entry[5].gate.latch/ENA``
     - ``arbiter.same_bit[72]_reg``
     - -10.3
   * - ``arbiter.reprice_res_ready_reg/D``
     - ``reprice_res_valid``
     - -9.2
   * - four more entry gate enables (entries 1, 2, 4)
     - ``arbiter.same_bit[72]_reg``
     - -5.8 to -0.2
   * - ``arbiter.pool_record[1735]_reg/D``, ``[1743]``, ``[1754]`` (hold, FF)
     - ``arbiter.in_record[199]_reg``, ``[207]``, ``[218]``
     - -3.1, -3.1, -1.0

The setup misses have the cause of runs ``full-pass-layers`` and
``full-pass-skew``. The arbiter's compares are port registers, drawn to the
mean clock arrival (``same_bit[72]`` is clocked at 605.5 ps at SS), while
the entry gates are clocked ahead of the registers below them (entry 6's
``gate.latch`` at 477.7 ps), and the enable then runs some 190 ps of wire
buffers to the gate::

   605.5 ^ arbiter.same_bit[72]_reg/CLK (SDFHx1_ASAP7_75t_L)
  1108.6 v _118003_/Y (OR3x4_ASAP7_75t_SL)
  1157.3 v wire4596/Y (BUFx16f_ASAP7_75t_SL)
  1239.9 v wire4595/Y (BUFx16f_ASAP7_75t_SL)
  1300.6 v load_slew4594/Y (BUFx16f_ASAP7_75t_SL)
  1328.6 v arbiter.entry[6].gate.latch/ENA (ICGx1_ASAP7_75t_L)
  1286.9   data required time
   -41.7   slack (VIOLATED)

The three hold misses end at registers below entry 6's ``latch_part4``,
whose clock passes seven delay buffers (four from the tree stage, three
from the repair stage's setup step) and arrives at 403.7 ps at FF, while
the result input registers that launch them are clocked at 307.2 ps.

The sign-off run of ``make signoff`` (``signoff run
signoff/gallatin_tu.toml --record``, started at 20:35) read the pending
rows of commit 89beb39, which still described run ``full-pass-layers``,
and ended in 7,018 s with::

   SIGNOFF FAIL gallatin_tu (not signed off): 25 passed; failed: routing, electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  routing      5 of 6 items passed, 7018 s
           fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: _094581_ and inst:bank[1].store.sram1.macro at 91.968 110.349 um
   FAIL  electrical   13 of 14 items passed, 3531 s
           fail pending/*: nothing fails under the pending row gallatin_tu:electrical: remove the row
   OPEN  slack        39 of 42 items passed, 3540 s
           fail setup/func/SS: -0.041691 ns (at least 0), arbiter.same_bit[72]_reg/QN to arbiter.entry[6].gate.latch/ENA; 8 of 36564 endpoints miss, by 0.08731 ns in all
           fail hold/func/FF: -0.003123 ns (at least 0), arbiter.in_record[199]_reg/QN to arbiter.pool_record[1735]_reg/D; 3 of 36529 endpoints miss, by 0.007153 ns in all
           fail hold/shift/FF: -0.003123 ns (at least 0), arbiter.in_record[199]_reg/QN to arbiter.pool_record[1735]_reg/D; 3 of 36529 endpoints miss, by 0.007153 ns in all
   PASS  clocks       16 of 16 items passed, 6225 s

The routing check found the router's one marker and nothing else. With the
pending rows of this commit (a routing row for the marker, the electrical
row removed) the same results read SIGNOFF OPEN. ``--record`` renewed
``runs/signoff.csv`` from this run.

DRC passes (the deck on 111 of 551 windows, 62,963 markers in 17 rules
that stock blocks break too) and so does LVS. No pin exceeds a slew,
capacitance or fanout limit, so the electrical check failed only on its
stale pending row, which is removed. The static drop is 1.12% on
VDD (7.84 mV) and 1.08% on VSS (7.55 mV), against 0.76% in run
``full-pass-layers``; the worst cells are the delay buffers at the root of
the ``clk`` tree (``delaybuf_20_clk`` and ``delaybuf_22_clk``, x 209,
y 76 to 80 um). Power on the workload's activity at TT is 132.9 mW (53.0 mW
of it the SRAMs, 23.6 mW the clock, 1.3 mW leakage). The clocks check
passes: port registers within 21.6 ps of the mean at SS (44.45 ps),
clock slew 40.1 ps at TT (60 ps).

The make target runs the project's checks after the sign-off run, in a
second make. Since ``--record`` renews ``runs/signoff.csv``, that make
would have named the checkout ``89beb39-dirty`` and written the views
again under that name, as happened in run ``full-pass-layers``. The run's
checkout was told to treat that file as unchanged (``git update-index
--assume-unchanged``) before the views were written, and ``mk/pnr.mk`` now
passes the commit name to the second make.

The project's checks ran on the same final database and netlist, with the
make targets of ``mk/checks.mk`` in a second clone of the same commit
whose ``build/`` read the run's files by the variables that the targets
take, beside the sign-off run:

- scan flush: passes, 17,637 scan flops in 16 chains (chains 0 to 14 of
  1,169 or 1,170 ``clk`` flops, chain 15 of 96 ``hclk`` flops);
- four-state reset: passes on the synthesized and the final netlist (666
  samples each);
- SLVT share: 8.6% of cells, 5.2% of cell area;
- clock report: passes at FF; fails at SS on two SRAM lead windows (bank
  0's second SRAM 243.5 to 316.3 ps against 197.8 to 283.1, bank 3's first
  133.8 to 194.5 against 137.8 to 265.7); the 737 ``clk`` port registers
  lie within -9.6 and +19.9 ps of the mean at SS and -15.2 and +13.8 ps at
  FF (30 ps), the 84 ``hclk`` ones within 4.6 ps;
- view checks: the four Liberty views pass (0.00 ps over 1,976 values in
  functional and 1,984 in shift mode), and the LEF matches the GDS.


Against run ``full-pass-layers``
--------------------------------

.. list-table:: Against run ``full-pass-layers`` (sign-off and project checks)
   :header-rows: 1

   * - figure
     - full-pass-layers
     - this run
   * - setup at SS, TT, FF (ps)
     - -30.7, +62.2, +93.2
     - -41.7, +66.8, +108.3
   * - setup endpoints missing at SS, TNS
     - 11, -0.134 ns
     - 8, -0.087 ns
   * - hold, worst corner (ps)
     - +3.4 (FF)
     - -3.1 (FF, 3 endpoints)
   * - router markers after the second route
     - 0
     - 1 (M2 spacing)
   * - pins over the slew limit
     - 1
     - 0
   * - clk port registers in the clock report at SS (ps)
     - -9.7 to +36.0
     - -9.6 to +19.9
   * - SRAMs outside their lead windows at SS
     - 2
     - 2
   * - static drop, worst rail
     - 0.76% (5.31 mV)
     - 1.12% (7.84 mV)
   * - power on the workload (mW)
     - 131.5
     - 132.9
   * - SLVT share of cells
     - 9.0%
     - 8.6%

The setup miss has the same cause, one compare into the entry gates, and
differs in size because every stage's result moves with the netlist. The
RTL change adds one register and changes the reset of the AHB side's
registers, so synthesis and every stage after it start from a different
netlist.

Not checked
-----------

- An earlier build of the same flow inputs at the same thread count (a
  clean clone of d5d878c, on a machine that was later replaced, with its
  database and logs) did not repeat this one: its tree stage inserted
  2,940 hold buffers (3,042 here), and it ended at -53.7 ps at SS with hold
  met and no router marker. Those figures were read off its logs and are
  the only ones kept. A pinned thread count therefore does not make two
  builds on two machines equal, and each figure stands only for its own
  database.
- The reset-edge test runs on the RTL only; no gate-level run with delays
  at the synchronizer's output was made.
