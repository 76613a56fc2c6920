full-pass-lead-window
=====================

This run takes the flow with the SRAM lead windows and the clock pin slew
bound in the tree (run ``sramlead``) and the global route's setup repair
without buffer removal (run ``grt-buffer-removal``) through detailed
routing, ECO, finishing and one complete ``signoff run --record``. RTL
5453b60. Placement is that of run ``full-pass-scan-order``. The tree and
the first global route are this run's own (flow 09cd5ee), and the repair
stage of the global route is the trial of run ``grt-buffer-removal``,
whose commands are those of flow 9cf4a3b. Detailed routing onwards ran
from checkout 9cf4a3b, and sign-off and the project's checks from
26b61f3, which changed only records.

Stages
------

Detailed routing took 6,475 s on eight threads (25.4 GB at peak) and
ended with no violation after its 20th iteration::

   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1479523 um.
   Total number of vias = 1915692.

The spot near x = 96, y = 96 um, where run ``full-pass-scan-order`` kept 8
markers after 30 iterations, routed clean. The ECO moved 841 cells to
SLVT and restored none for hold.

.. list-table:: Flow's own timing and the sign-off (ps, TNS in ns)
   :header-rows: 1

   * - figure
     - full-pass-scan-order
     - this run
   * - global route, SS setup
     - -46.4 (-0.0)
     - -92.2 (-5.3)
   * - global route, FF hold
     - +5.0, 2,883 hold buffers
     - +5.0, 2,787 hold buffers
   * - extracted before the ECO, SS setup
     - -120.7 (-12.9)
     - -133.3 (-16.3)
   * - sign-off setup at SS
     - -98.1, 164 endpoints (-2.82)
     - -134.4, 174 endpoints (-9.10)
   * - sign-off setup at TT
     - -15.1, 1 endpoint
     - -58.5, 49 endpoints (-1.54)
   * - sign-off setup at FF
     - met
     - -18.7, 24 endpoints (-0.22)
   * - sign-off hold at FF
     - -21.1, 241 endpoints (-1.03)
     - -11.6, 136 endpoints (-0.52)
   * - sign-off hold at SS and TT
     - met, -3.9 (3)
     - -5.4 (1), -1.4 (2)
   * - slew over 320 ps
     - 33 pins at SS, 9 at TT and FF (433.6)
     - 21 pins at SS only (365.2)
   * - clock slew at TT, 60 ps
     - 109.6 on 23 pins
     - met (41.4 in the sign-off figures)
   * - router markers, LVS
     - 8 markers, 3 shorts
     - none, LVS passes
   * - IR drop, power
     - 0.61 / 0.64%, 128.9 mW
     - 0.69 / 0.69%, 129.1 mW

Sign-off
--------

``signoff run --record`` gave SIGNOFF FAIL with 23 checks passing, the
goals among them. Routing, LVS and clocks fail only on their pending rows,
under which nothing fails any more, so those rows are removed. Slack and
electrical stay open::

   fail setup/func/SS: -0.13441 ns (at least 0), reprice_res_series[1] to rotator.lane[0].slice[7].same[1]_reg/D; 174 of 36498 endpoints miss, by 9.099 ns in all
   fail hold/func/FF: -0.011569 ns (at least 0), arbiter.in_record[200]_reg/QN to arbiter.pool_record[1736]_reg/D; 136 of 36463 endpoints miss, by 0.5218 ns in all
   fail hold/func/SS: -0.005352 ns (at least 0), scan_in[3] to lane[0].present.datapath.l4_aligned_products[16]_reg/SI; 1 of 36463 endpoints miss, by 0.005352 ns in all
   fail slew/func/SS: 21 pins over; worst _110746_/A 0.3652 ns (at most 0.32), _204245_/A 0.358 ns (at most 0.32)

The worst setup paths start at the result series port. Bit 1 reaches 16
rotator compares at -124.8 to -133.3 ps and seven pool compares at -91.9
to -124.6 ps, and bit 8 its rotator compares at about -91 ps::

   input external delay                        485.0 1059.0
   input826/Y (BUFx12f_ASAP7_75t_SL)    15.5 fF  19.6 1083.7
   wire4651/Y (BUFx12f_ASAP7_75t_SL)    35.2 fF  35.1 1118.8
   wire4650/Y (BUFx16f_ASAP7_75t_SL)     8.6 fF 144.7 1263.4
   wire10201/Y (BUFx16f_ASAP7_75t_SL)   25.8 fF  34.6 1298.0
   rebuffer10227/Y (BUFx3_ASAP7_75t_SL)  1.1 fF  94.7 1392.7
   _209455_/Y (XNOR2x2_ASAP7_75t_SL)    14.6 fF  55.6 1448.4
   rotator.lane[0].slice[7].same[1]_reg/D             1459.6   -133.3 (VIOLATED)

The input's budget counts from its clock reference at 574.0 ps, while the
compare register's clock arrives at 503.6 ps, so 70 ps of the cycle are
gone before the bit leaves the port. Two of its repeaters take 144.7 and
94.7 ps with the wire ahead of them. The next class is bank 2's first
SRAM into the rotator's capture registers (``rotator.cap_record[321]_reg/D``
at -102.2 ps), whose read data missed setup by 102.2 ps at SS in the SRAM
slack report. The write pool's clock gate enables are back among the 40
worst endpoints (entry 6 at -85.4 ps, entries 0 and 5 at -73.0 and
-68.5 ps), since this run's tree does not split the gates.

The worst hold at FF went from +5.0 ps at the global route to -11.6 ps
once extracted, against -21.1 ps in run ``full-pass-scan-order``, on the
same pool record and member registers (record
``hold-loss-extraction``).

Project checks
--------------

Scan flush passes on 16 chains, the four-state reset run passes on both
netlists, and SLVT is 9.3% of cells (5.7% of area). The clock report
keeps the port registers within -16.3 and +21.5 ps of the mean at SS
(30 ps), with clk skew at 119.3 ps at SS and 88.8 ps at FF. It fails on
SRAM leads against the windows measured on this run (``make sram-slack``):

.. list-table:: SRAMs outside their lead windows (ps)
   :header-rows: 1

   * - SRAM
     - corner
     - lead
     - window
   * - bank 0, second
     - SS
     - 207.6 to 232.0
     - 226.4 to 261.5
   * - bank 1, second
     - SS
     - 244.1 to 317.4
     - 195.6 to 314.2
   * - bank 2, first
     - SS
     - 105.8 to 117.6
     - 212.7 to 232.6
   * - bank 1, first
     - FF
     - 35.1 to 51.3
     - 38.5 to 208.9
   * - bank 2, first
     - FF
     - 58.6 to 76.1
     - 81.4 to 228.5

The tree aimed bank 2's first SRAM at the window of run
``full-pass-repair`` (70 to 110 ps at SS), and its read data now needs
about 100 ps more lead than that. The views' Liberty check still fails,
by up to 53.2 ps on clock-to-output at SS (``theo_value[18]``), for the
causes listed in ``signoff/pending``.

Not run or not checked
----------------------

The clock report was run against this run's own windows only, not
against the committed ``scripts/sram_lead_window.tcl``. The clock route
report of the global route stage (``reports/5_global_route_clock.rpt``)
lists 1,760 clock nets and leaves out those whose names have brackets,
which the report's query does not find (STA-0361, 1,001 warnings), so the
gated branches' routed lengths were not read from it. The hold loss was
not broken down by clock net on this run.
