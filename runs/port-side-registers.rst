port-side-registers
===================

Run ``full-pass-repair`` missed the 485 ps input budget of the result port
by 57.1 ps at ``arbiter.reprice_res_ready_reg/D`` and 54.5 ps at
``arbiter.ready_q_reg/D``, and 27 of its 79 failing setup endpoints were the
rotator's series compares (``rotator.lane[].slice[].same[]``) loaded from
``reprice_res_series``. The output ``reprice_res_ready`` missed its budget
by 53.1 ps. Both ready registers stood at x = 66 to 69 um, by the pool,
213 um from the east pins.

The first trial put those registers, and the pool's series compares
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

A second placement kept only the two ready registers in the region. Its
repair still ended its passes on ``arbiter.reprice_res_ready_reg/D`` at
-135.7 ps (1,103 endpoints failing at that point of the first pass): the
ready's next state is computed from the pool's open entries and merges, late
in the cycle, and then crossed the 213 um to the east edge. Both placements
were abandoned and the registers stay unfenced. Their misses in run
``full-pass-repair`` came after routing (both met at placement, by 13.8 and
35.5 ps), and they stay open with that cause. Moving the port register
alone to the pins needs the ready's next state split so that only the
result valid is late, which is an RTL change.

Both trials also carried the new scan order (chains grouped by clock gate),
which moved placed setup after electrical repair from -275.0 to -245.4 ps
in the second trial, so the losses above are the regions' own.
