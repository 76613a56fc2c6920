place-result-input-east
=======================

On the floorplan of commit bea5a13 the result input register, its clock
gate (``arbiter.in_gate``) and the port's ready register followed the pool
into the north group's first channel, 260 um from the result pins. After
the clock tree its gate's enable missed by 237.8 ps at SS, and at the global
route by 388.9 ps (runs ``route-clock-first``). This trial joins those
registers and the gate to the queue's region on the east edge, beside the
pins, and was placed and clocked with the flow of commit 3f19b12 (four
threads). It was not routed.

.. list-table:: Setup at SS (ps), placement estimate
   :header-rows: 1

   * - step
     - sequencer fence (bea5a13)
     - input register by the east pins
   * - placed, ideal clocks
     - -29.3 (TNS -0.2 ns)
     - -114.4 (TNS -4.4 ns)
   * - after the tree and repair
     - -237.8 (TNS -4.3 ns)
     - -163.0 (TNS -8.9 ns)
   * - worst after the tree
     - ``in_gate`` enable -237.8, ready register -107.2
     - ``in_gate`` enable -163.0, ``entry[5]`` gate enable -162.3, ready register -127.0

Placed, the ready register (-114.4 ps, its pool-state inputs now cross the
core) and the pool's bank data selects (-75.7 ps, 84 endpoints) got worse.
After the tree the gate's enable is 75 ps better but still misses: the
``reprice_res_valid`` arrives 485 ps after the mean clock arrival, which
leaves the enable about 320 ps after uncertainty and the gate's setup, and
the gate's own clock arrives about 240 ps ahead of the registers behind it,
which is the latency of its gated branch. The gates of
the pool's entries lose the same time. The trial was not taken into the
flow. Beside the pins, the enable needs a gated branch of under about
100 ps, or the register loaded through a data enable instead of a clock
gate, which is a change of the frozen RTL.
