cts-6: clock gates on the register tree
=======================================

The tree stage ran on a copy of the placed database of the current RTL
(the clean clone of e1cc668, whose flow equals main's), first in short
trials of the tree alone and then as the flow's whole tree stage with
repair, on two threads (flow at commit 4fc144f). Every tree was also taken
through global route, without the repair that follows it in the flow
(SKIP_INCREMENTAL_REPAIR), since that repair does not touch clock nets. A
session of our own runs the flow's global route commands on the tree
database and writes the global route parasitics as SPEF, and the own clock
report reads them. These global routes left out the flow's pin access
step, which had not ended after 14 minutes on one thread, and nets of more
than 1,000 pins (``scan_en`` has 20,238 pins until repair buffers it). No
tree was routed in detail, so no routed figure was measured.

Cause
-----

The latest ``core_clk`` sink of the flow before this run, at the tree stage
at SS (placement parasitics, the clock wire model of M5):

::

  u_core_clock_mux.u_clock_mux    AO22x2_ASAP7_75t_SL   out  29.7
  core_root_driver                BUFx12f_ASAP7_75t_SL  out  59.3  load pin  81.0  net core_trunk, 50.1 x 110.0 um
  delaybuf_64_core_clk            BUFx8_ASAP7_75t_SL    out 117.3
  clkbuf_regs_0_core_clk          BUFx8_ASAP7_75t_SL    out 144.7
  ... seven levels of the register tree, 22 to 30 ps each
  clkbuf_7_87__f_core_root_regs   BUFx8_ASAP7_75t_SL    out 364.4  load pin 421.9  slew 184.7  fanout 8, 81.7 x 43.5 um
  clkbuf_leaf_867_core_root_regs  BUFx8_ASAP7_75t_SL    out 480.1
  u_crypto.g_round_unit[2].u_round_unit.u_key_memory.u_macro/clk   485.1

- The builder made two trees below the root mux, one for the 486 clock
  gates and one for the 8,245 ungated registers, and delayed the register
  tree by 63 ps (``delaybuf_64`` and ``clkbuf_regs_0`` above) to meet the
  gates' tree. Below every gate it put a buffer and two leaf buffers
  ("Minimum number of buffers in the clock path: 2" for each gated net), so
  a gated register sat three stages below its gate.
- The gates' tree stops splitting at 15 sinks a region, so each of its last
  nets drives up to 15 cluster buffers over a region of about 80 um. In
  trial t1b below the worst of them was ``clknet_4_13_0_core_root``, 13
  loads over 78.2 x 84.5 um with 345 ps of slew at SS. These are the nets that grew at global route and in the
  routed database of full-4 (260 um for 12 leaves).
- The gates' clones, 24 registers each, were cut by register count. Their
  registers spread up to 124 um, and the builder's leaves below them
  reached 123.8 x 35.4 um for 10 registers (32.6 fF), which gave the clock
  pin slews.
- The net before the latest leaf above also carries the clock pin of round
  unit 1's key memory (``FLW-0911``), 8 um from its driver. It went from
  57 ps of wire delay at the tree stage to 88 ps at global route (slew
  269 ps).

Fix
---

- Each RTL clock gate is cloned for every group of its registers that fits
  a 20 um box and a load of 24 fF (halved at the median of the longer side
  until it fits), placed at the group's centroid and sized from the SS
  Liberty tables for 55 ps at its output (``flow/gate_clone.tcl``).
- The gates are kept off the tree builder, and their registers are handed
  to it as ungated registers, so that one tree with leaves over every
  register is built. Each gate then takes its registers back and the clock
  from the input of the leaf buffer that served most of them, so it stands
  in for that leaf buffer. The builder's gates' tree, its delay buffers and
  the two levels below every gate are gone. Leaf buffers left without
  registers stay as loads.
- The root driver after each AO22x2 root mux was already a BUFx12f. It is
  now a BUFx24, which has the same 2.3 fF input, and so is the builder's
  root buffer, which drives about 70 um to the first branch.
- The builder models clock wires with the mean of M4 to M7 in each
  direction (16 ohm/um), against M5 alone (19 ohm/um) before and 51 ohm/um
  for the platform.
- Every net of the tree that drives no register or macro clock pin gets a
  rule of double width and spacing on M5 to M7 (``create_ndr``, then
  ``setNonDefaultRule``), in place of the builder's double spacing on its
  root nets.

Layers of the tree at global route
----------------------------------

The global router has one layer range for every net it takes as a clock
(``set_routing_layers -clock``, kept in the database), about 3,600 nets
with the leaves. It has no range for single nets. We read the same tree
(trial t3) at global route with the range and the rule changed:

.. list-table::
   :header-rows: 1

   * - clock layers, rule on the upper nets
     - latest, mean at SS (ps)
     - skew at SS, FF (ps)
   * - M5 to M7, double width
     - 411.2, 346.0
     - 108.2, 87.4
   * - M5 to M7, none
     - 411.0, 355.6
     - 99.6, 84.9
   * - M4 to M7, double width
     - 390.9, 348.2
     - 81.6, 62.3
   * - M4 to M7, none
     - 431.1, 360.6
     - 114.9, 100.8

With M5 to M7, M6 is the only horizontal layer. The net that grew most
(``clknet_8_164__leaf_core_root``, 7.7 fF at placement and 30.5 fF at
global route) has its driver east of round unit 1's key memory and its
loads west of it. So the flow keeps the platform's M4 to M7 for clock nets
and gives the upper nets the rule, which took 33 ps off the skew at global
route.

Trials
------

Each trial built the tree from the same placement and ran the tree stage's
scripts up to the scan clock, without repair. Figures are at SS with
placement parasitics and the trial's own clock wire model (M5 to M7 for
t1a to t4). Trials t3 and t4 destroyed the leaf buffers that lost their
registers, which the flow now keeps.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - core_clk latest, mean, skew (ps)
   * - before
     - the flow of main
     - 485.1, 396.8, 129.7
   * - t1a
     - clones by distance bound and load; builder as before
     - 451.7, 386.2, 109.9
   * - t1b
     - t1a with the builder held to the root nets (``-clk_nets``), so the
       clones drive their registers
     - 449.7, 343.3, 189.2: the gates' tree is not balanced to the
       registers, and its last nets are the 80 um ones above
   * - t2
     - gates kept off the builder and hung on the nearest leaf buffer's
       input net
     - 725.2, 407.5, 433.8: 150 gates on one net where few ungated
       registers are
   * - t3
     - gated registers handed to the builder; gates in place of leaf buffers
     - 386.8, 343.4, 81.5
   * - t4
     - t3 with BUFx24 root driver and root buffer
     - 382.3, 340.1, 74.0

Tree stage of the flow
----------------------

The whole tree stage took 51 minutes on two threads:

::

  [INFO FLW-0916] Clock gates: 59 from the RTL, 897 clones added.
  [INFO FLW-0924] Largest clock gate load: 24.0 fF estimated (u_crypto.g_round_unit\[1\]
    .u_round_unit.g_lane\[0\].u_lane_gate.u_icg group 0, 23 registers).
  [INFO FLW-0926] Clock gates held off the tree builder: 945.
  [INFO CTS-0008] TritonCTS found 3 clock nets.
  [INFO FLW-0927] 945 clock gates on the register tree, 908 leaf buffers left without registers.
  [INFO FLW-0914] hclk root delayed by 6 buffers, mean arrival 293.9 ps.
  [INFO FLW-0922] Mean scan_clk arrival in shift after balancing: core 511.6 ps, hclk 511.5 ps, noc 523.8 ps.
  [INFO RSZ-0094] Found 435 endpoints with setup violations.
      final |  6 | 363 | 10 | 1 | 10 | +0.0% | -2.370 | ... | 2 | u_front.u_ingress.rsp_credit$_SDFF_PP0_/D
  [INFO RSZ-0046] Found 5012 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2443 hold buffers.
  worst slack max -2.11
  worst slack min 3.60
  tns max -9.24
  [INFO FLW-0925] Clock nets with double width and spacing on M5 to M7: 1326.

Setup ends at -2.1 ps on the credit register's input (launched at 371 ps,
captured on the root net at 25 ps), then -1.5 ps on the descriptor's
``lines_left[62]`` and -1.3 ps on the ``desc_ready`` output. Hold is met,
with 2,443 hold buffers in one pass. The flow before this run took 908
setup endpoints into the same repair, worst -250.1 ps, and cts-5 ended its
tree stage at -58.4 ps. The 1,326 nets with the double-width rule include
the outputs of the idle leaf buffers below.

The latest ``core_clk`` sink is now a staging macro on a leaf of the
register tree, at SS with placement parasitics:

::

  u_core_clock_mux.u_clock_mux   AO22x2_ASAP7_75t_SL   out  29.7
  core_root_driver               BUFx24_ASAP7_75t_SL   out  59.3  load pin  76.6  net core_trunk, 50.1 x 106.4 um
  clkbuf_0_core_root             BUFx24_ASAP7_75t_SL   out 110.3
  ... six levels of the tree, 25 to 26 ps each
  clkbuf_8_253__f_core_root      BUFx24_ASAP7_75t_SL   out 293.4  load pin 321.3  slew 87.7  fanout 11, 12.3 x 101.8 um
  clkbuf_leaf_922_core_root      BUFx8_ASAP7_75t_SL    out 368.2
  u_front.u_staging.g_bank[3].g_half[0].u_macro.u_macro/clk        387.6

Registers behind the gates now arrive with the others (SS, placement
parasitics):

.. list-table::
   :header-rows: 1

   * - core_clk registers
     - count
     - 1st percentile, mean, 99th percentile, latest (ps)
   * - ungated
     - 8,285
     - 314.7, 333.3, 375.4, 387.6 (the macro above is counted here)
   * - behind a clock gate
     - 10,224
     - 240.1, 339.0, 360.2, 379.6 (the first percentile is the west input registers' early branch)

Results
-------

Before is the flow of main on the same placement: its tree database
before repair and hclk balancing, which leave ``core_clk`` as it is. After
is this run's tree stage with repair. Insertion, skew and means come from
the own clock report (``scripts/clock_report.tcl``), which leaves the
offset registers of the sign-off configuration out of the skew. The tree
stage uses placement parasitics with the clock wire model that the tree
was built with (M5 before, M4 to M7 after), and global route its own
parasitics. Clock pin slews were read by a script of ours with OpenSTA,
one corner a session, with the SS, FF and TT libraries, at every register
and macro clock pin (19,773), because the sign-off's ``clocks`` group needs
a final database.

.. list-table::
   :header-rows: 1

   * - figure
     - before, tree stage
     - before, global route
     - after, tree stage
     - after, global route
   * - core_clk latest, mean at SS (ps)
     - 485.1, 396.8
     - 516.4, 405.2
     - 387.6, 337.3
     - 373.4, 337.1
   * - core_clk skew at SS (ps)
     - 129.7
     - 163.3
     - 82.3
     - 69.7
   * - core_clk latest, skew at FF (ps)
     - 334.2, 97.0
     - 369.0, 134.3
     - 275.5, 68.6
     - 263.8, 60.1
   * - hclk latest, mean, skew at SS (ps)
     - not read (before hclk balancing)
     - not read
     - 295.4, 286.1, 14.4
     - 297.9, 289.1, 13.0
   * - scan_clk latest, skew in shift at SS (ps)
     - not read
     - not read
     - 555.4, 82.3
     - 554.4, 85.0
   * - largest leaf: span, registers, load at SS
     - 123.8 x 35.4 um, 10, 32.6 fF
     - 37.1 fF
     - 18.3 x 18.6 um, 16, 16.5 fF
     - 16.4 fF
   * - clock pins over 60 ps at SS, FF, TT (worst, ps)
     - 223, 35, 78 (190.1)
     - 392, 194, 254 (274.9)
     - 30, 20, 21 (123.6)
     - 78, 21, 28 (117.2)
   * - clock pins over 80 ps at SS
     - 46
     - 216
     - 20
     - 23

The clock pin slews in shift mode are the same as in func at every corner
and stage, since the trees below the root muxes are shared.

- The clock pins over 60 ps at the tree stage are 20 west output
  registers that the west port tap hangs on a level-4 net of the tree
  (``clknet_4_1_0_core_root``, 40.6 x 44.0 um, 38.8 fF, worst 123.6 ps at
  SS), 4 ``noc_clk`` pins on one leaf (74.2 ps), 3 pins on the staging
  macro's leaf (71.9 ps) and 3 others under 67 ps. At global route the
  same nets lead (117.2, 73.0 and 83.5 ps), and the pins just over 60 ps
  are behind three clones (40 pins at 60.2 to 60.3 ps). One ICGx1 clone
  with two registers reads 96.4 ps, because legalisation left it 20 um
  from them, beside round unit 1's key memory.
- The largest leaf is now a clone's: ``u_crypto.u_dispatcher.
  g_whitening_key[12].key_clock_clone_6``, 16 registers over 18.3 x
  18.6 um, 16.5 fF at SS, driven by an ICGx5. The west tap's net above is
  larger, but it is a level-4 net of the tree with registers hung on it.
- ``hclk`` ends 51.2 ps below ``core_clk``'s mean at SS (43.6 ps at FF,
  48.0 ps at SS at global route), since its balancing stopped at six
  buffers (``FLW-0914``), and within 350 ps at both corners.
- In shift mode ``scan_clk`` reads 555.4 ps latest, 505.9 ps mean and
  82.3 ps of skew at SS at the tree stage, against 609.0 ps and 97.8 ps
  for full-3's tree stage.

Not checked
-----------

- No tree of this run was routed in detail, so the routed skew and
  insertion are not measured. Global route was run without its repair, and
  the repair at global route has not run with the double-width rule on
  the clock nets.
- ``core_clk`` insertion is still over 350 ps at SS, by 37.6 ps at the
  tree stage and 23.4 ps at global route, with the mean at 337 ps. This
  fourth attempt, after the builder's settings (cts-1), its clustering and
  a tree of our own (cts-2), took about 100 ps off the latest sink but not
  enough. At the tree stage the latest sink is a staging macro, whose clock
  pin the macro tap puts on a leaf with 19 ps of wire after its buffer.
- The global routes here skipped the flow's pin access step.
- The 908 leaf buffers that lost their registers to the gates stay in the
  tree as loads (159 um2 of BUFx8). A run that destroyed them with odb
  crashed in ``repair_design`` (signal 11 in ``RepairDesign::repairDriver``)
  before the end of its first pass. Their removal through the resizer is
  not tried yet.
- The signoff ``clocks`` group was not run. The TT slews above come from
  our own OpenSTA reading, not from the sign-off.
- The shift-mode hold and the hold-buffer report were not read for this
  run.
- ``scripts/hold_buffers.tcl`` still estimates clock wires on M5.
- ``scripts/plant_clock_fault.tcl`` looks for leaf nets named
  ``clknet_leaf_*core_root_regs``. With one register tree the builder now
  names its leaves after ``core_root``, so on this run's tree database the
  planting stops with "no leaf net of the core_clk tree", and
  ``make clock-report-fault`` cannot run until that pattern follows.
