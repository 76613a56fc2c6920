ready-beside-pins
=================

This run builds the design from a clean checkout with the result port's
ready registers placed beside the port's pins, to meet the
``reprice_res_ready`` budget that run ``clean-checkout`` missed at SS. It
meets that budget, and misses setup at SS at the result series bit 1
compares instead.

Cause and fix
-------------

The complete sign-off of run ``clean-checkout`` failed one output budget::

   fail output_setup/func/SS: -0.006593 ns (at least 0), arbiter.reprice_res_ready_reg/QN to reprice_res_ready; 1 of 197 endpoints miss

and the valid's path into the other ready register missed by 3.7 ps
(``reprice_res_valid`` to ``arbiter.ready_q_reg/D``). Global placement
puts both ready registers, and the six gates between ``reprice_res_valid``
and them, with the pool and sequencer state that feeds them, at x 43 to
67 um, about 230 um west of the pins at x 281.6 um. The valid's path in and
the ready's path out then both cross the core, and both are mostly buffered
wire (on the way out five BUFx6f, then an INV, an AND2 and the output
buffer, 359 ps from the register's clock pin to the port at SS). The
netlist ECO stage then moved the port's register onto the gate that
drives its next state's latest input, which in this layout lay further
west (x 43 um). That move had been drawn for run
``ahb-reset-eco``, where it met the budget by 24 ps.

Commit 240532c moves the two registers and the gates between
``reprice_res_valid`` and them beside the pins after global placement
(``flow/place.tcl``), found by query: the registers by name, the gates as
those both reached from the port and reaching the registers' data inputs.
The netlist ECO stage no longer moves the register; that section is kept
outside the build (``eco/ready_register_move.tcl``). Its compare clone now
looks at every bit of both lanes' result series compares and clones where
the registers more than 30 um from the compare are within 50 ps of failing
at SS as placed, and reports a structure that it does not expect instead
of stopping.

Two placements of the same netlist were compared at the placement stage
before the clock tree (estimated wires, ideal clocks, SS):

.. list-table:: Placement of the ready group
   :header-rows: 1

   * - group at
     - ``reprice_res_ready`` out
     - worst state path into the port's register
   * - x 276.6 um, beside the pins (this run)
     - +130.5 ps
     - -1.8 ps (``sequencer.rd_en_pool[2]_reg``, 490 ps of gates)
   * - x 162.9 um, half way (run ``ready-half-way``, stopped in the clock tree)
     - +47.6 ps
     - +45.0 ps

Half way, neither kind of path fails as placed, so no repair stage works on
them, while the route of run ``clean-checkout`` took 43 ps from the
estimate of the valid's path into ``arbiter.ready_q_reg``. Beside the
pins the port paths are short, and the state paths are mostly gates,
which the repair stages size and swap.

The run
-------

A clean clone of commit 240532c, with ``build/`` linked to an empty folder,
ran ``make gds`` on twelve routing threads. Synthesis gave the netlist of
run ``clean-checkout`` again (128,542 cells, 17,643 flops, the same cell
names), and placement moved the same eight cells as in the commit's CI
run::

   [INFO FLW-0015] 8 cells of the result port's ready moved to (276.6, 98.7): arbiter.ready_q_reg arbiter.reprice_res_ready_reg _118479_ _118559_ _118478_ _118475_ _118474_ _118473_

.. list-table:: Stages (setup at SS, hold at the worse of SS and FF)
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan, power grid
     - 106 + 85 + 25 s
     - 128,542 cells
   * - placement
     - 379 s
     - setup -6.2 ps (estimated wires)
   * - clock tree
     - 1,718 s
     - setup -31.5 ps, 2,671 hold buffers
   * - global route with repair
     - 775 + 825 s
     - setup -0.6 ps, hold +5.0 ps
   * - first detailed route
     - 3,651 s (25.9 GB peak)
     - violations 85,356 after the first pass, 0 after the 15th
   * - repair stage
     - 1,167 s
     - setup -24.3 ps, hold +16.0 ps (9,265 hold buffers in all)
   * - netlist ECO stage
     - 102 s
     - 9 cells: the AHB reset OR2 and 8 result input buffers grown to
       BUFx12f; no compare cloned (the far registers of the eight
       compares that have them were left 51.6 to 76.1 ps as placed)
   * - second detailed route
     - 4,329 s (26.4 GB peak)
     - violations 88,071 after the first pass, 0 after the 15th
   * - ECO stage
     - 472 + 17 s
     - extracted -39.3 ps, after 130 SLVT swaps -39.2 ps; hold +6.2 ps
   * - late ECO stage
     - 438 s
     - 4 cells on result input paths and 28 within 3 ps to SLVT; 39
       result input registers take their clock later, setup -39.2 to
       -28.1 ps
   * - finishing and GDS
     - 736 s
     - setup -28.1 ps at SS, hold +6.2 ps at FF and +6.5 ps at SS

The ready group did what it was moved for. At the ECO stage's extraction
``reprice_res_ready`` has 94.7 ps at SS, and the worst path through
``reprice_res_valid`` 45.3 ps (into ``arbiter.in_valid_reg``).

Setup at SS now misses at the result series bit 1 compares of both lanes.
At the ECO stage every one of the 16 registers that ``reprice_res_series[1]``
reaches through lane 0's and lane 1's XNOR2 missed, by 23.0 to 39.2 ps::

   rotator.lane[0].slice[5].same[1]_reg/D (SDFHx1_ASAP7_75t_L) 1347.0 1386.2  -39.2 (VIOLATED)
   rotator.lane[1].slice[1].same[1]_reg/D (SDFHx1_ASAP7_75t_L) 1353.8 1385.1  -31.3 (VIOLATED)
   ...
   rotator.lane[1].slice[7].same[1]_reg/D (SDFHx1_ASAP7_75t_L) 1363.7 1386.7  -23.0 (VIOLATED)

The worst path at SS, from a timing session on the ECO stage's database
and extraction::

   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                           0.0    0.0   clock clk (rise edge)
                         600.7  600.7   clock network delay (propagated)
                         485.0 1085.7 v input external delay
        1    3.1   17.5    5.2 1090.9 v reprice_res_series[1] (in)
                   17.5    0.0 1090.9 v input826/A (BUFx12f_ASAP7_75t_SL)
        1   22.5   18.6   20.0 1110.9 v input826/Y (BUFx12f_ASAP7_75t_SL)
                   78.6   25.7 1136.6 v wire4631/A (BUFx12f_ASAP7_75t_SL)
        1   33.9   18.7   31.7 1168.3 v wire4631/Y (BUFx12f_ASAP7_75t_SL)
                  165.8   54.9 1223.1 v wire4630/A (BUFx16f_ASAP7_75t_SL)
        3   21.3   29.0   47.8 1270.9 v wire4630/Y (BUFx16f_ASAP7_75t_SL)
                   64.1   18.8 1289.7 v rebuffer10762/A (BUFx6f_ASAP7_75t_SL)
        1    1.4   12.0   26.3 1316.0 v rebuffer10762/Y (BUFx6f_ASAP7_75t_SL)
                   12.0    0.2 1316.2 v _209477_/A (XNOR2x2_ASAP7_75t_SL)
        8   15.8   92.9   56.1 1372.2 ^ _209477_/Y (XNOR2x2_ASAP7_75t_SL)
                   99.6   14.0 1386.2 ^ rotator.lane[0].slice[5].same[1]_reg/D (SDFHx1_ASAP7_75t_L)
                               1386.2   data arrival time
   
                         889.0  889.0   clock clk (rise edge)
                         524.9 1413.9   clock network delay (propagated)
                         -27.0 1386.9   clock uncertainty
                           0.0 1386.9   clock reconvergence pessimism
                               1386.9 ^ rotator.lane[0].slice[5].same[1]_reg/CLK (SDFHx1_ASAP7_75t_L)
                         -39.9 1347.0   library setup time
                               1347.0   data required time
   -------------------------------------------------------------------------
                               1347.0   data required time
                               -1386.2   data arrival time

The input takes 225 ps of buffered wire from the pin to the compare, all
of it at SLVT, and at SS the register's clock, derated early, arrives
76 ps before the late-derated mean arrival that the budget counts from. The
late ECO stage moved every delay buffer on these registers' clock pins to
RVT, which left lane 0's slice 5 at -28.1 ps and the other 15 at -15.6 to
-5.1 ps. Those later clocks put lane 1's slice 7 register 33.3 ps after the
mean clock arrival at SS in the clock report, over its 30 ps for port
registers. The netlist ECO stage
cloned no compare: as placed, the far registers of both bit 1 compares had
51.6 and 65.8 ps, above its 50 ps margin, and the second route took about
90 ps from that estimate. A clone would not have served, since the
compare's near registers miss as well. The compares would have to lie
nearer the pins, or the input be registered beside them, which changes the
RTL's timing by a cycle; neither was tried in this run.

The repair stage already ended at -24.3 ps on the first route's wires.
An earlier build of the same commit, whose build folder was lost with its
machine before the second route finished, ended the repair stage at
+3.2 ps and its clock tree with three hold buffers fewer (2,668), so the
flow did not repeat exactly from the clock tree on, although synthesis and
placement gave the same cells and names.

Sign-off
--------

In the same clone at commit 16551b4, whose flow inputs are those of
240532c and whose pending rows no longer list ``reprice_res_ready``,
``make views RUN_NAME=ready-beside-pins`` and ``signoff run
signoff/gallatin_tu.toml --record`` ran side by side on the finished
database (sign-off 5,901 s), and ``make -k view-checks`` after the views.
The other project checks (scan flush, four-state reset on both netlists,
SLVT share, clock report) ran in a second clean clone of 16551b4 on a copy
of the finished build folder. The sign-off run ended with::

   SIGNOFF OPEN gallatin_tu (not signed off): 27 passed; open: crossings, slack; not applicable: antenna, rebuilt, levels, faults, record

   OPEN  slack        41 of 42 items passed, 3032 s
           fail setup/func/SS: -0.028678 ns (at least 0), reprice_res_series[1] to rotator.lane[0].slice[5].same[1]_reg/D; 19 of 36564 endpoints miss, by 0.213 ns in all

``output_setup/func/SS`` passes: ``reprice_res_ready`` meets by 95.2 ps at
SS. Of the 19 setup misses, 18 lie behind ``reprice_res_series[1]`` (15
lane compare registers, -28.7 to -5.7 ps, and three arbiter compare
registers, -11.1 to -3.5 ps) and one behind ``reprice_res_series[5]``
(``arbiter.same_bit[75]_reg``, -1.0 ps).

.. list-table:: Sign-off against run ``clean-checkout``
   :header-rows: 1

   * - figure
     - ``clean-checkout``
     - this run
   * - ``reprice_res_ready`` at SS
     - -6.6 ps
     - +95.2 ps
   * - worst setup at SS
     - -21.6 ps, 3 endpoints
     - -28.7 ps, 19 endpoints
   * - setup at TT and FF
     - +61.1, +94.4 ps
     - +42.5, +81.7 ps
   * - hold at FF, SS and TT
     - +9.5, +15.0, +18.9 ps
     - +6.2, +6.5, +6.1 ps
   * - router violations after both routes
     - 0 and 0
     - 0 and 0
   * - static drop, worst rail
     - 1.09%
     - 1.12%
   * - SLVT share of cells
     - 8.5%
     - 8.5%
   * - clock report at SS
     - two SRAM windows
     - a port register at +33.3 ps and two SRAM windows (one more at FF)

Every other check passes: lock, size, structure, design, bench, coverage
(100% of lines and branches), equiv, mutants, frozen (133 cells resized,
none added or moved), placement, gatesim (24 of 24), rtl, DRC (61,463
markers in the 18 rules that stock blocks break), LVS, power (132.9 mW at
TT on the workload), grid, electrical, parasitics, corners, macros,
exceptions, clocks (port registers within 33.3 ps, 44.45 allowed; clock
slew 42.3 ps at TT), constrained, SDC, IR drop (1.12% on VSS at
``delaybuf_28_clk``, 1.07% on VDD), routing and goals. Crossings is open on
its row. The project checks: scan flush, reset on both netlists and SLVT
share (8.5% of cells) pass; the clock report fails at SS on
``rotator.lane[1].slice[7].same[1]_reg`` at +33.3 ps and on two SRAM lead
windows, and at FF on bank 2's second SRAM. The view checks pass: the four Liberty views
agree with flat timing (1,976 values in functional and 1,984 in shift
mode), and the LEF with the GDS.

Worst setup at SS is 7.1 ps worse than in run ``clean-checkout``. No layout with the compares nearer the pins, or with
the input registered beside them, was tried.

.. figure:: ready-beside-pins.png

   Routed design of this run after the late ECO stage, before fill, drawn
   by the commands of ``make route-picture``, coloured as in the README.
