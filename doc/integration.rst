Gallatin-TU integration
=======================

Gallatin-TU is hardened as one flat ASAP7 macro, ``gallatin_tu``, which the
chip places 16 times. Ticks and AHB-Lite enter on its west edge, theo results
and reprice traffic use its east edge, and its supplies are on M7. The
hand-off is the GDS, the LEF abstract, Liberty models at SS and FF, the
netlist, SPEF at SS and FF and the SDC of each mode, which ``make views`` and
``make gds`` build from the final database.

The block is not signed off. The views and every figure below come from
one database, that of run ``ready-beside-pins``, which ``make`` built from a
clean clone of commit 240532c with an empty build folder on twelve routing
threads. The views, the complete sign-off run and the view checks ran in
the same clone at commit 16551b4, whose flow inputs are the same, and the
other project checks in a second clean clone of 16551b4 on a copy of the
finished build folder. The views name that commit and the run (Hand-off
views). The layout's netlist is synthesized from the RTL with
``flow/layout_base.patch`` applied, which is the RTL of commit 2099b4f.

After global placement the placement stage moves the result port's two
ready registers, and the gates between ``reprice_res_valid`` and them,
beside the port's pins (Gallatin-TU floorplan, Placement fences). The
netlist ECO stage (``flow/netlist_eco.tcl``) then changes the repair
stage's database before the second detailed route. It adds the AHB reset
term of commit bba88b1, an OR2x2 (``hreadyout_reset_term``) that takes the
input of the output buffer of ``hreadyout`` and the first stage of the AHB
reset synchronizer and drives that buffer, which stays the only cell on
the port's net. The final netlist therefore holds the current RTL (commit
bba88b1), and sign-off's equivalence check compares it with that RTL. The
stage also grows eight result input buffers to BUFx12f, and cloned no
compare in this run. The late ECO stage (``flow/late_eco.tcl``) swaps
threshold voltages in the routed database: 4 cells on result input paths
and 28 cells on paths within 3 ps of failing at SS move to SLVT, and 39
result input registers take their clock later, because delay buffers on
their clock pins move from LVT to RVT. Before it changes anything, the
stage saves its start with every net that bears a cell's name renamed
apart (``build/pnr/5_eco_named.odb``), and sign-off's frozen check compares
the final database with that start.

The misses are listed under Open items. Two other runs are named below.
Run ``liberty-calibration`` tested the Liberty check itself, and the SRAM
clock lead windows were derived on the routed design of run
``full-pass-reroute``. Neither gives a figure of this database.

Abstract
--------

Outline and orientation
~~~~~~~~~~~~~~~~~~~~~~~

The abstract is a ``CLASS BLOCK`` macro of 281.664 x 188.460 um (53,082 um2)
with its origin at the lower left corner. Both sides are whole multiples of
the ``asap7sc7p5t`` row (698 rows of 0.27 um) and site (5,216 sites of
0.054 um). Sixteen instances take 0.849 mm2 before any halo.

ASAP7 transistors have one gate direction, so an instance is placed in R0,
MX, MY or R180 and never turned by 90 degrees. Of these, only R0 and MY keep
every pin on a track (see below), so the LEF states ``SYMMETRY Y`` and a
placer that reads it takes no other orientation.

.. table:: Orientations

   ===========  =================  =============  =============
   orientation  tick and AHB-Lite  theo, reprice  pins on track
   ===========  =================  =============  =============
   R0           west               east           yes
   MY           east               west           yes
   MX           west               east           no
   R180         east               west           no
   ===========  =================  =============  =============

Every pin lies on a track of the platform counted from the block's origin.
M4 pins are centred at 12 nm plus a multiple of 48 nm, and M6 pins at 16 nm
plus a multiple of 64 nm. On chip tracks with the same offsets, R0 and MY
keep every pin on track when the instance's y origin is a multiple of
0.192 um, or of 8.64 um to keep the row grid as well. MX and R180 mirror y
about the height of 188.46 um, which is a multiple of neither pitch, and then
no y origin puts both the M4 and the M6 pins on track. Such instances need
off-track pin access, which has not been tried with a chip router.

Pins
~~~~

The 604 signal pins are on M4 and M6 at the west and east edges, as
rectangles of 0.084 x 0.024 um (M4) or 0.069 x 0.032 um (M6) at the die
edge. Pins of one layer are at least two tracks apart (0.096 um on M4,
0.128 um on M6). The west pins stay below the north macro group (from y
103.344 um) and the east pins above the south group (to y 85.080 um), so
that their wires reach open core (Gallatin-TU floorplan, Pins).

.. table:: Pins in R0 (LEF of run ``ready-beside-pins``)

   ======================  ====  ====  =======  ===================
   group                   edge  pins  M4, M6   y (um)
   ======================  ====  ====  =======  ===================
   tick in                 west    66  5, 61    2.1 to 99.4
   AHB-Lite                west    86  46, 40   1.1 to 101.2
   ``clk``, ``hclk``       west     2  2, 0     101.3 and 1.9
   ``rst_n``, ``hresetn``  west     2  1, 1     94.0 and 1.7
   ``scan_en``,            west     2  2, 0     101.1 and 99.5
   ``test_mode``
   scan in and out         west    32  20, 12   1.9 to 101.1
   theo out                east   118  96, 22   87.1 to 140.0
   reprice request         east    28  21, 7    90.9 to 105.7
   reprice result          east   268  191, 77  87.1 to 183.9
   ======================  ====  ====  =======  ===================

The pin placer orders the pins along each edge from a rough placement, and
the DEF lists them as PLACED, not FIXED, so a new run of the flow can move
any pin along its edge. The chip takes the positions from the LEF that it
builds with. Ports are defined in the interface (Gallatin-TU interface,
Ports).

Keep-outs
~~~~~~~~~

The abstract obstructs M1 to M7 and the threshold-voltage implant layers
over the whole outline, except for strips 0.031 um tall along the south edge
and 0.445 um along the north edge where the block draws nothing. The chip
routes over the block on M8 and M9 only. The block keeps its rows, cells and
macros at least 1.08 um inside its outline and needs no halo of its own,
so the only clearance is what the chip's router needs to reach 190 pins on
the west edge and 414 on the east edge. The placement blockages of the DEF
act only inside the block. They are four soft blockages of 12 x 8 um at the
macro channels and a hard one of 7 x 7 um at (91.96, 92.344) um, south-east
of the north group's corner (Gallatin-TU floorplan, Keep-outs).

Power
-----

VDD and VSS are each 26 vertical M7 stripes, 0.544 um wide at a pitch of
10.8 um, from y 1.071 to 187.389 um. The first VSS stripe starts at x
2.808 um and the first VDD stripe at 3.832 um, 0.48 um beside it. M7 is the
block's top supply layer, so the chip's grid lands on the stripes from M8,
which is horizontal in ASAP7, with V7 vias. Every M8 strap that crosses the
block between those heights crosses all 52 stripes. The block's grid below
M7 is given in the floorplan document (Gallatin-TU floorplan, Power grid).

Static drop is limited to 2% of the 0.7 V supply per rail for the chip and
the block together, because their drops add. Sign-off measured the block's
own drop on the routed layout with the workload's activity at TT, each SRAM
taken at its Liberty power plus 3.00 mW (6.39 to 6.77 mW per SRAM), and
every M7 pin shape held at the ideal supply over its whole length.

.. table:: Static drop per rail (sign-off ir check, run ``ready-beside-pins``)

   ====  ==========  ============  ===========  =============
   rail  block       block worst   chip share   chip share
   ====  ==========  ============  ===========  =============
   VDD   1.07%       7.51 mV       0.88%        6.1 mV
   VSS   1.12%       7.86 mV       0.88%        6.1 mV
   ====  ==========  ============  ===========  =============

The chip's share is 2% less the block's worst rail, on both rails, so the
chip's grid may drop at most 6.1 mV between its supply and the block's
stripes on either rail. This includes the drop along each M7 stripe
between the chip's M8 straps, because the block's figure holds the stripes
ideal. The block's worst drop lies at the delay buffers at the root of the
``clk`` tree (``delaybuf_28_clk``, at x 209, y 79 um, on both rails). An
instance draws about 190 mA at 0.7 V on the workload (132.9 mW), and 16
instances about 3.0 A. The block's figure rests on the SRAM power estimate
and on typical activity, and the chip's share leaves no margin for an error
in it.

Clocks
------

``clk`` (889 ps) drives all compute logic and the eight SRAMs, and ``hclk``
(2.0 ns) only the AHB-Lite side. Both run at 10 ns in scan shift, and the
abstract marks both pins ``USE SIGNAL``. The two clocks have no phase or
frequency relation. Inside the block they meet only at the table handshake
and at the compute reset status flag, each through a two-flop synchronizer
and bounded by a maximum delay of 889 ps without clock latency (Gallatin-TU
specification, Clocking and test). No port path runs from one clock to the
other. The chip treats them as asynchronous clock groups and may source them
from unrelated generators. Either clock may run slower than its rated
period, at any ratio to the other. Each clock has been timed only at its own
period.

.. table:: Clock insertion, rising edge (Liberty models and clock report of run ``ready-beside-pins``, ps)

   =====  ======  ===========  ===========  ========  =====  ======  =====
   clock  corner  Liberty min  Liberty max  earliest  mean   latest  skew
   =====  ======  ===========  ===========  ========  =====  ======  =====
   clk    SS            245.7        622.5     475.3  563.6   654.4  179.1
   clk    FF            157.1        390.6     287.6  348.5   401.6  114.1
   hclk   SS            115.8        124.1     134.0  136.2   137.7    3.7
   hclk   FF             69.9         74.4      78.6   79.6   80.5    1.9
   =====  ======  ===========  ===========  ========  =====  ======  =====

The Liberty gives the minimum and maximum clock tree path over every clock
pin, the SRAMs' among them, and the clock report the arrival at the 17,545
``clk`` and 98 ``hclk`` registers. The SRAMs are clocked 60 to 336 ps
ahead of the registers that launch their inputs at SS (Clock tree, SRAM
clock lead, in the floorplan document), which puts the Liberty's minimum
for ``clk`` well below the earliest register. The falling edges in the
Liberty are 1.4 to 60.4 ps later than the rising ones. The ``clk`` pin
loads 35.4 fF at SS (35.9 at FF) and the ``hclk`` pin 6.2 fF (6.7 at FF).

The mean arrival is the reference of the port budgets. In sign-off at TT it
is 426.6 ps for ``clk`` and 100.2 ps for ``hclk``, and the reference
register of each clock sees its edge within 0.1 ps of that mean.

.. table:: Port registers around the mean (run ``ready-beside-pins``, registers, ps)

   =====  ======  ===========================  ==========================
   clock  corner  clock report, limit 30       sign-off, limit 5% of period
   =====  ======  ===========================  ==========================
   clk    SS      737, -13.8 to **+33.3**      763, within 33.3 (44.45)
   clk    FF      737, -18.1 to +8.6           763, within 18.1 (44.45)
   hclk   SS      86, -2.2 to +1.5             86, within 2.2 (100)
   hclk   FF      86, -1.0 to +0.9             86, within 1.0 (100)
   =====  ======  ===========================  ==========================

The clock report selects 737 ``clk`` port registers and sign-off 763, the
scan chains' ends among them. The latest at SS is
``rotator.lane[1].slice[7].same[1]_reg`` (+33.3 ps), to which the late ECO
stage gives a later clock for its setup (Open items). Clock slew meets
60 ps at TT (42.3 ps).

Port timing
-----------

A budget is the part of a cycle that the chip may use outside the block. It
counts from the mean clock arrival at the block's registers, so it holds for
a chip whose registers on the far side of a port see their edge at that time.
An input may arrive up to its budget after that edge. An output is valid no
later than the period less its budget after it, which leaves the budget to
the chip for wire and the capturing register's setup. The minimum delay is 0
on both sides, so an input needs no hold past the edge and an output does not
change before it. Sign-off drives every input from a ``BUFx4_ASAP7_75t_L``
and loads every output with 10 fF, and a chip that differs must time those
ports with the Liberty.

.. table:: Port budgets and worst slack in functional mode (sign-off of run ``ready-beside-pins``, ``scripts/port_slack.py``, ps)

   =========================  =====  ======  ================  ===============
   ports                      clock  budget  setup, SS and FF  hold, SS and FF
   =========================  =====  ======  ================  ===============
   ``tick_valid``,            clk    355     +168.2, +296.5    +54.7, +15.7
   ``tick_data``
   ``tick_ready``             clk    355     +123.8, +304.9    +164.6, +69.4
   theo outputs               clk    400     +58.6, +251.1     +128.0, +58.2
   ``reprice_req_ready``      clk    485     +47.7, +183.1     +36.6, +21.4
   reprice request outputs    clk    485     +134.9, +268.6    +108.1, +49.9
   reprice result inputs      clk    485     **-28.7**, +81.7  +10.7, +13.4
   ``reprice_res_ready``      clk    485     +95.2, +246.9     +214.3, +87.8
   AHB-Lite inputs            hclk   1,000   +650.7, +813.1    +49.6, +15.7
   AHB-Lite outputs           hclk   1,000   +501.9, +740.8    +122.9, +60.0
   =========================  =====  ======  ================  ===============

For an input the slack is that of the worst endpoint whose worst path starts
at the port. Every group meets hold at SS, TT and FF, and setup at TT and
FF. At SS the reprice result inputs miss setup by 28.7 ps
(``reprice_res_series[1]`` into ``rotator.lane[0].slice[5].same[1]_reg``,
Open items), and every other group meets.

The Liberty models give each port's arcs against its clock pin and are what
the chip's timing reads. Their arcs are set to the block's flat timing with
its derates at the SDC's 10 fF load (Hand-off views), but they count from
the clock pin, not from the mean edge, and were not compared with the
sign-off slacks above path by path.

Resets
------

``rst_n`` resets the compute side and ``hresetn`` the AHB-Lite side. Each is
active low and asserts a two-flop synchronizer of its own domain at once,
which releases on that domain's clock, and every other register resets
synchronously behind it (Gallatin-TU specification, Resets). The chip may
drive ``rst_n`` from any source without a timing relation to the clocks,
and assert ``hresetn`` at any time. ``hresetn`` should rise synchronously
after a rising ``hclk`` edge, as AHB-Lite prescribes, because the first
stage of its synchronizer also drives ``hreadyout`` (Open items). The
assertion path from each pin is bounded inside the block by one cycle of its
own clock and meets with at least 608.0 ps to spare at SS (``rst_n``, and
1,982.6 ps from ``hresetn``).

.. table:: Minimum reset length (Gallatin-TU specification, Resets)

   ===========  ======================================================  =================
   reset        minimum                                                 at 889 ps, 2.0 ns
   ===========  ======================================================  =================
   ``rst_n``    8 ``clk`` and 4 ``hclk`` cycles, and 14 ``clk`` cycles  15.11 ns
   ``hresetn``  8 ``hclk`` and 4 ``clk`` cycles                         19.56 ns
   ===========  ======================================================  =================

The lengths count cycles of running clocks, so both clocks must run for the
whole of either reset. A shorter pulse is not allowed and leaves the block
undefined until a reset of legal length.

Compute reset alone
~~~~~~~~~~~~~~~~~~~

From the moment ``rst_n`` falls, ``tick_ready``, ``reprice_res_ready``,
``reprice_req_valid`` and ``theo_valid`` are forced low, and those ports
accept no transfer in any cycle of the reset. A transfer that completes at
the first ``clk`` edge after ``rst_n`` falls may look accepted to the
neighbour and is discarded. The SRAM contents are kept. The sweeps, the write
pool, the reprice queue, the request register, the underlying table and the
tick values are cleared. A pool entry that drained in the cycle ending at
that edge, or earlier, is still written to both macros of its bank. Every
other accepted result is discarded, so the reprice engine must send again
each result accepted before the reset whose record it needs.

``STATUS.COMPUTE_RESET`` reads 1. A table access during the reset, or one
left incomplete when ``rst_n`` arrives, ends with an ERROR response, while
one that the compute side completed just before can still end OKAY. After
the release ``reprice_res_ready`` can first be high in the cycle that starts
at the third ``clk`` edge after ``rst_n`` rises, and the theo fields read
zero until each lane's first result.

AHB-Lite reset alone
~~~~~~~~~~~~~~~~~~~~

``hreadyout`` is high and ``hresp`` is OKAY at every ``hclk`` edge at which
``hresetn`` is low, the first edge of a power-on reset included, whatever
state the AHB logic's registers power up in. This also holds when
``hresetn`` falls again while a transfer captured after its release is
still held. A table write that the AHB
side starts at the first ``hclk`` edge of the reset is applied whole or not
at all. The compute side drops a half-finished table request, and
a table write that it has already applied stays applied. The compute side,
its table and its sweeps are not reset. A transfer whose address phase is
sampled after ``hresetn`` rises, before the AHB logic leaves reset, is held
with ``hreadyout`` low and then executed, so the first access after the reset
is never lost.

The testbench runs each reset alone and both together in mid-traffic
(tests ``reset_clk``, ``reset_ahb`` and ``reset_both``). Every run judges
``hreadyout`` and ``hresp`` at every ``hclk`` edge with ``hresetn`` low, the
first edge of the run included, and ``reset_ahb`` lets ``hresetn`` fall again
one or two edges after the edge that captures a transfer presented as it
rises. The tests pass on the RTL, and on the synthesized and the final
netlist without delays. The reset-edge test (``make reset-edge``, on the
RTL) drops ``hresetn`` just before the edge at which a table write starts, and lets the
request register and each access field bit take the value of its inputs from
before or after the fall, at random. Over 600 trials the table applies only
the write in flight. The same test powers the AHB side up 45 times, from all
ones and from random register states, with ``hready`` held high or low at the
first edges or following ``hreadyout``, and judges both outputs at every
``hclk`` edge with ``hresetn`` low.

Scan
----

Every flop except the reset synchronizers is a scan flop (``SDFH``) in one of
16 chains, stitched in placement order. Chains 0 to 14 hold the ``clk``
flops, cut into 15 vertical strips of equal count, and chain 15 holds the
``hclk`` flops (Gallatin-TU floorplan, Scan chains). ``SDFH`` has only an
inverted output, so a chain of odd length delivers its data inverted at
``scan_out``.

.. table:: Chains (scan flush of run ``ready-beside-pins``)

   ==============================  =====  ================  ==========
   chains                          clock  flops each        scan_out
   ==============================  =====  ================  ==========
   0, 1, 3, 5, 6, 8, 10, 11, 13    clk    1,169             inverted
   2, 4, 7, 9, 12, 14              clk    1,170             true
   15                              hclk   96                true
   ==============================  =====  ================  ==========

The chains hold 17,637 flops. A full load of the ``clk`` chains takes 1,170
shifts, 11.7 us at 100 MHz.

.. table:: Test inputs by mode

   ======================  ============  ===============
   input                   functional    shift
   ======================  ============  ===============
   ``scan_en``             0             1
   ``test_mode``           0             1
   ``rst_n``, ``hresetn``  by the chip   1
   ``clk``, ``hclk``       889 ps, 2 ns  10 ns (100 MHz)
   ======================  ============  ===============

In shift the tester holds ``scan_en`` high, which selects every flop's scan
input, and ``test_mode`` high, which opens every clock gate. It holds both
resets inactive, because the synchronizer flops are outside the chains. In
use the chip ties or drives ``scan_en`` and ``test_mode`` low. Both are
constant in the functional constraints and have no arcs in the Liberty.

Shift is timed at 100 MHz with the scan ports given 40% of the period. Setup
meets, with 5.51 ns to spare at the scan outputs at SS. Hold does not depend
on the shift clock, and the scan paths meet it in both modes. The worst path
into a scan input holds by 6.5 ps at SS and 7.7 ps at FF. The scan
inputs hold by at least 40.9 ps at SS (``scan_in[4]``) and 9.5 ps at FF
(``scan_in[1]``) against a minimum input
delay of 0. The scan flush shifts a pattern through all 16 chains of the
final netlist and passes, but it simulates without delays. Capture, with
``scan_en`` low and ``test_mode`` high, is not a timed mode, and the project
has no test patterns for the block.

Workload figures
----------------

The sustained workload of the testbench sweeps one underlying of 512 series
with a reprice result offered in every cycle. Its activity gives the power
and the static drop.

.. table:: Workload (bench and sign-off of run ``ready-beside-pins``)

   =================================  ========================  ===============
   figure                             value                     source
   =================================  ========================  ===============
   sweep                              512 series in 256 cycles  bench workload
   results accepted during the sweep  256                       bench workload
   results, series of random banks    256 in each of 8 sweeps   bench workload
   tick to first theo                 15 cycles (at most 16)    bench workload
   power at TT                        132.9 mW                  sign-off power
   of which SRAMs, clock, leakage     52.9, 23.4 and 1.3 mW     sign-off power
   energy of the workload             539.4 nJ in 4,057.8 ns    sign-off power
   16 instances                       2.13 W                    derived
   =================================  ========================  ===============

The bench figures come from the testbench and the RTL of commit 16551b4,
whose RTL is that of commit bba88b1. The workload passes on the final
netlist too, without delays, as do all 24 items of the sign-off gate
simulation. The activity comes from a run without cell delays, so glitch
power is left out. Sign-off takes SRAM power only from the SRAM's Liberty
and the 3 mW per macro of the limits, so the SRAM share and the total are
estimates.

Hand-off views
--------------

The views are written from
the final database of a run (``build/pnr/6_final.odb``) by ``make views``,
into ``build/pnr/views/``. They are build results and are never committed.

Files
~~~~~

.. list-table::
   :header-rows: 1

   * - file
     - view
     - written by
   * - ``gallatin_tu.gds``
     - layout, with the standard cells' layout merged from the PDK
     - ``flow/views_gds.py``, from the GDS of ``make gds``
   * - ``gallatin_tu.lef``
     - abstract: size, pins, and obstructions over every used layer
     - ``flow/views.tcl`` (``write_abstract_lef -bloat_occupied_layers``)
   * - ``gallatin_tu.v``
     - gate-level netlist
     - ``flow/views.tcl``
   * - ``gallatin_tu_ss.spef``, ``gallatin_tu_ff.spef``
     - parasitics at SS and FF
     - ``flow/views.tcl``
   * - ``gallatin_tu_func_ss.lib``, ``_func_ff.lib``, ``_shift_ss.lib``, ``_shift_ff.lib``
     - timing model of each mode at SS and FF, port arcs set to flat timing
     - ``flow/timing_model.tcl``, one session each, then
       ``flow/calibrate_liberty.py``
   * - ``gallatin_tu_func.sdc``, ``gallatin_tu_shift.sdc``
     - constraints of each mode as timed on the final layout
     - ``flow/mode_sdc.tcl``

The PDK has one set of extraction rules, so both SPEF files hold the same
values. The Liberty files are written from the mode's constraints without
the ports' driving cell, which the model would otherwise count into every
arc, and in shift mode with ``test_mode`` free (below). The modes differ at
the ports (in shift mode the scan inputs and outputs carry the chains), so
each has its own Liberty file.

Every view names the commit of the checkout that wrote it and the run. The
run name is the make variable ``RUN_NAME``, which defaults to the commit.
The hand-off views name commit 16551b4 and run ``ready-beside-pins``. The netlist, LEF and SDC carry it in a comment on their first
line, the SPEF in a comment after the ``*SPEF`` line, the Liberty in the
library's ``comment`` attribute, and the GDS in property 1 of the die box on
layer 235/0.

Liberty and flat timing
~~~~~~~~~~~~~~~~~~~~~~~

The Liberty arcs count from the clock ports ``clk`` and ``hclk``. Setup and
hold at an input are the worst, over the registers that the clock captures,
of the data arrival less the capture clock latency plus the register's setup
time (for hold, the latency less the arrival plus the hold time). A
clock-to-output arc is a table over the output load. ``make view-checks``
compares each arc with flat timing of the final netlist and its SPEF at the
same corner and mode, and fails on a difference above 2 ps.

``write_timing_model`` leaves out the on-chip variation of the block's SDC
(5%, and 10% on the SRAM) and the wire of each output net, so the model as
written lies below flat timing in every arc, by 4.1 to 62.7 ps, the most at
SS. Each Liberty view is therefore calibrated. A second session measures
every arc on the final netlist and its SPEF, as the check does, at the
SDC's 10 fF load and with no input slew, and
``flow/calibrate_liberty.py`` sets each setup and hold value to that
measure and moves each clock-to-output table by the difference at 10 fF.
The tables keep the model's slope over the load, and the transition and
clock tree arcs stay as written. The block's arcs thus carry its own
variation, and a top level should not derate them again. Since the check
reads the same measure, a pass shows that every arc was set and that no
flat path lacks an arc (run ``liberty-calibration``), not that the tables
hold away from 10 fF. The four views pass it, with 1,976 values compared in
functional and 1,984 in shift mode.

The timer passes no clock edge through a clock gate whose test enable is
held at 1, so with ``test_mode`` held as in the shift constraints, no path
would start or end at a register behind a gate. The shift model is
therefore written, and measured, with ``test_mode`` free. It then has arcs
at every scan input and clocked output, and also setup and hold arcs at
``test_mode`` itself, which the tester holds at 1 while shifting.

Liberty keeps one clock-to-output value, the latest, so a top level times
hold at the outputs with it, up to 320.8 ps above the earliest flat arrival
at SS (``hrdata[20]`` falling) and 166.3 ps at FF (``tick_ready``
falling). The Liberty ``area`` is the area of the block's cells, not of its
outline (53,082 um2).

SDC
~~~

Port delays count from the mean clock arrival at the registers, so each
``set_input_delay`` and ``set_output_delay`` in the written SDC names a
register's clock pin inside the block as ``-reference_pin``. The SDC therefore
serves flat timing of the top with the block's netlist. A top that uses the
Liberty model counts the port budgets from the clock ports instead, as the
model's arcs do.

Layout
~~~~~~

The PDK has no layout of ``fakeram_256x128``, so the GDS defines no
structure of that name. Its 8 references to ``fakeram_256x128`` must be
resolved from the memory's own GDS. The GDS also carries the five placement
blockages of the DEF, the four soft ones and the hard one, as 5 shapes on
layer 31/0, which is no layer of the PDK's map. The LEF check passes, so the
LEF and the GDS agree: the size is the die, 281.664 x 188.460 um, every LEF
pin has its pin shape and label in the GDS, and the obstructions on M1 to M7
cover every shape of M1 to M7 and of the vias V0 to V6.

Model limits
------------

- The SRAM ``fakeram_256x128`` has only a typical Liberty view, which every
  corner reads with 10% derate each way. Every timing figure through an
  SRAM, the block Liberty's arcs that pass through one, the SRAM power and
  the static drop are therefore estimates.
- The kit has one set of extraction rules, so the SS and FF SPEF hold the
  same values and wire RC does not move with the corner.
- The Liberty models equal flat timing only at the SDC's load and with no
  input slew, keep one clock-to-output value for hold, and carry no power,
  no supply pins and no limits on pin slew or load.
- The LEF carries no antenna data. The kit has
  no antenna rules, so no antenna check has been made on the block.
- The kit ships no layout of ``fakeram_256x128``, so the GDS only references
  the eight SRAMs, without a structure of that name, and they are black boxes
  for DRC and LVS. No metal fill is added.
- The sign-off DRC ran the deck on 111 of the die's 551 windows, and left
  61,463 markers in 18 rules that stock blocks also break. ASAP7 has no LVS
  deck, so LVS traced the metal and vias to the cells' pins and extracted no
  device.

Open items
----------

The following misses of run ``ready-beside-pins`` stand in
``signoff/pending`` and are carried by the hand-off views:

- Setup at SS misses on the result series bit 1 input. ``reprice_res_series[1]``
  reaches lane 0's and lane 1's bit 1 compares through 225 ps of buffered
  wire. At SS, 19 of 36,564 endpoints miss setup, by 213 ps in all: 15 of
  the 16 registers that the two compares feed (-28.7 to -5.7 ps), three of
  the arbiter's result compare registers of bit 1 (-11.1 to -3.5 ps) and
  one of bit 5 (-1.0 ps). A chip that uses this block must
  deliver those inputs 28.7 ps earlier than the 485 ps budget at SS, or
  accept the miss. Every other input and output meets its budget, and
  ``reprice_res_ready`` meets by 95.2 ps at SS.
- The clock report puts the ``clk`` port registers from -13.8 to +33.3 ps
  around the mean arrival at SS, against 30 ps. The latest is
  ``rotator.lane[1].slice[7].same[1]_reg``, which the late ECO stage gives
  a later clock for its setup. At FF they lie from -18.1 to +8.6 ps, and
  sign-off's own port skew check puts them within 33.3 ps at SS, against
  its 44.45 ps, and passes.
- Two SRAMs lie outside their clock lead windows at SS and one at FF.

  .. table:: SRAMs outside their lead windows (ps)

     ======  ======  =============  ==============  ==============
     corner  bank    SRAM bits      lead            window
     ======  ======  =============  ==============  ==============
     SS      0       255:128        213.5 to 293.0  197.8 to 283.1
     SS      1       255:128        229.2 to 336.3  226.8 to 332.0
     FF      2       255:128        31.6 to 80.6    33.3 to 184.9
     ======  ======  =============  ==============  ==============

  The windows are those held in ``scripts/sram_lead_window.tcl``, derived
  on the routed design of run ``full-pass-reroute``, and are estimates on
  the SRAM's typical-only Liberty. Sign-off's timing of this database finds no SRAM path among its misses. The least read data setup is 53.8 ps (bank 2's first SRAM) and the least read hold 18.5 ps (bank 0's second), both at SS, and input hold has at least 8.7 ps at FF (bank 1's first). ``make sram-slack`` was
  not run on this database.
- The crossing check fails at the AHB reset synchronizer. Its first stage
  (``fabric_reset.first``) feeds the second stage and also the OR2x2 ahead
  of the output buffer of ``hreadyout``, so ``hreadyout`` can be unresolved
  for one ``hclk`` cycle when ``hresetn`` rises inside that stage's
  recovery window. AHB-Lite releases the reset after a rising ``hclk``
  edge, which leaves the stage most of the 2.0 ns cycle, but no test covers
  a release near the edge.

The other row concerns how the block is built (lane fences). Setup meets
at TT (+42.5 ps) and FF (+81.7 ps) and in shift mode, and hold meets in
every mode and corner (+6.2 ps at FF, +6.5 ps at SS and +6.1 ps at TT). No
pin exceeds a slew or capacitance limit (neither the Liberty nor the SDC
limits fanout), and every port reaches its logic through a buffer. DRC,
LVS, static drop, power, equivalence, gate simulation, clocks and routing
pass, and the frozen check finds the ports, pins, pin order and outline of
the final database unchanged from the late ECO stage's start. Neither
detailed route left a marker, and the routing check finds none.

The sign-off run recorded SIGNOFF OPEN, with 27 checks passing and the
crossing and slack checks open under their pending rows. The antenna,
rebuilt, levels, faults and record checks do not apply to the block. Of
the project's checks, the clock report fails at SS on the port register and
the two SRAMs and at FF on one SRAM. The scan flush, the reset simulation
of the synthesized and the final netlist, the SLVT share (8.5% of cells
against at most 32%), the four Liberty views and the LEF pass.
