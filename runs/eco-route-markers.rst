eco-route-markers
=================

Detailed routing of run ``full-pass-scan-order`` ended its 30 iterations
with 8 markers, all within 6 um of each other near x = 96, y = 96 um::

   Viol/Layer          M2     M3
   Metal Spacing        0      5
   Short                2      1

Three are shorts between signal nets on M2 and M3, and five are M3
spacing between a signal net and a VDD or VSS stripe. Nine signal nets are
named in them. A trial routed these again in the ECO stage on the swapped
database (``5_eco.odb``), with every other net held as routed by the method
of run ``eco-hold-buffers``: the held nets became special for the route,
with their shapes copied as special wires, and the nets to route lost their
wires and kept their global route guides.

.. list-table:: Attempts (eight threads, 30 iterations at most)
   :header-rows: 1

   * - nets routed again
     - held
     - violations by iteration
     - result
   * - the 9 named nets and every signal net with a shape on M1 to M4
       within 1 um of a marker, 419 in all
     - 142,024
     - 8,181, 5,457, 5,515
     - stopped after iteration 2, about 2.5 min an iteration, 12 GB
   * - the named nets and those touching a marker, 16 in all
     - 142,427
     - 658, 416
     - stopped after iteration 1

Even with 16 nets and 782 um of wire to route, the router reported
hundreds of shorts and end-of-line violations on M2 to M6, so most
violations did not come from the rerouted nets. The likely cause, not yet
tested, is the copy of the held wires. It walks each wire's paths
(``dbWirePathItr``), which give segments and vias but leave out the
router's patches (the wire's RECT entries). A decode of the routed database
(``dbWireDecoder``) counted 279,523 such patches. The held nets then lack
their patches in every window that a worker opens, which matches violations
that grow with the number of nets routed again. The Tcl interface gives no
geometry for a RECT entry (``getRect`` takes output arguments, and
``dbWire getShape`` returns nothing for it), so the patches could not be
copied in this session. The same copy was used in the trial of run
``eco-hold-buffers``, whose best attempt stopped at 418 violations.

The stage was taken out of the flow again, and the run was finished from
the swapped database with the 8 markers in place. They stand in the
routing check of that run's sign-off.
