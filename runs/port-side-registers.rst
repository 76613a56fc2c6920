port-side-registers
===================

Run ``full-pass-repair`` missed the 485 ps input budget of the result port
by 57.1 ps at ``arbiter.reprice_res_ready_reg/D`` and 54.5 ps at
``arbiter.ready_q_reg/D``, and 27 of its 79 failing setup endpoints were the
rotator's series compares (``rotator.lane[].slice[].same[]``) loaded from
``reprice_res_series``. The output ``reprice_res_ready`` missed its budget
by 53.1 ps. Both ready registers stood at x = 66 to 69 um, by the pool,
213 um from the east pins.

This trial put those registers, and the pool's series compares
(``arbiter.same_bit``, 80 registers), in the queue's region on the east
edge (242 registers; queue region 68% full with padding). It was judged at
placement on the RTL of commit 5453b60 and stopped there.

.. list-table:: Placed setup at SS by register group (ps, failing endpoints)
   :header-rows: 1

   * - register
     - full-pass-repair
     - this trial
   * - ``arbiter.bank_data.slice.chosen``
     - -28.6 (7)
     - -119.7 (179)
   * - ``arbiter.reprice_res_ready``
     - +13.8
     - -55.4 (1)
   * - ``arbiter.ready_q``
     - +35.5
     - -51.9 (1)
   * - ``arbiter.same_bit``
     - +21.6
     - -51.6 (37)
   * - ``rotator.lane.slice.pool_select``
     - +37.4
     - -43.7 (4)
   * - worst, TNS
     - -28.6, -0.1 ns
     - -119.7, -9.0 ns

The compares' results feed the pool's match logic and the bank data
selects, which stay by the pool, so every such path now crossed the core
twice in one cycle, and the ready pair's next state waits on that match.
The placement was abandoned. The next run keeps only the two ready
registers in the region and leaves the compares by the pool, where they
met at placement. The misses of run ``full-pass-repair`` at these
registers came after routing, so they are a matter of the routed wire,
not of the placed position.
