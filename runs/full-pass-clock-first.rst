full-pass-clock-first
=====================

The frozen RTL (5ef79f9) was taken from synthesis to GDS at the frozen
outline with the sequencer's fence (commit bea5a13), the clock tree with
repeaters on the SRAM trunks (a2d8b2e) and the two-session global route
with clock nets routed first and repair on the global route's parasitics
(3f19b12), and the sign-off command was run on the result in four
concurrent groups of checks (``signoff run --only``, each with its own
output folder) with the project's own checks beside them. The flow's files
of that database are those of commit 3f19b12, and the sign-off ran on
commit 143a33a, whose testbench holds the idle-lane check of 68571ec.

Stage times: placement 357 s, clock tree 2,059 s on four threads; global
route 714 s and its repair 689 s, detailed routing 4,705 s (30 iterations,
25.7 GB peak) on eight; finishing 622 s, views 197 s.

Global route: no overflow, the clock nets at 1.30 times their
half-perimeter, and after repair setup -388.9 ps at SS and hold +5.0 ps at
FF on the global route's parasitics (run ``route-clock-first``). Detailed
routing reached its bound of 30 iterations with one violation left, an M2
spacing between a wire of ``rotator.pool_choice_next[7]`` and the edge of
bank 1's second macro at (75.233, 108.621) um, which the router moved
between iterations but did not remove. It took 1.466 m of wire and 1.94
million vias. The finishing stage renamed 790 nets apart from their
driving cells and extracted at SS and FF::

   final  slow_setup -393.8 ps -40.6 ns slow_hold -10.4 ps -0.0 ns fast_setup -215.4 ps -1.0 ns fast_hold -34.5 ps -7.5 ns

.. list-table:: Against the first complete pass (run ``full-pass-frozen``)
   :header-rows: 1

   * - figure
     - full-pass-frozen
     - this run
   * - setup, func, SS
     - -632.0 ps, 1,678 endpoints
     - -393.8 ps, 700 endpoints (TNS -40.6 ns)
   * - setup, func, TT / FF
     - -315.1 / -273.1 ps
     - -258.9 / -215.4 ps (105 / 11 endpoints)
   * - setup, shift, SS (table crossing)
     - -153.4 ps
     - -80.0 ps (8 endpoints)
   * - hold, SS / TT / FF
     - -266.6 / -273.0 / -270.0 ps (2,704 at FF)
     - -10.4 / -13.8 / -34.5 ps (7 / 136 / 978 endpoints)
   * - clk port registers from the mean (sign-off, 44.45 ps)
     - 129.3 ps at SS, 28 of 767
     - 50.4 ps at SS, 4 of 767; 44.9 ps at TT, 2
   * - clock slew (60 ps)
     - 205.9 ps on 64 pins
     - 48.0 ps, met
   * - slew over 320 ps, SS / TT / FF
     - 2,618 / 1,011 / 338 pins
     - 489 / 8 / 8 pins (worst 409.6 ps into the result input register)
   * - capacitance
     - 33 pins over
     - met
   * - clk skew, project's clock report, SS / FF
     - 335.5 / 289.6 ps
     - 157.8 / 126.0 ps
   * - clk port registers, project's report (30 ps)
     - -44.7 to +129.3 ps
     - -28.8 to +39.4 ps at SS, -30.2 to +37.4 at FF
   * - SRAM clock lead at SS (60 to 100 ps) / FF (40 ps)
     - bank 3's second 156 to 160 ps late
     - 57.4 to 131.3 ps, 7 of 8 outside / 36.3 to 90.9 ps, 2 below
   * - routing
     - 0 violations, 1.49 m
     - 1 violation (M2 spacing at a macro edge), 1.47 m, 1.94 million vias
   * - DRC / LVS
     - pass / pass
     - pass (0 violations, 61,969 stock markers) / pass
   * - IR drop VDD / VSS
     - 0.71% / 0.94%
     - 1.18% / 1.33%
   * - power on the workload
     - 127.5 mW
     - 129.0 mW
   * - cell area, placed cells
     - 21,111 um2
     - 21,552 um2, 151,761 cells

The remaining setup misses are placement, not wiring: the result input
register's clock gate in the north group's first channel (-393.8 ps at
SS; its enable comes from ``reprice_res_valid`` and the gate's clock leads
its registers by about 240 ps), the rotator's capture registers in the
second channel (-275.9 ps) and the port's ready register (-230.4 ps). The
hold misses (-34.5 ps at FF) are scan inputs of the pool registers, whose
branches the global route's repair did not see late enough. On the flow's extracted timing at SS every
theo output meets its 400 ps budget (worst +38.6 ps), one reprice request
output misses its budget by 14.9 ps, and the ready and tick outputs meet
theirs. The layout picture colours cells by unit as in ``place-freeze``.

.. image:: full-pass-clock-first.png

Verdicts of the four groups: lock, size, design, bench, coverage, mutants
(17 of 20 control mutants caught), goals, record, structure, equiv, rtl,
crossings, gatesim (24 runs on both netlists), power, ir, placement,
macros, grid, lvs, drc, parasitics, corners, sdc, constrained and
exceptions pass; slack, clocks and electrical read OPEN on their rows in
``signoff/pending``; routing fails on the one spacing violation; antenna,
frozen, rebuilt, levels and faults have nothing to judge. The project's
checks on the final database: the scan flush passes on 16 chains, the
four-state reset passes on both netlists, SLVT is 9.1% of cells (5.6% of
area), and the clock report fails on the port registers and the SRAM
leads above.

Not run on this database: one complete ``signoff run`` with ``--record``
(the four groups together cover every check, and ``runs/signoff.csv``
still holds the figures of ``full-pass-frozen``), and a metal-only repair
of the last routing violation and of the hold misses, which is the next
step.
