Gallatin-TU specification
=========================

Gallatin-TU is the theo updater of the options quoting ASIC. One instance
caches 1,024 series records in eight single-port SRAMs and serves up to eight
underlyings. For every market tick of an underlying it recomputes the
theoretical value (theo) of every series of that underlying by a second-order
Taylor expansion around the series' own anchor, and attaches a third-order
remainder bound to each result. Series whose bound exceeds the underlying's
tolerance are queued, largest bound first, for a full reprice by an engine
elsewhere on the die. The engine's returned record replaces the cached one and
re-anchors it.

The block is one flat level, ``gallatin_tu``, hardened as an ASAP7 macro and
placed 16 times on the chip. It runs on two asynchronous clocks: ``clk`` at
1.125 GHz (889 ps) for all compute logic and the SRAMs, and ``hclk`` at
500 MHz for the AHB-Lite register port. Ports and registers are listed in
the interface description (doc/interface.rst); this document defines the
behaviour behind them.

Normal operation
----------------

Software loads the records of an underlying's series through the reprice
result port, writes the underlying's table entry over AHB-Lite and sets its
enable bit. From then on every tick for that underlying starts, or extends, a
sweep over its series. The sweep issues two consecutive series per cycle, one
to each lane. Each lane reads the series' record, computes the moves from the
anchors to the tick's values, the updated theo and the remainder bound, and
presents the result on the theo output 13 cycles after the tick was accepted.
Every result is also offered to the reprice queue, which keeps the series whose
bound exceeds the tolerance, sorted by bound, and hands the largest to the
reprice engine through the request port.

Series and records
------------------

A series number is 10 bits. Series ``s`` lives in bank ``s[1:0]`` at row
``s[9:2]``. Each bank has two 256 x 128 SRAMs: macro 0 holds record bits
127:0 and macro 1 bits 255:128. An underlying owns the series ``base`` to
``base + count - 1``, taken modulo 1,024, where ``base`` and ``count`` come
from its table entry. Ranges of different underlyings are expected not to
overlap; the hardware does not check this.

The 256-bit record is stored exactly as received on the reprice result port.

.. list-table:: Record format
   :header-rows: 1

   * - bits
     - field
     - format
   * - 31:0
     - base theo ``T0``
     - signed, theo units
   * - 16k+47:16k+32, k = 0..7
     - Taylor coefficient ``G_k``
     - signed 16 bits
   * - 183:160
     - spot anchor ``aS``
     - signed 24 bits
   * - 207:184
     - vol anchor ``aV``
     - signed 24 bits
   * - 231:208
     - time anchor ``aT``
     - signed 24 bits
   * - 247:232
     - remainder coefficient ``C``
     - unsigned 16 bits
   * - 255:248
     - spare
     - stored, not used

The eight coefficients multiply the moves and move products below. Each
``G_k`` is the Taylor coefficient itself, so the factor one half of the
squared terms is already folded into ``G3`` and ``G4``.

.. list-table:: Terms
   :header-rows: 1

   * - k
     - move product ``M_k``
     - usual name
     - weight
   * - 0
     - ``dS``
     - delta
     - ``2^(e_k - 16)``
   * - 1
     - ``dV``
     - vega
     - ``2^(e_k - 16)``
   * - 2
     - ``dT``
     - theta
     - ``2^(e_k - 16)``
   * - 3
     - ``dS * dS``
     - gamma / 2
     - ``2^(e_k - 32)``
   * - 4
     - ``dV * dV``
     - volga / 2
     - ``2^(e_k - 32)``
   * - 5
     - ``dS * dV``
     - vanna
     - ``2^(e_k - 32)``
   * - 6
     - ``dS * dT``
     - charm
     - ``2^(e_k - 32)``
   * - 7
     - ``dV * dT``
     - veta
     - ``2^(e_k - 32)``

There is no ``dT * dT`` term.

Ticks
-----

A tick is one 64-bit word on ``tick_data``, taken when ``tick_valid`` and
``tick_ready`` are both high.

.. list-table:: Tick format
   :header-rows: 1

   * - bits
     - field
     - format
   * - 63:61
     - underlying ``u``
     - unsigned
   * - 60:37
     - spot ``S``
     - signed 24 bits
   * - 36:21
     - vol ``V``
     - signed 16 bits
   * - 20:5
     - time ``T``
     - signed 16 bits
   * - 4:0
     - reserved
     - ignored

A tick for an underlying whose enable bit is clear is accepted and dropped.
A tick for an enabled underlying replaces its latest spot, vol and time and
starts or extends its sweep (see Sweeps).

Arithmetic
----------

All arithmetic is two's complement fixed point. ``sat16(x)`` clamps ``x`` to
-32,768..32,767, and ``sext`` sign-extends.

Moves
~~~~~

::

   dS = sat16(S - aS)                 25-bit difference
   dV = sat16(sext(V) - aV)
   dT = sat16(sext(T) - aT)

Theo
~~~~

Each term and the base theo are summed without loss in a signed 68-bit
accumulator with 32 fraction bits:

::

   sum = T0 * 2^32
       + sum over k = 0..2 of  G_k * M_k * 2^(e_k + 16)
       + sum over k = 3..7 of  G_k * M_k * 2^(e_k)

``e_k`` is the 4-bit exponent of term k in the underlying's table. The linear
terms carry 16 more bits of weight than the second-order terms, so a linear
coefficient reaches 2^(15+15-16) = 16,384 theo units per unit move and a
deep in-the-money delta of 1.0 is representable with room to spare. The
largest magnitude of ``sum`` is below 2^65, so 68 bits hold it exactly.

The theo is ``sum`` rounded to the nearest integer, ties to even, then
saturated to the signed 32-bit range.

Remainder bound
~~~~~~~~~~~~~~~

::

   m     = max(|dS| >> nS, |dV| >> nV, |dT| >> nT)      unsigned, at most 32,768
   bound = min(65,535, floor(C * m^3 / 2^b))

``nS``, ``nV`` and ``nT`` are 4-bit shifts and ``b`` a 6-bit exponent from the
table. ``C * m^3`` is below 2^61 and is computed exactly before the shift.
A result is *over tolerance* when ``bound`` is greater than the underlying's
16-bit tolerance.

Sweeps
------

The sequencer keeps, for each underlying, a sweep state: the next series to
issue (position) and the number of series still to issue (remaining).

- A tick for an underlying with nothing remaining sets position to ``base``
  and remaining to ``count``.
- A tick for an underlying that is mid-sweep keeps the position and sets
  remaining to ``count``. The sweep thus wraps past the end of the range and
  every series is computed once more from the newest values; nothing is
  computed for a stale tick.
- A tick that reaches the intake register in the cycle its sweep issues its
  last series counts as a tick for an underlying with nothing remaining, and
  restarts at ``base``.
- Clearing an underlying's enable bit sets remaining to 0 (see Table writes).
  Nothing is issued for the underlying from that cycle on, and a tick still
  in the intake register in that cycle is dropped.

Each cycle the sequencer issues at most one *pair*: the series at the
position to lane 0 and the next series of the range (wrapping from the last
series to ``base``) to lane 1. It then advances position by two and
decrements remaining by two. A pair is issued as a single series, on lane 0,
when only one series remains or when the two series fall in the same bank.
The second case happens only at the wrap from the last series of a range to
``base``, when ``count`` is one more than a multiple of four. A sweep of odd
length therefore costs one lane slot.

The underlying whose tick reached the intake register in the previous cycle
takes the issue slot (a *fresh* underlying). Otherwise the slot goes round
robin over the underlyings with series remaining.

Starvation guard
~~~~~~~~~~~~~~~~

A stream of ticks for one underlying could take every issue slot, stall the
other sweeps and keep the same banks busy so that waiting writebacks never
drain. The sequencer therefore counts, for each underlying with series
remaining, the cycles in which it was active and not granted, and the write
pool counts, for each entry, the cycles it has waited to drain. When any count
reaches 16 the sequencer raises its hold request. ``tick_ready`` is low in the
next cycle, for exactly one cycle, and guards are at least five cycles apart.
The issue slot that a tick accepted in that cycle would have claimed is
reserved. It goes round robin over the starved sweeps, and issues nothing when
no sweep is starved, which frees every bank for the pool. A fresh tick still
takes every other slot, so every accepted tick keeps the 13-cycle latency, and
every sweep and every accepted result is served within a bounded time.

Pipeline
--------

Cycle 0 is the cycle in which a tick is accepted.

.. list-table:: Tick to theo
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - tick accepted
   * - 1
     - tick in the intake register; latest values and sweep state updated
   * - 2
     - first pair issued with a snapshot of the tick values and table
       fields; SRAM control registers load at the end of the cycle
   * - 3
     - SRAM controls at the macro pins; the macros sample them at the end of
       the cycle (their clock arrives early)
   * - 4
     - read data from the macros pass the rotator and the bypass and are
       captured at the end of the cycle (capture cycle)
   * - 5 to 12
     - lane stages L1 to L8
   * - 13
     - theo, series and bound on the theo output; the bound enters the
       reprice queue (Q1)
   * - 14
     - queue reordered (Q2); sorted at the end of the cycle
   * - 15
     - request register may load from the queue head at the end of the cycle

The tick latency is 13 cycles against the 16 allowed. Issue continues every
cycle while any sweep has series remaining.

Lane stages:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - L1
     - differences, saturation, move magnitudes
   * - L2
     - normalised moves and their maximum ``m``
   * - L3
     - the five move products, ``m^2`` and ``C * m`` in carry-save form
   * - L4
     - final adds of those products; products and linear coefficients
       aligned by ``e_k``; the base row (base theo, sign corrections of the
       Booth rows and the rounding half)
   * - L5, L6
     - 64 radix-4 Booth rows of the eight terms and the base row in one
       carry-save tree, split after three levels of 4:2 compressors;
       ``C * m^3`` formed as ``(C * m) * m^2``
   * - L7
     - final prefix adder of the theo sum; bound shift
   * - L8
     - ties made even, saturation, bound clamp, tolerance compare, output
       register

Writebacks and the record a theo uses
-------------------------------------

A reprice result is accepted in cycle ``r`` when ``reprice_res_valid`` and
``reprice_res_ready`` are both high. It is in the result input register in
cycle ``r + 1`` and moves into the 8-entry write pool at the end of that cycle.
A pool entry holds one series; a newer result for a series already in the
pool overwrites the entry's record.

Up to two entries drain per cycle, oldest first, into banks that the
sequencer does not read in that cycle. An entry may drain when it holds data
not yet written and has no write in flight. It is chosen in the issue cycle,
written one clock edge later, and freed at that edge unless a newer result
merged into it, in which case it drains again. Age is allocation order; a
merge keeps the entry's place. A draining entry stays valid and
visible to the bypass until the SRAM clock edge that writes it. A newer
result for that series that merges in meanwhile keeps the entry valid, and is
written after it.

At the capture cycle (cycle 4 above) each lane compares its series with the
result input register and with every valid pool entry. A hit replaces the
word read from the SRAM; the input register has priority over the pool.

**Rule.** A result accepted in cycle ``r`` serves every record captured in
cycle ``r + 1`` or later. A record captured in cycle ``r`` or earlier uses the
previous record. This is what "replaced before or during its read" means for
Gallatin-TU: a theo never uses a record that was replaced by a result
accepted before its capture cycle.

``reprice_res_ready`` is registered. It is low only when the pool, counting the
result in the input register and any result accepted in the same cycle as
needing an entry of its own, has no free entry, and during reset. A single-port bank that the sweep reads every other cycle takes at most
one write per two cycles. One result per cycle is therefore sustained only
while results spread over the banks (on average at most one result per bank
per two cycles, bursts up to the pool depth). Beyond that the port applies
back-pressure and loses nothing.

Reprice queue
-------------

Every theo result enters the queue logic in the cycle it leaves on the theo
output, with its series, bound and over-tolerance flag. The queue holds up to
32 entries (series, bound), sorted by bound, largest first. Among equal
bounds the earlier arrival comes first, and of two arrivals in one cycle lane
0 is earlier.

For each arriving result:

- If its series is waiting in the queue and the result is over tolerance, the
  entry is updated in place: it leaves its place and is inserted with the new
  bound as the newest arrival.
- If its series is waiting and the result is within tolerance, the entry is
  removed.
- If its series is not waiting and the result is over tolerance, it is
  inserted. When the queue would hold 33 entries, the last one in the order is
  dropped, which is the new result itself when its bound is the smallest.
- A result within tolerance for a series that is not waiting changes nothing.

The series held in the request register counts as sent: it is not "waiting",
so a new result for it is treated as for any other series not in the queue.

The two results of one cycle are applied one at a time, lane 0 first, each
with its own drop. A full queue that takes a new lane 0 series therefore drops
its last entry even when the lane 1 result of the same cycle then removes
another, and may end the cycle with 31 entries. Both results of a cycle are in
sorted order at the end of the next cycle.

The request register loads the head entry, and removes it from the queue, at
the end of any cycle in which the register is empty or its request is
accepted. The pop comes before the results applied in that cycle: it takes the
head as it stood during the cycle, and those results then see the popped
series as sent. A pop and one insertion into a full queue therefore drop
nothing. The earliest a result reaches the request register is the end of
cycle 15. The register holds ``reprice_req_valid``, ``reprice_req_series``
and ``reprice_req_bound`` stable until ``reprice_req_ready`` is high.

Note that a theo computed from a record that a result has since replaced still
reaches the queue with its bound, so a series that the engine has just
repriced can be queued again with the old bound. The engine is expected to
accept such a duplicate request.

Table writes
------------

The table of the eight underlyings is written through AHB-Lite on ``hclk``
and used on ``clk``. Each access to a table register crosses by a
request/acknowledge handshake; the AHB data phase is extended until the
acknowledgement returns.

- Writes to ``RANGE``, ``EXPONENTS``, ``SHIFTS`` and ``TOLERANCE`` of an
  underlying are accepted only while its enable bit is clear. A write to one
  of them while the bit is set gets an ERROR response and changes nothing.
  Software can therefore change a table entry only as a whole, while no
  sweep uses it.
- A write that clears the enable bit cancels the underlying's sweep. Its
  response is held until every record already issued for that underlying has
  left L8, so after an OKAY no further theo of the underlying appears.
- A write that sets the enable bit takes effect from the next tick.
- Reads and writes of ``CTRL`` are always accepted.

Resets
------

``rst_n`` resets the compute side and ``hresetn`` the AHB side. Each enters a
two-flop synchronizer in its own domain that asserts asynchronously and
releases on the clock. All other registers reset synchronously from the
synchronizer output, and every clock-gate enable includes the reset.

While the compute side is in reset, ``tick_ready``, ``reprice_res_ready``,
``reprice_req_valid`` and ``theo_valid`` are low, forced by the asserted
synchronizer output from the moment the reset arrives. No transfer is accepted
on those ports in any cycle of the reset. The SRAM contents are kept; all
sweeps, pool entries, queue entries, the request register, the table and the
tick values are cleared. An AHB access to a table register while the compute
side is in reset ends with an ERROR response, and so does a table access
that the compute side has not completed when ``rst_n`` arrives. An access
that the compute side completed just before the reset can still end OKAY,
and the reset then clears the table.

While the AHB side is in reset, ``hreadyout`` is high and ``hresp`` OKAY from
the first ``hclk`` edge of the reset on, and the compute side drops a
half-finished table request. A write that the compute side had already
applied stays applied.

An AHB transfer whose address phase is sampled after ``hresetn`` rises but
before the synchronizer releases the AHB logic is captured, held with
``hreadyout`` low, and executed once the logic is out of reset. The first
access after ``hresetn`` rises is therefore never lost.

Each reset must be held low for at least 8 cycles of its own clock plus 4
cycles of the other clock. This clears both synchronizers' stages, the
handshake in flight and the pipeline registers that the reset clears.

Clocking and test
-----------------

``clk`` drives all compute logic and the SRAMs; ``hclk`` drives only the AHB
side. The two are asynchronous. The only crossings are the table handshake
(request, acknowledgement, and data held stable while the request is in
flight) and the reset status flag of the compute side read by the AHB side.

Clock gates are inserted in the RTL on every register bank with a load enable
of 16 bits or more. Their test enable is ``test_mode``. In the ``shift`` mode
(``scan_en`` = 1, ``test_mode`` = 1) both clocks run at 100 MHz and 16 scan
chains shift: 15 on ``clk`` and one on ``hclk``. The reset synchronizer flops
are not in the chains.
