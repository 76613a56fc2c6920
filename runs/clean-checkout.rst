clean-checkout
==============

This run builds the design from a clean checkout with an empty build
folder, as ``make signoff`` does, to test the layout stages after
placement, which CI does not reach.

Cause and fix
-------------

Builds of commit f805ca7 from a clean checkout on two other machines
stopped in the late ECO stage's detailed route. Their log, read here and
not repeated on this machine, ends::

   [ERROR DRT-1231] Pin lane\[0\].present.datapath.l5_theo_rows\[400\]_reg/SE does not have access point
   [ERROR DRT-1231] Pin lane\[0\].present.datapath.l2_coefficients\[88\]_reg/SE does not have access point
   [ERROR DRT-1231] Pin lane\[1\].present.datapath.l7_theo_sum\[58\]_reg/SE does not have access point
   ...
   Error: late_eco.tcl, 401 DRT-1231

At that commit the late ECO stage made its new, grown and moved cells on
the routed database and routed the changed nets among the kept routes.
The repair stage's trials had stopped the same way whenever a detailed
router worker ripped up a routed net whose pin then had no access point
(``runs/full-pass-repair.rst``, ``runs/eco-hold-buffers.rst``), and
whether a worker meets such a net depends on the layout, which a new
synthesis changes (README, open items). The handed-off database of run
``ahb-port-skew`` had been built on one build folder carried across
commits, and its late ECO route went through.

Commit 002304f moves the changes of cells and connections (the AHB reset
term's OR2, the cloned compare, the moved ready register with its buffers
and larger clock delay buffer, and the result input buffers grown to
BUFx12f) into the netlist ECO stage (``flow/netlist_eco.tcl``), on the
repair stage's database, whose signal wires are removed; the second
detailed route then lays every net. The late ECO stage keeps only its
threshold voltage swaps, which keep every wire, and runs no detailed route.
The only detailed routes of the flow now start from guides with no signal
wire in the database.

The run
-------

In a clean clone of f805ca7 with ``build/`` linked to an empty folder,
``make late-eco`` ran on twelve routing threads through the first detailed
route; that make was stopped during the route, which went on to its end.
The clone was then moved to commit 002304f, whose inputs to every stage up
to the first detailed route are those of f805ca7, so ``make gds`` took the
stages done by their content stamps and ran the repair stage onwards.

.. list-table:: Stages (flow figures, SS setup and FF hold on the stage's own parasitics)
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis of the layout's netlist
     - 82 s
     - 128,542 cells, 17,643 flops
   * - placement
     - 319 s
     - setup -7.0 ps (estimated wires)
   * - clock tree
     - 1,283 s
     - 2,586 hold buffers
   * - global route with repair
     - 773 + 554 s
     - setup -20.8 ps, hold +5.0 ps
   * - first detailed route
     - 48 min of routing (26.0 GB peak)
     - violations 87,071 after the first pass, 0 after the 17th
   * - repair stage
     - 931 s
     - setup -0.5 ps, hold +16.0 ps (8,966 hold buffers in all)
   * - netlist ECO stage
     - 83 s
     - 12 cells new, resized or moved; the changes as in run
       ``ahb-reset-eco`` (compare ``_209200_`` cloned for 6 registers)
   * - second detailed route
     - 2,977 s (26.6 GB peak)
     - violations 90,016 after the first pass, 0 after the 13th
   * - ECO stage
     - 361 + 14 s
     - extracted -61.8 ps, after 112 SLVT swaps -21.6 ps; hold +9.5 ps
   * - late ECO stage
     - 312 s
     - 29 cells on result input paths and 36 within 3 ps to SLVT;
       ``arbiter.ready_q_reg`` through 1 of 1 delay buffers at RVT, setup
       -9.5 to -3.8 ps
   * - finishing and GDS
     - 533 s
     - setup -21.6 ps at SS, hold +9.5 ps at FF, +15.0 ps at SS

The flow's final timing at SS misses on four endpoints::

   arbiter.entry[7].gate.latch/ENA (ICGx1_ASAP7_75t_L) 1293.7 1315.4  -21.6 (VIOLATED)
   reprice_res_ready (output)            975.9  982.3   -6.5 (VIOLATED)
   arbiter.ready_q_reg/D (SDFHx1_ASAP7_75t_L) 1365.6 1369.4   -3.8 (VIOLATED)
   arbiter.entry[4].gate.latch/ENA (ICGx1_ASAP7_75t_L) 1277.9 1280.7   -2.8 (VIOLATED)

The worst is the enable of a write pool entry's clock gate, which neither
ECO stage swaps, since both leave cells on clock nets alone. The layout
differs from that of run ``full-pass-ahb-ready`` from synthesis on (the
repair stage's estimate was -0.5 ps here against -19.4 ps there), and the
result input repair of the netlist ECO stage was drawn for that layout.

.. figure:: clean-checkout.png

   Routed design of this run after the late ECO stage, before fill, drawn
   by the commands of ``make route-picture``, coloured as in the README.

Sign-off
--------

In the same clone, at commit 002304f, ``make views RUN_NAME=clean-checkout``
(2,667 s) and ``signoff run signoff/gallatin_tu.toml --record`` ran side
by side on the finished database, and ``make -k view-checks`` after the
views. The other project checks (scan flush, four-state reset on both
netlists, SLVT share, clock report) ran in a second clean clone of 002304f
on a copy of the finished build folder (605 s). CI of 0b4834f ran beside
them on four cores. The sign-off run ended with::

   SIGNOFF FAIL gallatin_tu (not signed off): 27 passed; failed: slack; open: crossings; not applicable: antenna, rebuilt, levels, faults, record

   FAIL  slack        40 of 42 items passed, 1921 s
           fail setup/func/SS: -0.021608 ns (at least 0), arbiter.pool_valid[5]_reg/QN to arbiter.entry[7].gate.latch/ENA; 3 of 36564 endpoints miss, by 0.02814 ns in all
           fail output_setup/func/SS: -0.006593 ns (at least 0), arbiter.reprice_res_ready_reg/QN to reprice_res_ready; 1 of 197 endpoints miss, by 0.006593 ns in all

The two slack items had no pending row in that checkout; commit 06803d1
adds them, and ``signoff run --only slack`` in the clone moved to that
commit read ``OPEN  slack`` on the same database (1,338 s). Crossings is open on its row (the AHB reset synchronizer's
first stage feeds ``hreadyout``). Every other check passes: lock, size,
structure, design, bench, coverage (100% of lines and branches), equiv,
mutants, frozen (from ``5_eco_named.odb``; the late ECO stage changes only
threshold voltages), gatesim (24 of 24), rtl, DRC, placement, parasitics,
electrical, corners, LVS, power (133.1 mW at TT on the workload, 53.0 mW
of it the SRAMs, 23.4 mW the clock, 1.3 mW leakage), grid, clocks (port
registers within 23.9 ps, 44.45 allowed; clock slew 45.9 ps at TT),
exceptions, constrained, SDC, IR drop (1.09% on VSS, 7.60 mV at
``clock_setup_delay11714``; 1.04% on VDD), macros, routing and goals.

.. list-table:: Worst slack by mode and corner (sign-off)
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - -21.6 ps
     - +61.1 ps
     - +94.4 ps
     - +15.0 ps
     - +18.9 ps
     - +9.5 ps
   * - shift
     - +20.4 ps
     - +296.1 ps
     - +432.7 ps
     - +15.0 ps
     - +18.9 ps
     - +9.5 ps

Project checks: the scan flush passes (16 chains, 15 of 1,169 or 1,170
flops on ``clk`` and one of 96 on ``hclk``); the four-state reset passes on
the synthesized and the final netlist (666 samples each); SLVT share 8.5%
of cells (5.3% of area); the four Liberty views match flat timing within
2 ps (0.00 ps worst, over 1,976 values in functional and 1,984 in shift
mode), and the LEF matches the GDS. The clock report passes at FF and
fails at SS on two SRAM lead windows::

   clk   port registers   737  from    -9.3 to   +23.9 around the mean  worst arbiter.reprice_res_ready_reg/CLK  pass (within 30)
   bank[0].store.sram1.macro    clock  272.6  launch 138 registers  522.7 to  585.0  lead 250.1 to 312.4  window 197.8 to 283.1  FAIL
   bank[1].store.sram1.macro    clock  270.0  launch 138 registers  522.2 to  609.4  lead 252.1 to 339.3  window 226.8 to 332.0  FAIL
   clock report FAILED at slow: 2 items

At FF the port registers lie within -15.7 and +9.7 ps of the mean.
