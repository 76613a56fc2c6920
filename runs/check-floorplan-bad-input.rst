check-floorplan-bad-input
=========================

``scripts/check_floorplan.tcl`` was run on two databases that break its
rules, to see it fail.

The first was a database from the floorplan stage, with the scan chains of the
time stitched after a rough placement and the cells not yet legalized. The
check failed on the keep-outs, since unlegalized cells overlap the macros, and
on chain 15, which the scan script of the time ended on a synchronizer's
first stage::

   FAIL  keepout  bank\[1\].store.sram0.macro: 95 cells within 1 um
   FAIL  chain  15: 95 flops on hclk, 0 on another clock, ends at scan_out[15] after crossing.status_sync.first_reg

The scan script now moves the last flop of a chain that is not a first stage
to the end, and the same check then passed for chain 15::

   pass  chain  15: 95 flops on hclk, 0 on another clock, ends at scan_out[15] after crossing.compute_ready_reg

The second was a legalized placement (run ``place-pins-beside-macros``) with
bank 0's low macro turned to R90 and ``tick_valid`` moved to the east edge, by
a scratch script under ``build/``::

   FAIL  orientation  bank\[0\].store.sram0.macro R90
   FAIL  edge  bank\[0\].store.sram0.macro bank 0 on the north edge
   FAIL  keepout  bank\[0\].store.sram0.macro: 1132 cells within 1 um
   FAIL  pins  604 signal pins, 1 off their edge tick_valid
   4 failures

The check exited with status 1 both times. The unchanged placement passed
every item but utilization (46.6%), which stands open in the pending list.
