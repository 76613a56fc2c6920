full-pass-layers
================

The first run of the whole flow from a clean checkout with ``make signoff``:
a new clone of commit da6d8a0, its ``build/`` an empty folder, and
``make signoff SIGNOFF_FLAGS=--record RUN_NAME=full-pass-layers``. Before the
repair stage started, the checkout was brought to commit 95a90e7, whose only
change to a flow input is the repair stage's setup margin
(``flow/eco_repair.tcl``), so the database is the one that a clean make of
95a90e7 builds. Against run ``full-pass-reroute`` it brings three changes:
the global route gives the worst tenth of the nets the layers of least
resistance (run ``grt-resistance-aware``), a 7 x 7 um placement blockage
keeps cells out of the spot where the router left its markers, and the
repair stage skews port registers that miss setup within the port window
(run ``repair-setup-skew``) and repairs setup with a 10 ps margin.

Stages
------

Each stage ran on eight threads; the CI command ran twice beside the detailed routes, on seven cores.

.. list-table:: Stage times (s)
   :header-rows: 1

   * - stage
     - this run
     - full-pass-gate-split and full-pass-reroute
   * - synthesis, floorplan, power grid, placement
     - 113, 72, 15, 387
     - not recorded in one run
   * - clock tree
     - 1,674
     - 1,876
   * - global route and its repair
     - 780 and 884
     - 708 and 1,348
   * - first detailed route
     - 3,979
     - 6,033
   * - repair on the first route
     - 614
     - 704

Timing through the stages
-------------------------

Each stage writes one timing line at SS and FF (``reports/timing.txt``),
on the parasitics of that stage: placement estimates up to the tree, the
global route's after it, and extraction of the first detailed route in
the repair stage.

.. list-table:: Worst setup at SS (ps, TNS ns), worst hold at FF (ps), hold buffers
   :header-rows: 1

   * - point
     - full-pass-gate-split and full-pass-reroute
     - this run
   * - clock tree, after repair
     - -36.7 (-0.0), +4.7, 3,023
     - -12.6 (-0.0), +4.9, 3,073
   * - global route, before repair
     - -452.5 (-52.0), -10.9
     - -190.5 (-7.8), -7.1
   * - global route, after both repair rounds
     - -54.7 (-1.4), +5.0, 3,189
     - 0.0 (0.0), +5.0, 3,335
   * - first detailed route, extracted
     - -116.9 (-14.0), -18.1
     - -72.0 (-10.1), -26.4
   * - after the repair stage
     - -74.4 (-1.6), +8.0, 4,266
     - -7.0 (-0.0), +8.0, 4,761

The global route met setup at SS after repair for the first time in a run
at this outline. The first detailed route lost 72 ps of it once extracted,
against 62 ps in run ``full-pass-gate-split``, and the repair stage then
recovered all but 7 ps (resizing 655 cells, 518 of them to another
threshold voltage, and inserting 69 buffers), where it had stopped at
-74.4 ps before. It drew 702 port registers to the mean with delay buffers
and gave 22 rotator compares one more for setup, and hold repair at an 8 ps
margin inserted 1,111 buffers.

The first detailed route took 3,979 s (25.1 GB) and went from 89,298
violations after its first iteration to one from the twelfth on, an M2
spacing marker between net ``net2399`` and the west edge of bank 1's
second SRAM (x = 75.23, y = 117.67 um). The placement blockage kept cells
out of the spot of earlier runs, and no marker stood there.

Second route and ECO
--------------------

The second detailed route took 3,992 s (25.4 GB) and ended with no
violation from its thirteenth iteration on (91,464 after the first). On
its extraction the worst setup at SS was -38.7 ps (TNS -1.3 ns), so it lost
31.7 ps against the repair stage's estimate, three times the loss of run
``full-pass-reroute`` and beyond the 10 ps margin. Hold kept +6.4 ps at SS
and +3.4 ps at FF of its 8 ps margin. The ECO stage moved 306 cells to SLVT
in two rounds and left -30.7 ps (TNS -0.1 ns), on five endpoints in the
finishing stage's report, all in the arbiter::

   arbiter.entry[6].gate.latch_part4/ENA (ICGx1_ASAP7_75t_L) 1287.0 1317.7  -30.7 (VIOLATED)
   arbiter.entry[6].gate.latch_part1/ENA (ICGx1_ASAP7_75t_L) 1302.7 1326.3  -23.7 (VIOLATED)
   arbiter.bank_data[1].slice[6].chosen[6]_reg/D (SDFHx1_ASAP7_75t_L) 1349.8 1368.9  -19.1 (VIOLATED)
   arbiter.bank_data[1].slice[4].chosen[6]_reg/D (SDFHx1_ASAP7_75t_L) 1351.8 1367.3  -15.4 (VIOLATED)
   arbiter.bank_data[1].slice[7].chosen[6]_reg/D (SDFHx1_ASAP7_75t_L) 1350.4 1365.4  -15.0 (VIOLATED)

The compares behind the result series port, the worst class of every run
since ``full-pass-lead-window``, no longer appear. The write pool's entry
clock gate enables were the third class of run ``full-pass-reroute``
(-36.5 ps), and bank 1's data select choices its sixth (-13.3 ps).
Finishing took 594 s.

The complete sign-off run of ``make signoff`` started on this database with
the pending rows of commit 7d5780f, in which the routing and LVS rows are
removed and the setup row gives the figures above. Its timing tables
(``timing/MODE/CORNER/sta.tsv``) agree with the flow: setup misses at SS
on 11 endpoints by 0.134 ns in all, the worst -30.7 ps, and meets at TT
(+62.2 ps) and FF (+93.2 ps) and in shift mode (+8.4 ps at SS); hold meets
at every corner in both modes (+3.4 ps at FF, +5.5 ps at SS). Every failing
path starts at an arbiter compare (``arbiter.same_bit``) or, by under 1 ps
on three endpoints, at the result series port::

   -0.030707 arbiter.entry[6].gate.latch_part4/ENA arbiter.same_bit[24]_reg/QN
   -0.019055 arbiter.bank_data[1].slice[6].chosen[6]_reg/D arbiter.same_bit[13]_reg/QN
   -0.000858 rotator.lane[0].slice[6].same[8]_reg/D reprice_res_series[8]

The compares' outputs drive the match, merge and allocation of the next
cycle. In the worst path the compare is launched at 641 ps (late derate),
behind four delay buffers on its clock pin that draw it, as a port
register, to the mean arrival, while the entry clock gate that its match
reaches is clocked at 468 ps (early derate), ahead of its registers. The
173 ps between the two clocks leave 646 ps for a path of 13 cells that
takes 676 ps. The
compares are port registers only because the series port reaches them
through one XNOR, so the series registered by the pins would free both
their clocks and their outputs' budget (an RTL change, not made). The run ended with SIGNOFF FAIL: 26 checks pass (routing and LVS among
them, with no router marker and no short), slack is open on its pending row,
and electrical rules fail on one pin, the scan input of
``rotator.lane[0].slice[6].bank_select[3]_reg`` at 322.7 ps against the
320 ps slew limit at SS, in both modes. Six checks have nothing to judge::

   fail slew/func/SS 1 pins over; worst rotator.lane[0].slice[6].bank_select[3]_reg/SI 0.3227 ns (at most 0.32)
   fail setup/func/SS -0.030707 ns (at least 0), arbiter.same_bit[24]_reg/QN to arbiter.entry[6].gate.latch_part4/ENA; 11 of 36562 endpoints miss, by 0.1343 ns in all

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - full-pass-reroute
     - this run
   * - setup at SS, TT, FF (ps)
     - -86.4, -20.9, +16.1
     - -30.7, +62.2, +93.2
   * - setup endpoints missing at SS, TNS
     - 72, -2.43 ns
     - 11, -0.134 ns
   * - hold, worst corner (ps)
     - +3.9
     - +3.4
   * - router markers, shorts
     - 1, 1
     - 0, 0
   * - pins over the slew limit
     - 0
     - 1
   * - clock slew at TT (ps)
     - 42.8
     - 50.5
   * - port-register skew (ps, bar 44.45)
     - 25.3
     - 36.0
   * - static drop, worst rail
     - 0.73% (5.08 mV)
     - 0.76% (5.31 mV)
   * - power on the workload (mW)
     - 131.8
     - 131.5
   * - cell area (um2), wire (m)
     - 21,263, 1.50
     - 21,244, 1.46

``--record`` renewed ``runs/signoff.csv`` from this run.

Project checks
--------------

The project's checks ran on the final database and netlist after the
sign-off run::

   scan flush passed: 16 chains
   reset_x passed: 666 samples, every control output known   (both netlists)
   slvt share passed: 9.0% of cells (5.5% of area) are SLVT, at most 32%
   clk   port registers   737  from    -9.7 to   +36.0 around the mean  worst lane[0].present.datapath.out_series[2]_reg/CLK  FAIL (within 30)
   bank[0].store.sram1.macro    clock  293.9  launch 138 registers  545.0 to  595.2  lead 251.1 to 301.4  window 197.8 to 283.1  FAIL
   bank[1].store.sram1.macro    clock  262.4  launch 138 registers  524.7 to  606.4  lead 262.3 to 344.0  window 226.8 to 332.0  FAIL
   clock report FAILED at slow: 3 items
   clock report passed at fast

The clock report fails at SS on three items. One ``clk`` port register, an
output register of lane 0, lies 36.0 ps after the mean against the
specification's 30 ps (sign-off's bar of 44.45 ps passes), and the second
SRAMs of banks 0 and 1 lead their latest registers by more than the
windows of run ``full-pass-reroute`` allow (301.4 against 283.1 ps, 344.0
against 332.0). At FF every item passes. The first run of the project
checks was stopped at the view checks, because it was called without
``RUN_NAME`` and began to write the views again under the commit's name;
the view checks were then run alone with ``RUN_NAME=full-pass-layers``.

Views
-----

``make view-checks RUN_NAME=full-pass-layers`` wrote the views again and
checks them. The checkout then held the ``runs/signoff.csv`` that
``--record`` had written, so the views name commit ``7d5780f-dirty`` and
run ``full-pass-layers``. The functional Liberty views at SS and FF passed their checks::

   worst difference 0.00 ps (reprice_req_series[2] clock-to-output rise at 10.00 fF) over 1976 values, 0 of them estimates through the SRAM's typical view
   liberty check func ss: pass (tolerance 2 ps)
   worst difference 0.00 ps (reprice_req_bound[14] clock-to-output rise at 10.00 fF) over 1976 values, 0 of them estimates through the SRAM's typical view
   liberty check func ff: pass (tolerance 2 ps)

The session ended while the two shift-mode Liberty checks and the LEF check
were running. They were run again on the same views, each command as make
gives it, and passed::

   worst difference 0.00 ps (reprice_req_series[2] clock-to-output rise at 10.00 fF) over 1984 values, 0 of them estimates through the SRAM's typical view
   liberty check shift ss: pass (tolerance 2 ps)
   worst difference 0.00 ps (reprice_req_bound[14] clock-to-output rise at 10.00 fF) over 1984 values, 0 of them estimates through the SRAM's typical view
   liberty check shift ff: pass (tolerance 2 ps)
   pass  size 281.664 x 188.46 um equals the GDS die box
   pass  606 pins compared with the GDS labels and pin shapes
   lef check: pass

The LEF check also passes every routing and cut layer (M1 to M7, V0 to V6)
with the GDS shapes inside the LEF's obstructions.

