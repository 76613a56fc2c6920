full-pass-scan-order
====================

The RTL of commit 5453b60 (unchanged since run ``full-pass-repair``) was
taken from its synthesized netlist to GDS at the frozen outline with the
flow of commit 2a624fa. Two changes were made to the flow, each from a
cause in the reports of run ``full-pass-repair``.

Scan chains by clock gate. The worst hold misses of that run were scan
hops from a register on the ungated tree into a gated branch clocked 79 ps
later at FF. Each chain now takes the flops of one clock gate after
another, each group south to north or back in turn, and the ungated flops
last, so that a hop between groups goes from a later branch to an earlier
one. The chains keep their strips and lengths, and the scan wiring stays
the same (243,966 um of half-perimeter on the 17,636 scan input nets,
against 245,780 um; 718 nets over 50 um, against 613).

A second repair round on the global route. The last incremental route of
the repair session took nets around the crowded channels: bank 0's data
select copies came back with 164 fF of wire and a 1.46 ns slew at their
registers, and setup read -357.6 ps after repair, against -175.1 ps before
it::

     8  163.7   26.3   24.5 1055.2 ^ wire1135/Y (BUFx12f_ASAP7_75t_SL)
              1463.9  488.4 1543.6 ^ arbiter.bank_data[0].slice[4].chosen[2]_reg/D (SDFHx1_ASAP7_75t_L)
                            -357.6   slack (VIOLATED)

The same registers held the worst slew of run ``full-pass-repair`` at
sign-off (538.1 ps). The stage now repairs slew, load, setup and hold once
more on that route and routes again; the second round found 12 slew
violations (14 buffers), 9 setup and 5 hold endpoints. Electrical repair on
the global route also keeps margins of 20% on slew and 10% on load.

.. list-table:: Flow's own timing at each stage, SS setup and FF hold (ps, TNS in ns), and hold buffers
   :header-rows: 1

   * - stage
     - full-pass-repair
     - this run
   * - placed
     - -28.6 (-0.1) / -12.2
     - -28.6 (-0.1) / -12.2
   * - clock tree, before repair
     - -254.4 (-33.5) / -68.2 (-55.6)
     - -223.4 (-31.2) / -49.8 (-13.8)
   * - clock tree, repaired
     - -101.0 (-0.1) / +0.1, 9,897 hold buffers
     - -80.0 (-0.1) / +4.5, 2,668 hold buffers
   * - global route, before repair
     - -352.4 (-42.5) / -7.0
     - -468.4 (-43.9) / -6.1
   * - global route, repaired
     - -92.5 (-0.7) / +0.9, 815 more hold buffers
     - -357.6 (-3.9) / +3.7, 210 more
   * - second repair round
     - (none)
     - -46.4 (-0.0) / +5.0, 5 more

With the gated groups together, the clock tree's hold repair found 1,929
endpoints and inserted 2,668 buffers, against 9,897, and the hold misses
before repair fell from -55.6 to -13.8 ns in total. The balance of the
tree itself is unchanged (register arrivals at SS 424.9 to 525.8 ps after
balancing, against 422.0 to 525.9 ps).

Trials stopped on the way, each with its own record: the result ports'
registers in the queue's region (``port-side-registers``) and a hold margin
of 25 ps on the global route (``route-hold-margin``).

Detailed routing
----------------

The first detailed route was cut off at iteration 16 when its session
ended, and a second one ran from the same global route on eight threads
(11,134 s, peak 25.5 GB). It followed the first one's counts exactly
(98,347, 30,698 and 25,546 after the first three iterations, and 157
where the first one stopped) and ended its 30 iterations with 8 markers, all within 6 um
of each other near x = 96, y = 96 um::

   Viol/Layer          M2     M3
   Metal Spacing        0      5
   Short                2      1

Run ``full-pass-repair`` had ended clean after iteration 23. An ECO route of
the markers was tried and taken out again (run ``eco-route-markers``), so
the markers stay in the final database. Detailed routing now has a time
limit of nine hours of its own, because the common four-hour limit would
have stopped it.

The ECO stage extracted the routed wires, at -120.7 ps (TNS -12.9 ns) at
SS and -21.1 ps hold at FF, and moved 1,084 cells to SLVT in two rounds (2
restored for hold), which left -98.1 ps (TNS -2.8 ns) at SS and hold
unchanged, on the flow's own timing of the final database::

   arbiter.entry[6].gate.latch/ENA (ICGx1_ASAP7_75t_L) 1128.2 1226.4  -98.1 (VIOLATED)
   rotator.cap_record[202]_reg/D (SDFHx1_ASAP7_75t_L) 1378.8 1448.5  -69.7 (VIOLATED)
   arbiter.entry[5].gate.latch/ENA (ICGx1_ASAP7_75t_L) 1117.0 1177.1  -60.1 (VIOLATED)
   rotator.cap_record[214]_reg/D (SDFHx1_ASAP7_75t_L)  404.0  382.9  -21.1 (VIOLATED)

The pool's entry gate enables are now the worst setup class (run
``gateenable`` has their cause), ahead of bank 1's second SRAM into the
rotator's capture registers (run ``sramlead`` aims that SRAM's clock
later). Hold at FF misses on the capture registers' data inputs and on
pool record registers, by about as much as in run ``full-pass-repair``,
although the global route had met hold at +5.0 ps with 2,883 hold buffers
in place of 10,712.

Sign-off
--------

The complete ``signoff run --record`` on the final database (RTL 5453b60,
checks of commit 1e0a8b9, 12 jobs, 65 minutes) ended::

   SIGNOFF FAIL gallatin_tu (not signed off): 23 passed; failed: routing, lvs; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing and LVS fail on the 8 markers, 3 of them shorts. The goals pass, so
the frozen outline is now judged by the locked limits. The project's own
checks pass on the final database (scan flush through 16 chains, four-state
reset, SLVT share 9.7% of cells), except the clock report, in which four
SRAMs lead their registers by less than the windows measured on this run
at SS.

.. list-table:: Sign-off figures against run ``full-pass-repair``
   :header-rows: 1

   * - figure
     - full-pass-repair
     - this run
   * - setup at SS, endpoints, TNS
     - -96.8 ps, 79, -1.74 ns
     - -98.1 ps, 164, -2.82 ns
   * - setup at TT, FF
     - -40.2 ps, -12.2 ps
     - -15.1 ps, met
   * - hold at FF, endpoints, TNS
     - -22.7 ps, 453, -2.6 ns
     - -21.1 ps, 241, -1.03 ns
   * - hold at TT, SS
     - -17.5 ps, -8.5 ps
     - -3.9 ps, met
   * - slew over 320 ps at SS, worst
     - 502 pins, 538.1 ps
     - 33 pins, 433.6 ps
   * - clock slew at TT
     - 92.9 ps, 21 pins
     - 109.6 ps, 23 pins
   * - router markers, LVS
     - 0, pass
     - 8, 3 shorts
   * - IR drop VDD, VSS; power
     - 0.75%, 0.73%; 129.7 mW
     - 0.61%, 0.64%; 128.9 mW

Not checked on this run: the port budget of ``reprice_res_ready`` on its
own (no port path is among the worst five setup endpoints, all of which
are at -46.5 ps or worse). The views were built with ``RUN_NAME`` left at
its default, so they name commit 1e0a8b9 only.
