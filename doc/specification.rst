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
presents the result on the theo output at the fixed latency given in Pipeline.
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
  Nothing is issued for the underlying after the cycle of the write. A tick
  still in the intake register in that cycle starts no sweep, but its values
  reach ``SPOT`` and ``VOL_TIME``.

Each cycle the sequencer issues at most one *pair*: the series at the
position to lane 0 and the next series of the range (wrapping from the last
series to ``base``) to lane 1. It then advances position by two and
decrements remaining by two. A pair is issued as a single series, on lane 0,
when only one series remains or when the two series fall in the same bank.
The second case happens only at the wrap from the last series of a range to
``base``, when ``count`` is one more than a multiple of four. A sweep of odd
length therefore costs one lane slot.

The underlying whose tick reached the intake register in the previous cycle
takes the issue slot (a *fresh* underlying), unless its ``count`` is 0.
Otherwise the slot goes round robin over the underlyings with series
remaining, starting after the last underlying that round robin or a reserved
slot granted. A fresh grant does not move this starting point.

Issue takes two cycles. In the grant cycle the sequencer chooses the
underlying and registers the grant, the two series and the banks they read.
In the next cycle the bank controls load from these registers (see
Writebacks and the record a theo uses), and the side-band snapshot of the
granted underlying (its latest tick values and table fields) is taken. The
latest tick values load one cycle after the intake register, so in that
cycle they still hold the values that the grant saw, and a pair uses the
values of every tick that reached the intake register before its grant
cycle. The sequencer's own record of which sweeps are active is registered
as well. It loads from the sweep's next state, so it falls at the end of the
cycle that grants the last series and rises at the end of a tick's intake
cycle. A table write that clears the enable bit clears it with priority at
the end of the write's cycle, so that no pair is granted once the cancel
pulse is high.

Starvation guard
~~~~~~~~~~~~~~~~

A stream of ticks for one underlying could take every issue slot, stall the
other sweeps and keep the same banks busy so that waiting writebacks never
drain. The sequencer therefore counts, for each underlying with series
remaining, the cycles in which it was active and not granted, and the write
pool counts, for each entry, the cycles it has waited to drain. An entry's
count starts in its first cycle in the pool, and again in the first cycle
after a write in flight when a newer result merged into it. When any count
reaches 16 the sequencer raises its hold request. A pool entry that starts to
drain in that cycle does not raise it, and neither does a sweep whose count
reaches 16 at the edge at which a cancel stops it. ``tick_ready`` is low in the
next cycle, for exactly one cycle, and guards are at least five cycles apart.
The issue slot that a tick accepted in that cycle would have claimed is
reserved. It goes round robin over the starved sweeps, and issues nothing when
no sweep is starved, which leaves every bank free for the pool in the next
cycle. A fresh tick still takes every other slot, so every accepted tick keeps
the 15-cycle latency, and every sweep and every accepted result is served
within a bounded time.

Each reserved slot that issues nothing frees every bank for one cycle, and
each bank drains its oldest waiting entry in it. With no starved sweep, the
n-th oldest waiting entry of a bank therefore starts to drain at most
21 + 5(n - 1) cycles after its count starts, which is 56 cycles for the
eighth. The 21 cycles are the count of 16, four cycles from the count
reaching 16 to the reserved grant and one more to the drain, and each older
entry of the same bank adds one guard, five cycles. A merge never moves an
entry ahead of another (see Writebacks and the record a theo uses), so an
entry's place only improves while it waits.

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
     - tick in the intake register; sweep state updated
   * - 2
     - first pair granted; the grant, its series and the banks it reads
       are registered at the end of the cycle
   * - 3
     - SRAM control registers load from the registered grant, or from the
       registered drain choice of a bank that is not read; side-band
       snapshot of the tick values and table fields taken
   * - 4
     - SRAM controls at the macro pins; the macros sample them at the end of
       the cycle (their clock arrives early); the pool part of the bypass is
       decided
   * - 5
     - read data from the macros pass the rotator and the bypass and are
       captured at the end of the cycle (capture cycle)
   * - 6 to 14
     - lane stages L1 to L9
   * - 15
     - theo, series and bound on the theo output; the bound enters the
       reprice queue (Q1)
   * - 16
     - queue reordered (Q2); sorted at the end of the cycle
   * - 17
     - request register may load from the queue head at the end of the cycle

The tick latency is 15 cycles against the 16 allowed. Issue continues every
cycle while any sweep has series remaining. The second issue cycle keeps the
grant apart from the macros, which stand 100 um and more from the
sequencer: each of cycles 2, 3 and 4 holds one decision made from registers
and at most one long wire.

Lane stages:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - L1
     - differences between tick values and anchors, both ways, from one
       prefix tree per move
   * - L2
     - saturation; the moves with their radix-4 Booth digits, and the
       normalised moves
   * - L3
     - the maximum ``m``; the five move products in carry-save form
   * - L4
     - ``m^2`` and ``C * m`` in carry-save form; final adds of the move
       products; products and linear coefficients aligned by ``e_k``; the
       base row (base theo, sign corrections of the Booth rows and the
       rounding half)
   * - L5
     - final adds of ``m^2`` and ``C * m``; the 64 radix-4 Booth rows of the
       eight terms, reduced to 16 by two levels of 4:2 compressors
   * - L6
     - theo tree with the base row down to six rows; ``C * m^3`` formed as
       ``(C * m) * m^2``, its 16 Booth rows and their sign corrections
       reduced to four
   * - L7
     - theo tree down to two rows; last bound level and the final prefix
       adder of ``C * m^3``
   * - L8
     - final prefix adder of the theo sum; bound shift
   * - L9
     - ties made even, saturation, bound clamp, tolerance compare, output
       register, and a second register of the series, bound and over flag
       that feeds only the reprice queue and is placed beside it

Writebacks and the record a theo uses
-------------------------------------

A reprice result is accepted in cycle ``r`` when ``reprice_res_valid`` and
``reprice_res_ready`` are both high. It is in the result input register in
cycle ``r + 1`` and moves into the 8-entry write pool at the end of that cycle.
A pool entry holds one series; a newer result for a series already in the
pool overwrites the entry's record.

At the end of every cycle the pool registers one drain choice for each bank.
It is the oldest entry of that bank that, in the next cycle, holds data not
yet written and has no write in flight. The candidates are therefore:

- every pool entry that holds unwritten data and does not drain in this
  cycle, including an entry whose write lands at the end of this cycle when a
  newer result has merged into it;
- the result in the input register, when it takes a new entry at the end of
  this cycle. It is the youngest entry of its bank.

In the next cycle the choice drains if the sequencer's registered grant does
not read that bank, so every bank that the sweep leaves free takes one write,
up to four per cycle. A choice that does not drain is made again. A
drain loads the bank's control registers at the end of its cycle, the macro
writes at the end of the next, and the entry is freed at that edge unless a
newer result merged into it after the drain, in which case it stays and is a
candidate again. A result accepted in cycle ``r`` therefore drains in
``r + 2`` at the earliest and is written at the end of ``r + 3``. A draining
entry stays valid and visible to the bypass until the SRAM clock edge that
writes it, and a newer result that merges in meanwhile is written after it.

Age is allocation order, and a new entry is the youngest. A merge into an
entry keeps its place while the entry has not started a write. A merge that
lands at the end of the entry's drain cycle, or of the cycle in which its
write lands, makes the entry the youngest of the pool, as if it had just been
allocated. Ages only order entries of different series, so this changes no
write order of one series, and it keeps a series that the engine returns
again and again from holding back the other entries of its bank.

At the capture cycle (cycle 5 above) each lane compares its series with the
result input register and with every valid pool entry. A hit replaces the
word read from the SRAM; the input register has priority over the pool.
Both comparisons are made one cycle early, in the macros' sample cycle, and
registered, so that only registered selects meet the macro data. The input
register comparison takes the series on the reprice result port and its
acceptance in that cycle. The pool comparison takes the pool and the input
register of that cycle. It gives the same answer as a comparison at capture,
because the input register moves into the pool at that edge and no entry can
leave the pool at the edge at which its own bank is read.

These rules were model-checked cycle by cycle at one bank and two series
(Murphi models, Bank pipeline model), with the issue, drain choice, ready
rule, bypass, starvation guard and queue of this section. The age given by
a merge after a write has started and the ready rule's exception for a
merged entry are not reached at that size. Two rules are needed only
because issue takes two cycles: a drain choice that keeps the entry
draining in its own cycle chooses it again while its write is in flight,
and a pool comparison that leaves out the input register's move misses a
result accepted two cycles before capture. A result accepted three cycles
before capture, whose bank is free in the cycle before capture, is still in
the pool at capture and is written at the end of that cycle.

**Rule.** A result accepted in cycle ``r`` serves every record captured in
cycle ``r + 1`` or later. A record captured in cycle ``r`` or earlier uses the
previous record. This is what "replaced before or during its read" means for
Gallatin-TU: a theo never uses a record that was replaced by a result
accepted before its capture cycle.

``reprice_res_ready`` is registered. At the end of cycle ``t`` it is loaded
high when ``F + W - I >= 1`` for cycle ``t + 1``, where

- ``F`` is the number of pool entries that are not valid in ``t + 1``,
- ``W`` is the number of entries that drain in ``t`` and into which no result
  merges at the end of ``t`` (their writes land at the end of ``t + 1``, before
  a result accepted in ``t + 1`` needs an entry),
- ``I`` is 1 when a result is accepted in ``t``, whether or not it will merge.

The result in the input register and a result accepted in the same cycle are
thus each counted as needing a new entry. The pool never overflows under this
rule, because the result in the input register takes an entry counted in
``F``, and a merge at the end of ``t + 1`` into an entry counted in ``W`` is
made by that same result. ``reprice_res_ready`` is also low while the compute
reset is asserted, and in the first cycle after the clk edge at which the
reset synchronizer releases, because the pool leaves reset one edge later.

A single-port bank that the sweep reads every other cycle takes at most one
write per two cycles. One result per cycle is therefore sustained while
results spread over the banks, on average at most one result per bank per two
cycles. A burst of eight results for one bank is absorbed when the results
that follow it spread over the other banks. Beyond that the port
applies back-pressure and loses nothing.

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
the second cycle after it enters the queue logic. The register holds
``reprice_req_valid``, ``reprice_req_series`` and ``reprice_req_bound``
stable until ``reprice_req_ready`` is high.

The entries are held in 33 slots, in queue order from slot 0. A head that
is popped into the request register stays in its slot for one more cycle,
marked as sent, and so does an entry that a full queue drops. The slots
therefore hold at most three entries more than are waiting: the popped head
and up to two dropped entries. A slot's registers are clocked only in a cycle
at whose end an entry moves into the slot, from another slot or as an
arriving result. An empty slot, and an entry that keeps its slot, are not
clocked.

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
  response is held until every pair already granted for that underlying,
  including a pair granted in the cycle of the write, has left L9, so after
  an OKAY no further theo of the underlying appears.
- A write that sets the enable bit takes effect from the next tick.
- Reads and writes of ``CTRL`` are always accepted.

Resets
------

``rst_n`` resets the compute side and ``hresetn`` the AHB side. Each enters a
two-flop synchronizer in its own domain that asserts asynchronously and
releases on the clock. On the compute side all other registers reset
synchronously from that synchronizer's output (from the first synchronizer of
``rst_n``). On the AHB side the synchronizer's output is registered once, and
the AHB logic resets synchronously from that copy. It enters reset at the
first or the second ``hclk`` edge after ``hresetn`` falls (the second only
when the synchronizer's output falls inside the copy's setup window), and
after ``hresetn`` rises the synchronizer releases at the second edge and the
AHB logic at the third. The table request register alone is reset
synchronously by the synchronizer's output itself. The two-flop synchronizers
of the table handshake and of the compute reset status have no reset. Every
clock-gate enable includes the reset, except those of the
table handshake's access and reply fields and of the AHB read data, which
load only with a transfer and so stay stable while the other side may still
sample them across a reset. The compute reset
status read by the AHB side is the first synchronizer's output.

While the compute side is in reset, ``tick_ready``, ``reprice_res_ready``,
``reprice_req_valid`` and ``theo_valid`` are low, forced by an asserted
synchronizer output from the moment the reset arrives. ``rst_n`` also enters
a second synchronizer of the same kind beside the east ports, which forces
``reprice_res_ready``, ``reprice_req_valid`` and ``theo_valid``, so that the
force on those ports does not wait for the first synchronizer's output to
cross the die. The first forces ``tick_ready``. Both assert with the pin.
Their releases may differ by one cycle, which is not seen at the ports,
because those outputs come from registers that the first synchronizer resets
and that leave reset later. No transfer is accepted on those ports in any
cycle of the reset. A transfer that completes at the reset edge itself, when
``rst_n`` falls just before it, may look accepted to the neighbour and is
discarded, so the engine sends such a result again. A pulse on ``rst_n``
shorter than the minimum length below is not allowed and leaves the block
undefined until a reset of legal length. The SRAM contents are kept; all
sweeps, pool entries, queue entries, the request register, the table and the
tick values are cleared. The sequencer, the pool, the rotator and the bank
controls each register the first synchronizer's output once beside
themselves, so they enter and leave reset one clk edge after it.

A write in flight is completed or dropped as a whole, for both macros of its
bank. Call the first clk edge after ``rst_n`` falls the reset edge. A pool
entry that drains in the cycle that ends at the reset edge, or earlier, is
written at the next edge. A drain in a later cycle loads no write. Every
other result, in the input register or in the pool, is discarded. A row
therefore holds either the result or its previous record, and the engine
must send again every result accepted before the reset whose record it
needs.

An AHB access to a table register while the compute
side is in reset ends with an ERROR response, and so does a table access
that the compute side has not completed when ``rst_n`` arrives. An access
that the compute side completed just before the reset can still end OKAY,
and the reset then clears the table.

``hreadyout`` is high and ``hresp`` OKAY at every ``hclk`` edge at which
``hresetn`` is low, the first edge of a power-on reset included, whatever
state the AHB logic's registers hold. The pin sets the synchronizer's first
stage and clears its output at once. The first stage forces ``hreadyout``
high until the first edge after ``hresetn`` rises. The cleared output
forces ``hresp`` to OKAY, as the registered copy does once it asserts. A
transfer in a wait state or in an ERROR response therefore ends at the
first ``hclk`` edge at which ``hresetn`` is low. From that edge until the
AHB logic leaves reset, ``hreadyout`` stays high except while a transfer
captured after ``hresetn`` rises is held (below). The compute side
drops a half-finished table request. A write that the
compute side had already applied stays applied. The request's set term is
also the load enable of the access fields, and both come from registers that
the registered copy resets, so they are stable around every edge. A table
write that starts at the first edge of an AHB reset therefore loads its
fields, and its request is raised at that edge or stopped by the
synchronizer's output, so the compute side applies that write whole or not
at all, never a previous or a mixed access.

An AHB transfer whose address phase is sampled after ``hresetn`` rises but
before the AHB logic leaves reset is captured, held with
``hreadyout`` low, and executed once the logic is out of reset. The first
access after ``hresetn`` rises is therefore never lost.

``rst_n`` must be held low for at least 8 ``clk`` plus 4 ``hclk`` cycles, and
for at least 14 ``clk`` cycles, because the theo output registers have no
reset and are cleared by the pipeline running during the reset. ``hresetn``
must be held low for at least 8 ``hclk`` plus 4 ``clk`` cycles. This clears
every synchronizer's stages, the handshake in flight and the pipeline
registers that the reset clears.

Clocking and test
-----------------

``clk`` drives all compute logic and the SRAMs; ``hclk`` drives only the AHB
side. The two are asynchronous. The only crossings are the table handshake
(request, acknowledgement, and data held stable while the request is in
flight) and the reset status flag of the compute side read by the AHB side.

Clock gates are inserted in the RTL on every register bank with a load enable
of 16 bits or more, except the result input register. That register loads in
every cycle and is read only in the cycle after a result is accepted, because
its enable would be ``reprice_res_valid``, which arrives too late for a clock
gate whose clock leads the gated registers. The clock gates' test enable is
``test_mode``. In the ``shift`` mode
(``scan_en`` = 1, ``test_mode`` = 1) both clocks run at 100 MHz and 16 scan
chains shift: 15 on ``clk`` and one on ``hclk``. The reset synchronizer flops
are not in the chains.

The SRAMs are clocked from a point of the ``clk`` tree ahead of its
leaves. Each SRAM's clock pin must see the edge ahead of the registers that
launch its inputs, by a lead inside that SRAM's own window at SS and at FF.
The lead covers the macro's hold time of about 50 ps without hold buffers on
its input pins, and it moves setup time from those inputs to the read paths
out of the macro. The windows, and their derivation from the slack on both
sides of each macro, are given in the floorplan document (Clock tree, SRAM
clock lead). Port budgets count from the
mean clock arrival at the registers of each clock, and the arrivals at the
port registers must stay within 30 ps of that mean at SS and at FF.
``scripts/clock_report.tcl`` measures both from the built tree.

Clock gates and macro enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clock gate is enabled only in a cycle at whose end its registers load a
new value, or while its unit is in reset. A macro's chip enable is asserted
only in a cycle in which the macro is read or written, and the two macros of
a bank are enabled in the same cycles. Neither shows at the ports, so the
following rules state them in cycles that the ports do show.

- A bank is read two cycles after the grant of each series that it holds,
  which is 11 cycles before the series' theo leaves, and in no other cycle.
  A read of row ``r`` of bank ``b`` in cycle ``t`` is therefore the read of
  series ``4r + b``, whose theo is on the theo output in cycle ``t + 11``.
- A macro written in cycle ``t`` (chip enable and write enable asserted)
  takes the newest result for the row's series that was accepted in cycle
  ``t - 3`` or earlier.
- The clock gate of lane stage ``Ln`` (``n`` = 1 to 9, L9's gate being that of
  the output register) is enabled exactly in the cycles in which ``Ln`` works
  on a series, cycle ``5 + n`` of the tick-to-theo table. It is thus enabled
  in cycle ``t`` exactly when the lane's ``theo_valid`` bit is high in cycle
  ``t + 10 - n``.
- A reprice queue slot is clocked only in a cycle at whose end it holds an
  entry (see Reprice queue). Slot ``p`` is therefore clocked only when, at
  the end of the cycle, at least ``p - 2`` entries are waiting.

The testbench checks these rules in every run of a second build of it, in
which probes bound into the cells read the enable pin of each lane-stage and
queue-slot clock-gate cell, and the chip enable, write enable, address and
write data pins of each macro. A pair of cycles that comes within four cycles
of ``rst_n`` being low is not checked, because the gates are open in reset.
The queue slots are checked against the number of waiting entries in the
testbench's queue model, not against the slots' own valid flags, so a gate
that opens for an entry which keeps its slot is not caught. The other clock
gates are not checked.

Size
----

The lanes set the size. Each lane computes one series per cycle, so the
throughput of two series per cycle needs ``LANES`` = 2, and the design is
built only at that value. The planned size is the netlist that synthesis
gives at ``LANES`` = 2: 128,521 cells, 17,642 flops and 17,716 um2 of
standard cells, beside the eight SRAMs (1,376 um2 each). It replaces the
first estimate of about 50,000 cells. The two lanes take 62% of the cells.

The locked limits plan 100,000 cells. The size check allows 1.5 times that
and passes on this netlist, at 118,237 cells without buffers and ties.

.. list-table:: Synthesized size by unit (``make synth`` at commit 1e4028c, RTL 5453b60, Liberty area at SS)
   :header-rows: 1

   * - unit
     - instances
     - cells
     - flops
     - area (um2)
   * - lane
     - 2
     - 79,564
     - 9,096
     - 11,119.9
   * - reprice queue
     - 1
     - 14,042
     - 1,129
     - 1,743.5
   * - bank arbiter and write pool
     - 1
     - 13,230
     - 2,938
     - 1,875.0
   * - rotator
     - 1
     - 7,214
     - 1,154
     - 995.4
   * - sweep sequencer
     - 1
     - 6,967
     - 803
     - 882.5
   * - underlying table
     - 1
     - 3,269
     - 712
     - 439.4
   * - bank, without its SRAMs
     - 4
     - 2,304
     - 1,108
     - 380.5
   * - tick intake
     - 1
     - 1,209
     - 577
     - 202.6
   * - table handshake
     - 1
     - 188
     - 84
     - 30.9
   * - AHB-Lite registers
     - 1
     - 176
     - 51
     - 26.7
   * - reset synchronizers
     - 3
     - 6
     - 6
     - 2.3
   * - top level
     - 1
     - 5
     - 0
     - 0.4
   * - final flatten
     -
     - +347
     - -16
     - +16.9
   * - total
     -
     - 128,521
     - 17,642
     - 17,716.0

Each unit keeps its hierarchy through mapping, and its row is that unit's
statistics before the final flatten, summed over its instances. The flatten
then removes 215 cells that drive nothing outside their unit, 16 of them
rotator flops, and adds two tie cells and 560 buffers between the constants
and the outputs that carry them (the queue's, the lanes' and the scan
outputs').
