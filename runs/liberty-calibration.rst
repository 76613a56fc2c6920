liberty-calibration
===================

The block's Liberty views missed flat timing in every arc (run
``views-full-pass-repair``): ``write_timing_model`` leaves out the SDC's
timing derates and the wire of each output net, and in shift mode it wrote
no arc at registers behind clock gates, because the timer passes no clock
edge through a gate whose test enable is held at 1. On the views of run
``full-pass-lead-window`` the check failed by up to 53.2 ps at SS
(``theo_value[18]`` clock-to-output) and 31.1 ps at FF.

Change
------

The views are now made in two steps. The model session writes the
model as before into ``view_models/`` beside the views, from constraints
that leave ``test_mode`` free in shift mode. A second session measures
every port arc on the final netlist and SPEF with the Liberty check's own
flat timing (``scripts/check_liberty_view.tcl`` with
``LIBERTY_CHECK_FLAT`` set, which writes the values and compares nothing),
and ``flow/calibrate_liberty.py`` sets each setup and hold value to the
flat value and moves each clock-to-output table by the difference at the
port's load in the SDC (10 fF). The tables keep the model's slope over the
load, and transition and clock tree arcs stay as written.

Trial
-----

The two steps ran on the final database and views of run
``full-pass-lead-window`` (RTL 5453b60, flow 9cf4a3b) at SS, with the
scripts of this commit, and the Liberty check then read each calibrated
view::

   1976 arcs set to flat timing, 0 left as written
   worst difference 0.00 ps (theo_bound[19] clock-to-output rise at 10.00 fF) over 1976 values, 0 of them estimates through the SRAM's typical view
   liberty check func ss: pass (tolerance 2 ps)

   1984 arcs set to flat timing, 0 left as written
   changes from 7.39 ps (hresetn hclk ^ setup rise) to 63.21 ps (test_mode clk ^ setup fall)
   liberty check shift ss: pass (tolerance 2 ps)

.. list-table:: Liberty check at SS, views of run full-pass-lead-window
   :header-rows: 1

   * - view
     - as written
     - calibrated
   * - func, values compared
     - 1,976
     - 1,976
   * - func, worst difference
     - -53.2 ps (``theo_value[18]``)
     - 0.00 ps
   * - shift, values compared
     - 1,276
     - 1,984
   * - shift, worst difference
     - -50.6 ps (``scan_out[14]``)
     - 0.00 ps

Every arc moved up, by 7.4 to 53.2 ps in functional mode. In shift mode the
free ``test_mode`` adds the arcs of the registers behind the clock gates, and
arcs of ``test_mode`` itself, which the tester holds at 1 while shifting.

With a value 5 ps under flat timing put into one setup arc of the
calibrated functional view, the check failed on it::

   FAIL  reprice_res_valid setup rise: Liberty -147.30 ps, flat -142.30 ps, difference -5.00 ps
   liberty check func ss: FAIL, 1 failed (tolerance 2 ps)

Not run or not checked
----------------------

The FF views were not made in this trial. Since the calibration takes its
values from the same measurement that the check makes, a pass shows that
every arc was set and that no flat path lacks an arc. It does not test the
tables away from the SDC's load, where they follow the model's slope, nor
the earliest clock-to-output arrival, which the single Liberty value does
not carry (up to 277.8 ps above it at SS, ``hrdata[24]``).
