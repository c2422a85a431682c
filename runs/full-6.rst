full-6: release run of the registered validation and the new global route
==========================================================================

A clean clone of main (86cab95) was started with ``make signoff`` on the
default 8 threads, routing on 14. The global-route change of grt-1
(a999da3, ``flow/grt_layers.tcl``) was pulled into the clone during
global placement, before the stage that reads it, so every stage from
global route on used it and no earlier stage reads it. The RTL is that of
rtl-5, with the descriptor's validation registered.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup at SS, func
     - hold
     - notes
   * - synthesis and floorplan
     - 7 min
     - not judged
     - not judged
     - 36,140 um2 after synthesis
   * - global placement
     - 31 min
     - not read
     - not judged
     - 47 min in full-5
   * - placement repair and legalisation
     - 9 min
     - core_clk -4.4 ps, hclk +6.2 ps, noc_clk +14.9 ps, TNS -0.013 ns
     - not judged
     - 38,669 um2 of instances, 58% of the core
   * - tree stage
     - 28 min
     - -0.52 ps, TNS -0.71 ps
     - +4.20 ps
     - 64 min in full-5
   * - global route and its repair
     - 44 min
     - -13.0 ps, TNS -0.025 ns (own probe after the stage)
     - +5.0 ps
     - no overflow after 3 extra iterations, 20.3% of M2 to M7 used

Placement and tree stage
------------------------

The worst placement path is the key loader's ``schedule_word`` (-4.4 ps).
The descriptor's validation paths, which led full-5 at -11.8 ps after
the tree, no longer appear among the failing endpoints. After the tree
stage the whole design fails setup by 0.52 ps in total of 0.71 ps::

  [INFO FLW-0927] 916 clock gates on the register tree, 958 leaf buffers left without registers.
  [INFO FLW-0941] Scan chains in tree order: 2287 steps change leaf, 170 meet a clock over 5 ps later, 71910 um from QN to SI.
  worst slack max -0.52
  worst slack min 4.20
  tns max -0.71

Own checks on the tree-stage database (placement parasitics):

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - FF
   * - core_clk latest, skew (ps)
     - 396.5, 91.8
     - 275.5, 68.4
   * - hclk latest, skew (ps)
     - 322.8, 12.4
     - 207.9, 8.6
   * - noc_clk latest, skew (ps)
     - 220.5, 50.7
     - 169.6, 39.4
   * - scan_clk in shift, latest, skew (ps)
     - 401.3, 91.8
     - 284.7, 68.4
   * - hold buffers
     - 8,441 buffers, 615.4 um2, 3.20% of 19,258.3 um2
     -
   * - SLVT share
     - 8.96% of 134,352 cells
     -

Hold buffers by cause: port 337.1 um2 (4,623), macro 176.5 um2 (2,421),
same domain 94.9 um2 (1,302), scan 6.0 um2 (82), cross-domain 0.9 um2
(13). ``rsp_credit`` has +33.6 ps at the tree stage.

Global route
------------

The repair after global routing took 2,013 s, with a setup margin of
40 ps::

      final |       0 |    3474 |      106 |     15 |    97 |    +0.1% |   -0.208 |  -181680.5 |       -0.2 |    965 | u_crypto.u_tweak_sequencer.g_request\[2\].lba\[47\]$_DFF_P_/D
  [INFO RSZ-0032] Inserted 649 hold buffers.

Our probe of the written database (global-route parasitics) reads
setup -13.0 ps (round unit 2's ``issue_valid`` into ``state_a``), TNS
-0.025 ns, and hold +5.0 ps. 80 nets still have a detour of more than
twice their bounding box (5.4 mm in all).

Detailed route with the double-width clock rule
-----------------------------------------------

The first detailed route fell from 51,278 markers after iteration 0
(full-4: 54,626) to 452 after iteration 4 and then stayed between 348 and
450 until it was stopped in iteration 19, 78 minutes in. Nearly all of
the markers were on M5 and of one kind::

  [INFO DRT-0199]   Number of violations = 378.
  Viol/Layer          M5
  Metal Spacing        6
  Rect Only          372

Its memory peaked at 27.1 GB, against 47.8 GB in full-4.

M4 to M7 allow rectangles only, and their width tables (0.024, 0.12,
0.216 um and up on M5, 0.032, 0.16 um and up on M6 and M7) do not hold the
double width that the tree stage gave 1,377 upper clock nets (cts-6). The
via at the end of a 0.048 um M5 wire has an enclosure of another width,
so the union of the two is not a rectangle, and no route of that width
can avoid it. The rule came in with cts-6, and full-5 stopped at global
route, so no detailed route had met it before.

The flow now gives those nets double spacing only (``flow/cts_finish.tcl``).
So that this run could go on without a new tree stage, the same change was
made on its global-route database by a short script of its own, which
sets the rule's width on M5, M6 and M7 back to each layer's own width and
keeps the spacing::

  before M5 width 48 spacing 48
  after  M5 width 24 spacing 48
  before M6 width 64 spacing 64
  after  M6 width 32 spacing 64
  before M7 width 64 spacing 64
  after  M7 width 32 spacing 64
  nets with the rule: 1377

The global route had reserved the wider tracks, so the guides hold the
narrower wires. A clean rebuild from this commit differs from this run
only in the global route's capacity for those nets. Detailed routing then
started again from the patched database.

Detailed route with double spacing only
---------------------------------------

The second detailed route, from the patched database, ended clean in
58 minutes on 14 threads, with a peak of 23.5 GB::

  48387. 7987. 5911. 280. 25. 10. 9. 9. 0.    (markers after iterations 0 to 8)
  Total wire length = 1080099 um.
  Total number of vias = 1463761.

Full-4 took 2 h 15 min and 47.8 GB for its detailed route. We did not
separate the shares of the new global-route adjustment and of the lighter
clock rule in that.

Routed ECO
----------

The Vt-swap ECO before fill read the routed database with its own
extraction::

  [INFO FLW-0930] Routed timing before the ECO: setup -36.8 ps, hold -15.8 ps.
  [INFO FLW-0931] 26 cells swapped to another Vt. Setup -3.5 ps, hold -15.8 ps.

The worst setup paths before the ECO run from the gather's
``buffer_count`` into its ``buffer`` bits (-36.8 ps), against -13.0 ps at
global route, so the routed wires read 24 ps worse than the global route
here (38 ps in full-4). After the ECO the same path has -3.5 ps. The hold
misses at FF run from the descriptor's holding register ``hold_data``,
on the early west tap, into the admission registers behind the
validation (``table_line_count``, ``admit_lba``, ``admit_address``), at
-15.8 ps. The routed hold ECO is off (hold-1), so nothing repaired them.

Whole sign-off run
------------------

``signoff run signoff/bellowsfish.toml`` ran on the final database while
``make handoff`` was still writing the views, so its rebuilt group found
no built LEF and stopped with an error. The views were then committed
from this run. The groups read before this record was written::

  ERROR rebuilt      0 of 1 items passed, 0 s
  PASS  lvs          7 of 7 items passed, 529 s
  FAIL  electrical   11 of 14 items passed, 553 s
        fail pending/port_buffers: nothing fails under the pending row bellowsfish:electrical:port_buffers: remove the row
        fail slew/func/SS: 1 pins over; worst _137165_/B 0.3212 ns (at most 0.32)
  OPEN  slack        32 of 36 items passed, 562 s
        fail setup/func/SS: -0.003501 ns (at least 0), u_front.u_gather.buffer_count[2]$_SDFF_PP0_/QN to u_front.u_gather.buffer[80]$_DFFE_PP_/D; 2 of 44707 endpoints miss
        fail hold/func/SS: -0.006059 ns (at least 0), rsp_data[58] to u_front.u_ingress.port_data[58]$_DFF_P_/D; 48 of 44687 endpoints miss
        fail hold/func/FF: -0.0162 ns (at least 0), u_front.u_descriptor.hold_data[23]$_DFF_P_/QN to u_front.u_descriptor.table_line_count[3]$_DFF_P_/D; 73 of 44687 endpoints miss
        fail hold/shift/FF: -0.0162 ns (at least 0), ... 72 of 44714 endpoints miss
  FAIL  rtl          7 of 8 items passed, 1296 s
        fail pending/*: nothing fails under the pending row bellowsfish:rtl:*: remove the row

Lock, size, placement, structure, grid, design, bench, crossings, equiv,
coverage, parasitics, corners, macros and power passed. The proof of the
routed netlist against the RTL passed, after the register naming of
rtl-1, so the rtl and port-buffer rows are removed from the pending
list. The slew limit is missed on one pin by 1.2 ps, against 153 pins in
full-4.

Own checks on the final database (``make -k own-checks`` in the clone):

- floorplan: all checks passed;
- clocks at SS and FF in both modes: only ``core_clk_insertion_slow``
  (384.0 ps, mean 343.0 ps) and ``scan_clk_insertion_slow`` (388.6 ps)
  fail; skew is 73.1 ps at SS and 59.5 ps at FF for ``core_clk`` and
  ``scan_clk``, 44.9 ps for ``noc_clk`` and 10.2 ps for ``hclk``;
- hold buffers: 3.43% of 19,335.2 um2 (9,090 buffers, 662.7 um2);
- SLVT share: 11.19% of 135,181 cells;
- scan shift: 10 chains, 20,601 flops, each shifted through;
- four-state reset simulation: pass, 11 outputs known after reset.

Later groups::

  OPEN  clocks       14 of 16 items passed, 1621 s
        fail slew/func/TT: 149.74 ps (at most 60), u_axi_master.b_capture_read$_SDFFE_PP0P_/CLK; 24 of 20607 pins over
  PASS  sdc          23 of 23 items passed, 1622 s
  PASS  drc          3 of 3 items passed, 1761 s
        note: the deck ran on 140 of the die's 696 windows; --seed draws others
  PASS  ir           2 of 2 items passed, 1833 s
  PASS  mutants      2 of 2 items passed, 1931 s

Static IR drop reads 2.05% on VDD and 2.14% on VSS (limit 3%). The flow's
own report (``6_report``) reads 12.2% on VDD with its default sources,
which are not the sign-off's supply model. The clock slew at TT is over
60 ps on 24 pins, against 149 in full-4, and those leaves were not yet
traced.

The run ended::

  PASS  gatesim      24 of 24 items passed, 2086 s
  PASS  goals        4 of 4 items passed, 0 s
  FAIL  record       11 of 18 items passed, 0 s
  SIGNOFF FAIL bellowsfish (not signed off): 24 passed; failed: rtl, electrical, rebuilt, record; open: slack, clocks; not applicable: frozen, antenna, levels, faults

Of the four failed groups, rtl failed only on its stale pending row and
electrical on the stale port-buffer row besides its one slew pin. Both
rows are removed. rebuilt read no views, and they are now committed. The
record group compares with ``runs/signoff.csv``, which still holds
full-4's figures (setup -53.8 against -3.5 ps, wire length 1.18 against
1.08 m, power 167.6 against 183.0 mW). No ``--record`` run was made from
full-6, because it did not pass.

