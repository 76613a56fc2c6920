first-full-pass
===============

The first pass of the whole flow, from synthesis to GDS and the hand-off
views, on the RTL of this checkout, followed by a complete sign-off run. The
RTL misses timing by design of its issue cycle (run ``place_trial``), so the
pass was made to show every class of violation, not to close.

Synthesis ran again first, because the netlist in the build folder came from
an older RTL and its content stamp no longer matched: 120,807 cells, 13,562
flops, 16,181 um2 of standard cells, 8.1% SLVT. The outline is the trial core
of 270 x 180 um.

Placement
---------

The lane fences are now sized from the lanes' measured area with the
placer's padding, at 60%: 10,444 and 10,429 um2 for 6,266 and 6,257 um2 of
padded cells. Global placement converged with them (lane 1 at iteration 710,
lane 0 at 814). The placer then raised the target density of the rest of the
core to 0.68, because the fences take 21,000 um2 of it::

   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Automatically adjusting to uniform density 0.6800.

Three things failed on the way.

- The timing-driven mode rebuffers the whole netlist virtually at each
  timing iteration. The first of its two iterations had not ended after 37
  minutes, and placement is now wirelength-driven, with repair after it.
- Legalization inside the fences failed twice. Repair had put 5,839 buffers
  on 2,290 nets, and those inside a fence belonged to no group, so they had to
  leave it, up to 50 um::

     [INFO DPL-0034] Detailed placement failed on the following 803 instances:
     [ERROR DPL-0036] Detailed placement failed.

  With every new cell inside a fence added to its group, a lane cell could not
  be placed::

     [ERROR DPL-0017] cannot place instance _150351_.

  The fences now shape global placement only and are removed before
  legalization. Cells then moved 0.3 um on average and 20.1 um at most.
- Scan chains are stitched after global placement and scan_en is buffered;
  repair gave it a tree. The chains (15 of 897 or 898 flops on clk, one of 95
  on hclk) pass the floorplan check on the CI placement.

Clock tree
----------

Hung straight on a net of the register tree, each SRAM clock pin ended up
late, not early, because the pins lie up to 100 um from the tree's upper
nets::

   [WARNING FLW-0031] bank\[1\].store.sram0.macro clocked -278.4 ps early at SS and -261.1 ps at FF

Each SRAM now has a branch of its own (a BUFx12 at the tap and a BUFx4 at the
pin), moved one tree level at a time until it leads the bank registers. Six
of the eight end within 60 to 100 ps at SS and at least 40 ps at FF; bank 1's
first macro leads by 107.7 ps at SS and bank 3's first by 39.2 ps at FF
(doc/floorplan.rst gives each).

The tree builder left the registers' latencies at SS spread from 210 to
608 ps, because it balances the branches behind the 111 clock gates coarsely.
Balancing the 1,586 port registers to the mean then made it worse: moving the
late ones up a level loaded the upper nets, and the latest register came to
830 ps. After three rounds 713 port registers were within 15 ps of the mean
and 677 more than 30 ps away. The first fix is to balance with delay buffers
only, and the tree itself needs the gated branches balanced.

Hold repair at both corners inserted 1,554 buffers and stopped with misses
(RSZ-0064), almost all on scan inputs, where the skew is largest::

   bank[0].store.addr_q[5]_reg/SI (SDFHx1_ASAP7_75t_L)  493.7  315.5 -178.2 (VIOLATED)

Global route
------------

Pin access before the global route had done 40,000 of its groups in 13
minutes and was stopped; the detailed router does it. The global route now
runs on six threads and allows overflow only when ``PNR_ALLOW_OVERFLOW`` is
set, as it was for this pass. After 15 rounds of rip-up (69 minutes) it
still overflowed, on the horizontal layers above all::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              980764        675318           68.86%             4 /  1 / 3639
   M4             1016780        661499           65.06%             6 /  1 / 27923
   M6              806018        496370           61.58%             5 /  1 / 18716
   Total          6031253       3596397           59.63%            19 / 16 / 55175
   [INFO GRT-0018] Total wirelength: 2487316 um

The routes need 2.49 m, against the 2.1 m that the floorplan derives, and the
overflow on M4 and M6 is the horizontal traffic that crosses the macro
groups, as in runs ``floorplan-candidates`` and ``place-pins-beside-macros``.
A clean global route needs that traffic lowered (fewer cells, or a frozen
outline with more room), so by the flow's own rule detailed routing should
not have started. It was started anyway, to see the classes of violation
behind the overflow.

With the global route's parasitics the clock tree is far slower than its
M5 estimate, since the clock nets detour through the congestion: setup reads
-2,133.5 ps at SS and hold -434.9 ps at FF, on scan inputs again::

   arbiter.pool_record[200]_reg/SI (SDFHx1_ASAP7_75t_L)  813.9  379.0 -434.9 (VIOLATED)

Not run or not finished
-----------------------

Detailed routing started at 09:05 on six threads, with at most 30
iterations, and was stopped a few minutes later, before its first iteration
ended: with 55,175 of overflow it could not finish in the time left, and the
netlist it routed is the one from before the two-cycle issue. The finishing
stage, the GDS, the hand-off views, the routed picture and the complete
sign-off run (``make signoff``, into ``build/signoff_full``) therefore did
not run, so this record has no DRC count, no extracted timing and no
sign-off verdict. The finishing, GDS and view scripts were tried on a copy of
the clock-tree database (without routes): fill, the GDS merge, the LEF
abstract, the Liberty view and the mode SDC worked there; extraction and the
antenna check need routes and were not tried.

Figures
-------

Timing is at SS for setup and at FF for hold, from the flow's own reports
(reports/timing.txt): placement parasitics up to the tree, then the global
route's, then extraction. The SRAM has only a typical view with a 10%
derate, so all figures are estimates.

.. list-table::
   :header-rows: 1

   * - stage
     - run time (s)
     - setup WNS SS (ps)
     - setup TNS SS (ns)
     - hold WNS SS (ps)
     - hold WNS FF (ps)
     - hold TNS FF (ns)
   * - placement, after electrical repair
     -
     - -1,087.9
     - -1,637.4
     - 11.1
     - -12.1
     - -2.8
   * - placement, legalized
     - 1,099
     - -593.8
     - -1,177.1
     - 9.5
     - -12.2
     - -2.8
   * - tree built, port registers balanced
     -
     - -796.7
     - -1,560.4
     - -322.9
     - -190.9
     - -94.7
   * - tree, after repair
     - 3,020
     - -724.4
     - -1,327.8
     - -216.1
     - -178.2
     - -22.4
   * - global route (overflow 55,175)
     - 4,361
     - -2,133.5
     - -3,324.9
     - -434.3
     - -434.9
     - -205.5

The worst setup paths after the tree end in the reprice queue's entries and
the rotator's capture register; the issue cycle and the lanes follow, as in
run ``place_trial``.
