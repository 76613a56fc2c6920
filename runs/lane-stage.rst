Lane stage
==========

In the run place-pins-beside-macros (unfenced placement, SS, 5% derate,
placement parasitics) the lanes missed the 889 ps clock by 84 to 450 ps in
every stage but the last. The paths read from its placed database show three
causes.

- Adders and comparators were mapped as ripple chains. Synthesis maps
  against a delay target of the whole period with no wire, and where a
  prefix tree had slack under that target the mapper traded it for a smaller
  chain. The path into ``l7_theo_whole`` passed 25 cells for a 68-bit add,
  and the 31-bit add of ``m^2`` in L4 ended in twelve MAJx2 cells in series::

     2    2.0   18.1   29.5  662.6 v _148679_/Y (MAJx2_ASAP7_75t_SL)
     2    2.1   18.5   29.8  692.4 v _148680_/Y (MAJx2_ASAP7_75t_SL)
     2    2.2   18.9   30.2  722.6 v _148681_/Y (MAJx2_ASAP7_75t_SL)
     ...
                            -327.6   slack (VIOLATED)

- Registers with many loads drove them through chains of BUFx2 of fanout 10,
  which the mapper builds where it sees slack. A Booth digit or move that
  feeds three products has 48 loads, and the select of the maximum about
  120, so several buffers stood in series before the first gate of the
  stage.
- L1 held the wire from the capture register, the 25-bit subtraction, the
  saturation and the choice of move and magnitude.

Change
------

One lane stage is added, so the theo of a tick leaves in cycle 15 with the
two-cycle issue. The work of each stage is listed in the Gallatin-TU
specification, section "Pipeline".

- L1 only subtracts. One prefix tree per move gives both directions:
  ``d = value + ~anchor`` is the fall complemented and the rise less one, so
  the rise takes the carries with a carry-in of one. This replaces the two
  adders per move. Saturation, the Booth digits of the moves and the
  normalisation by ``nS``, ``nV`` and ``nT`` move to L2.
- L3 forms the maximum and, beside it, the move products, which do not
  depend on the maximum and waited a stage before. The theo path gains a
  stage from this, and spends it on the tree: L5 reduces the 64 Booth rows
  to 16, L6 to six with the base row, L7 to two. The bound's 16 rows reach
  four in L6 and two in L7, where its final adder also sits. The final theo
  adder is in L8 and rounding in L9.
- The merge nodes of the prefix trees are kept through mapping at every
  other level and at the last, and the three comparisons of the maximum use
  the prefix adder. A kept node costs a buffer to the load that the mapper
  assumes at a kept wire, which is why the levels between are left free.
- Register copies, kept so that synthesis does not merge them, hold the
  fanout down: each move product has its own registers for its multiplicand
  and digits in L2, the normalised moves are registered twice so that one
  compare selects ``m`` and its twin the digits of ``m``
  (``tu_lane_maximum``), and the upper halves of the Booth rows of L5 and L6
  take their digits from copies. The products are assigned so that no move
  is the multiplicand of more than two products.

The arithmetic is unchanged. The lane alone passed 60,000 vectors from the
reference model (the 3,780 vectors of ``tests/cases/arith_corners.txt`` and
random records and tables, with a reset in mid-stream), and the top-level
testbench passed its twelve runs, with its lane timing moved by one stage, on
the other units as committed.

Results
-------

For quick turns the lane was also placed by itself. Its netlist comes from
the flow's synthesis settings and is placed at 45% utilization with scan
flops swapped in and inputs arriving 170 ps after the clock, by timing-driven
global placement at density 0.60, electrical repair and legalization. It is
timed at SS with 5% derate and 27 ps uncertainty on placement parasitics.
With no other unit nearby its slacks are 24 to 240 ps better than those of
the same stage in the whole design, as the first two columns show.

.. list-table:: Worst setup slack by lane stage (ps)
   :header-rows: 1

   * - stage
     - whole design, before
     - lane alone, before
     - lane alone, after
   * - L1
     - -450
     - -210
     - 168
   * - L2
     - -372
     - -241
     - 219
   * - L3
     - -84
     - 86
     - 159
   * - L4
     - -328
     - -210
     - 96
   * - L5
     - -256
     - -157
     - 108
   * - L6
     - -237
     - -213
     - 93
   * - L7
     - -349
     - -133
     - 65
   * - L8
     - 179
     - 398
     - 127
   * - L9
     -
     -
     - 338
   * - failing endpoints
     - 1,530 (two lanes)
     - 702
     - 0

.. list-table:: One lane in the synthesis of the whole design
   :header-rows: 1

   * - figure
     - before
     - after
   * - cells
     - 36,397
     - 39,757
   * - area (um2)
     - 4,957
     - 5,553
   * - flops
     - 3,088
     - 4,521
   * - clock gates
     - 8
     - 9

The added flops are the ninth stage's registers, the wider rows held between
the tree stages (16 and six rows of 68 bits instead of eight and two) and the
register copies.

The run queue-request-buffer placed the whole design with an earlier state of
these lanes, which had the nine stages and the kept prefix nodes but not yet
the register copies, the twin compare or the alternate kept levels. Its lanes
failed on 31 endpoints instead of 1,530::

   lane.present.datapath.l7_bound_product          -77.1       16
   lane.present.datapath.l5_theo_rows              -69.8       15
   lane.present.datapath.bound_reduce4.group.w       4.7        0
   lane.present.datapath.l3_product_sum             16.1        0

Against the same state placed alone (without derate), the whole design cost
each stage 64 to 182 ps. The later changes raised the lane-alone slack of L3
by 111 ps and of L5 by 43 ps and left L7 where it was, so the final lanes are
still expected to miss in L7 (the last bound level and its 61-bit adder) and
in L5 (the Booth select and two 4:2 levels) at placement of the whole design,
short of the aim of +50 ps.

Open
----

- L7 and L5 need about 130 ps and 80 ps more in the whole design. The
  61-bit bound adder of L7 can be split over L7 and L8 (the low half and its
  carry in L7, the high half in L8) with the bound shift moved into L9, which
  has 338 ps to spare alone. L5 cannot be cut again without holding 32 rows
  of 68 bits, but its digit registers can be copied four ways instead of two.
- The synthesis delay target is the whole period. With a target of 550 ps
  the lane alone gained 16 to 93 ps in its weakest stages (L4 +114, L5 +124,
  L6 +128, L7 +158 at 5% derate) with the same cell count and area, by its
  choice of threshold voltage (SLVT 9.0% of the lane's cells instead of 7.5%).
  The flow was not changed.
- The lane regions of the floorplan were not used. The spread of the
  unfenced lanes is what separates the two placements above.

Not run
-------

Hold, clock tree, routing and the sign-off bench, coverage and mutants were
not run. The placement of the whole design with the final lanes was stopped
after 93 minutes in the second timing-driven iteration of global placement,
because it could not end before the time of this work, so the final lanes
have no whole-design figure. The lane-alone figures rest on a setup of their
own and are not sign-off figures.
