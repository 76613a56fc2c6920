ci-place-stage
==============

CI placed the design with a script of its own, a wirelength-driven global
placement with legalization and no electrical or timing repair, and held
that database to the floorplan rules. The outline, however, was frozen on
the utilization of the flow's placement stage (``make place``), whose
repair adds buffers and upsizes cells. The floorplan check in CI therefore
read 46.5% against 48 +- 1 and stood open, while the same check on the
flow's placement read 47.9% (run ``place-freeze``) and 48.1% (run
``place-sequencer-fence``).

CI now builds ``3_place.odb`` with ``make place`` and runs the floorplan
check (``make check-floorplan``) and ``signoff run --early`` on it, so the
check measures the quantity that froze the outline: the placed standard
cells, scan flops inserted and before the clock tree, over the core left by
the macros. The CI placement script was removed.

Both databases were built from the same synthesis (``make synth`` at commit
1e4028c, RTL 5453b60, 128,521 cells), floorplan and power grid, at the
frozen outline, on four threads while other flow runs shared the machine.
Timing is at SS with 5% derates and ideal clocks on placement parasitics.

.. list-table:: CI placement before and after
   :header-rows: 1

   * - item
     - global placement only (before)
     - ``make place`` (after)
   * - stage time
     - 280 s
     - 461 s
   * - ``signoff run --early``
     - PARTIAL, 144 s
     - PARTIAL, 148 s
   * - floorplan check
     - 17 s, utilization open
     - 21 s, 0 failures
   * - standard cells in the free core
     - 19,000 um2 of 40,836 um2
     - 19,630 um2 of 40,836 um2
   * - utilization
     - 46.5%
     - 48.1%
   * - setup at SS (WNS / TNS)
     - -535.4 ps / -297.9 ns
     - -24.4 ps / -0.2 ns

The check's lines on the two databases::

   open  utilization  46.5% (19000 um2 of cells in 40836 um2), target 48 +- 1
   pass  utilization  48.1% (19630 um2 of cells in 40836 um2), target 48 +- 1

and the placement stage's summary::

   [INFO FLW-0020] place        slow_setup -24.4 ps -0.2 ns slow_hold 11.4 ps 0.0 ns fast_setup 159.2 ps 0.0 ns fast_hold -12.2 ps -6.9 ns

With the utilization row taken out of ``signoff/pending``, the check on
the global-only placement fails and exits with status 1::

   FAIL  utilization  46.5% (19000 um2 of cells in 40836 um2), target 48 +- 1
   1 failures

The placement stage adds 181 s to CI, and the checks on its database take
about as long as before. The placed cell area differs by a few um2 from one
run of the same inputs to the next: 19,630, 19,633 and 19,621 um2 in three
runs (48.1%, 48.1% and 48.0%).

``.ci/run`` from a clean clone with an empty HOME, on four cores of a
machine shared with other flow runs (load average 11 to 21 on 15 cores):

.. list-table:: CI from a clean clone
   :header-rows: 1

   * - commit
     - jobs
     - total
     - synthesis
     - floorplan
     - placement
     - mutants
     - early run
   * - d5fbf27
     - 1
     - 1,463 s
     - 138 s
     - 169 s
     - 440 s
     - 398 s
     - 201 s
   * - c445396
     - 2
     - 1,121 s
     - 144 s
     - 176 s
     - 535 s
     - 456 s
     - 196 s

Run one job at a time, CI took 24 minutes, over the 20 aimed at, so
``.ci/run`` now gives make two jobs: the bench, coverage and mutants run
beside synthesis, floorplan and placement, and CI took 19 minutes. Both
clones stood outside the project's own folder, where the lock check finds
no locked files, so lock read N/A in both and was not judged.

The first early run on the new database failed its lock item, because the
locked limits now hold the frozen outline's die area goal and the copy of
commit 1e4028c did not. The early runs of the first table read the locked
file in place of the committed copy, and the committed copy was left as it
is. CI on a checkout beside the locked files will fail its lock item until
the copy is brought up to the lock.
