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
beside it on this machine, which cost one probe of this session (eco-1).
No antenna violation was found after routing.

Sign-off
--------

``make signoff`` wrote the GDS at 18:47 and started the whole
``signoff run``. These groups had reported when the session ended, about
15 minutes later:

.. list-table::
   :header-rows: 1

   * - group
     - verdict
     - what failed
   * - lock, size, placement, design, grid, bench, crossings, coverage, equiv, LVS, mutants, parasitics, corners, macros, power
     - pass
     - (LVS 7 of 7 items, the GDS traced to the cells' pins; mutant survivors 9, 101 and 108 as before)
   * - structure
     - fail
     - ``axi_awaddr[4]`` constant and not under ``[[allow]]`` in this checkout (listed since)
   * - electrical
     - fail
     - clock-path slew at SS 153 pins, worst 1.167 ns at the ``hclk`` root mux's select (``test_mode`` unbuffered from its west pin), limit 0.32 ns; 9 scan ports with no port buffer
   * - slack
     - fail, 26 of 36 items pass
     - setup -53.8 ps func SS (532 endpoints, TNS -6.8 ns); hold func -12.5 ps SS, -18.0 ps FF (206 endpoints at FF); hold shift -87.9 ps SS on ``scan_in[9]`` to its chain's first flop (365 endpoints at FF); output hold shift -107.4 ps FF on ``rsp_credit``

The rtl group, which proves the final netlist against the RTL with
``scan_en`` at 0, failed: 26 of 418 outputs, 3,572 of 19,762 registers
and 176 of 2,908 macro inputs were not proved equal, while 310 RTL
registers and 80 netlist registers found no partner. The synthesised
netlist's equiv group passed, so the unproved points may come from
register matching after the flow renamed or cloned registers; this has
not been diagnosed.

Gate simulation, routing, IR drop, DRC, clocks, SDC, constraints,
exceptions, levels, goals, faults and record had not reported. The
flow's own final report gave a worst static IR drop of 12.71% (80.1 mV)
with its default currents, not the specified macro powers; sign-off's
IR check had not reported.

The own checks ran beside it (``make -k own-checks``) on the routed
database with the final step's SPEF:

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

The macros group of the sign-off run passed as well (15 of 15 items)
before landing.

Diagnosis and next fixes
------------------------

- Setup on routed wires is 38 ps worse than the global route estimate
  (-53.8 against -16.0 ps). The routed Vt-swap ECO (eco-1) is meant for
  exactly this and must first show that it keeps every wire.
- The ``core_clk`` skew grew from 73 ps with the builder's M5 wire model
  to 131 ps with the routed clock wires, so the model is optimistic for
  this tree's long branches. The tree stage should be judged with a
  clock wire model calibrated on this run's extraction.
- ``test_mode`` needs a buffer chain to the three root muxes, as
  ``scan_clk`` has, and the scan ports need port buffers after stitching.
- The shift hold misses at the scan inputs and the func hold misses on
  QN to SI steps are what cts-3's repair constraints address; they came
  after this run's checkout.
- ``rsp_credit`` in shift needs the RTL change noted in cts-3.
