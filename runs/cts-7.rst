cts-7: scan_clk beside core_clk, each mode balanced on its own
==============================================================

Full-4 missed the clock targets in shift mode: ``scan_clk`` reached its
latest sink at 627.3 ps and spread over 131.3 ps at SS on the routed
database (449.0 and 115.4 ps at FF), against 350 and 80 ps. This run
moves the ``scan_clk`` pin and rebuilds its distribution, and moves the
``hclk`` balancing delay in front of the ``hclk`` root mux.

Cause
-----

In full-4 ``scan_clk`` entered on the west edge and was buffered every
50 um up that edge and across to the three root muxes. The ``core_clk``
mux at the north centre was about 260 um away and the ``hclk`` mux on the
east edge about 330 um. The branches were then delayed until the three
domains' mean arrivals in shift matched, so every domain took the latest
branch plus the ``core_clk`` tree. On the dev18 tree database (a clean
clone of e1cc668 to the tree builder) the old sections give:

::

  [INFO FLW-0914] hclk root delayed by 9 buffers, mean arrival 356.0 ps.
  [INFO FLW-0920] Mean scan_clk arrival in shift before balancing: core 569.3 ps,
    hclk 557.5 ps, noc 362.2 ps.
  [INFO FLW-0922] Mean scan_clk arrival in shift after balancing: core 569.3 ps,
    hclk 578.8 ps, noc 579.0 ps.

The ``core_clk`` domain in shift was 174 ps later than in func (569.2
against 395.5 ps mean), all of it the branch from the west pin. The
``hclk`` balancing had a fault of its own. Its nine buffers sat on
``hclk_trunk``, after the root mux, so they delayed ``hclk`` in shift as
well. Behind the long ``core_clk`` branch this did no harm, but with
``scan_clk`` driving the ``core_clk`` mux directly every ``hclk`` register
would see the shift clock about 200 ps after the ``core_clk`` registers,
and the ``core_clk`` to ``hclk`` paths would fail hold in shift, since
``SDFH`` checks D whatever the value of SE.

Fix
---

- ``flow/pins.tcl`` puts ``scan_clk`` on the north edge next to
  ``core_clk`` (141.984 um, against 142.512 um for ``core_clk``). The
  ``core_clk`` mux takes ``scan_clk`` straight from its pin.
- A ``BUFx12f`` at the pin starts a branch to the ``hclk`` mux and one to
  the ``noc_clk`` mux. Each branch is an even number of ``INVx8`` cells
  spread evenly along its path, at most 50 um apart. It turns in the
  column that crosses the least macro area, which was x = 279.8 um for
  ``hclk`` and x = 93.9 um for ``noc_clk``, with no macro crossed. A
  50 um stage cost 26.5 ps at SS with ``BUFx12f`` and about 21 ps with
  ``INVx8``, which took 28 ps off the ``noc_clk`` branch.
- The ``hclk`` balancing buffers sit on the functional input (A1) of the
  ``hclk`` mux, so shift mode never sees them. They stop when the latest
  ``hclk`` register would pass 350 ps.
- In shift mode the domain whose latest register comes last is the
  reference. Each other branch gets ``BUFx4`` delays just ahead of its
  mux (B1), toward the reference's mean arrival, but never so far that
  its own latest register passes the reference's latest. A first trial
  that lined up the means alone (with buffer branches) put a ``BUFx4`` on
  the ``core_clk`` branch, because the ``noc_clk`` mean was 21.8 ps later,
  although the latest ``noc_clk`` register (458.2 ps) came 31 ps before
  the latest ``core_clk`` one. The latest ``scan_clk`` sink then moved
  from about 490 to 513.6 ps at SS for nothing.

The checks on the old pin side were updated. ``make check-floorplan``
passes on this run's placement, ``make check-floorplan-fault`` still
fails its planted database with all four names, and the check fails on
the dev18 placement with ``scan_clk is at (0.000, 111.120), not on the
north edge``.

Same tree, old and new sections
-------------------------------

Both section versions ran on the dev18 tree database with the same
``core_clk`` tree, without timing repair, and ``scripts/clock_report.tcl``
read the result with placement parasitics. For the new sections the
``scan_clk`` pin was moved to its new place first.

.. list-table::
   :header-rows: 1

   * - figure
     - old sections, west pin
     - new sections, north pin
   * - scan_clk latest, skew in shift at SS (ps)
     - 658.7, 129.7
     - 489.7, 129.7
   * - scan_clk latest, skew in shift at FF (ps)
     - 454.7, 96.9
     - 336.1, 97.0
   * - mean in shift at SS, core / hclk / noc (ps)
     - 569.2 / 582.8 / 583.7
     - 400.2 / 392.9 / 394.6
   * - mean in shift at FF, core / hclk / noc (ps)
     - 384.5 / 384.5 / 377.8
     - 265.9 / 259.3 / 263.8
   * - hclk latest in func at SS (ps)
     - 369.4
     - 343.6
   * - core_clk mean less hclk mean in func at SS (ps)
     - 38.3
     - 64.1
   * - core_clk latest, skew in func at SS (ps)
     - 485.0, 129.7
     - 485.0, 129.7

With the new sections the ``scan_clk`` skew is exactly the ``core_clk``
tree's own, and its latest sink is the ``core_clk`` tree's latest plus
4.7 ps of extra load on the pin. The other two domains lie inside the
``core_clk`` spread at SS and at FF.

The run
-------

The dev18 build was copied with its synthesis results (RTL 6773ecd,
flow e1cc668), and ``make floorplan place cts`` ran again from the
floorplan with this branch's flow on 2 threads, with probes on a third.
Placement took 61 minutes and the tree stage 91. Placement repair ended
at -7.1 ps (TNS -0.03 ns) with the new pin order, against -3.1 ps in
cts-5.

::

  [INFO FLW-0913] Mean clock arrival at SS before balancing: core_clk 392.5 ps, hclk 156.9 ps.
  [WARNING FLW-0940] hclk needs 10 balancing buffers but takes 8, so that its
    latest register stays inside 350 ps.
  [INFO FLW-0914] hclk input delayed by 8 buffers ahead of its root mux,
    mean arrival 331.4 ps, latest 344.3 ps.
  [INFO FLW-0941] scan_clk branch to the hclk root mux turns at x = 279.8 um,
    0.0 um of it over macros.
  [INFO FLW-0941] scan_clk branch to the noc root mux turns at x = 93.9 um,
    0.0 um of it over macros.
  [INFO FLW-0920] scan_clk arrival in shift before balancing, mean and latest:
    core 397.2, 442.9 ps; hclk 284.1, 297.0 ps; noc 394.8, 428.2 ps.
  [INFO FLW-0921] scan_clk branch of hclk delayed by 5 buffers.
  [INFO FLW-0922] scan_clk arrival in shift after balancing, mean and latest:
    core 397.2, 442.9 ps; hclk 392.7, 405.6 ps; noc 394.8, 428.2 ps.
  worst slack max -28.91
  worst slack min 1.70
  tns max -653.92

The setup miss is the ``desc_ready`` register again, as in cts-5, and
not a path of the clock muxes. ``make clock-report`` and ``make
clock-report-shift`` read ``4_cts.odb`` with placement parasitics. Shift
hold was read with ``constraints/shift.sdc`` and ``scan_en`` left free,
as the own clock report does, on the same parasitics. The ``core_clk``
and ``hclk`` registers were told apart by tracing each root mux's output
through the tree.

The global route look ran ``global_route`` with the flow's arguments on
``4_cts.odb``, without the pin access step and without repair, and wrote
the global route parasitics as SPEF for both corners (no overflow,
27.1% of M2 to M7 used). The own clock report read them beside the
database.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - full-3, tree stage
     - full-4, routed
     - this run, tree stage
     - this run, global route
   * - scan_clk latest, skew in shift at SS (ps)
     - 609.0, 97.8
     - 627.3, 131.3
     - 438.7, 101.8
     - 543.6, 202.5
   * - scan_clk latest, skew in shift at FF (ps)
     - 403.9, 62.0
     - 449.0, 115.4
     - 296.8, 70.8
     - 388.6, 159.4
   * - core_clk latest, skew in func at SS (ps)
     - 410.5, 73.0
     - 453.4, 131.3
     - 433.9, 101.8
     - 539.1, 202.5
   * - latest in shift at SS, core / hclk / noc (ps)
     - not read
     - not read
     - 438.7 / 401.7 / 424.1
     - 543.6 / 413.4 / 444.9
   * - mean in shift at SS, core / hclk / noc (ps)
     - not read
     - not read
     - 393.1 / 388.8 / 390.7
     - 406.4 / 400.0 / 409.6
   * - hclk latest in func at SS (ps)
     - 363.8
     - 345.4
     - 341.2
     - 347.7
   * - core_clk mean less hclk mean in func at SS (ps)
     - not read
     - not read
     - 61.2
     - 68.7
   * - shift hold, core_clk to hclk registers, SS / FF (ps)
     - not read
     - not read
     - +28.1 / +5.3
     - +28.7 / +1.5 (no repair)
   * - shift hold, hclk to core_clk registers, SS / FF (ps)
     - not read
     - not read
     - +110.3 / +40.9
     - +85.5 / +15.0 (no repair)
   * - shift hold, every path, SS / FF (ps)
     - +2.6 / +2.6 (cts-4, full-3's placement)
     - -55.0 / -35.1
     - +15.3 / +1.7
     - -72.7 / -97.5 (no repair)

Full-3 and full-4 used the old sections, and full-3's shift hold is read
from cts-4, which ran on its placement with the same sections. The
full-4 hold figures are sign-off's on the routed database.

- In every reading the ``scan_clk`` skew equals the ``core_clk`` tree's
  own, and the latest ``scan_clk`` sink is the latest ``core_clk`` sink
  plus 4.5 to 4.8 ps, the extra load on the pin. The ``hclk`` and
  ``noc_clk`` domains lie inside the ``core_clk`` spread in shift, and
  their means stay within 7 ps of the ``core_clk`` mean at SS and at FF,
  from the tree stage to global route.
- The paths between ``core_clk`` and ``hclk`` registers hold in shift at
  both corners after the tree stage's repair, and still do with global
  route parasitics. The shift hold misses at global route are paths
  inside the ``core_clk`` domain (``issue_data[103]`` scan input of round
  unit 1, the dispatcher's queue data), whose clocks came apart where the
  ``core_clk`` tree spread to 202.5 ps. The flow's global route repair,
  which was not run, would see them in shift and in func alike.
- The ``hclk`` chain stopped at 8 buffers instead of 10, so ``hclk``
  sits 61.2 ps before the ``core_clk`` mean at the tree stage. Its latest
  register reads 347.7 ps at global route, inside the limit by 2.3 ps.

Open
----

- ``scan_clk`` insertion and skew at SS, and at FF from global route on,
  miss 350 and 80 ps only where ``core_clk`` itself misses them. The
  ``core_clk`` tree is being rebuilt elsewhere, and these rows move with
  it.
- The ``noc_clk`` domain will bind next. Its branch from the north
  centre to the ``noc_clk`` mux on the south edge is 294 um, and it adds
  155 ps at SS to the ``noc_clk`` tree's own 268.7 ps, so its latest
  register in shift reads 424.1 ps at the tree stage and 444.9 ps at
  global route. Even with a ``core_clk`` tree inside 350 ps the
  ``noc_clk`` registers would then miss the limit in shift by 74 ps at
  the tree stage and 95 ps at global route. Meeting it takes a
  ``noc_clk`` tree of about 195 ps or less at SS, or a ``scan_clk`` entry
  nearer the ``noc_clk`` mux. Neither is in this run.
- With ``hclk`` held inside 350 ps, its balance to ``core_clk`` in func
  is only as good as the ``core_clk`` mean allows. A faster ``core_clk``
  tree lets the chain balance in full.

Not checked
-----------

Nothing was routed in detail, and no ``signoff run`` was made. The
global route look had no pin access step and no repair, so its hold
figures are before repair. Func timing of the tree stage was read only in
the flow's own summary. The shift hold figures come from a probe outside
the repository, on the same constraints and parasitics as the own clock
report. The hold-buffer report, the clock pin slew and the scan shift
simulation were not run on this database.
