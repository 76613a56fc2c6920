full-pass-repair
================

The RTL of commit 5453b60, whose result input register loads in every
cycle instead of behind a clock gate, was taken from synthesis to GDS at the
frozen outline with the flow of commit 7bc60bd, which repairs setup on
every failing endpoint after placement, after the tree and on the global
route, and with the new ECO stage (``make eco``), which moves data cells of
failing paths to SLVT on the routed database's extracted parasitics.
Synthesis gave 128,521 cells, 17,642 flops, 119 clock gates and 17,716 um2
of standard cells (one gate fewer than the frozen RTL).

Stage times: synthesis 127 s, placement 411 s, clock tree 2,173 s on four
threads; global route 709 s and its repair 1,083 s, detailed routing 6,712 s
(23 iterations to no violation, 28.2 GB peak) on eight; ECO 424 s,
finishing 589 s, views 151 s.

Cause and fix
-------------

Run ``full-pass-clock-first`` missed setup by 393.8 ps on 700 endpoints.
Its worst endpoint was the result input register's clock gate, whose
enable is ``reprice_res_valid`` and whose clock leads the 266 gated
registers by their branch of the tree. Most of the other misses were paths
that repair never reached: placement, the tree and the global route each
repaired only the worst 5% of the failing endpoints, with at most three
passes, a bound set when placed slack was several hundred picoseconds.
One of them is typical, an SRAM output that ran 300 um across the die to
the rotator without a buffer::

   2  101.5016  51.4997  239.8000  730.9288 v bank[3].store.sram0.macro/rd_out[125] (fakeram_256x128)
                68.6663  771.2048 1502.1335 v _208049_/C1 (AO222x2_ASAP7_75t_SL)

The result input register now loads in every cycle, since every reader is
qualified by the result accepted in the cycle before, and repair takes every
failing endpoint at each stage. The ECO stage then moves the data cells of
the paths that still fail on the routed parasitics from LVT or RVT to SLVT,
which keeps every footprint and wire.

.. list-table:: Flow's own timing at each stage, SS setup and FF hold (ps, TNS in ns)
   :header-rows: 1

   * - stage
     - full-pass-clock-first
     - this run
   * - placed
     - -29.3 (-0.2) / -12.4
     - -28.6 (-0.1) / -12.2
   * - clock tree, repaired
     - -237.8 (-4.3) / +3.2
     - -101.0 (-0.1) / +0.1
   * - global route, before repair
     - -558.9 (-52.0) / -15.1
     - -352.4 (-42.5) / -7.0
   * - global route, repaired
     - -388.9 (-17.3) / +5.0
     - -92.5 (-0.7) / +0.9
   * - routed, extracted
     - -393.8 (-40.6) / -34.5
     - -125.3 (-9.5) / -22.7
   * - after the ECO
     - (no ECO stage)
     - -96.8 (-1.9) / -22.7

Repair after the tree resized 1,009 cells, added 58 buffers and 9,897 hold
buffers; on the global route it resized 410 cells, added 1,296 slew and
load buffers and 815 hold buffers. The global route had no overflow.
Detailed routing ended with no violation after 23 iterations, with 1.499 m
of wire and 1.96 million vias. The ECO stage swapped 852, 44, 3 and 1
cells in its four rounds and restored one for hold; 899 cells stay at SLVT.

The worst endpoints on the final database are the rotator's capture
registers fed from the SRAMs (-96.8 ps) and the enable of pool entry 6's
clock gate (-78.0 ps). Hold at FF misses on scan inputs of the rotator's
capture registers (-22.7 ps), where the chain comes from a register on the
ungated tree and the capture gate's branch clocks 79 ps later::

   0.2948 ^ rotator.lane[0].slice[7].same[8]_reg/CLK (SDFHx1_ASAP7_75t_L)
   0.3740 ^ rotator.cap_record[38]_reg/CLK (SDFHx1_ASAP7_75t_L)
  -0.0227   slack (VIOLATED)

.. image:: full-pass-repair.png

Sign-off
--------

The sign-off command ran on commit cca5d77 in four concurrent groups of
checks, each with its own output folder, which together cover every check.
A complete run with ``--record`` was started on the first finish and
stopped once its DRC had shown the lost patches (below); it was not run
again, so ``runs/signoff.csv`` still holds the figures of
``full-pass-frozen``.

.. list-table:: Against run ``full-pass-clock-first``
   :header-rows: 1

   * - figure
     - full-pass-clock-first
     - this run
   * - setup, func, SS
     - -393.8 ps, 700 endpoints, TNS -40.6 ns
     - -96.8 ps, 79 endpoints, TNS -1.74 ns
   * - setup, func, TT / FF
     - -258.9 / -215.4 ps (105 / 11)
     - -40.2 / -12.2 ps (9 / 5)
   * - setup, shift, SS (table crossing)
     - -80.0 ps
     - met
   * - output budgets at SS
     - one reprice request output -14.9 ps (flow's timing)
     - ``reprice_res_ready`` -53.1 ps, the rest met (theo +0.0 ps)
   * - hold, SS / TT / FF
     - -10.4 / -13.8 / -34.5 ps (7 / 136 / 978)
     - -8.5 / -17.5 / -22.7 ps (17 / 56 / 453)
   * - clk port registers from the mean (sign-off, 44.45 ps)
     - 50.4 ps at SS, 4 of 767
     - met
   * - clock slew (60 ps)
     - 48.0 ps, met
     - 92.9 ps at TT on 21 pins (met at SS and FF)
   * - slew over 320 ps, SS / TT / FF
     - 489 / 8 / 8 pins
     - 502 / 33 / 33 pins (worst 538.1 ps)
   * - clk skew, project's clock report, SS / FF
     - 157.8 / 126.0 ps
     - 114.6 / 88.6 ps
   * - clk port registers, project's report (30 ps)
     - -28.8 to +39.4 ps at SS
     - -13.1 to +14.1 ps at SS, -14.5 to +8.5 at FF (pass)
   * - SRAM clock lead at SS (60 to 100 ps) / FF (40 ps)
     - 57.4 to 131.3 ps, 7 of 8 outside / 2 below
     - 58.6 to 126.7 ps, 5 of 8 outside / 2 below (34.1, 39.6 ps)
   * - routing
     - 1 violation, 1.47 m
     - 0 violations, 1.50 m
   * - DRC / LVS
     - pass / pass
     - pass / pass
   * - IR drop VDD / VSS
     - 1.18% / 1.33%
     - 0.75% / 0.73%
   * - power on the workload
     - 129.0 mW
     - 129.7 mW
   * - cell area, cells
     - 21,552 um2, 151,761
     - 21,557 um2, 151,241

Verdicts: lock, size, design, bench, coverage, mutants (the same three
survivors), goals, record, structure, equiv, rtl, crossings, gatesim (24
runs on both netlists), power, ir, placement, macros, grid, lvs, drc,
parasitics and corners pass; routing passes once its pending row for the
old spacing violation is removed (the run failed only on that row, since
nothing failed under it); slack and electrical read OPEN on their rows in
``signoff/pending``, and so does clocks, on the clock slew at TT; antenna, frozen, rebuilt, levels and
faults have nothing to judge. The project's checks on the final database:
the scan flush passes on 16 chains, the four-state reset passes on both
netlists, SLVT is 9.1% of cells (5.7% of area), and the clock report fails
on the SRAM leads only.

ECO trials
----------

Two ECO rounds with an incremental detailed route were tried on the routed
database of ``full-pass-clock-first`` and stopped. With sizing, hold
buffers (380) and slew buffers, and the wires of 4,883 touched nets
destroyed, detailed routing assigned tracks to every net again, since every
net kept its guides, and counted 2,979,725 violations halfway through its
first iteration at 37.8 GB. With the guides of untouched nets removed, it
assigned tracks to 383 wires only, but stopped with ``DRT-1231`` (pin
``arbiter.pool_record[1198]_reg/SE`` without an access point) on an
untouched net that a worker had to rip up. The stage therefore keeps to
threshold-voltage swaps. Sizing and hold buffers after routing stay open.

The first ECO stage saved the database after ``extract_parasitics``, which
re-encodes every routed wire and drops the detailed router's patches: its
final DEF held 4 of the routed one's 284,253 patches, and the
sign-off DRC counted 30,322 V1 enclosure and 4,301 M3 corner-spacing
markers, with 19 shapes of the database missing from the GDS. The stage now
chooses the swaps in one session and applies them to the routed database in
a second (``flow/eco_apply.tcl``).
