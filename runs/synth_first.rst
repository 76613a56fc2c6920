First synthesis
===============

The full top, ``LANES`` = 2, was synthesized with ``make synth`` at the SS
corner with the LVT, RVT and SLVT libraries loaded (commit 7a94710, repeated
on 6220581 with the same count to within 1%).

::

   cells 119936
   flops 13449
   clock_gates 111
   srams 8
   cell_area_um2 16070
   vt_L 14978 12.5%
   vt_R 95278 79.4%
   vt_SL 9680 8.1%

.. list-table:: Per instance
   :header-rows: 1

   * - unit
     - copies
     - cells
     - flops
     - area (um2)
   * - ``tu_lane``
     - 2
     - 36,057
     - 3,290
     - 4,994
   * - ``tu_reprice_queue``
     - 1
     - 15,268
     - 1,076
     - 1,847
   * - ``tu_bank_arb``
     - 1
     - 12,811
     - 2,516
     - 1,748
   * - ``tu_rotator``
     - 1
     - 7,277
     - 808
     - 929
   * - ``tu_sweep_seq``
     - 1
     - 4,420
     - 367
     - 539
   * - ``tu_underlying_table``
     - 1
     - 3,209
     - 712
     - 432
   * - ``tu_tick_intake``
     - 1
     - 1,070
     - 509
     - 181

The count is 2.4 times the estimate of about 50,000 cells, and the standard
cell area is 1.8 times the 8,700 um2 of the estimate. Each lane alone is
about 36,000 cells: its carry-save tree of 64 Booth rows is some 12,400 XOR
and XNOR gates and 2,700 majority gates, and about 13,500 inverters in the
whole block come from the only allowed flop having an inverted output. The
queue's 32-entry, seven-way shift select and its 68 comparators, and the
write pool's 8 records of 256 bits, make up most of the rest. Nothing was cut
or added to move the count. The locked planned size is 100,000 cells, so the
size check's bar of 1.5 times that holds; against the requirements' estimate
the count is far off, which is reported here and in the README.

At 48% utilization this area needs a core of about 264 x 176 um instead of the
210 x 140 um of the plan, so the trial outline was raised to 270 x 180 um.
