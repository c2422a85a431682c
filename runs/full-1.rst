full-1: first full pass from a clean checkout
=============================================

``make signoff`` ran in a clean clone of commit 89aede8 (RTL 3744695, the
frozen RTL), with the later flow commits up to f8391ec pulled in before
each stage started: the second hold pass and the legal FIRM cells before
the tree stage, and the skipped repair after global routing before the
routing stage. Synthesis, floorplan and placement ran on 8 threads,
global routing on 10. The run stopped in detailed routing.

.. image:: full-1.png

The placed cells of the clock tree database, coloured by unit.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - after the tree and repair
   * - core_clk WNS at SS (ps)
     - -106.3 (ideal clocks)
     - -117.8 (``desc_data`` to ``hold_data``)
   * - TNS at SS (ns)
     - -15.4
     - -1.74
   * - failing setup endpoints
     - 418
     - not counted
   * - hold WNS (ps)
     - not judged
     - +0.4
   * - core_clk mean, latest arrival at SS (ps)
     - ideal
     - 371.2, 413.5 (skew 91.9)
   * - hclk, noc_clk mean at SS (ps)
     - ideal
     - 343.9, 245.4
   * - rsp_credit slack at SS (ps)
     - not read
     - +35.1
   * - hold buffers
     - none
     - 17,815, 1,298.9 um2, 6.77% of cell area
   * - SLVT share of cells
     - not read
     - 8.32% of 140,603
   * - global route overflow
     - weighted congestion not read
     - 0, no antenna violation

Figures after the tree are read on ``4_1_cts.odb`` with placement
parasitics, by the tree stage's own reports and by ``make clock-report``,
``make hold-buffers`` and ``make vt-share``. Hold repair took two passes:
the first stopped with RSZ-0064 at -242 ps on the ``desc_data`` inputs
after 2,829 buffers, and the second met hold with 3,322 more. Those input
chains then cost setup at SS, because the clock of their registers
arrives 371 ps after the pin and the minimum input delay is 0.

Global routing took 12 minutes with no overflow on any layer (26% of the
M2 to M7 resources used). The stage's own repair was skipped for this
pass.

Detailed routing
----------------

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net
     u_crypto.g_round_unit\[2\].u_round_unit.round_key\[28\] in worker of
     routeBox ( 263340 7980 ) ...
   Command terminated by signal 9
   Elapsed time: 12:03.30  Peak memory: 47564136KB

The router reported DRT-0255 on 95 nets in its first iteration, every one
a read-data net of an SRAM (staging banks, key memories, residue), and
its memory then grew to the machine's 47 GB. The pins of
``fakeram_256x128`` are 24 nm squares on M4 at the macro's edge, 288 nm
apart. At the failing key memory pin the macro grid's VSS strap on M5
starts at the pin's edge (x = 266.136 um) and a VDD strap 0.19 um further,
so a via up from the pin has no room and the pin can only leave on M4.
The cause is the macros' height on the die. The platform's M4 tracks lie
at y = 0.012 + 0.048 k um from the die origin, and the SRAM pins sit
0.060 + 0.288 k um above the macro's origin. ``flow/macros.tcl`` snaps
each macro to 2.16 um steps from the core origin, which is 1.08 um above
the die's, so every pin centre falls exactly half a track pitch off the
M4 tracks. Two experiments on the global route database, each a detailed
route on 6 threads:

.. list-table::
   :header-rows: 1

   * - change on ``5_1_grt.odb``
     - DRT-0255 in the first iteration
   * - none (the two runs of full-1)
     - 95 and 81, then out of memory
   * - M5 straps and their V4 vias cut within 0.6 um of every macro pin
       edge (5,155 shapes)
     - 48 by 10%, on the same macro pins
   * - every macro moved up 24 nm, pins on the M4 tracks
     - none at 10% and 20%, 5 GB of memory

The fix for the next run is to snap the macros to the M4 track grid from
the die origin in ``flow/macros.tcl``, and to add a check that every
macro signal pin lies on an M4 track to ``scripts/check_floorplan.tcl``.
Both change the floorplan, so the next run starts from placement.

A second detailed route from the same global route, on 8 threads with
the address space held to 42 GB, failed the same way: 81 DRT-0255 errors
in the first iteration, now also on read data of the egress register
files and on nets beside the macros, each worker searching a box of the
whole die (926 x 1,100 x 10), then ``Error: out of memory`` after 17
minutes. The pin access step reported no pin without an access point, so
the pins are reached but the paths out of them are not.

Not run
-------

Fill, GDS, the final report, the whole ``signoff run`` in ``func`` and
``shift``, IR drop, DRC and LVS, and the routed timing.

The scan shift simulation passed on this run's tree database (10 chains,
19,732 flops, 9,248 bits through each), and the four-state reset
simulation passed on its synthesised netlist (11 control outputs known
after reset).
