grt-buffer-removal
==================

The global route of run ``full-pass-lead-window`` ended its repair stage at
-187.7 ps at SS, against -46.4 ps on run ``full-pass-scan-order`` with the
same placement. The worst path ran from the result series port to the
write pool's series compare::

   input828/Y (BUFx24_ASAP7_75t_SL)       86.7 fF    28.5   1072.9
   wire10202/Y (BUFx16f_ASAP7_75t_SL)     22.3 fF   271.7   1344.5
   ...
   arbiter.same_bit[3]_reg/D                                1490.4   -185.5 (VIOLATED)

The net from the port buffer on the east edge (x = 277.7, y = 106.7 um) to
the repeater at x = 140.0, y = 63.2 um has a half-perimeter of 182.2 um and
was routed over 931.4 um. Every other net on this path and on the worst
clock gate enable path came within 1.3 times its half-perimeter.

Cause. The setup repair of each round runs inside an incremental global
route, and its worst slack jumped in single steps during the repair
itself, from -136.8 to -322.9 ps, from -258.6 to -436.7 ps and so on,
while the repair was resizing and buffering elsewhere. Every such jump
came at an iteration where the count of removed buffers rose by one or
two, in all the trials below and in both rounds, and in the repair log of
run ``full-pass-scan-order`` too (-148.5 to -283.0 ps, then -277.8 to
-389.3 ps). Removing a buffer joins two nets into one that the incremental
route then routes again among nets that keep their routes, so a repeater
that the electrical repair had put on a long wire can leave a long net
with a detour, and the repair does not take the move back. The jumps leave
the repair with endpoints that it cannot recover, and which endpoints
these are differs from run to run.

Trials. Each repair stage was run again from the first global route of run
``full-pass-lead-window`` with eight threads on four cores.

.. list-table:: SS setup at each step of the repair stage (ps, TNS in ns)
   :header-rows: 1

   * - step
     - full-pass-lead-window
     - critical nets and resistance
     - adjustment 0.15
     - no buffer removal
   * - electrical repair
     - -152.5 (-21.5)
     - -142.0 (-17.6)
     - -160.9 (-21.6)
     - -152.5 (-21.5)
   * - first round
     - -463.0 (-15.5)
     - -352.5 (-8.0)
     - -462.5 (-12.5)
     - -92.5 (-5.1)
   * - second round
     - -187.7 (-6.8)
     - GRT-0228
     - GRT-0228
     - -92.2 (-5.3)

``critical nets and resistance`` gave the incremental routes
``-critical_nets_percentage 10`` and ``-resistance_aware``, so that failing
nets route first and on the upper layers. ``adjustment 0.15`` lowered the
layer adjustment for the incremental routes from 0.25 to 0.15, so that
nets routed again find room beside the first route's nets. Both repaired
with the same jumps at buffer removals, and both stopped in the second
round on an edge usage that had wrapped below zero::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (265, 169) usage=65534 limit=3300

A fourth trial with both changes was stopped for the same reason.
``no buffer removal`` keeps the flow as it was and adds
``-skip_buffer_removal`` to both setup repairs of the stage.

Result. Without buffer removal the repair moved by resizing and buffering
only, the worst slack never jumped, and the first round ended at -92.5 ps
against -463.0 ps. FF setup went from -80.2 to +18.4 ps, hold stayed at
+6.0 ps at SS and +5.0 ps at FF with 2,787 hold buffers (2,789 before), and
the incremental routes left no overflow. The second round changed little,
since the endpoints left are the series compares behind the result series
port, where the repair found no move::

   arbiter.same_bit[71]_reg/D (SDFHx1_ASAP7_75t_L) 1306.0 1398.2  -92.2 (VIOLATED)
   arbiter.same_bit[61]_reg/D (SDFHx1_ASAP7_75t_L) 1305.9 1397.5  -91.6 (VIOLATED)
   rotator.lane[1].slice[2].same[1]_reg/D (SDFHx1_ASAP7_75t_L) 1297.6 1389.0  -91.5 (VIOLATED)

The port budgets count from the mean clock arrival that the SDC measures
when it is read, which in this stage is on the placement estimate. Read
again on the global route's parasitics, the SDC moved the mean arrival of
``clk`` at SS from 498.0 to 520.1 ps and the worst slack by 1.0 ps, so the
reference of the port budgets is not what holds these compares back.

The flow's setup repair in this stage now skips buffer removal. Run
``full-pass-lead-window`` goes on to detailed routing from this trial's
database, whose commands are those of the committed stage.

Not checked: the trials were judged at the global route only, and the
router's failure GRT-0228 was not traced further than its message.
