full-2: second full pass from a clean checkout
==============================================

``make signoff`` ran in a clean clone of commit f7feeac (RTL 3744695, the
frozen RTL), whose only change against full-1's flow is the macro
placement on the M4 track grid (``flow/macros.tcl``) and its check. The
flow changes of cts-2 came later and are not in this run. Synthesis,
floorplan, placement and the tree stage ran on 8 threads, global routing
on 14.

.. image:: full-2.png

The clock tree database, registers coloured by unit. Every
macro now sits on the M4 track grid (``make check-floorplan``: 5,340 macro
signal pin shapes, none off its track).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - full-1
     - full-2
   * - WNS at SS after placement, core_clk / hclk / noc_clk (ps)
     - -106.3 / not read / not read
     - -24.0 / -7.4 / +18.0 (ideal clocks)
   * - TNS at SS after placement (ns)
     - -15.4
     - -0.76
   * - WNS at SS after the tree and repair (ps)
     - -117.8
     - -77.8 (``desc_data`` to ``hold_data``)
   * - TNS after the tree and repair (ns)
     - -1.74
     - -0.84
   * - hold WNS after the tree (ps)
     - +0.4
     - +4.2
   * - core_clk mean, latest, skew at SS (ps)
     - 371.2, 413.5, 91.9
     - 362.4, 404.8, 97.9
   * - core_clk latest, skew at FF (ps)
     - 294, 74.6
     - 280.7, 74.6
   * - hclk mean, latest at SS (ps)
     - 343.9, 362.9
     - 346.2, 362.8
   * - noc_clk mean, latest at SS (ps)
     - 245.4, 276
     - 239.9, 285.6
   * - rsp_credit slack at SS after the tree (ps)
     - +35.1
     - +20.8
   * - hold buffers
     - 17,815, 6.77%
     - 16,479, 1,201.5 um2, 6.28% (scan 505, port 411, macro 259,
       cross-domain 1, same domain 25 um2)
   * - SLVT share of cells
     - 8.32% of 140,603
     - 8.03% of 139,630
   * - global route
     - no overflow, no antenna violation
     - no overflow (26.4% of M2 to M7 used), no antenna violation, 11 minutes

Figures after the tree are read on ``4_cts.odb`` with placement
parasitics by the stage's own reports, ``make clock-report``,
``make hold-buffers`` and ``make vt-share``. Setup still fails on the
``desc_data`` inputs behind their hold buffers, which cts-2 has since
addressed in the flow. The placement of this run came out much better than
full-1's (-24 ps against -106 ps) on the same RTL and settings; the
macros moved by up to 1.08 um, and we did not look further into the
difference.

Detailed routing
----------------

With the macros on the track grid, the router reported no DRT-0255 and
no pin without an access point. The first attempt ran on 14 threads:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:01:12, memory = 15964.28 (MB).
       Completing 100% with 39449 violations.
   [INFO DRT-0199]   Number of violations = 54001.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 54001 violations.
       elapsed time = 00:01:57, memory = 44715.61 (MB).

Its memory reached 44.7 GB of the machine's 47 in the first optimization
iteration, so we stopped it before the system would, and started detailed
routing again from the same global route on 8 threads. That made no
difference to the memory (43.1 GB in the first optimization iteration), so
the memory follows the block's size rather than the thread count. The
sign-off command's closing notes (asap7, at 20,000 cells and more) give
19 GB for a flat block of 59,000 cells, and this one has 140,000. We added 16 GB of swap to the machine,
and the Makefile went back to 14 threads for routing.

The second attempt, on 8 threads, gave the same first iteration and then
fell to 10,462 violations after about an hour:

.. code-block:: text

   Viol/Layer        M1     M2     V2     M3     V3     M4     V4     M5
   eolKeepOut         0  17554      0   2101      0   1451      0    195
   Recheck           32   7559      0   5151      0   1440      0    282
   Short              0   4751    155   1212     38    720     46    250
   EOL                0   3271      0    650      0    319      0     36
   Metal Spacing     34   1284      0   3146      0    733      0    188
   (iteration 0, 54,001 in all)

   [INFO DRT-0199]   Number of violations = 10462.
   (iteration 1, of which 6,571 on M2)

Most violations are on M2, where global routing had put 37% of the
resources in use with the platform's flat layer adjustment of 0.25, while
M7 carried 2% of the wire. A larger adjustment on M2 in the next run
should move routes up and shorten detailed routing; we judge it at global
route and by the first iteration's count.

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - minutes on 8 threads
   * - 0
     - 54,001
     - 45
   * - 1
     - 10,462
     - 59
   * - 2
     - 8,078
     - 51
   * - 3
     - 472
     - 31
   * - 4 to 7
     - 38, 9, 8, 8
     - about 12 in all
   * - 8
     - 0
     - 5

.. code-block:: text

   [INFO DRT-0195] Start 8th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 24:19:28, elapsed time = 03:17:11,
     memory = 39211.71 (MB), peak = 44733.04 (MB)

Detailed routing ended clean after nine iterations and 3 hours 17
minutes on 8 threads, with a peak of 44.7 GB. The finishing stage (fill,
final report, GDS) then took 9 minutes, and ``make signoff`` went on to
``signoff run``.

Sign-off, in part
-----------------

The whole ``signoff run`` was stopped about 20 minutes after it started, so
it gave no verdict. These groups had finished:

.. code-block:: text

   PASS  lock, size, placement, design, grid, bench, crossings, equiv,
         coverage, mutants, lvs, parasitics, corners, macros
   N/A   frozen, rebuilt, antenna
   FAIL  structure    26 constant outputs, 34 unread inputs not listed
   FAIL  electrical   slew/func/SS: 520 pins over; worst
         u_hclk_clock_mux.u_clock_mux/B2 1.25 ns (at most 0.32);
         capacitance: 1 pin, 24.01 fF (at most 23.04)
   FAIL  slack        setup/func/SS -179.4 ps (2,549 endpoints),
         tail_next to the gather buffer; output_setup/func/SS -24.9 ps
         (axi_wdata[85]); hold/func -33.8 ps at SS, -61.1 ps at FF
         (QN to SI shift steps); hold/shift -156.3 ps at SS
         (clear_acknowledge into the core side's synchroniser);
         output_hold/shift -93.3 ps at FF (rsp_credit)

- The constant outputs and unread inputs are reserved or unused bits of
  the AHB, AXI and completion interfaces. They are now listed under
  ``[[allow]]`` with their reasons.
- The slew misses start at the unbuffered ``scan_clk`` net, which cts-2
  has since buffered (full-3).
- Routed setup matches what the global route probe of full-3 showed before
  repair; the flow now repairs after global routing.
- Hold in shift mode fails on ``noc_clk`` to ``core_clk`` crossings,
  which shift times on one clock. The domains were not balanced on
  ``scan_clk`` in this run; cts-2's balancing brings their means within
  17 ps (full-3), and the repair does not yet see shift mode.
- The output hold misses in shift come from the tester budget of 0 ps
  minimum against the mean ``scan_clk`` arrival.

Gate-level simulation, routing, power, IR drop, DRC, clocks and the SDC
checks had not finished.

Not run
-------

The rest of the ``signoff run`` and the own checks on the final database
have not run in full-2. The own checks of the tree
stage (``make clock-report``, ``make clock-report-shift``,
``make hold-buffers`` and ``make vt-share`` on ``4_cts.odb``) ran; the
scan shift simulation and the four-state reset simulation did not run on
this run's databases.
