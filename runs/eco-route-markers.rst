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
hundreds of shorts and end-of-line violations on M2 to M6. The copy of the
held wires was suspected. It walks each wire's paths (``dbWirePathItr``),
which give segments and vias but leave out the router's patches (the wire's
RECT entries), and a decode of the routed database (``dbWireDecoder``)
counted 279,523 such patches. The Tcl interface gives no geometry for a
RECT entry (``getRect`` takes output arguments, and ``dbWire getShape``
returns nothing for it), so this trial held no patches. The same copy was
used in the trial of run ``eco-hold-buffers``, whose best attempt stopped
at 418 violations. The second trial below held the patches too and ruled
this cause out.

The stage was taken out of the flow again, and the run was finished from
the swapped database with the 8 markers in place. They stand in the
routing check of that run's sign-off.

Second trial with the patches held
----------------------------------

The patches can be read in Tcl after all. Each RECT entry of a wire is an
opcode followed by its four offsets (``dbWire getOpcode`` and
``dbWire getData``), and the offsets are taken from the point and on the
layer that ``dbWireDecoder`` reports for that entry. On 21 nets (the 9
named in the markers and 12 others with patches, 2,139 shapes in all) the
special wires built this way held exactly the segments, vias and patches
that ``write_def`` gives for the same nets, box for box. Over the whole
database the walk finds 1,598,645 segments, 1,926,276 vias and the 279,523
patches in 30 s.

The 16-net attempt was run again on ``5_eco.odb`` with the patches in the
held copies (three threads, ``-droute_end_iter 30``)::

   [INFO FLW-0083] 16 nets to route again (7 beside the markers), 142427 held with 279403 patches

.. list-table:: The 16-net attempt with and without the patches
   :header-rows: 1

   * - held copy
     - violations by iteration
     - result
   * - segments and vias
     - 658, 416
     - stopped after iteration 1
   * - segments, vias and patches
     - 644, 416, 352, 265, 233, 207, 173, 161, 158, 152, 148, 139, 138,
       126, 122, 110, 110, 265, 196, 174, 146, 138, 131, 125, 120, 219,
       153, 127, 121, 108, 108
     - 108 left after iteration 30, 18 min 33 s in all, 5.9 GB peak

The patches made no difference worth the name, so the missing patches were
not the cause. A one-iteration run of the same attempt wrote the DRC
report of iteration 1 (``-drc_report_iter_step``), which was sorted by the
nets in each marker. Every one of its 416 markers
involves a net that was routed again, 13 of them two such nets, and none
is between two held nets. The held copies are therefore consistent, and the
router cannot find room for the 16 nets among neighbors that it may not
move. Of the 108 markers left at the end, 99 lie within x = 88 to 104 and
y = 88 to 104 um, where full detailed routing had also left its 8::

   Viol/Layer          M2     M3     V3     M4
   CutSpcTbl            0      0      1      0
   EOL                  3      3      0      0
   Metal Spacing        5     15      0      0
   Short               31     12      0      7
   eolKeepOut          18     13      0      0

The 1 um attempt (419 nets) was not run again, and routing with more
neighbors free is the next thing to try.

Two faults of the stage itself
------------------------------

Neither earlier attempt reached the end of ``detailed_route``, so two
faults showed only now. The 30-iteration attempt above ended with the first
of them, and saved no database.

1. The router crashes as it writes its access points back::

      Signal 11 received
       2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
       3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

   The database still holds the 15,229 access points of the first route.
   With them removed beforehand (``odb::dbAccessPoint_destroy``), or with
   ``-no_pin_access``, the route ended without the crash.
2. The router deletes the wires of the held nets, and the stage then
   stopped on its own check::

      [ERROR FLW-0084] net10 lost its wires

   In the run below, each held net's wire was taken off the net
   (``dbWire detach``) once its copy was made, and put back after the
   route (``dbWire attach``).

With both changes, a one-iteration run of the 16-net attempt went through
to the antenna check and the saved database (7 min 44 s, 5.8 GB). Its DEF
differs from that of ``5_eco.odb`` in the 16 rerouted nets only, and all
143,605 other nets are written exactly as before. The 416 violations of
that iteration were left in it, so the database was not used.

The stage stays out of the flow, and the 8 markers of run
``full-pass-scan-order`` stand in the routing check of its sign-off.
