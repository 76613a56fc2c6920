full-pass-frozen
================

The first pass of the frozen RTL (5ef79f9) through every stage at the frozen
outline (core 279.504 x 186.300 um), from the clock tree database of run
``place-freeze`` to GDS and the hand-off views, followed by the complete
sign-off run and the project's own checks. The flow is that of commit
a50428d, in which the finishing stage renames nets that share a name with a
cell and the global route runs on eight threads and lets its overflow
through. Timing was known to miss, so the pass was run to find every class
of violation.

Global and detailed route
-------------------------

With the clock tree and its 9,294 hold buffers in place, 15 rip-up rounds of
the global route left 31 of overflow, on 15 gcell edges::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             1441688        716500           49.70%             0 /  1 /  3
   M4             1110034        502999           45.31%             1 /  0 / 22
   M5             1184126        366756           30.97%             0 /  1 /  5
   M6              863413        285528           33.07%             1 /  0 /  1
   Total          6518683       2554495           39.19%             2 /  2 / 31
   [INFO GRT-0018] Total wirelength: 1773558 um

Detailed routing on eight threads took 101 minutes and 25 GB, and ended
clean after nine iterations (60,851, 15,039, 12,028, 648, 41, 5, 4, 4 and
0 violations), with 1.49 m of wire and 1.88 million vias. Finishing added
fillers, renamed 335 nets, extracted parasitics and took 16 minutes, and the GDS
merge and the views another 23.

The clock tree stage gives some delay buffers the same name as the net that
they drive. A parasitics reader then takes the inner nodes of such a net
(``clock_delay4134:12``) for pins of the cell, drops them and warns
(STA-1652, over 1,000 times in the first try of the finishing stage). The
finishing stage now renames those nets before it writes the netlist and
the parasitics, and the warning is gone.

Timing
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - setup TNS SS (ns)
     - hold WNS FF (ps)
     - hold TNS FF (ns)
     - wires
   * - placement
     - -67.5
     - -1.7
     - -12.2
     - -4.5
     - placement estimate
   * - clock tree, after repair
     - -118.7
     - -2.1
     - +2.3
     - 0.0
     - placement estimate
   * - global route
     - -504.5
     - -99.2
     - -250.8
     - -129.1
     - global-route estimate
   * - final
     - -632.0
     - -154.6
     - -270.0
     - -132.0
     - extracted

The routed wires are much longer than the placement estimate in two places,
and neither the clock tree nor repair saw it.

- Nets whose cells sit on both sides of a macro. The sequencer's cells fill
  the columns beside bank 1's second macro (x 75 to 92 um, y 103 to 187 um),
  so a net of three pins in one row, 27 um apart, was routed in 165 um,
  around the macro's end. On the worst path the sequencer's
  ``fresh_ready[6]`` register drives 31.5 fF with a 408 ps slew, an
  AOI21x1 drives 37.1 fF (400 ps) and an INVx1 32.8 fF (526 ps)::

     sequencer.sweep[6].asking_reg/D (SDFHx1_ASAP7_75t_L) 1388.1 2020.2 -632.0 (VIOLATED)
     sequencer.side_gate.latch/ENA (ICGx1_ASAP7_75t_L)    1188.1 1782.0 -593.9 (VIOLATED)
     rotator.cap_record[459]_reg/D (SDFHx1_ASAP7_75t_L)   1340.5 1778.3 -437.8 (VIOLATED)

- Clock nets. The tree net above the sequencer's leaves (bounding box 30 x
  28 um) was routed in 196 um and carries 53.1 fF, and the leaf buffer at
  its far end takes 166.4 ps at SS where one on a short net takes 37.5 ps. The SRAM branches run
  from their tap to the macro (up to 340 um) without a repeater, and at the
  global route bank 3's second macro was clocked 498 ps after its tap at FF.
  Hold then fails on scan inputs and SRAM inputs by up to 270 ps::

     arbiter.pool_series[69]_reg/SI (SDFHx1_ASAP7_75t_L)  644.7  374.7 -270.0 (VIOLATED)

The clock-domain crossing of the table access also misses its 889 ps
``set_max_delay`` by 153.4 ps (``crossing.reply_rdata[26]``), on weak cells
driving long wires again.

Two fixes were tried on a copy of the flow, from the same placement, and
judged at the global route (below). The one for nets beside the macros, a
placement rule for the macro columns, has not been tried.

Trial: SRAM trunk repeaters and repair at the global route
-----------------------------------------------------------

The clock tree stage put a BUFx12 on each SRAM trunk every 70 um, from its
tap towards the macro's clock pin. On the clock tree database the SRAM
leads then all pass at FF (43.2 to 89.1 ps, against 22.9 to 94.4 before),
and at SS four macros exceed the 100 ps end of their window against their
earliest launching register (up to 115.3 ps), because those registers
spread by up to 46 ps (``make clock-report``). Setup and hold after the tree
were unchanged (-118.7 ps, +3.0 ps).

The same copy then repaired slew, load and timing on the global route's
estimate, holding the clock buffers, inside an incremental global route.
On the global route of the trial (8 of overflow) setup read -513.2 ps and
hold -202.1 ps at FF before repair. ``repair_design`` inserted 1,690
buffers on 740 nets with slew or load misses, after which setup read
-216.2 ps (TNS -64.7 to -30.9 ns), and setup repair left -216.7 ps with a
TNS of -10.1 ns (497 endpoints). Hold repair started from 3,230 endpoints and was
stopped at its 3,560th iteration, after about 90 minutes (worst -184.1 ps at
an arbiter scan input, TNS -69.5 to -13.0 ns), so the incremental route,
the detailed route and extraction of the trial were not reached. The trunk repeaters are in ``flow/cts.tcl`` from commit a2d8b2e;
the repair at the global route is not in the flow yet, because it has not
run to the end.

Sign-off
--------

``signoff run signoff/gallatin_tu.toml --record`` ran 93 minutes on the
routed database and ended ``SIGNOFF FAIL``: 25 checks passed, ``clocks``
and ``electrical`` failed, and ``slack`` is open (listed in
``signoff/pending``). The figures went to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - slack
     - open
     - setup func SS -632.0 ps (1,678 of 36,499 endpoints), TT -315.1 ps,
       FF -273.1 ps; theo output budget -363.4 ps at SS (48 of 197); hold
       -266.6, -273.0 and -270.0 ps at SS, TT and FF (1,065, 1,857 and
       2,704 endpoints, the same in shift); shift setup -153.4 ps (the table
       crossing)
   * - clocks
     - fail
     - clk port register skew 129.3, 113.4 and 104.9 ps at SS, TT and FF
       against 44.45 (28, 20 and 19 of 767); clock slew 205.9 ps at TT
       against 60 on 64 of 17,642 pins
   * - electrical
     - fail
     - slew over 320 ps on 2,618, 1,011 and 338 pins at SS, TT and FF
       (worst 1.29 ns into an SRAM trunk's tail buffer); capacitance over
       46.08 fF on 33 pins (worst 69.5 fF)
   * - drc, lvs, routing
     - pass
     - 0 violations in the 258 rules of the deck (61,339 markers of the
       classes that a stock block has); no short, no open of 146,737 nets;
       1.49 m of wire, 1.88 million vias
   * - ir, power
     - pass
     - static drop 0.71% on VDD and 0.94% on VSS against 2%; 127.5 mW on
       the workload's activity at TT (an estimate, since the SRAM's power
       is the 3 mW that the specification assumes)
   * - other
     - pass
     - lock, size, design, structure, bench, coverage, grid, equiv (with
       scan_en at 0), mutants (four survivors), gatesim, placement, rtl,
       crossings, macros, parasitics, corners, constrained, exceptions,
       sdc and goals

With the rows for ``clocks`` and ``electrical`` added to ``signoff/pending``,
``signoff run --only slack,clocks,electrical`` (47 minutes, on the same
database) gave the same figures and all three checks ``OPEN``, so a
complete run of this database would end ``SIGNOFF OPEN``, which is still
not signed off.

Not applicable: frozen (nothing frozen yet), antenna (the kit has no rules),
rebuilt, levels (one flat level) and faults; record wrote its figures and
compared none, since none were recorded before.

Project checks
--------------

``make -k project-checks`` on the final database and netlist:

- scan flush: passed, all 16 chains (15 of 1,169 or 1,170 flops on clk,
  one of 95 on hclk) shift a pattern in and out of the final netlist;
- four-state reset: passed on the synthesized and on the final netlist
  (666 samples, every control output known); the first try failed to
  compile the final netlist, whose fillers and taps have no model, and the
  check now takes empty models for them;
- SLVT share: 9.5% of cells (5.8% of area), against 32%;
- clock report with the extracted parasitics: failed. At SS the clk
  registers span 519.3 to 854.8 ps (skew 335.5 ps), the port registers
  -44.7 to +129.3 ps around the mean, and seven SRAMs miss their window
  (bank 3's second macro 156 to 160 ps late); at FF the skew is 289.6 ps
  and six SRAMs miss.
