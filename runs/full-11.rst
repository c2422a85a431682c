full-11: release run of the repaired RTL
========================================

``make signoff`` ran in a clean clone of db3e2b1, started at 03:37, with
``NUM_CORES`` = 8 and the detailed route on 14 threads. The RTL is that of
rtl-6 with every repair (AHB-Lite around ``hclk_rst_n``, LBAs past 2^48,
the egress rate) and the flow has the upper clock tree of cts-9. The routed
ECO of 8b95f3b, which runs each ECO route in a process of its own, was
pulled into the clone during placement, before the ECO stage that first
reads it. A trial of that ECO route and the mutant proofs shared the
machine during the early stages. The build to GDS took 3 hours 24
minutes.

.. image:: full-11.png

The routed block: registers coloured by unit, other cells and fill light
grey, macros grey with their pin edge in black.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - elapsed
     - result
   * - synthesis and floorplan
     - 5 min
     - 
   * - global placement
     - 26 min
     - 
   * - placement repair and detailed placement
     - 10 min
     - 38,889 um2 at 59% after detailed placement
   * - tree stage
     - 26 min
     - setup -1.8 ps, TNS -12.5 ps, hold +1.8 ps after its repair
   * - global route and repair
     - 41 min
     - no overflow, 1,328,900 um; the repair's last line reads -9.2 ps
       with its 40 ps setup margin
   * - detailed route
     - 43 min, 23.8 GB
     - 0 violations after 8 iterations; setup -24.4 ps, hold -6.1 ps
   * - routed ECO
     - 43 min
     - setup +2.5 ps, hold +4.1 ps at FF (below)
   * - fill, final report, GDS
     - 9 min
     - 
   * - hand-off views
     - 6 min
     - both Liberty files and the shift SDC changed, LEF, func SDC and
       pin orders equal to full-9's

Routed ECO
----------

::

  [INFO FLW-0930] Routed timing before the ECO: setup -24.4 ps, hold -6.1 ps.
  [INFO FLW-0931] 45 cells swapped to another Vt. Setup 2.5 ps, hold -6.1 ps.
  [INFO FLW-0960] Hold on the routed parasitics after the hold pass: 5.0 ps.
  [INFO FLW-0936] 141 hold buffers (10.3 um2), 2748 nets to route again, 2452 of them for neighbouring cells.
  [INFO FLW-0937] 135396 routed nets copied from 1 attempts at the ECO route.
  [INFO FLW-0945] Routed timing after the hold buffers: setup 2.5 ps.
  [INFO FLW-0944] 0 hold endpoints under 2 ps at FF, 0 cells to a slower Vt, 0 endpoints left under it. Hold 4.1 ps.

This is the first release run whose ECO route runs as a process of its
own on the placed database. Its one attempt ended with 0 violations after
5 iterations in 16 minutes, and no net needed the DRT-1231 restart that
stalled full-10. The hold pass cost no setup this time, so the Vt steps
after it had nothing to mend. The retry after DRT-1231 was not needed and
stays unexercised on a real build.

Clock tree
----------

The own clock report on the final database, with the parasitics of the
final SPEF:

.. list-table::
   :header-rows: 1

   * - clock, mode
     - latest at SS (mean)
     - skew over every sink at SS
     - at FF (latest, skew)
     - sinks off the offset list at SS
   * - ``core_clk``, func
     - 346.4 ps (309.1)
     - 316.9 ps
     - 243.8 ps, 226.0 ps
     - 268.8 to 346.4 ps (77.6 ps)
   * - ``hclk``, func
     - 313.4 ps (308.9)
     - 9.4 ps
     - 204.9 ps, 9.7 ps
     - no offset registers
   * - ``noc_clk``, func
     - 196.3 ps (175.6)
     - 82.7 ps
     - 130.7 ps, 59.6 ps
     - 158.2 to 196.3 ps (38.1 ps)
   * - ``scan_clk``, shift
     - 351.0 ps (313.6)
     - 316.9 ps
     - 245.6 ps, 226.0 ps
     - 273.4 to 351.0 ps (77.6 ps)

::

  PASS core_clk_insertion_slow: 346.4 ps (mean 309.1), limit 350 ps
  FAIL core_clk_skew_slow: 316.9 ps over 18868 sinks (29.5 to 346.4 ps), limit 80 ps
  INFO core_clk at slow: 18704 sinks off the offset list from 268.8 to 346.4 ps, 164 offset register(s) from 29.5 to 250.3 ps
  FAIL noc_clk_skew_slow: 82.7 ps over 1670 sinks (113.6 to 196.3 ps), limit 80 ps
  FAIL scan_clk_insertion_slow: 351.0 ps (mean 313.6), limit 350 ps

``core_clk`` meets 350 ps at SS on a final database for the first time,
37.3 ps earlier than full-9 (383.7 ps). ``scan_clk`` in shift enters
through the root clock mux, 4.6 ps behind ``core_clk`` at the same latest
register, and misses by 1.0 ps. Skew over every sink misses 80 ps in
``core_clk``, ``noc_clk`` at SS and ``scan_clk``. The earliest sink is the
``rsp_credit`` register on the root net (29.5 ps), which the credit
output's budget needs, and the port registers of the offset list sit on
early taps for the same reason. The other sinks span 77.6 ps in
``core_clk`` and 38.1 ps in ``noc_clk``. Full-10 derives why no tree of
this block meets 80 ps over every sink while the latest sink lies beyond
about 241 ps.

The 4.6 ps by which ``scan_clk`` trails ``core_clk`` lie before the root
mux. The ``scan_clk`` port drives the mux and the ``scan_root`` buffer
(BUFx12f) of the branches to the ``hclk`` and ``noc_clk`` muxes, 3.49 fF
in all, so its driving cell takes 7.9 ps where ``core_clk`` takes 2.3 ps
into 1.01 fF. A timing probe on the final database, outside the flow,
swapped ``scan_root`` for smaller buffers and read the latest register of
each domain in shift mode at SS:

.. list-table::
   :header-rows: 1

   * - ``scan_root``
     - ``core_clk`` tree
     - ``hclk`` tree
     - ``noc_clk`` tree
     - worst hold in shift
   * - BUFx12f (as built)
     - 351.0 ps
     - 318.9 ps
     - 333.5 ps
     - +4.1 ps
   * - BUFx8
     - 347.2 ps
     - 327.4 ps
     - 342.1 ps
     - -0.3 ps
   * - BUFx6f
     - 348.1 ps
     - 325.2 ps
     - 339.9 ps
     - not read
   * - BUFx4f
     - 347.6 ps
     - 335.8 ps
     - 350.6 ps
     - not read

The probe reads the flow's final SPEF. As built it gives the sign-off's
worst hold in shift (+4.1 ps, into the residue memory) and the own
report's 351.0 ps. A smaller root buffer meets 350 ps, but it moves the ``hclk`` registers
later against the ``core_clk`` ones in shift mode, and the status copies
from ``core_clk`` into ``hclk`` (``u_ahb_registers.status_data_keys[4]``)
then miss hold by 0.3 ps. The routed ECO's hold pass times the shift
paths as well, because the repair constraints of the routed database
carry ``scan_clk`` on every tree, so full-12 makes the swap there, ahead
of that pass. The probe scripts are ``full-11-scan-root-arrivals.tcl`` (run
with ``CLOCK_MODE=func``) and ``full-11-scan-root-hold.tcl``
(``CLOCK_MODE=shift``), each run through the flow's ``run`` target in
the build folder of full-11.

The worst clock pin slew at SS is 64.5 ps at a register
(``u_front.u_descriptor.admit_lba[14]``, 40 sink pins over 60 ps) and
67.2 ps over every ``core_clk`` tree pin. At FF the sink pins meet 60 ps
(43.2 ps).

Sign-off
--------

The first ``signoff run`` came at the end of ``make signoff`` on the
finished build, with the views of full-9 still committed. It failed only
in ``rebuilt``, on the two Liberty files and the shift SDC, and passed the
28 other groups. We committed the new views and the pending rows
(3717331) and ran ``make signoff`` again in the same build from 19:57 to
20:45. It found every flow stage up to date except the GDS merge, wrote
views equal to the committed ones and passed every group::

  PASS  rebuilt      7 of 7 items passed, 1 s
  PASS  slack        36 of 36 items passed, 609 s
  PASS  drc          3 of 3 items passed, 1962 s
  PASS  ir           2 of 2 items passed, 2074 s
  PASS  mutants      2 of 2 items passed, 2215 s
  PASS  gatesim      24 of 24 items passed, 2399 s
  SIGNOFF PASS bellowsfish: 29 passed; not applicable: frozen, antenna, levels, faults, record

The slack group reads setup +2.5 ps in func at SS (``u_axi_master``'s
``held_addr[7]`` into ``open_first_beat[47]``) and hold +4.1 ps at FF in
both modes (``u_descriptor``'s ``admit_address[46]`` into the residue
memory), the flow's own figures. Hold at SS is +19.9 ps in both modes.
Static IR drop is 1.93% on VDD and 2.27% on VSS. Coverage is 98.9% of
lines and 98.8% of branches by the twelve bench runs, and the mutants
group catches 29 of 30 and 18 of 20 in control logic, with survivors 9,
102 and 109. The rtl group notes that 11 of its 65,950 compare points
(``u_axi_master.entry_meta_error`` and 10 more) rest on 20,000 random
cycles and not on a
proof. ``runs/signoff.csv`` was written by the first run with
``--record``, and the second run's figures are equal.

``make signoff`` exits with an error, because ``make own-checks`` fails on
the clock checks above.

Own checks
----------

Every other own check passed on the final database: the floorplan check,
hold buffers (7,314 buffers, 533.3 um2, 2.80% of 19,043.4 um2, each on a
timed hold path), the SLVT share (9.35% of 132,512 cells), scan shift
through the 10 chains of 20,833 flops, and the four-state reset run
(11 outputs known before their reset ends).

.. list-table::
   :header-rows: 1

   * - figure
     - full-9 (release 1.0)
     - full-11
   * - setup, func at SS
     - +3.8 ps
     - +2.5 ps
   * - hold at FF, both modes
     - +2.9 ps
     - +4.1 ps
   * - ``core_clk`` insertion at SS, latest
     - 383.7 ps
     - 346.4 ps
   * - ``scan_clk`` insertion at SS in shift, latest
     - 388.3 ps
     - 351.0 ps
   * - ``core_clk`` skew at SS over every sink
     - not measured (73.6 ps without the offset registers)
     - 316.9 ps (77.6 ps without them)
   * - hold buffers
     - 9,091, 3.43%
     - 7,314, 2.80%
   * - SLVT share
     - 11.63% of 135,193 cells
     - 9.35% of 132,512 cells
   * - power at TT, workload run
     - 183.2 mW
     - 166.6 mW
   * - routed wire length
     - 1,080,780 um
     - 1,093,310 um
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS

Not checked: the own checks' fault twins were not run on this build, and
the DRC deck ran on 140 of the die's 696 windows, as the sign-off chose
them.
