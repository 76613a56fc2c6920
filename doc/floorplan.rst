Gallatin-TU floorplan
=====================

Gallatin-TU is hardened as one flat ASAP7 block with eight ``fakeram_256x128``
macros along its north and south edges, two lanes in pockets beside the macro
groups, and the rotator and write pool in a strip between the groups where the
read data of all four banks meet. This document gives the outline, the macro
and pin placement, the placement fences, the power grid and the scan chains,
with the reasons for each. The flow scripts are ``flow/floorplan.tcl``,
``flow/scan_swap.tcl``, ``flow/pdn.tcl``, ``flow/place.tcl`` with
``flow/scan_stitch.tcl``, ``flow/cts.tcl``, ``flow/global_route.tcl``,
``flow/detail_route.tcl`` and ``flow/finish.tcl``, run in that order by
``make floorplan``, ``pdn``, ``place``, ``cts``, ``global-route``, ``route``
and ``finish``. ``make check-floorplan``
holds the placed design to the rules below.

Outline
-------

The core is a 3:2 rectangle, wider than tall, inside a die with a 1.08 um
margin on every side for the pins. Utilization is the area of the placed
standard cells (scan flops inserted, before the clock tree, without taps and
ties) over the core area that the macros leave free. It is set to 48% when the
RTL is frozen, and the outline then becomes part of the limits.

The RTL was frozen at commit 5ef79f9, and the outline with it
(``scripts/frozen_outline.tcl``, run ``place-freeze``). Its placed standard
cells, 19,552 um2 at the trial core, take 48% of a core of 279.504 x
186.300 um less the macros, and the die adds the 1.08 um margin on each
side: 281.664 x 188.460 um, 53,082 um2. The outline is set by
``PNR_CORE_WIDTH`` and ``PNR_CORE_HEIGHT`` in ``mk/pnr.mk``. Before the
freeze it was a trial core of 270 x 180 um, and the first trial core of
210 x 140 um, sized from an estimate of 8,700 um2 of standard cells, could
not hold the first full netlist (run ``floorplan-210x140``).

.. list-table:: Outline
   :header-rows: 1

   * - item
     - value
   * - core (frozen)
     - 279.504 x 186.300 um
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

The north group stands flush with the core's west edge and the south group
flush with its east edge. Logic beside a group, between it and the core's
edge, reaches the group's channels only by wires across the macros, where M6
is the only free horizontal layer, and such a flank overflowed the global
route (run ``floorplan-open-band``). Within a group the macros form two pairs whose pin edges face a shared
12 um channel. The channel holds the bank's write-data registers and opens
towards the pocket that the group leaves free: below the north group and above
the south group. The north macros are R0 or MY and the south macros MX or R180,
which puts the read data of every macro at the open end of its channel.

.. list-table:: Macro placement (270 x 180 um trial core; x from the core's west edge; at the frozen core the south group stands 9.504 um further east)
   :header-rows: 1

   * - macro
     - edge
     - x (um)
     - orientation
     - pins face
   * - bank 0, bits 127:0
     - north
     - 0.0
     - MY
     - east
   * - bank 1, bits 127:0
     - north
     - 28.72
     - R0
     - west
   * - bank 0, bits 255:128
     - north
     - 45.44
     - MY
     - east
   * - bank 1, bits 255:128
     - north
     - 74.16
     - R0
     - west
   * - bank 2, bits 127:0
     - south
     - 179.12
     - R180
     - east
   * - bank 3, bits 127:0
     - south
     - 207.84
     - MX
     - west
   * - bank 2, bits 255:128
     - south
     - 224.56
     - R180
     - east
   * - bank 3, bits 255:128
     - south
     - 253.28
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

Each lane fence is as wide as its lane needs to fill 60% of it. The lane's
area is measured in the floorplan from its cells after the scan swap, each
widened by the one-site padding on both sides that global placement adds,
because the placer sees the padded cells against its target density of 0.60.
Fences sized from the plan's lane area held the lanes at 77% with padding and
made the placer diverge (run ``place-fence-divergence``). Lane 0's fence
stands below the north group, from 40 um east of the west edge and up to the
height of the south group's top. Lane 1's fence stands above the south group,
from the north group's bottom up to the core's top, and ends 2 um short of
the queue's region. The two fences share no row, so they may overlap in x,
and the band between them, 18 um tall at the frozen core, stays open across
the core.
Every channel opens onto that band, and the record bits cross it from the
strip to both lanes.

The sweep sequencer has a fence in the west margin, 38 um wide, from 8 um
below the north group down to the height that holds its padded cells at 50%.
The placer counts the pins' density into a region as well, and at 70% the
fence read 103% (GPL-0301). There the sequencer stands beside the table,
whose count and base start its longest paths, and the intake. Left unfenced
it spread through both channels of the north group and the strip east of it,
and its worst paths crossed a macro. The fence took placed setup at SS from
-70.2 to -29.3 ps (run ``place-sequencer-fence``).

The reprice queue has a region of its own on the east edge above the south
group, 34 um wide, beside the result ports. The lanes' registered copies of
their results for the queue (the ``queue_*`` registers of each lane) join
it, so that the queue's compare and match paths stay inside it. Spread
over the north channels and the strip without it, the queue's worst path
was 960 ps of buffered wire (run ``floorplan-open-band``).

.. list-table:: Regions (frozen core, RTL 5ef79f9, run ``place-sequencer-fence``)
   :header-rows: 1

   * - region
     - area
     - content
   * - sequencer fence
     - x 1.1 to 39.1, y 31.3 to 95.3, 2,432 um2
     - sweep sequencer, 7,952 cells, 1,216 um2 with padding
   * - lane 0 fence
     - x 41.1 to 180.1, y 1.1 to 85.1, 11,678 um2
     - lane 0, 39,556 cells, 7,007 um2 with padding
   * - lane 1 fence
     - x 105.8 to 244.6, y 103.3 to 187.4, 11,663 um2
     - lane 1, 39,434 cells, 6,998 um2 with padding
   * - queue region
     - x 246.6 to 280.6, y 87.1 to 187.4, 3,410 um2
     - queue and the lanes' queue copies, 13,916 cells, 2,237 um2 with padding
   * - strip, band and channels
     - between the groups and the fences
     - rotator, pool, result input register, bank controls
   * - west margin below the sequencer
     - x 1 to 39, y 1 to 29
     - AHB registers, crossing, table, tick intake

Regions for the arbiter in the strip, and hard blockages over the
channels, were tried and dropped (run ``floorplan-open-band``), and so were
regions that keep the channels for the banks' own cells, which pushed the
rotator and the pool into the band and added 917 um2 of repair (run
``place-sequencer-fence``). Global
placement is wirelength-driven. The fences shape global placement only and
are removed before legalization, because legalization inside them failed
(run ``first-full-pass``). Soft blockages of 8 um cover the mouth of each
channel.

The compute reset synchronizer is fixed at the centre of the open band,
because its output reaches every unit and the ``tick_ready`` gate on the west
edge. Beside the reset pin, its force on the east ports crossed the core
(run ``floorplan-open-band``). The second synchronizer of ``rst_n``, which
forces the east ports, joins the queue's region beside them.

The result port's two ready registers (``arbiter.ready_q_reg`` and the
port's own copy, ``arbiter.reprice_res_ready_reg``) and the gates between
``reprice_res_valid`` and them are moved beside the port's pins after global
placement, 4 um inside the core's east edge. The placer puts them with the
pool and sequencer state that feeds them, about 230 um west of the pins,
where both the valid's path in and the ready's path out cross the core
within their 485 ps budgets. Those paths are mostly buffered wire, which
no later stage can shorten, and they missed by 3.7 and 6.6 ps at SS (run
``clean-checkout``). Beside the pins the state's paths cross the core
instead. They have the whole cycle, and most of their delay is in gates
that the repair and ECO stages can size and swap. Moved half way, both
kinds were left about 45 ps from failing as placed (run
``ready-half-way``), which the routes of earlier runs took most of, while
the repair stages work only on paths that fail. With the group beside the
pins, ``reprice_res_ready`` meets at SS (run ``ready-beside-pins``). The
result series compares of the two lanes stay where the placer puts them,
and in that run ``reprice_res_series[1]`` reached its two compares through
225 ps of buffered wire and missed setup at SS (``signoff/pending``).

Keep-outs
---------

Rows are cut 2.16 um beside and 1.08 um above and below every macro, and no
standard cell stands within 1 um of a macro. The channels between facing
macros keep 7.7 um of rows.

A placement blockage of 7 x 7 um stands south-east of the north group's
corner, from its east edge and from 4 to 11 um below it. The band's wires
turn north there beside the macros, over the stacked vias of an M5 VDD and
VSS strap pair, and every routed run from ``full-pass-scan-order`` on but
``full-pass-lead-window`` left its router markers inside that box (M2
shorts and M3 spacing to VSS).

Pins
----

Tick, AHB-Lite, the clocks, resets and scan ports are on the west edge below
the north group (y 1 to 95 um), and the theo, reprice request and reprice
result ports on the east edge above the south group (y 87 to 181 um). Each
edge's pins face an open pocket, because beside a macro group M1 to M4 are
blocked and the pins' wires would cross the group on M6 (run
``place-pins-beside-macros``). The pins are on M4 and M6, the horizontal
layers that reach a vertical edge, at least two tracks apart. Their order
along each edge is chosen by the pin placer from a rough global placement,
after the macros and fences are in place.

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
3 mW. The drop is measured by sign-off from the workload's activity on the
routed layout; the flow makes no estimate of its own.

Scan chains
-----------

Every ``DFFHQN`` flop is replaced by the ``SDFH`` of the same drive and
threshold voltage in the floorplan, with its name and connections kept, and
``SE`` on ``scan_en`` (``flow/scan_swap.tcl``). The chains are stitched after
global placement, so that their order follows the placed flops
(``flow/scan_stitch.tcl``). The reset synchronizers (``DFFASRHQNx1``) are not
in the chains. The clk flops are cut into 15 vertical strips of equal count,
and each strip forms one chain from south to north. The hclk flops form chain 15. A chain never ends on the first stage of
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

Clock tree
----------

``clk`` and ``hclk`` each get a tree from the tree builder
(``flow/cts.tcl``), with BUFx4, BUFx8 and BUFx12 in LVT, a BUFx12 at the
root, sink clustering and no non-default rule. Clock wires are estimated on
M5 (19 ohm/um), where the trunks run, instead of the platform's average of
51 ohm/um.

The tree builder balances the branches behind the 111 clock gates against
the free branches only coarsely: on the placement of run ``clock-tree`` the
group latencies at SS came out from 395 to 486 ps. Every gated group, and
then every leaf net, that is more than 10 ps early against the 97th
percentile of its clock at SS gets BUFx2 delay buffers ahead of its clock
gate or its leaf buffer, about 18 ps each at SS. A net that also feeds other
clock buffers is delayed at its registers instead. Late groups are left as
they are, and no register is moved up the tree. The later clock at the
gates also gives their enables back time.

The write pool's eight entry gates are the exception. Each gates 270
registers spread over most of the core, so the branch below it is almost
as deep as the whole tree and its clock pin is about 225 ps ahead of its
registers. Their enables hold the worst setup slack after global route
(-46.4 ps in run ``full-pass-scan-order``). Splitting each gate by register
cluster put every pool enable within slack but cost setup on the result
series port and 351 hold buffers (run ``gateenable``), so it was not kept.
This is an open item.

A clock gate whose registers spread over more than 300 um of
half-perimeter is split before the tree is built (``flow/gate_split.tcl``).
Only the write pool's eight entry gates qualify. Each gates 270 registers
over about 227 by 183 um, because every record bit is placed by the bank
write and bypass selects that read it. The branch below such a gate is
almost as deep as the whole tree, so its clock pin ran 225 ps ahead of its
registers, and its enable, which comes about 100 um from the pool's
control in the west, lost that time (run ``full-pass-scan-order``). The
script forms clusters of about 32 registers by k-means on their clock
pins, seeded from the farthest pins so that a run repeats. Every cluster
gets a copy of the gate on the same clock, enable and test inputs, placed
at the cluster's centre, and electrical repair then buffers the enable,
which now runs to every cluster. ``reports/4_cts_gate_split.rpt`` lists
the clusters. On the lead-window tree the global route's worst setup went
from -92.2 to -54.7 ps at SS with the split, for 400 more hold buffers
(run ``gateenable``).

The SRAMs are clocked ahead of the bank registers that launch their
controls and write data. Each macro has 50 ps of hold on every input (55 ps
with the 10% derate of its typical-only view), and the 8 ps hold uncertainty
comes on top, while a launching flop's clock-to-output at FF is about 15 to
20 ps. The macro clock must therefore lead the launching registers by about
40 ps at FF, or every one of the 1,104 macro inputs needs hold buffers.
A branch leads by about twice as much at SS as at FF. The lead costs the
same time on the path into the macro, which has most of a cycle, and gives
it to the read path out of the macro. Each macro is held to a lead window
of its own at SS and at FF, derived below from the slack on both sides.

The tree builder puts macros on a tree of their own, so the SRAM clock pins
are taken off before the tree is built. Each SRAM then gets a branch of its
own: a BUFx12 beside the driver of a net of the register tree above the bank
registers, and a BUFx8 beside the macro's clock pin. The clock pins lie up to
100 um from the tree's upper nets, and that wire alone, driven straight from
a tree net, cost about 170 ps at SS and left every SRAM 78 to 278 ps late
(run ``first-full-pass``). The branch is hung on the net one level up or down
at a time, about 35 ps at SS, and then trimmed by BUFx2 ahead of its BUFx8.
The trunk from the tap to the macro runs up to 340 um and gets a BUFx12
repeater every 70 um, along the band and then up or down the macro's
channel. Unrepeated, bank 3's second trunk took 498 ps at FF on the
global route's wires and left that macro 156 to 160 ps late at SS once
routed (run ``full-pass-frozen``). With the repeaters every SRAM leads its
registers once routed, by 57.4 to 131.3 ps at SS and 36.3 to 90.9 ps at FF
(run ``full-pass-clock-first``), and by 58.6 to 126.7 ps at SS and 34.1 to
99.9 ps at FF in run ``full-pass-repair``.
The lead is measured against the earliest and the latest launching register,
midway between early and late arrival. The tree stage aims each SRAM at its
own window (SRAM clock lead, below).

Port budgets count from the mean clock arrival at the registers, so a
register on a port path (583 of them, on both edges) that is more than 12 ps
early at SS or FF gets a BUFx2 of its own on its clock pin, in up to three
rounds. The new clock cells are legalized, the SDC is read again with
``::clock_tree_built`` set, which counts the port delays from the new mean,
and timing is repaired at both corners: setup on every failing endpoint
with at most five passes each, as after placement, then hold in full with a
5 ps margin. The buffers and inverters on clock nets are
held during repair, because setup repair swaps them to SLVT and undoes the
balance. Endpoints that are still short after
legalization get a BUFx2 of their own, the SRAM inputs and the scan inputs
first. In run ``clock-tree`` the clk port registers spread from -28.7 to
+78.6 ps at SS, against 30 ps, because the late ones sit in groups that the
balancing leaves alone. This is an open item.

SRAM clock lead
~~~~~~~~~~~~~~~

Moving an SRAM's clock changes only the paths that start or end at the
macro. An earlier clock gives the read paths (``rd_out`` into the rotator's
capture registers) more setup time and takes the same time from their hold.
It also takes setup time from the macro's inputs (``addr_in``, ``wd_in``,
``we_in`` and ``ce_in``) and adds to their hold. The lead is therefore a
skew budget between the two sides of each macro, and each SRAM has a window
of its own at SS and at FF.

At one corner, let a and b be the worst setup and hold slack of the read
paths, c and d the worst setup and hold slack of the input paths, and L1 and
L2 the present lead against the earliest and the latest launching register.
When the SRAM clock moves later by x (earlier for a negative x), its mean
arrival moves by x, its late arrival by 1.05x and its early arrival by
0.95x, because of the 5% derates of the constraints. Read setup and input
hold take the late arrival, and input setup and read hold the early one.
With a margin s on setup and h on hold, every side keeps its margin when

::

   max(s - c, h - b) / 0.95  <=  x  <=  min(d - h, a - s) / 1.05

and the window of the lead follows as

::

   least = L1 - min(d - h, a - s) / 1.05
   most  = L2 + min(c - s, b - h) / 0.95

The lower end is set by the larger of the inputs' hold need and the read
paths' setup need, and the upper end by the smaller of the inputs' setup
slack and the read paths' hold slack. The lead against the earliest
launching register must reach ``least``, and the lead against the latest
must stay within ``most``. The hold margin h is 5 ps, the margin to which
the flow repairs hold. The setup margin s is 10 ps and is kept for the wires
of a branch that is built again, which these slacks do not contain.

.. list-table:: SRAM clock lead and its window on the routed design of run ``full-pass-repair`` (ps; every slack and window is an estimate)
   :header-rows: 1

   * - SRAM
     - corner
     - lead now
     - read setup (a)
     - read hold (b)
     - input setup (c)
     - input hold (d)
     - window
     - lead
   * - bank 0, bits 127:0
     - SS
     - 99.8 to 118.6
     - 249.1
     - 72.3
     - 510.4
     - 91.0
     - 17.9 to 189.4
     - inside
   * - bank 0, bits 127:0
     - FF
     - 67.5 to 82.2
     - 343.2
     - 92.3
     - 635.7
     - 34.6
     - 39.3 to 174.1
     - inside
   * - bank 0, bits 255:128
     - SS
     - 79.7 to 95.8
     - -85.0
     - 119.0
     - 374.5
     - 62.2
     - 170.2 to 215.8
     - outside
   * - bank 0, bits 255:128
     - FF
     - 50.1 to 65.9
     - -12.2
     - 132.6
     - 573.5
     - 13.2
     - 71.3 to 200.3
     - outside
   * - bank 1, bits 127:0
     - SS
     - 64.6 to 85.9
     - 232.7
     - 105.0
     - 526.4
     - 53.3
     - 18.6 to 191.2
     - inside
   * - bank 1, bits 127:0
     - FF
     - 39.6 to 55.8
     - 340.5
     - 117.7
     - 655.0
     - 5.1
     - 39.5 to 174.5
     - inside
   * - bank 1, bits 255:128
     - SS
     - 81.6 to 126.7
     - -96.8
     - 123.8
     - 272.0
     - 76.0
     - 183.3 to 251.8
     - outside
   * - bank 1, bits 255:128
     - FF
     - 52.7 to 99.9
     - -5.2
     - 127.9
     - 460.0
     - 26.6
     - 67.3 to 229.3
     - outside
   * - bank 2, bits 127:0
     - SS
     - 69.1 to 114.4
     - 19.6
     - 111.9
     - 360.5
     - 101.9
     - 60.0 to 226.9
     - inside
   * - bank 2, bits 127:0
     - FF
     - 40.6 to 75.0
     - 90.7
     - 131.5
     - 526.6
     - 35.5
     - 11.5 to 208.1
     - inside
   * - bank 2, bits 255:128
     - SS
     - 58.6 to 100.4
     - 242.4
     - 109.1
     - 368.5
     - 59.9
     - 6.3 to 210.0
     - inside
   * - bank 2, bits 255:128
     - FF
     - 34.1 to 71.9
     - 351.6
     - 107.7
     - 570.4
     - 5.8
     - 33.3 to 180.1
     - inside
   * - bank 3, bits 127:0
     - SS
     - 85.6 to 114.1
     - -8.0
     - 129.7
     - 356.9
     - 79.8
     - 102.7 to 245.4
     - outside
   * - bank 3, bits 127:0
     - FF
     - 51.2 to 73.1
     - 79.0
     - 143.4
     - 555.5
     - 21.0
     - 36.0 to 218.8
     - inside
   * - bank 3, bits 255:128
     - SS
     - 69.2 to 97.3
     - 261.9
     - 102.3
     - 333.1
     - 53.9
     - 22.6 to 199.7
     - inside
   * - bank 3, bits 255:128
     - FF
     - 43.6 to 69.4
     - 357.2
     - 104.1
     - 551.5
     - 12.4
     - 36.5 to 173.7
     - inside

The slacks and windows are estimates, because the macro's arcs come from the
typical-only Liberty of ``fakeram_256x128`` (218 ps from clock to
``rd_out``, 50 ps of setup and of hold, each derated by 10%). The leads are
measured on the tree. The slacks are those of functional mode, with scan
held off. TT, which sign-off times as well, is not part of the derivation.

``make sram-slack`` (``scripts/sram_slack.tcl``) measures the slacks and
leads on a routed database with its extracted parasitics, and writes the
windows that follow. The clock report reads them from
``scripts/sram_lead_window.tcl``, which holds those of run
``full-pass-reroute``; the tables in this section are still those of run
``full-pass-repair``. A window belongs to the layout that it was measured
on, and must be derived again when the placement or the routing of a
macro's paths changes.

The ends of every window were checked on the same design by moving each
SRAM's clock arrival to them with a delay assigned to the wire into its
clock pin. The side that sets each end then read its margin to within
0.2 ps (run ``sram-lead-window``).

The tree stage reads the windows from the same file and aims every branch
inside its own window. The lead against the earliest register must reach
the window's lower end plus 10 ps at SS and plus 5 ps at FF, and at least
44 ps at FF. The lead against the latest register must stay 10 ps at SS
and 5 ps at FF below the upper end, and at SS also within the larger of
100 ps and the lower aim plus 40 ps. A branch above its aim is trimmed only
as long as the trim keeps both lower aims. The margins cover the change of the lead
between the tree and the route, which was at most 5.1 ps at either corner
between the tree and the global route of run ``full-pass-scan-order``. The
lower end of a window at FF counts the hold buffers of the run that
measured it, which a new tree does not keep, so the 44 ps bar stays. The
cap of 100 ps keeps a macro with a wide window near the lead of earlier
runs, because more lead only takes hold time from the read paths. A macro
that the file does not list is aimed at 60 to 100 ps at SS and 44 ps at FF.
The aims and every round are written to ``reports/4_cts_sram_clock.rpt``.

.. list-table:: Aims of the tree stage from the windows of run ``full-pass-repair`` (ps)
   :header-rows: 1

   * - SRAM
     - SS, earliest at least
     - SS, latest at most
     - FF, earliest at least
     - FF, latest at most
   * - bank 0, bits 127:0
     - 27.9
     - 100.0
     - 44.3
     - 169.1
   * - bank 0, bits 255:128
     - 180.2
     - 205.8
     - 76.3
     - 195.3
   * - bank 1, bits 127:0
     - 28.6
     - 100.0
     - 44.5
     - 169.5
   * - bank 1, bits 255:128
     - 193.3
     - 233.3
     - 72.3
     - 224.3
   * - bank 2, bits 127:0
     - 70.0
     - 110.0
     - 44.0
     - 203.1
   * - bank 2, bits 255:128
     - 16.3
     - 100.0
     - 44.0
     - 175.1
   * - bank 3, bits 127:0
     - 112.7
     - 152.7
     - 44.0
     - 213.8
   * - bank 3, bits 255:128
     - 32.6
     - 100.0
     - 44.0
     - 168.7

On run ``full-pass-repair`` three SRAMs lie outside their windows at SS and
two at FF, each below the lower end. Their read paths into the rotator's
capture registers miss setup (bank 0's and bank 1's second macros by 85.0
and 96.8 ps at SS, bank 3's first by 8.0 ps), so their clocks must come
17.1 to 101.7 ps earlier at SS. Between the read paths' setup and hold, the
windows of bank 0's and bank 1's second macros leave only 29.5 and 23.4 ps
for the move at SS. With the tree aimed at the windows (run ``sramlead``,
global route only), bank 0's second and bank 3's first macros lie inside
their windows, and bank 1's second reaches its lower end while its latest
register leads by 291.1 ps against 251.8, because its launching registers
spread by 87 ps. Their read setup at SS is then +119.1, +79.4 and +67.4 ps
on the global route's wires (estimates).

Clock pin slew
~~~~~~~~~~~~~~

Sign-off holds every clock pin to 60 ps of slew at TT, while the flow times
SS and FF only. The tree is therefore held to a bound at SS on the
placement estimate, derived from two ratios measured on run
``full-pass-scan-order``:

.. list-table:: Clock pin slew bound at SS
   :header-rows: 1

   * - quantity
     - value
     - measured on
   * - slew at SS over slew at TT, smallest
     - 1.03
     - global route, clock pins above 30 ps at TT (1.05 on the tree)
   * - slew on the global route over its placement estimate at TT, largest
     - 1.47
     - clock pins above 50 ps at TT on the global route
   * - bound at SS, 60 ps x 1.03 / 1.47
     - 42 ps
     -

The smallest ratio between the corners belongs to long leaves, whose slew
is set by the wire, and the largest growth to the leaves of bank 1's second
write-data registers, which span up to 174 um. The ratio is 1.50 at the
SRAM clock pins, where a buffer sets the slew.

After the tree is built, the leaves that drive a clock pin above the bound
(the worse of SS and FF) are repaired in up to four rounds. The leaf driver
goes up one size, from BUFx2 or BUFx4 to BUFx12. Beyond that the wire sets
the slew, and each group of late pins no wider than 40 um gets a copy of
the leaf buffer at its centre, fed from the buffer's input net. A copy adds
no stage, while a buffer ahead of the pins made the late leaves of run
``sramlead`` later still, and the latest register arrival after balancing
rose by 19.5 ps. A leaf that a clock gate drives gets a BUFx8 ahead of the
late pins instead. The copies were applied only in a scratch session to
the tree of run ``full-pass-scan-order``, where they met the bound in one
round. The balance rounds
come after the repair, and the repair runs once more after the SRAM
branches and the port registers' delay buffers. The stage writes the worst
clock pin slew, and the TT slew that it bounds, to
``reports/4_cts_clock_slew.rpt``.

Routing
-------

Signals are routed on M2 to M7 and clock nets on M4 to M7, with the
platform's global-routing adjustment of 0.25 on M2 to M7. The global route
(``make global-route``) runs in two sessions. The first routes the clock
nets alone and then the signal nets, each pass hiding the other's nets as
special nets. Routed together, the congestion passes detoured clock
branches to three or four times their half-perimeter (a 73 um branch in
287 um), the tree came out up to 400 ps late at the arbiter's pool, and
hold missed by about 300 ps at FF on the global route's parasitics. Routed
first, the clock nets take 1.34 times their half-perimeter in all, against
1.61 (run ``route-clock-first``). The signal pass routes the worst tenth of
the nets by slack first and gives them the layers of least resistance
(``-critical_nets_percentage 10 -resistance_aware``). Without it, a 200 um
wire from the result series port ran half its length on M2 and M3, and the
worst slack on the global route before repair was -452.5 ps at SS against
-146.5 ps with it (run ``grt-resistance-aware``). The second session reads both routes back
from the guides and repairs slew, load, setup (every failing endpoint, as
after placement) and hold on the global route's parasitics, inside an incremental global
route, with the tree's buffers and inverters held in size and place. Setup
repair there removes no buffers, because a removed buffer leaves a joined
net that the incremental route can send around the crowded channels (run
``grt-buffer-removal``). It
also lists each clock net's routed length against its half-perimeter
(``reports/5_global_route_clock.rpt``). The first session's complete
route allows congestion, but the incremental routes of the second allow
none, so the stage stops with GRT-0116 on any overflow that they leave.
Detailed routing (``make route``)
runs with a fixed thread count of eight and at most 30 iterations
(``PNR_THREADS`` and ``PNR_ROUTE_ITERATIONS`` in ``mk/pnr.mk``).
ASAP7's technology LEF has no antenna rules, so ``check_antennas`` runs after
both routes and no diodes are inserted.

The first detailed route is then repaired on its own extracted wires
(``make repair``, ``flow/eco_repair.tcl``), inside an incremental global
route. A clock gate whose port registers lie more than 20 ps after the
mean clock arrival at either corner is hung one buffer up the tree, where
its enable and every register that it clocks keep 10 ps of setup beyond
that buffer's delay, and hold repair then sees the earlier launch. Repair stops on a
net changed outside it (EST-0104) until the parasitics are estimated and
the extraction read again, so the gates move first (lane 0's output
registers, behind one gate, lay
up to 36 ps late after the first route of run ``full-pass-layers``, with
400 ps of setup to spare). Then port registers more than 12 ps early get
clock delay buffers by the tree stage's rule, and a port register that
misses setup takes further delay buffers while it stays within 18 ps of
the mean at both corners and its outputs keep 10 ps of slack for each
buffer (run ``repair-setup-skew``). Any other register or clock gate
within 10 ps of missing setup on a path inside one clock then gets delay
buffers on its clock pin, up to four and until it has 20 ps of slack,
while every register that it clocks keeps 10 ps on its outputs. A clock
gate moves all of its registers, and registers that launch an SRAM's inputs
are left to its lead window.
In run ``full-pass-layers`` the pool's entry gates, clocked some 130 ps
ahead of their registers, missed by 30.7 ps after the second route, and
their registers' outputs had 40 to 190 ps to spare. Each SRAM whose lead
has left its window also gets delay buffers ahead of the buffer beside its
clock pin, which keeps the pin's slew, keeping 10 ps
at SS and 5 ps at FF inside the window's ends and 10 ps of setup on its
read data (two SRAMs of run ``full-pass-layers`` left their windows by 12
and 18 ps). The SDC is then read again, because the port delays count
from the register nearest the mean arrival and the moves can shift that
register. Then slew with a 20% margin (with a BUFx4 at
the driver of any net that ``repair_design`` leaves over the limit), setup
(as after the global route, with a 10 ps margin) and hold with a 16 ps margin, and a buffer ahead
of any endpoint that hold repair leaves. From this stage's estimate to the
second route's extraction, run ``full-pass-reroute`` lost 10.9 ps of worst
setup slack, which set the setup margin, and 3.5 ps of hold, inside its
margin. Run ``full-pass-layers`` lost 31.7 ps on the paths that setup
repair had changed, and at a 10% slew margin one scan input ended 2.7 ps
over the limit, hence the clock delay buffers ahead of setup repair and the
20% slew margin. In run ``full-pass-skew`` the second route lost 47.4 ps
of worst setup (+8.2 to -39.2 ps, at a clock gate whose registers could
not be moved) and 10.5 ps of hold at FF, and one compare moved from within
25 ps of the mean to 30.8 ps after it, which set the 18 ps bound on the
port registers' delay buffers. The second route of run
``full-pass-crossing`` lost 15.1 ps of hold at FF, against a 12 ps margin
then, which set the 16 ps margin, and that of run ``full-pass-ahb-ready``
lost 3.6 ps of hold at FF and 26.5 ps of worst setup. Only new and resized cells are
legalized. Every signal wire is then removed, and a second detailed route
(``make reroute``) lays them all again from the guides. Routing only the
changed nets among the others as routed stopped on pins without access
points, and with the others held it did not converge (runs
``eco-hold-buffers`` and ``eco-route-markers``), so a run has two detailed
routes.

The second route is then repaired by ECO (``make eco``, ``flow/eco.tcl``)
on its own extracted parasitics at SS and FF. Every data cell on a path
that misses setup at SS moves from LVT or RVT to SLVT, in up to four
rounds, and a swapped cell that ends up on a path missing hold at FF goes
back. The kit's three threshold voltages share footprints and pins, so no
wire changes and the extraction stays valid, and the stage fails if repair
changed anything else. Every empty site then gets a filler
cell (``make finish``), and no metal fill is added.

.. list-table:: Routing supply on the 270 x 180 um core
   :header-rows: 1

   * - layer
     - direction, pitch (um)
     - tracks
     - track length (m)
   * - M2
     - horizontal, 0.039
     - 4,615
     - 1.25
   * - M3
     - vertical, 0.036
     - 7,500
     - 1.35
   * - M4
     - horizontal, 0.048
     - 3,750
     - 1.01
   * - M5
     - vertical, 0.048
     - 5,625
     - 1.01
   * - M6
     - horizontal, 0.064
     - 2,812
     - 0.76
   * - M7
     - vertical, 0.064
     - 4,219
     - 0.76

The six layers hold 6.1 m of track (the M2 tracks are the platform's, at
0.039 um). The adjustment keeps a quarter back, the macros close M2 to M4
over 23% of the core, and the straps take about 5% of M5 to M7, which leaves
about 3.9 m. The placed netlist has 1.41 m of half-perimeter wire, and routed
wire has been 1.47 times that in this core (run ``floorplan-candidates``), so
the routes need about 2.1 m, 54% of the supply. The demand is not spread evenly: the record bits converge on the
lanes from the channel mouths, and the overflow of the earlier runs stood
over the macro groups and at those mouths.

Changes of cells and connections after the repair stage are made by the
netlist ECO stage (``make netlist-eco``) on the repair stage's database,
whose signal wires that stage removes. It opens an increment of the global
route before its changes and closes it after them, so that the changed nets
get guides, legalizes only the new, grown and moved cells, and the second
detailed route then lays every net. The late ECO stage (``make late-eco``)
follows the ECO stage on the routed database and only swaps threshold
voltages, of data cells to SLVT and of clock delay buffers to RVT, which
keep every footprint and need no routing. It times its choices on the ECO
stage's extraction of the same wires, because an extraction in the same
session re-encodes the wires of the database that it saves. Up to run
``ahb-port-skew`` the late ECO stage also made the changes of cells and
connections and routed them among the kept routes; for the 13 new, grown
and moved cells of run ``ahb-port-buffer`` the router's first pass left 883
violations, and none remained after its fifth (8.9 minutes, 32.8 GB at the
peak). In builds of commit f805ca7 from a clean checkout on two other
machines that route stopped on pins without access points (DRT-1231, read
in their log, not repeated here; ``runs/clean-checkout.rst``).

The GDS is streamed by KLayout from the final DEF (``flow/gds.py``), with the
kit's LEF given by full path, because the technology file counts its LEF paths
from the DEF's folder and would drop the vias with only a warning. The cells'
layout is merged from the kit's GDS. The kit ships no layout of
``fakeram_256x128``, so the GDS references the macro without defining it, a
black box for the layout checks.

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
