grt-1: global route without the cut on M5 to M7
================================================

Global route of full-5's tree-stage database read setup -260.6 ps at SS
before repair, against -11.8 ps after the tree. We reran only the global
route on that database, three times, with other layer adjustments and
the flow's repair off, and read the timing with global route parasitics
in a probe of our own (not committed).

Cause
-----

The worst path starts at a round unit register whose QN net reads
25.2 fF, and the XNOR behind it drives one load through 22.8 fF::

     3   25.2  328.5  176.2  507.1 ^ u_crypto.g_round_unit[1].u_round_unit.result_data[111]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1   22.8  145.9  213.6  720.7 v _121775_/Y (XNOR2x2_ASAP7_75t_R)

The XNOR stands at x = 185.1 um and its load at x = 218.1 um, on the same
row (y = 41.3 um). Round unit 1's key memory covers x = 187.5 to 204.2 um
and y = 2.2 to 86.2 um between them. Its obstructions cover M1 to M4, so
M6 is the only east to west layer over it, and the platform's adjustment
of 0.25 on M2 to M7, with the grid's M6 straps, left a capacity of 6 in a
gcell there. The first pass overflowed by one in a column of gcells over
that macro (congestion report of iteration 5, 86 gcells, most of them at
x = 187 to 200 um), and the router's 13 extra iterations cleared it by
sending nets round the macro's north end. This net's guides run up M7 and
M5 to y = 90 um and back, about 130 um for a 33 um span.

Round unit 1's registers stand on both sides of its key memory (about
215 um2 of them to the west, 41 um2 to the east), so its data path
crosses the macro. Across the whole block, 371 signal nets had guides
longer than twice their bounding box plus 20 um, 30.7 mm of detour in all.

Fix
---

M5, M6 and M7 reach no cell pin, and their use was 18%, 28% and 4%. The
global route keeps the platform's 0.25 on M2 to M4 and takes no cut on M5
to M7 (``flow/grt_layers.tcl``, sourced before the global route only, so
placement is unchanged). The same net is then one M6 run of 33 um.

Results
-------

Global route of full-5's ``4_cts.odb``, no repair, func at SS:

.. list-table::
   :header-rows: 1

   * - M2 / M3 / M4 / M5 to M7 adjustment
     - extra iterations
     - WNS (ps)
     - TNS (ns)
     - hold FF (ps)
     - nets with a detour, detour (mm)
     - use of M2 to M7
   * - 0.25 / 0.25 / 0.25 / 0.25 (full-5)
     - 13
     - -260.6
     - -194.9
     - -15.9
     - 371, 30.7
     - 27.0%
   * - 0.25 / 0.25 / 0.25 / 0.10
     - 6
     - -83.2
     - -37.3
     - -13.9
     - 80, 5.5
     - 22.5%
   * - 0.25 / 0.25 / 0.25 / 0 (this commit)
     - 5
     - -67.1
     - -30.0
     - -14.2
     - 84, 5.7
     - 20.5%
   * - 0.50 / 0.40 / 0.25 / 0.10
     - 10
     - -146.3
     - -32.5
     - -13.8
     - 125, 8.8
     - 25.0%

The third set, meant to take load off M2 and M3, where full-4's detailed
route found most of its 54,626 first-pass violations, sent round unit 1's
nets round the macro again (18.5 fF on a one-load net, -146.3 ps). With
the chosen set the worst paths are the descriptor's (``lines_used``,
``cpl_data``), which the flow's repair after global routing takes on, and
rtl-5 changes.

The global route took 119 s against 517 s, and every set ended with no
overflow.

The flow's repair after global routing then ran on the chosen set (same
database, 4 threads). It took 1,484 s for setup and hold together,
against 1 h 47 min on full-4's database, inserted 99 buffers and 612 hold
buffers and resized 3,927 cells (3,677 of them Vt swaps)::

      final |       0 |    3927 |       99 |     25 |    86 |    +0.1% |    6.111 |        0.0 |        0.0 |    818 | u_crypto.g_round_unit\[0\].u_round_unit.state_a\[17\]$_DFF_P_/D
  [INFO RSZ-0032] Inserted 612 hold buffers.

Our probe of the written database reads setup -22.7 ps (TNS -0.36 ns)
and hold +4.9 ps, against the +6.1 ps of the repair's last line. The worst
path runs from the ingress's ``arrival_tag`` through a buffer tree of 15,
45 and 40 loads into the gather's ``next_present`` bits. The stage
legalises and routes the changed nets again after the repair, and we did
not find which of those steps costs the 29 ps.

Unchecked
---------

- No detailed route was run on these trials. The release run full-6 used
  the adjustment and its detailed route ended with no marker in
  58 minutes, once the clock rule was narrowed (full-6).
- The round unit's split across its key memory stays. A placement that
  keeps each unit on one side, or a region for it, was not tried.
