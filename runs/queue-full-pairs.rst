queue-full-pairs
================

Directed case of ``test=queue`` (``queue_full_pairs`` in ``tb/tu_tb.sv``,
commit a687133): a pair of results on a full queue with the engine holding
``reprice_req_ready`` low, so that no head is popped. Lane 0 inserts a new
series, ahead of the last entry (bound 1010) or tied with it, and lane 1
names a queued series, the last entry or another, and removes it or moves
it ahead (1505) or to the end (150); twelve such pairs, each from a queue of
32 entries, then the queue is drained against the model. The model counts
the eight classes of such pairs by (lane 0 ahead of the last entry, lane 1
names the last entry, lane 1 stays queued), and the run fails if one is
not reached.

On the RTL the run passes and reaches every class (``1 8 1 2 1 11 1 2``,
the random rounds adding to the directed ones).

The one-line change of the drop rule in ``rtl/tu_reprice_queue.v``::

   old: assign dropped = overflow & ~(last_lead0 & last_remove1);
   new: assign dropped = overflow & ~(last_lead0 | last_remove1);

passed all twelve runs of the bench before this case, and now fails the
queue run (Verilator 5.046, the bench built with the RTL, the SRAM model
and the kit's cell functions, ``+test=queue +period_ns=0.889``)::

   BENCH FAIL test=queue clk_cycle=11183 time=9941198: reprice_req_valid expected 0 got 1 (queue 0 entries)
   BENCH FAIL test=queue clk_cycle=11377 time=10113664: reprice_req_valid expected 0 got 1 (queue 0 entries)
   BENCH FAIL test=queue clk_cycle=12735 time=11320926: reprice request expected series 401 bound 150 got series 331 bound 450
   BENCH FAIL test=queue clk_cycle=12929 time=11493392: reprice request expected series 401 bound 150 got series 400 bound 300
   BENCH FAIL test=queue errors=4

The changed rule keeps an entry that the specification (Ordering rules)
drops when lane 1 removes the last entry or lane 0 lands ahead of it:
the two pairs in which lane 1 removes a series leave one request too many,
and the two in which lane 1 moves its series to the end send a series that
should have been dropped. Where lane 1 moves its series ahead of lane 0's
new one, the old and the changed rule give the same queue, so those pairs
cannot show it.
