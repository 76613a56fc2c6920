place-pins-beside-macros
========================

A placement without the lane fences, run while the fences diverged (run
``place-fence-divergence``), with the groups arrangement in the 270 x 180 um
core and the netlist of 119,936 cells. It placed and legalized, and showed
three faults of the flow.

Pins beside the macro groups. The pins were spread over the full height of
each edge, so about half of the east pins stood beside the south group and
half of the west pins beside the north group. The macros block M1 to M4, and
the wires from those pins crossed the groups on M6. The global route (ten
rip-up rounds) left 10,284 congested gcells, 10,000 of them horizontal and
most over the south group (x 160 to 220 um, y 0 to 80 um)::

   violation type: Horizontal congestion
       srcs: net:_003089_ net:_003680_ net:bank\[2\].store.rd_data[123] ...
       comment: capacity:4 usage:5 overflow:1
   [WARNING GRT-0115] Global routing finished with congestion.

Planned fix, not yet in the committed flow: the west pins stay below the north group and the east pins above the
south group, where each edge faces an open pocket.

Stale scan chains. The chains were stitched after the floorplan's rough
placement, and global placement then started again from scratch, so the chain
order no longer followed the flops. The nets that carry a scan input came to
191,545 um of the 1,229,088 um of wire (HPWL). Fix: scan goes in after the
timing-driven global placement.

Scan enable unbuffered. The functional constraints hold ``scan_en`` at 0, so
repair left its 13,446 loads on one net::

   queue.reprice_req_bound[3]_reg/SE     320.00 150538.69 -150218.69 (VIOLATED)

Planned fix, not yet in the committed flow: the flow reads the constraints with ``test_ports_free`` set, which leaves
``scan_en`` and ``test_mode`` free, so repair buffers the enable and sees the
shift paths.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS at SS, clk
     - -873.5 ps (``arbiter.wait_count[7].waited``)
   * - setup TNS at SS
     - -985.7 ns
   * - worst table crossing (set_max_delay 889 ps)
     - -107.7 ps (``crossing.reply_rdata[19]``)
   * - worst hold, ideal clocks
     - -12.2 ps
   * - congested gcells after global route
     - 10,284 (overflow 32,397)
   * - HPWL after legalization
     - 1,229,088 um
   * - standard cell area
     - 17,612 um2

The slack figures of this run are not comparable with a run whose chains
follow the placement.
