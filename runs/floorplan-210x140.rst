floorplan-210x140
=================

The first full netlist (118,391 cells, 13,720 flops, 16,049 um2 of standard
cells, both lanes) was floorplanned in the trial core of 210 x 140 um. The
trial core had been sized from an estimate of 8,700 um2 of standard cells at
48% utilization.

The cells fill 89% of the core area that the macros leave, and with the cut
rows beside the macros and the pin density allowance global placement has no
room to start::

   [INFO FLW-0002] standard cells fill 89.2% of the core left by the macros
   [INFO GPL-0017] Fixed instances area:        13425.876 um^2
   [INFO GPL-0018] Movable instances area:      17591.442 um^2
   [INFO GPL-0019] Utilization:                   110.374 %
   [ERROR GPL-0301] Utilization 110.374 % exceeds 100%.

Cause. The lanes are 4,987 um2 each (3,290 flops each, against about 2,000
planned), the reprice queue 1,852 um2, the arbiter 1,740 um2 and the rotator
929 um2. The standard cells are 1.84 times the estimate.

Fix. The outline became a setting of the flow until the RTL is frozen, and the
trial core was raised to 270 x 180 um, the 3:2 core in which the same netlist
fills 44% before placement and about 48% after scan and repair. The later
netlist of the same RTL (119,936 cells, 16,070 um2) gives the same figures.
The frozen outline, and whether the lanes shrink, are open.

.. list-table::
   :header-rows: 1

   * - core
     - free area (um2)
     - standard cells (um2)
     - utilization before placement
     - global placement
   * - 210 x 140 um
     - 18,128
     - 16,049
     - 89.2%
     - does not start (GPL-0301)
   * - 270 x 180 um
     - 37,364
     - 16,049
     - 43.6%
     - converges

Not checked: any arrangement of the macros that fits 210 um of width with
narrower channels, since the netlist does not fit that core whatever the
arrangement.
