hold-loss-extraction
====================

Hold of run ``full-pass-scan-order`` met at +5.0 ps at FF on the global
route and missed by 21.1 ps once extracted. This record compares the two
timings of the same endpoints. The 245 endpoints that miss hold at FF on
the final database (``6_final.odb`` with ``6_final.spef``) were timed
again on the global route's database with its estimated parasitics, in
sessions of the flow's own setup.

.. list-table:: FF hold, final against global route, by register group (ps, means)
   :header-rows: 1

   * - group
     - endpoints
     - global route
     - final
     - data arrival
     - capture clock
   * - ``arbiter.pool_record``
     - 150
     - +13.0
     - -5.2
     - +11.2
     - +29.6
   * - ``rotator.cap_side``
     - 58
     - +7.0
     - -1.8
     - +13.0
     - +23.3
   * - ``rotator.cap_record``
     - 12
     - +15.4
     - -7.3
     - +15.7
     - +39.1
   * - ``arbiter.bank_member``
     - 8
     - +7.8
     - -5.2
     - +19.5
     - +32.7
   * - ``arbiter.pool_series``
     - 7
     - +9.9
     - -2.1
     - +21.3
     - +33.0

Every one of the 245 endpoints had at least 5.08 ps on the global route.
Each lost 5.5 to 28.8 ps (15.5 on average), because its capture clock came
28.3 ps later on average and its data, whose launch clock also moved, only
12.3 ps later. The worst endpoint shows where::

   global route                                    final
   clk (in)                          48.5   48.5   59.7   59.7
   clkbuf_leaf_7_clk/Y (BUFx8)       39.1  198.2   49.1  225.3
   clock_delay4820/Y (BUFx2)         36.9  235.1   48.3  273.6
   rotator.cap_record[214]_reg/CLK         352.7          390.9
   slack                                    +6.6          -21.1

Its capture clock gained 38.2 ps, nearly all of it on three long nets: the
clock port's net to the first buffer, the net of ``clkbuf_leaf_7_clk``
(21.8 against 27.4 fF), and that net's wire to the next delay buffer. Its
launch clock gained 8.4 ps.

The estimated and extracted parasitics of all nets were then compared
(``estimate_parasitics -global_routing -spef_file`` on the global route's
database against the final SPEF). In total they agree: signal nets 211.7
against 217.5 pF (1.03), and the clock nets matched by name 2.47 against
2.40 pF, with a median difference of -0.1 fF a net. The estimated
resistance is higher than the extracted (0.89 for signal nets, 0.77 for
clock nets). The clock nets that grew most are the long trunks high in
the tree: ``clknet_leaf_7_clk`` by 5.6 fF on 19.9, the clock port's net by
4.4 on 27.3, ``clknet_5_14_0_clk_regs`` by 5.2 on 15.8, and the SRAMs'
clock trunks by 3.3 to 4.1 fF. None of them has a non-default rule.

So the hold loss is not a general bias of the estimate, which a uniform
margin or a scaled layer capacitance would correct, but the routed length
of a few long clock nets, which reaches the registers below them as skew.
Why detailed routing makes these nets longer than their guides was not
found here: their routed length by layer was not read, and the 2,755
clock nets whose names differ between the two files were not compared.
A hold margin for the registers below those trunks, or trunks routed
closer to their guides, is the next step. Nothing in the flow was changed.
