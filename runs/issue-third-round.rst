issue-third-round
=================

The issue pipeline (sequencer, arbiter, banks and rotator) was changed a third
time for timing and placed four times (runs ``issue-third-round-a`` to ``-d``,
A to D below) with ``make PNR_THREADS=4 place`` on the 270 x 180 um trial core
and the flow of commit 86c5d02, at SS with 5% derates, 27 ps setup
uncertainty, placement parasitics and ideal clocks. The starting point is run
``place-integrated``. The lanes, the queue and the other units are as in
that run, so their figures move only with placement and are not part of this
record. No port and no cycle of the Pipeline table changed.

Cause
-----

The worst paths of ``place-integrated`` by register group had four causes:

- Select registers drove whole 256-bit words. The rotator's pool-hit and
  move registers reached the AO222 of ``cap_record`` through chains of BUFx2
  with 10 loads each, and the drain choice ``arbiter.winner`` reached the
  bank write data through six buffers and 250 ps of wire::

     rotator.read_moved[1]_reg -> 5 x BUFx2 -> AO221 -> rotator.cap_record[373]_reg   -262.6
     arbiter.winner[3]_reg -> 6 buffers -> OAI22 -> bank[0].store.sram0.wdata[121]_reg   -197.8

- The pool compared the input register's series with every entry in the cycle
  that used the match. ``in_series`` (an SDFHx1 with 17 to 20 loads) reached
  ``|match`` at about 590 ps, and the allocation, the next drain choice, the
  write row, the age matrix and the ready count all followed it::

     arbiter.in_series[3]_reg -> compare -> |match -> alloc -> ready count -> arbiter.ready_q_reg   -242.7
     arbiter.in_series[3]_reg -> compare -> |match -> choice -> arbiter.wr_row[5]_reg              -218.1

- The sequencer's read enables waited for the whole grant, whose request
  mux took ``slot`` through three buffers of 10 loads, and then crossed
  230 ps of wire to the register beside the banks::

     sequencer.slot_reg -> request -> pick -> grant -> reading -> sequencer.rd_en_pool[2]_reg   -232.3

- The starvation guard took the drained entries from the read enables
  (``arbiter.wr_load`` to ``sequencer.tick_hold``, -128.3 ps).

``reprice_res_ready`` missed its 485 ps output budget by 178.9 ps, but not from
the arbiter. Its worst path starts at the reset synchronizer on the west edge
and crosses the die to the AND gate that forces the port low in reset
(``core_reset.second`` through 11 buffers, 320 ps).

Change
------

- The rotator keeps one copy of its select registers for every 32 bits of a
  lane's word (8 pool selects, 4 bank selects, and the input register's 10
  compare bits), marked ``keep``. The move of the input register into a new
  entry is folded into the pool select before the register. The input
  register's compare with the result port is registered bit by bit and
  combined at capture, because the port arrives at 485 ps.
- The arbiter registers, for every entry, the bit-by-bit compare of its next
  series with the result port, so the match in the next cycle is an AND of
  registered bits. It registers the lowest free entry, a one-hot bank per
  entry, and the starvation flag of each entry from the next state.
- The next drain choice is worked out for both outcomes of each bank's drain,
  and the late read enable only selects one. The data select of each bank
  keeps a copy of the choice for every 32 bits of the record. The write row
  is selected in the drain cycle from the registered choice, since a chosen
  entry already holds its series.
- The ready count is a threshold of the entries that are free or written by
  the next cycle, less one for the input register's result, and the port's
  valid selects last. ``reprice_res_ready`` leaves from a register of its own,
  which also holds the pool's local reset, followed by the reset AND gate.
- The sequencer registers each sweep's issue request and the fresh
  underlying's table check from the next state. A clearing table write
  reaches the grant as the cancel pulse, a register, in place of the table's
  decode. The read enables and the issued pair are selected from the parts
  of the grant rather than from the grant.

Run D added a copy of the local reset for each sweep state and nothing else.
It is not kept (see Results).

The old and the changed arbiter, rotator and sequencer were each simulated
side by side (Icarus, random inputs, resets in mid-traffic), and every output
was compared in every cycle where it is used: 24,000 cycles for the arbiter
(single-bank bursts, random read enables), 20,000 for the rotator and
30,000 for the sequencer on each of several seeds, with no difference. The
comparison benches were scratch files and are not in the tree.

Results
-------

Synthesis of run C's RTL, which is the RTL kept, gave 128,187 cells, 17,641
flops and 17,676 um2 of standard cells, against 126,430, 16,955 and
17,379 um2 for ``place-integrated``: 686 more flops and 1.7% more cell area.

::

   place-integrated  place  slow_setup -406.3 ps -175.0 ns  fast_hold -12.2 ps
   run A             place  slow_setup -313.2 ps  -92.7 ns  fast_hold -11.9 ps
   run B             place  slow_setup -241.7 ps  -58.7 ns  fast_hold -12.5 ps
   run C             place  slow_setup -217.5 ps  -29.6 ns  fast_hold -12.2 ps
   run D             place  slow_setup -203.9 ps  -36.5 ns  fast_hold -12.2 ps

.. list-table:: Worst setup slack by register group after placement (ps), with failing bits
   :header-rows: 1

   * - register group
     - place-integrated
     - run A
     - run B
     - run C
   * - rotator.cap_record
     - -262.6 (324)
     - +87.2
     - +122.9
     - +122.1
   * - rotator.read_in_hit, then the slice selects
     - -91.2 (2)
     - -33.4 (4)
     - -33.2 (9)
     - +32.0
   * - arbiter.ready_q
     - -242.7 (1)
     - +2.4
     - +96.2
     - +147.2
   * - arbiter.wr_row
     - -218.1 (32)
     - -228.2 (32)
     - -103.1 (28)
     - removed
   * - arbiter.winner
     - -211.0 (32)
     - -226.6 (30)
     - -40.6 (12)
     - +123.4
   * - arbiter.older
     - -209.5 (43)
     - -220.8 (47)
     - +80.0
     - +65.3
   * - arbiter.bank_data.slice.chosen
     - new
     - -283.1 (250)
     - -152.3 (222)
     - +3.1
   * - arbiter.wr_load
     - -145.7 (4)
     - -4.2 (2)
     - +95.3
     - +160.5
   * - arbiter.pool_valid
     - -51.9 (1)
     - +229.3
     - +302.3
     - +321.2
   * - bank.store.sram0.wdata
     - -197.8 (76)
     - +220.1
     - +224.5
     - +188.2
   * - bank.store.sram1.wdata
     - -126.8 (45)
     - +321.2
     - +246.1
     - +296.4
   * - sequencer.rd_en, rd_en_pool
     - -232.3 (8)
     - +68.8
     - -25.9 (4)
     - -84.7 (8)
   * - sequencer.tick_hold
     - -128.3 (1)
     - -194.4 (1)
     - -100.8 (1)
     - -13.5 (1)
   * - sequencer.follower_of
     - -99.6 (11)
     - +17.3
     - -50.4 (10)
     - -141.9 (29)
   * - sequencer.position_of
     - -84.0 (8)
     - +60.2
     - -65.3 (10)
     - -119.1 (38)
   * - sequencer.bank.reader
     - -33.7 (1)
     - +34.6
     - -31.9 (4)
     - -176.6 (15)
   * - sequencer, worst of all groups
     - -232.3 (31)
     - -194.4 (16)
     - -241.7 (73)
     - -176.6 (138)

Run C brings the rotator, the arbiter and the banks inside the target of
-45 ps at placement, with no failing register (worst +3.1 ps, arbiter). The
sequencer is not. In run C its cells span 2 to 227 um of the 270 um core
width (10th to 90th percentile of cell x, median 15 um), while the arbiter's
median is at 254 um and the rotator's at 189 um. Its worst paths are wire::

   sequencer.local_rst_n_reg -> 11 buffers, 800 ps -> sequencer.bank[2].reader[1]_reg    -176.6
   sequencer.fresh_ready[1]_reg -> 4 buffers -> grant -> 3 buffers -> sequencer.follower_of[15]_reg   -141.9
   underlyings.tbl_count[11]_reg -> 5 buffers -> adder -> sequencer.sweep[1].last[8]_reg   -140.1

The sequencer's figures moved from run to run with unrelated changes (run A
-194.4, run B -241.7, run C -176.6), because its placement changes. Its
logic depth is now about 400 ps from register to grant. What is left needs
the sequencer placed in one piece between the table and the pool, as the
floorplan of the specification plans it (Floorplan, centre band).

Run D shows how much of this is placement. Its only change was nine
reset registers in the sequencer, yet every unit moved: the sequencer to
-168.1 ps (70 failing bits), and the arbiter (-161.6 ps,
``arbiter.bank_data.slice.chosen``) and the rotator (-156.6 ps,
``rotator.lane.slice.bank_select``) out of the target again, with the same
RTL as in run C. In run D the sequencer moved to the north-west corner and the
rotator east of the lanes (median x 226 um). Its worst paths start at SDFHx1
registers that drive 16 to 22 fF with slews above 200 ps and are not resized
(``sequencer.iss_series[10]_reg``, 162 ps clock to output, and
``arbiter.winner[4]_reg``), then cross 150 to 200 ps of wire. Run C's RTL
is kept, since it gives the better figures for these units and placement is
deterministic at four threads.

``reprice_res_ready``::

   arbiter.reprice_res_ready_reg -> INV -> AND2 -> output buffer -> reprice_res_ready   +210.2
   core_reset.second -> 12 buffers -> AND2 -> output buffer -> reprice_res_ready        -149.5

The port register meets its budget by 210 ps. The AND gate stays, because
the specification (Resets) requires the asserted synchronizer output to force
the port low at once. The synchronizer's output changes on a clk edge only
when it releases, and in that cycle the port register still holds the pool's
local reset, so the port stays low whatever the gate's other input does. The
path from ``core_reset.second`` to the port therefore carries no transition
that can be captured in one cycle, and the same holds for ``tick_ready``,
``reprice_req_valid`` and ``theo_valid``. A two-cycle setup exception on it,
with this reason, or a second synchronizer beside the east ports, would
remove the miss. Neither was made, because both belong to the constraints or
the reset structure.

Bench and mutants
-----------------

``signoff run --only lock,design,bench`` passed all 16 items on the RTL of
each run, with the same figures as before the change (``sweep_cycles`` 256,
``sweep_series`` 512, ``sweep_results`` 256, ``tick_latency_cycles`` 15,
``random_bank_results`` 256, ``same_bank_burst`` 13,
``starve_sweep_wait_cycles`` 25, ``starve_pool_wait_cycles`` 35).
``--only mutants`` passed with five survivors on the RTL of run B and four
on the RTL of run C (also on run D's), against five before. The draw moved, so
the numbers changed. The survivors on the kept RTL are 96 (lane 1 stage 4
clock-gate reset term), 103 (bank 3 low-half chip enable stuck at 1), 108
(queue entry 9 clock-gate reset term) and 109 (bit 1 of the first follower of
underlying 6 after a restart stuck at 1, in the next state when a tick
reaches the intake register in the cycle its sweep issues its last pair).
Survivor 109 needs a testbench case of that restart with a base whose next
series has bit 1 clear.

Not run
-------

The clock tree, routing and hold with a built tree were not run. The
Murphi models were not run, because no pool, drain or ready rule changed.
Coverage, equivalence and the gate-level runs were not run.
