full-5: clean rebuild of the closure changes, to the tree stage
================================================================

A clean clone of main was built on 4 to 6 threads while the closure
changes were still landing, so the stages come from two commits:

- synthesis, floorplan and placement from ddb03eb: the port queues
  (rtl-2), the dispatcher's head register (rtl-3), the new grid (ir-1) and
  ``scan_clk`` on the north edge (cts-7);
- the tree stage from e55cec5 and 8001068 on that placement: clock gates
  on the register tree with BUFx24 roots and the rule of double width
  (cts-6), each mode balanced on its own (cts-7), the port taps by name
  (rtl-2) and the scan chains in tree order (hold-1).

The review fixes of rtl-4 (W ahead of AW, the abort cycle) came after
synthesis and are not in this database. Global route ran without its
repair, for the clocks and the overflow only. No detailed route was run.

Two scripts stopped the first tree stages, and both were fixed on main
before the run that is recorded here:

::

  Error: cts.tcl, 90 can't read "::env(MACRO_ROWS_HALO_X)": no such variable
  Error: cts.tcl, 90 Empty command name ""

The first is the scan clock's column search, which read a variable that
the flow passes only to the floorplan stage. The second is the scan
reorder, which walked into the 973 leaf buffers that lose their registers
to the clock gates and returned an empty name for them. A make of the
``cts`` target after pulling the RTL of rtl-4 started synthesis again, so
the tree stage ran as the step targets ``do-4_1_cts do-4_cts`` on the
saved placement.

Placement
---------

After the placement repair the worst setup slack with placement
parasitics was -12.1 ps (TNS -0.24 ns, ``results_left`` in the
descriptor), ``hclk`` +2.4 ps and ``noc_clk`` +20.0 ps, at 58% of the core.
Before that repair the descriptor's validation read -309.6 ps, from the
holding register's tag through the ``in_flight`` lookup, the rejection
and the completion queue's push into ``cpl_data``; resizing and cloning
took it to +0.1 ps.

Tree stage
----------

::

  [INFO FLW-0927] 1032 clock gates on the register tree, 973 leaf buffers left without registers.
  [INFO FLW-0923] 41 west input clock gates or registers on core_west_net_4.
  [INFO FLW-0925] 37 south port clock gates or registers on noc_south_net_0.
  [INFO FLW-0914] hclk input delayed by 8 buffers ahead of its root mux, mean arrival 330.5 ps, latest 343.5 ps.
  [INFO FLW-0922] scan_clk arrival in shift after balancing, mean and latest: core 346.6, 406.9 ps; hclk 343.5, 356.5 ps; noc 354.8, 399.0 ps.
  [INFO FLW-0941] Scan chains in tree order: 2378 steps change leaf, 184 meet a clock over 5 ps later, 72789 um from QN to SI.
  worst slack max -11.80
  worst slack min 4.09
  tns max -63.82

The stage took 37 minutes on 4 threads. Setup after its repair is
-11.8 ps on 8 endpoints, all from ``hold_data[17]`` (a length bit of the
descriptor's holding register) into the completion queue's head
``cpl_data``. The holding register and the queue head both sit on the west
input tap, so the clock gives this path nothing, and it must be shortened
in the RTL: the validation result can be registered before the push. The
rest of the block is within 1.4 ps. The ``rsp_credit`` output has 55.1 ps
of slack.

The own checks on the tree stage database, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - ``core_clk`` latest (mean), func
     - 394.0 (334.4) ps, fail
     - 275.8 (227.4) ps
   * - ``core_clk`` skew, func
     - 91.1 ps, fail
     - 69.0 ps
   * - ``hclk`` latest, skew
     - 336.9, 19.8 ps
     - 220.0, 15.7 ps
   * - ``noc_clk`` latest, skew
     - 222.7, 46.3 ps
     - 171.1, 32.4 ps
   * - ``scan_clk`` latest (mean), shift
     - 398.8 (339.7) ps, fail
     - 286.4 (229.7) ps
   * - ``scan_clk`` skew, shift
     - 91.1 ps, fail
     - 69.0 ps
   * - hold buffers (both corners)
     - 8,581 cells, 625.6 um2, 3.24% of 19,301.9 um2
     -
   * - of which scan, macro, port, cross-domain, same domain
     - 7.0, 203.2, 342.7, 0.3, 72.5 um2
     -
   * - SLVT share
     - 9.48% of 134,563 cells
     -

Against full-4 (routed) the ``core_clk`` tree is 59 ps shorter and
40 ps tighter at SS, and ``scan_clk`` in shift 229 ps shorter. Hold
buffers take 625.6 um2 against 1,578.6 um2 routed in full-4, and the scan
steps' share fell from 767.7 to 7.0 um2, since the chains follow the tree.
The repair at global route will add to them. Against the
tree trial of cts-6 on the older placement (387.6 ps, 82.3 ps), the
integrated tree is 6 ps longer and 9 ps wider: the west output tap and
the scan clock's extra load on the ``core_clk`` pin sit on the same tree.

.. image:: full-5.png

The tree stage database, registers coloured by unit.

Global route
------------

Global route without its repair (``SKIP_INCREMENTAL_REPAIR=1``) on
6 threads took 22 minutes, 12 of them in pin access. It needed 13 extra
iterations to remove overflow, which full-4 did not, and ended with none:

::

  Total          7645903       2067422           27.04%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 1455597 um
  [INFO ANT-0002] Found 0 net violations.

Setup with global route parasitics, read by our own OpenSTA session on
the database, is -260.6 ps at SS (TNS -194.9 ns), against -135.4 ps for
full-3 at the same point. Hold is -15.9 ps, at staging macro data inputs.
The worst path starts at a round unit's ``result_data[111]`` register,
whose QN drives 25.2 fF with a slew of 328.5 ps, over the 320 ps limit,
and the gate after it takes 213.6 ps:

::

  u_crypto.g_round_unit[1].u_round_unit.result_data[111]$_DFF_P_/QN (SDFHx1)  25.2 fF  328.5  176.2  507.1
  _121775_/Y (XNOR2x2_ASAP7_75t_R)                                             22.8 fF  145.9  213.6  720.7
  ...
  u_crypto.g_round_unit[1].u_round_unit.state_a[76]$_DFF_P_/D                                      1461.3
  slack (VIOLATED)                                                                                  -260.6

The QN's three loads lie within 22 um of it (the next flop's SI 7 um
away, the XNOR2 22 um away), so the 25.2 fF come from the global route of
that net, not from the scan step. Full-4's global route needed no extra
iterations, and this one's detours are the first suspect, but the cause
was not found in this session. The flow's repair after global routing,
which fixes slew first, was not run, so whether it recovers these paths is
not known either.

What was not run
----------------

The global route's repair, detailed routing, the routed ECO, the final
report and the whole ``signoff run``; the clock pin slews of this tree
(read only on the trial of cts-6); shift hold after the tree (read only on
the trial of cts-7).
