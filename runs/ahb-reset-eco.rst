ahb-reset-eco
=============

This run adds the AHB reset term of commit bba88b1 and a repair of the
reprice result inputs to the routed database of run
``full-pass-ahb-ready`` by the late ECO stage (``flow/late_eco.tcl``,
commit 5688cd3), then finishes the design and signs it off:
``make signoff SIGNOFF_FLAGS=--record RUN_NAME=ahb-reset-eco`` at commit
5688cd3, on a copy of that run's build folder, twelve threads. Every stage
before the late ECO stage is that of run ``full-pass-ahb-ready``; its
stamps were rewritten once for the renamed netlist variable
(``LAYOUT_NETLIST``) and the one line of ``flow/floorplan.tcl`` that reads
it, and no other input of those stages changed.

The AHB reset term
------------------

``hreadyout`` was forced high only while the registered reset copies were
clear (``entering``, ``onset``). With ``in_reset``, ``reset_q`` and
``addr_valid`` set at power-up, or still set from a reset whose release
had captured a transfer, ``hreadyout`` followed the held data phase and was
low at edges with ``hresetn`` low. Commit bba88b1 takes the synchronizer's
first stage, which the pin sets at once and which clears at the first edge
after release, as a third term (``hrst_pin``). ``hresp`` needed no change,
because ``~entering & ~in_reset`` equals ``hrst_n & ~in_reset`` and the pin
clears ``hrst_n`` at once.

The layout's netlist lacks the term: it is synthesized from the RTL with
``flow/layout_base.patch`` applied, which gives back the RTL of commit
2099b4f byte for byte, the RTL of the routed database. The stage replaces
the buffer that drives ``hreadyout`` (``output947``) by an OR2x2 of its
input and the first stage's output (``fabric_reset.held``). The gate is
14 um from the flop and 3.5 um from the buffer's place.

The reprice result inputs
-------------------------

In the sign-off of run ``full-pass-ahb-ready`` eleven reprice result
inputs missed setup at SS, the worst by 28.8 ps. Two detours made most of
it:

- ``reprice_res_series[1]`` ran west past lane 1's ``same[1]`` registers
  (x 97 to 114 um) to their compare, an XNOR2 at x 72 um beside the
  other compares, whose output ran 25 to 42 um back east to eight
  registers (52.3 ps in the gate, 14.4 ps on its wire, 85.8 ps slew).
- ``reprice_res_valid`` reached the gates of the arbiter's accept term at
  x 38 to 44 um, whose AOI22 drove an OA21 22 um east, which drove the
  ready register 15 um further east (42.4 and 37.9 ps in the two gates).

The stage clones the compare by the seven far registers (x 112 um), its
series input tapped from the series wire on its way west, and moves the
OA21 and the ready register onto the AOI22. The result input buffers
weaker than BUFx12f grow to it (6 buffers, ``reprice_res_series`` bits 0,
3, 4, 5, 7 and 8), and cells near failing on result input paths move to
SLVT.

The first complete route of the stage (commit 5688cd3, 5 ps for the SLVT
swaps, 6 cells) met the ready register's input with room to spare but
moved the misses onto the register's other nets:

.. table:: First route of the late ECO stage, SS, extracted (finishing stage)

   ===========================================================  ============
   endpoint                                                     slack, ps
   ===========================================================  ============
   ``arbiter.reprice_res_ready_reg/D``                          +44.6
   worst other reprice result input (``same_bit[69]``)          -0.3
   ``reprice_res_ready`` output                                 -25.8
   ten arbiter endpoints, the four worst from ``same_bit[27]``  -8.0 to -0.3
   ===========================================================  ============

The register's output now drove 40 um back to its loads (118.2 ps, 117.1 ps
slew), its clock pin hung 39 um from its BUFx2 delay buffer (36.2 ps in the
buffer, 58.7 ps slew), and its scan input's 40 um loaded the compare
``same_bit[27]`` (101.2 ps from its clock, 96.4 ps slew). The stage
(commit 69b1b5d) therefore adds a BUFx2 by the scan input's driver and a
BUFx6f at the register's output, grows the clock pin's delay buffer to
BUFx4 and widens the SLVT swaps to cells within 10 ps of failing.

Routing the changes
-------------------

The stage opens a global route increment before its changes and closes it
after them, and the detailed router then keeps every existing route and
lays the changed nets. In the first complete route (ten cells) the router
left 431 violations after its first pass and none after its fifth, and the
stage took 1,892 s. In the final one (13 cells, displaced by 8.4 um at
most) it left 457, then 66, 33, 4 and none, in 13.6 minutes with a peak
of 33.4 GB, and the stage took 1,726 s; the finishing stage took 977 s.

A first attempt extracted the routed database in the same session for its
timing, as the finishing stage does. The router then stopped on
connectivity breaks in nets that no change had touched, ``clk`` among
them, after writing 6.8 million lines of log. A trial of the router on the
``hreadyout`` change alone, without an extraction in the session, had
ended clean (11 violations after the first iteration, none after the
second, 1,556 s on eight threads). The stage now reads the ECO stage's
extraction of the same wires (``5_eco_routed.spef``); the extraction was
not isolated further as the cause.

The timing estimates that the stage reports after its changes are not
reliable: moved cells keep the parasitics that the SPEF gave them, and the
worst slack that OpenSTA kept after the edits read -1,167.5 ps with no path
behind it. The finishing stage's extraction gives the real figures.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record RUN_NAME=ahb-reset-eco`` at commit
69b1b5d: finishing and GDS ran again after the late ECO stage (finishing
977 s), then the views, then the sign-off run (15:05 to 16:41 by the
machine's clock), which renewed ``runs/signoff.csv``::

   SIGNOFF FAIL gallatin_tu (not signed off): 25 passed; failed: crossings, frozen, electrical; open: slack

- slack: -0.3 ps at SS on one of 36,564 endpoints
  (``arbiter.bank_data[1].slice[4].chosen[7]_reg`` from the compare
  ``arbiter.same_bit[3]_reg``, +0.2 ps in run ``full-pass-ahb-ready``),
  +50.3 ps at TT, +68.0 ps at FF; hold +10.8 ps at FF, +17.6 ps at SS,
  +19.5 ps at TT; shift setup +5.0 ps at SS.
- Every reprice result input meets: +0.8 ps at SS
  (``arbiter.same_bit[69]_reg`` from ``reprice_res_series[9]``), and
  ``reprice_res_ready`` +23.2 ps (``scripts/port_slack.py``).
- crossings: ``hresetn to fabric_reset.first: stage 1 of 2
  (fabric_reset.first) must feed one flip-flop of its own clock and nothing
  else, and feeds fabric_reset.second, hreadyout``. The AHB reset term puts
  the first stage's output on the port through the OR2, unresolved.
- electrical: ``1 ports meet logic with no buffer or pad between:
  hreadyout``. The stage replaced the port's output buffer by the OR2 instead
  of putting the OR2 ahead of it.
- frozen: the check could not run. Yosys refused the netlist written from
  the start database ``5_eco.odb`` (``Cannot add cell
  `\clock_port_delay11217' because a signal with the same name was already
  created``): that database keeps nets named as the delay buffers that
  drive them, which the late ECO and finishing stages rename apart.
- routing (no open, short or rule violation), DRC, LVS, IR drop (1.22% on
  VDD, 1.16% on VSS, at ``delaybuf_20_clk``), power (133.9 mW), clocks
  (port skew 23.4 ps at SS against 44.45, at the ready register; clock slew
  46.5 ps at TT), equivalence with the synthesis of the current RTL, the RTL
  check, gate simulation (24 of 24, from all ones and random starts),
  structure, size, goals, coverage and mutants pass.

The project's checks ran in a clean clone of 69b1b5d on a copy of the
finished build folder, beside the sign-off run, after ``make views`` had
written the views there again under the clean commit name: scan flush
(16 chains), four-state reset on the synthesized and the final netlist,
SLVT share (8.3% of cells, 5.1% of area), the four Liberty views against
flat timing and the LEF against the GDS pass. The clock report passes at FF
and fails at SS on the same four SRAM lead windows as run
``full-pass-ahb-ready``, with the ``clk`` port registers within -12.0 and
+23.4 ps of the mean (the moved ready register the latest; 30 allowed).
``make sram-slack`` was not run on this database.

.. table:: Against run ``full-pass-ahb-ready`` (sign-off, SS unless named)

   ======================================  ====================  ================
   figure                                  full-pass-ahb-ready   ahb-reset-eco
   ======================================  ====================  ================
   worst setup                             -28.8 ps (11)         -0.3 ps (1)
   reprice result inputs                   -28.8 ps              +0.8 ps
   ``reprice_res_ready``                   +78.4 ps              +23.2 ps
   hold at FF                              +10.8 ps              +10.8 ps
   router markers                          0                     0
   static drop, worst rail                 1.22%                 1.22%
   clk port registers around the mean      -12.0 to +18.2 ps     -12.0 to +23.4 ps
   SRAMs outside their windows             4                     4
   crossings, electrical                   pass                  fail (one item each)
   ======================================  ====================  ================

Not checked: a release of ``hresetn`` near an ``hclk`` edge against the
first stage's term (no test, and the crossings check fails on the
structure); the frozen check's comparison of pins and outline (it could not
run); ``make sram-slack``; the stage's repair on any other layout.
