ahb-port-skew
=============

This run repeats the late ECO stage of run ``ahb-port-buffer`` with one
change (commit 00502dd) and signs the result off. It ran on a copy of that
run's build folder, so every stage before the late ECO stage is that of
run ``full-pass-ahb-ready``.

Cause and fix
-------------

The clock report of run ``ahb-port-buffer`` failed at SS on a port
register that the late ECO stage itself had moved::

   clk   port registers   737  from   -11.9 to   +32.3 around the mean  worst arbiter.ready_q_reg/CLK  FAIL (within 30)

The stage had taken every result input register within 5 ps of failing
and moved all three BUFx2 delay buffers on its clock pin to RVT. For
``arbiter.ready_q_reg``, which had +4.3 ps, that added 16 ps and made it
the latest port register, 2.3 ps over the specification's 30 ps. The stage
now takes only registers within 3 ps of failing and moves their delay
buffers one at a time, from the register up, until the input has 8 ps of
setup::

   [INFO FLW-0109] arbiter.same_bit[69]_reg takes its clock later through 2 of 3 delay buffers at RVT, setup 0.9 to 11.0 ps
   [INFO FLW-0107] 1 result input registers take their clocks later

The other changes of the stage are those of run ``ahb-port-buffer``, and
the router repeated its passes exactly (883, 76, 37, 2 and 0 violations;
10.0 minutes, 32.8 GB at the peak). The stage took 1,265 s and the
finishing stage 654 s, beside the project checks of run
``ahb-port-buffer``. The finishing stage's extraction gives +4.2 ps of
setup at SS (``arbiter.same_bit[6]_reg``, as before) and +12.4 ps of hold
at FF (was +10.3 ps at ``arbiter.ready_q_reg``'s scan input).

Sign-off
--------

In a clean clone of commit 00502dd on the same build folder,
``make views RUN_NAME=ahb-port-skew`` and ``signoff run
signoff/gallatin_tu.toml --out build/signoff_full --record`` ran side by
side (5,552 s, 21:32 to 23:05 by the machine's clock), and ``make -k
view-checks VIEW_COMMIT=00502dd RUN_NAME=ahb-port-skew`` after the views.
The other project checks (scan flush, four-state reset, SLVT share, clock
report) ran in a second clean clone of 00502dd on a copy of the finished
build folder. ``runs/signoff.csv`` was renewed by ``--record``::

   SIGNOFF OPEN gallatin_tu (not signed off): 28 passed; open: crossings; not applicable: antenna, rebuilt, levels, faults, record

- slack: setup +3.6 ps at SS (``arbiter.same_bit[6]_reg`` from
  ``reprice_res_series[6]``), +50.4 ps at TT, +68.1 ps at FF; hold
  +10.8 ps at FF, +16.1 ps at SS, +19.4 ps at TT. The reprice result inputs
  keep 3.6 ps at SS and ``reprice_res_ready`` 24.0 ps
  (``scripts/port_slack.py``). The 0.6 ps lost at SS against run
  ``ahb-port-buffer`` was not traced. The port delays count from the
  register nearest the mean clock arrival, which the finishing stage picks
  again, and at TT that register differs between the two runs.
- clocks: port skew 23.4 ps at SS against 44.45
  (``arbiter.reprice_res_ready_reg``), clock slew 46.5 ps at TT.
- crossings: open on its pending row, as in run ``ahb-port-buffer``.
- electrical (every port meets a buffer), frozen (4 cells added, 39
  resized, 8 moved, 133 nets rerouted; ports, pins, pin order and outline
  unchanged), routing, DRC, LVS, IR drop (1.22%), power (133.9 mW),
  equivalence, the RTL check, gate simulation, structure, size, goals,
  coverage and mutants pass.

Project checks: scan flush, four-state reset on both netlists, SLVT share
(8.3% of cells, 5.1% of area), the four Liberty views and the LEF pass. The
clock report passes at FF and fails at SS only on the four SRAM lead
windows of runs ``full-pass-ahb-ready`` and ``ahb-port-buffer``::

   clk   port registers   737  from   -11.9 to   +23.4 around the mean  worst arbiter.reprice_res_ready_reg/CLK  pass (within 30)

.. table:: Against run ``ahb-port-buffer`` (sign-off, SS unless named)

   ======================================  ================  ================
   figure                                  ahb-port-buffer   ahb-port-skew
   ======================================  ================  ================
   worst setup                             +4.2 ps           +3.6 ps
   hold at FF                              +10.3 ps          +10.8 ps
   clk port registers around the mean      -11.9 to +32.3    -11.9 to +23.4
   clock report items failing at SS        5                 4
   ======================================  ================  ================

Not checked: a release of ``hresetn`` near an ``hclk`` edge against the
first stage's term; ``make sram-slack`` on this database; the stage's
repair on any other layout.
