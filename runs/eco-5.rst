eco-5: routed timing after the ECO's own route
===============================================

full-8's whole sign-off run failed on slack at both ends: setup -15.5 ps
at SS on 26 endpoints, and hold -0.2 ps at FF on one endpoint. The ECO
had read +5.3 ps of setup and +5.0 ps of hold at its end. We looked for
both gaps on full-8's own databases (release run full-8, ``5_3_fillcell.odb``
and its Vt swap list), four threads.

Diagnosis
---------

Setup. The ECO reads the routed SPEF again around its hold pass, so that
no hold decision rests on estimated wires (eco-4). The nets that the ECO
itself creates are not in that SPEF, and after ``read_spef`` they carry no
parasitics at all. The hold pass (setup margin 0) therefore saw setup
slack on its new buffers' nets that the routed wires then took. 21 of the
26 failing endpoints start at ``hold_data[25]`` and pass three of the new
hold buffers. Extracting the ECO's routed database in the flow gave the
same figure as the sign-off::

  [INFO FLW-0945] Routed timing after the hold buffers: setup -15.5 ps.

Hold. With the slow and fast corners loaded in one session, the flow read
the failing path (``hold_data[22]`` into ``table_line_count[2]``) at
+5.4 ps. A session with the fast corner alone, as the sign-off times it,
read -0.2 ps, the sign-off's figure. The XNOR2x2 before the endpoint
takes 25.4 ps in the first session and 19.6 ps in the second. We did not
trace where the timer mixes the corners. Every cell of the path after the
launching register is an RVT cell.

Changes
-------

- The hold pass keeps 10 ps of setup slack (``ECO_HOLD_SETUP_MARGIN``)
  instead of 0, to leave room for the wires that its buffers will get.
- Once the ECO's nets are routed, the database is extracted in a process
  of its own, which swaps cells to faster Vt for setup, with a margin of
  2 ps (``route_eco_repair.tcl``, as before the buffers).
- A second process loads the fast corner alone and lists every hold
  endpoint under 2 ps (``ECO_HOLD_FINAL_MARGIN``). On each path, from the
  endpoint back to the launching register, SLVT cells become LVT and LVT
  cells become RVT until the endpoint meets the margin
  (``route_eco_hold.tcl``). A cell is not slowed if any of its outputs has
  less than 10 ps of setup slack at SS in the main session. A slowed cell
  whose output then fails setup is changed back.
- Every swap keeps the cell's width, so no wire is routed again.
- A last fast-corner session reports hold for the log.

A first version compared slacks in seconds with figures that
``find_timing_paths`` and ``get_property`` give in the SDC's unit (ps),
which made the hold margin 0 and the setup bound 0. The second run below
has the units corrected.

Result on full-8's database
---------------------------

The routed part of the ECO was run on full-8's ``5_3_fillcell.odb``, and
``signoff run --only slack`` was run on the database that it wrote::

  [INFO RSZ-0051] Resized 17 instances: 0 up, 0 up match, 0 down, 17 VT
  [INFO FLW-0946] 17 cells swapped to a faster Vt. Setup 3.4 ps.
  [INFO FLW-0943] Hold at FF alone on the routed parasitics: -0.2 ps.
  [INFO FLW-0944] 8 hold endpoints under 2 ps at FF, 4 cells to a slower Vt, 0 endpoints left under it. Hold 3.0 ps.
  [INFO FLW-0947] 4 swaps to a slower Vt for hold, 0 of them back for setup. Setup 3.4 ps.

  FAIL  slack        36 of 38 items passed, 767 s
          fail pending/hold/*: nothing fails under the pending row bellowsfish:slack:hold/*: remove the row
          fail pending/setup/*: nothing fails under the pending row bellowsfish:slack:setup/*: remove the row
  figures: period_ns=0.941 setup_slack_ns=0.003375 hold_slack_ns=0.002982

The two failing items are the pending rows of full-8, which no longer
cover a miss. The four hold swaps were two launching registers
(``hold_data[22]`` and ``key_write_data[32]``, SDFHx1 LVT to RVT) and two
BUFx3 placement buffers before key memory data pins.

.. list-table::
   :header-rows: 1

   * - figure
     - full-8
     - full-8 with this change
   * - setup at SS (sign-off)
     - -15.5 ps, 26 endpoints
     - +3.4 ps
   * - hold at FF (sign-off)
     - -0.2 ps, 1 endpoint
     - +3.0 ps
   * - setup and hold, flow against sign-off
     - +5.3 against -15.5 ps; +5.0 against -0.2 ps
     - +3.4 against +3.4 ps; +3.0 against +3.0 ps
   * - Vt swaps after the ECO's route
     - none
     - 17 faster, 4 slower

Not covered here: the hold pass's new setup margin acts before routing,
so its effect (fewer hold buffers on setup-critical paths, possibly more
endpoints left to the Vt step) is judged by the next release run. The
first version of the hold step, with its units wrong, gave +0.1 ps of
setup and +0.2 ps of hold in the sign-off, which showed that the step
works but had no margin.
