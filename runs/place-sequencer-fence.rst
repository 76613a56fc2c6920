place-sequencer-fence
=====================

The frozen RTL (5ef79f9) was placed at the frozen outline three times
(``make place``, four threads), from the same synthesis (128,527 cells) and
power grid. Timing is at SS with 5% derates, 27 ps setup uncertainty,
placement parasitics and ideal clocks.

The base run is the floorplan of commit 1661bc7. Its worst paths all start
in the table's count and base registers in the west margin and end in the
sweep sequencer, whose cells the placer had spread through both channels of
the north group and the strip east of it (the sequencer's worst: 40 failing
endpoints, ``sweep.last`` -70.2 ps and ``bank.reader`` -68.8 ps). The first
two stages of those paths are a weak scan flop and an inverter driving the
count across that spread, with 261 and 126 ps of slew, ahead of a carry
chain of seven majority gates.

Run A, the floorplan of commit bea5a13, gives the sequencer a fence of its own in the west margin, below the
mouth of the first channel and beside the table, and moves lane 0's fence
from 16 to 40 um east of the west edge to make room. At 70% padded fill the
placer read the fence at 103% with the pins' density and stopped
(GPL-0301), so the fence is sized for 50%. Run B adds exclusive regions that
keep the north and south channels for the banks' own cells.

.. list-table:: Worst setup slack at SS by unit (ps), and the placed result
   :header-rows: 1

   * - unit
     - base
     - A: sequencer fence
     - B: A and bank channels
   * - sequencer
     - -70.2 (40 failing)
     - -10.8 (1)
     - -39.2 (2)
   * - queue
     - -61.6 (23)
     - -29.3 (9)
     - -29.7 (41)
   * - table
     - -40.1
     - 206.4
     - -36.1
   * - arbiter
     - -31.5
     - -21.9
     - -15.2
   * - rotator
     - -20.8
     - 13.5
     - 30.8
   * - lanes
     - -8.2
     - 13.7
     - -15.9
   * - crossing
     - 13.3
     - 8.1
     - -27.6
   * - design WNS / TNS
     - -70.2 ps / -2.2 ns
     - -29.3 ps / -0.2 ns
     - -39.2 ps / -1.1 ns
   * - hold at FF (ideal clocks)
     - -12.2 ps
     - -12.4 ps
     - -11.9 ps
   * - design area
     - 30,998 um2
     - 31,083 um2
     - 32,000 um2

Run A is within the milestone's 45 ps of the period. Its worst paths are the
``reprice_req_ready`` input into the queue's spent flags (-29.3 ps, through
the 485 ps port budget) and the result input's ready register (-21.9 ps).
Run B kept the channels for the banks, which pushed the pool and the
rotator into the band and the strip, and its repair added 917 um2, so it was
dropped. The base run reads 2.7 ps worse than the ``place-freeze`` run at the
same outline (-67.5 ps), whose flow predates commit a50428d.

The floorplan check on run A passes with 0 failures: utilization 48.1%
(19,636 um2 of cells in 40,836 um2), outline ratio 1.500, every keep-out,
pin side and macro orientation, 16 chains holding all 17,636 scan flops.

.. image:: place-sequencer-fence.png

Cells are coloured by unit as in ``place-freeze``: the sequencer (olive) now
fills the west margin above the table and the intake (brown).
