place-freeze
============

The RTL of commit 5ef79f9, with the issue pipeline's and the queue's third
timing round, the second reset synchronizer for the east ports and the
open-band floorplan, was synthesized and placed on the trial core of
270 x 180 um (``make place``, four threads). Timing is at SS with 5%
derates, 27 ps setup uncertainty, placement parasitics and ideal clocks.

Synthesis gave 128,527 cells, 17,642 flops and 17,718 um2 of standard
cells (8.6% SLVT); the standard cells fill 51.5% of the core left by the
macros before repair::

   place        slow_setup -59.3 ps -1.5 ns slow_hold 11.1 ps 0.0 ns fast_setup 178.3 ps 0.0 ns fast_hold -12.1 ps -6.0 ns

.. list-table:: Worst setup slack (ps)
   :header-rows: 1

   * - endpoint group
     - place-integrated (dca863c)
     - this run
   * - queue
     - -406.3
     - -19.7
   * - rotator
     - -262.6
     - -43.5
   * - arbiter
     - -242.7
     - -29.9
   * - sequencer
     - -232.3
     - -59.3 (bank reader), -57.2 (sweep request)
   * - bank write data
     - -197.8
     - better than -12
   * - lanes
     - -40.3
     - better than -12
   * - output ports (``reprice_req_*``, ``reprice_res_ready``, ``theo_*``)
     - -199 (``reprice_req_*``)
     - met
   * - design WNS / TNS
     - -406.3 / -175.0 ns
     - -59.3 / -1.5 ns

The design misses the milestone's 45 ps by 14 ps, in 58 endpoints of the
sequencer and the rotator's bank select. The sequencer's cells spread from
the west margin, where the table and the tick intake stand, to the strip,
and the worst paths carry about 150 to 200 ps of wire on each side of the
grant. SLVT share on the placed design: 9.1% of cells, 5.2% of area
(``scripts/slvt_share.tcl``).

.. image:: place-freeze.png

Cells are coloured by unit: lanes red and orange, queue green, arbiter
cyan, banks violet, rotator blue, sequencer olive, intake and table brown,
AHB side pink.

Mutants on this RTL (``signoff run --only mutants``): PASS with five
survivors in the new draw, 96, 102, 107, 108 and 109. 102 and 107 are the
earlier 104 and 109, and 96 and 109 are lane clock-gate reset terms of the
same kind as the earlier 96; 108 (a start follower bit of sweep 6 stuck at
1) is new and has no test yet.

A later case in ``test=sweep`` (a tick that reaches the intake register in
the cycle its sweep grants its last series, which restarts the sweep at
base) kills 108; four survivors remain.

Frozen outline
--------------

``scripts/frozen_outline.tcl`` on this placement gives the core that holds
its 19,552 um2 of placed standard cells at 48% of the area left by the
macros, as a 3:2 rectangle on whole sites and rows: 279.504 x 186.300 um,
in a die of 281.664 x 188.460 um (die_area_um2 53,082). The same netlist
placed at that core (``PNR_CORE_WIDTH`` and ``PNR_CORE_HEIGHT`` in
``mk/pnr.mk``) is legal and passes the floorplan check with 0 failures
(utilization 47.9%, 19,548 um2 of cells in 40,836 um2, outline ratio 1.500,
16 chains of 17,636 scan flops)::

   place        slow_setup -67.5 ps -1.7 ns

Routed globally on eight threads with 15 rip-up rounds, before any clock
tree, the placement at the frozen outline leaves 4 of overflow, on two
vertical gcell edges (M5 and M7), in 1.68 m of wire::

   M2             1052108        571383           54.31%             0 /  0 /  0
   M4             1110034        464386           41.84%             0 /  0 /  0
   M6              863413        269263           31.19%             0 /  0 /  0
   Total          6519598       2422311           37.15%             0 /  2 /  4

At the trial core the same rounds left 6,153 on the previous RTL
(``floorplan-open-band``). The frozen outline is routable at global route
within those 4 edges; the clock tree's nets and buffers were not in this
route.

Clock tree at the frozen outline
--------------------------------

The clock tree stage of commit 0a25000 was run on this placement
(``make cts``, four threads, 4_cts.odb saved at the end of the session).
After the tree and the balancing (254 delay buffers for gated groups and
leaves, 109 for port registers), before repair::

   tree         slow_setup -160.8 ps -19.9 ns slow_hold -60.9 ps -29.5 ns fast_setup 42.0 ps 0.0 ns fast_hold -61.6 ps -53.4 ns
   [WARNING FLW-0031] bank\[3\].store.sram1.macro leads its registers by 96.1 to 129.0 ps at SS and 22.9 ps at FF

and after setup and hold repair at both corners::

   cts          slow_setup -118.7 ps -2.1 ns slow_hold 5.1 ps 0.0 ns fast_setup 47.9 ps 0.0 ns fast_hold 2.3 ps 0.0 ns

Seven SRAMs were reported outside their window after the tree; at FF bank
2's second and bank 3's two macros led by only 28.8, 39.2 and 22.9 ps
against 40, and hold repair covered their inputs with the rest (9,294 hold buffers; the stage took 3,080 s). ``scripts/clock_report.tcl``
was not run on this database, so its skew and port-register figures are
not known.

Not run on this commit at either outline: the clock tree, routing, hold with a
built tree, DRC.
