mutant-enable-checks
====================

The mutation check of the sign-off command passed on RTL 5453b60 with three
control mutants surviving in its draw. This run adds the checks that catch
them. The RTL and the draw are unchanged. The runs were
``signoff run signoff/gallatin_tu.toml`` with ``--only mutants`` before and
after the change, and ``--only coverage`` and ``--only lock,design,bench``
after it. No synthesis, layout or gate simulation was run.

Cause
-----

The three mutants change only power, and none of them reaches a port::

   note: survivor 102 (control): rtl/tu_bank.v:42: bank[3].store.low_ce_q stuck at 1
   note: survivor 107 (control): rtl/tu_reprice_queue.v:425: '~rst_n' stuck at 1 in 'load[p] | ~rst_n', in the logic of queue.entry[9].gate.en
   note: survivor 109 (control): rtl/tu_lane.v:41: lane[0].present.datapath.rst_n stuck at 0 in '~rst_n', in the logic of lane[0].present.datapath.stage_gate[8].gate.en

Mutant 102 reads bank 3's first macro in idle cycles, and the rotator
never captures those reads. Mutants 107 and 109 hold a clock gate open. Slot
9 of the queue then reloads while it is empty, and stage L8 of lane 0 loads
in idle cycles, which L9's gate keeps away from the output. The command can
set such a mutant aside, but only when its analysis finishes, which it did
not on this design.

Change
------

The specification now states when a clock gate opens and when a macro is
enabled, in cycles that the ports show (Clocking and test, Clock gates and
macro enables), and how the queue's 33 slots are clocked (Reprice queue).
A second build of the testbench checks these rules in all twelve runs. Its
probes are bound into the kit's clock-gate cell and into the SRAM model,
because the flattened design that the mutation check simulates keeps the
names of those cell instances and of no wire between them. The main build
still reaches no further than the ports, since it also runs on the
netlists. The second build is an extra bench of the sign-off configuration,
which counts for coverage and mutants but not at a release.

The same section of the specification said that every clock-gate enable
includes the reset. The gates of the table handshake's access and reply
fields and of the AHB read data do not, by design, and the wording now says
so.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - mutants, all
     - 30 of 30 caught, 4 proved equivalent
     - 30 of 30 caught, 4 proved equivalent
   * - mutants, control
     - 17 of 20 caught (85%)
     - 20 of 20 caught (100%), 17 of 20 by the main build alone
   * - mutants, time
     - 484 s
     - 402 s
   * - extra bench, unmutated
     - none
     - all 12 runs pass, on the RTL and on the flattened design

Coverage after the change is 100% of lines and branches, also by the main
build alone. All three mutants now fail in the first run of the second build
(``test=starve``)::

   BENCH FAIL test=starve clk_cycle=64 time=56896: bank 3 macro 0 read row 0 in cycle 54, with no theo of that bank in cycle 65
   BENCH FAIL test=starve clk_cycle=64 time=56896: queue slot 9 clocked in cycle 64, after which 0 entries wait
   BENCH FAIL test=starve clk_cycle=64 time=56896: lane 0 stage L8 clock gate enable 1 in cycle 63, theo_valid[0] 0 in cycle 65

Not checked
-----------

A release run counts only the main build, which leaves the three mutants
alive there (17 of 20 control mutants, above the bar of 70%). The queue
slots are held to the number of waiting entries, not to the slots' own
valid flags, so a gate that opens for an entry which keeps its slot goes
unnoticed. The gates of the intake, table, sequencer, arbiter, rotator, bank
write data and request register are not checked. Gate simulation was not
run, so whether the command runs the extra bench on the netlists was not
seen.
