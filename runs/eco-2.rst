eco-2: the routed Vt-swap ECO on full-4's routed database
==========================================================

The stage of eco-1 keeps the resizer away from the routed database: a
child process extracts the routed wires, runs ``repair_timing -setup
-sequence vt_swap`` and writes the swaps it made, and the stage applies
them with ``swapMaster`` after an incremental global route has been
opened and closed. It fails if a routed net has lost its wire. The first
run of eco-1 stopped on unquoted escaped names in the swap list. This run
took full-4's ``5_2_route.odb`` in a copy of the build, with the list
written as Tcl lists, and went on through fill, the final step and the
GDS.

::

  [INFO RSZ-0094] Found 532 endpoints with setup violations.
  [INFO RSZ-0051] Resized 262 instances: 2 up, 0 up match, 0 down, 260 VT
  [INFO FLW-0935] 260 Vt swaps written.
  [INFO FLW-0930] Routed timing before the ECO: setup -53.8 ps, hold -18.0 ps.
  [INFO FLW-0931] 260 cells swapped to another Vt. Routed timing after the
    ECO: setup -10.3 ps, hold -18.0 ps.
  Took 762 seconds: source flow/route_eco.tcl

The two upsized cells change width, so the stage leaves them out, and
they were what took the child's last endpoint to +0.012 ps. The child's
extraction found the same 532 failing endpoints as the sign-off run of
full-4, so the two read the same parasitics.

Sign-off of the result
----------------------

``signoff run --only lvs,slack,electrical,routing`` on the GDS of this
copy, with the constraints and configuration of the main branch at the
time (mid-period tester timeplate):

.. list-table::
   :header-rows: 1

   * - item
     - full-4
     - full-4 with the ECO
   * - setup, func, SS
     - -53.8 ps, 532 endpoints, TNS -6.8 ns
     - -10.3 ps, 1 endpoint (``queue_read_pointer`` to a round unit's ``issue_data[48]``)
   * - hold, func, FF
     - -18.0 ps, 206 endpoints
     - -18.0 ps, 206 endpoints
   * - hold, shift, SS
     - -55.0 ps, 196 endpoints
     - -55.0 ps, 196 endpoints
   * - LVS
     - pass, 7 of 7
     - pass, 7 of 7
   * - electrical
     - 6 of 13 items
     - 6 of 13 items (the same slew and port-buffer misses)

A Vt swap can only move hold the wrong way, and the worst hold paths
were untouched. ``signoff run --only equiv`` then proved the final netlist
of this copy equal to the synthesised one (6 of 6 items). The routing
group of the first run had not reported when these figures were taken.

The stage is now in the flow (``PRE_FILLCELL_TCL``), so the next
``make signoff`` runs it. Its swaps depend on the routed database, so the
figures above hold for full-4 only.
