eco-hold-buffers
================

A trial extended the ECO stage from threshold voltage swaps to slew and
hold repair with an incremental route, on the routed database of run
``full-pass-repair`` (RTL 5453b60, flow cca5d77). That database missed hold
at FF by 22.7 ps on 453 endpoints, scan inputs of the rotator's capture
registers and chain hops from the ungated tree into a gated branch, and
the slew limit at SS on 502 pins (worst 538.1 ps at
``arbiter.bank_data[3].slice[6].chosen[2]_reg/D``, and the SE pins of
clock gates on the scan enable tree).

Stage
-----

The trial ran three sessions. No attempt routed clean, so its scripts were
not kept in the flow, and ``make eco`` still swaps threshold voltages only:

1. ``flow/eco.tcl`` extracted the routed wires (``5_eco_routed.spef``) and
   chose the threshold voltage swaps, as in the flow.
2. A version of ``flow/eco_apply.tcl`` applied the swaps to ``5_route.odb``, read the
   extraction at both corners, and repaired on it inside
   ``global_route -start_incremental`` and ``-end_incremental``:
   ``repair_design -slew_margin 10``, a BUFx4 at the driver of each net
   that still missed the slew limit, ``repair_timing -hold -hold_margin 5``,
   and a BUFx2 ahead of each endpoint still failing hold at FF. Unchanged
   cells were LOCKED for ``detailed_placement`` and got their own status back
   afterwards. Every net on a new, resized or moved cell, or whose pin count
   changed, lost its wires (``odb::dbWire_destroy``). The session saved
   ``5_eco_placed.odb`` with the list of changed cells and nets.
3. A new script routed the changed nets in detail and held every other net
   as routed (below).

The changed cells are 1,836 new buffers and 44 inverters sized from INVx1 to
INVx2, counted against ``5_route.odb``. Of the new cells, 1,453 are BUFx2
(mostly hold buffers) and 22 are the BUFx4 slew buffers. Placement moved no
locked cell (largest move of a new cell 19.2 um). The session took 10 min
and 6.8 GB.

Register outputs that drive long routed nets keep their slew misses through
``repair_design``, for example an SDFHx1 QN into 24 fF of wire::

   arbiter.bank_data[1].slice[6].chosen[2]_reg/SI  320.00  389.46  -69.46 (VIOLATED)

These 22 nets get a buffer at the driver. The resizer prints 260 hold
buffers (RSZ-0032), fewer than the database count, and the figure from the
database is the one given here.

Incremental detailed route
--------------------------

Each attempt read ``5_eco_placed.odb`` and routed with eight threads.

.. list-table:: Detailed route attempts
   :header-rows: 1

   * - attempt
     - nets routed
     - result
     - time, peak
   * - guides cleared on untouched nets (a first ``eco_apply`` session,
       without the slew buffers)
     - 3,479
     - ``DRT-1231`` on ``lane[0].present.datapath.base_variable[55]_reg/SE``
       (untouched scan enable net of 63 pins, no changed cell within 1.5 um)
     - 14 min (10.8 of them pin access), 23.2 GB
   * - as above, scan enable nets unrouted too
     - 3,849
     - ``DRT-1231`` on ``arbiter.pool_record[228]_reg/D``, after 5,466
       violations at 30% of the first iteration
     - 15 min, 23.7 GB
   * - ``pin_access`` with every guide present, then
       ``detailed_route -no_pin_access``
     - 3,523
     - ``DRT-1231`` on ``base_variable[55]_reg/SE`` again
     - 8 min, 23.1 GB
   * - untouched nets held as special wires
     - 3,523
     - no ``DRT-1231``. Violations by iteration 6,666, 2,107, 1,675, 780,
       587, 526, 494, 464, 444, 425 and 418, of them 350 M2 shorts. Stopped
       after iteration 10
     - 30 min, 21.8 GB
   * - as above, nets with M1 to M3 shapes within 50 nm of a changed cell
       routed again
     - 12,533
     - violations 63,089, 25,288, 21,859, 9,779, 7,182, 6,008, 5,410 and
       5,158. Stopped after iteration 7, at about 5% less an iteration.
       From iteration 2 a second detailed route shared the machine
     - 75 min, 25.4 GB
   * - as above, only nets with M1, M2 or V1 shapes over a changed cell,
       at most 10 iterations
     - 7,643
     - 34,095 violations after iteration 0, 27,924 at 40% of iteration 1.
       Ended there by the kernel's out-of-memory killer, while a second
       detailed route of 24.6 GB ran on the machine
     - 21 min, 23.4 GB

A missing access point does not depend on the guides, since computing
access with every guide in place changed nothing. It does depend on the
net's own wires, because the pin that stopped the first attempt did not
stop the second, in which its net was unrouted. Such pins lie anywhere that a worker rips up a routed
net, which made one attempt per pin hopeless. The trial therefore converted
every untouched net to a special net for the route, with each wire segment
and via copied into a special wire, so that the router treats them as
fixed. Afterwards the special wires are destroyed and the nets become
regular again with their own wires, and the script was to fail if a held
net had lost them, a step that no attempt reached. A held wire over a new cell's
pins left shorts that the router could not clear, so nets with M1 or M2
shapes or V1 vias over a changed cell are routed again. Taking M3 as well
unrouted 9,010 such nets, and the route then stalled near 5,000
violations.

Result
------

.. list-table:: Before and after the ECO
   :header-rows: 1

   * - figure
     - full-pass-repair
     - after the ECO
   * - hold at FF, sign-off
     - -22.7 ps, 453 endpoints
     - not run
   * - hold at FF, flow's timing
     - -22.7 ps (-2.6 ns), extracted
     - +5.0 ps, extracted for unchanged nets and estimated for changed ones
   * - slew over 320 ps at SS
     - 502 pins (worst 538.1 ps)
     - 0 pins, same parasitics as above
   * - setup at SS, flow's timing
     - -96.8 ps (-2.2 ns)
     - -83.9 ps (-2.0 ns), same parasitics as above
   * - router violations
     - 0
     - no complete route (the best stopped run left 418)

Not run or not met
------------------

No attempt produced a routed ECO database, so the finishing stage, the
GDS and sign-off timing (``--only timing``) were not run, and the hold and
slew figures after the ECO are not measured on extracted wires. The flow's
figures after the ECO mix extracted parasitics for unchanged nets with
placement estimates for the changed ones, so they are not a sign-off
measure. The trial's scripts are not in the repository. Their last rule (nets with
M1, M2 or V1 shapes over changed cells routed again) ran only into its
second iteration. The errors for an unreadable slew line and for a held
net that lost its wires were never seen to fail on a bad input. The access-point explanation above is inferred
from the attempts and was not traced in the router. Antenna rules are not
checked, since the technology LEF has none.

The held-net route still has to show that it converges. With 3,523 nets
routed it left 418 violations after 10 iterations, most of them M2 shorts,
and routing more nets again slowed it down.
