hold-1: scan chains in tree order, routed hold buffers, repair before routing
============================================================================

Hold and closure work judged on copies of existing builds: the tree stage
of main on dev18's placement (current RTL), and full-4's routed database
(older RTL) for the routed ECO. Every OpenROAD session ran on at most 3
threads, and no whole detailed route was run.

Scan chains in tree order
-------------------------

The chains were cut from a walk through 10 um bands of the placement, so a
step from one flop to the next ignored the clock tree. On dev18's tree
15,592 of the 19,717 steps changed leaf net, and 3,047 went to a flop whose
clock arrives more than 5 ps later at SS. In full-4 the QN to SI steps took
767.7 of the 1,578.6 um2 of hold buffers and carried the worst routed hold
miss (-18.0 ps at FF).

``flow/scan_reorder.tcl`` now runs in the tree stage after the clock
balancing and before the timing repair. It walks each domain's tree from
its root clock mux and lists the registers, taking at every net the
registers and branches below it in falling order of clock arrival, so a
step leaves its leaf only for a branch that is clocked no later. Inside a
leaf the flops follow the nearest neighbour. Registers more than 75 ps
ahead of their domain's mean (the credit register and the west port
registers on early taps, 137 of them) go last in their domain. Every chain
keeps its scan ports with their port buffers, its domain and its length,
and no chain ends on a synchroniser's first stage. The chains stay inside
one domain (0 to 7 ``core_clk``, 8 ``hclk``, 9 ``noc_clk``), so none needs
a lockup latch.

::

  [INFO FLW-0942] core: 137 registers on early taps go last.
  [INFO FLW-0940] Scan chains before ordering: 15592 steps change leaf,
    3047 meet a clock over 5 ps later, 64848 um from QN to SI.
  [INFO FLW-0941] Scan chains in tree order: 2141 steps change leaf,
    133 meet a clock over 5 ps later, 81346 um from QN to SI.

Two tree stages ran on copies of dev18's build (``3_place.odb``), one with
the flow of main at 02eec30 and one with the chain order. The first had
2 threads and the second 1, because the ECO below needed the rest. The
hold buffers were counted by ``make hold-buffers`` on each ``4_cts.odb``
(placement parasitics).

.. list-table::
   :header-rows: 1

   * - tree stage
     - chains by bands (main)
     - chains in tree order
   * - endpoints failing hold at the first hold pass
     - 8,313
     - 3,251
   * - first repair, second hold pass (s)
     - 2,325, then 97 (474 endpoints)
     - 1,589, then 14 (none)
   * - stage elapsed
     - 1 h 03 min
     - 53 min
   * - hold buffers, area, share of cells
     - 18,543, 1,351.9 um2, 6.97%
     - 11,785, 859.2 um2, 4.54%
   * - of which scan
     - 8,012, 584.1 um2
     - 84, 6.1 um2
   * - macro
     - 3,821, 278.6 um2
     - 4,501, 328.1 um2
   * - port
     - 5,140, 374.8 um2
     - 5,141, 374.9 um2
   * - cross-domain
     - 376, 27.4 um2
     - 381, 27.8 um2
   * - same domain
     - 1,194, 87.0 um2
     - 1,678, 122.3 um2
   * - setup, TNS after the stage (ps, ns)
     - -56.4, -4.67
     - -52.7, -2.91
   * - hold after the stage (ps)
     - -1.3
     - -0.7
   * - standard cell area (um2)
     - 19,408.0
     - 18,923.1

A buffer that serves several causes counts under the first of scan,
macro, port, cross-domain and same domain, so the macro and same-domain
rows grow where a buffer no longer serves a scan path too. The QN to SI
distance grew by 25% (16.5 mm, about 1.4% of full-4's 1.18 m of wire).

``make scan-shift`` passed on the ordered ``4_cts.odb``: 10 chains and
19,727 flops, every chain complete with its inversions and 9,248 bits
shifted through each. Its two steps ran as the target runs them, on one
thread instead of four (``NUM_CORES`` and ``SCAN_JOBS``).

The first hold pass of both runs began with misses that are not scan
paths: registers of ``u_ahb_registers`` and ``u_crypto.u_key_loader``
from -318.2 ps, of which ``word_data[58]`` stayed worst at -243.4 ps for
most of the pass. The run without the chain order left it at -115.2 ps
after its first pass (RSZ-0064), and the stage ended at -1.3 ps. Their
paths were not read.

Routed hold ECO
---------------

Vt swaps cannot fix hold, so ``flow/route_eco.tcl`` now has a hold step
after the swaps, on the routed database before fill. It reads the child's
extracted SPEF, opens an incremental global route, runs ``repair_timing
-hold`` with a 2 ps margin (``ECO_HOLD_MARGIN``) and no setup margin,
puts buffers in front of any scan input that the resizer leaves,
legalises the new cells while every placed cell is locked, destroys the
wires of the nets that the buffers touch, closes the incremental global
route and runs ``detailed_route``.

It ran on a copy of full-4's ``5_2_route.odb``, the database that
``PRE_FILLCELL_TCL`` sees, with ``5_1_grt.sdc``, up to the detailed route
(2 threads), and the detailed route then ran alone on 3 threads:

::

  [INFO FLW-0930] Routed timing before the ECO: setup -53.8 ps, hold -18.0 ps.
  [INFO FLW-0931] 260 cells swapped to another Vt. Setup -10.3 ps, hold -18.0 ps.
  [INFO RSZ-0046] Found 375 endpoints with hold violations.
      final |  0 |  207 |  0 | +0.1% |  2.001 |  0.000 | ...
  [INFO FLW-0936] 344 hold buffers (25.1 um2), 690 nets to route again.

The database afterwards holds 344 new cells named ``holdN`` (RSZ-0032
counts 207) and 690 signal nets without wires, every other net routed.
The timing below comes from an own extraction of the routed database (the
child's SPEF, which gives exactly the sign-off figures of full-4) read in
each signed-off mode. After the ECO the 690 touched nets keep their old
parasitics or none, so those figures are estimates.

.. list-table::
   :header-rows: 1

   * - full-4 routed
     - before the ECO
     - Vt swaps and hold buffers, touched nets not routed
   * - setup, func, SS
     - -53.8 ps, 532 endpoints, TNS -6.8 ns
     - -10.3 ps, 1 endpoint
   * - hold, func, SS
     - -12.5 ps, 2 endpoints
     - none failing
   * - hold, func, FF
     - -18.0 ps, 206 endpoints
     - -5.9 ps, 5 endpoints (a staging macro's ``wd_in``)
   * - hold, shift, SS
     - -55.0 ps, 194 endpoints
     - -55.0 ps, 194 endpoints
   * - hold, shift, FF
     - -35.1 ps, 212 endpoints
     - -35.1 ps, 207 endpoints

The shift misses stay because full-4's ``5_1_grt.sdc`` predates the
shift paths of the repair constraints (cts-3), so the ECO never saw the
``noc_clk`` to ``core_clk`` synchroniser inputs in shift mode. The current
tree stage sources those constraints before it writes the SDC that global
routing and this stage read.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - memory
   * - child: extraction, SPEF, Vt swaps
     - about 9.5 min
     - 5.6 GB with the parent (sum of both processes)
   * - swaps, hold repair, legalising, incremental global route
     - 6 min 19 s with loading
     - 4.7 GB
   * - detailed route: pin access
     - 35 min 14 s (CPU 1 h 35 min)
     - 1.5 GB
   * - track assignment and data preparation
     - 2 min
     - 3.8 GB
   * - detailed route, iteration 0
     - stopped after 4 min 40 s, before its 10% mark
     - 11.5 GB and rising by about 1.5 GB a minute

The router's first iteration covers the whole die even when only 690 nets
lack wires. Its track assignment took all 1,130,488 wires again, and its
memory climbed from 3.8 to 11.5 GB before its 10% mark, where full-4's
whole route stood at 16.0 GB. It was stopped there, at the limit set for
this run. The router's symbols name two ways into a worker's nets, one
for the first iteration (``initNets_initDR``) and one for the later ones
(``initNets_searchRepair``), which fits a first iteration that starts
every worker from the guides. An incremental detailed route with this
OpenROAD therefore costs about what a whole one does, and does not stay
under the 47.8 GB of full-4's route. The hold step is in the stage but
off (``ECO_HOLD_BUFFERS = 0``) until a route of the touched nets alone is
found. The Vt swaps run as before.

Hold at global route
--------------------

Full-4's hold pass after global routing found 3,243 failing endpoints and
showed -44.362 ps on ``u_crypto.g_round_unit[1].u_round_unit.issue_data[106]``
(its SI) from iteration 160 to about 3,240, then -35.0 ps elsewhere, then
-24.4 ps on the same pin from iteration 3,330, and it ended at +5.0 ps
with 2,664 buffers. The setup and hold passes together took 5,482 s.
dev16's global route (cts-5, current RTL) did the same at -50.364 ps on
``u_crypto.u_dispatcher.g_queue[2].data[82]`` (SI) for about 2,500
iterations, until it was stopped.

Read on full-4's ``5_1_grt.odb`` with its own constraints and placement
parasitics:

- The step runs from ``g_round_unit[0].u_round_unit.issue_data[106]`` to
  the same bit of round unit 1: the bands put the issue registers of two
  round units next to each other in one chain.
- Launch is behind clone 4 of round unit 0's issue clock gate, on the
  gates' tree (``clkbuf_leaf_38_core_root``), at 383.9 ps at SS. Capture
  is behind round unit 1's own gate clone, at 330.9 ps. With global
  route parasitics the two trees moved apart (the spread of arrivals grew
  from 68 to 148 ps in cts-4), and the capture came out later.
- Setup does not bind: 600.9 ps of setup slack at the SI pin and 97.3 ps
  at the driving QN, whose only other load is the round's data path.
- The step now holds six ``BUFx2`` hold buffers in series. At roughly
  10 ps each at FF, the 49 ps that the pin needed (44.4 ps and the 5 ps
  margin) takes five or six.
- The table's WNS column shows the worst endpoint, and a pass visits each
  endpoint once. A visit there cost about 1.5 s (5,482 s for about 3,650
  visits and the setup pass), against about 0.12 s in the tree stage's
  pass, because every new buffer's nets are routed globally again for
  their parasitics. So the pin did not spin: it got too little delay on
  its visit, and the column showed it until the next pass came round.

We could not rebuild full-4's global route parasitics to see the first
visit's numbers, so the reason it fell short there is inferred from the
end state. The cause that the flow can act on is the step itself: with the
chains in tree order, every ``issue_data[106]`` takes its SI from a flop
on the same leaf net with no buffer between. In main's tree stage they
came from another clone of the same gate, from a flop behind a
whitening-key gate, and from a register leaf through two hold buffers.
The failing hold endpoints of the tree stage fell from 8,313 to 3,251.

The ordered tree-stage database then went through this branch's global
route stage on 3 threads. Pin access took 29 min and the route 7.8 min,
with no overflow, 27.17% of M2 to M7 in use and 1.459 m of wire (cts-5:
26.69%, 1.44 m). Its repair had not reached the hold pass when we stopped
it after 1 h 20 min, so the hold endpoints at global route and the stage's
time were not measured.

Margin for routed wires
-----------------------

The extracted routed wires read setup 37.8 ps worse than global route on
the same netlist (-16.0 ps after the repair at global route, -53.8 ps
routed, 532 endpoints, run full-4). The repair after global routing now
keeps a 40 ps setup margin, set for that step alone
(``do-5_1_grt: export SETUP_SLACK_MARGIN = 40``), and the tree stage keeps
0. The routed Vt swaps then take what is left. The resizer's hold pass
checks setup with the same margin, so it may leave more hold for later,
and the hold-buffer share must be read again after the next global route.

In the global route above the setup pass started from 3,773 endpoints
under the margin, worst -126.8 ps with global route parasitics (full-4:
2,544 endpoints under 0 ps). After about 31 minutes and 973 iterations
it stood at -26.0 ps, with an endpoint TNS of -9.5 ns, when it was
stopped.

Router memory
-------------

Full-4's detailed route (14 threads) by phase, from its log:

.. list-table::
   :header-rows: 1

   * - phase
     - memory after it (GB)
   * - pin access
     - 2.2 (peak 2.3)
   * - guides (1,447,225)
     - 2.7
   * - track assignment
     - 4.6
   * - data preparation
     - 4.8
   * - iteration 0 at 10%, 20%, 30%, 50%, 80%, 100%
     - 16.0, 28.7, 32.8, 34.7, 41.4, 42.5
   * - iteration 1
     - 42.9, peak 47.8
   * - iterations 4 to 8
     - 41.2 to 44.9, back to 41.3 after each batch

Guides, pin access, via-in-pin and track assignment end at 4.8 GB, so
no setting of theirs can bring the peak down. The memory belongs to the
workers of iteration 0. Their violations are counted only when a batch of
workers ends, and the count stayed at 0 at the 10% and 20% marks while the
memory reached 16.0 and 28.7 GB, so one batch holds about a quarter of the
die's workers at once, however many threads route them. The memory never
fell below 41.2 GB after iteration 0, while in iterations 4 to 8 it went
up by 3.5 GB and back to the same 41.27 GB after each batch.

- Threads: 8 threads peaked at 44.7 GB and 14 at 47.8 GB (full-2,
  full-4), about 0.5 GB a thread. The ECO's route above added 7.7 GB on
  3 threads before its 10% mark, where full-4's had added 11.2 GB on 14.
  Fewer threads cannot bring the peak near half.
- ``-droute_end_iter``: the peak comes in iteration 1 and 45.3 GB is
  reached in iteration 0, so fewer iterations change nothing.
- ``DETAILED_ROUTE_ARGS``: ``detailed_route`` has no option for the
  worker batch or the worker size.

The proposal is to run the route step with glibc's arena count bounded
(``MALLOC_ARENA_MAX=2`` in its environment). The router runs on glibc's
allocator (no tcmalloc or jemalloc in ``openroad.bin``), which gives every
thread its own arenas and keeps what a finished batch frees inside them.
The memory rising after the first batch had ended, and never falling
back, fits that. The expected effect is that the 41.2 GB held after
iteration 0 falls towards the routed design and one batch of workers;
if it is live data instead, nothing changes. It does not change the
routing, so one whole route with it settles the question.

Not checked
-----------

- The hold step of the routed ECO did not finish: its detailed route was
  stopped in iteration 0, so DRC, LVS and the routed timing of the
  touched nets were not read. Its figures above rest on the old or no
  parasitics for the 690 touched nets.
- The 40 ps setup margin at global route has not run to the end of the
  global route stage, nor to a routed database.
- The chain order was judged with the tree stage of main at 02eec30.
  Main has since changed the tree stage (scan_clk from the north pin,
  port registers tapped by name), and the order has not run with it.
- The tree-stage runs used 2 and 1 threads. Their setup and hold came from
  placement parasitics only, and the ordered chains were not taken through
  global or detailed routing.
- ``MALLOC_ARENA_MAX`` was not tried, because it needs a whole route.
