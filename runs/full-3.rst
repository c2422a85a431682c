full-3: the flow of cts-2 from a clean checkout, to global route
===============================================================

A clean clone of commit c1e033b (RTL 3744695) ran ``make cts`` on
6 threads and then global routing on 14, beside the detailed routing of
full-2. It carries the west input branch and the ``scan_clk``
distribution of cts-2. Detailed routing was not started, because full-2's
router held the machine's memory.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - full-2
     - full-3
   * - WNS at SS after placement (ps)
     - -24.0
     - -24.0 (the same placement)
   * - WNS at SS after the tree and repair (ps)
     - -77.8
     - -3.6 (``cpl_ready`` into ``commands_in_flight``)
   * - TNS after the tree and repair (ns)
     - -0.84
     - -0.006
   * - hold WNS after the tree (ps)
     - +4.2
     - +4.1
   * - core_clk mean, latest, skew at SS (ps)
     - 362.4, 404.8, 97.9
     - 367.8, 410.5, 73.0
   * - core_clk latest, skew at FF (ps)
     - 280.7, 74.6
     - 283.5, 62.0
   * - hclk latest at SS (ps)
     - 362.8
     - 363.8
   * - scan_clk latest, skew in shift at SS (ps)
     - 792.7, 307.4
     - 609.0, 97.8
   * - scan_clk latest, skew in shift at FF (ps)
     - 590.3, 252.6
     - 403.9, 62.0
   * - rsp_credit slack at SS (ps)
     - +20.8
     - +21.2
   * - hold buffers
     - 16,479, 6.28%
     - 16,437, 1,198.4 um2, 6.26% (scan 531, port 343, macro 238,
       same domain 86, cross-domain 1 um2)
   * - SLVT share
     - 8.03%
     - 8.00% of 139,597
   * - global route
     - no overflow, no antenna violation
     - no overflow (26.4% of M2 to M7 used, M2 37.4%), no antenna
       violation, 11 minutes

The figures after the tree are read on ``4_cts.odb`` with placement
parasitics by the stage's own reports and the own checks. The descriptor
registers now count as offset registers, which takes them out of the
``core_clk`` skew. The port hold buffers fell by 68 um2 and the same
domain ones rose by 61 um2, since ``hold_data`` now launches early into
the admission logic.

Timing at global route
----------------------

Read on ``5_1_grt.odb`` with global route parasitics (a probe script,
not part of the flow), the block is far from closed:

.. code-block:: text

   worst slack max -135.4
   worst slack min -63.6
   tns max -99430.0
   u_front.u_gather.buffer[361]$_DFFE_PP_/D        -135.4 (VIOLATED)
   u_crypto.g_round_unit[2].u_round_unit.state_a[77]$_DFF_P_/D  -134.3
   u_ahb_registers.status_slots_busy[4]$_DFF_P_/D  -53.5 (hclk)
   axi_awaddr[11] (output)                          -42.6 (noc_clk)
   u_crypto.u_dispatcher.g_whitening_key[9].key[24]$_DFF_P_/SI  -63.6 (hold)

The staging read into the gather and the round unit's S-box stage lose
about 130 ps against the placement estimate, and the scan shift steps
lose their hold margin. The flow skipped its repair after global routing
(``SKIP_INCREMENTAL_REPAIR``), which had been set for the first full
pass only.

A second probe ran the flow's own repair commands on the same database
with global route parasitics (``repair_design_helper``, then
``repair_timing_helper`` at both corners, without the incremental
reroute that the flow adds). It took 31 minutes on 6 threads:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after the setup pass
     - after the hold pass
   * - setup WNS (ps)
     - -135.4
     - -15.9
     - -15.9 (``axi_bready`` output, ``queue_done`` at -11.0)
   * - TNS (ns)
     - -99.4
     - not read
     - -0.078
   * - hold WNS (ps)
     - -63.6
     - not read
     - +5.0
   * - cell area
     - not read
     - not read
     - 41,110 um2, 62%

The flow now runs its repair after global routing
(``SKIP_INCREMENTAL_REPAIR = 0``).

Not run
-------

Detailed routing, fill, GDS, the final report, the whole ``signoff run``,
IR drop, DRC and LVS did not run. The scan shift simulation passed on the
tree database (``make scan-shift`` with ``SCAN_ODB`` set to ``4_cts.odb``:
10 chains, 19,732 flops, 9,248 bits through each), so the new ``scan_clk``
buffers and balancing delays left every chain whole, and the four-state
reset simulation passed on the synthesised netlist (11 outputs).
