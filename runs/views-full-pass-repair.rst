views-full-pass-repair
======================

The hand-off views of run ``full-pass-repair`` (RTL 5453b60, flow cca5d77)
were written by ``make views RUN_NAME=full-pass-repair`` at commit 00ba4c8,
from a copy of that run's ``6_final.odb`` and ``6_final.gds``, which make
was told not to rebuild (``-o``). They took 12 minutes with two sessions at
a time: the netlist, LEF and SPEF session 182 s, each Liberty session about
4 minutes. Every view names commit 00ba4c8 and the run, for example::

   // gallatin_tu from 6_final.odb, commit 00ba4c8, run full-pass-repair
   comment : "gallatin_tu from 6_final.odb, commit 00ba4c8, run full-pass-repair, shift mode at ff";

and the GDS carries the same text in property 1 of its die box. Apart from
the library name and the comment, the functional Liberty at SS and FF equals
the one that the earlier single-mode target wrote from the same database.

``make -j2 view-checks`` then ran on these views, and the two shift checks
in a second make with ``-k``, since make stops at the first failing check.
Each Liberty check took about 12 minutes, the LEF check 4.

Sign-off
--------

No check of the ``signoff`` command judges a flat block's own views. Run on
this configuration, ``--only levels`` gave "N/A: no macro is a hardened
block with a gds and no netlist", and ``--only rebuilt`` gave "N/A: no
[[rebuilt]] view is listed", since the views are never committed. The
command's help on levels says that it does not judge the block's Liberty
against its layout. The configuration is unchanged.

LEF against GDS
---------------

The check passed::

   pass  size 281.664 x 188.46 um equals the GDS die box
   pass  606 pins compared with the GDS labels and pin shapes
   pass  M3: 2170393 shapes inside the LEF's M3 obstructions
   pass  V6: 63095 shapes inside the LEF's M6 and M7 obstructions
   lef check: pass

The 606 pins are the 604 signal pins on M4 and M6 and the two supplies on
M7. M1 to M7 and V0 to V6 lie inside the obstructions. Device and implant
layers, which the PDK's LEF/DEF map does not name, were not compared, nor
was layer 31/0, which holds the DEF's four soft placement blockages and is
no layer of the map. The SRAMs are empty cells in the GDS, so their own
metal was not compared.

Liberty against flat timing
---------------------------

Every check failed. The Liberty is below flat timing in every value
compared, so a top level timed with it is optimistic.

.. list-table:: Liberty less flat timing (ps), tolerance 2 ps
   :header-rows: 1

   * - mode, corner
     - values
     - setup and hold, worst
     - clock-to-output, worst
   * - func, SS
     - 1,976
     - -40.4 (``reprice_res_valid`` setup rise)
     - -54.7 (``scan_out[12]`` rise)
   * - func, FF
     - 1,976
     - -26.9 (``reprice_res_valid`` setup fall)
     - -32.4 (``scan_out[12]`` fall)
   * - shift, SS
     - 1,278
     - -40.4 (``reprice_res_valid`` setup rise)
     - -47.2 (``reprice_res_ready`` rise)
   * - shift, FF
     - 1,278
     - -26.9 (``reprice_res_valid`` setup fall)
     - -30.4 (``reprice_res_ready`` rise)

The smallest gaps at func SS are -7.4 ps on setup and hold and -15.1 ps on
clock-to-output. None of the compared paths starts or ends at an
SRAM, so no figure rests on the SRAM's typical view.

``write_timing_model`` leaves out the timing derates. Written from a small
netlist with and without the SDC's 5% derates, its model was the same to the
last digit, while the flat arrival moved by 5%. A scratch copy of the check,
not kept, which removes the derates after reading the SDC, left at func SS:

.. list-table:: func SS, Liberty less flat timing (ps)
   :header-rows: 1

   * - values
     - with the derates
     - without them
   * - setup and hold
     - -40.4 to -7.4
     - 0.00
   * - clock-to-output
     - -54.7 to -15.1
     - -12.3 to -0.6

The remainder at the outputs is the wire of each output net, which the
clock-to-output tables leave out. ``hrdata[14]`` has 3.9 fF of wire and its
driver slows by 2.6 ps per fF at the 10 fF load, which is 10 of its 12.3 ps.

The check also reports, without judging it, how far the single
clock-to-output value lies above the earliest flat arrival: 265.0 ps at SS
and 199.1 ps at FF, on ``reprice_res_ready``. A top level times hold at the
outputs with that value.

Shift-mode arcs behind clock gates
----------------------------------

The shift Liberty has clock-to-output arcs for only 42 of the 197 clocked
outputs, among them ``scan_out[0]`` to ``scan_out[2]``, and setup and hold
arcs for 7 of the 16 scan inputs. With ``test_mode`` held at 1, OpenSTA
disables each clock gate's clock arc, as ``report_disabled_edges`` shows in
a scratch session::

   arbiter.entry[2].gate.latch CLK GCLK constant SE=1

so no path starts or ends at a register behind a gate, and the model has no
arc there. The check's flat side reads the same constraints in the same
timer and loses the same paths, so it did not flag them. The sign-off
command's own shift timing of this database reports paths through the gates,
for example to ``scan_out[14]`` (arrival 1,063 ps at SS).

Not run or not checked
----------------------

The clock tree arcs (the latency at ``clk`` and ``hclk``), the pin
capacitances and the ``area`` attribute (32,570 um2, the cells' area, where
the outline is 53,082 um2) are not compared. The SDC and SPEF views have no
own check. The Liberty miss stands in ``signoff/pending``.

After these runs the Liberty check gained one rule in its reading of the
file (a group inside an arc that it does not read fails). The four views
were read again with it, without the flat timing, and passed the reading.
