ahb-port-buffer
===============

This run repeats the late ECO stage (``flow/late_eco.tcl``, commit
364a1e2) on the routed database of run ``full-pass-ahb-ready``, with three
changes against run ``ahb-reset-eco``, then finishes the design and signs
it off. It ran on a copy of the build folder of run ``ahb-reset-eco``
(twelve threads), whose stages before the late ECO stage are those of run
``full-pass-ahb-ready``; no input of those stages changed, and their
content stamps matched.

What changed
------------

Sign-off of run ``ahb-reset-eco`` failed three checks on the stage's own
work and left one setup miss beside it:

- electrical: ``1 ports meet logic with no buffer or pad between:
  hreadyout``. The stage had put the AHB reset term's OR2 in place of the
  port's output buffer ``output947``.
- frozen: Yosys refused the netlist written from the start database
  ``5_eco.odb`` (``Cannot add cell `\clock_port_delay11217' because a signal
  with the same name was already created``).
- slack: -0.3 ps at SS on ``arbiter.bank_data[1].slice[4].chosen[7]_reg``
  from ``arbiter.same_bit[3]_reg``, +0.2 ps before the stage.
- crossings: the first stage of the AHB reset synchronizer feeds
  ``hreadyout``. This is the term itself, and it stays (below).

The stage now places an OR2x2 (``hreadyout_reset_term``) of the buffer's
input (``net946``) and the first stage's output (``fabric_reset.held``)
beside the buffer and lets it drive the buffer, which stays the only cell
on the port's net. It saves its start, with the 1,439 nets that bore a
cell's name renamed apart, as ``5_eco_named.odb``, and the frozen check
starts from that database. Cells on setup paths within 3 ps of failing at
SS on the ECO stage's extraction move to SLVT (21 cells, none restored for
hold), besides the 9 cells within 10 ps on result input paths.

The first complete route with these changes (commit a888092) ended at
-0.6 ps at SS in the finishing stage, on a result input::

   arbiter.same_bit[69]_reg/D (SDFHx1_ASAP7_75t_L) 1333.2 1333.7   -0.6 (VIOLATED)

Every cell of that path was SLVT already, and its last two wires carried
65.3 and 107.7 ps. The register's own paths kept +62.3 ps and its input
+46.8 ps of hold at FF, and its clock pin hangs from three BUFx2 delay
buffers of the repair stage. The stage of commit 364a1e2 therefore moves
those delay buffers from LVT to RVT for every result input register within
5 ps of failing after its other changes, and takes them back where the
register's own paths keep less than 10 ps of setup at SS or its data input
less than 12 ps of hold at FF. The footprints and wires stay. Two
registers take the later clock::

   [INFO FLW-0109] arbiter.same_bit[69]_reg takes its clock later through 3 RVT delay buffers, setup 16.6 ps
   [INFO FLW-0108] arbiter.same_bit[6]_reg keeps its clock
   [INFO FLW-0109] arbiter.ready_q_reg takes its clock later through 3 RVT delay buffers, setup 20.3 ps

The test of hold covers the data input only. ``arbiter.ready_q_reg``'s
scan input is now the least hold slack at FF (+10.3 ps in the finishing
stage, against the 12 ps that the stage asks of the data input).

Routing and finishing
---------------------

The detailed router kept every unchanged route and left 883 violations
after its first pass, then 76, 37, 2 and none, in 8.9 minutes with a peak
of 32.8 GB. The stage took 1,112 s and the finishing stage 548 s. The
finishing stage's extraction gives:

.. table:: Finishing stage, extracted

   =========================  ==================  =================
   figure                     ahb-reset-eco       ahb-port-buffer
   =========================  ==================  =================
   worst setup at SS          -0.3 ps             +4.2 ps
   ``same_bit[69]`` at SS     +0.4 ps             over +5.5 ps
   hold at FF                 +12.4 ps            +10.3 ps
   =========================  ==================  =================

Sign-off
--------

In a clean clone of commit 7de6914 (which changes no flow input after
364a1e2) on the same build folder, ``make views RUN_NAME=ahb-port-buffer``
and the two commands of ``make signoff`` ran: ``signoff run
signoff/gallatin_tu.toml --out build/signoff_full --record`` beside the
views (5,255 s, 19:22 to 20:50 by the machine's clock), then ``make -k
project-checks`` on the finished views. ``runs/signoff.csv`` was renewed
by ``--record``::

   SIGNOFF OPEN gallatin_tu (not signed off): 28 passed; open: crossings; not applicable: antenna, rebuilt, levels, faults, record

- slack: setup +4.2 ps at SS (``arbiter.same_bit[6]_reg`` from
  ``reprice_res_series[6]``), +50.4 ps at TT, +68.1 ps at FF; hold
  +10.3 ps at FF (``arbiter.ready_q_reg/SI``), +16.7 ps at SS, +19.5 ps at
  TT; the table crossing +5.0 ps at SS in both modes. Port groups at SS
  (``scripts/port_slack.py``): reprice result inputs +4.2 ps,
  ``reprice_res_ready`` +23.4 ps, ``reprice_req_ready`` +18.3 ps, theo
  outputs +65.3 ps.
- electrical: ``0 ports meet logic with no buffer or pad between``; worst
  slew 309.9 ps against 320 at SS.
- frozen: ports, pins, pin order and outline unchanged against
  ``5_eco_named.odb``; 4 cells added, 43 resized, 8 moved, 133 nets
  rerouted.
- crossings: open on its pending row, ``hresetn to fabric_reset.first:
  stage 1 of 2 (fabric_reset.first) must feed one flip-flop of its own
  clock and nothing else, and feeds fabric_reset.second, hreadyout``.
- clocks: port skew at SS 32.3 ps against 44.45 (``arbiter.ready_q_reg``),
  clock slew 46.5 ps at TT.
- routing (no open, short or rule violation), DRC, LVS, IR drop (1.22% on
  VDD, 1.16% on VSS, at ``delaybuf_20_clk``), power (133.9 mW),
  equivalence, the RTL check, gate simulation (24 of 24), structure, size,
  goals, coverage and mutants pass.

Project checks: scan flush (16 chains), four-state reset on the
synthesized and the final netlist, SLVT share (8.3% of cells, 5.1% of
area), the four Liberty views against flat timing and the LEF against the
GDS pass. The clock report passes at FF and fails at SS on five items: the
same four SRAM lead windows as runs ``full-pass-ahb-ready`` and
``ahb-reset-eco``, and ``arbiter.ready_q_reg`` at +32.3 ps from the mean
clock arrival, against the specification's 30 ps for port registers::

   clk   port registers   737  from   -11.9 to   +32.3 around the mean  worst arbiter.ready_q_reg/CLK  FAIL (within 30)

Its three RVT delay buffers made it the latest port register; the stage's
choice looked at its setup, hold and own paths and not at its place
around the mean. ``make sram-slack`` was not run on this database.

.. table:: Against run ``ahb-reset-eco`` (sign-off, SS unless named)

   ======================================  ====================  ================
   figure                                  ahb-reset-eco         ahb-port-buffer
   ======================================  ====================  ================
   worst setup                             -0.3 ps (1)           +4.2 ps
   reprice result inputs                   +0.8 ps               +4.2 ps
   ``reprice_res_ready``                   +23.2 ps              +23.4 ps
   hold at FF                              +10.8 ps              +10.3 ps
   router markers                          0                     0
   static drop, worst rail                 1.22%                 1.22%
   clk port registers around the mean      -12.0 to +23.4 ps     -11.9 to +32.3 ps
   SRAMs outside their windows             4                     4
   electrical, frozen                      fail                  pass
   crossings                               fail                  open (pending)
   ======================================  ====================  ================

Not checked: a release of ``hresetn`` near an ``hclk`` edge against the
first stage's term (no test, and the crossings check fails on the
structure); the stage's repair on any other layout.
