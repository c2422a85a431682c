cts-4: tree stage with port buffers on the scan ports and the tester timeplate
=============================================================================

The tree stage ran on full-3's placement (the frozen RTL) in a copy of the
build, with the flow at commit ea4bb43: the scan ports get a buffer at
their pins when the chains are stitched, and the shift constraints follow
a tester that changes inputs and strobes outputs 5 ns from the
``scan_clk`` edge. The stage took 51 minutes on 8 threads.

Results
-------

::

  [INFO FLW-0916] Clock gates: 59 from the RTL, 451 clones added.
  [INFO FLW-0914] hclk root delayed by 9 buffers, mean arrival 344.1 ps.
  [INFO FLW-0922] Mean scan_clk arrival in shift after balancing: core 540.7 ps,
    hclk 545.6 ps, noc 557.8 ps.
  [INFO RSZ-0032] Inserted 1155 hold buffers.
  [INFO RSZ-0032] Inserted 2070 hold buffers.
  worst slack max -4.28
  worst slack min 1.84
  tns max -9.65

- All ten ``scan_in`` ports drive one ``BUFx4_ASAP7_75t_R`` each and all
  ten ``scan_out`` ports are driven by one. In full-4, 9 of them met a
  flop directly and failed the electrical group.
- ``test_mode`` now reaches the three root muxes through two
  ``BUFx16f`` buffers that repair inserted, because repair sees it free
  since cts-3. In full-4, which predates cts-3, it was one unbuffered
  wire with a slew of 1.167 ns at the ``hclk`` mux.
- Shift mode read with ``constraints/shift.sdc``, the M5 clock wire model
  and placement parasitics: worst hold +2.6 ps at SS and at FF, worst
  setup +3,305 ps. In cts-3, with tester inputs changing at the edge, the
  credit output failed hold by 100.9 ps.

The same timeplate, read on full-4's routed database with the sign-off
command, cleared its shift output hold (-107.4 ps on ``rsp_credit``) and
the scan input holds (-87.9 ps), and left -55.0 ps at SS on the
``noc_clk`` to ``core_clk`` synchroniser inputs, which full-4's tree
stage had not repaired because it predates cts-3.

Clock pin slew trials
---------------------

The clocks group of full-4's sign-off run found 149 of 19,738 clock
pins over the 60 ps limit at TT, all below cloned clock gates, worst
139.6 ps. Three changes were tried on the tree builder alone (no repair),
read at SS with placement parasitics:

.. list-table::
   :header-rows: 1

   * - tree
     - pins over 60 ps
     - over 80 ps
     - worst (ps)
     - clock nets over 40 um
   * - flow as it is
     - 164
     - 61
     - 89.4
     - 88
   * - gate clones clustered by the shape of their registers' spread
     - 161
     - 40
     - 127.2
     - 75
   * - flow as it is, ``-sink_clustering_max_diameter 20``
     - 166
     - 60
     - 89.4
     - 86
   * - clustered by shape, ``-sink_clustering_max_diameter 20``
     - 163
     - 39
     - 127.2
     - 73
   * - flow as it is, ``set_max_transition -clock_path 60`` before the builder
     - 164
     - 61
     - 89.4
     - 88

None cut the count of pins over the limit, and the clustering by shape
made the worst pin worse, so none went into the flow. The builder gave
exactly the same tree (2,948 clock buffers) with the tighter clock-path
slew limit, so it does not build to that limit. The names of the
long leaves (``clknet_1_0`` and ``clknet_1_1`` below a clone) show a
two-way split of the clone's net, and the diameter setting left them as
they were, so the builder's sink clustering does not seem to act below
the clones. This item stays open.

Clock gates' tree at global route
---------------------------------

The routed ``core_clk`` skew of full-4 (131.3 ps against 73.0 ps at the
tree stage) comes from the upper nets of the tree that the builder puts
above the clock gate clones (runs/full-4.rst). Two trees were built from
full-3's placement with the builder alone, then read with placement
parasitics and again after a global route with its parasitics. The spread
runs from the first percentile of the ``core_clk`` register arrivals at SS
(which leaves out the registers on early taps) to the latest.

.. list-table::
   :header-rows: 1

   * - clock gates per buffer
     - mean, placement (ps)
     - spread, placement (ps)
     - mean, global route (ps)
     - latest, global route (ps)
     - spread, global route (ps)
   * - 10 within 40 um (full-4)
     - 384.0
     - 67.6
     - 404.9
     - 513.5
     - 148.0
   * - 5 within 20 um
     - 411.4
     - 80.0
     - 424.1
     - 476.9
     - 80.7

With the larger clusters the global route reproduces the spread of the
routed database, so it is the stage to judge the tree at. The smaller
clusters cost 19 ps of mean arrival at global route but take 37 ps off
the latest and keep the spread where the tree stage put it. They are in
the flow since this run. Hold at the fast corner should gain too, since
full-4's routed hold misses are short paths between registers whose
clocks came apart; no run has shown it yet.
