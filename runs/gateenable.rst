gateenable
==========

The worst setup endpoint of run ``full-pass-scan-order`` after its global
route and both repair rounds was the enable of a write pool entry's clock
gate::

   arbiter.entry[6].gate.latch/ENA (ICGx1_ASAP7_75t_L) 1103.8 1150.1  -46.4 (VIOLATED)

Cause. Each pool entry gates 270 registers (series, bank and record), and
the placer spreads them over 227 by 183 um of the 280 by 186 um core,
because every record bit is placed by the bank write and bypass selects
that read it. The tree builder hangs 74 to 95 clock buffers below each
entry's gate, so on that run the gates' clock pins were at 320 to 335 ps
at SS against 548 to 560 ps at their registers, 225 ps ahead. The enable
is launched by the pool's control in the west (``arbiter.pool_valid[5]``
at x = 25, y = 133 um), passes ten stages of the merge and allocation
logic, and its last OR3 (x = 44, y = 99 um) drives 104 um of wire and two
repeaters to the gate at the centroid of its registers, 628 ps from clock
pin to enable in all. The reprice queue's gates are not affected in the
same way. Each gates 26 registers within 24 by 11 um, its clock is 83 ps
ahead of them, and its enable, at 0.0 to 84.6 ps of slack, is the
insertion logic itself (14 stages from ``queue.held_match`` to
``queue.entry[19].gate.latch/ENA``).

Trial. Before the tree was built, every clock gate whose registers spread
over more than 300 um of half-perimeter (only the eight pool entries) was
split into clusters of about 32 registers by k-means on their clock pins.
Each cluster got a copy of the gate on the same clock, enable and test
inputs, placed at its centre (64 copies), and electrical repair buffered
the enable nets. The clock tree and global route stages were then run
from the placement of run ``full-pass-scan-order`` on four threads. The
last incremental route of the second repair round ended with congestion
(GRT-0116), which stops the stage, so the repair session was run again
with ``-allow_congestion`` on the incremental routes. The congestion
report named by the stage was not written, and the stage printed
``global route overflow 0`` without one, so the overflow of this run is
not known. The stage has since dropped that count, and relies on the
incremental routes stopping on any overflow (GRT-0116), as they did here.

.. list-table:: Flow's own timing at each stage, SS setup and FF hold (ps, TNS in ns), and hold buffers
   :header-rows: 1

   * - stage
     - full-pass-scan-order
     - this run
   * - clock tree, before repair
     - -223.4 (-31.2) / -49.8 (-13.8)
     - -227.3 (-32.4) / -64.5 (-16.4)
   * - clock tree, repaired
     - -80.0 (-0.1) / +4.5, 2,668
     - -27.0 (-0.0) / +4.8, 3,089
   * - global route, before repair
     - -468.4 (-43.9) / -6.1
     - -508.3 (-39.3) / -5.4
   * - electrical repair
     - -175.1 (-20.1) / -10.3
     - -119.6 (-13.9) / -9.7
   * - global route, repaired
     - -357.6 (-3.9) / +3.7, 2,878
     - -294.7 (-7.1) / +4.8, 3,233
   * - second repair round
     - -46.4 (-0.0) / +5.0, 2,883
     - -93.8 (-1.9) / +5.0, 3,234
   * - worst pool gate enable
     - -46.4
     - +3.7
   * - worst queue gate enable
     - 0.0
     - +0.5
   * - clk setup skew
     - 283.4
     - 272.2

The split did what it was meant to do. Each cluster's gate is 83 to 87 ps
ahead of its registers, its clock arrives at 471 to 488 ps, and the worst
of the 72 pool enables is +3.7 ps (``arbiter.entry[7].gate.latch_part8``,
253 um from the launching register). The farthest clusters gain little,
because the enable now crosses as data the distance that the gate's branch
used to cross as clock.

The run as a whole is worse. Its worst setup paths start at one port bit
and end at the series compares of the pool and the rotator::

     1   60.5   14.8   23.5 1078.4 v input833/Y (BUFx16f_ASAP7_75t_SL)
     4   19.4   36.4  205.0 1283.4 v wire4636/Y (BUFx12f_ASAP7_75t_SL)
                            1412.0   data arrival time
   arbiter.same_bit[78]_reg/D (SDFHx1_ASAP7_75t_L) 1322.1 1416.0  -93.8 (VIOLATED)

Of the 30 worst endpoints, 24 are compares of series bit 8, all behind
the one buffered net above, and 6 are rotator compares of bit 1.
The tree also changed under the new gates (clk target 505.1 against
490.1 ps at SS), and the hold repair added 351 more buffers. The extra
buffers are chiefly on lane data inputs (266 against 147) and on the tick
input registers ``intake.in_vals`` (167 against 85), not on the pool. The
split is therefore not kept, and the flow is unchanged, without the
trial's script.

Not checked: detailed routing, extraction and sign-off of this run, the
netlist equivalence of the split gates, the scan shift through the split
groups, the hold of the enables at FF beyond the stage's own worst hold,
and whether the port bit's 205 ps wire comes from the split or from the
congested last route.

Second trial
------------

The global route stage has since stopped removing buffers in its setup
repair (run ``grt-buffer-removal``), which had left long detoured nets such
as the one above. The split was then run again with that stage, from the
placement of run ``full-pass-lead-window`` and with its clock tree script
(SRAM lead windows, clock pin slew), against the same stage without the
split. Both ran with eight threads on four cores.

.. list-table:: Flow's own timing, SS setup and FF hold (ps, TNS in ns), and hold buffers
   :header-rows: 1

   * - stage
     - without the split
     - with the split
   * - clock tree, repaired
     - -79.8 (-0.1) / +4.8, 2,547
     - -36.7 (-0.0) / +4.7, 3,023
   * - global route, before repair
     - -395.5 (-40.6) / -16.0
     - -452.5 (-52.0) / -10.9
   * - electrical repair
     - -152.5 (-21.5) / -25.0
     - -135.5 (-18.8) / -10.9
   * - first round
     - -92.5 (-5.1) / +5.0, 2,787
     - -55.9 (-1.5) / +4.7, 3,186
   * - second round
     - -92.2 (-5.3) / +5.0, 2,787
     - -54.7 (-1.4) / +5.0, 3,189
   * - FF setup after both rounds
     - +18.4
     - +52.4

With the split, no pool enable is among the five worst endpoints at
either stage, and the worst are the series compares behind the result
series port in both runs (``arbiter.same_bit[79]_reg/D`` at -54.7 ps).
Neither route left overflow. The split costs 402 hold buffers at the
global route. The split is kept in the flow, and the next complete run
routes it.

Not checked in this trial either: detailed routing, extraction and
sign-off, the netlist equivalence of the split gates and the scan shift
through the split groups, which the next complete run's sign-off and scan
flush cover.
