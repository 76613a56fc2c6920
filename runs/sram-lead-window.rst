sram-lead-window
================

The clock report held every SRAM to one lead window, 60 to 100 ps at SS and
at least 40 ps at FF, set from the macro's hold time alone. On the routed
design of run ``full-pass-repair`` five SRAMs left it at SS and two at FF,
while the worst setup paths of the design started at three of the SRAMs.
The lead moves time between the read paths out of a macro and the input
paths into it, so each SRAM now gets a window of its own from the slack on
both sides (floorplan document, Clock tree, SRAM clock lead).

Slack and lead
--------------

``make sram-slack`` read ``6_final.odb`` of run ``full-pass-repair`` with
its ``6_final.spef`` at SS and FF, in one session with the flow's corners
and ``constraints/func.sdc`` in functional mode (scan held off), on two
threads. For each macro it took the worst setup and hold slack of the paths
through ``rd_out`` and of the paths into the other inputs, and the lead
against the earliest and the latest of the 138 launching registers, midway
between early and late arrival as the clock report takes it. A scratch
session with the same setup read the design's worst slacks as the run
record gives them::

   measure      slow_setup -96.8 ps -1.9 ns slow_hold -8.5 ps -0.1 ns fast_setup -12.2 ps -0.0 ns fast_hold -22.7 ps -2.6 ns

Three lines of its table (ps)::

   sram                       corner       lead now  rd set rd hold  in set in hold             move         window
   bank[1].store.sram0.macro  fast   39.6 to  55.8   340.5   117.7   655.0     5.1  -118.7 to   +0.1   39.5 to 174.5
   bank[1].store.sram1.macro  slow   81.6 to 126.7   -96.8   123.8   272.0    76.0  -125.1 to -101.7  183.3 to 251.8
   bank[3].store.sram0.macro  slow   85.6 to 114.1    -8.0   129.7   356.9    79.8  -131.3 to  -17.1  102.7 to 245.4

The worst read paths end at the rotator's capture registers, and the worst
input paths start at the bank's own write-data and address registers. The
input hold slack at FF is 5.1 to 35.5 ps. On bank 1's first macro, which has
no buffer between its registers and its inputs, 5.1 ps at a lead of 39.6 ps
agrees with the estimate of about 40 ps behind the old bar. Counted back
from the pins, bank 1's second, bank 2's first and bank 3's first macros
have one to three buffers on 25 to 27 of their 138 inputs, bank 0's second
on 4 and bank 2's second on 1. The target wrote the windows that
``scripts/sram_lead_window.tcl`` now holds.

Window ends
-----------

Each end of each window was checked in a scratch session on the same
database. A delay assigned to the wire from the branch's last buffer to the
macro's clock pin (``set_assigned_delay -net``, at one corner) moved the
SRAM's clock to the end, and the four slacks were read again. At every one
of the 32 ends, the side that sets it read its margin (10 ps setup, 5 ps
hold) within 0.1 ps, for example::

   bank[1].store.sram1.macro slow high delta -101.7 lead 183.3 228.4 out_setup 10.0 out_hold 27.2 in_setup 175.4 in_hold 182.8
   bank[1].store.sram1.macro slow low  delta -125.1 lead 206.7 251.8 out_setup 34.6 out_hold 4.9 in_setup 153.2 in_hold 207.4

These ends were computed from the slacks rounded to 0.1 ps and differ from
those in the file by up to 0.1 ps. A first version of the derivation, with
no derate on the move, left bank 0's first macro at 0.8 ps of input hold at
its upper end against 5, which is why the late and early arrivals now move
by 1.05 and 0.95 times the move.

Clock report on the final database
----------------------------------

``make clock-report`` with ``CLOCK_REPORT_DB`` and ``CLOCK_REPORT_SPEF`` set
to the final files failed at both corners, on three SRAMs at SS and two at
FF. The port registers passed as before::

   bank[0].store.sram1.macro    clock  432.5  launch 138 registers  512.2 to  528.3  lead  79.7 to  95.8  window 170.2 to 215.8  FAIL
   bank[1].store.sram1.macro    clock  429.8  launch 138 registers  511.4 to  556.5  lead  81.6 to 126.7  window 183.3 to 251.8  FAIL
   bank[3].store.sram0.macro    clock  431.9  launch 138 registers  517.5 to  546.0  lead  85.6 to 114.1  window 102.7 to 245.4  FAIL
   clock report FAILED at slow: 3 items
   bank[0].store.sram1.macro    clock  259.4  launch 138 registers  309.5 to  325.4  lead  50.1 to  65.9  window  71.3 to 200.3  FAIL
   bank[1].store.sram1.macro    clock  256.4  launch 138 registers  309.2 to  356.4  lead  52.7 to  99.9  window  67.3 to 229.3  FAIL
   clock report FAILED at fast: 2 items

.. list-table:: SRAM lead check on the routed design of run ``full-pass-repair``
   :header-rows: 1

   * - bar
     - outside at SS
     - outside at FF
   * - one window, 60 to 100 ps at SS, 40 ps at FF
     - 5 (bank 0 first, bank 1 second, bank 2 both, bank 3 first)
     - 2 (bank 1 first, bank 2 second)
   * - own window from the slack (estimate)
     - 3 (bank 0 second, bank 1 second, bank 3 first)
     - 2 (bank 0 second, bank 1 second)

Every SRAM that now fails is short of its lower end, on the read side:
its clock must come 17.1 to 101.7 ps earlier at SS and 14.5 to 21.2 ps
earlier at FF. The two SRAMs that were short of 40 ps at FF pass, because
their input hold is met (5.1 and 5.8 ps).

Bad input
---------

A copy of the window file under ``build/`` raised the lower end of bank 0's
first macro at SS from 17.9 to 120.0 ps, above its lead of 99.8 ps, and
named bank 3's second macro ``sram9``. The report then failed on both
defects besides the three SRAMs above::

   bank[0].store.sram0.macro    clock  417.7  launch 138 registers  517.5 to  536.3  lead  99.8 to 118.6  window 120.0 to 189.4  FAIL
   bank[3].store.sram1.macro: no lead window at slow in build/checks/inputs/bad_window.tcl
   bank[3].store.sram9.macro: lead window in build/checks/inputs/bad_window.tcl names no macro of the design
   clock report FAILED at slow: 6 items
   bank[3].store.sram1.macro: no lead window at fast in build/checks/inputs/bad_window.tcl
   bank[3].store.sram9.macro: lead window in build/checks/inputs/bad_window.tcl names no macro of the design
   clock report FAILED at fast: 4 items

Make stopped with status 2. With the committed window file, bank 0's first
macro passes at SS (above) and bank 3's second at both corners.

Not checked
-----------

- The windows rest on the typical-only Liberty of ``fakeram_256x128`` and
  are estimates.
- TT is not part of the derivation, though sign-off times it.
- The windows hold for this layout only. A rebuilt tree moves the
  placement and routing of the paths that set them, and the windows must
  then be derived again with ``make sram-slack``.
- No tree was built to these windows, and the tree stage still aims at
  44 ps at FF. The windows of bank 0's and bank 1's second macros leave
  only 29.5 and 23.4 ps for the move at SS, between the read paths'
  setup and hold, which is one to two of the tree's 18 ps trim steps.
