clock-tree
==========

The clock tree of the placement of run ``place-integrated`` (RTL 96c9c12,
flow dca863c) was built again with a new ``flow/cts.tcl``: ``flow/cts.tcl``
run by hand on four threads with the environment of ``make cts``, because the
copied placement had no floorplan database and make would have started from
the floorplan. The same placement with the previous script is the reference
(run time 1,656 s). Figures are from the flow's reports and from
``scripts/clock_report.tcl`` on ``4_cts.odb``, one corner a session, with
placement parasitics and clock wires on M5. The SRAM has only a typical view,
so every figure is an estimate.

Cause
-----

The tree builder gave the registers behind the 111 clock gates and the free
registers group latencies from 395 to 486 ps at SS (387 to 498 ps for single
registers), because it balances its gated trees against the register tree
only coarsely::

   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 59 delay buffers

The previous script then moved late port registers up a level, which loaded
the upper nets, and it measured each SRAM against the mean of its launching
registers, while the specification and the clock report take the earliest.

Fix
---

Every gated group, and then every leaf net, that is more than 10 ps early
against the 97th percentile of its clock at SS gets BUFx2 delay buffers ahead
of its clock gate or leaf buffer. A net that also feeds other clock buffers
is delayed at its registers. No register is moved up the tree. The SRAM
branches are moved one tap at a time and then trimmed by BUFx2 ahead of
their BUFx4, against the earliest and the latest launching register. Port
registers more than 12 ps early at either corner get a BUFx2 of their own.
The new clock cells are legalized before the SDC is read again and timing
is repaired::

   [INFO FLW-0035] balance round 0: 338 delay buffers
   [INFO FLW-0035] balance round 4: 4 delay buffers
   [INFO FLW-0033] port round 0: 23 delay buffers
   [INFO RSZ-0032] Inserted 10723 hold buffers.
   [INFO FLW-0036] hold round 0: 0 endpoints
   [INFO FLW-0020] cts          slow_setup -323.3 ps -231.1 ns slow_hold 4.6 ps 0.0 ns fast_setup 10.7 ps 0.0 ns fast_hold 2.5 ps 0.0 ns

Results
-------

.. list-table:: Tree after repair (clock report; reference is the previous script)
   :header-rows: 1

   * - item
     - reference
     - this run
   * - clk insertion at SS, min / mean / max (ps)
     - 355.3 / 419.5 / 518.1
     - 422.1 / 464.1 / 544.5
   * - clk skew at SS / FF (ps)
     - 162.8 / 111.3
     - 122.4 / 81.7
   * - hclk insertion at SS, mean (ps); skew SS / FF
     - 160.2; 12.8 / 9.4
     - 167.3; 17.0 / 8.8
   * - clk port registers around the mean, SS (ps)
     - -22.4 to +63.0
     - -28.7 to +78.6
   * - clk port registers around the mean, FF (ps)
     - -6.5 to +58.6
     - -7.5 to +48.2
   * - hclk port registers, SS / FF (ps)
     - -7.6 to +5.2 / -5.3 to +4.1
     - -7.0 to +10.0 / -3.6 to +5.2
   * - SRAM lead at FF, earliest register (ps)
     - 15.3 to 49.7 (7 of 8 under 40)
     - 37.3 to 45.7 (3 of 8 under 40)
   * - SRAM lead at SS, earliest to latest register (ps)
     - 5.0 to 62.9 (earliest only)
     - 51.0 to 139.4
   * - setup WNS / TNS at SS
     - -364.6 ps / -254.5 ns
     - -323.3 ps / -231.1 ns
   * - hold WNS / TNS at FF
     - -19.3 ps / -0.8 ns
     - +2.5 ps / 0.0 ns
   * - hold WNS at SS
     - -20.0 ps
     - +4.6 ps
   * - clock cells added after the tree builder
     - 16 branch buffers, 479 port register moves and buffers
     - 502 delay, 35 port, 16 branch and 4 trim buffers
   * - hold buffers
     - 11,052
     - 10,723
   * - run time (s)
     - 1,656
     - 2,580

.. list-table:: SRAM lead (ps) against the earliest and the latest launching register
   :header-rows: 1

   * - SRAM
     - SS
     - FF
   * - bank 0, bits 127:0
     - 61.7 to 112.1
     - 37.3 to 75.6
   * - bank 0, bits 255:128
     - 57.5 to 139.4
     - 42.1 to 95.2
   * - bank 1, bits 127:0
     - 59.6 to 71.7
     - 40.5 to 44.1
   * - bank 1, bits 255:128
     - 51.0 to 64.2
     - 38.8 to 50.9
   * - bank 2, bits 127:0
     - 73.7 to 128.1
     - 42.1 to 93.9
   * - bank 2, bits 255:128
     - 73.8 to 108.4
     - 44.0 to 69.5
   * - bank 3, bits 127:0
     - 54.6 to 85.8
     - 38.6 to 68.8
   * - bank 3, bits 255:128
     - 83.3 to 112.3
     - 45.7 to 67.0

Hold is repaired in full at both corners and setup improves by 41 ps, most
of it at the clock gates' enables, whose clocks now come later. The worst
setup endpoints are still the queue's clock-gate enables and its
``held_match`` registers (-323.3 and -296.8 ps).

Open
----

- The clock report fails at both corners. The clk port registers spread to
  +78.6 ps at SS: the late ones (``arbiter.in_series``, +46.9 ps in the flow's
  own measure) sit in groups that the balancing leaves alone, and the rest
  stay within -28.7 ps. Three SRAMs lead by 37.3 to 38.8 ps at FF after
  repair, against 44 ps or more in the flow before repair, and the launching
  registers of five SRAMs spread by more than 40 ps at SS, so no tap meets
  60 to 100 ps against every one of them.
- The mean register latency at SS fell from 481.2 ps before repair to
  464.1 ps in the saved database (the same in a one-corner and a two-corner
  session), and the late port registers moved from +46.9 to +78.6 ps. Setup
  repair had swapped clock cells to SLVT (27 of the 502 delay buffers, 10 of
  the tree builder's delay buffers, 9 tree buffers and many dummy loads),
  which is taken as the cause. The script now holds every buffer and
  inverter on a clock net (setDoNotTouch) during repair. A run with that
  change was started but had not finished when this record was written, so
  its effect is not measured.
- Hold repair still needs 10,723 buffers for 7,332 endpoints. They were not
  broken down by cause.
- The port registers were visited in an order set by memory addresses, so
  this database does not repeat run to run. The script now sorts them (and
  the hold endpoints) by name, which is also in the unfinished run above, so
  repeatability of the whole stage is not checked. The balancing and the
  SRAM branches gave identical reports in two runs.
- Global routing on this tree was not run, for lack of time.
- ``scripts/clock_report.tcl`` now also holds each SRAM to 60 to 100 ps
  at SS against every launching register, and prints the lead against the
  earliest and the latest one. The reference figures above come from its
  previous version, which gave the SS lead against the earliest only.
