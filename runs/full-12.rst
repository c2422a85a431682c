full-12: smaller scan_clk root in the routed ECO
================================================

full-11 missed ``scan_clk`` insertion by 1.0 ps, and the probe of that
record traced it to the load on the ``scan_clk`` port: the root mux and
the BUFx12f ``scan_root`` buffer, 3.49 fF in all. The routed ECO now
swaps ``scan_root`` for a BUFx8 ahead of its hold pass (ba38cb7). The
repair constraints of the routed database carry ``scan_clk`` on every
tree, so the hold pass times the shift paths from ``core_clk`` into
``hclk`` that the later ``hclk`` branch shortens. The buffer is narrower
and keeps its origin, and its two nets are routed again with the others.

The run took a copy of full-11's build and ran the ECO stage again from
full-11's detailed route (``make final`` with the route on 14 threads),
then ``make handoff``, and ``make signoff`` at ba38cb7. Everything before
the ECO stage is full-11's.

.. image:: full-12.png

The routed block: registers coloured by unit, other cells and fill light
grey, macros grey with their pin edge in black.

Routed ECO
----------

::

  [INFO FLW-0931] 45 cells swapped to another Vt. Setup 2.5 ps, hold -6.1 ps.
  [INFO FLW-0968] scan_clk root buffer is BUFx8_ASAP7_75t_SL.
  [INFO RSZ-0046] Found 252 endpoints with hold violations.
  [INFO FLW-0936] 263 hold buffers (19.2 um2), 3692 nets to route again, 3150 of them for neighbouring cells.
  [INFO FLW-0937] 135518 routed nets copied from 1 attempts at the ECO route.
  [INFO FLW-0945] Routed timing after the hold buffers: setup 2.5 ps.
  [INFO FLW-0944] 0 hold endpoints under 2 ps at FF, 0 cells to a slower Vt, 0 endpoints left under it. Hold 3.6 ps.

The hold pass found 252 endpoints against 142 in full-11, the worst of them
``u_ahb_registers`` copies of ``core_clk`` counters and status, and added
263 buffers instead of 141. The ECO route needed one attempt of 17
minutes, and the stage 46 minutes.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - full-11
     - full-12
   * - ``scan_clk`` insertion at SS in shift, latest (mean)
     - 351.0 ps (313.6)
     - 347.0 ps (311.0)
   * - ``core_clk`` insertion at SS, latest
     - 346.4 ps
     - 346.3 ps
   * - ``scan_clk`` skew over every sink at SS
     - 316.9 ps
     - 316.8 ps
   * - setup, func at SS (sign-off)
     - +2.5 ps
     - +2.5 ps
   * - hold at FF, both modes (sign-off)
     - +4.1 ps
     - +4.1 ps
   * - hold buffers
     - 7,314, 2.80%
     - 7,436, 2.85%
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS

::

  PASS scan_clk_insertion_slow: 347.0 ps (mean 311.0), limit 350 ps
  FAIL scan_clk_skew_slow: 316.8 ps over 20861 sinks (30.2 to 347.0 ps), limit 80 ps
  PASS hold_buffer_area: 2.85% of 19052.2 um2 of standard cells (7436 buffers, 542.2 um2), limit 10%

``scan_clk`` insertion now meets 350 ps, 0.2 ps off the probe's 347.2 ps.
The other clock figures equal full-11's within 0.2 ps. The cross-domain
hold buffers grew from 325 to 442. Skew over every sink still misses in
``core_clk`` (316.8 ps at SS), ``noc_clk`` (82.7 ps at SS) and
``scan_clk``, for the reason given in full-11.

Sign-off
--------

``make signoff`` ran on the finished build at ba38cb7, whose hand-off
views had been committed from ``make handoff`` on the same build. It found
every flow stage up to date, wrote views equal to the committed ones and
passed every group::

  PASS  rebuilt      7 of 7 items passed, 1 s
  PASS  slack        36 of 36 items passed, 636 s
  PASS  gatesim      24 of 24 items passed, 2240 s
  PASS  routing      5 of 5 items passed, 2327 s
  SIGNOFF PASS bellowsfish: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup is +2.5 ps (func at SS) and hold +4.1 ps at FF in both modes, on
the same paths as full-11. It wrote ``runs/signoff.csv`` with
``--record``, and its figures differ from full-11's only in cell area
(19,052 um2), wire length, power (166.638 mW) and hold slack (4.076 ps). ``make signoff``
exits with an error, because ``make own-checks`` fails on skew over every
sink. ba38cb7 is release 1.1.

Not checked: the own checks' fault twins were not run on this build, and
the DRC deck ran on 140 of the die's 696 windows, as the sign-off chose
them.
