floorplan-candidates
====================

Three macro arrangements were compared in the 270 x 180 um core, with the
first full netlist (118,391 cells) and the same pins, taps, power grid and
keep-outs. Each was placed by non-timing-driven global placement at a target
density of 0.60, without repair, and routed globally with five rip-up rounds.

* groups: banks 0 and 1 in the west half along the north edge, banks 2 and 3
  in the east half along the south edge, each group as two pairs whose pins
  face a 12 um channel, a 48 um strip between the groups;
* staggered pairs: for each record half, a north pair and a south pair side
  by side, each facing its own channel, the two halves apart by 48 um;
* stacked columns: each column holds a north macro over a south macro with
  12 um between them, two columns face each record half's channel.

.. list-table::
   :header-rows: 1

   * - arrangement
     - HPWL (um)
     - routed length (um)
     - M4 overflow
     - M6 overflow
     - total overflow
     - worst slack, unrepaired (ps)
   * - groups
     - 1,076,984
     - 1,586,320
     - 475
     - 302
     - 823
     - -1,388
   * - staggered pairs
     - 1,011,154
     - 1,476,729
     - 8,509
     - 3,417
     - 14,307
     - -1,351
   * - stacked columns
     - 992,686
     - 1,476,461
     - 14,226
     - 6,483
     - 23,434
     - -1,255

The router's summary for the stacked columns::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4             1015907        319206           31.42%             5 /  0 / 14226
   M6              806018        368541           45.72%             4 /  0 / 6483
   Total          6086036       2206018           36.25%            16 /  7 / 23434

and for the groups::

   M4             1016206        406447           40.00%             2 /  0 / 475
   M6              806018        394484           48.94%             2 /  0 / 302
   Total          6087461       2389667           39.26%             6 /  2 / 823

Diagnosis. The macros block M1 to M4 over their whole area. Stacked columns
and side-by-side pairs close the core to M2 and M4 over almost all of its
height at four places, so the horizontal traffic between the west and east
halves crowds into the 12 um gap and onto M6, and overflows there. The groups
leave the lower half of the west and the upper half of the east open, so
horizontal wires pass beside every macro. They cost 7% more wire.

Decision. The groups are used. The unrepaired slack is no basis for a choice,
since no buffer was added. With the groups, the placer put lane 0 mostly in
the south half (half its cells between y 26 and 105 um) and lane 1 in the
north half (y 47 to 175 um), and the rotator and arbiter around the middle
(y 82 to 132 um, x 116 to 213 um). The lane fences follow this, each lane in
the pocket on its side.

Not checked: the arrangements at another core height, and with timing-driven
placement and repair.
