Queue removal logic and east output ports
=========================================

The queue and the east output ports were placed with a trial floorplan that
adds an exclusive region for the queue, 34 um wide on the east edge above the
south macro group and beside the theo and reprice pins, which also holds the
lanes' queue copies. Lane 0 sits in the south-west pocket and lane 1 beside
the queue region. All runs below used ``make place`` on four threads, the flow
of commit 219883e otherwise, SS with 5% derates, 27 ps uncertainty, placement
parasitics and ideal clocks.

Cause
-----

With the region in place the queue spread no more, and the failing queue
paths all started at one register. The first spent head flag (slot 0 holds
the head popped in the previous cycle) fed the removal vectors of slot 0,
the head multiplexers and the 26 data multiplexers of the request register.
It reached the removal prefixes through an inverter with 10 loads and a
176 ps slew::

    71.2   71.2 v queue.head_second_reg/QN (SDFHx1_ASAP7_75t_L)
    80.9  192.2 ^ _189024_/Y (INVx1_ASAP7_75t_SL)
   100.5  292.7 ^ _189113_/Y (OA222x2_ASAP7_75t_R)
   ...
   107.2  764.7 ^ _191165_/Y (AOI22x1_ASAP7_75t_R)
    66.6  831.3 ^ _191166_/Y (BUFx2_ASAP7_75t_SL)
    68.4  899.6 ^ _191167_/Y (BUFx2_ASAP7_75t_SL)
   964.8 ^ queue.entry[29].series[9]_reg/D (SDFHx1_ASAP7_75t_L)
  -134.8   slack (VIOLATED)

After the prefix, the mapper placed the prefix outputs at the start of the
move code, since it sees every input arrive at once, so four more gates
followed before the select that fans out to the 31 bits of a slot.

``reprice_req_valid`` and ``theo_valid`` missed because of their reset force.
The force came from the compute reset synchronizer at the west edge and
crossed the die after its clock edge (about 350 ps of buffered wire), then
an AND2 and the port buffer. The theo registers of lane 0 stood in its
fence, 150 um and more from the theo pins.

Change
------

- The removal prefixes take the match flags as they are. The spent count
  leaves out a spent slot that is also matched, so every slot that closes up
  is still counted once, and the spent flags no longer feed the prefixes.
  The drop logic, which asks whether a lane removed a waiting entry, uses an
  OR of the masked removal vectors.
- A kept copy of the first spent head flag selects the request data.
- The landing code of each entry and of both insertions is formed in two
  steps. The offset from the insert and spent flags is kept through mapping,
  and the two removal prefixes then only shift it by zero, one or two places.
- Each lane's L9 output register (valid, series, theo, bound) has its own
  clock gate, so that it can be placed by the east pins, as the queue copies
  are. No register was added to the lane.
- A second reset synchronizer of ``rst_n`` stands by the east ports and
  forces ``theo_valid`` and ``reprice_req_valid``. Both synchronizers assert
  with the pin. Their releases may differ by a cycle, which is not visible,
  because both valids are held low by the synchronous reset for more than
  the cycles that follow (a theo needs a tick, which takes 15 cycles).

Results
-------

Run ``queue-third-round-base`` placed the RTL before this change with the
trial floorplan. Run ``-a`` added the prefix inputs, the request data copy
and the port changes, run ``-b`` the two-step landing code. In ``-a`` and
``-b`` the lanes' theo registers were not in the queue region, because
synthesis names them by the lane's output ports (``out_theo``) and the
floorplan matched another name. Run ``-c`` added the ungated ahead flags and
put those registers in the region. It stopped in global placement::

   [INFO GPL-0019] Utilization:                   101.810 %
   [ERROR GPL-0301] Utilization 101.810 % exceeds 100%.

The queue region of 34 x 94 um was already at 97.5% in run ``-b`` (with the
placement padding). Run ``-d`` placed the same queue without the theo
registers in the region and stopped the same way at 100.3%, because this
queue synthesized to 14,587 cells (1,805 um2) against 14,042 (1,744 um2) in
run ``-b``. The ungated ahead flags were therefore taken out again, and the
queue RTL is that of run ``-b``. The theo registers can join the region only
when it is widened, to about 40 um.

.. list-table:: Queue registers and east ports, worst setup slack at SS (ps)
   :header-rows: 1

   * - register or port
     - base
     - a
     - b
   * - ``entry.series``
     - -134.8 (228 failing)
     - -32.9 (16)
     - -18.4 (8)
   * - ``entry.bound`` (``comparator.b``)
     - -131.8 (360)
     - -39.8 (31)
     - -14.9 (4)
   * - ``entry_valid``
     - -127.7 (26)
     - -21.5 (6)
     - -7.1 (1)
   * - ``held_match``
     - -106.8 (28)
     - -53.3 (4)
     - -34.8 (12)
   * - ``held_ahead``
     - -92.8 (38)
     - -95.4 (46)
     - -53.9 (13)
   * - ``held_order``, its copies
     - +50.6
     - +66.6
     - -52.3
   * - spent flags, their copies
     - +0.3, +35.5
     - +101.5, +101.3
     - -22.3, -22.3
   * - ``reprice_req_valid``
     - -116.5
     - +109.6
     - +167.3
   * - ``theo_valid``
     - -17.2
     - +19.1
     - +85.4
   * - ``theo_value``
     - +10.4
     - -14.8
     - -24.5
   * - ``reprice_req_series``, ``reprice_req_bound``
     - +218.6
     - +215.2
     - +204.8

.. list-table:: Whole design
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - design area
     - queue cells, flops, area
   * - ``queue-third-round-base``
     - -201.8 (``arbiter.wr_row``)
     - -46.5
     - 30,723 um2
     - 13,892, 1,128, 1,719 um2
   * - ``queue-third-round-a``
     - -240.5 (``arbiter.wr_row``)
     - -13.2
     - 30,706 um2
     - 14,008, 1,129, 1,740 um2
   * - ``queue-third-round-b``
     - -289.6 (``crossing.reply_rdata``)
     - -15.6
     - 30,926 um2
     - 14,042, 1,129, 1,744 um2

The worst paths of the design are in other units and move between runs by
up to 90 ps with no change of theirs, so the spread between placements of
similar netlists is of that order and the queue figures carry it too.

In run ``-b`` the remaining queue paths are the comparator operands and a
match flag that is a weak flop with six loads::

    89.6   89.6 v lane[1].present.datapath.queue_bound[4]_reg/QN (SDFHx1_ASAP7_75t_L)
   102.1  191.7 ^ _154538_/Y (INVx1_ASAP7_75t_R)
   ...
    80.6  481.1 ^ _189847_/Y (BUFx2_ASAP7_75t_SL)
   ...
   853.6 ^ queue.held_order_reg/D (SDFHx1_ASAP7_75t_L)
   -52.3   slack (VIOLATED)

    131.5  131.5 ^ queue.held_match[37]_reg/QN (SDFHx1_ASAP7_75t_L)
   ...
    892.2 v queue.held_ahead[42]_reg/D (SDFHx1_ASAP7_75t_L)
    -53.9   slack (VIOLATED)

Each bound bit of a lane copy reaches 71 comparators through four buffer
levels (390 ps). Copies of the lanes' queue bound and series for each third
of the slots, and a copy of the match flags for the removal prefixes, are the
next changes. They were not made.

Checks
------

``signoff run signoff/gallatin_tu.toml --only lock,design,bench`` passed
(lock 2 of 2, design 14 of 14, bench 16 of 16) on each version, with
``test=queue`` reporting 264 drops, 258 updates, 27 removals, 496 ties and a
fill of 32, and the sweep at 512 series in 256 cycles. ``--only mutants``
passed with four survivors (10, 96, 104 and 109) on the versions of runs
``-b`` and ``-c``, against five before. The queue removal prefix node is no
longer among them, and the queue's entry 9 clock-gate reset term still is.

A random testbench outside the repository ran each version of the queue
beside the previous RTL and compared the request port every cycle (200,000
cycles a seed, 8 to 71 series, engine stalls, ties, resets of 2 to 11
cycles): six to ten seeds a version, no difference. Leaving the matched head
slots out of the spent count unmasked was caught in both seeds run with it.
Leaving the tail slots unmasked was not caught in four seeds, so that part
of the mask is not covered by a test.

Not run: hold with a built tree, the clock tree, routing, coverage and the
crossing check with the second reset synchronizer. The spread between
placements of one netlist was not measured.
