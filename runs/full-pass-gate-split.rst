full-pass-gate-split
====================

This run routes the branch's flow with the write pool's entry clock gates
split by register cluster (flow 73ca28f, merged into main at 295a4a6), from
the placement of run ``full-pass-scan-order``. Its tree and global route
are those of the second trial in run ``gateenable``. The split script's
two message numbers were changed after that trial, and the tree's content
stamp was written again by hand for that change only, so the database
counts as built by 73ca28f.

The first detailed route was killed by the kernel's out-of-memory killer
at 90% of its first iteration, with 23.1 GB resident, while the sign-off
of run ``full-pass-lead-window`` ran on the same machine. The second ran
alone on eight threads, took 6,033 s, and ended its 30 iterations with two
markers in the spot near x = 93, y = 96 um where run
``full-pass-scan-order`` had kept eight::

   violation type: Metal Spacing
   	srcs: net:_097393_ net:VSS
   	bbox = (93.2250, 95.0230) - (93.2400, 95.0240) on Layer M3
   violation type: Short
   	srcs: net:_097347_ net:_097378_
   	bbox = (93.3250, 97.2720) - (93.3710, 97.2900) on Layer M2

The ECO moved 1,016 cells to SLVT in four rounds and restored none for
hold.

.. list-table:: Flow's own timing (ps, TNS in ns)
   :header-rows: 1

   * - figure
     - full-pass-lead-window
     - this run
   * - global route, SS setup
     - -92.2 (-5.3)
     - -54.7 (-1.4)
   * - extracted before the ECO, SS setup
     - -133.3 (-16.3)
     - -116.9 (-15.1)
   * - after the ECO, SS setup
     - -133.3 (-8.9)
     - -89.8 (-5.4)
   * - after the ECO, FF setup
     - -18.0 (-0.2)
     - +14.9
   * - after the ECO, FF hold
     - -11.6 (-0.5)
     - -18.1 (-0.6)
   * - after the ECO, SS hold
     - -4.3
     - -1.4
   * - hold buffers
     - 2,787
     - 3,189
   * - router markers
     - 0
     - 2 (1 short)

The worst setup endpoints are again the compares behind the result
series port (``arbiter.same_bit[79]_reg/D`` at -89.8 ps), and the worst
hold endpoints are again the pool record registers
(``arbiter.pool_record[1686]_reg/D`` at -18.1 ps at FF).

Not run or not checked, at the time of this record: the sign-off of this
database, the project's checks and views, and the pool enables' own slack
after routing. The short would fail LVS as in run
``full-pass-scan-order``.
