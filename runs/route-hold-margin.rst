route-hold-margin
=================

Run ``full-pass-repair`` repaired hold on the global route with a margin of
5 ps, and its worst hold at FF went from +0.9 ps there to -22.7 ps once the
routed design was extracted, on 453 scan inputs. This run raised the
margin of that repair to 25 ps, the measured loss, on the placement and
tree of the flow at commit ece60f9 (scan chains grouped by clock gate, slew
and capacitance margins of 20% and 10% in the global route's electrical
repair).

The hold repair found far more endpoints inside the margin than outside
it::

   [INFO RSZ-0046] Found 15427 endpoints with hold violations.
        1830 |       0 |    2948 |            0 |    +0.7% |  10.442 |   0.000 | lane[1].present.datapath.l1_coefficients[9...

It worked through about 100 endpoints a minute and had inserted 2,948
buffers when it was stopped after some 18 minutes, with the worst endpoint
still at +10.4 ps. Finishing would have taken over two hours, against 18
minutes for the whole repair session at 5 ps. The margin stays at 5 ps.
The loss that it was meant to cover came from chain hops into later gated
branches, which the new chain order removes at the cause; the clock tree of
this run had 2,668 hold buffers, and its worst hold at FF before repair was
-49.8 ps (TNS -13.8 ns), against -68.2 ps (-55.6 ns) in run
``full-pass-repair``.
