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

Own checks
----------

``make own-checks`` ran after the whole sign-off run, as ``make
signoff`` then did. Every check passes except the insertion delays of
``core_clk`` and ``scan_clk`` at SS:

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - FF
   * - ``core_clk`` insertion, skew
     - 383.1 ps (mean 341.2), 73.1 ps
     - 275.1 ps, 60.2 ps
   * - ``hclk``
     - 314.9 ps, 11.0 ps
     - 204.6 ps, 8.7 ps
   * - ``noc_clk``
     - 204.0 ps, 46.8 ps
     - 141.9 ps, 36.3 ps
   * - ``scan_clk`` in shift
     - 387.7 ps (mean 345.2), 73.1 ps
     - 276.9 ps, 60.2 ps

Hold buffers are 3.42% of 19,334.9 um2 of cells (9,078 buffers,
661.9 um2): port 354.7 um2 (4,864), macro 222.9 (3,058), same domain 73.2
(1,004), scan 9.3 (128), cross-domain 1.7 (24). SLVT cells are 11.61% of
135,177. The floorplan check, the scan shift through all 10 chains
(20,601 flops) and the four-state reset simulation on the final netlist
pass. ``make signoff`` took 232 minutes, from 16:37 to 20:29.

Second ECO attempt
------------------

To take the last two hold misses and the slew pin, the ECO stage was run
again from full-7's ``5_2_route.odb`` in a copy of the build, with a hold
margin of 15 ps and ``repair_design`` with a 5% slew margin
(c3869d2)::

  [INFO RSZ-0034] Found 3 slew violations.
  [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
  [INFO RSZ-0046] Found 8138 endpoints with hold violations.
      final |  0 | 8143 |  0 | +1.5% | 15.000 | 0.000 | ...request_count[1]$_SDFF_PP0_/SI
  [INFO FLW-0936] 8146 hold buffers (593.8 um2), 67222 nets to route again,
    51258 of them for neighbouring cells.
  [ERROR DRT-1231] Pin u_front.u_descriptor.tag_slot\[49\]$_DFFE_PP_/SE does not have access point
  [INFO FLW-0939] No access point on u_front.u_descriptor.tag_slot\[49\]$_DFFE_PP_/SE: net30668 is routed again.

The 10 ps of extra margin took in 8,138 endpoints that lie between 5 and
15 ps, and the route then stopped with DRT-1231 in its third iteration,
about 55 minutes in, on a scan enable pin that the first attempt had
routed.
The restart began again from the guides, so the attempt was stopped and
the change reverted. A margin that covers the 10.9 ps without taking in
every endpoint under 15 ps, for example a margin on the endpoints that
start on an early tap only, was not tried.

Recording run
-------------

The views were committed from this build (50f4831) and the pending rows
renewed (d5b6aa0). ``signoff run signoff/bellowsfish.toml --record`` then
ran on the same build, with the bench of d5b6aa0, to compare the
committed views and write ``runs/signoff.csv``:

::

  PASS  rebuilt      7 of 7 items passed, 1 s
  OPEN  electrical   11 of 13 items passed, 566 s
  OPEN  slack        34 of 36 items passed, 574 s
  PASS  clocks       16 of 16 items passed, 1703 s
  PASS  drc          3 of 3 items passed, 1709 s
  PASS  gatesim      24 of 24 items passed, 2097 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN bellowsfish (not signed off): 27 passed; open: slack,
    electrical; not applicable: frozen, antenna, levels, faults, record

It took 35 minutes. The two open groups are the hold and data slew rows
of ``signoff/pending``, with the figures of the first run. Every other
group passes, the bench, coverage and mutant groups with the runs of
d5b6aa0 (29 of 30 mutants, 18 of 20 in control logic). The
``core_clk`` and ``scan_clk`` insertion rows are own checks and are not
read by this run.

