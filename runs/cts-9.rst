cts-9: arrival map and an upper tree of our own
===============================================

This is the fifth attempt at the 350 ps insertion limit. Release 1.0
(full-9) misses it at SS with ``core_clk`` at 383.7 ps and ``scan_clk`` at
388.3 ps, routed. We first mapped every sink's arrival on full-9's
databases, then replaced the tree builder's upper levels and measured each
change at the tree stage on full-9's placed database. No full run was
made, because the tree stage does not yet meet the gate that a full run
needs (320 ps latest and 70 ps skew in every domain and mode).

Map of full-9
-------------

``make clock-map`` (``scripts/clock_map.tcl``) times every register and
macro clock pin at SS alone, with the sign-off constraints, and writes its
location, arrival and the stages of its latest path. On the routed
database it reads the routed SPEF, and on the tree-stage database it
estimates the wires with the clock layers' RC. Its figures equal the own
clock report's (383.7 and 388.3 ps routed).

.. image:: cts-9-full9-routed.png

Arrival of every ``core_clk``, ``hclk`` and ``noc_clk`` sink in full-9's
routed database, SS, func mode, ringed over 350 ps. The picture was drawn
by ``scripts/clock_map.tcl`` and converted with ``rsvg-convert``.

.. list-table::
   :header-rows: 1

   * - full-9, SS
     - sinks over 320 ps
     - over 350 ps
     - latest
   * - ``core_clk``, tree stage
     - 17,148 of 18,860
     - 1,387
     - 396.5 ps
   * - ``core_clk``, routed
     - 18,566
     - 4,359
     - 383.7 ps
   * - ``scan_clk`` in shift at ``core_clk`` sinks, routed
     - 18,670
     - 6,906
     - 388.3 ps
   * - ``scan_clk`` in shift at ``noc_clk`` sinks, routed
     - 1,384 of 1,458
     - 170
     - 362.8 ps

The routed tail by region of 47 x 47 um (columns A to F from west to
east, lines 1 to 5 from south to north):

.. list-table::
   :header-rows: 1

   * - region
     - sinks
     - over 330 ps
     - latest
     - what the latest path holds
   * - E3 (gather, east of the residue macro)
     - 571
     - 561
     - 383.7 ps
     - levels 3 to 8 over nets of 74 to 85 um, 8.6 to 14.6 ps of wire
       each, then a gate clone
   * - F5 (staging bank 3)
     - 116
     - 116
     - 383.4 ps
     - the macro clock pin on a register leaf 31 um long, 42.7 ps in the
       leaf buffer and 13.6 ps of wire after it
   * - D2 (dispatcher queue)
     - 1,509
     - 1,461
     - 383.1 ps
     - 29.6 ps of wire into a gate clone at the end of a level-8 net
   * - E5 (ingress beat buffer)
     - 623
     - 614
     - 380.3 ps
     - the same levels 3 to 6 as E3, 7.2 to 13.9 ps of wire each
   * - C2, C3, B2 (round units 0 and 1)
     - 2,736
     - 2,377
     - 371 to 374 ps
     - eleven stages, none of them long

Every sink passes eleven stages. The latest path, from the report lines
of the map:

::

  AO22x2   wire  2.2 cell 26.8 ps, drives   2.2 um  u_core_clock_mux.u_clock_mux
  BUFx24   wire  0.3 cell 27.6 ps, drives 156.7 um  core_root_driver
  BUFx24   wire 20.0 cell 34.3 ps, drives  72.6 um  clkbuf_0_core_root
  BUFx12f  wire  6.8 cell 19.9 ps, drives  39.9 um  clkbuf_1_1_0_core_root
  ... five more levels of BUFx12f, 18.8 to 25.2 ps and 5.5 to 13.9 ps of wire
  BUFx24   wire 12.4 cell 31.2 ps, drives  84.9 um  clkbuf_8_211__f_core_root
  ICGx3    wire 14.6 cell 35.9 ps, drives  17.6 um  u_front.u_gather.u_line_gate.u_icg_clone_7

Cause
-----

- The builder starts its tree at the centre of the sinks, 157 um south of
  the clock pin. The root driver, its trunk and the first level cost
  82 ps before the first branch.
- Below that, eight levels of buffers lie above the leaf buffers and
  gate clones, each 19 to 34 ps with 5 to 15 ps of wire. The tree splits
  each region in two at every level, so dense and sparse regions get the
  same number of levels.
- The tail (E3, E5, F5, D2) is where the sinks are sparse around the
  staging, bitmap and residue macros. There the nets of levels 3 to 8 span
  68 to 112 um and add 10 to 15 ps of wire each.
- Macro clock pins hang on register leaves 20 to 33 um from the leaf
  buffer.
- In shift, the ``noc_clk`` sinks see the ``scan_clk`` branch to their mux
  (about 149 ps at the tree stage) and then the ``noc_clk`` tree (203.7 ps
  routed).

Fix
---

``flow/clock_tree.tcl`` keeps the builder's leaf buffers and the gate
clones, and cuts off everything above them:

- Level 1 groups the leaf buffers and gate clones, at most 12 within
  40 um, each group on a ``BUFx16f`` at its centre (205 groups).
- Level 2 groups those, at most 8 within 80 um, on a ``BUFx24`` (35
  groups).
- From the root driver, branch buffers (``BUFx16f``) stand at most 60 um
  of wire apart and drive at most 4 loads. Loads that are spread around a
  branch buffer are halved along the longer side of their box, and loads
  all within reach are cut into as few groups as one buffer can drive.
- Each macro clock pin has a ``BUFx12f`` of its own beside it. A
  ``BUFx4`` there took 51.8 ps with the macro pin as its load, and every
  other subtree was then padded up to it.
- Level-2 subtrees whose latest sink is more than 25 ps ahead of the
  latest subtree get ``BUFx8`` delay buffers at their input, at most one a
  round. Padding every subtree up to the latest one raised the mean to
  328 ps and, since a step was 20 to 25 ps, overshot the latest by 5 to
  10 ps.
- ``noc_clk`` gets the same upper tree with level 1 only.

The builder's cells are cut off at once and deleted only after the
tree stage's repair. Deleted at once, with odb or through the timer,
``repair_design`` crashed (signal 11) in two whole tree stages (f1, f2),
and also with the ``noc_clk`` tree left out (v1) or the delay buffers
left out (v2). With the cells kept (v3) it passed, and so did a trial
that built the tree on a database read afresh and then ran
``repair_design``. ``remove_buffers`` on them stopped at EST-0104 (v4).
The cause inside the tool was not found.

Trials
------

Trials t1 to t14 start from full-9's placed database after the builder,
without the later steps of the tree stage. Trials s2 to s10 run the tree
stage up to the ``scan_clk`` balancing. Figures are from the map at SS
with the clock wires on M4 to M7. The map's mean counts the early-tap
registers as well.

.. list-table::
   :header-rows: 1

   * - trial
     - tree
     - ``core_clk`` mean / latest (ps)
   * - full-9
     - the builder's, eleven stages
     - 334.3 / 396.5
   * - t1
     - four levels of our own up to one buffer (10 within 35 um, 6 within
       70, 140 and 400 um)
     - 339.2 / 383.2; the root net of 230 um and the top net of 284 um
       cost 35 and 50 ps in the cell and about 50 ps each in the wire
   * - t2
     - two levels (10 within 35 um, 6 within 70 um), then branch buffers
       ``BUFx16f`` at most 60 um apart
     - 305.0 / 353.6
   * - t5, t6
     - t2 with a 50 um step; t2 with ``BUFx24`` branch buffers
     - 300.3 / 348.7; 321.2 / 373.0
   * - t7
     - levels of 12 within 40 um (``BUFx16f``) and 8 within 80 um
       (``BUFx24``), step 60 um
     - 307.1 / 336.8, the latest a macro pin 33 um from its leaf buffer
   * - t4, t8 to t14
     - t2 or t7 with other steps (50, 80, 100 um), branch buffers and up
       to 6 branch loads
     - 309.7 to 355.9 / 347.6 to 397.4
   * - s2
     - t7 with macro pins on ``BUFx4`` and every subtree padded to the
       latest
     - 334.4 / 362.6
   * - s4
     - macro pins on ``BUFx12f``, ``noc_clk`` tree of its own
     - 328.1 / 347.1
   * - s5, s6
     - far groups carried by single-load stages before they split
     - worse: the latest subtree at 361.4 before padding
   * - s7
     - delay buffers only into a 25 ps window below the latest
     - 313.4 / 341.5
   * - s8
     - loads within reach cut into groups
     - 313.4 / 341.5, no change; ``noc_clk`` sinks in shift 342.8
       instead of 341.7
   * - s9, s10
     - level 2 at 10 within 100 um; level 1 at 16 within 45 um on
       ``BUFx24``
     - 322.8 / 351.3; 318.8 / 343.7
   * - v5
     - s8 with the whole tree stage and its repair (the flow of this
       record)
     - 306.9 / 336.9
   * - s11
     - after review row E1: each branch stage drives the level-2 buffers
       within one step itself and carries only the others on; up to four
       delay buffers a round
     - worse: the latest subtree at 358.5 ps before padding; the root
       driver and the first branches then drive the near loads as well,
       which is the likely cause, but the paths were not read

Tree stage
----------

Run v5 is the whole tree stage of the flow on full-9's placed database
(23 minutes on three threads). The own clock report on its database:

.. list-table::
   :header-rows: 1

   * - at SS, tree stage
     - full-9
     - v5
   * - ``core_clk`` latest / mean / skew
     - 396.5 / 335.0 / 91.8 ps
     - 336.9 / 307.4 / 60.9 ps
   * - ``hclk`` latest / skew
     - 322.8 / 12.4 ps
     - 300.5 / 12.4 ps
   * - ``noc_clk`` latest / skew
     - 209.6 / 50.7 ps
     - 187.0 / 38.3 ps
   * - ``scan_clk`` in shift, latest / skew
     - 401.3 / 91.8 ps
     - 341.7 / 64.2 ps
   * - ``scan_clk`` at ``noc_clk`` sinks (map)
     - 375.3 ps
     - 330.7 ps
   * - setup / hold after the tree stage's repair
     - not read
     - -10.6 ps / -6.9 ps (FF, ingress beat buffer into staging bank 2)

.. image:: cts-9-tree.png

The new tree at the tree stage, drawn the same way.

Every domain now meets 350 ps at the tree stage in both modes, and skew
meets 70 ps. The gate of 320 ps is missed by 16.9 ps in func and 21.7 ps
in shift. The latest path still has a mux, the root driver, four or five
branch stages of 34 to 42 ps with their wire, level 2, level 1 and a gate
clone:

::

  AO22x2   wire  2.5 cell 27.0 ps, drives   2.2 um  u_core_clock_mux.u_clock_mux
  BUFx24   wire  0.1 cell 29.1 ps, drives 120.0 um  core_root_driver
  BUFx16f  wire 11.4 cell 30.1 ps, drives 167.6 um  ctree_core_branch_12
  BUFx16f  wire 15.3 cell 28.4 ps, drives  77.8 um  ctree_core_branch_20
  BUFx16f  wire  1.5 cell 23.9 ps, drives  86.7 um  ctree_core_branch_26
  BUFx16f  wire  3.7 cell 24.1 ps, drives  83.6 um  ctree_core_branch_28
  BUFx16f  wire  2.7 cell 24.2 ps, drives  81.6 um  ctree_core_branch_30
  BUFx24   wire  5.0 cell 30.2 ps, drives  50.1 um  ctree_core_2_34
  BUFx16f  wire  4.7 cell 25.1 ps, drives  33.2 um  ctree_core_1_189
  ICGx5    wire  2.2 cell 42.8 ps, drives  21.3 um  u_front.u_ingress.g_entry[1].u_entry_gate.u_icg_clone_19

This sink lies 65 um from the clock pin, yet its level-2 buffer is five
branch stages down, because the branches halve the level-2 buffers by
count and not by distance.

Global route
------------

A session of our own loads the tree stage's database, runs the flow's
pin access and global route with its layer settings
(``flow/grt_layers.tcl``), and writes the global-route parasitics as SPEF
for each corner. The repair that the flow runs after global route was left
out, since it does not touch clock nets. The own clock report then reads
that SPEF. The same steps on full-9's tree-stage database give the
comparison with the routed figures. Global route left no overflow on v5's
database.

.. list-table::
   :header-rows: 1

   * - at SS
     - full-9 tree stage
     - full-9 global route
     - full-9 routed
     - v5 tree stage
     - v5 global route
   * - ``core_clk`` latest / skew
     - 396.5 / 91.8 ps
     - 420.2 / 94.9 ps
     - 383.7 / 73.6 ps
     - 336.9 / 60.9 ps
     - 369.4 / 74.4 ps
   * - ``scan_clk`` in shift, latest
     - 401.3 ps
     - 424.8 ps
     - 388.3 ps
     - 341.7 ps
     - 373.9 ps
   * - ``scan_clk`` at ``noc_clk`` sinks (map)
     - 375.3 ps
     - 409.4 ps
     - 362.8 ps
     - 330.7 ps
     - 364.8 ps
   * - ``noc_clk`` latest
     - 209.6 ps
     - 226.7 ps
     - 203.7 ps
     - 187.0 ps
     - 204.4 ps
   * - ``hclk`` latest
     - 322.8 ps
     - 328.5 ps
     - 314.7 ps
     - 300.5 ps
     - 305.7 ps

On the new tree the global-route wires add 22.0 ps to the median sink
(12.7 to 38.8 ps from the 1st to the 99th percentile). On the latest path
each branch net gains 3 to 5 ps, and the net into its level-2 buffer goes
from 7.8 to 17.3 ps. Global route misses its gate of 335 ps by 34.4 ps.
full-9's global route read 36.5 ps above its routed figure for
``core_clk``. If the new tree kept that relation it would land near
333 ps routed, but no route has shown it.

After the review
----------------

Two review rows were fixed in the flow and the tree stage was run again
(v6, v7, eight threads, 27 minutes):

- E6: the ``hclk`` balancing buffers now go in one at a time, each with a
  new reading. Eight instead of seven, and ``hclk``'s mean is 6.0 ps after
  ``core_clk``'s at SS instead of 16.3 ps before it. The eight readings
  add about 8 minutes to the stage.
- E3: the south port branch starts at the ``noc_clk`` root mux through a
  buffer of its own. Started from the mux without that buffer (v6), the
  mux drove 50 um of the branch and the ``noc_clk`` mean went from 154.7
  to 174.4 ps. With the buffer (v7) the mean is 163.4 ps, the latest
  ``noc_clk`` register 179.9 ps, and 72 of the 271 south offset registers
  are behind the mean at SS, by at most 9.5 ps (252 in v5, by up to
  32.3 ps). In shift the ``noc_clk`` sinks before the ``scan_clk``
  balancing read 330.7 ps latest (342.9 ps in v5).
- ``core_clk`` and ``scan_clk`` insertion, skew, setup and hold of the
  tree stage are the same as in v5. Global route was not run again.

Not run or not checked
----------------------

- No detailed route and no full run of this tree, so no routed figure.
  The global route was read without the repair that follows it in the
  flow.
- Clock pin slews were read at the tree stage only. Over every pin of
  the trees the worst is 59.4 ps at SS and 48.5 ps at FF for
  ``core_clk`` (full-9's tree stage: 95.5 and 97.6 ps at a gate clone)
  and 68.3 ps at SS for ``noc_clk`` (the south port branch), all within
  the 95 ps aimed at for SS.
- The port budgets were read only for ``rsp_credit`` at the tree stage
  (+8.4 ps setup at SS).
- Hold at FF after the tree stage's repair is -6.9 ps; the later repairs
  of the flow were not run on this tree.

Next
----

- Branch by distance from the pin as well as by count, so that no
  level-2 buffer near the pin is five stages down.
- Bring ``noc_clk`` under ``scan_clk`` within 320 ps (330.7 ps now).
- Then the full run, after one reviewer's read of the tree.
