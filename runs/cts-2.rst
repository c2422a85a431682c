cts-2: tree trials after the first full pass
============================================

Run full-1 left three misses at the tree stage: ``core_clk`` insertion
(413.5 ps latest at SS) and skew, setup on the ``desc_data`` inputs
(-117.8 ps), and ``scan_clk`` in shift mode (801 ps, 314 ps of skew). We
took each apart in short trials on a placed database of the development
build. That database comes from an RTL a few commits before the freeze
(without the last fixes in the key loader, ingress and AXI master), with
the macros still off the M4 tracks, so its figures compare trial against
trial and not against full-1.

Each insertion trial loads the placed database, runs
``flow/cts_prepare.tcl`` and the tree builder, and reads the rising clock
arrival at every register at SS with placement parasitics, without the
root driver or repair of ``flow/cts_finish.tcl`` (about four minutes on
three threads). The setup trials run the flow's whole tree stage
(``do-4_1_cts``, about 25 minutes on four threads).

``core_clk`` insertion
----------------------

The latest register path of the builder's tree showed ten levels of
buffers after the first hop, each 21 to 28 ps at SS, plus the mux, root
driver and a 58 ps hop over the 117 um from the north pin to the die
centre:

.. code-block:: text

   27.0   29.6 ^ u_core_clock_mux.u_clock_mux/Y (AO22x2_ASAP7_75t_SL)
   25.9   55.6 ^ core_root_driver/Y (BUFx12f_ASAP7_75t_SL)
   58.4  113.9 ^ clkbuf_regs_0_core_clk/Y (BUFx8_ASAP7_75t_SL)
   ... levels 0 to 7 of the builder's H-tree and a wire repeater
   46.0  393.0 ^ clkbuf_leaf_862_core_root_regs/Y (BUFx8_ASAP7_75t_SL)

We tried to cut levels, first with the builder's own clustering and then
with a tree of our own for ``core_clk``: an H of BUFx24 from the core
centre to the four quadrants, four BUFx16f branches in each, a BUFx16f
tap in each cell of an 8 x 8 grid, the ungated registers in groups of 20
on a BUFx12f leaf at their centre, and each clock gate on its tap so that
gate and leaf buffer are one level. The builder then got only the
``hclk`` and ``noc_clk`` trees (``-clk_nets``), since with ``-skip_nets``
it still buffered and delayed every net below.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - core_clk mean / min / max (ps)
   * - b0
     - the flow as in full-1
     - 393.8 / 346.3 / 447.9
   * - e1
     - b0 with sink clusters of 30 within 50 um on BUFx16f
     - 390.2 / 345.2 / 438.7
   * - e2
     - b0 with two levels of sink clustering
     - 398.2 / 346.3 / 447.9
   * - own2
     - own tree, builder told to skip it
     - 450.6 / 375.4 / 520.9 (the builder added delay buffers below it)
   * - own3
     - own tree, builder limited to the other clocks
     - 375.6 / 307.3 / 475.6
   * - own4
     - own3 with the centre driving two arms, each two quadrants
     - 372.5 / 311.8 / 465.5
   * - own5
     - own4 with ICGx5 clock gates
     - 369.5 / 311.8 / 444.5

The own tree has six levels instead of eleven, but each costs 37 to 61 ps,
because every buffer drives 30 to 130 um of wire to its loads at SS
(0.63 V). It saved 24 ps of mean arrival and nothing at the latest
register, and spread the arrivals over 133 ps instead of 102, since taps
with few and many loads differ. We kept the builder's tree. With the
builder tuned in cts-1, its clustering here and a tree of our own, three
different attempts have now missed the 350 ps limit, so ``core_clk``
insertion stays on the pending list with its figure.

West inputs
-----------

In full-1 the descriptor register's clock gates sat at the tree's mean
arrival, so ``desc_data`` (minimum input delay 0) needed about 230 ps of
hold delay at FF. The hold buffers were BUFx2 of 35 ps at SS and 10.5 ps at
FF, so every picosecond of hold cost 3.3 of setup, and 23 of them on one
input took 800 ps at SS:

.. code-block:: text

   425.0  425.0 v input external delay
    37.5  467.2 v hold47091/Y (BUFx2_ASAP7_75t_R)
   ... 22 more hold buffers and the input buffer
     0.2 1229.3 v u_front.u_descriptor.hold_data[116]$_DFF_P_/D
   291.4 1232.4   clock network delay (propagated)
   -34.6   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - trial
     - descriptor clock gates
     - setup after repair (ps), TNS (ns)
     - hold (ps)
   * - full-1 (its own database)
     - on the tree at its mean
     - -117.8, -1.74
     - +0.4
   * - dev-1
     - on the nearest tree net 100 ps before the mean
     - -34.6, -0.51
     - +3.2
   * - dev-2
     - on the nearest tree net 170 ps before the mean
     - -83.2, -0.83
     - +1.0
   * - dev-3
     - on a chain of their own from the root driver
     - -5.9, -0.013
     - +2.9

In dev-2 the only nets at that level were 77 to 137 um from the gates,
and the wire brought the registers' clock back to 283 ps. The flow now
takes dev-3, and the descriptor register is listed under
``[[timing.offset]]``. The paths that remain in dev-3 are a clock gate
enable in the gather (-5.9 ps), one round unit path (-2.0 ps) and the
west outputs (-1.7 ps).

``scan_clk``
------------

``flow/cts_finish.tcl`` now buffers ``scan_clk`` every 50 um (BUFx12f)
from its pin up the west edge and across to each root mux, reads the
domains' mean arrivals with the constraints turned to shift mode, and
delays each early branch at its mux with BUFx4 buffers. In dev-3 the
means went from 546, 564 and 360 ps (core, ``hclk``, ``noc``) to 568, 564
and 577 ps, with one buffer on the ``core_clk`` branch and ten on the
``noc_clk`` one. The insertion in shift mode is still over 350 ps, because
the longest branch is 330 um and the ``core_clk`` tree after its mux is
about 340 ps.

Not checked
-----------

The dev trials were not routed and their own checks were not run. The
next release run builds these changes from a clean checkout.
