Design review
=============

The architecture plan was reviewed twice before design work, by readers who
had only the requirements and the plan. Each finding below is a failing case
worked through the plan. The fix is now part of the specification, and the
last column names the testbench run, model or layout run that covers it.
Runs of the testbench are named by their plusargs (``tb/tu_tb.sv``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The kit's SRAM model ORs a write into the row and starts unknown, so
       record A followed by result B for the same series leaves A | B and
       no theo matches the model.
     - blocker
     - ``tu_sram`` instantiates the macro, and the project's simulation model
       of the macro overwrites the row and reads before write. The sign-off
       command corrects the kit model in its own runs.
     - ``test=collide`` (a record replaced by its bitwise complement, then
       read); the four-state reset run
   * - R2
     - Controls registered at the end of the issue cycle are sampled by the
       SRAM one cycle later. A result drained in that gap was neither in the
       SRAM nor in the pool at capture, so the theo used the replaced record.
     - major
     - Timeline renumbered (capture in cycle 4, theo in cycle 13). A draining
       pool entry stays visible to the bypass until the SRAM edge that
       writes it.
     - bank pipeline model (``make model``); ``test=collide`` with results at
       offsets -3 to +3 around each read
   * - R3
     - With the queue head driving the request port, the payload changed
       under ``reprice_req_valid``, and an in-place update below tolerance
       withdrew the request without a transfer.
     - major
     - Request output register that holds valid and payload until
       ``reprice_req_ready``; its series counts as sent.
     - ``test=queue`` with the engine holding ready low across insertions and
       removals, checking that valid and payload stay stable
   * - R4
     - Results crowding one bank fill the pool, because a bank read every
       other cycle takes at most one write per two cycles; no pool depth
       sustains one result per cycle then.
     - major
     - The specification states the traffic the rate holds for and
       back-pressure without loss beyond it; the workload spreads results
       over the banks.
     - ``test=bankburst`` (single-bank burst: back-pressure, no loss, sweep
       completes); ``test=workload``
   * - R5
     - With a two-flop synchronizer and registered readies, transfers
       completed in the two cycles after the reset pin fell and were then
       wiped; registers behind clock gates never saw a synchronous reset.
     - major
     - Synchronizers assert asynchronously, their output forces the four
       handshake outputs low at once and ``hreadyout`` high, and every clock
       gate's enable includes the reset.
     - ``test=reset_clk``, ``test=reset_ahb`` and ``test=reset_both`` (reset
       in each cycle of a transfer); the four-state reset run
   * - R6
     - Two results for one series in consecutive cycles both hit the bypass;
       with the bank draining the first while the second merged, the second
       could be lost.
     - major
     - The input register has priority over the pool, and a merge into a
       draining entry keeps it valid with the newer record.
     - bank pipeline model; ``test=collide`` (back-to-back results for one
       series around its read and its drain)
   * - R7
     - Lane stages L1 and L2 did not fit one cycle at SS once the scan flop's
       clock-to-output (67 to 84 ps) was counted.
     - major
     - Eight lane stages; theo in cycle 13, three of the 16 allowed cycles
       left.
     - placed timing at SS per stage (runs/)
   * - R8
     - The two lanes did not fit the centre band at 48% utilization.
     - major
     - Other logic moved out of the band; lane placement regions near 60%
       density; the floorplan check script.
     - trial placement density map and global-route overflow (runs/)
   * - R9
     - Clock insertion delay charged to the 485 ps reprice output budget.
     - not a fault
     - Port budgets count from the mean clock arrival at the registers; only
       the spread of the port registers around the mean is charged, held to
       30 ps.
     - complete sign-off run (port budgets, clock skew)
   * - R10
     - Minor figures: an odd-length sweep loses one lane slot; flop and pin
       counts; the early SRAM clock must keep 40 ps at the fast corner.
     - minor
     - Corrected in the specification.
     - throughput table in the specification; cell and flop count at first
       synthesis (runs/); hold at FF on SRAM inputs in the first full run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With every term weighted ``2^(e_k - 32)``, the largest linear
       coefficient is 0.25 theo units per unit move. A delta of 1.0 with a
       1,000-unit spot move changed theo by 250, and the bound did not show
       the error.
     - major
     - Linear terms are weighted ``2^(e_k - 16)``; second-order terms keep
       ``2^(e_k - 32)``. The 68-bit sum still holds every term exactly.
     - arithmetic corner vectors (delta-of-one case) in ``test=arith``
   * - S2
     - The plan rotated the SRAMs by 90 degrees. ASAP7 is a FinFET process
       with one gate direction, so a rotated macro cannot be made, and an
       abstract-only macro would pass placement, routing and DRC anyway.
     - major
     - Only R0, MX, MY and R180 are allowed. The 84 um tall macros stand in
       separate columns along the north and south edges (doc/floorplan.rst).
     - floorplan check script (macro orientation)
   * - S3
     - The first AHB write after ``hresetn`` rises is sampled while the AHB
       logic is still held by its synchronizer, completes with OKAY and is
       lost.
     - major
     - The address phase is captured in the release window, held with
       ``hreadyout`` low, and executed when the logic leaves reset.
     - ``test=reset_ahb`` (NONSEQ write in the first ``hclk`` cycle after
       ``hresetn`` rises)
   * - S4
     - Ticks for one underlying in every cycle take every issue slot, stall
       the other sweeps and keep banks 0 and 1 busy so pool entries never
       drain.
     - major
     - Starvation guard: after 16 cycles without service, ``tick_ready`` is
       low for one cycle and the freed issue slot goes to the starved sweep
       or to the pool.
     - ``test=starve``
   * - S5
     - The effect of clearing an underlying's enable, or of changing its
       table, during a sweep was undefined; old coefficients could meet new
       exponents.
     - major
     - Clearing the enable cancels the sweep and completes only after the
       lanes drain; the other table registers accept writes only while the
       underlying is disabled.
     - ``test=ahb``
