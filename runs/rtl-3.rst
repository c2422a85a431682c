rtl-3: dispatcher queue head read ahead
=======================================

Cause
-----

The worst routed setup path of full-4 at SS in func (-53.8 ps, 532
endpoints) ran from the dispatcher's queue read pointer through the queue
mux and the source mux into a round unit's ``issue_data``:

::

  Startpoint: u_crypto.u_dispatcher.queue_read_pointer[1]$_SDFFE_PP0P_
  Endpoint: u_crypto.g_round_unit[0].u_round_unit.issue_data[48]$_DFF_P_
    14   32.1254    0.0978    0.0859    0.4421 v .../QN (SDFHx4_ASAP7_75t_L)
    48   39.1394    0.0902    0.1040    0.5461 v place30118/Y (BUFx5_ASAP7_75t_L)
    33   43.8582    0.0778    0.1247    0.6708 v place30117/Y (BUFx5_ASAP7_75t_L)
    25   20.5577    0.0730    0.1885    0.8593 v place30116/Y (BUFx3_ASAP7_75t_SL)
     1    0.5369    0.0234    0.0887    0.9481 v _139818_/Y (OA211x2_ASAP7_75t_R)
     1    0.3943    0.0184    0.0467    0.9947 v _139819_/Y (OR3x1_ASAP7_75t_R)
     1    1.5765    0.0279    0.0604    1.0552 v _139820_/Y (OA211x2_ASAP7_75t_R)
     1    0.6529    0.0174    0.0385    1.0937 v _139821_/Y (AO21x1_ASAP7_75t_R)
     3   39.3699    0.1922    0.0707    1.1643 v place22610/Y (BUFx2_ASAP7_75t_L)
                    0.2963    0.0826    1.2469 v .../issue_data[48]$_DFF_P_/D
                                       -0.0538   slack (VIOLATED)

The two pointer bits select about 310 queue bits each, so the buffer tree
of the pointer took 420 ps, and the four mux levels and the wire to the
three units took the rest. Moving a copy of the issue register beside each
unit would only lengthen that wire, so we kept the issue registers where
they are and took the pointer out of the cycle instead.

Change
------

The dispatcher reads the queue head ahead into a head register (data,
tweak, tag, slot, address, stealing flag and a valid bit, 312 flops). The
head is loaded from the queue whenever it is empty, that is in the cycle
after its issue, and the read pointer and queue mux now end at the head
register. The decision cycle sees only registers (head, stealing hold and
staged tweak request) through the source mux. Two entries of the slot
schedule are at least three cycles apart for 2 to 4 round units, so the
head is refilled before the next decision, and an assertion
(``head_refilled_before_entry``) checks that no entry opens in the cycle
after a decision. Round key 0 is still applied at arrival, and its slot
and key index come from the arrival register, so the key select stays off
the issue cycle. The stealing hold, the key reload quiet periods and the
resets are unchanged, and ``dispatcher_idle`` includes the head.

Results
-------

Synthesis (``make synth NUM_CORES=2``) of main at 02eec30 and of this
change was each timed by OpenSTA on ``1_2_yosys.v`` with the slow libraries
and ``1_2_yosys.sdc`` (ideal clocks, no wires), with ``report_checks
-path_delay max -to`` the 384 ``issue_data`` registers of the round units:

.. list-table::
   :header-rows: 1

   * - figure
     - before (02eec30)
     - after
   * - worst arrival at a unit's ``issue_data`` (ps)
     - 404.2, from ``queue_read_pointer[1]``
     - 308.1, from ``hold_cc_valid``
   * - gates on that path, buffers aside
     - 5 (INV, OA211, OR3, OA211, AO21) and 2 buffers
     - 4 (OR2, NAND2, OA211, AO21) and 3 buffers
   * - worst path from ``queue_read_pointer``
     - 404.2 ps, to ``issue_data``
     - 305.0 ps, to ``head_addr[0]`` inside the dispatcher
   * - cells, area after synthesis
     - 115,873, 35,748.2 um2
     - 115,546, 35,793.1 um2
   * - scan flops
     - 19,727
     - 20,039
   * - block WNS, TNS before placement (ps)
     - -24.8, -85.2 (AXI master)
     - -3.9, -3.9 (AXI master)

The block's worst path before placement is in the AXI master, which this
change does not touch, so its move only reflects technology mapping of a
different netlist.

After placement we read the same paths with OpenSTA in OpenROAD on each
``3_place.odb`` and its ``3_place.sdc`` (slow corner, ``derate.tcl`` and
``setRC.tcl`` of the platform, ``estimate_parasitics -placement``, ideal
clocks). Before is the placed database of run cts-5, a clean clone of
6773ecd, whose RTL and placement settings are those of 02eec30. After is
``make place NUM_CORES=1`` on this change. Placement with a different
thread count need not give the same cell positions.

.. list-table::
   :header-rows: 1

   * - figure at placement
     - before (cts-5)
     - after
   * - worst arrival at a unit's ``issue_data`` (ps)
     - 693.4, slack +196.0
     - 626.4, slack +263.2
   * - start of that path
     - ``queue_read_pointer[1]``
     - ``request_staged``
   * - gates on it, buffers aside
     - 4 (OA211, OR3, OA211, AO21) and 4 buffers
     - 2 (OA211, AO21) and 4 buffers
   * - worst path from ``queue_read_pointer``
     - slack +174.8, to ``issue_tweak[19]``
     - slack +358.4, to ``head_addr[22]``
   * - block WNS (ps), core_clk / hclk / noc_clk
     - -29.6 / -3.2 / +5.9
     - -24.2 / -0.9 / +6.4
   * - design area, utilisation
     - 38,294 um2, 58%
     - 38,243 um2, 58%

The worst paths of the block at placement are outside the dispatcher
(``cpl_data`` and ``cpl_ready`` into the descriptor, the descriptor into
the ``hclk`` status registers). The worst issue path now starts at the
select of the source mux, and the three buffers of that select
(``request_staged`` drives about 310 bits) take 268 ps of its 626 ps.
That select tree is where the path would have to shrink next if it
still fails after routing.

The figures came from these commands, in ``sta -threads 1`` on the
synthesised netlist with the flow's ``LIB_FILES``, and in the flow's
``run`` target (``NUM_CORES=1``) on the placed databases, where each
``report_checks`` also had ``-corner slow``:

::

  read_verilog 1_2_yosys.v
  link_design bellowsfish
  read_sdc 1_2_yosys.sdc

  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db 3_place.odb
  read_sdc 3_place.sdc
  source $::env(PLATFORM_DIR)/derate.tcl
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement

  report_checks -path_delay max \
    -to [get_cells {u_crypto.g_round_unit*.u_round_unit.issue_data*}]
  report_checks -path_delay max \
    -from [get_cells {u_crypto.u_dispatcher.queue_read_pointer*}]

Checks
------

- ``signoff run signoff/bellowsfish.toml -j 1 --only lock,design,bench``
  (the checks of ``make bench`` on one core): 18 of 18 items pass,
  ``FIGURE blocks_per_14_cycles 3.001``.
- ``signoff run ... -j 1 --only coverage``: pass, lines 98.9% and
  branches 98.7%, with no dispatcher line or branch in the uncovered list.
- ``signoff run ... -j 1 --only mutants``: pass, 96.7% of all mutants
  and 90.0% in control logic, with the survivors 9, 101 and 108 of rtl-1.
  The draw put one mutant into the dispatcher (``queue_pop`` stuck at 1),
  and the bench caught it. None fell into the head logic.
- Two faults were planted by hand in a scratch copy of the RTL and the
  bench was run on each. A head valid bit that is never cleared fails all
  12 runs (bytes written twice). A ``dispatcher_idle`` that leaves out
  the head passes all 12 runs, so no bench case holds a block of an
  aborted command in the head while the descriptor waits for
  ``crypto_idle``. That bench case is missing.

Not run: the tree stage and routing of the new netlist, the rtl and
equivalence groups, gate simulation and the scan shift simulation. The
routed slack of the dispatcher paths is therefore not known yet.
