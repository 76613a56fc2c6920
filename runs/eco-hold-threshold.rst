eco-hold-threshold
==================

Hold of run ``full-pass-scan-order`` went from +5.0 ps at the global route
to -21.1 ps at FF once extracted (241 endpoints, 1.03 ns in all), and the
ECO stage cannot add delay cells, because an incremental detailed route of
new cells has not routed clean (run ``eco-route-markers``).

Trial. A step was added to the ECO stage after its setup swaps. Every data
cell on a path missing hold at FF moved one threshold voltage slower (SLVT
to LVT, LVT to RVT), in up to four rounds, and a swap was taken back where
the worst setup slack through the cell's output fell below 10 ps. Cells on
clock nets, registers included, were left alone. The stage was run on the
routed database of run ``full-pass-scan-order`` on four threads::

   [INFO FLW-0067] 1084 cells left at SLVT, 2 restored for hold
   [INFO FLW-0070] hold round 0: 20 cells to a slower threshold voltage
   [INFO FLW-0070] hold round 1: 3 cells to a slower threshold voltage
   [INFO FLW-0071] 23 threshold swaps for hold

.. list-table:: ECO stage timing on the extracted parasitics (ps, TNS in ns)
   :header-rows: 1

   * - check
     - ECO as committed
     - with the hold step
   * - SS setup
     - -98.1 (-2.8)
     - -1330.0 (-77.3)
   * - FF setup
     - +12.6
     - -1049.6 (-45.5)
   * - FF hold
     - -21.1 (-1.0)
     - -21.1 (-0.9)

Result. Only 23 cells moved and the worst hold did not change. Why so few
cells on the failing paths could move was not analysed. Setup broke at
both corners by more than a nanosecond, which the per-cell slack check did
not catch, and the cause of that was not traced either. The step is not
kept, and the hold loss between the global route and extraction stays
open.
