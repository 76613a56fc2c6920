repair-setup-skew
=================

The compares behind the result series port lie 3 to 5 ps early against the
mean clock arrival at SS, while the port window allows 25 ps late, and the
rotator's compares have 100 to 450 ps of setup slack at their outputs. This
run repeated the repair stage of run ``full-pass-reroute`` on the same first
route (of run ``full-pass-gate-split``) with one step added after the port
registers are drawn to the mean: a port register that misses setup takes
further clock delay buffers while it stays within 25 ps of the mean at both
corners and its outputs keep 10 ps of setup slack for each buffer.

::

   [INFO FLW-0090] 35 clock delay buffers at port registers for setup
   setup rotator.lane[0].slice[7].same[9]_reg/CLK                    -3.6   -11.3  slack  -74.5 launch  225.8  1 buffers

All 35 are rotator compares, one buffer each, since a second would take them
past 25 ps at SS. The arbiter's compares (``arbiter.same_bit``) took none,
because their outputs feed the pool's merge and allocation in the next cycle
and have less slack than a buffer costs.

.. list-table:: Repair stage's own timing lines, SS setup (ps, TNS ns)
   :header-rows: 1

   * - point in the stage
     - full-pass-reroute
     - this run
   * - after slew repair
     - -116.9 (-13.1)
     - -116.9 (-12.7)
   * - after setup and hold repair
     - -74.4 (-1.6)
     - -73.3 (-1.5)

The worst endpoint is then an arbiter compare. Hold ends at +8.4 ps at SS
and +8.0 ps at FF, with 4,269 hold buffers against 4,266. The step stays in
the flow for the rotator's compares; the arbiter's are left to the layer
assignment of the global route (run ``grt-resistance-aware``). No second
route was made from this database.
