Gallatin-TU interface
=====================

This is what is seen at the ports and registers of ``gallatin_tu``. The
behaviour behind them is defined in the specification (doc/specification.rst).
Every port is synchronous to the clock named in its table. Multi-bit fields
are little-endian: bit 0 is the least significant.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - compute clock, 889 ps
   * - ``rst_n``
     - in
     - 1
     - compute reset, active low, asynchronous
   * - ``hclk``
     - in
     - 1
     - fabric clock, 2.0 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - fabric reset, active low, asynchronous
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - forces clock gates open; 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs; chain 15 is on ``hclk``, chains 0 to 14 on ``clk``
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

Tick in (``clk``)
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``tick_valid``
     - in
     - 1
     - a tick is offered
   * - ``tick_ready``
     - out
     - 1
     - high except for single cycles of the starvation guard; low in reset,
       and can first be high in the cycle that starts at the third clk edge
       after ``rst_n`` rises
   * - ``tick_data``
     - in
     - 64
     - ``{u[2:0], S[23:0], V[15:0], T[15:0], reserved[4:0]}``, with the reserved
       bits ignored

An offer may be withdrawn or changed before it is taken.

Theo out (``clk``, no ready)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane k (0 or 1) occupies the bits given. Lane 0 carries the first series of a
pair. When only lane 1 is idle, ``theo_valid[1]`` is low.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``theo_valid``
     - out
     - 2
     - bit k: lane k has a result this cycle
   * - ``theo_series``
     - out
     - 20
     - ``[10k+9:10k]``: series number
   * - ``theo_value``
     - out
     - 64
     - ``[32k+31:32k]``: theo, signed
   * - ``theo_bound``
     - out
     - 32
     - ``[16k+15:16k]``: remainder bound, unsigned

While a lane's valid bit is low, its series, value and bound hold the lane's
last result. From the end of a compute reset of legal length until the lane's
first result they are zero. They are unspecified while the compute reset is
asserted.

Reprice request (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``reprice_req_valid``
     - out
     - 1
     - a request is offered; held with its payload until accepted
   * - ``reprice_req_ready``
     - in
     - 1
     - the engine takes the request
   * - ``reprice_req_series``
     - out
     - 10
     - series to reprice
   * - ``reprice_req_bound``
     - out
     - 16
     - its bound when queued

Reprice result (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``reprice_res_valid``
     - in
     - 1
     - a record is offered
   * - ``reprice_res_ready``
     - out
     - 1
     - registered; high when the write pool has room by the ready rule of
       the specification (Writebacks and the record a theo uses); low while
       the compute reset is asserted and in the first cycle after the clk
       edge at which the first compute reset synchronizer releases, so it
       can first be high in the cycle that starts at the third clk edge
       after ``rst_n`` rises
   * - ``reprice_res_series``
     - in
     - 10
     - series of the record
   * - ``reprice_res_record``
     - in
     - 256
     - the record, in the format of the specification

An offer may be withdrawn or changed before it is taken.

AHB-Lite slave (``hclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``hsel``
     - in
     - 1
     - slave select
   * - ``haddr``
     - in
     - 12
     - byte address; bits 1:0 must be 0
   * - ``htrans``
     - in
     - 2
     - IDLE, BUSY, NONSEQ, SEQ; NONSEQ and SEQ are transfers
   * - ``hwrite``
     - in
     - 1
     - write
   * - ``hsize``
     - in
     - 3
     - only 3'b010 (word) is supported
   * - ``hwdata``
     - in
     - 32
     - write data, in the data phase
   * - ``hready``
     - in
     - 1
     - bus HREADY from the interconnect
   * - ``hreadyout``
     - out
     - 1
     - this slave's HREADY
   * - ``hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR (two-cycle response)
   * - ``hrdata``
     - out
     - 32
     - read data

``hburst``, ``hprot`` and ``hmastlock`` are not ports; bursts are seen as
sequences of single transfers.

Registers
---------

All registers are 32 bits and accessed as words. A transfer with ``hsize``
other than word, to an unmapped address or with a write to a read-only
register gets an ERROR response and has no effect. Reserved bits read 0 and
ignore writes.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4754_0001
   * - 0x004
     - ``STATUS``
     - RO
     - [0] ``COMPUTE_RESET``: the compute side is in reset
   * - 0x100 + 0x20 u
     - ``CTRL`` (u = 0..7)
     - RW
     - [0] ``ENABLE``
   * - 0x104 + 0x20 u
     - ``RANGE``
     - RW
     - [9:0] ``BASE``, [26:16] ``COUNT`` (0 to 1,024)
   * - 0x108 + 0x20 u
     - ``EXPONENTS``
     - RW
     - [4k+3:4k] ``e_k``, k = 0..7
   * - 0x10C + 0x20 u
     - ``SHIFTS``
     - RW
     - [3:0] ``nS``, [7:4] ``nV``, [11:8] ``nT``, [21:16] ``b``
   * - 0x110 + 0x20 u
     - ``TOLERANCE``
     - RW
     - [15:0] tolerance
   * - 0x114 + 0x20 u
     - ``SPOT``
     - RO
     - [23:0] latest spot ``S`` of the underlying
   * - 0x118 + 0x20 u
     - ``VOL_TIME``
     - RO
     - [31:16] latest vol ``V``, [15:0] latest time ``T``

All fields reset to 0. A ``COUNT`` above 1,024 is written as 1,024.

Registers at 0x100 and above live on ``clk``. An access to them while
``COMPUTE_RESET`` is 1 gets an ERROR response. Writes to ``RANGE``,
``EXPONENTS``, ``SHIFTS`` and ``TOLERANCE`` while ``ENABLE`` is 1 get an ERROR
response and change nothing. A write that clears ``ENABLE`` completes only
after the underlying's issued records have left the lanes.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a result and a sweep read of the same series
     - the result serves every record captured from the cycle after it was
       accepted; a result accepted in the capture cycle itself does not
   * - two results for one series
     - the later one wins; a read captured between them uses the first
   * - a result while the pool has no room
     - ``reprice_res_ready`` is low; nothing is lost
   * - a tick during a sweep of its underlying
     - the sweep continues from its position over one full range, with the
       new values from the next issued pair on
   * - two ticks for one underlying in consecutive cycles
     - both are applied in order; the second's values are used from its issue
       slot on
   * - an AHB table write during a sweep of that underlying
     - refused (ERROR) for all registers but ``CTRL``; clearing ``ENABLE``
       stops the sweep and completes after the lanes drain
   * - a new result for the series in the request register
     - treated as for a series not in the queue; the request itself is
       unchanged
   * - a new result for a series waiting in the queue
     - over tolerance: updated and placed as the newest arrival with its
       bound; within tolerance: removed
   * - two results with equal bounds
     - the earlier arrival is nearer the head; lane 0 before lane 1
   * - a full queue and a new over-tolerance result
     - the last entry in order is dropped, possibly the new one
   * - a tick while the starvation guard holds ``tick_ready`` low
     - not accepted in that cycle
   * - a tick for a disabled underlying
     - accepted and dropped
   * - ``hresetn`` low at an ``hclk`` edge, the first edge of a power-on
       reset included
     - ``hreadyout`` high and ``hresp`` OKAY at that edge; a transfer in its
       data phase, held or in an ERROR response, ends there
   * - an AHB transfer in the cycle after ``hresetn`` rises
     - held with ``hreadyout`` low until the AHB logic leaves reset, then
       executed
   * - an AHB table access while ``rst_n`` is asserted
     - ERROR response
