check-views-bad-input
=====================

The two checks of the hand-off views (``make lef-check`` and
``make liberty-check-func-ss``) were run on corrupted copies of the views of
run ``views-full-pass-repair``, to see them fail. Each copy was made by a
scratch command outside the repository and named on the command line
(``LEF_CHECK_LEF=``, ``LIBERTY_CHECK_LIB=``).

LEF against GDS
---------------

The bad LEF had ``tick_valid`` moved 2 um north and the M5 obstruction
removed. The check failed on both, and on the label and pin shape that the
moved pin left behind::

   FAIL  pin tick_valid: no M6 pin shape of the GDS inside the LEF rectangle (0,92.176;0.069,92.208)
   FAIL  pin tick_valid: no label 'tick_valid' on M6 inside its LEF rectangles
   FAIL  GDS label 'tick_valid' on M6 at 0.0345,90.192 is no LEF pin
   FAIL  1 M6 pin shapes of the GDS outside every LEF pin, first at (0,90.176;0.069,90.208)
   FAIL  M5 is used in the GDS (259034 shapes), and the LEF obstructs no layer that covers it
   lef check: FAIL, 5 failed

Liberty against flat timing
---------------------------

The first bad Liberty had the rising setup of ``tick_valid`` moved from
-221.12 to -121.12 ps. The unchanged view already fails at every value, 7
to 55 ps below flat timing (run ``views-full-pass-repair``), so the changed
arc shows as the largest difference and the only one above flat timing::

   FAIL  tick_valid setup rise: Liberty -121.12 ps, flat -196.41 ps, difference 75.29 ps
   FAIL  scan_out[12] clock-to-output rise at 10.00 fF: Liberty 890.25 ps, flat 944.92 ps, difference -54.67 ps
   liberty check func ss: FAIL, 1976 failed (tolerance 2 ps)

In the unchanged view the same arc differs by -24.71 ps.

The second had ``when : "!scan_en";`` added to that arc, a condition the
check does not read. It stopped after reading the file::

   FAIL  line 488 of /tmp/views_bad/arc_condition.lib: arc attribute when is not one the check reads
   liberty check func ss: FAIL, failures in reading /tmp/views_bad/arc_condition.lib

The third named a Liberty file that does not exist, and openroad stopped
with ``couldn't open "/tmp/views_bad/none.lib"``. Every run exited with
status 1 and make with an error.

No clean view passes the Liberty check yet, so its pass was seen only on the
setup and hold arcs, in a scratch run without the derates (0.00 ps).
