pool-ready-rule
===============

The write pool's drain choice and its rule for ``reprice_res_ready`` were
changed after the two-cycle issue (run record ``issue-two-cycle``), and the
starvation guard's bound was restated per entry. The arbiter alone was run
in a directed simulation before and after the change, the bank pipeline
model was run before the change and through ``make model`` after it, and the
testbench was run through ``signoff run --only lock,design,bench``. No
synthesis or placement was run.

Cause
-----

With the choice registered a cycle ahead, a result was chosen only in its
first cycle in the pool, so it drained in ``r + 3`` at the earliest and held
its entry one cycle longer than with the one-cycle issue. The ready rule
also counted an entry whose write lands in the next cycle as occupied. A
burst of results for one bank therefore filled the pool sooner, and with the
result series drawn at random over the banks, about one 256-cycle sweep in
six took fewer than 256 results.

A second fault was in the order of the pool. A merge kept the entry's place
even after its write had started, so an engine that returned one series
every few cycles kept that entry first in its bank. The other entries of
the bank then waited for more than the guard's bound, without limit.

Change
------

- The drain choice is made from the pool as it will stand in the next
  cycle. The result in the input register is a candidate, as the youngest
  entry of its bank, and an entry whose write lands now is a candidate
  again when a newer result merged into it. A result now drains in
  ``r + 2`` and is written at the end of ``r + 3``.
- ``reprice_res_ready`` counts an entry that drains in the current cycle as
  free, unless a result merges into it at the end of that cycle, because its
  write lands before a result accepted in the next cycle needs an entry.
- A merge into an entry whose write has started gives the entry the newest
  age.

The exact rules are in the specification (Writebacks and the record a theo
uses; Starvation guard). The bypass compares are unchanged, because an
entry still stays valid until its write edge and still cannot leave the
pool at the edge at which its own bank is read.

Results
-------

The directed simulation drives the arbiter alone with the read enables of
an even-base pair sweep (banks 0 and 1 in one cycle, 2 and 3 in the next),
checks every write against a shadow copy of the banks (order of the
versions of each series, row against data, and the last accepted version of
every series after the pool has drained) and checks that the pool never
overflows. The burst figure is the largest burst of results for bank 0,
followed by 40 results rotating over banks 1 to 3, that is taken with
``reprice_res_ready`` high throughout. The sweep figure offers one result
per cycle for 256 cycles from an empty pool, with series drawn at random.

::

   before   FIGURE burst_absorbed 6
            FIGURE short_sweeps 31 of 200, worst 252
            FIGURE errors 0
   after    FIGURE burst_absorbed 9
            FIGURE short_sweeps 2 of 200, worst 254
            FIGURE errors 0

.. list-table:: Directed simulation of the arbiter
   :header-rows: 1

   * - figure
     - before
     - after
   * - single-bank burst taken without back-pressure
     - 6
     - 9
   * - 256-cycle sweeps with fewer than 256 results, random banks
     - 31 of 200 (156 of 1,000 in a longer run)
     - 2 of 200
   * - fewest results accepted in a 256-cycle sweep
     - 252 (251 of 1,000)
     - 254
   * - write order, data or overflow errors
     - 0
     - 0

The bank pipeline model was changed to the new choice, ready rule and age
rule, and its guard now counts per entry, as the design does, with the
limit cut from 16 to 4 to keep the state space small. Its bound is
checked as an assertion in every cycle an entry waits. Three of the
model's earlier faults were applied to copies of the new model and each
failed (180, 435 and 1,986 states).

.. list-table:: Bank pipeline model
   :header-rows: 1

   * - model
     - states
     - time
     - result
   * - before the change
     - 1,735,959
     - 56 s
     - no error
   * - after the change (``make model``)
     - 2,866,974
     - 89 s
     - no error

The testbench, with its pool model changed to the rule of the
specification, passed all 16 items on the changed RTL::

   PASS  bench        16 of 16 items passed, 80 s
   figures: bench_sweep_cycles=256 bench_sweep_series=512 bench_sweep_results=256
   bench_tick_latency_cycles=15 bench_random_bank_results=256 bench_same_bank_burst=13
   bench_starve_sweep_wait_cycles=25 bench_starve_pool_wait_cycles=35

Its workload run accepted 256 results in each of eight sweeps with random
result banks. An earlier run of the same command, started while the
testbench still held the previous ready rule, failed ``workload``,
``bankburst`` and ``starve`` only on the ``reprice_res_ready`` check, each
time where the pool had an entry whose write landed in the checked cycle.

Not run
-------

At two series and two pool entries the model never reaches a merge into an
entry whose write has started while the other entry is held, because the
ready rule keeps the engine off. The age rule and the ready rule's
exception for a merged entry are therefore not model-checked: a copy of
the model without either gave the same 2,866,974 states and no error. A
model with three entries and one whose engine may offer in every cycle
were stopped at the five-minute limit (about 8.9 and 9.6 million states,
no error). The directed simulation and the testbench cover these two
rules. The per-entry bound with more than two entries in a bank
(21 + 5(n - 1) cycles) rests on the argument in the specification, and the
testbench's starvation run saw a longest pool wait of 35 cycles with
guard slots also going to starved sweeps.

The change adds a mux on the write row and a second term to the ready
count behind the drain, whose path was already among the worst of run
``issue-two-cycle-b`` (-193.3 ps to ``arbiter.winner``). No synthesis or
placement has measured it. Mutants, coverage and equivalence were not run.
