full-4: third full pass from a clean checkout, with repair at global route
=========================================================================

``make signoff`` ran in a clean clone of commit cec4002 (RTL 3744695):
the flow of full-3 (west input branch, ``scan_clk`` buffered and
balanced) with the flow's repair after global routing switched on. The
shift-path repair of cts-3 and the routed ECO of eco-1 came later and are
not in this run. Synthesis to global route ran on 8 threads, detailed
routing and the final step on 14.

Results to global route
-----------------------

Placement and the tree stage gave exactly full-3's figures: WNS -24.0 ps
and TNS -0.76 ns after placement, -3.6 ps (TNS -0.006 ns) and hold
+4.1 ps after the tree, 1,131 and 2,118 hold buffers in the two hold
passes.

Global routing had no overflow (26.4% of M2 to M7 used, M2 37.4%,
M3 39.1%). The repair that followed it:

::

  repair_timing -setup_margin 0 -hold_margin 5 -repair_tns 100 -verbose
  [INFO RSZ-0094] Found 2544 endpoints with setup violations.
      final |  7 | 1449 | 142 | 30 | 106 | +0.1% | -15.980 | ... | axi_bready
  [INFO RSZ-0046] Found 3243 endpoints with hold violations.
      final |  0 | 2664 |   0 | +0.9% |   5.000 |   0.000 | ...
  Took 5482 seconds: repair_timing -setup_margin 0 -hold_margin 5 ...

So with global route parasitics setup went from -135.4 ps (full-3) to
-16.0 ps (TNS -0.016 ns, one endpoint), and hold from -63.6 ps to +5.0 ps
with 2,664 more hold buffers. The hold pass spent most of its 91 minutes
inserting buffers at an unchanged worst slack of -44.4 ps on one round
unit's ``issue_data[106]`` scan input before it moved on. The stage took
1 hour 47 minutes, against 11 minutes without the repair.

.. image:: full-4.png

The clock tree database, registers coloured by unit (the same placement
as full-3).

Detailed routing
----------------

Detailed routing on 14 threads ended clean after nine iterations in
2 hours 15 minutes (the stage 2 hours 23 minutes), against 3 hours
17 minutes on 8 threads in full-2:

::

  violations after each iteration: 40591 9545 7587 426 56 9 1 1 0
  [INFO DRT-0267] cpu time = 26:48:32, elapsed time = 02:15:13,
    memory = 41225.80 (MB), peak = 47790.78 (MB)
  Peak memory: 48937756KB

On 14 threads the router's peak was 47.8 GB, about 3 GB above full-2's
on 8 threads, and the machine swapped about 2.3 GB. No other job can run
beside it on this machine, which cost one ECO probe (eco-1).
No antenna violation was found after routing.

Sign-off
--------

``make signoff`` wrote the GDS at 18:47 and started the whole
``signoff run``, which was stopped before it finished. The whole run was
then repeated twice on the same GDS and database, each to its verdict:

- ``whole``: the configuration and pending list of commit cd39e8f (the
  shift constraints of this checkout), 47 minutes.
- ``whole2``: the configuration, pending list and constraints of commit
  0858949, whose shift constraints follow a tester timeplate that changes
  inputs and strobes outputs 5 ns from the ``scan_clk`` edge, with
  ``--record`` (it wrote ``runs/signoff.csv``), 45 minutes.

::

  whole:  SIGNOFF FAIL bellowsfish (not signed off): 23 passed; failed: ir,
          clocks, record; open: rtl, slack, electrical
  whole2: SIGNOFF OPEN bellowsfish (not signed off): 23 passed; open: rtl,
          ir, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - group
     - verdict
     - what failed
   * - lock, size, placement, structure, grid, design, bench, crossings, equiv, coverage, mutants, LVS, parasitics, corners, macros, power, DRC, exceptions, constrained, SDC, gate simulation, routing, goals
     - pass
     - (LVS 7 of 7, the GDS traced to the cells' pins; DRC 3 of 3; gate simulation 24 of 24; throughput 3.001 blocks per 14 cycles; mutant survivors 9, 101 and 108 as before)
   * - electrical
     - open
     - slew over 0.32 ns on 153 pins at SS in both modes: ``test_mode`` into the root muxes (1.167 ns at the ``hclk`` mux select) and about 140 data pins at 0.33 to 0.39 ns; 9 scan ports with no port buffer
   * - slack
     - open
     - setup -53.8 ps func SS (532 endpoints, TNS -6.8 ns); hold func -12.5 ps SS, -18.0 ps FF (206 endpoints at FF). Shift in ``whole``: hold -87.9 ps SS at ``scan_in[9]``, output hold -107.4 ps FF on ``rsp_credit``. Shift in ``whole2``: hold -55.0 ps SS and -35.1 ps FF from ``write_gray`` to the ``core_clk`` synchroniser (361 endpoints at FF), no output hold miss
   * - IR drop
     - fail in ``whole``, open in ``whole2``
     - VDD 3.92% (27.4 mV) and VSS 4.27% (29.9 mV), at the egress register files, limit 3%
   * - clocks
     - fail in ``whole``, open in ``whole2``
     - clock pin slew at TT: 149 of 19,738 pins over 60 ps in both modes, worst 139.6 ps at ``u_front.u_gather.blk_data[7]``
   * - rtl
     - open
     - 26 of 418 outputs, 3,572 of 19,762 registers and 176 of 2,908 macro inputs not proved equal to the RTL, with 310 RTL and 80 netlist registers unmatched
   * - record
     - error in ``whole`` (no ``runs/signoff.csv``), written in ``whole2``
     -

Both runs measured power at 167.6 mW on the bench's workload, cell area
19,565.8 um2 and 1.18 m of wire.

The own checks ran beside the first, stopped run (``make -k own-checks``)
on the routed database with the final step's SPEF:

.. list-table::
   :header-rows: 1

   * - figure
     - tree stage (full-3)
     - routed (full-4)
   * - core_clk latest, mean, skew at SS (ps)
     - 410.5, 367.8, 73.0
     - 453.4, 371.5, 131.3
   * - core_clk latest, skew at FF (ps)
     - 283.5, 62.0
     - 327.2, 115.4
   * - hclk latest, skew at SS (ps)
     - 363.8, 21.8
     - 345.4, 15.7
   * - noc_clk latest, skew at SS (ps)
     - 285.8, 59.6
     - 282.6, 44.4
   * - scan_clk latest, skew in shift at SS (ps)
     - 609.0, 97.8
     - 627.3, 131.3
   * - scan_clk latest, skew in shift at FF (ps)
     - 403.9, 62.0
     - 449.0, 115.4
   * - hold buffers, share of cell area
     - 6.26%
     - 8.07%, 1,578.6 um2 (scan 767.7, port 343.4, macro 307.5, same domain 131.0, cross-domain 29.0 um2)
   * - SLVT share of cells
     - 8.00%
     - 8.40% of 145,135
   * - scan shift through every chain
     - pass
     - pass, 10 chains, 19,732 flops, on the final netlist
   * - four-state reset simulation
     - pass
     - pass, 11 outputs
   * - floorplan check
     - pass
     - pass

Diagnosis and next fixes
------------------------

- Setup on routed wires is 38 ps worse than the global route estimate
  (-53.8 against -16.0 ps). The routed Vt-swap ECO now takes it to
  -10.3 ps on this database and is in the flow (runs/eco-2.rst).
- Hold in shift: the scan input and ``rsp_credit`` misses came from
  tester inputs that could change at the edge. The mid-period timeplate
  of ``whole2`` removes them. The synchroniser paths that remain are
  repaired at the tree stage since cts-3, which came after this checkout.
- Slew: ``test_mode`` is repaired at the tree stage since cts-3, and
  every slew repair now keeps a 25% margin, because the data pins over
  the limit had passed repair with global route parasitics.
- Port buffers: the scan ports get theirs when the chains are stitched
  (runs/cts-4.rst).
- IR drop: the two worst points are register files, 8.4 um wide, that
  one M5 strap of each net crossed at the 5.4 um pitch. The register files
  now have M5 straps every 1.08 um. The drop around them (12 to 17 mV
  against about 5 mV elsewhere) is not explained yet, so this fix may not
  be enough.
- Clock pin slew: the pins over the limit sit on long leaves below the
  cloned clock gates. Three changes to the tree did not help (cts-4).
- The ``core_clk`` skew grew from 73 ps with the builder's M5 wire model
  to 131 ps with the routed clock wires. The earliest and latest sinks
  both belong to the dispatcher's queue entry 3 (``address[34]`` at
  322.1 ps, ``data[81]`` at 453.4 ps), behind two clones of its clock
  gate. The late one hangs on ``clkbuf_leaf_36_core_root``, whose input
  net ``clknet_3_5_0_core_root`` is a level-3 net of the clock gates'
  tree with 12 leaf buffers: 260.8 um of routed wire (M5 158.4, M4 98.7,
  M3 3.4 um), 47.9 fF, with two loads 40 to 60 um south of the others.
  That wire and buffer took 139.9 ps at SS. Changing the builder's wire
  model from M5 to M4, M3 or M2 moved the tree stage's mean arrival by 12
  to 78 ps but not this spread, so the fix lies in the tree's shape (more
  levels or smaller branches in the clock gates' tree), not in the
  model.
- rtl: synthesis maps the event counters' array to a memory, merges its
  words and names the bits of two counters after two others, merges
  registers that hold the same value (such as ``tweak_result_data`` and
  ``res_data``) and re-encodes state machines, so the proof pairs
  registers that are not partners. The netlist's own equivalence with
  the synthesised netlist passes. RTL that keeps these registers apart
  and synthesis without FSM re-encoding are the fix in view.
