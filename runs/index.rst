Runs
====

Each row is one run of the flow on this block. Timing is setup at the slow
corner with the sign-off derates (5% on cells and nets, 10% on the macros)
and 3% uncertainty; before the clock tree the clocks are ideal. Hold is not
judged before the tree. Overflow is the routability estimate of global
placement until a global route exists.

``signoff.csv`` holds the main figures of the last whole sign-off run,
written by ``signoff run signoff/bellowsfish.toml --record`` in the whole
run of full-12 (SIGNOFF PASS). The record check of the next whole run
compares with it.

.. list-table::
   :header-rows: 1

   * - run
     - RTL, flow
     - stage reached
     - WNS core_clk / hclk / noc_clk (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cell area (um2), utilisation
   * - `place-1 <place-1.rst>`_
     - 396d813, b29e9e6
     - detailed placement
     - -133.9 / -53.3 / +1.4
     - -394.9
     - not judged
     - weighted congestion 1.16
     - not run
     - 16,793, 57.4%
   * - `place-2 <place-2.rst>`_
     - 2e76df9, b29e9e6
     - detailed placement
     - -20.0 / +22.9 / +27.5
     - -0.04
     - not judged
     - weighted congestion 1.13
     - not run
     - 16,695, 58%
   * - `cts-1 <cts-1.rst>`_
     - 2e76df9, 903db05
     - clock tree trials on the place-2 database
     - -19.7 after tree, repair and the second hold pass
     - not read
     - +5.0 after the second hold pass
     - not routed
     - not run
     - not read
   * - `full-1 <full-1.rst>`_
     - 3744695, 89aede8 to f8391ec
     - global route; detailed route killed at 47.5 GB
     - -117.8 after the tree (placement parasitics)
     - -1.74
     - +0.4
     - 0
     - not run
     - 19,185 (cells after the tree), 58% at placement
   * - `cts-2 <cts-2.rst>`_
     - pre-freeze placement of the development build, 6af1729 to d9d110a
     - tree trials and the tree stage with repair
     - -5.9 after the tree and repair (dev-3)
     - -0.013
     - +2.9
     - not routed
     - not run
     - not read
   * - `full-2 <full-2.rst>`_
     - 3744695, f7feeac
     - GDS; ``signoff run`` in part (no verdict)
     - -77.8 after the tree (placement parasitics); routed -179.4 (signoff, func SS)
     - -0.84; routed -118 (func SS)
     - +4.2; routed -61.1 func FF, -156.3 shift SS
     - 0
     - 0 router violations after 9 iterations; LVS pass; DRC not finished
     - 19,132 (cells after the tree), 58% at placement
   * - `full-3 <full-3.rst>`_
     - 3744695, c1e033b
     - global route
     - -3.6 after the tree (placement parasitics); -135.4 with global route parasitics
     - -0.006; -99.4 at global route
     - +4.1; -63.6 at global route
     - 0
     - not run
     - 19,132 (cells after the tree), 58% at placement
   * - `full-4 <full-4.rst>`_
     - 3744695, cec4002
     - GDS; whole ``signoff run``: SIGNOFF OPEN with the constraints of 0858949
     - -3.6 after the tree; -16.0 after repair at global route; routed -53.8 (signoff, func SS)
     - -0.006; -0.016 at global route; routed -6.8 (func SS)
     - +4.1; +5.0 at global route; routed -18.0 func FF, -55.0 shift SS (-87.9 with the older tester budgets)
     - 0
     - 0 router violations after 9 iterations; LVS and DRC pass
     - 19,132 (cells after the tree), 58% at placement
   * - `cts-3 <cts-3.rst>`_
     - full-3's placement, 8700b4f
     - tree stage with shift paths in the repair (dev5)
     - -4.3 after the tree and repair
     - -0.010
     - +1.8 in the flow; shift -100.9 (rsp_credit), -50.3 next
     - not routed
     - not run
     - not read
   * - `eco-1 <eco-1.rst>`_
     - full-2's routed database, 8700b4f to this commit
     - routed Vt-swap ECO probes
     - -179.4 before, -18.5 after the swaps
     - -118.06 before, -0.378 after
     - -61.1, unchanged
     - routed
     - LVS of the first stage's database: 8,231 nets open
     - not read
   * - `cts-4 <cts-4.rst>`_
     - full-3's placement, ea4bb43
     - tree stage with scan port buffers and the mid-period tester timeplate; clock pin slew trials
     - -4.3 after the tree and repair
     - -0.010
     - +1.8 in the flow; shift +2.6 at SS and FF
     - not routed
     - not run
     - not read
   * - `eco-2 <eco-2.rst>`_
     - full-4's routed database, b4c9a85
     - routed Vt-swap ECO, fill, GDS
     - -53.8 before, -10.3 after 260 swaps (signoff, func SS)
     - -6.8 before, -0.010 after
     - -18.0 func FF, unchanged
     - routed
     - LVS pass, equivalence pass
     - not read
   * - `rtl-1 <rtl-1.rst>`_
     - RTL after freeze, this commit
     - synthesis only; the rtl group on the synthesised netlist
     - -47.6 before placement (ideal clocks, no wires), against -59.3
     - -0.285, against -0.336
     - not judged
     - not placed
     - not run
     - not read
   * - `cts-5 <cts-5.rst>`_
     - 6773ecd (RTL of rtl-1), clean clone
     - tree stage; global route repair unfinished
     - -3.1 after placement; -58.4 after the tree and repair
     - -3.77 after the tree
     - -0.7 after the tree
     - not read
     - not run
     - not read
   * - `rtl-2 <rtl-2.rst>`_
     - RTL after freeze, this commit
     - RTL only: bench, coverage and mutants
     - not run
     - not run
     - not judged
     - not placed
     - not run
     - not read
   * - `rtl-3 <rtl-3.rst>`_
     - RTL after freeze, this commit; flow of 02eec30
     - detailed placement (``make place NUM_CORES=1``)
     - -24.2 / -0.9 / +6.4 after placement (placement parasitics, own OpenSTA reading); issue paths +263.2 against +196.0 on cts-5's placement
     - not read
     - not judged
     - not read
     - not run
     - 38,243 (design area), 58%
   * - `rtl-4 <rtl-4.rst>`_
     - RTL after freeze, this commit
     - bench, coverage and mutants only
     - not run
     - not run
     - not judged
     - not run
     - not run
     - not run
   * - `rtl-5 <rtl-5.rst>`_
     - RTL after freeze, this commit
     - synthesis (``make synth NUM_CORES=2``); bench, coverage and mutants
     - +32.1 / +419.2 / -19.0 after synthesis (no wires, own OpenSTA reading); worst path into ``cpl_data`` 583.8 ps against 754.2
     - not read
     - not judged
     - not placed
     - not run
     - 36,140 (synthesis)
   * - `ir-1 <ir-1.rst>`_
     - 3744695 (full-4's routed database) and 6773ecd (cts-5's tree stage), this commit's grid
     - grid rebuilt on full-4's routed database, ``signoff run --only ir``: VDD 1.63%, VSS 1.65% (full-4: 3.92%, 4.27%); global route of cts-5's database with the grid
     - not judged
     - not judged
     - not judged
     - 0 at global route (cts-5's database), 26.84% used
     - kit deck on two floorplan clips: no new markers
     - as full-4
   * - `hold-1 <hold-1.rst>`_
     - e1cc668 (dev18's placement), 93b28b9 against 02eec30
     - tree stage with the scan chains in tree order, and without; global route of the ordered one, its repair stopped in the setup pass
     - -52.7 with the order, -56.4 without (placement parasitics); -26.0 in the stopped repair at global route
     - -2.91, -4.67
     - -0.7, -1.3; hold buffers 4.54% against 6.97% of cell area
     - 0 at global route (ordered chains)
     - not run
     - 18,923 against 19,408 (cells after the tree)
   * - `hold-1 <hold-1.rst>`_
     - full-4's routed database, 864d4e7
     - routed ECO with hold buffers; detailed route of the touched nets stopped in iteration 0 at 11.5 GB
     - -53.8 before, -10.3 after (own extraction, func SS)
     - -6.8 before, -0.010 after
     - func FF -18.0 before, -5.9 after (690 touched nets not routed); shift SS -55.0, unchanged
     - routed, 690 nets without wires
     - not run
     - 344 hold buffers added, 25.1 um2
   * - `cts-6 <cts-6.rst>`_
     - e1cc668 (current RTL), 4fc144f
     - tree stage with repair; global route without repair
     - -2.1 after the tree and repair (rsp_credit register); hclk and noc_clk not read
     - -0.009 after the tree
     - +3.6 after the tree
     - 0 (26.5% of M2 to M7 used)
     - not run
     - not read
   * - `cts-7 <cts-7.rst>`_
     - 6773ecd (RTL of rtl-1), 1fc2b7a
     - tree stage; global route without repair (clocks only)
     - -7.1 after placement; -28.9 after the tree and repair
     - -0.65 after the tree
     - +1.7 after the tree; shift +15.3 SS, +1.7 FF
     - 0 (global route without repair)
     - not run
     - 17,053 at placement, 57.8%
   * - `full-5 <full-5.rst>`_
     - ddb03eb (RTL of rtl-2 and rtl-3), tree stage 8001068
     - global route without repair
     - -12.1 / +2.4 / +20.0 after placement; -11.8 after the tree and repair; -260.6 at global route before repair
     - -0.24 after placement; -0.064 after the tree
     - +4.1 after the tree (8,581 hold buffers, 3.24%); -15.9 at global route
     - 0 after 13 extra iterations (27.0% of M2 to M7 used)
     - not run
     - 19,302 after the tree
   * - `grt-1 <grt-1.rst>`_
     - ddb03eb (full-5's tree stage), this commit's global route
     - global route without repair, three layer adjustments
     - -67.1 at global route before repair (full-5: -260.6)
     - -30.0 (full-5: -194.9)
     - -14.2 at global route
     - 0 after 5 extra iterations (20.5% of M2 to M7 used)
     - not run
     - as full-5
   * - `full-6 <full-6.rst>`_
     - 86cab95 (RTL of rtl-5), a999da3 from global route, clock rule narrowed by script on its global-route database
     - GDS and a whole ``signoff run``
     - -4.4 / +6.2 / +14.9 after placement; -0.52 after the tree; -13.0 at global route after repair; routed -36.8 before the ECO and -3.5 after it (func SS)
     - -0.71 ps after the tree; routed 2 endpoints
     - +4.20 after the tree; routed -16.2 (FF, both modes), -6.1 (func SS)
     - 0 after 3 extra iterations (20.3% of M2 to M7 used)
     - detailed route 0 markers; sign-off deck and trace pass
     - 38,669 at placement (58%); 134,352 cells after the tree
   * - `cts-8 <cts-8.rst>`_
     - full-6's tree stage (own probe of the port branch groups); the tree stage of full-7
     - tree stage
     - -0.73 after the tree (full-7)
     - not read
     - +4.20 after the tree (full-7)
     - not read
     - not run
     - as full-7
   * - `eco-3 <eco-3.rst>`_
     - full-6's routed database, flow of e7cb006 and then of 284e4cd
     - routed ECO, stopped in the second iteration of its detailed route
     - -3.5 after the Vt swaps, +0.2 after 3 resizes (own extraction, new nets without parasitics)
     - 0 after the resizes
     - +5.0 after 398 hold buffers (ECO timing); routed result not read
     - not read
     - not read
     - +29.0 um2 of hold buffers on full-6
   * - `full-7 <full-7.rst>`_
     - 53986cb (RTL of rtl-5), routed ECO of 284e4cd; a second ECO attempt (c3869d2) stopped and reverted
     - GDS, a whole ``signoff run`` and a recording run on the same build
     - -4.4 / +6.2 / +14.9 after placement; -0.73 after the tree; routed -30.8 before the ECO, +1.1 after it (func SS)
     - -2.05 after the tree; routed 0
     - +4.20 after the tree; routed -5.9 (FF, both modes, 2 endpoints)
     - 0 (20.2% of M2 to M7 used)
     - detailed route and ECO route 0 markers; sign-off deck and trace pass
     - 38,669 at placement (58%); 19,334.9 routed
   * - `eco-4 <eco-4.rst>`_
     - full-7's routed database, flow of dbce949
     - routed ECO up to its route (not routed)
     - as full-7 before the ECO; not read after it
     - not read
     - +5.0 after 273 hold buffers, on the routed parasitics read again (full-7's ECO: -4.8 on the same reading)
     - not read
     - not run
     - 3 slew buffers and 273 hold buffers on full-7
   * - `full-8 <full-8.rst>`_
     - acbb0c8 (RTL of rtl-5), flow of 1a3f479 (routed ECO of eco-4)
     - GDS, a whole ``signoff run`` and a recording run on the same build
     - as full-7 to the routed database; routed -30.8 before the ECO, -15.5 after it (func SS, 26 endpoints)
     - -0.18 routed (func SS)
     - +4.20 after the tree; routed -0.2 (FF, both modes, 1 endpoint)
     - 0
     - detailed route and ECO route 0 markers
     - as full-7, with 276 ECO buffers (20.1 um2)
   * - `eco-5 <eco-5.rst>`_
     - full-8's ECO database, flow of c94d7c1
     - routed part of the ECO (extraction, Vt swaps), and ``signoff run --only slack``
     - -15.5 before, +3.4 after 17 swaps to faster Vt (func SS, sign-off)
     - 0
     - -0.2 before, +3.0 after 4 swaps to slower Vt (FF, sign-off)
     - not read
     - not run
     - no cell added
   * - `full-9 <full-9.rst>`_
     - acbb0c8 (RTL of rtl-5), flow of c94d7c1 (routed steps of eco-5)
     - GDS, hand-off views and two whole ``signoff run`` with ``make signoff``; SIGNOFF PASS at a10a51f (release 1.0)
     - as full-8 to the routed database; -17.0 after the ECO's route, +3.8 after 18 Vt swaps (func SS, flow and sign-off)
     - 0 (sign-off)
     - -0.5 after the ECO's route, +2.9 after 2 Vt swaps (FF, both modes, flow and sign-off)
     - 0
     - detailed route and ECO route 0 markers
     - as full-8, with 275 ECO buffers (20.0 um2)
   * - `cts-9 <cts-9.rst>`_
     - acbb0c8 (RTL of rtl-5), flow of 330eb75 (upper tree of our own), on full-9's placed database
     - tree stage with its repair, and global route without repair; core_clk insertion 336.9 ps at the tree stage and 369.4 ps at global route (SS)
     - -10.6 after the tree stage's repair (SS)
     - -0.17 after the tree stage's repair
     - -6.9 after the tree stage's repair (FF)
     - 0
     - not run
     - as full-9 placed, with 3,222 cells of the builder's upper tree deleted
   * - `full-10 <full-10.rst>`_
     - 7e0a8c8 (AHB and LBA repairs of rtl-6, without the egress change), flow of 7e0a8c8 (fifth tree)
     - detailed route; the routed ECO did not finish. core_clk 346.1 ps and scan_clk 350.6 ps at SS routed (before the ECO)
     - -23.9 after the tree stage's repair (SS); routed not read
     - not read
     - -10.3 after the tree stage (FF); +5.0 in the ECO's hold pass on routed parasitics
     - 0
     - detailed route 0 violations
     - 38,745 um2 at 59% after detailed placement
   * - `rtl-6 <rtl-6.rst>`_
     - 7e0a8c8 (AHB, LBA), 50bffcd and 483db20 (egress)
     - RTL repairs with bench runs that fail without them; bench, coverage and mutants; no layout of its own
     - not read
     - not read
     - not judged
     - not placed
     - not run
     - not synthesised alone
   * - `place-3 <place-3.rst>`_
     - 0beb9e0 (rtl-6 with the first egress step), flow of 0beb9e0 (fifth tree)
     - tree stage; core_clk 333.3 ps, scan_clk 344.2 ps at SS
     - -21.8 after placement repair; -10.3 after the tree stage's repair (SS)
     - not read
     - +2.4 after the tree stage
     - not read
     - not run
     - 38,943 um2 at 59% after detailed placement

   * - `full-11 <full-11.rst>`_
     - db3e2b1 (RTL of rtl-6 with every repair), flow of 8b95f3b (ECO route in processes of its own)
     - GDS, hand-off views and two whole ``signoff run`` with ``make signoff``; SIGNOFF PASS at 3717331 (release 1.1). core_clk 346.4 ps and scan_clk 351.0 ps at SS routed
     - -1.8 after the tree stage (SS); -24.4 routed, +2.5 after 45 Vt swaps (func SS, flow and sign-off)
     - 0 (sign-off)
     - +1.8 after the tree stage (FF); -6.1 routed, +4.1 after 141 ECO buffers (FF, both modes, flow and sign-off)
     - 0
     - detailed route and ECO route 0 violations, sign-off DRC passes
     - 38,889 um2 at 59% after detailed placement; 19,043 um2 routed
   * - `full-12 <full-12.rst>`_
     - db3e2b1 (RTL of rtl-6), flow of ba38cb7 (BUFx8 ``scan_root`` in the routed ECO), on full-11's detailed route
     - routed ECO, GDS, hand-off views and a whole ``signoff run``; SIGNOFF PASS at ba38cb7 (release 1.1). scan_clk 347.0 ps at SS routed
     - +2.5 after 45 Vt swaps (func SS, flow and sign-off)
     - 0 (sign-off)
     - +4.1 after 263 ECO buffers (FF, both modes, sign-off; +3.6 in the flow's reading)
     - 0
     - ECO route 0 violations, sign-off DRC passes
     - 19,052 um2 routed
