issue-two-cycle
===============

The issue pipeline (sequencer, arbiter, banks and rotator) was changed to
issue in two cycles and placed twice (runs ``issue-two-cycle-a`` and
``issue-two-cycle-b``, A and B below) with the measurement script, on the
270 x 180 um trial core without lane fences, at SS with 5% derates, 27 ps
setup uncertainty and placement parasitics. The lanes, the queue and the
other units are as committed in 449ab02, so their figures are not part of
this record.

Cause
-----

In run ``place-pins-beside-macros`` the whole issue decision fell in one
cycle. The worst path ran from an underlying's enable register through the
sequencer's grant, the read enables of the banks and the arbiter's drain
choice to the pool's wait counters, and the same cycle loaded the bank
control registers beside the macros, which stand 100 um and more from the
sequencer::

   Startpoint: underlyings.entry[1].enable_q_reg
   Endpoint: arbiter.wait_count[7].waited[1]_reg
                               -873.5   slack (VIOLATED)

Change
------

The sequencer registers its grant, the pair's series and the banks it reads.
In the next cycle the bank controls load from those registers, or from the
arbiter's drain choice, which is itself registered a cycle ahead: each bank
keeps the oldest entry that waits and does not drain in the current cycle,
and drains it when the registered grant leaves the bank free. The drain limit
of two per cycle was dropped, since every free bank now drains from its own
register. Each macro has its own copy of the bank's controls beside its pins.
The side-band snapshot is taken in the second cycle from the latest tick
values, which now load one cycle after the intake register. The theo leaves
one cycle later than before.

The first placement (run A below) showed three more causes, fixed for run B:

- The sequencer's next state waited for the tick's underlying, decoded from
  the intake register through the enable table (``enable_q`` to
  ``sequencer.bank.reader``, -452.9 ps). The intake now keeps the underlying
  decoded, the next state is worked out for every outcome of grant and tick,
  and the series derived from the table range are registered.
- The rotator compared the input register's series and the pool allocation
  in the read stage (``arbiter.in_series`` to ``rotator.lane.bank_select``,
  -289.2 ps) and in the capture cycle (to ``rotator.cap_record``,
  -278.9 ps). The input register hit is now registered from the result port
  in the cycle before capture, and a move into a new pool entry is resolved
  at capture from the arbiter's registered allocation.
- The synchronous reset reached the sequencer through 16 buffers and
  inverters, 856 ps after the synchronizer's output (``core_reset.second``
  to ``sequencer.refusing``, -111.5 ps). The sequencer, arbiter, rotator
  and each bank now register the reset once beside themselves.
  ``reprice_res_ready`` therefore rises one cycle after the reset ends.

Model and testbench
-------------------

The bank pipeline model was changed to the two-cycle issue first. With
bounds 0 to 2 it took 9,584,331 states and 478 s, past the five-minute
limit, and it was cut to bounds 0 and 1: 1,735,959 states, no error, 56 s
in ``make model``. Four faults applied to copies of the model each fail
(Murphi models, Faults shown). Two rules are new with this change: the next
drain choice must leave out the entry that drains now, and the early pool
comparison must count the input register's move.

The committed testbench was copied, with its issue-to-theo offset, the
capture offset of the record rule, the pool step and the collision test's
capture cycle moved by one cycle, and run against the RTL of run B and the
final RTL. All 12 runs passed, with ``sweep_cycles`` 256, ``sweep_series``
512, ``sweep_results`` 256 and ``tick_latency_cycles`` 14. A copy of the
testbench then being written, with its bank cycle one after the grant cycle
and its pool model changed to the drain rule of the specification, also
passed all 12 runs on the final RTL. Its check of ``reprice_res_ready`` in
every cycle ran over 10,598 cycles of ``test=bankburst`` without a
difference. With the rest of the working tree's RTL of the same hour, which
has nine lane stages, that copy set to nine lane stages passed all 12 runs
with ``tick_latency_cycles`` 15.

Results
-------

.. list-table:: Worst setup slack by unit after placement (ps), with the number of failing register bits
   :header-rows: 1

   * - unit
     - place-pins-beside-macros
     - run A
     - run B
   * - sequencer
     - -447.9 (396)
     - -452.9 (366)
     - -325.6 (89)
   * - arbiter
     - -873.5 (74)
     - -115.3 (36)
     - -193.3 (36)
   * - banks
     - -746.0 (1,063)
     - -125.8 (42)
     - -127.6 (57)
   * - rotator
     - -503.0 (496)
     - -289.2 (512)
     - -141.8 (148)
   * - tick intake
     - +329.7
     - +277.0
     - +305.8
   * - table
     - +131.5
     - -69.0 (4)
     - +187.8

The whole design reached -543.8 ps in run B (queue, 993 failing bits), so
the target of 45 ps is missed by the lanes and the queue as committed and by
the issue pipeline's paths below. The tick intake and the table pass. The
remaining failures of run B by cause::

   sequencer.rd_en[0]_reg -> arbiter drain -> pool_starved -> sequencer.tick_hold_reg   -325.6
   sequencer.rd_en[0]_reg -> arbiter drain -> arbiter.winner[11]_reg                   -193.3
   arbiter.pool_new[3]_reg -> rotator select -> rotator.cap_record[371]_reg           -141.8
   sequencer.sweep[4].live_reg -> grant -> sequencer.position_of[32]_reg              -139.7
   arbiter.winner[14]_reg -> row select -> bank[1].store.low_addr_q[7]_reg            -127.6
   arbiter.winner[4]_reg -> data select -> bank[0].store.sram1.wdata[122]_reg         -126.0
   reprice_res_series[1] -> compare -> rotator.read_in_hit[1]_reg                     -42.0

The read enables leave the sequencer in one register that drives the
controls of all eight macros and the drain choice, so the placer puts it
near the banks and the drain choice gets about 420 ps of wire before its
first gate. The guard's path also passes the drain, because an entry that
drains in the cycle raises no guard. The sequencer now keeps a second copy for the pool. The write row is
now registered with the drain choice, and the rotator keeps its own copy of
the arbiter's allocation. Synthesis had merged the two macros' copies of
the chip and write enables in runs A and B (the address copies stayed), and
they are now separate registers. These four changes keep the behaviour, pass
both testbench copies, and were made after run B, so no placement has
measured them. The grant's fan-out to the sequencer's next state (-139.7 ps), the
write data select (-126.0 ps) and the result port's compare (-42.0 ps) are
open. No path of runs A and B needs a register at the macro pins. The read
data reach ``rotator.cap_record`` with +156.8 ps in run A and +177.0 ps in
run B, an estimate because the SRAM has a typical view only, and the worst
capture path starts at a select register.

Not run
-------

The clock tree and routing were not run, so the figures have no clock skew
and no routed wires, and hold (-12.5 ps in run B) is with ideal clocks. The
global route of run A was stopped to keep to one placement at a time, and
the global route of run B was not read. The testbench in the tree was being
changed to match this pipeline, so ``signoff run --only lock,design,bench``
was not run, nor mutants, coverage or equivalence.
