floorplan-open-band
===================

The placement of ``place-integrated`` (dca863c) was routed globally with
three rip-up rounds to see where the wires go, before any clock tree. It
overflowed by 64,502, on the horizontal layers above all::

   M2              961032        558054           58.07%             4 /  1 / 6539
   M4             1016780        586654           57.70%             9 /  1 / 41499
   M6              806018        477588           59.25%             6 /  1 / 13197
   Total          6011521       2960043           49.24%            22 / 20 / 64502

Binned by 10 um, the overflow sat over the south macro group and its
channels, with little over the north group. The flops in the 20 um flank
east of the south group and in its two channels were mostly the write pool's
record (``arbiter.pool_record``, 609 flops in the flank and 429 in the
channels), pulled east by the 266 result inputs. Their wires reach the
channels and the strip only across the macros, where M6 is the only free
horizontal layer. The queue was spread over the north channels, the strip
and the north-east, which made its worst path 960 ps of buffered wire.

The floorplan was changed in steps, each placed with the same netlist
(126,430 cells, RTL 96c9c12) and routed globally with three rip-up rounds:

A. Both macro groups flush with the core's west and east edges (no
   flanks), and a placement region for the queue, 34 um wide, on the east
   edge above the south group, beside the result ports. The lanes' copies of
   their results for the queue join the queue's region.
B. As A, with a region for the arbiter in the strip below lane 1.
C. As D, with hard blockages over the channels. Global placement diverged
   in the floorplan's rough placement (GPL-0305) and nothing was measured.
D. As A, with lane 0's fence ending at the south group's top and lane 1's
   starting above it, so the two fences share no row and may overlap in x,
   each then sized at 60% of its padded lane area, and a 16 um west margin
   for the intake, table and AHB side.
E. As D, with lane 1's fence starting at the north group's bottom, so that
   a band about 11 um tall stays open across the core between the two
   fences, and every channel opens onto it.
F. As E, with the soft blockages stretched from each channel's mouth over
   the whole channel. Global placement diverged in the floorplan's rough
   placement, in the queue's group (GPL-0305): the blockage of the second
   south channel reaches into the queue's region.

.. list-table:: Placed at SS, then three rip-up rounds of global routing
   :header-rows: 1

   * - floorplan
     - WNS (ps)
     - TNS (ns)
     - cell area (um2)
     - wire (m)
     - overflow
   * - dca863c (flanks, no queue region)
     - -406.3
     - -175.0
     - 19,758
     - 1.99
     - 64,502
   * - A
     - -201.8
     - -46.5
     - 19,487
     - 1.77
     - 18,902
   * - B
     - -207.0
     - -74.0
     - 20,378
     - 2.24
     - 65,086
   * - D
     - -171.0
     - -15.5
     - 19,690
     - 1.85
     - 24,671
   * - E
     - -227.9
     - -4.1
     - 19,483
     - 1.76
     - 20,555

E is used. Its worst endpoint is the output port ``reprice_res_ready``
(-228 ps); every register group is within 67 ps. In D the queue groups moved from -406 ps to -96 ps at worst, and in E to
-33 ps. The lanes' fences no longer squeeze each other (in A both were cut to 111 um
and held 67% of padded area). The region for the arbiter (B) pulled the
pool away from the channels of the north group, and its wires grew by a
quarter. The remaining overflow in D and E lies over the south group's first
macro and its channel (x 179 to 208 um). The pool's registers stand in the
strip west of the group and in its channels (218 and 225 of them), and
their write data cross the first macro, where M6 is the only horizontal
layer, instead of leaving by the channel's mouth.

In E the worst register groups are the bank write data (-67 ps), the
arbiter's write row (-65), the rotator's bypass hit (-61) and the
sequencer (-49). Not run on these placements: the clock tree and a global route with
all its rip-up rounds.

Reset synchronizer in the band
------------------------------

In E the worst endpoint was the ``reprice_res_ready`` port (-228 ps). Its
path starts at the compute reset synchronizer, which placement put beside
the ``rst_n`` pin on the west edge, and crosses the core to the AND gate that
forces the port low in reset. The floorplan now fixes both stages of the
synchronizer at the centre of the open band. With the same netlist (RTL
96c9c12) the port went to -68.7 ps, the worst endpoint of the design (TNS
-4.8 ns).

E was also routed globally with all 15 rip-up rounds, without a clock tree:
6,153 of overflow remain (M4 2,160, M6 3,406), in 2.02 m of wire. A reached
1,544 with the same rounds. Neither is clean at this trial core, which the
netlist fills to 50.4% before repair.
