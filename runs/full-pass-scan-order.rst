full-pass-scan-order
====================

The RTL of commit 5453b60 (unchanged since run ``full-pass-repair``) was
taken from its synthesized netlist to GDS at the frozen outline with the
flow of commit 2a624fa. Two changes were made to the flow, each from a
cause in the reports of run ``full-pass-repair``.

Scan chains by clock gate. The worst hold misses of that run were scan
hops from a register on the ungated tree into a gated branch clocked 79 ps
later at FF. Each chain now takes the flops of one clock gate after
another, each group south to north or back in turn, and the ungated flops
last, so that a hop between groups goes from a later branch to an earlier
one. The chains keep their strips and lengths, and the scan wiring stays
the same (243,966 um of half-perimeter on the 17,636 scan input nets,
against 245,780 um; 718 nets over 50 um, against 613).

A second repair round on the global route. The last incremental route of
the repair session took nets around the crowded channels: bank 0's data
select copies came back with 164 fF of wire and a 1.46 ns slew at their
registers, and setup read -357.6 ps after repair, against -175.1 ps before
it::

     8  163.7   26.3   24.5 1055.2 ^ wire1135/Y (BUFx12f_ASAP7_75t_SL)
              1463.9  488.4 1543.6 ^ arbiter.bank_data[0].slice[4].chosen[2]_reg/D (SDFHx1_ASAP7_75t_L)
                            -357.6   slack (VIOLATED)

The same registers held the worst slew of run ``full-pass-repair`` at
sign-off (538.1 ps). The stage now repairs slew, load, setup and hold once
more on that route and routes again; the second round found 12 slew
violations (14 buffers), 9 setup and 5 hold endpoints. Electrical repair on
the global route also keeps margins of 20% on slew and 10% on load.

.. list-table:: Flow's own timing at each stage, SS setup and FF hold (ps, TNS in ns), and hold buffers
   :header-rows: 1

   * - stage
     - full-pass-repair
     - this run
   * - placed
     - -28.6 (-0.1) / -12.2
     - -28.6 (-0.1) / -12.2
   * - clock tree, before repair
     - -254.4 (-33.5) / -68.2 (-55.6)
     - -223.4 (-31.2) / -49.8 (-13.8)
   * - clock tree, repaired
     - -101.0 (-0.1) / +0.1, 9,897 hold buffers
     - -80.0 (-0.1) / +4.5, 2,668 hold buffers
   * - global route, before repair
     - -352.4 (-42.5) / -7.0
     - -468.4 (-43.9) / -6.1
   * - global route, repaired
     - -92.5 (-0.7) / +0.9, 815 more hold buffers
     - -357.6 (-3.9) / +3.7, 210 more
   * - second repair round
     - (none)
     - -46.4 (-0.0) / +5.0, 5 more

With the gated groups together, the clock tree's hold repair found 1,929
endpoints and inserted 2,668 buffers, against 9,897, and the hold misses
before repair fell from -55.6 to -13.8 ns in total. The balance of the
tree itself is unchanged (register arrivals at SS 424.9 to 525.8 ps after
balancing, against 422.0 to 525.9 ps).

Trials stopped on the way, each with its own record: the result ports'
registers in the queue's region (``port-side-registers``) and a hold margin
of 25 ps on the global route (``route-hold-margin``).

Detailed routing started at 17:33 on eight threads, beside other runs for
its first two iterations. When this record was first written it stood at
iteration 14 with 205 violations, against 242 at iteration 9 in run
``full-pass-repair``, which ended clean at iteration 23.
