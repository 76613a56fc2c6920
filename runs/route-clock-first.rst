route-clock-first
=================

The frozen RTL, placed with the sequencer's fence (run
``place-sequencer-fence``, commit bea5a13) and clocked by the tree of
commit a2d8b2e, was routed globally in two ways on eight threads, and the
global route's parasitics were read at SS and FF. A first probe ran on the
placement of commit 1661bc7.

Routed together with the signal nets, the clock nets came out far longer
than their half-perimeter wherever the congestion passes had moved them. On
the probe, the 1,054 clock nets of two or more pins have 13,396 um of
half-perimeter and took 21,503 um (1.61 times), with branches of the upper
tree at 3.6 to 4.0 times::

   net                               pins  hpwl um  route um  ratio
   clknet_2_2_1_clk_regs                3     72.7     287.3   3.95
   clknet_leaf_23_clk                   5     78.8     309.5   3.93
   bank_2_store_sram0_macro_clock_trunk1 2    64.0     232.0   3.62

The arbiter's pool registers were then clocked 974 ps after the edge at SS,
against a mean of about 500 ps, and hold missed at FF by 296.3 ps on 2,641
endpoints, 1,583 of them scan inputs and 1,299 in the pool. The same clock
nets routed alone took 17,901 um (1.34 times; the branch above in 75.8 um),
with no overflow, in 2 seconds.

The global route now runs in two sessions (commit 3f19b12). The first routes
the clock nets alone, with every signal net marked special, and then the
signal nets with the clock nets marked special. The guides of both passes
stay in the database. The second session reads the routes back from the
guides, which gives the same parasitics as in the routing session, and
repairs slew and load, then setup (5% of the failing endpoints, three
passes) and hold, inside an incremental global route, with the tree's
buffers and inverters held in size and place.

.. list-table:: Global route of the sequencer-fence placement (ps at SS, hold at SS and FF)
   :header-rows: 1

   * - step
     - routed together, repair after (commit bea5a13 with the repair)
     - clock nets first (3f19b12)
   * - route
     - overflow 0, 1.78 m
     - overflow 0, 1.68 m of signal wire, clock nets 1.30 times their half-perimeter
   * - before repair
     - setup -583.1, hold -201.5 / -187.8
     - setup -558.9, hold -9.8 / -15.1
   * - after slew and load repair
     - setup -514.1, hold -228.2 / -214.4
     - setup -348.4, hold -27.3 / -26.7 (918 buffers on 434 nets)
   * - after setup repair
     - setup -362.3 (TNS -109.3 ns), hold -228.2 / -214.4
     - not run alone
   * - after setup and hold repair
     - not run
     - setup -388.9 (TNS -17.3 ns), hold +7.3 / +5.0 (720 hold buffers)
   * - time
     - 1,690 s
     - 714 s and 689 s

Clock-first routing removes the hold misses that the tree's detours made,
and hold repair then needs 720 buffers where the earlier trial on the
detoured tree had not finished after 3,560 iterations. Detailed routing of
the first column was started and stopped after its first iteration, in
favour of the second.

The setup misses that remain are placement. The worst is the result input
register's clock gate (``arbiter.in_gate``, -388.9 ps): with the sequencer
fenced in the west margin, the pool moved into the north group's first
channel and took the input register with it, 260 um from the result pins,
and the gate's clock arrives about 240 ps ahead of the registers behind it.
Next come the port's ready register (-227.1 ps) and the rotator's capture
registers in the second channel (-178.5 ps). The clock skew that the tool
reports (292.0 ps) is that of the clock gates against their registers.
