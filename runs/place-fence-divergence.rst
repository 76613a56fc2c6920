place-fence-divergence
======================

The first placements with the lane fences (270 x 180 um core, netlist of
119,936 cells) stopped in timing-driven global placement::

   [INFO GPL-0107] Timing-driven: repair_design delta area: 2596.975 um^2 (+29.82%)
   [INFO GPL-0110] Timing-driven: new target density: 0.7477953
   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0907517, HPWL increase: 42.333%.
   Divergence occured in 1 regions.
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.

Cause. The placer's timing-driven step adds buffers while it places. A
buffer added on a lane's net belongs to no group, so it must stand outside
the lane's fence, and the nets inside the lane are pulled across the fence
boundary. The wire length grew from 1.0 to 11.6 m within 60 iterations after
the buffers were added, and the overflow stayed near 0.65 for 1,500
iterations until the run was stopped. The first attempt had also taken out
the netlist's buffers before placement, which more than doubled the buffers
that placement added.

Planned fix, not yet in the committed flow. The synthesis buffers stay, the placer's buffering is kept virtual
(``-keep_resize_below_overflow 0``), and the buffers that repair adds after
placement join a lane's fence when every older cell on their nets is in that
lane. The second attempt, with virtual buffering, diverged too, with lane 1's
fence well behind the rest::

   360 |   0.1999 |  1.223353e+06 |   +3.73% |  4.49e-06 |
   360 |   0.2874 |  1.223353e+06 |   +3.73% |  6.44e-07 |  (lane0)
   360 |   0.5598 |  1.223353e+06 |   +3.73% |  1.14e-07 |  (lane1)
   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0515417, HPWL increase: 26.4847%.

.. list-table::
   :header-rows: 1

   * - attempt
     - netlist buffers
     - placement buffering
     - result
   * - 1
     - removed
     - kept (+2,597 um2)
     - diverged (GPL-0307), stopped at iteration 1,880
   * - 2
     - kept
     - virtual
     - diverged (GPL-0307) near iteration 400
   * - 3
     - kept
     - virtual, ``-max_phi_coef 1.03``
     - reverted to iteration 653 (overflow 0.240), then legalization
       failed (DPL-0017 on a lane 1 register)

Each fence was 8,523 um2 for 5,196 um2 of lane cells, 61% before scan and
77% with the one-site padding of global placement on each side of every
cell, above the placer's target density::

   [ERROR DPL-0017] cannot place instance lane\[1\].present.datapath.l5_theo_rows\[447\]_reg.

Planned fix, not yet in the committed flow. Each fence now reaches a third of the way into the strip between the
groups (10,027 um2, 52% before padding), and scan goes in after global
placement. That run has not been made.
