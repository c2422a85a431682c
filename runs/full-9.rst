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

Not run
-------

The whole ``signoff run`` and the own checks of ``make signoff`` were not
run on this build, because the session ended first. The figures above are
the flow's own, on its extraction, and full-9 is not signed off. The
pending rows for setup and hold therefore stay, with these figures, until
a whole run reads them.
