place-integrated
================

The RTL of commit 96c9c12 (two-cycle issue, nine lane stages, the queue's
spent slots and its second timing round, the pool's new ready rule) was
synthesized and placed with the flow of commit 770c851, from the merged
tree dca863c: ``make place`` on the trial core of 270 x 180 um, lane fences
shaping global placement, scan chains stitched after global placement,
electrical repair and a bounded timing repair, then legalization. Timing is
at SS with 5% derates, 27 ps setup uncertainty and placement parasitics,
with ideal clocks.

Synthesis gave 126,430 cells, 16,955 flops and 17,379 um2 of standard cells
(8.4% SLVT). The placement took 749 s on four threads. The same RTL placed
from a scratch copy of the flow gave the same figures to the picosecond,
because the thread count is pinned::

   place        slow_setup -406.3 ps -175.0 ns slow_hold 11.0 ps 0.0 ns fast_setup 20.6 ps 0.0 ns fast_hold -12.2 ps -1.6 ns
   [WARNING RSZ-0062] Unable to repair all setup violations.

.. list-table:: Worst setup slack by unit (ps)
   :header-rows: 1

   * - unit
     - place_trial (6220581)
     - this run
   * - queue
     - -114
     - -406 (held_match), -253 (held_ahead), -241 (entries)
   * - rotator capture
     - -116
     - -263
   * - arbiter
     - -751
     - -243 (ready_q), -218 (wr_row), -211 (winner)
   * - sequencer
     - -328
     - -232 (rd_en)
   * - bank write data
     - -696 to -630 (control registers)
     - -198
   * - lanes
     - -397
     - -40
   * - table, crossing and AHB side
     - +571 (hrdata)
     - +57 or better; hrdata +524

The lanes are within 40 ps, and the issue cycle went from -751 to about
-240 ps. The worst units are now the queue, which placement spreads over the
north-east quarter on both sides of lane 1 (green in the picture), and the
pool and bypass selects that fan out to 256-bit words: the worst rotator
path starts at a pool-hit register and crosses four BUFx2 of 10 loads each
(146 ps slews) before the AO222 select of ``cap_record``. Copies of those
select registers by word slice, and a placement region for the queue next
to the lanes' queue copies and the east pins, are the next changes.

Floorplan check (``scripts/check_floorplan.tcl``): 0 failures; utilization
open at 52.9% (19,758 um2 of placed cells in 37,316 um2), because the cells
grew with the extra stages. ``scripts/frozen_outline.tcl`` gives the core
that holds these cells at 48%: 280.692 x 187.110 um, die 282.852 x 189.270
um, 53,535 um2 of die (the RTL is not frozen yet). SLVT share
(``scripts/slvt_share.tcl``): 9.7% of cells, 5.9% of area.

.. image:: place-integrated.png

Cells are coloured by unit: lanes red and orange, queue green, arbiter
cyan, banks violet, rotator blue, sequencer olive, intake and table brown,
AHB side pink.

Not run on this commit: the clock tree, routing, extraction, hold with a
built tree, DRC. The clock tree of an earlier snapshot of this RTL (before
the pool's ready rule) read -364 ps of setup at SS and -15.9 ps of hold at
FF after repair; at FF six of the eight SRAMs led their launching registers
by only 23.9 to 37.2 ps against 40, and the clk port registers spread
-7.8 to +54.6 ps around the mean against 30 (``scripts/clock_report.tcl``).
