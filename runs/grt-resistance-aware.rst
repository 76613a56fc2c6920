grt-resistance-aware
====================

In run ``full-pass-reroute`` the worst setup path at SS ran from the result
series port to a rotator compare, 200 um to the west. Of its 348 ps, 161 ps
lay on one net between two repair buffers (x = 226 and 143 um), which the
router had laid 107 um on M2 and M3, 38 um on M4 and only 16 um on M5 and
M6::

   1    6.8644    0.0315    0.1611    1.2991 v wire4634/Y (BUFx16f_ASAP7_75t_SL)
   net net4618: M2=38.2 M3=68.7 M4=38.1 M5=6.1 M6=9.9

The global route chose these layers without regard to timing. This run
took the clock tree of run ``full-pass-gate-split`` (flow 73ca28f) and
routed its signal nets again with ``-critical_nets_percentage 10
-resistance_aware``, which routes the worst tenth of the nets by slack
first and assigns them to the layers of least resistance, then ran the
global route's repair session unchanged. The stage's own timing lines, on
the global route's parasitics:

.. list-table::
   :header-rows: 1

   * - point in the stage
     - full-pass-gate-split, SS setup (ps, TNS ns)
     - this run
   * - global route, before repair
     - -452.5 (-52.0)
     - -146.5 (-7.1)
   * - after electrical repair
     - -135.5 (-18.8)
     - -77.1 (-5.9)
   * - after setup and hold repair
     - -55.9 (-1.5)
     - -24.2 (-0.0)
   * - after the second repair round
     - -54.7 (-1.4)
     - -11.9 (-0.0)

FF setup before repair went from -197.4 to +69.3 ps, and hold after repair
is +9.3 ps at SS and +5.1 ps at FF with 3,192 hold buffers (3,189 before).
The route had no overflow, and its wire fell from 1,702,515 to 1,653,562 um
as the usage of M2 to M5 fell by 0.9 to 2.6 points and that of M6 rose by
1.5. The route took 859 s on six threads, against 708 s on eight.

The session stopped at its last line with an unrelated error, because the
script was edited while it ran, so the database was not saved and no
detailed route was made from it. The flow now routes with these options
(``flow/global_route.tcl``); whether the detailed router keeps the layers is
for the next full run to show.
