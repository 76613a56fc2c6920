check-scripts-bad-input
=======================

The project's own checks for scan, reset, threshold voltage and clock arrival
(``make scan-flush``, ``reset-x``, ``slvt-share`` and ``clock-report``) were
run on the newest inputs available and on one bad input each, to see them
pass and fail. Each target takes its database or netlist from a make
variable, so the runs below name their input on the command line. Every bad
input is a copy made by a scratch command under ``build/``.

The placed database is the legalized placement of run
``place-pins-beside-macros`` (13,445 scan flops). The synthesized netlists are
the one of run ``synth_first`` (119,936 cells) and one synthesized from commit
449ab02 (120,807 cells).

Scan flush
----------

The chain trace on the placed database found 16 chains (890 flops on each of
chains 0 to 14 on ``clk``, 95 on ``hclk`` for chain 15), every scan flop in
one. The shift simulation of the netlist written from that database, in
Icarus with the cell models from the slow Liberty files, passed after 955
cycles of each clock (about 6 minutes)::

   chain  0  clk     890 flops  inverting 0    65 cycles checked     0 mismatches  first at cycle -1
   chain 15  hclk     95 flops  inverting 1    65 cycles checked     0 mismatches  first at cycle -1
   scan flush passed: 16 chains

The flush passed in the same way on the netlist of the scratch clock tree
described under Clock report, with 259 clock and delay buffers between the
clock ports and the flops. The cell models update their flops with
nonblocking assignments, so the buffer depth of the zero-delay tree does not
race the data.

The first bad input was a copy of the placed netlist with the scan input of
``lane[0].present.datapath.l2_base_theo[11]_reg`` tied to 0. Chain 5 then
failed and the others passed::

   chain  5  clk     890 flops  inverting 0    65 cycles checked    32 mismatches  first at cycle 891
   scan flush FAILED: 1 of 16 chains

A chain table with chain 0 one flop short (889) and chain 1 one flop long
(891) failed both chains (34 and 38 mismatches in 65 cycles), so the check
holds each chain to its exact length. A copy of a power-grid database from
a floorplan run without the scan step (13,445 plain flops, no chains) stopped
the trace before the simulation::

   [WARNING FLW-0062] chain 0: 0 flops on clocks {}, ends at '0 scan loads after 0 flops'
   [ERROR FLW-0065] 16 faults in the scan chains of the database

Reset with unknown start
------------------------

Both resets were asserted at time zero from an all-unknown state and held for
their minimum lengths (specification, section Resets): 15.112 ns for
``rst_n`` and 19.556 ns for ``hresetn``, with ``clk`` at 889 ps and ``hclk`` at
2 ns. Every other input was held at a known value, with no transfer offered
and ``reprice_req_ready`` low, so that registers hold their state. Both
synthesized netlists passed, with the same outputs::

   15.111 ns  rst_n minimum reached    rst_n 0  hresetn 0  tick_ready 0  theo_valid 00  reprice_req_valid 0  reprice_res_ready 0  hreadyout 1  hresp 0
   120.000 ns  end                      rst_n 1  hresetn 1  tick_ready 1  theo_valid 00  reprice_req_valid 0  reprice_res_ready 1  hreadyout 1  hresp 0
   reset_x passed: 666 samples, every control output known

The bad input was a copy of the netlist of run ``synth_first`` in which the
reset term of ``queue.reprice_req_valid_reg`` (input B of the OA21 gate that
feeds its D pin) was tied to 1. The port stays low while ``rst_n`` is low,
because the asserted synchronizer output forces it, and becomes unknown once
the reset is released::

   18.226 ns  unknown  rst_n 1  hresetn 0  tick_ready 1  theo_valid 00  reprice_req_valid x  reprice_res_ready 1  hreadyout 1  hresp 0
   reset_x FAILED: 336 of 666 samples with an unknown control output

An earlier version of the testbench held ``reprice_req_ready`` high. The same
bad netlist then passed, because the request register loads the empty queue's
head every cycle and so leaves the unknown state without a reset. The
testbench now holds the ready low.

SLVT share
----------

Taps, fill and macros are left out of the share, which counts the standard
cells that have a signal pin. The bar of 32% applies to the count of cells,
and the area is reported beside it.

.. list-table::
   :header-rows: 1

   * - input
     - cells
     - SLVT cells
     - SLVT area
     - result
   * - netlist of run ``synth_first``
     - 119,936
     - 8.1%
     - 5.0%
     - pass
   * - placed database
     - 132,516
     - 2.2%
     - 1.7%
     - pass
   * - bad input: ``synth_first`` with every INVx1 and XNOR2x2 made SLVT
     - 119,936
     - 35.4%
     - 28.4%
     - fail

::

   slvt share FAILED: 35.4% of cells (28.4% of area) are SLVT, above 32%

Clock report
------------

On the placed database, whose clocks are still ideal, the report stopped at
both corners::

   clk: port net drives 0 buffers and 875 other cells
   hclk: port net drives 0 buffers and 28 other cells
   clock report FAILED at slow: no clock tree for clk and hclk in build/checks/inputs/placed.odb

No database of the flow's clock tree stage existed yet. The report was
developed on a scratch tree built with ``clock_tree_synthesis`` and its
defaults on a copy of the placed database, without the flow's sram clock
placement or port register balancing. Arrivals are midway between early and
late, with placement parasitics. The bars are those of the design review
(cases R9 and R10): port registers within 30 ps of their clock's mean
arrival at SS and FF, and each sram clock pin at least 40 ps ahead of every
register that launches its inputs at FF. The scratch tree failed on the port
registers at both corners and on every sram at FF::

   clock registers      min     mean      max     skew   (ps)
   clk       13352    265.6    320.2    365.3     99.7
   hclk         97     76.1     80.3     84.4      8.3
   clk   port registers  1467  from   -40.4 to   +31.2 around the mean  worst lane[0].present.datapath.out_valid_reg/CLK  FAIL (within 30)
   bank[3].store.sram0.macro            clock   325.7  launch  138 registers   286.0 to   316.6, mean   292.9  early by  -39.7  FAIL
   clock report FAILED at fast: 9 items

At SS the same tree gave 417.1 to 577.7 ps of insertion on ``clk`` (mean
513.5) and port registers from -54.6 to +43.6 ps around the mean. These
figures belong to the scratch tree only and say nothing of the flow's tree.

The first database of the flow's clock tree stage, taken before that stage
was committed (after its port register balancing and its setup and hold
repair), was then reported. It failed at both corners, on the ``clk`` port
registers and on every sram at FF. The ``hclk`` port registers passed.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - ``clk`` insertion, min / mean / max (ps)
     - 332.6 / 454.2 / 712.5
     - 213.7 / 287.1 / 455.4
   * - ``clk`` skew (ps)
     - 379.9
     - 241.7
   * - ``hclk`` insertion, min / mean / max (ps)
     - 131.7 / 135.2 / 143.1
     - 76.9 / 79.9 / 85.3
   * - ``clk`` port registers around the mean (ps), 1,467 registers
     - -40.1 to +159.7
     - -22.9 to +121.2
   * - ``hclk`` port registers around the mean (ps), 84 registers
     - -3.5 to +3.2
     - -3.0 to +2.2
   * - sram clock ahead of its earliest launching register (ps)
     - -23.8 to 46.2
     - -15.7 to 32.0

::

   clk   port registers  1467  from   -22.9 to  +121.2 around the mean  worst queue.held_ahead[10]_reg/CLK  FAIL (within 30)
   bank[0].store.sram0.macro            clock   247.8  launch  138 registers   232.1 to   451.8, mean   298.4  early by  -15.7  FAIL
   clock report FAILED at fast: 9 items

Against the mean of its launching registers, rather than the earliest, the
srams are 25.2 to 57.5 ps ahead at FF, and five of the eight would meet 40 ps.
The report holds each sram to every register that launches its inputs.

Not checked
-----------

- The clock report has run on one tree of the flow, before its stage was
  committed, and not with extracted parasitics. It has not yet been seen to
  pass.
- Neither the scan flush nor the reset check has run on a routed database or
  on the final netlist, which do not exist yet.
- The reset check applies both resets together from time zero, once, with no
  traffic. Resets in mid-traffic, alone and in each cycle of a crossing are
  left to the testbench.
- The flush checks each chain at its ``scan_out`` port only. It does not
  compare the order of the flops inside a chain with the database.
