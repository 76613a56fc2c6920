Queue request path and insertion depth
======================================

The reprice queue missed in the trial placement (run ``place_trial``) by
114 ps, and ``reprice_req_valid`` missed its output budget by 75 ps. In a
later placement of the same RTL (database ``3_place_free``) the worst queue
paths started at ``reprice_req_ready``::

   485.0  485.0 ^ input external delay
    15.4  500.4 ^ reprice_req_ready (in)
   ...
    44.9  767.4 v place34855/Y (BUFx6f_ASAP7_75t_L)
    44.0  811.4 v place34852/Y (BUFx2_ASAP7_75t_L)
    ...
   875.4 ^ queue.entry[3].bound[7]_reg/D
   -50.0   slack (VIOLATED)

Cause
-----

The request register popped the head at the end of any cycle in which it was
empty or accepted, and the pop moved every entry up by one slot. The queue
therefore built two next orders, with and without the pop, and
``reprice_req_ready`` chose between them at the last mux level of every
slot: 1,026 endpoints in the synthesized netlist, among them the enables of
all 33 clock gates. The ready arrives 485 ps into the cycle and needed four
buffer levels to reach them.

The insertion paths (Q1 into ``held_ahead`` and ``held_match``, Q2 into the
entries) also passed that pop mux, and in the placed path into
``held_ahead`` the 16-bit comparator was a chain of seven cells.

Change
------

A popped head now stays in the array for one more cycle, marked spent, and
the next cycle closes it up like a removal. The array has 33 slots for the
32 entries. The next order is computed once, without the pop, and the pop
only sets the spent flag where the head lands (slot 0, 1 or 2). The entry
that a full queue drops also depends on the pop, because results apply one at
a time, so it too is left in place and marked spent (slot 31 or 32) instead
of being cut from the order. A result that names a spent entry is treated as
for a series that is not waiting, which is what the specification asks for a
series already in the request register. The request register loads from
slot 0, or from slot 1 while slot 0 is spent.

``reprice_req_ready`` now reaches the request register (its valid flop and
its clock-gate enable) and five spent flags, seven endpoints in all.
``reprice_req_valid`` comes from its own flop, and a second flop with the
same next state drives the pop, so the port flop drives only the port.

A plain one-entry buffer between the head and the request register was not
used. It takes the next head out of the sorted order a cycle early, so a
larger result arriving meanwhile would be requested after it and an update
of the buffered series would be lost, both visible at the request port.
With the spent slot nothing changes at the ports, so the specification and
the interface keep their queue rules. The sentence that gave the cycle of the
first request as a number now counts from the result's arrival, because the
pipeline has grown.

Other changes:

- The comparator is written as a tree of generate and propagate pairs, four
  levels deep, for the carry out of ``a + ~b``.
- The removal vectors are no longer gated by the entry valid bits, since an
  empty slot carries no flags from the second cycle of a reset on.

Results
-------

Synthesis at SS without wires (``make BUILD=build/queue synth
synth-timing``), the queue's registers by worst setup slack. The before
column is the previous RTL of the queue synthesized with the same files of
the other units.

.. list-table::
   :header-rows: 1

   * - register
     - before (ps)
     - after (ps)
   * - ``entry.bound``, ``entry.series``
     - -95.9 (265 failing)
     - +53.2
   * - ``held_match``
     - -85.8 (16 failing)
     - +99.6
   * - ``held_ahead``
     - -84.7 (13 failing)
     - +76.4
   * - ``entry_valid``
     - -44.4 (9 failing)
     - +90.4
   * - spent flags
     - none
     - +123.6
   * - worst path from ``reprice_req_ready``
     - +41 (to ``entry[3].bound``)
     - +189 (to a spent flag)
   * - endpoints reached by ``reprice_req_ready``
     - 1,026
     - 7
   * - queue cells, flops, area
     - 15,672, 1,074, 1,883 um2
     - 12,913, 1,110, 1,641 um2

Placement with ``make -f Makefile -f build/measure/measure.mk BUILD=build/queue
measure`` (no lane fences, SS, 5% derate, 27 ps uncertainty, placement
parasitics, electrical repair only). The netlist had 125,822 cells, with
the queue as above. The design as a whole reached::

   tns max -211238.9
   wns max -388.4
   Design area 30047 um^2 62% utilization.

.. list-table:: Queue registers after placement, worst setup slack
   :header-rows: 1

   * - register
     - earlier placement without fences (ps)
     - this run (ps)
   * - ``held_ahead``
     - -433
     - -283.4 (66 failing)
   * - ``entry.bound``
     - -604
     - -255.3 (496 failing)
   * - ``entry.series``
     - -501
     - -253.0 (310 failing)
   * - ``entry_valid``
     - -328
     - -229.4 (33 failing)
   * - ``held_match``
     - -462
     - -213.0 (65 failing)
   * - spent flags, request head select
     - none
     - -139.9, -99.9
   * - ``held_order``
     - -98
     - -73.4
   * - ``reprice_req_valid`` (flop input)
     - -52
     - +34.8

The earlier column is the placement of run ``place-pins-beside-macros`` on
the previous RTL. Both runs left ``scan_en`` unbuffered, which shows on the
SE pins only. The aim of +50 ps for the queue is missed by 333 ps. No queue
path now starts at ``reprice_req_ready``. The remaining paths are the
insertion itself:

- Q1, lane output to ``held_ahead``: 273 ps to bring the bound from the lane's
  output register to the comparators, then the comparator as a chain of nine
  AO and OA cells (478 to 825 ps), then the slot select.
- Q2, ``held_match`` to the entries: 162 ps clock to output of an SDFHx1
  driving 21 fF, the removal prefix as a chain of five AND cells with 80 to
  slews up to 105 ps (256 to 571 ps), then the move code and the slot select.

Synthesis maps both the four-level comparator tree and the prefix as chains,
because they meet its own target of one period without wires, and the
placement flow repairs slew and capacitance but not timing, so the x1 cells
stay. Either a synthesis target that leaves room for wires and the clock
uncertainty or timing repair after placement is needed before the queue can
be judged against the aim. Neither is part of the queue's RTL.

Checks
------

``signoff run signoff/gallatin_tu.toml --only lock,design,bench`` in the
working tree failed all twelve runs at the issue slot check, the same in
every run, while the issue pipeline was being changed. With the committed
files of every other unit and this queue, all twelve runs passed, with
``test=queue`` reporting 227 drops, 255 updates, 32 removals, 491 ties and
a fill of 32.

A queue-only testbench, kept outside the repository, compared the live
entries and the request port with a cycle model after every cycle, and
checked that no empty slot carries a flag. It ran 40 seeds of 200,000 cycles
with engine stalls, ties, repeated series and resets of 2 to 11 cycles,
without an error, and reached every spent position (slot 0, 1, 2, 31 and
32). Three deliberate faults in the spent-flag logic were each caught by all
four seeds run with them. With one-cycle resets, which the specification
does not allow, the port behaviour still matched, but flags were left on
empty slots for a cycle.

Not run: hold, clock tree and routing. The synthesis figures of the queue
carry mapping noise of tens of picoseconds. The first version of this change
gave -37 ps at the flow's mapping target of 889 ps and -12 ps at a target of
760 ps, and the final version, which differs from it only in the gating of
the removal vectors, gave +53 ps. A bounded proof of port equivalence with
the previous RTL reached eight cycles in twelve minutes and was stopped, so it
covers no full queue.

Copies for the queue, kept comparator trees
===========================================

A placement of the previous RTL with the current placement flow (lane fences
during global placement, scan stitched after it, bounded setup repair)
reached a WNS of -297.1 ps at SS, and the queue's registers were among the
worst. The compare path into ``held_ahead`` ran through a chain of seven AO
and OA cells. The entry paths started at ``held_insert`` and
``head_second``, each a single flop that drives the move codes of every slot
through several buffer levels. The match path
into ``held_match`` reached the series comparators 334 ps after the lane's
output register.

Change
------

- Each lane has a second L9 register of its valid, series, bound and
  over-tolerance flag, driven from the same logic, which feeds only the queue
  (``queue_valid``, ``queue_series``, ``queue_bound`` and ``queue_over`` at
  the lane's ports). The theo output keeps the first register.
- The 71 bound comparators are written out as trees. The second level and
  the result are kept through mapping, as the lane does with its prefix
  adders (Choosing an Adder, "Prefix adders" and "Delay against area").
- The two removal prefixes are Kogge-Stone trees with every other level kept.
- ``held_insert``, ``held_order`` and the three spent head flags have one
  copy for each third of the slots (0 to 11, 12 to 22, 23 to 33).

Synthesis merges identical registers unless every one of them is kept, and
it merges identical bits of one register even when they are kept. A first
netlist of this change therefore had no lane copy at all and only some of
the flag copies. The copies are now separate registers in a generate loop,
and the valid pipeline and the L9 register of the lane are kept as well.
The final netlist holds all 56 lane copies and all 18 flag copies. The
queue grew from 12,913 cells (1,641 um2) to 13,892 cells (1,719 um2).

Results
-------

The whole design was placed twice with the same flow (``make place``, four
threads), with the other units as they were in the working tree at the time.
They differ from the earlier placement in the bank arbiter. Run
``queue-request-buffer-base`` placed the previous RTL of the queue, lane and
top, and run ``queue-request-buffer-b`` this change. In the new netlist the
entry bound flops take the name of the comparator operand that they drive,
so the register report lists them as ``queue.comparator.b``.

.. list-table:: Queue registers after placement, worst setup slack at SS
   :header-rows: 1

   * - register
     - earlier placement, previous RTL (ps)
     - ``queue-request-buffer-base`` (ps)
     - ``queue-request-buffer-b`` (ps)
   * - ``held_match``
     - -223.6
     - -380.9 (66 failing)
     - -406.3 (66 failing)
   * - ``held_ahead``
     - -237.7
     - -371.4 (66 failing)
     - -252.5 (64 failing)
   * - ``entry.bound``
     - -195.2
     - -256.8 (517 failing)
     - -239.1 (528 failing)
   * - ``entry.series``
     - -203.3
     - -253.0 (325 failing)
     - -240.8 (329 failing)
   * - ``entry_valid``
     - -215.3
     - -247.7 (33 failing)
     - -231.1 (33 failing)
   * - ``held_order``, its copies
     - -99.5
     - -252.3
     - -116.6, -134.1
   * - spent flags, their copies
     - -117.0
     - -199.7
     - -198.6, -155.1
   * - ``head_second``
     - -27.6
     - -126.4
     - -44.7
   * - ``held_insert``, its copies
     - +138.7
     - +274.3
     - +55.8, +55.9

.. list-table:: Whole design after placement
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - design area
   * - ``queue-request-buffer-base``
     - -380.9
     - -191.9
     - 31,202 um2
   * - ``queue-request-buffer-b``
     - -406.3
     - -175.0
     - 31,214 um2

Against the previous RTL under the same conditions, the change gains 119 ps
on ``held_ahead``, 136 ps on ``held_order``, 82 ps on ``head_second``, 12 to
18 ps on the entries and 17 ns of total slack. It loses 25 ps on
``held_match``, which is now the worst path of the design::

    71.5   71.5 ^ lane[1].present.datapath.queue_series[7]_reg/QN (SDFHx1_ASAP7_75t_L)
    ...
    68.1  756.3 ^ _189626_/Y (AND4x2_ASAP7_75t_L)
    ...
    51.6 1234.9 ^ _199200_/Y (AO21x1_ASAP7_75t_SL)
  1235.5 ^ queue.held_match[40]_reg/D (SDFHx1_ASAP7_75t_L)
  -406.3   slack (VIOLATED)

About 480 ps of it is buffered wire before the series comparator and 430 ps
after it, on the way to the slot select of another slot. The bound
comparator on the worst ``held_ahead`` path now maps to five cells (258 ps)
instead of seven (385 ps). The worst entry paths no longer start at
``held_insert`` or ``head_second`` but at the spent flags of slots 1 and 2,
which feed the removal vectors and the head logic and have no copies, and
they cross 13 buffers on the way to the entry registers.

Both runs are ruled by wire, because the queue spreads across the core. In
the DEF of each placement the 10th to 90th percentile of the x position of
the queue's flops spans 182 um (86 to 268 um) in the base run and 224 um
(43 to 267 um) with this change, of a core 270 um wide, against 155 um in
the earlier placement. Lane 1's queue copies stand between 137 and 250 um in
x, so global placement moved only some of them toward the queue. The queue
is placed by wirelength alone, and nothing in its RTL holds it together. Its
registers cannot meet the aim of +50 ps while they spread over most of the
core. A region or group for the queue in the placement flow, near the lane
outputs and the east ports, is the next step and is outside the queue's RTL.

Checks
------

``signoff run signoff/gallatin_tu.toml --only lock,design,bench`` in the
working tree passed (lock 2 of 2, design 14 of 14, bench 16 of 16), with
``test=queue`` reporting 264 drops, 258 updates, 27 removals, 496 ties and a
fill of 32, and the sweep at 512 series in 256 cycles. The queue-only
testbench of the earlier change ran 40 seeds of 200,000 cycles on the final
RTL without an error and reached every spent position. Four deliberate
faults in the final RTL (one in each kind of flag copy and one in a kept
removal prefix node) and two in the kept comparator nodes, run on the
version before the copies became separate registers, were each caught by
both seeds run with them.

Not run: the mutants and coverage of the sign-off command, clock tree,
routing and hold with a built tree. Each RTL was placed once, so the
spread between placements of one netlist is not known.
