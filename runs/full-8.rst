full-8: release run with the routed ECO on routed parasitics
=============================================================

``make signoff`` ran in a clean clone of acbb0c8, started at 22:52. Three
later commits were pulled into the clone before the stages that read
them: the routed ECO of eco-4 (dbce949) and the bench's new reset runs
(5312f17) before the ECO stage, and the hand-off views of this run
(685e08b) and the closed slew row (1a3f479) before the recording run. The
earlier stages read none of the files that these commits change. The flow
is that of 1a3f479. A CI dry run and the probes of eco-4 ran beside it,
so the stages took longer than in full-7.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - elapsed
     - result
   * - synthesis, floorplan
     - 6 min
     - as full-7
   * - global placement
     - 27 min
     - as full-7
   * - placement repair, detailed placement
     - 6 min
     - as full-7
   * - tree stage
     - 21 min
     - setup -0.73 ps, hold +4.20 ps, as full-7
   * - global route and repair
     - 38 min
     - 0 overflow
   * - detailed route
     - 64 min, 23.9 GB
     - 0 violations
   * - routed ECO
     - 80 min, 31.8 GB
     - see below
   * - fill, final report, GDS
     - 7 min
     -
   * - hand-off views
     - 4 min
     -
   * - whole ``signoff run``
     - about 60 min, beside the recording run and the own checks
     - see below

Up to the routed database the run repeats full-7 exactly, as it should at
a fixed thread count.

Routed ECO
----------

::

  [INFO FLW-0931] 29 cells swapped to another Vt. Setup 0.2 ps, hold -8.4 ps.
  [INFO RSZ-0034] Found 3 slew violations.
  [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
  [INFO RSZ-0051] Resized 33 instances: 5 up, 0 up match, 0 down, 28 VT
  [INFO RSZ-0032] Inserted 273 hold buffers.
  [INFO FLW-0940] Hold on the routed parasitics after the hold pass: 5.0 ps.
  [INFO FLW-0942] 0 hold endpoints under the margin, 0 of them buffered.
  [INFO FLW-0936] 276 hold buffers (20.1 um2), 5349 nets to route again,
    4718 of them for neighbouring cells.
  [INFO FLW-0939] No access point on ...state_a\[101\]$_DFF_P_/SE:
    net30777 is routed again.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0937] Timing after the hold buffers, their nets without
    parasitics: setup 5.3 ps, hold 5.0 ps.

The same scan enable pin stopped the router as in eco-3 and full-7, and
the restart routed clean. The route took 80 minutes and 31.8 GB here,
against 53 minutes and 27.6 GB in full-7, with the probes and CI beside
it.

Sign-off
--------

The first whole run (from ``make signoff``) failed on the three hand-off
views that this run changed and on the slew row, which had nothing left
under it. The recording run (``signoff run --record``) on the same build,
with the new views and without the slew row, is the one whose figures
are recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - group
     - full-7
     - full-8
   * - setup, func, SS
     - +1.1 ps
     - -15.5 ps, 26 endpoints, 178.2 ps in all
   * - hold, func and shift, FF
     - -5.9 ps, 2 endpoints
     - -0.2 ps, 1 endpoint (``hold_data[22]`` into
       ``table_line_count[2]``)
   * - data pin slew, SS
     - 1 pin over 0.32 ns (0.3205 ns)
     - met, worst 0.287 ns
   * - hold, func, SS
     - +17.6 ps
     - +17.3 ps
   * - hold, shift, SS
     - +20.8 ps
     - +21.8 ps

In the recording run DRC (140 of 696 windows), LVS, IR drop (14.4 and
14.9 mV), power, clocks, electrical, equivalence, the routed RTL proof,
bench, coverage and mutants passed. One gate-level run,
``final/test=registers``, got no verdict within 20 minutes while two whole
runs and the own checks shared the machine (848 s alone in full-7). The
recording run ended in ``SIGNOFF FAIL``, 27 groups passing, failed on
slack and gatesim, and wrote ``runs/signoff.csv`` (power 183.2 mW at TT).

The slew buffers and the hold fix of eco-4 worked. The setup miss is new,
and the ECO change caused it. The worst path runs from ``hold_data[25]``,
a register of the descriptor on the west tap, through three of the ECO's
hold buffers (``hold40680``, ``hold40645``, ``hold40109``) into
``admit_select[48]``, and 21 of the 26 endpoints start at that register.
The other five are in the gather (3, down to -5.2 ps) and in round unit 2
(``issue_valid`` into ``state_a``, -9.6 ps, the path that the own global
route probe of full-7 found). Reading the routed SPEF again deletes the estimated
wires of the nets that the resizer had made, so the hold pass timed its
own buffers with pin loads only, and with ``-setup_margin 0`` it spent
setup slack that the routed wires then took. In full-7 the same nets were
timed on estimated wires, which read slow, and setup held.

The remaining hold miss is a correlation gap of another kind. The flow's
timer, with the slow and fast corners loaded together, reads this path at
+5.4 ps on the final extraction. A session with the fast corner alone, as
the sign-off runs it, reads the ``XNOR2x2`` before the endpoint through its
B input at 19.6 ps instead of 25.4 ps, and the path at the sign-off's
figure. The ECO's hold decisions are therefore made on a timer that reads
some fast-corner paths slower than the sign-off does.

Next steps, not run:

- Time the ECO's new nets on estimated wires for setup while the routed
  nets keep their SPEF (an estimate for those nets after each re-read), or
  give the hold pass a setup margin that covers their wires.
- Make the hold decisions in a session with the fast corner alone, or
  check the result there and buffer what is left.

Own checks
----------

Every own check passes except the insertion delays of ``core_clk`` and
``scan_clk`` at SS. The clock report now also gives the clock pin slews
at SS and FF.

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - FF
   * - ``core_clk`` insertion, skew
     - 384.5 ps (mean 341.5), 74.4 ps
     - 277.2 ps, 62.2 ps
   * - ``hclk``
     - 314.7 ps, 10.7 ps
     - 204.6 ps, 8.7 ps
   * - ``noc_clk``
     - 204.2 ps, 46.8 ps
     - 141.7 ps, 35.9 ps
   * - ``scan_clk`` in shift
     - 389.1 ps (mean 345.4), 74.4 ps
     - 279.0 ps, 62.2 ps
   * - sink clock pin slew, core_clk / noc_clk / hclk
     - 66.5 / 74.0 / 31.7 ps (12 and 2 pins over 60 ps)
     - 54.5 / 61.7 / 22.0 ps (1 pin over 60 ps)
   * - slew at every tree pin, core_clk
     - 124.7 ps, 268 pins over 60 ps
     - 130.8 ps, 251 pins over 60 ps
