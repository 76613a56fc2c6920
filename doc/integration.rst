Gallatin-TU integration
=======================

Gallatin-TU is handed to the chip as one flat ASAP7 hard macro,
``gallatin_tu``, which the chip places 16 times. Its views are written from
the final database of a run (``build/pnr/6_final.odb``) by ``make views``,
into ``build/pnr/views/``. They are build results and are never committed.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - view
     - written by
   * - ``gallatin_tu.gds``
     - layout, with the standard cells' layout merged from the PDK
     - ``flow/views_gds.py``, from the GDS of ``make gds``
   * - ``gallatin_tu.lef``
     - abstract: size, pins, and obstructions over every used layer
     - ``flow/views.tcl`` (``write_abstract_lef -bloat_occupied_layers``)
   * - ``gallatin_tu.v``
     - gate-level netlist
     - ``flow/views.tcl``
   * - ``gallatin_tu_ss.spef``, ``gallatin_tu_ff.spef``
     - parasitics at SS and FF
     - ``flow/views.tcl``
   * - ``gallatin_tu_func_ss.lib``, ``_func_ff.lib``, ``_shift_ss.lib``, ``_shift_ff.lib``
     - timing model of each mode at SS and FF
     - ``flow/timing_model.tcl``, one session each
   * - ``gallatin_tu_func.sdc``, ``gallatin_tu_shift.sdc``
     - constraints of each mode as timed on the final layout
     - ``flow/mode_sdc.tcl``

The PDK has one set of extraction rules, so both SPEF files hold the same
values. The Liberty files are written from the mode's constraints without
the ports' driving cell, which the model would otherwise count into every
arc. The modes differ at the ports (in shift mode the scan inputs and
outputs carry the chains, and 42 of the 197 clocked outputs keep an arc), so
each has its own Liberty file.

Every view names the commit of the checkout that wrote it and the run. The
run name is the make variable ``RUN_NAME``, which defaults to the commit
(``make views RUN_NAME=full-pass-repair``). The netlist, LEF and SDC carry
it in a comment on their first line, the SPEF in a comment after the
``*SPEF`` line, the Liberty in the library's ``comment`` attribute, and the
GDS in property 1 of the die box on layer 235/0.

Liberty and flat timing
-----------------------

The Liberty arcs count from the clock ports ``clk`` and ``hclk``. Setup and
hold at an input are the worst, over the registers that the clock captures,
of the data arrival less the capture clock latency plus the register's setup
time (for hold, the latency less the arrival plus the hold time). A
clock-to-output arc is a table over the output load. ``make view-checks``
compares each arc with flat timing of the final netlist and its SPEF at the
same corner and mode, and fails on a difference above 2 ps.

A top level timed with these Liberty files is optimistic against the
block's own flat timing, because the model leaves out four things:

- the on-chip variation of the block's SDC (5%, and 10% on the SRAM), so
  every arc is taken at the nominal delays. At SS this is 7 to 40 ps on the
  input setup and hold arcs;
- the wire of each output net, since a clock-to-output table counts only the
  load outside the block (up to 12 ps at SS, on ``hrdata[14]``, whose net has
  3.9 fF of wire). With the derates, clock-to-output is 15 to 55 ps below
  flat timing at SS;
- the early clock-to-output arrival. Liberty keeps one value, the latest, so
  hold at the outputs is timed with it, up to 265 ps late at SS on
  ``reprice_res_ready``;
- in shift mode, every register behind a clock gate. The timer disables
  the gates' clock arcs while ``test_mode`` is held at 1, so the shift
  Liberty has clock-to-output arcs for 42 of the 197 clocked outputs
  (``scan_out[0]`` to ``scan_out[2]`` among them) and setup and hold arcs for
  7 of the 16 scan inputs.

The figures come from run ``views-full-pass-repair``. Flat timing of the
top with ``gallatin_tu.v`` and its SPEF has none of the first three gaps.
The project's own OpenSTA sessions lose the paths behind the gates in flat
shift timing too, the check's flat side among them, while the sign-off
command's shift timing of the block reports them. The Liberty
``area`` is the area of the block's cells (32,570 um2), not of its outline
(53,082 um2).

SDC
---

Port delays count from the mean clock arrival at the registers, so each
``set_input_delay`` and ``set_output_delay`` in the written SDC names a
register's clock pin inside the block as ``-reference_pin``. The SDC therefore
serves flat timing of the top with the block's netlist. A top that uses the
Liberty model counts the port budgets from the clock ports instead, as the
model's arcs do.

Layout
------

The PDK has no layout of ``fakeram_256x128``, so the GDS holds each SRAM as
an empty cell of that name, to be filled from the memory's own GDS. The
GDS also carries the four soft placement blockages of the DEF on layer 31/0,
which is no layer of the PDK's map. The LEF and the GDS agree (run
``views-full-pass-repair``): the size is the die, 281.664 x 188.460 um, every
LEF pin has its pin shape and label in the GDS, and the obstructions on M1
to M7 cover every shape of M1 to M7 and of the vias V0 to V6.
