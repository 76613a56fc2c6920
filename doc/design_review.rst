Design review
=============

The architecture plan was reviewed twice before design work, and its
pipeline change for timing (two-cycle issue, nine lane stages) once more
before that change was built, each time by readers who had only the
requirements and the plan. Each finding below is a failing case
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
     - Timeline renumbered (capture in cycle 4, theo in cycle 13; after the
       two-cycle issue, capture in cycle 5 and theo in cycle 15). A draining
       pool entry stays visible to the bypass until the SRAM edge that
       writes it.
     - bank pipeline model (``make model``); ``test=collide`` with results at
       offsets -4 to +3 from the capture of each read, since a drained
       result is written four cycles after acceptance at the earliest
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
     - complete sign-off run, run ``full-pass-frozen`` (port budgets and
       port register skew, both missed there), and the sign-off checks of
       run ``full-pass-clock-first`` (every theo output met, one reprice
       request output and the port register skew missed), and of run
       ``full-pass-repair`` (port registers within 14.5 ps of the mean,
       every theo and request output met, ``reprice_res_ready`` missed by
       53.1 ps, listed as open)
   * - R10
     - Minor figures: an odd-length sweep loses one lane slot; flop and pin
       counts; the early SRAM clock must keep 40 ps at the fast corner.
     - minor
     - Corrected in the specification.
     - throughput table in the specification; cell and flop count at first
       synthesis (runs/); hold at FF on SRAM inputs in runs
       ``full-pass-frozen`` (two SRAMs clocked late there) and
       ``full-pass-clock-first`` and ``full-pass-repair`` (every SRAM
       early; against the windows that their slack allows, three SRAMs
       are short at SS and two at FF on the read side, listed as open)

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

Review of the pipeline change
-----------------------------

The reader worked the cases through small cycle models of the pool, the
drain choice, the bypass, the ready rule and the starvation guard, written
from the specification. The figures in the failing cases are theirs; the
figures after the fix come from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - With the drain choice registered a cycle ahead, every pool entry
       stays a cycle longer. Four results for bank 0 followed by one per
       cycle for banks 1 to 3 drop ``reprice_res_ready`` in cycle 10, and
       with each result's bank drawn at random most 256-cycle sweeps accept
       fewer than 256 results.
     - major
     - The drain choice also takes the result in the input register, as the
       youngest entry of its bank, and the ready rule counts an entry whose
       write lands at that edge as free. In a directed simulation of the
       arbiter a same-bank burst of 9 is absorbed (6 before, run record
       pool-ready-rule), and the rule is written exactly in the
       specification.
     - bank pipeline model; ``test=bankburst`` (exact ready check every
       cycle, FIGURE same_bank_burst); ``test=workload`` (FIGURE
       random_bank_results)
   * - P2
     - The 21-cycle starvation bound holds only for the oldest entry of a
       bank. A younger entry waits longer, and merges into an older entry
       whose write has started could hold it back without bound.
     - moderate
     - A merge into an entry whose write has started makes it the youngest.
       The bound is stated per entry, 21 + 5(n - 1) cycles for the n-th
       entry of a bank, at most 56.
     - ``test=starve``; bank pipeline model (guard limit cut to 4, two
       entries)
   * - P3
     - The queue's planned one-entry buffer behind the request register left
       the state of a buffered series undecided.
     - moderate
     - No buffer was built. The popped head stays one more cycle in a spent
       slot, so ``reprice_req_ready`` loads no entry select and the port
       behaviour is unchanged.
     - ``test=queue``
   * - P4
     - The cycle in which the latest tick values load was no longer stated.
       Loaded at the end of cycle 1, a pair granted for one tick would take
       the values of a tick accepted one cycle later.
     - moderate
     - The latest values load one cycle after the intake register, so the
       snapshot holds the values that the grant saw.
     - ``test=sweep`` (ticks for one underlying in consecutive cycles, theos
       against the model bit for bit)
   * - P5
     - A compute reset during a pending write had no stated outcome.
     - moderate
     - A drain that starts in or before the cycle that ends at the first
       ``clk`` edge after ``rst_n`` falls is written to both macros; later
       ones are discarded and the engine resends.
     - ``test=reset_clk`` (results for two rows of a bank that nothing
       reads, ``rst_n`` falling one to four cycles after the first is
       accepted, with a second result for the same bank or the same row;
       each row is read back after the reset and must hold exactly the
       record the rule selects); the reference model's compute reset tests
   * - P6
     - Stale and unclear text: 13 cycles and L8 left from before the
       change, the end of the active-sweep record, and which edge ends a
       reset for the first access after it.
     - minor
     - Corrected in the specification (latency 15, L9, the record loads from
       the sweep's next state, counted from the synchronizer's release).
     - ``test=reset_clk``, ``test=reset_ahb`` (access in the first cycle
       after each reset)

Review of the second reset synchronizer
---------------------------------------

The change gives ``rst_n`` a second synchronizer beside the east ports,
which forces ``reprice_res_ready``, ``reprice_req_valid`` and ``theo_valid``.
The reader had the requirements, the specification's Resets, Clocking and
test, Pipeline and Ports sections and the interface, and worked each
minimum-length reset, both orders of the two releases, a result offered
between them, the first access after the reset, the status read over AHB,
and scan shift. No case showed a fault at the ports within the
specification's limits.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - The interface tied the first high cycle of ``reprice_res_ready`` to
       "its synchronizer", which now reads as the second one. With the first
       releasing at edge 2 and the second at 3, ready is high from edge 3,
       the first cycle after the second's release.
     - minor
     - The interface names the first synchronizer, and the Resets section
       says which synchronizer does what.
     - ``test=reset_clk``, ``test=reset_both`` (exact ready check in every
       cycle)
   * - Q2
     - A pulse on ``rst_n`` shorter than a cycle can clear one synchronizer
       and not the other, and then ``theo_valid`` or ``reprice_req_valid``
       drops for two or three cycles while the lanes run.
     - minor
     - Such a pulse is below the minimum length; the specification now says
       it is not allowed and leaves the block undefined.
     - none (outside the specification's limits)
   * - Q3
     - ``rst_n`` falling just before a clk edge forces the ports
       asynchronously, so a neighbour can count a transfer at that edge as
       accepted while the block discards it. This held before the change.
     - minor
     - The specification now says such a transfer may look accepted and is
       discarded, so the engine sends it again.
     - none (no test drives ``rst_n`` next to a clk edge)


Review of the registered AHB reset
----------------------------------

The table request register and the access fields' clock gate both sampled
``table_start``, which contained the AHB reset synchronizer's output and so
fell with ``hresetn`` at any time. A reset just before the edge that starts a
table write could raise the request while the fields kept the previous
access's bits, or a mix, and the compute side would apply that access. The
AHB logic now resets from a registered copy of the synchronizer's output
(commit d5d878c). The reader of that change had the requirements, the
specification and the interface, and worked ``hresetn`` falling well before
and inside the window of the edge of each access state, a compute reset at
the same time, both resets at minimum length, the first access after the
AHB reset, ``clk`` at a tenth and at ten times ``hclk``, and scan shift.
Every case gave the write whole or not at all.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - ``hresetn`` falls 50 ps before the edge at which a table write
       starts. The request register takes its input from before the fall
       and is set, and the clock gate's latch closes on the fallen enable,
       so the fields keep the previous write. The compute side applies the
       previous write again, or a mix of both.
     - major
     - The AHB logic, the request's set term and the fields' load enable
       take the reset from the registered copy, and only the request
       register takes the synchronizer's output, as its reset.
     - ``make reset-edge`` (fails on the RTL before the change: 105 writes
       other than the one in flight in 200 trials)
   * - A2
     - The Resets text said ``hreadyout`` is high while the AHB logic is in
       reset, which contradicts the transfer captured after ``hresetn``
       rises and held with ``hreadyout`` low.
     - minor
     - The specification names the held transfer as the exception.
     - ``test=reset_ahb`` (access in the first cycle after the reset)
   * - A3
     - The text reset every AHB-side register from the copy, the status
       synchronizer among them. Reset to 0, it would show the compute side
       out of reset to the first access after a joint reset.
     - minor
     - None in the design, whose two-flop synchronizers have no reset. The
       specification now says so.
     - ``test=reset_both``
   * - A4
     - Until the registered copy asserts, ``hreadyout`` and ``hresp`` kept
       their normal values, so ``hreadyout`` could be low, or the second
       cycle of an ERROR response show, for up to two ``hclk`` edges after
       ``hresetn`` falls. ``hreadyout`` was also low at the first edge of a
       power-on reset when both copies and the address phase register power
       up set, and from the first edge of a reset that falls while a
       transfer captured after a release is held. AHB-Lite asks every slave
       to keep ``hreadyout`` high during reset.
     - major
     - The synchronizer's first stage, which the pin sets at once and which
       clears at the first edge after ``hresetn`` rises, forces
       ``hreadyout`` high. The synchronizer's output forces ``hresp`` to
       OKAY until the registered copy asserts. ``hreadyout`` is then high
       and ``hresp`` OKAY at every ``hclk`` edge with ``hresetn`` low, the
       first edge of a power-on reset included, and a transfer captured
       after ``hresetn`` rises is still held. The late ECO stage adds the
       term to the routed database as an OR2 ahead of the port's output
       buffer. Sign-off's crossings check fails on it, because the first
       stage then feeds more than the second stage and its output reaches
       the port unresolved. Open.
     - every run of the testbench, which judges both outputs at every
       ``hclk`` edge with ``hresetn`` low, the first of the run included;
       ``test=reset_ahb`` (``hresetn`` falls again one or two edges after
       the edge that captures a transfer presented as it rises) and
       ``test=reset_both``; ``make reset-edge`` (power-up from all ones and
       from random states of the AHB side's registers). On the RTL before
       the first stage forced ``hreadyout``, ``test=reset_ahb`` and ``make
       reset-edge`` fail, and so does every run started from all ones. On
       the RTL before either force, ``test=reset_ahb`` and
       ``test=reset_both`` fail.


Findings of the routed runs
---------------------------

The sign-off checks of run ``full-pass-repair`` left the misses below. Each
was traced to a cause in the reports, and each row names the run or test
that took the fix. Rows marked open stand in ``signoff/pending`` with their
latest figures.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - SRAM read data of bank 0's and bank 1's second macros into the
       rotator's capture registers misses setup by 96.8 ps at SS, 40.2 ps
       at TT and 12.2 ps at FF. The read path runs through an unbuffered
       76 fF net from the macro pin.
     - major
     - Per-macro lead windows derived from the slack on both sides of each
       SRAM (Gallatin-TU floorplan, SRAM clock lead): the two macros need
       about 105 to 113 ps more lead than the tree gives. The tree does not
       aim at the windows yet. Open.
     - ``make sram-slack`` and the clock report on runs
       ``full-pass-repair`` and ``full-pass-scan-order``; sign-off slack
   * - C2
     - The enable of pool entry 6's clock gate misses setup by 78 ps at SS,
       since the gate's clock leads its registers by their branch.
     - major
     - None yet beyond the tree stage's raising of each gated group. Open.
     - sign-off slack of run ``full-pass-scan-order``
   * - C3
     - ``reprice_res_ready`` misses its output budget by 53.1 ps and its
       register's input from ``reprice_res_valid`` by 57.1 ps, with the
       register 213 um from the east pins.
     - major
     - Two placements with the register in the queue's region beside the
       pins lost 91 to 107 ps of placed setup, because its next state comes
       from the pool in the same cycle; the register stays unfenced. Moving
       it needs the next state split in the RTL. Open.
     - runs ``port-side-registers`` and ``full-pass-scan-order``
   * - C4
     - Hold misses by 22.7 ps at FF on 453 scan inputs, on chain hops from
       the ungated tree into gated branches clocked 79 ps later; the tree
       stage inserted 9,897 hold buffers.
     - major
     - Chains take the flops of each clock gate together and the ungated
       flops last. A 25 ps hold margin on the global route was tried and
       dropped (15,427 endpoints inside it).
     - runs ``route-hold-margin`` and ``full-pass-scan-order`` (2,668 hold
       buffers at the tree); hold buffers after routing were tried and not
       kept, since no incremental route came out clean (run
       ``eco-hold-buffers``)
   * - C5
     - 502 pins over the 320 ps slew limit at SS, the worst 538.1 ps at the
       bank data select copies, whose nets the last incremental global
       route takes around the channels.
     - major
     - Slew and load margins of 20% and 10% on the global route's repair,
       and a second repair round on the final global route.
     - run ``full-pass-scan-order`` (sign-off electrical)
   * - C6
     - Clock slew at TT 92.9 ps against 60 on 21 pins of one leaf of bank
       1's write-data registers. The tree stage checks slew only at SS and
       FF, on the placement estimate.
     - minor
     - None yet. Open.
     - sign-off clocks of run ``full-pass-scan-order``
   * - C7
     - Five SRAMs outside the 60 to 100 ps lead window at SS, two below
       40 ps at FF.
     - minor
     - The single window is replaced by each macro's own, derived from its
       measured slack; the clock report holds each macro to it. The leads
       drift 25 to 45 ps between the tree and the final route, so the
       repair stage trims them back into their windows, and in run
       ``full-pass-skew`` all eight SRAMs lie inside them at SS and FF. In
       run ``full-pass-crossing`` two lie outside at SS, one whose read
       data leaves no room for a trim and one whose lead is too short,
       which a trim cannot mend. In run ``full-pass-ahb-ready`` four lie
       outside at SS for those reasons, while every SRAM path of that
       database meets at SS and FF (``make sram-slack``, least read data
       setup 20.2 ps). The runs of the late ECO stage keep that clock tree
       and the same four outside. Open.
     - run ``sram-lead-window``; clock report on runs
       ``full-pass-scan-order``, ``full-pass-skew``,
       ``full-pass-crossing``, ``full-pass-ahb-ready``, ``ahb-reset-eco``,
       ``ahb-port-buffer`` and ``ahb-port-skew``
   * - C8
     - Mutants 102, 107 and 109 (a macro enable or a clock gate held on)
       survive, since no port shows them.
     - minor
     - The specification states when a macro is enabled and when a clock
       gate opens, and a second bench build checks it at the cells.
     - run ``mutant-enable-checks`` (20 of 20 control mutants)
   * - C9
     - The CI floorplan check read 46.5% utilization on a placement without
       repair, while the outline was frozen on the flow's placement with
       repair.
     - minor
     - CI places with the flow's own placement stage.
     - run ``ci-place-stage`` (48.1%)
   * - C10
     - The hand-off Liberty is below flat timing by up to 54.7 ps, since
       the model leaves out the derates and the output wires, and the
       shift views have no arcs behind clock gates.
     - major
     - Each view's port arcs are set to the flat timing that the check
       measures, at the SDC's load, and the shift model is written with
       ``test_mode`` free so that the registers behind the gates get arcs.
       The func and shift views at SS of run ``full-pass-lead-window``
       then pass (0.00 ps over 1,976 and 1,984 values). The check now
       shares its measure with the calibration, so it shows that every
       arc was set, not that the tables hold away from that load.
     - runs ``views-full-pass-repair`` and ``liberty-calibration``
       (``make view-checks``)
   * - C11
     - Each write pool entry's clock gate drives 270 registers spread over
       most of the core, so its clock pin runs about 225 ps ahead of them
       and its enable misses setup by 98.1 ps routed at SS.
     - major
     - Each gate is split by register cluster before the tree
       (``flow/gate_split.tcl``). The first trial met the enables at
       global route (+3.7 ps) but lost setup to a detoured net; with the
       global route's repair fixed, the split took the worst setup from
       -92.2 to -54.7 ps at global route, and from -133.3 to -89.8 ps
       routed on the flow's own extraction (run ``full-pass-gate-split``,
       not yet signed off). In run ``full-pass-skew`` delay buffers ahead
       of the gates took the worst enable from -30.7 to -32.2 ps, now at a
       gate that no buffer could move, and in run ``full-pass-crossing``
       the worst enable misses by 41.7 ps. In run ``full-pass-ahb-ready``,
       whose repair stage reads the port delays' reference again after its
       clock moves, every entry gate enable meets in sign-off. Closed.
     - runs ``gateenable``, ``full-pass-scan-order``,
       ``full-pass-crossing`` and ``full-pass-ahb-ready`` (sign-off)
   * - C12
     - The setup repair of the global route stage detours long nets
       across the die (bank data selects, the result series inputs to the
       pool's compares), and sets the stage's worst path differently from
       one run to the next. The worst slack jumps at each buffer that the
       repair removes, since the joined net is routed again among nets
       that keep their routes.
     - major
     - A second repair round on that route, and setup repair without
       buffer removal (-463.0 to -92.5 ps after the first round on the
       same tree). Closed at global route; routed in run
       ``full-pass-lead-window``, whose worst setup then sat behind the
       result series port (-134.4 ps).
     - runs ``full-pass-scan-order``, ``gateenable``, ``sramlead``,
       ``full-pass-lead-window`` and ``grt-buffer-removal``
   * - C13
     - Detailed routing left 8 markers in one spot, 3 of them shorts, and
       an ECO route of them with every other net held as routed cannot
       find room.
     - major
     - None kept. Run ``full-pass-lead-window``, from the same placement
       with a new tree and global route, routed clean in 20 iterations,
       but run ``full-pass-gate-split`` left two markers (one short) in
       the same spot, and the second route of run ``full-pass-reroute``
       one short there. The spot lies south-east of the north group's
       corner, over the stacked vias of an M5 VDD and VSS strap pair, and
       a 7 x 7 um placement blockage now keeps cells out of it. Both
       detailed routes of run ``full-pass-layers`` left no marker there,
       and its second route ended with none at all. Both detailed routes
       of run ``full-pass-crossing`` ended with one M2 spacing marker at a
       side edge of bank 1's second SRAM, where a via's M2 enclosure on
       the first M3 track beside the macro came 15 nm from its M2
       obstruction. The floorplan now keeps M3 0.1 um off every SRAM's
       side edges, and both detailed routes of run ``full-pass-ahb-ready``
       ended with no marker; sign-off's routing check finds none. The ECO
       route of markers stays unsolved, and no longer needed. Closed.
     - runs ``full-pass-scan-order``, ``eco-route-markers``,
       ``full-pass-lead-window``, ``full-pass-gate-split`` and
       ``full-pass-reroute``; ``full-pass-layers``,
       ``full-pass-crossing`` and ``full-pass-ahb-ready``
   * - C14
     - Hold that meets on the global route misses once extracted (+5.0 to
       -21.1 ps at FF), because a few long clock trunks route longer than
       their estimate (up to 5.6 fF more on 19.9) and delay the capture
       registers below them by up to 39 ps, while the estimate agrees
       with extraction within 3% in total.
     - major
     - Slew, setup and hold are repaired again on the first detailed
       route's extracted wires, with an 8 ps hold margin, and a second
       detailed route lays every net again from the guides. Hold then
       lost 3.5 ps of the margin at FF, and sign-off meets hold at every
       corner (run ``full-pass-reroute``). In run ``full-pass-crossing``
       the second route lost 15.1 ps of a 12 ps margin at FF, and hold
       misses by 3.1 ps on three registers. With a 16 ps margin the second
       route of run ``full-pass-ahb-ready`` lost 3.6 ps at FF, and sign-off
       meets hold at every corner in both modes (+10.8 ps at FF). Closed.
     - records ``hold-loss-extraction``, ``eco-hold-threshold``,
       ``full-pass-reroute``, ``full-pass-crossing`` and
       ``full-pass-ahb-ready``
   * - C15
     - The tree stage drew its own list of port registers to the mean
       clock arrival, but left out the scan ports, while sign-off counts
       the chains' ends as port registers in functional mode too; four of
       them lay up to 55.9 ps early at SS, over the 44.45 ps bar.
     - minor
     - The list takes every port but the clocks, resets and test controls
       and finds sign-off's 762 ``clk`` port registers, and the repair
       stage draws them to the mean again on extracted wires (527 delay
       buffers). Sign-off then passes the clock checks, and the clock
       report puts the port registers within -8.6 and +25.3 ps of the
       mean at SS. Closed.
     - runs ``full-pass-gate-split`` and ``full-pass-reroute``
   * - C16
     - The compares behind the result series port miss setup by 86.4 ps
       at SS. One net of the 200 um path from the pins ran 107 um on M2
       and M3 and took 161 ps, because the global route chose layers
       without regard to timing.
     - major
     - The global route gives the worst tenth of the nets by slack the
       layers of least resistance, and the repair stage skews the rotator's
       compares within the port window (one delay buffer each). On the
       global route of the same tree the worst slack before repair went
       from -452.5 to -146.5 ps at SS, and from -54.7 to -11.9 ps after
       repair. In run ``full-pass-layers`` the compares' inputs meet but
       for three by under 1 ps, and sign-off's worst setup at SS is
       -30.7 ps (11 endpoints), on paths that the arbiter's compares
       launch into the write pool's entry clock gates and bank 1's data
       selects. As port registers the compares are drawn to the mean
       clock arrival, 173 ps after the gates' clock. In run
       ``full-pass-skew`` the repair stage gave registers and clock gates
       that miss setup delay buffers on their clock pins where their own
       outputs allow: bank 1's data selects and entry 6's first gate then
       meet, but its second gate, below which one register launches a long
       path to bank 0's write data with 18.5 ps to spare, misses by
       32.2 ps. In run ``full-pass-crossing``, a clean build of the same
       flow, one compare launches every entry gate miss, the worst by
       41.7 ps. In run ``full-pass-ahb-ready`` the entry gates meet, and
       every setup miss at SS (-28.8 ps, 11 endpoints) lies on the inputs
       themselves, ``reprice_res_valid`` into its ready register and the
       series into lane 1's rotator compares, which sit 210 to 240 um from
       the pins. In run ``ahb-reset-eco`` the late ECO stage clones lane 1's
       compare by its registers and moves the ready register and its OA21
       onto the gate that drives the OA21's late input, with buffers for the
       register's other nets: every result input meets at SS (+0.8 ps), and
       the block's worst setup is -0.3 ps, on a path inside the arbiter.
       In run ``ahb-port-buffer`` the stage also moves the cells of paths
       within 3 ps of failing to SLVT and gives result input registers
       within 5 ps a later clock, and setup meets at SS (+4.2 ps, on a
       result input). In run ``ahb-port-skew``, with the fewest delay
       buffers, it meets by +3.6 ps. In run ``ready-beside-pins``, a build
       from a clean checkout whose placement puts the ready registers
       beside the pins, ``reprice_res_ready`` meets by 95.2 ps, and
       ``reprice_res_series[1]`` misses by 28.7 ps at SS into both lanes'
       bit 1 compare registers, 225 ps of buffered wire from the pins.
       Open, in ``signoff/pending``.
     - runs ``grt-resistance-aware``, ``repair-setup-skew``,
       ``full-pass-layers``, ``full-pass-skew``, ``full-pass-crossing``,
       ``full-pass-ahb-ready``, ``ahb-reset-eco``, ``ahb-port-buffer``,
       ``ahb-port-skew`` and ``ready-beside-pins``
   * - C17
     - Lane 0's output registers, all behind one clock gate, lay up to
       36.7 ps after the mean clock arrival after the first route, and one
       of them 36.0 ps after it in the clock report of run
       ``full-pass-layers`` (30 ps), because the tree's delay buffers only
       make a register later.
     - minor
     - The repair stage hangs a clock gate with late port registers one
       buffer up the tree where setup allows. In run ``full-pass-skew``
       lane 0's output registers then meet the bound, and the ``clk``
       port registers lie within -12.5 and +30.8 ps of the mean at SS;
       the worst is now an arbiter compare that the repair stage had
       delayed to within 25 ps of the mean and the second route moved.
       With those delay buffers bounded at 18 ps, the ``clk`` port
       registers of run ``full-pass-crossing`` lie within -9.6 and
       +19.9 ps of the mean at SS, and those of run
       ``full-pass-ahb-ready`` within -12.0 and +18.2 ps. In run
       ``ahb-reset-eco`` the moved ready register is the latest, at
       +23.4 ps. In run ``ahb-port-buffer`` the late ECO stage moves the
       three clock delay buffers of ``arbiter.ready_q_reg`` to RVT for its
       setup, and that register lies at +32.3 ps. The stage then takes only
       registers within 3 ps of failing and the fewest buffers, and in run
       ``ahb-port-skew`` the ``clk`` port registers lie within -11.9 and
       +23.4 ps. In run ``ready-beside-pins`` the stage gives the bit 1
       compare registers, which miss, every delay buffer, and one of them
       lies at +33.3 ps at SS. Open, in ``signoff/pending``.
     - runs ``full-pass-layers``, ``full-pass-skew``,
       ``full-pass-crossing``, ``full-pass-ahb-ready``, ``ahb-reset-eco``,
       ``ahb-port-buffer``, ``ahb-port-skew`` and ``ready-beside-pins``
       (clock report)
