full-pass-reroute
=================

Run ``full-pass-gate-split`` missed hold at FF by 18.1 ps (135 endpoints)
and the slew limit at SS on 25 pins, left two router markers, and had four
``clk`` port registers outside the sign-off's port-skew bar. The ECO stage
could only swap threshold voltages, because routing new cells among the
others as routed had not worked (runs ``eco-hold-buffers`` and
``eco-route-markers``). This run adds a repair stage on the first detailed
route's extracted wires and a second detailed route of every net, and
continues from the first detailed route of run ``full-pass-gate-split``
(RTL 5453b60; stages up to the first detailed route from flow 73ca28f).

Repair stage
------------

``flow/eco_repair.tcl`` reads ``5_route.odb``, extracts it, and repairs
inside an incremental global route: clock delay buffers at port registers
that lie more than 12 ps early, by the tree stage's rule, then slew
(``repair_design``), setup (as after the global route) and hold with an
8 ps margin. Only new and resized cells are legalized. Every signal wire
is then removed, and ``flow/reroute.tcl`` routes every net again from the
guides with the same settings as the first route.

The sign-off counts 762 port registers on ``clk``. The tree stage's list
had left out the scan ports, whose chains' ends the sign-off counts, so the
list now takes every input and output but the clocks, resets and test
controls, and finds the same 762. The first attempt of the stage, with the
old list, was stopped in the first iteration of its route.

.. list-table:: Repair stage, flow's timing on the first route's extraction (ps, TNS in ns)
   :header-rows: 1

   * - step
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - routed (run ``full-pass-gate-split``, before its ECO)
     - -116.9 (-14.0)
     - -4.6
     - +18.3
     - -18.1 (-0.6)
   * - 527 clock delay buffers at port registers, slew repair
     - -116.9 (-13.1)
     - -23.1 (-0.1)
     - +27.1
     - -19.9 (-0.4)
   * - setup repair
     - -74.4 (-1.6)
     - -23.1 (-0.1)
     - +28.5
     - -19.9 (-0.4)
   * - hold repair, 8 ps margin (1,077 buffers)
     - -74.4 (-1.6)
     - +8.4
     - +28.5
     - +8.0

New and changed nets are estimated from placement in these figures. The
slew repair inserted 104 buffers on 88 nets and one BUFx4 at a driver
that it left over the limit. The setup repair inserted 38 buffers,
resized 296 cells (210 of them to another threshold voltage) and swapped
the pins of 15, and stopped at
``rotator.lane[0].slice[7].same[9]_reg/D``, a compare behind the result
series port. Legalization moved no locked cell and a new cell by at most
15.8 um. The stage took 12 minutes and 6.7 GB, and its 2,013 new or
resized cells left 141,177 nets to route again.

Second route and ECO
--------------------

The second detailed route ran on eight threads beside other work and took
7,406 s (26.5 GB), against 6,033 s for the first route of run
``full-pass-gate-split``. It went from 96,108 violations after the first
iteration to 39 after 14 and one from the 22nd on, and ended its 30
iterations with one M2 short, in the spot where every routed run since
``full-pass-scan-order`` has left its markers::

   violation type: Short
   	srcs: net:_094830_ net:_094858_
   	bbox = (94.3510, 94.3380) - (94.3880, 94.3560) on Layer M2

The ECO then moved 565 cells to SLVT in three rounds and restored none for
hold (1,016 in run ``full-pass-gate-split``).

.. list-table:: Flow's own timing after the ECO, extracted (ps, TNS in ns)
   :header-rows: 1

   * - figure
     - full-pass-gate-split
     - this run
   * - routed before the ECO, SS setup
     - -116.9 (-15.1)
     - -85.3 (-4.7)
   * - after the ECO, SS setup
     - -89.8 (-5.4)
     - -85.3 (-2.4)
   * - after the ECO, FF setup
     - +14.9
     - +16.3
   * - after the ECO, SS hold
     - -1.4
     - +3.9
   * - after the ECO, FF hold
     - -18.1 (-0.6)
     - +4.5
   * - hold buffers
     - 3,189
     - 4,266
   * - router markers
     - 2 (1 short)
     - 1 short

Hold lost 3.5 ps of its 8 ps margin at FF through the second route, where
the first route had lost 23.1 ps against the global route's estimate.

Sign-off
--------

A complete ``signoff run --record -j 9`` ran on the finished database from
commit 30e0ddb, beside the views and the project's checks::

   fail setup/func/SS: -0.086363 ns (at least 0), reprice_res_series[9] to rotator.lane[0].slice[7].same[9]_reg/D; 72 of 36562 endpoints miss, by 2.431 ns in all
   fail setup/func/TT: -0.020892 ns (at least 0), reprice_res_series[9] to arbiter.same_bit[39]_reg/D; 22 of 36562 endpoints miss, by 0.2085 ns in all
   fail shorts: 1 shorts: _094830_ to _094858_
   fail pending/*: nothing fails under the pending row gallatin_tu:electrical: remove the row

The run then ended::

   fail rules/Short/M2: 1 in .../routing/violations.txt: _094830_ and _094858_ at 94.370 94.347 um
   fail pending/*: nothing fails under the pending row gallatin_tu:clocks: remove the row
   SIGNOFF FAIL gallatin_tu (not signed off): 23 passed; failed: clocks, electrical; open: routing, lvs, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold meets at SS, TT and FF in both modes (+3.9 ps at SS), shift setup
meets (+8.1 ps at SS), no pin misses the slew limit, the port registers
lie within 25.3 ps of the mean (44.45 allowed) and clock slew is 42.8 ps
at TT, so the electrical and clocks rows are removed. The run took
108 minutes beside the other work. The bench,
coverage, mutants, equivalence, RTL, gate simulation, crossings, DRC,
placement, macros, grid, parasitics, corners, power (131.8 mW), IR drop
(0.73%, 5.08 mV), SDC, exceptions, constrained and goals checks passed,
and runs/signoff.csv holds this run's figures.

.. list-table:: Setup at SS by endpoint group (sign-off, ps)
   :header-rows: 1

   * - endpoints, from
     - full-pass-gate-split
     - this run
   * - compares behind the result series port
     - -89.9 (99)
     - -86.4 (47)
   * - write pool entry clock gate enables
     - -68.6 (22)
     - -36.5 (15)
   * - bank write-data register, from the pool record
     - -40.0 (1)
     - -51.3 (1)
   * - SRAM read into a capture register
     - -29.7 (1)
     - -31.5 (1)
   * - bank data selects
     - -29.1 (8)
     - -13.3 (6)
   * - ready registers, from ``reprice_res_valid``
     - -16.2 (2)
     - -23.0 (2)
   * - queue match, from the lanes' series
     - -15.8 (20)
     - met

The compares behind the result series port are the worst class in every
routed run. Their registers stand at x = 51 to 115 um, 170 to 230 um from
the result pins on the east edge (x = 281.6 um), beside the pool and the
rotator's lanes whose series they compare, and the input register of the
series itself, at x = 62 to 76 um, misses by 3.8 ps in run
``full-pass-gate-split``. With the budget of 485 ps counted from the mean
clock arrival, and about 75 ps of it lost to on-chip variation between the
input's reference register and the compare registers' clock paths, the
route from the pins has about 300 ps. Repair on the extracted wires did
not move the worst compare (-74.4 ps on the repair stage's own estimate).
Closing it needs the series registered by the pins, which is an RTL
change and a cycle more between the port and the compare.

Project checks and views
------------------------

``make sram-slack``, ``make -k project-checks`` and ``make clock-report``
ran on this database, with the lead windows measured on it::

   scan flush passed: 16 chains
   reset_x passed: 666 samples, every control output known   (both netlists)
   slvt share passed: 9.2% of cells (5.6% of area) are SLVT, at most 32%
   clk   port registers   737  from    -8.6 to   +25.3 around the mean  pass (within 30)   (SS)
   clk   port registers   737  from   -12.6 to    +8.1 around the mean  pass (within 30)   (FF)
   bank[2].store.sram0.macro    lead 105.7 to 150.4  window 145.2 to 236.3  FAIL   (SS)
   bank[3].store.sram0.macro    lead 129.5 to 199.4  window 137.8 to 265.7  FAIL   (SS)
   clock report FAILED at slow: 2 items
   clock report passed at fast

The views were built with ``make views RUN_NAME=full-pass-reroute``, each
naming commit 30e0ddb and this run. Every Liberty view's port arcs were
set to flat timing (1,976 in functional and 1,984 in shift mode, raised by
4.4 to 57.5 ps), and ``make view-checks`` passed::

   liberty check func ss: pass (tolerance 2 ps)
   liberty check func ff: pass (tolerance 2 ps)
   liberty check shift ss: pass (tolerance 2 ps)
   liberty check shift ff: pass (tolerance 2 ps)
   lef check: pass

The windows measured on this run replace those of run ``full-pass-repair``
in ``scripts/sram_lead_window.tcl``, which the tree stage aims at.

Not run or not checked
----------------------

The database is not the product of one flow: its stages up to the first
detailed route come from flow 73ca28f, whose tree stage still left the
scan ports out of its list of port registers, and the repair and second
route from 30e0ddb. A ``make`` of commit 30e0ddb would build a different
tree. The short was not repaired.
