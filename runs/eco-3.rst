eco-3: routed hold buffers and setup sizing on full-6's database
=================================================================

full-6 ended with hold misses after routing (-15.8 ps at FF in the ECO's
own extraction, -16.2 ps in the sign-off run) and -3.5 ps of setup after
the Vt swaps. The hold step of ``flow/route_eco.tcl`` had been off since
hold-1, because its detailed route grew like a whole route at a time when
a whole route needed 44 to 48 GB. full-6 routed in 23.5 GB, so the step
was run again, on a copy of full-6's ``5_2_route.odb`` with its
``5_1_grt.sdc``, with the flow of e7cb006 and 6 threads.

First attempt
-------------

The Vt swaps gave the same result as in full-6, and the hold repair
reached its 5 ps margin at both corners::

  [INFO FLW-0931] 26 cells swapped to another Vt. Setup -3.5 ps, hold -15.8 ps.
  [INFO RSZ-0046] Found 384 endpoints with hold violations.
      final |  0 |  58 |  0 | +0.1% |  5.002 |  0.000 | ...table_line_count[8]$_DFF_P_/D
  [INFO FLW-0936] 398 hold buffers (29.0 um2), 800 nets to route again.
  [ERROR DRT-1231] Pin u_crypto.g_round_unit\[0\].u_round_unit.state_a\[101\]$_DFF_P_/SE
    does not have access point

The router stopped at the start of its first iteration, after 8 minutes of
pin access, on a scan enable pin whose net had kept its wire. The
OpenROAD notes for ASAP7 describe the same stop and its cure (destroy the
net's wire and route again).

Changes
-------

- The nets of every cell within 1 um of a new or resized cell, on its row
  and the rows next to it, lose their wires with the touched nets.
- A DRT-1231 stop is caught. The named pin's net loses its wire and the
  route starts again, up to 8 times.
- Before the hold buffers, ``repair_timing -setup`` sizes and buffers what
  the Vt swaps leave, with pin swaps, clones and buffer removal off, to a
  5 ps margin. Resized cells may move in legalisation, and their nets are
  routed again.

Second attempt
--------------

The setup repair here ran with a margin of 0::

  [INFO RSZ-0094] Found 2 endpoints with setup violations.
      final |  0 |  3 |  0 |  0 |  0 | +0.0% |  0.199 | ...
  [INFO FLW-0938] 2 cells resized for setup, 1 of them moved by legalisation.
  [INFO FLW-0936] 398 hold buffers (29.0 um2), 5813 nets to route again,
    5008 of them for neighbouring cells.
  [ERROR DRT-1231] Pin u_crypto.g_round_unit\[0\].u_round_unit.state_a\[101\]$_DFF_P_/SE
    does not have access point
  [INFO FLW-0939] No access point on ...state_a\[101\]$_DFF_P_/SE: net30776 is routed again.

The same pin stopped the router again, so it lies outside the 1 um
reach, and the restart got past it. The first iteration of the restarted
route then ripped up the whole die:

.. list-table::
   :header-rows: 1

   * - first iteration
     - full-6 detailed route (14 threads)
     - ECO route (6 threads)
   * - violations at 30%, 50%, 100%
     - 10,628, 19,936, 35,092
     - 10,674, 19,968, 35,063
   * - violations at its end
     - 48,387
     - 48,428
   * - elapsed
     - 14 min 51 s
     - 23 min 7 s
   * - memory at its end
     - 20.7 GB
     - 24.2 GB (13.1 GB at its start, left from the stopped attempt)

The router's first iteration works from the guides of every net, as
hold-1 found, so the ECO route costs about as much as the detailed route
of the flow (58 minutes on 14 threads in full-6). The run was stopped in
its second iteration to free the machine for the release run, so its
routed result was not read.

Conclusion
----------

The stage stays on (``ECO_HOLD_BUFFERS = 1``) with the 5 ps setup
margin, because nothing else repairs the routed hold misses and the
machine now has room for a second route. It adds about an hour to a full
build. The pin that stops the router and the reason why a neighbouring
net's wire blocks its access were not found. A route of the touched nets
alone would need the router's incremental rip-up mode, which was not
tried.
