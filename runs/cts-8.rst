cts-8: clock pin slew on the port branches
==========================================

full-6's sign-off clocks group found 24 of 20,607 clock pins over 60 ps
at TT, in both modes, worst 149.7 ps at ``u_axi_master.b_capture_read``.
An own reading of full-6's final database with the sign-off's TT
libraries, its TT SPEF and the func constraints put every one of them on
two nets:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - clock pins
     - pin box (um)
     - register pins over 60 ps at TT
     - worst
   * - ``noc_south_net_0``
     - ``BUFx12f``
     - 37 (20 clock gate clones, the rest registers)
     - 130.9 x 38.4
     - 17
     - 149.7 ps (273.2 ps at a clock gate input)
   * - ``core_west_net_4``
     - ``BUFx12f``
     - 43
     - 16.8 x 89.1
     - 6
     - 115.5 ps
   * - ``clknet_4_1_0_core_root``
     - ``BUFx12f``
     - 6 (``desc_ready`` and 5 tree buffers)
     - 30.2 x 105.8
     - 1
     - 63.9 ps

The first two are the ends of the south and west port branches, where one
buffer at the sinks' centroid drove every port register and clock gate
of its side. ``desc_ready`` was hung on a tree net whose driver stood
101 um away.

Fix
---

``flow/cts_finish.tcl`` now cuts each port branch's sinks along the longer
side of their box into groups of at most 12 within 30 um, and gives each
group a ``BUFx12f`` at its centroid, driven by the branch. ``desc_ready``
joins the west branch with the descriptor register
(``flow/cts_prepare.tcl``), and its offset entry says so.

The cut was tried first on full-6's tree-stage database, on the two
nets, with placement parasitics at SS:

.. list-table::
   :header-rows: 1

   * - branch
     - groups
     - worst clock pin slew at SS, before / after
     - arrival at SS, before / after
   * - south
     - 5 (6, 3, 12, 11, 5)
     - 261.4 / 38.8 ps
     - 335.3 to 408.1 / 351.6 to 393.7 ps
   * - west
     - 5 (12, 12, 12, 6, 1)
     - 124.8 / 30.6 ps
     - 242.4 to 276.4 / 253.6 to 280.0 ps

The extra level moves the earliest west register 11 ps later, which
costs a few picoseconds of hold buffering on the west inputs, and the
latest south register 14 ps earlier.

The tree stage of the release run full-7 built both branches in 5 groups
and ended at -0.73 ps setup and +4.20 ps hold, as full-6 did. Its routed
clock pin slews are in full-7.
