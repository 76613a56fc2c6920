ready-beside-pins
=================

This run builds the design from a clean checkout with the result port's
ready registers placed beside the port's pins, to meet the
``reprice_res_ready`` budget that run ``clean-checkout`` missed at SS.

Cause and fix
-------------

The complete sign-off of run ``clean-checkout`` failed one output budget::

   fail output_setup/func/SS: -0.006593 ns (at least 0), arbiter.reprice_res_ready_reg/QN to reprice_res_ready; 1 of 197 endpoints miss

and the valid's path into the other ready register missed by 3.7 ps
(``reprice_res_valid`` to ``arbiter.ready_q_reg/D``). Global placement
puts both ready registers, and the six gates between ``reprice_res_valid``
and them, with the pool and sequencer state that feeds them, at x 43 to
67 um, about 230 um west of the pins at x 281.6 um. The valid's path in and
the ready's path out then both cross the core, and both are mostly buffered
wire (on the way out five BUFx6f, then an INV, an AND2 and the output
buffer, 359 ps from the register's clock pin to the port at SS). The
netlist ECO stage then moved the port's register onto the gate that
drives its next state's latest input, which in this layout lay further
west (x 43 um). That move had been drawn for run
``ahb-reset-eco``, where it met the budget by 24 ps.

Commit 240532c moves the two registers and the gates between
``reprice_res_valid`` and them beside the pins after global placement
(``flow/place.tcl``), found by query: the registers by name, the gates as
those both reached from the port and reaching the registers' data inputs.
The netlist ECO stage no longer moves the register; that section is kept
outside the build (``eco/ready_register_move.tcl``). Its compare clone now
looks at every bit of both lanes' result series compares and clones where
the registers more than 30 um from the compare are within 50 ps of failing
at SS as placed, and reports a structure that it does not expect instead
of stopping.

Two placements of the same netlist were compared at the placement stage
before the clock tree (estimated wires, ideal clocks, SS):

.. list-table:: Placement of the ready group
   :header-rows: 1

   * - group at
     - ``reprice_res_ready`` out
     - worst state path into the port's register
   * - x 276.6 um, beside the pins (this run)
     - +130.5 ps
     - -1.8 ps (``sequencer.rd_en_pool[2]_reg``, 490 ps of gates)
   * - x 162.9 um, half way (run ``ready-half-way``, stopped in the clock tree)
     - +47.6 ps
     - +45.0 ps

Half way, neither kind of path fails as placed, so no repair stage works on
them, while the route of run ``clean-checkout`` took 43 ps from the
estimate of the valid's path into ``arbiter.ready_q_reg``. Beside the
pins the port paths are short, and the state paths are mostly gates,
which the repair stages size and swap.

The run
-------

The layout of commit 240532c from a clean clone with an empty build folder
has not finished: no stage after placement has a result in this record.

Sign-off
--------

Not run.
