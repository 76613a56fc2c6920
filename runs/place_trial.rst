Trial placement
===============

The netlist synthesized from the RTL between commits 6220581 and e67ec06
(scan flops swapped in by ``flow/scan.tcl`` at the floorplan) was placed on
the trial outline, a core of 270 x 180 um, with the north macro group in the
west half and the south group in the east half (doc/floorplan.rst). Timing is
at SS with 5% derates, 27 ps setup uncertainty and placement parasitics.

Fenced placement failed
-----------------------

The first run, with an exclusive placement region per lane, did not converge::

   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
   increasing relative to minimum,and the HPWL has significantly worsened.

Each lane region was 8,523 um2 for 6,540 um2 of the lane's cells, 77% before
the one-site padding, against the placer's target density of 0.60. The
regions are sized from the plan's lane area, which the lanes exceed by a
factor of three (runs/synth_first.rst).

Unfenced placement
------------------

The same database without regions converged (overflow 0.099 at iteration
434) and legalized with a largest displacement of 18.4 um::

   Design area 29852 um^2 61% utilization.
   worst slack max -750.87
   tns max -460386.66

.. list-table:: Worst setup slack by unit
   :header-rows: 1

   * - unit
     - worst (ps)
     - failing endpoints
   * - ``arbiter``
     - -751
     - 67
   * - ``bank[0..3]`` control registers
     - -696 to -630
     - 1,067
   * - ``lane[1]``
     - -397
     - 695
   * - ``sequencer``
     - -328
     - 349
   * - ``lane[0]``
     - -267
     - 655
   * - ``rotator``
     - -116
     - 482
   * - ``queue``
     - -114
     - 654
   * - ``reprice_req_valid``, ``theo_valid``, ``reprice_res_ready``
     - -75 to -47
     - 4

The worst path starts at an underlying's enable register, runs through the
sequencer's grant and the read banks (``rd_en``), the arbiter's drain choice
and ends on the pool's wait counters and the bank control registers, about
30 cells and 1,579 ps. The whole issue decision, the drain choice and the
loads of the four bank control registers beside the macros fall in one cycle,
and placement puts the macros 100 um and more from the sequencer. The lanes
miss by 267 to 397 ps: without fences their trees spread over a third of the
core (runs/place_trial.png), so the wire that the plan's per-stage budget
left out costs more than the 140 to 160 ps that each LVT stage had to spare
without wires.

RTL changes that follow
-----------------------

- Issue in two cycles: the sequencer registers its grant and the read banks,
  and the drain choice and the bank control registers use those registers in
  the next cycle, with a copy of the control registers beside each bank. The
  theo then leaves in cycle 14, two of the 16 cycles still spare.
- Pool wait counters and the starvation flags computed from registered drain
  choices, off the issue path.
- Lanes: one more stage in L1 and L2 (the moves and the maximum) and in the
  L5/L6 tree split, and lane regions sized from the measured lane area at about
  60%, which needs the frozen outline recomputed.
- Queue: a one-entry buffer behind the request register so that
  ``reprice_req_ready`` loads only the request register and the buffer
  instead of fanning out to every entry select.

Not run: hold, clock tree, global routing (overflow is the placer's own
figure, not the router's), DRC.
