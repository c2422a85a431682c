ir-1: static drop at the egress register files
==============================================

The whole sign-off run of full-4 (``whole2``) missed the drop limit on
both rails:

::

  fail drop/VDD: 3.9201 % (at most 3), 27.4 mV at u_egress.g_column[0].u_regfile.u_macro (18.868, 19.104)
  fail drop/VSS: 4.273 % (at most 3), 29.9 mV at u_egress.g_column[1].u_regfile.u_macro (38.308, 18.72)
  note: static, with ideal supplies: VDD over its 13 pin shapes on M9; VSS over its 13 pin shapes on M9

The group takes each instance's power from the workload on the final
netlist (167.6 mW at TT), feeds each net only over its M9 pin shapes,
and uses the kit's resistances whatever the flow set (M6 0.38, M7 and M8
0.401 ohm per square, 8.2 ohm per V6 or V7 cut). ``power.macro_mw`` adds
the specification's figure to what a macro's Liberty gives. A register
file therefore draws 7.8 mW (6.3 mW from its Liberty and 1.5 mW added),
not 1.5 mW, on 8.4 x 33.6 um. That is 28 uW/um2, against 4.3 for a
256x128 SRAM and about 1.2 for the logic. The four register files in the
south-west corner draw 31 mW, nearly a fifth of the block.

Diagnosis
---------

We rebuilt the group's network in an own probe with OpenROAD's
``analyze_power_grid`` (the same instance power, resistances and M9
sources), which read 27.4 mV on VDD like the run. The probe wrote the
network as a SPICE deck (``write_pg_spice``), and ngspice solved it for
the voltage of every node on every layer. From the worst M4 supply pin
of register file 0 we followed the steepest rise in voltage up to an M9
pin:

.. list-table::
   :header-rows: 1

   * - layer or via
     - full-4 (mV)
     - this grid, same pin (mV)
   * - M4 (the macro's pin)
     - 0.52
     - 0.92
   * - V4
     - 0.69
     - 0.15
   * - M5
     - 2.57
     - 1.13
   * - V5
     - 0.99
     - 0.23
   * - M6
     - 6.40 (7.6 um to the nearest M7 strap)
     - 0.35
   * - V6
     - 0.32
     - 0.26
   * - M7
     - 8.71 (7.7 um to the nearest M8 strap)
     - 2.15
   * - V7
     - 0.54
     - 0.20
   * - M8
     - 6.53 (11.2 um to the nearest M9 pin)
     - 0
   * - V8
     - 0.19
     - 0.20
   * - total
     - 27.45
     - 5.58

The vias cost little. The drop builds up on the lateral runs of M6, M7
and M8, 21.6 of the 27.4 mV. The core's M7 straps are 21.6 um apart and
none crosses register files 0 and 1, so each register file's current ran
along the M6 straps to an M7 strap between them, which carried the
current of both to an M8 strap. The current through each via layer in the
corner (10 to 80 um by 0 to 40 um, from signoff's ``VDD.current.csv``)
shows the same funnel:

.. list-table::
   :header-rows: 1

   * - via layer
     - full-4: vias, current
     - this grid: vias, current
   * - V4 (M4 to M5)
     - 520, 45.9 mA
     - 1,664, 45.3 mA
   * - V5 (M5 to M6)
     - 104, 47.8 mA
     - 226, 45.8 mA
   * - V6 (M6 to M7)
     - 24, 35.2 mA
     - 82, 43.6 mA
   * - V7 (M7 to M8)
     - 72, 31.9 mA
     - 312, 45.5 mA
   * - V8 (M8 to M9)
     - 162, 32.2 mA
     - 154, 38.6 mA

The M5 straps every 1.08 um that the register files have had since
full-4 act below all of this. With them, on full-4's database with its
grid rebuilt (see below), the ir group read 3.89% (27.2 mV) on VDD and
3.92% (27.4 mV) on VSS, both still at register file 1.

A second spot lay behind the first. The VSS rail along the lower edge of
the bitmap macro (y = 164.16 um) read 21.9 mV in full-4. The macro
grid's halo was 2.16 um, as wide as the row cut, so that rail lay on the
halo's edge and pdngen put no via from M2 to M5 on it between x = 127.4
and 165.0 um. The 38 um of rail were fed from the west end only. Once
the corner was mended, this rail was the worst point of VSS (21.9 mV,
3.13%).

Fix
---

- Each register file gets three M7 pairs of its own (0.544 um wide, at
  2.7 um pitch) in its macro grid, joined to the core's M6 below and M8
  above. The V6 arrays take the core's ``-cut_pitch``.
- The macro grid has no halo, so every rail along a macro's edge keeps
  its vias (153 more VSS vias, none on VDD).

Both are in the floorplan's grid script, so the next run builds them.

No macro moved. The cause lies in the grid above the register files, not
in their packing. We compared grids with the probe on full-4's routed
database, each rebuilt as described below, with the same instance power.
The probe gave the ir group's figures wherever both ran (full-4, main and
this change):

.. list-table::
   :header-rows: 1

   * - grid
     - VDD (mV)
     - VSS (mV)
     - worst VSS point
   * - full-4
     - 27.4
     - 29.9
     - register file 1
   * - M5 every 1.08 um on the register files (main before this change)
     - 27.2
     - 27.4
     - register file 1
   * - and three M7 pairs on each register file
     - 11.4
     - 21.9
     - bitmap edge rail
   * - core M7 and M8 at 10.8 um pitch instead
     - 8.6
     - 17.9
     - bitmap edge rail
   * - M7 pairs and core M8 at 10.8 um
     - 9.1
     - 19.4
     - bitmap edge rail
   * - M7 pairs, macro grid without halo (this change)
     - 11.4
     - 11.6
     - top row
   * - M7 pairs, core M8 at 10.8 um, no halo
     - 9.1
     - 7.8
     - key memory 2

We kept the local change. It meets the limit with 9 mV to spare, and it
leaves the M7 tracks outside the register files to the router.

Measurement
-----------

The ir group needs the workload's power on the final netlist with
extracted parasitics. A placed database has no clock tree (20.3 mW of
clock power in full-4), no hold buffers and no wires, so its figure would
not be the sign-off's. We therefore rebuilt the grid of full-4's routed
``6_final.odb`` (``pdngen -ripup``, then ``pdngen`` with the new script),
which leaves every instance as it was. With full-4's own script the
rebuild gave back its 17,787 and 18,216 shapes and 50,641 and 51,785
vias (VDD, VSS). With the new script it gave 17,831 and 18,242 shapes and
51,985 and 53,154 vias, exactly what the floorplan step now builds on
the current netlist, where ``flow/check_supply.tcl`` passes.

``signoff run --only ir`` on that database, in a copy of full-4's
checkout with the configuration of ``whole2``:

::

  pass drop/VDD: 1.6256 % (at most 3), 11.4 mV at clkbuf_3_5_0_core_root (184.734, 60.21)
  pass drop/VSS: 1.6527 % (at most 3), 11.6 mV at hold37331 (160.353, 234.36)
  fail pending/drop/*: nothing fails under the pending row bellowsfish:ir:drop/*: remove the row

The same run on the database with main's grid before this change (M5
straps only):

::

  fail drop/VDD: 3.8926 % (at most 3), 27.2 mV at u_egress.g_column[1].u_regfile.u_macro (38.308, 19.104)
  fail drop/VSS: 3.9186 % (at most 3), 27.4 mV at u_egress.g_column[1].u_regfile.u_macro (38.308, 18.72)

The workload power was full-4's in both (instance power 119.59 mW, as
in ``whole2``, before the macros' added 48 mW).

.. list-table::
   :header-rows: 1

   * - figure (signoff ir group)
     - full-4
     - full-4 with this grid
   * - VDD worst
     - 27.4 mV (3.92%)
     - 11.4 mV (1.63%), a clock buffer beside key memory 1
   * - VSS worst
     - 29.9 mV (4.27%)
     - 11.6 mV (1.65%), the top rows
   * - VDD, VSS mean over the register file corner (0 to 80 um by 0 to 45 um)
     - 12.6, 12.1 mV
     - 4.5, 4.6 mV
   * - VDD, VSS mean elsewhere
     - 4.8, 4.7 mV
     - 4.6, 4.5 mV
   * - VDD, VSS average drop (whole net)
     - 4.96, 4.88 mV
     - 4.47, 4.41 mV

.. image:: ir-1.png

Signoff's drop at every instance pin, worst per 1.08 um square, in
full-4 and with this grid. ``ir-1-map.py`` draws it from the group's
``VDD.voltage.csv`` and ``VSS.voltage.csv``.

Routing and rules
-----------------

We rebuilt the grid of cts-5's tree-stage database (the RTL of rtl-1) in
the same way and ran the flow's global route on it without its repair.
It had no overflow, like cts-5's own global route:

.. list-table::
   :header-rows: 1

   * - figure
     - cts-5, grid before this change
     - cts-5 with this grid
   * - M7 resources after the grid's reduction
     - 1,173,418
     - 1,167,386
   * - M7, M6 usage
     - 3.89%, 30.05%
     - 4.05%, 29.65%
   * - M2 to M7 usage, overflow
     - 26.69%, 0
     - 26.84%, 0
   * - wire length
     - 1,439,472 um
     - 1,446,937 um

We ran the kit's DRC deck on two clips of the floorplan's GDS, one over
the register files (0 to 95 um by 0 to 48 um) and one over the bitmap's
lower edge, with the grid before and after this change. Both gave the
same 4,972 markers, each in the same rule and place, so none lies
between the new straps and their neighbours. The deck reports a marker
inside a via once for each via master, and the new V6 and V7 arrays use
the core's masters, so the markers of those masters (V6.M7.AUX.2,
V7.M8.AUX.2) count in both.

Not checked
-----------

- The ir group judged full-4's routed database with only its grid
  rebuilt. Its signal wires were not routed again and may now overlap
  the new M7 straps. No detailed route has run with this grid, and
  signoff's drc and routing groups have not judged it.
- The figures are full-4's netlist and placement, which are older than
  the current RTL. The next whole run gives the current design's drop.
- The register files' and SRAMs' power is what their Liberty and the
  specification state, so the drop is an estimate.
- The pending row of the ir group must go with this change, since
  nothing fails under it.
