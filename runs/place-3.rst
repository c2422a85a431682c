place-3: the whole repaired RTL to the tree stage
=================================================

A clean clone of 0beb9e0, built with ``make cts`` (``NUM_CORES`` = 6)
beside full-10's detailed route. Its RTL has all three repairs of rtl-6
with the first version of the egress change (50bffcd). The run was made
to read the new AXI master's timing in ``noc_clk`` and the fifth tree on
the repaired netlist before a full run.

Results
-------

- Placement: 38,943 um2 at 59% after detailed placement (full-10: 38,745
  um2). The repair's last line reads -21.8 ps, against -79.3 ps in
  full-10, at ``u_front.u_gather.read_address[9]``.
- The placement's endpoint report (``3_place_setup_ends.rpt``, ideal
  clocks) puts the AXI master's worst endpoint at -1.4 ps
  (``read_pointer[6]``), then ``b_marked[7]`` at +0.8 ps.
- Tree stage: the flow's lines read setup -10.3 ps and hold +2.4 ps after
  its repair (``worst slack max -10.30``, ``worst slack min 2.44``).
- A probe session on the tree-stage database (placement parasitics,
  ``report_checks -format end``) read the ``noc_clk`` group's worst
  endpoints in the AXI master: ``axi_awvalid`` -1.6 ps, ``read_pointer[6]``
  +1.7 ps, ``b_marked[7]`` +8.4 ps. These paths led to the second egress
  step of rtl-6, which is not placed yet.

Clock tree
----------

The own clock report on the tree-stage database, with placement
parasitics, at SS:

.. list-table::
   :header-rows: 1

   * - clock, mode
     - latest (mean)
     - skew over every sink
     - sinks off the offset list
   * - ``core_clk``, func
     - 333.3 ps (304.3)
     - 303.5 ps
     - 274.5 to 333.3 ps
   * - ``hclk``, func
     - 300.7 ps (293.9)
     - 12.4 ps
     - no offset registers
   * - ``noc_clk``, func
     - 199.9 ps (180.1)
     - 83.8 ps
     - 162.9 to 199.9 ps
   * - ``scan_clk``, shift
     - 344.2 ps (310.3)
     - 309.6 ps
     -

Every domain meets 350 ps at the tree stage in both modes. The earliest
``core_clk`` sink is again the ``rsp_credit`` register on the root net
(29.8 ps), which sets the skew over every sink. No global or detailed
route of this run was made.
