Gallatin-TU floorplan
=====================

Gallatin-TU is hardened as one flat ASAP7 block with eight ``fakeram_256x128``
macros along its north and south edges, two lanes in pockets beside the macro
groups, and the rotator and write pool in a strip between the groups where the
read data of all four banks meet. This document gives the outline, the macro
and pin placement, the placement fences, the power grid and the scan chains,
with the reasons for each. The flow scripts are ``flow/floorplan.tcl``,
``flow/scan.tcl``, ``flow/pdn.tcl`` and ``flow/place.tcl``, run by
``make floorplan``, ``make pdn`` and ``make place``. ``make check-floorplan``
holds the placed design to the rules below.

Outline
-------

The core is a 3:2 rectangle, wider than tall, inside a die with a 1.08 um
margin on every side for the pins. Utilization is the area of the placed
standard cells (scan flops inserted, before the clock tree, without taps and
ties) over the core area that the macros leave free. It is set to 48% when the
RTL is frozen, and the outline then becomes part of the limits.

Until then the outline is a trial setting (``PNR_CORE_WIDTH`` and
``PNR_CORE_HEIGHT`` in ``mk/pnr.mk``). The first trial core, 210 x 140 um, was
sized from an estimate of 8,700 um2 of standard cells. The first full netlist
has 16,070 um2 (119,936 cells, 13,449 flops), which fills 89% of the free area
of that core, and global placement cannot start (run
``floorplan-210x140``). The present trial core is 270 x 180 um, where the same
netlist fills 44% before placement. Sized for 48% after scan and repair, the
core for this netlist would be about 272 x 181 um.

.. list-table:: Outline
   :header-rows: 1

   * - item
     - value
   * - core (trial)
     - 270 x 180 um (3,888 sites by 518 rows at 210 x 140)
   * - die
     - core plus 1.08 um on each side
   * - rows
     - ``asap7sc7p5t``, 0.27 um
   * - macros
     - 8 x 16.72 x 84.0 um = 11,236 um2

SRAM macros
-----------

Each macro has all 266 signal pins on one 84 um edge on M4: ``rd_out`` on the
lower 37 um, ``wd_in`` above it and the address and controls at the top, in
R0. ASAP7 transistors have one gate direction, so a macro is only placed in
R0, MX, MY or R180, never turned by 90 degrees. Banks 0 and 1 stand on the
north edge and banks 2 and 3 on the south edge. At a core height below 168 um
a north macro (top 84 um) and a south macro (bottom 84 um) overlap in height,
so no two macros share a column.

The north group stands in the west half and the south group in the east
half. Within a group the macros form two pairs whose pin edges face a shared
12 um channel. The channel holds the bank's write-data registers and opens
towards the pocket that the group leaves free: below the north group and above
the south group. The north macros are R0 or MY and the south macros MX or R180,
which puts the read data of every macro at the open end of its channel.

.. list-table:: Macro placement (270 x 180 um core; x from the core's west edge)
   :header-rows: 1

   * - macro
     - edge
     - x (um)
     - orientation
     - pins face
   * - bank 0, bits 127:0
     - north
     - 20.0
     - MY
     - east
   * - bank 1, bits 127:0
     - north
     - 48.7
     - R0
     - west
   * - bank 0, bits 255:128
     - north
     - 65.4
     - MY
     - east
   * - bank 1, bits 255:128
     - north
     - 94.2
     - R0
     - west
   * - bank 2, bits 127:0
     - south
     - 158.9
     - R180
     - east
   * - bank 3, bits 127:0
     - south
     - 187.6
     - MX
     - west
   * - bank 2, bits 255:128
     - south
     - 204.3
     - R180
     - east
   * - bank 3, bits 255:128
     - south
     - 233.0
     - MX
     - west

Macro positions are snapped so that the pins lie on the M4 tracks. The north
macros end at most one M4 pitch below the core's top edge.

Arrangements compared
~~~~~~~~~~~~~~~~~~~~~

Three arrangements were placed from the same netlist in the 270 x 180 um core,
each with non-timing-driven global placement at a density of 0.60 and a global
route with five rip-up rounds (run ``floorplan-candidates``).

.. list-table::
   :header-rows: 1

   * - arrangement
     - HPWL (m)
     - routed length (m)
     - overflow (gcell edges)
   * - groups: north group west, south group east, pairs facing channels
     - 1.077
     - 1.586
     - 823
   * - staggered pairs: north and south pairs of each record half side by side
     - 1.011
     - 1.477
     - 14,307
   * - stacked columns: north over south macro, two channels
     - 0.993
     - 1.476
     - 23,434

The two denser arrangements shorten the wires by 7%, but their macro columns
close the core to M2 and M4 across most of its height, and the horizontal
traffic overflows M4 and M6 in the gaps. The groups leave each half of the
core open on one side, and route with 3.5% of the overflow of the next best.
The groups are used.

Placement fences
----------------

Synthesis names the registers by unit but not every gate, so the floorplan
gives each gate the unit of the nearest register that its output reaches, and
fences each lane by its cells (``odb`` region and group, type EXCLUSIVE).

.. list-table:: Regions (270 x 180 um core)
   :header-rows: 1

   * - region
     - area
     - content
   * - lane 0 fence
     - x 21 to 112, y 1 to 95 (below the north group)
     - lane 0, about 36,700 cells
   * - lane 1 fence
     - x 160 to 251, y 87 to 181 (above the south group)
     - lane 1, about 36,600 cells
   * - strip between the groups
     - x 112 to 160, full height
     - rotator, pool, result input register, bank controls
   * - west flank
     - x 1 to 21, full height
     - AHB registers, crossing, table, tick intake, sequencer
   * - east flank and the pocket below the south group's east end
     - x 251 to 271
     - reprice queue, theo output path

The fences stop 2 um short of the macros and leave the strip and the flanks
open, so that the tree and repair buffers have room near the lanes. A buffer
that repair adds joins a lane's fence when every older cell on its nets
belongs to that lane. Global placement keeps its timing-driven buffering
virtual, because a buffer added inside a fence during placement belongs to no
group and is pushed out of the fence (run ``place-fence-divergence``). Soft
blockages of 8 um cover the mouth of each channel.

Keep-outs
---------

Rows are cut 2.16 um beside and 1.08 um above and below every macro, and no
standard cell stands within 1 um of a macro. The channels between facing
macros keep 7.7 um of rows.

Pins
----

Tick, AHB-Lite, the clocks, resets and scan ports are on the west edge, and
the theo, reprice request and reprice result ports on the east edge, each
spread over the full height. The pins are on M4 and M6, the horizontal layers
that reach a vertical edge, at least two tracks apart. Their order along each
edge is chosen by the pin placer from a rough global placement, after the
macros, fences and scan chains are in place.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on the rows
     - 0.018
     - 0.54
   * - M5
     - vertical straps, landing on the macros' M4 supply bars
     - 0.12
     - 5.4
   * - M6
     - horizontal straps
     - 0.288
     - 5.4
   * - M7
     - vertical straps, the block's VDD and VSS pins
     - 0.544
     - 10.8

Vias from M6 to M7 use a cut pitch of 78 nm, because the V6 spacing of the
layout rules is wider than the one in the technology LEF. Every macro gets
vias from its M4 supply bars to the M5 straps that cross it, and no supply
shape is above M7. Taps (``TAPCELL_ASAP7_75t_L``) stand every 25 um in each
row and at both ends of each row segment, including the short rows beside the
macros, and every cell is within the kit's 30 um of one. Each tie output
drives one load. Supplies are connected after taps, ties and repair buffers
are added.

Static drop is limited to 2% of the supply per rail with each SRAM taken at
3 mW. The flow's own estimate is given with the placement run; it is an
estimate from default activity, not the sign-off figure.

Scan chains
-----------

Every ``DFFHQN`` flop is replaced by the ``SDFH`` of the same drive and
threshold voltage after a rough global placement, with its name, place and
connections kept, and ``SE`` on ``scan_en``. The reset synchronizers
(``DFFASRHQNx1``) are not in the chains. The clk flops are cut into 15
vertical strips of equal count, and each strip forms one chain from south to
north. The hclk flops form chain 15. A chain never ends on the first stage of
a synchronizer. ``SDFH`` has only an inverted output, so the data invert at
every flop of a chain.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each (first full netlist)
   * - 0 to 14
     - ``clk``
     - 890
   * - 15
     - ``hclk``
     - 95

Checks
------

``scripts/check_floorplan.tcl`` reads a placed database and fails on any of:
an unplaced instance, an outline other than 3:2, utilization outside
48 +- 1%, a macro count other than eight, a macro orientation other than R0,
MX, MY or R180, a bank 0 or 1 macro off the north edge or a bank 2 or 3 macro
off the south edge, a standard cell within 1 um of a macro, a signal pin off
its edge, a pin or supply shape above M7, a router limit above M7, a flop
without scan, and a chain that does not run from ``scan_in[n]`` to
``scan_out[n]`` on one clock (0 to 14 on clk, 15 on hclk), that ends on a
synchronizer's first stage, or that leaves a scan flop out.
