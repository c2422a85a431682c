full-9: release run with the routed timing steps of eco-5
=========================================================

``make final`` ran in a clean clone of 4fba714, started at 05:31. The
routed ECO of eco-5 (faf13ef and c94d7c1) was pulled into the clone before
the route stage, whose make reads the flow settings, and the CI and
document commits before the hand-off views. The earlier stages read none
of the files that these commits change. The flow is that of c94d7c1. The
probes of eco-5 and a CI dry run ran beside the first three hours, so the
stages took longer than in full-8 (5 hours 20 minutes to GDS).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - elapsed
     - result
   * - tree stage
     - 34 min
     - as full-8
   * - global route and repair
     - 46 min
     - as full-8
   * - detailed route
     - 70 min, 23.7 GB
     - 0 violations; routed setup -30.8 ps, hold -8.4 ps, as full-8
   * - routed ECO
     - 109 min
     - see below
   * - fill, final report, GDS
     - 11 min
     -
   * - hand-off views
     - 7 min
     - both Liberty files and the shift SDC changed; committed in 46c0b0a

Routed ECO
----------

::

  [INFO FLW-0931] 59 cells swapped to another Vt. Setup 1.7 ps, hold -8.4 ps.
  [INFO RSZ-0032] Inserted 272 hold buffers.
  [INFO FLW-0936] 275 hold buffers (20.0 um2), 4923 nets to route again, 4354 of them for neighbouring cells.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0945] Routed timing after the hold buffers: setup -17.0 ps.
  [INFO FLW-0946] 18 cells swapped to a faster Vt. Setup 3.8 ps.
  [INFO FLW-0943] Hold at FF alone on the routed parasitics: -0.5 ps.
  [INFO FLW-0944] 4 hold endpoints under 2 ps at FF, 2 cells to a slower Vt, 0 endpoints left under it. Hold 2.9 ps.
  [INFO FLW-0947] 2 swaps to a slower Vt for hold, 0 of them back for setup. Setup 3.8 ps.
  [INFO FLW-0943] Hold at FF alone on the routed parasitics: 2.9 ps.

The hold pass with 10 ps of setup margin left the routed setup at
-17.0 ps before the routed steps, about as full-8's -15.5 ps, so that
margin did not cover the new wires. The routed Vt steps then mended both
sides, as on full-8's database in eco-5, where the same figures matched
the sign-off's exactly. The same scan enable pin needed the DRT-1231
restart.

Sign-off
--------

``make signoff`` ran on the finished build at 15:03 the next day, after
pulling b332e0a. It found every flow stage up to date except the GDS
merge, wrote the hand-off views again (equal to the committed ones) and
ran the whole ``signoff run`` with ``--record`` and the own checks beside
it. The sign-off took 39 minutes and ended in SIGNOFF FAIL with 28 groups
passing. The one failing group was slack, and only because of the two
pending rows for setup and hold::

  FAIL  slack        36 of 38 items passed, 577 s
        fail pending/hold/*: nothing fails under the pending row bellowsfish:slack:hold/*: remove the row
        fail pending/setup/*: nothing fails under the pending row bellowsfish:slack:setup/*: remove the row
  PASS  gatesim      24 of 24 items passed, 2387 s
  figures: ... setup_slack_ns=0.003813 hold_slack_ns=0.002912 ...

The sign-off's setup slack (+3.8 ps, func at SS) and hold slack (+2.9 ps,
func and shift at FF) equal the flow's own figures above. Hold at SS is
+17.0 ps in func and +20.0 ps in shift. The own checks passed except the
insertion delays of ``core_clk`` (383.7 ps) and ``scan_clk`` in shift
(388.3 ps), which stay pending.

We removed the two slack rows (a10a51f) and ran ``make signoff`` again on
the same build, from 16:02 to 16:47. The views were again equal to the
committed ones, and the sign-off passed every group::

  PASS  slack        36 of 36 items passed, 509 s
  PASS  mutants      2 of 2 items passed, 2275 s
  PASS  gatesim      24 of 24 items passed, 2371 s
  SIGNOFF PASS bellowsfish: 29 passed; not applicable: frozen, antenna, levels, faults, record

This run wrote ``runs/signoff.csv``. Its figures equal the first run's.
``make signoff`` still exits with an error, because ``make own-checks``
fails on the two insertion delays. a10a51f is release 1.0.

.. list-table::
   :header-rows: 1

   * - figure
     - full-8
     - full-9
   * - setup, func at SS
     - -15.5 ps, 26 endpoints
     - +3.8 ps
   * - hold at FF, both modes
     - -0.2 ps, 1 endpoint
     - +2.9 ps
   * - hold at SS, func and shift
     - +17.3 and +21.8 ps
     - +17.0 and +20.0 ps
   * - gate-level runs
     - 23 of 24
     - 24 of 24
   * - hold buffers
     - 9,092, 3.43%
     - 9,091, 3.43%
   * - SLVT share
     - 11.61%
     - 11.63%
   * - ``core_clk`` insertion at SS, latest
     - 384.5 ps
     - 383.7 ps
   * - verdict
     - SIGNOFF FAIL (slack, gatesim)
     - SIGNOFF PASS

Not checked: the own checks' fault twins were not run on this build, and
the DRC deck ran on 140 of the die's 696 windows, as the sign-off chose
them.

