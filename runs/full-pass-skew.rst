full-pass-skew
==============

Run ``full-pass-layers`` ended 30.7 ps short of setup at SS, on the write
pool's entry clock gate enables and bank 1's data selects, all launched by
the arbiter's compares. Its clock report failed on one port register
(lane 0's ``out_series[2]``, 36.0 ps after the mean against the
specification's 30 ps) and on two SRAM lead windows, and one scan input
ended 2.7 ps over the slew limit. This run takes that run's first detailed
route (``5_route.odb``, whose inputs are unchanged) through a new repair
stage and every stage after it, with ``make signoff
SIGNOFF_FLAGS=--record RUN_NAME=full-pass-skew`` in a clone of commit
d111338 whose ``build/`` held the copied stages up to the first route.

Causes
------

The entry gates are clocked some 130 ps ahead of their registers (the
gated branch below each gate), so an enable computed from the compares,
which are port registers drawn to the mean clock arrival, has 173 ps less
than a cycle. On the final database of run ``full-pass-layers`` the gates'
registers had 40 to 190 ps of setup to spare on their outputs, and bank 1's
data select registers 140 to 190 ps. The repair stage had closed these
paths to -7.0 ps by data-path repair on placement estimates, and the second
route took 31.7 ps of it back.

Lane 0's output registers all hang below one clock gate
(``lane[0].present.datapath.port_gate.latch``). The tree stage put them
10 ps after the mean, and after the first route they lay 36.7 ps after it
at SS (11.9 at FF), with 300 ps or more of setup on their inputs. The
delay buffers of the tree stage only ever make a register later.

The lead of bank 0's and bank 1's second SRAMs grew by 25 to 45 ps from the
tree to the final route, beyond the windows. The slew pin is a scan input
whose net the second route laid again after the repair stage had repaired
it with a 10% margin.

Changes
-------

The repair stage (``flow/eco_repair.tcl``) gains four steps ahead of its
data-path repair, and repairs slew with a 20% margin in place of 10%:

- A clock gate whose port registers lie more than 20 ps after the mean at
  either corner is hung one buffer up the tree, where its enable and every
  register below it keep 10 ps of setup beyond that buffer's delay. The
  parasitics are then estimated and the extraction read again, since
  repair otherwise stops on the changed net (EST-0104).
- Any register or clock gate within 10 ps of missing setup, on a path
  inside one clock, gets up to four delay buffers on its clock pin until
  it has 20 ps, while every register that it clocks keeps 10 ps on its
  outputs. Registers that launch an SRAM's inputs are left out.
- Each SRAM whose lead has left its window gets delay buffers ahead of the
  BUFx8 beside its clock pin.

Three trials came first. The first stopped with signal 11 in the new
clock step, which read its path ends after other timing queries had freed
them; the path ends are now read first. The second gave 1,000 delay
buffers to 338 registers and gates, among them the table crossing's reply
registers, whose paths are timed without clock latency, and bank 0's
write-data registers, whose delay took bank 0's second SRAM further out
of its window; it also put its SRAM trims on the SRAM's 25 fF clock pin as
BUFx2 cells. It was stopped in its second route, and the steps were
changed as listed above. A trial of the gate move on the final database
of run ``full-pass-layers`` moved lane 0's output gate 43 ps earlier at SS
and 25 ps at FF.

Repair stage
------------

On the first route's extraction (the same as run ``full-pass-layers``,
-72.0 ps at SS, TNS -10.1 ns) the stage moved both gates that had late
port registers, lane 0's output gate (85 registers, up the tree by 39.7 ps
at SS) and the reprice request gate (26 registers, 26.1 ps), and the clock
report of the stage then put the ``clk`` port registers within -27.5 and
+10.4 ps of the mean at SS (+36.7 before). It gave 857 delay buffers to
307 registers and clock gates (114 of them four), among them the pool's
entry 6 gate ``latch_part4`` (-44.3 ps, four buffers) and bank 0 to 3's
data select registers. Entry 6's other gate, ``latch_part1``, stayed,
since one of its 18 registers (``pool_record[1759]``) launches a 6-buffer
path to bank 0's write data with 18.5 ps to spare; so did entry 4's
``latch_part8``, whose register ``pool_record[1246]`` misses setup on its
own output. Two SRAMs took trims (bank 0's second two buffers, bank 1's
second one). Setup repair then reached +8.2 ps at SS (TNS 0.0) and hold
repair at 8 ps inserted 1,176 buffers (5,190 hold buffers in all). The
stage took 958 s.

.. list-table:: Worst setup at SS (ps, TNS ns), worst hold at FF (ps)
   :header-rows: 1

   * - point
     - full-pass-layers
     - this run
   * - first detailed route, extracted
     - -72.0 (-10.1), -26.4
     - -72.0 (-10.1), -26.4
   * - after the repair stage
     - -7.0 (-0.0), +8.0
     - +8.2 (0.0), +8.0
   * - second route, extracted
     - -38.7 (-1.3), +3.4
     - -39.2 (-0.6), -2.5
   * - after ECO (final)
     - -30.7 (-0.1), +3.4
     - -32.2 (-0.0), -2.5

Second route and ECO
--------------------

The second detailed route took 4,111 s (peak 25.6 GB) and ended with no
violation from its fourteenth iteration on (91,470 after the first). On
its extraction setup at SS was -39.2 ps, so the route lost 47.4 ps against
the repair stage's estimate, and hold at FF -2.5 ps, 10.5 ps below the
8 ps margin. The ECO stage moved 134 cells to SLVT and left::

   arbiter.entry[6].gate.latch_part1/ENA (ICGx1_ASAP7_75t_L) 1294.5 1326.7  -32.2 (VIOLATED)
   arbiter.entry[4].gate.latch_part8/ENA (ICGx1_ASAP7_75t_L) 1254.4 1267.2  -12.9 (VIOLATED)
   rotator.lane[0].slice[7].pool_select[6]_reg/D (SDFHx1_ASAP7_75t_L) 1353.1 1354.0   -0.8 (VIOLATED)

   arbiter.pool_record[185]_reg/SI (SDFHx1_ASAP7_75t_L)  379.1  376.6   -2.5 (VIOLATED)
   arbiter.pool_record[228]_reg/SI (SDFHx1_ASAP7_75t_L)  379.1  378.4   -0.7 (VIOLATED)

Bank 1's data selects and entry 6's ``latch_part4`` now meet. The worst
path is the one that ended at ``latch_part4`` in run ``full-pass-layers``,
from ``arbiter.same_bit[24]_reg`` through the same wire buffers, now into
the gate beside it, which no delay buffer could move: its clock arrives at
479.4 ps and the compare launches at 641.5 ps. Finishing took 566 s.

Sign-off
--------

The complete sign-off run of ``make signoff`` read the pending rows of
commit d111338, which still describe run ``full-pass-layers``, and ended
in 5,304 s with::

   SIGNOFF OPEN gallatin_tu (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its timing
tables agree with the flow to the tenth of a picosecond: setup misses at
SS by 32.2 ps in functional mode and meets at TT (+65.9 ps) and FF
(+97.1 ps) and in shift mode (+7.4 ps at SS); hold meets at SS (+6.0 ps)
and TT (+4.8 ps) and misses at FF by 2.5 ps in both modes, on the scan
inputs of ``arbiter.pool_record[185]_reg`` and ``[228]_reg``. Electrical
rules fail on one pin in both modes and at every corner, the enable of
``arbiter.entry[4].gate.latch_part8`` (327.5 ps at SS against 320, 322.6
at TT, 320.4 at FF); the scan input that failed in run ``full-pass-layers``
is within the limit. The enable's net (``net4659``) runs from a BUFx16f
repeater at x 175, y 93 um to two entry 4 gates near y 11 to 17 um, with
55.5 fF of wire; the slew builds up along the wire, not at the driver,
and it also sets that gate's setup time (84 ps) and its -12.9 ps.
DRC, LVS, the power grid,
macros, placement, parasitics, corners, crossings, equivalence, gate
simulation, routing, the clocks (port skew 30.8 ps against sign-off's
44.45, clock slew 49.7 ps at TT) and the RTL checks pass. The static drop
is 0.87% and 1.05% (7.37 mV) on the two rails (0.76% worst in run
``full-pass-layers``), and power on the workload's activity 133.0 mW
(131.5 mW). Cell area is 21,366 um2 (21,244). The ``--record`` figures
stayed in the run's checkout: ``runs/signoff.csv`` keeps those of run
``full-pass-layers``, whose figures the README's table gives.

The project's clock report on the final database (run by hand with
``make clock-report`` on the run's ``6_final.odb`` and ``6_final.spef``
before the run's own project checks) passes at FF and fails at SS on one
item::

   clk   port registers   737  from   -12.5 to   +30.8 around the mean  worst arbiter.same_bit[61]_reg/CLK  FAIL (within 30)
   bank[0].store.sram1.macro    clock  337.2  launch 138 registers  543.1 to  594.4  lead 205.8 to 257.2  window 197.8 to 283.1  pass
   bank[1].store.sram1.macro    clock  281.2  launch 138 registers  522.8 to  604.7  lead 241.6 to 323.5  window 226.8 to 332.0  pass

The run's own project checks then gave the same clock report, and the
scan flush (16 chains, no mismatch), the four-state reset run on both
netlists (666 samples, every control output known) and the SLVT share
(8.7% of cells, 5.2% of area) pass. The views were written again under
run ``full-pass-skew`` and commit ``d111338-dirty`` (the checkout held the
``runs/signoff.csv`` that ``--record`` had written); their checks had not
ended when this record was written, and are not given here.

All eight SRAMs lie inside their windows at both corners, and lane 0's
output registers inside the bound. The worst port register is now an
arbiter compare that the repair stage had delayed to within 25 ps of the
mean, and that the second route moved a further 6 ps.

.. list-table:: Sign-off against run full-pass-layers
   :header-rows: 1

   * - figure
     - full-pass-layers
     - full-pass-skew
   * - setup at SS (func)
     - -30.7 ps, 11 endpoints
     - -32.2 ps
   * - hold at FF
     - +3.4 ps
     - -2.5 ps (two scan inputs)
   * - slew over the limit
     - one scan input, 322.7 ps
     - one clock gate enable, 327.5 ps
   * - clk port registers around the mean (SS)
     - -9.7 to +36.0 ps
     - -12.5 to +30.8 ps
   * - SRAMs outside their windows (SS)
     - two
     - none
   * - static drop, worst rail
     - 0.76%
     - 1.05%

Outcome
-------

The clock delay buffers mended what they could reach, but the worst
gate of the class could not move, and the second route took 47.4 ps of
the repair stage's estimate. This is the second flow attempt at the
entry gates (after the split by register cluster, run ``gateenable``),
and it leaves them 1.5 ps worse. The attempt left is in the RTL: register
the result series by the pins, so that the compares are no longer port
registers drawn to the mean clock arrival. The repair stage now repairs
hold with a 12 ps margin and bounds the port registers' delay buffers at
18 ps after the mean (commit 8129185); neither has been run. The table of
targets keeps run ``full-pass-layers``.
