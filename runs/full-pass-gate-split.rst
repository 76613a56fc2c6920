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

Sign-off
--------

A complete ``signoff run --record`` was started on this database after
the lines above were written. These checks had ended when this section
was written::

   fail setup/func/SS: -0.089924 ns (at least 0), reprice_res_series[9] to arbiter.same_bit[79]_reg/D; 154 of 36562 endpoints miss, by 5.417 ns in all
   fail setup/func/TT: -0.025106 ns (at least 0), reprice_res_series[9] to arbiter.same_bit[79]_reg/D; 27 of 36562 endpoints miss, by 0.3663 ns in all
   fail hold/func/FF: -0.018106 ns (at least 0), arbiter.in_record[150]_reg/QN to arbiter.pool_record[1686]_reg/D; 135 of 36527 endpoints miss, by 0.647 ns in all
   fail hold/func/TT: -0.004723 ns (at least 0), arbiter.in_record[205]_reg/QN to arbiter.pool_record[1741]_reg/D; 13 of 36527 endpoints miss, by 0.04713 ns in all
   fail hold/func/SS: -0.001409 ns (at least 0), bank[0].store.sram1.macro/rd_out[44] to rotator.cap_record[428]_reg/D; 1 of 36527 endpoints miss, by 0.001409 ns in all
   fail slew/func/SS: 25 pins over; worst _110777_/A 0.3852 ns (at most 0.32), _113974_/A 0.3762 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.055851 ns (at most 0.04445), arbiter.bank_data[1].slice[0].chosen[7]_reg/CLK at 0.4962, mean 0.552; 4 of 762 port registers over
   fail port_skew/func/TT/clk: 0.048476 ns (at most 0.04445), arbiter.bank_data[1].slice[0].chosen[7]_reg/CLK at 0.3678, mean 0.4163; 1 of 762 port registers over
   fail shorts: 1 shorts: _097347_ to _097378_

Setup meets at FF. Against run ``full-pass-lead-window`` setup improved
by 44.5 ps at SS and 33.4 ps at TT, hold lost 6.5 ps at FF, and four port
registers on the bank data selects now lie more than the sign-off's
port-skew bar ahead of the mean clock arrival, a miss that the earlier run
did not have.

That run was stopped with the session before routing, the goals and the
record had ended. A second complete ``signoff run --record -j 12`` on the
same database (from commit 0de3c85, whose flow equals 73ca28f) ran to its
end in 65 minutes and gave the same figures as above, and also::

   fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VSS and _097393_ at 93.232 95.023 um
   fail rules/Short/M2: 1 in .../routing/violations.txt: _097347_ and _097378_ at 93.348 97.281 um
   SIGNOFF OPEN gallatin_tu (not signed off): 23 passed; open: routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failing item stood on a pending row. The bench, coverage, mutants,
equivalence, RTL, gate simulation, crossings, DRC, power (130.7 mW), IR
drop, placement, macros, grid, parasitics, corners, SDC, exceptions,
constrained and goals checks passed, and runs/signoff.csv holds this run's
figures.

The sign-off counts 762 port registers on ``clk``, among them the last
register of each scan chain, since the scan outputs are timed in
functional mode too. The tree stage's own list had left out the scan ports,
so it never looked at ``arbiter.bank_data[1].slice[0].chosen[7]_reg``, the
last register of a chain, which is the worst of the four.

Not run or not checked: the project's checks and views on this database.
