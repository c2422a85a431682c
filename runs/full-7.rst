full-7: release run with the routed hold ECO
============================================

``make signoff`` ran in a clean clone of 53986cb, started at 16:37, on
the same machine with no other layout run beside it. Later commits were
pulled into the clone before the stage that reads them: the four-state
reset simulation's netlist (9d0853c) before the own checks, and the routed
ECO's setup sizing, neighbour nets and DRT-1231 restart (284e4cd) before
the ECO stage. The earlier stages read none of the files that these
commits change.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - elapsed
     - result
   * - synthesis, floorplan
     - 5 min
     - as full-6
   * - global placement
     - 21 min
     - as full-6
   * - placement repair, detailed placement
     - 6 min
     - -4.44 / +6.20 / +14.90 ps (core_clk, hclk, noc_clk), as full-6
   * - tree stage
     - 16 min
     - setup -0.73 ps, hold +4.20 ps, both port branches in 5 groups (cts-8)
   * - global route and repair
     - 28 min
     - 0 overflow; own probe -34.7 ps setup (round unit 2's ``issue_valid``
       into ``state_a``, 52.7 ps of clock skew against it), hold +4.09 ps
   * - detailed route
     - 40 min, 24.0 GB
     - 0 violations
   * - routed ECO
     - 53 min, 27.6 GB
     - see below
   * - fill, final report, GDS
     - 7 min
     -
   * - hand-off views
     - 4 min
     -
   * - whole ``signoff run``
     - 34 min
     - see below

The detailed route took 40 minutes here against 58 in full-6.

Routed ECO
----------

::

  [INFO FLW-0930] Routed timing before the ECO: setup -30.8 ps, hold -8.4 ps.
  [INFO FLW-0931] 29 cells swapped to another Vt. Setup 0.2 ps, hold -8.4 ps.
  [INFO RSZ-0051] Resized 33 instances: 5 up, 0 up match, 0 down, 28 VT
  [INFO RSZ-0046] Found 270 endpoints with hold violations.
  [INFO FLW-0936] 259 hold buffers (18.9 um2), 5186 nets to route again,
    4578 of them for neighbouring cells.
  [INFO FLW-0939] No access point on u_crypto.g_round_unit\[0\].u_round_unit.state_a\[101\]$_DFF_P_/SE:
    net30777 is routed again.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0937] Timing after the hold buffers, their nets without
    parasitics: setup 5.3 ps, hold 5.0 ps.

The same scan enable pin stopped the router as in eco-3, and the restart
routed clean.

Whole sign-off run
------------------

``SIGNOFF FAIL``, 25 groups passing, among them DRC (140 of 696 windows),
LVS, IR drop (VDD 2.05%, VSS 2.13%), gate-level simulation, the proof of
the routed netlist against the RTL, mutants and coverage.

.. list-table::
   :header-rows: 1

   * - group
     - full-6
     - full-7
   * - setup, func, SS
     - -3.5 ps, 2 endpoints
     - +1.1 ps
   * - hold, func and shift, FF
     - -16.2 ps, 73 endpoints
     - -5.9 ps, 2 endpoints (``cpl_taken_reject`` on the west branch into
       ``release_tag``)
   * - hold, func, SS
     - -6.1 ps, 48 endpoints
     - +17.6 ps
   * - hold, shift, SS
     - met
     - +20.8 ps
   * - ``rsp_credit`` output, SS
     - not read
     - +21.9 ps
   * - clock pin slew, TT
     - 24 pins over 60 ps, worst 149.7 ps
     - none over, worst 49.0 ps
   * - data pin slew, SS
     - 1 pin over 0.32 ns (0.3212 ns)
     - 1 pin over (``_137165_/B``, 0.3205 ns)
   * - power (TT, workload)
     - 183.0 mW
     - 183.2 mW

The other failures were of the record, not of the block: the pending rows
for setup and for clock slew had nothing left under them, the committed
Liberty views and shift SDC were full-6's, and ``runs/signoff.csv`` held
full-4's figures.

The ECO read at least +5.0 ps at every hold endpoint after its buffers,
with the parasitics extracted before its route, and the sign-off read
-5.9 ps on this path once 5,186 nets had been routed again. Where the
10.9 ps went was not traced.
