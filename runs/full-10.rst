full-10: the AHB and LBA repairs with the fifth clock tree
==========================================================

A clean clone of 7e0a8c8, built with ``make final`` (``NUM_CORES`` = 8,
detailed route on 14 threads). Its RTL has the AHB and LBA repairs of
rtl-6 but not the egress change, which came later, so this is not the
layout of the whole repaired RTL. It is the first run of the flow with the
upper clock tree of our own (cts-9) from synthesis on, and the first whose
own clock report judges skew over every sink. Trials, a CI dry run and
bench simulations shared the machine, so the stage times are long.

.. image:: full-10.png

The detailed route before the routed ECO: registers coloured by unit,
other cells light grey, macros grey with their pin edge in black.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to floorplan
     - about 2 minutes
     - 
   * - global placement
     - 27.8 minutes
     - 
   * - placement repair and detailed placement
     - 13.5 minutes
     - 38,745 um2, 59% utilisation after detailed placement
   * - tree stage
     - 29.8 minutes
     - setup -23.9 ps, hold -10.3 ps (FF) after its repair
   * - global route with repair
     - 35.9 minutes
     - no overflow, 1,352,182 um; the repair's last line reads +2.5 ps
       with its 40 ps setup margin
   * - detailed route
     - 71.6 minutes, 23.5 GB peak
     - 0 violations after 8 iterations

Clock tree
----------

The own clock report (``scripts/clock_report.tcl``) on the tree-stage
database, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - clock, mode
     - latest at SS (mean)
     - skew over every sink at SS
     - at FF
     - sinks off the offset list at SS
   * - ``core_clk``, func
     - 349.2 ps (315.1)
     - 319.5 ps
     - 240.4 ps latest, 222.6 ps skew
     - 273.2 to 349.2 ps (76.0 ps)
   * - ``hclk``, func
     - 331.4 ps (324.0)
     - 12.2 ps
     - 215.9 ps, 10.7 ps
     - no offset registers
   * - ``noc_clk``, func
     - 209.8 ps (177.9)
     - 92.4 ps
     - 137.4 ps, 65.8 ps
     - 154.8 to 209.8 ps (55.0 ps)
   * - ``scan_clk``, shift
     - 354.0 ps (319.9)
     - 319.5 ps
     - 242.3 ps, 222.6 ps
     - 278.0 to 354.0 ps (76.0 ps)

::

  FAIL core_clk_skew_slow: 319.5 ps over 18868 sinks (29.6 to 349.2 ps), limit 80 ps
  INFO core_clk at slow: 18704 sinks off the offset list from 273.2 to 349.2 ps,
       164 offset register(s) from 29.6 to 280.5 ps
  FAIL noc_clk_skew_slow: 92.4 ps over 1458 sinks (117.4 to 209.8 ps), limit 80 ps

The earliest ``core_clk`` sink is the ``rsp_credit`` register on the root
net (29.6 ps). The next earliest are the west completion registers at
217.0 ps, so without the credit register the skew would be 132.2 ps. The
credit output's budget (941 - 28 - 612 = 301 ps for the clock arrival,
clock-to-output and output buffer) allows the credit register at most
about 161 ps, so with the tree's latest sink at 349.2 ps the skew over
every sink cannot come under 188 ps. It meets 80 ps only with the latest
sink within 241 ps, the plan's first budget, which no tree of this block
has reached. ``noc_clk`` misses because the south port registers sit on
their own early branch (117.4 ps) ahead of a tree whose latest sink is
209.8 ps.

At the tree stage ``core_clk`` reads 349.2 ps, 12.3 ps later than the same
tree on full-9's placement (cts-9, 336.9 ps). The balancing window of the
level-2 subtrees started at 321.6 ps here (FLW-0953).

The same report on the detailed route, before the routed ECO, with
parasitics extracted from that database by ``extract_parasitics`` and the
flow's ASAP7 rules (a probe script outside the flow, read back through the
report's SPEF beside the database):

.. list-table::
   :header-rows: 1

   * - clock, mode
     - latest at SS (mean)
     - skew over every sink at SS
     - at FF
   * - ``core_clk``, func
     - 346.1 ps (310.7)
     - 316.6 ps
     - 243.5 ps latest, 225.7 ps skew
   * - ``hclk``, func
     - 321.5 ps (316.6)
     - 11.1 ps
     - 211.1 ps, 10.4 ps
   * - ``noc_clk``, func
     - 207.4 ps (175.3)
     - 94.4 ps
     - 137.0 ps, 67.2 ps
   * - ``scan_clk``, shift
     - 350.6 ps (314.9)
     - 316.6 ps
     - 245.3 ps, 225.7 ps

::

  PASS core_clk_insertion_slow: 346.1 ps (mean 310.7), limit 350 ps
  FAIL scan_clk_insertion_slow: 350.6 ps (mean 314.9), limit 350 ps
  FAIL core_clk_skew_slow: 316.6 ps over 18868 sinks (29.5 to 346.1 ps), limit 80 ps

This is the first routed figure of the fifth tree. ``core_clk`` meets
350 ps at SS, 37.6 ps earlier than full-9 (383.7 ps), and ``scan_clk`` in
shift misses by 0.6 ps (388.3 ps in full-9). The routed latest
``core_clk`` sink is 3.1 ps earlier than the tree stage's estimate. The sinks off the
offset list span 80.1 ps (266.0 to 346.1 ps) at SS.

Not done
--------

- The routed ECO (hold on routed parasitics, Vt steps) did not finish.
  Its detailed route met DRT-1231 on
  ``u_front.u_ingress.window_start_table[215]$_DFFE_PP_/SI`` and started
  again, as in eco-3. The restarted route fell to 366 violations by its
  sixth iteration and then stayed at 366 through the 64th. The run was
  stopped there, because it was not converging. No final database, GDS or whole
  ``signoff run`` exists for this run, and the cause of the stall was not
  traced.
- Setup and hold of the routed database were not read apart from the
  ECO's own lines: hold on the routed parasitics was +5.0 ps after its
  hold pass (FLW-0960), with no endpoint under the margin.
