eco-1: routed timing ECO by Vt swaps, tried on full-2's routed database
=======================================================================

Run full-2 routed clean, and the sign-off timing of its GDS read setup
-179.4 ps at SS in func mode on 2,549 endpoints, mostly the gather's
256-bit line buffer. These probes looked for a repair on the routed
database that needs no second detailed route.

Parasitics
----------

The worst path, from ``u_front.u_gather.tail_next`` to
``u_front.u_gather.buffer[582]``, reads -125.4 ps with global route
parasitics on full-2's ``5_1_grt.odb`` and -179.4 ps with the extracted
SPEF of the sign-off run, read into the flow's own timer. Two of its
wires carry most of the difference: the 11-load net of ``place29305``
(145 ps to ``_138743_``) and the 40-load net of ``place21489`` (169 ps at
global route, 203 ps extracted, to ``_153773_``). Repair at global route
therefore has to aim above zero, or the routed database needs a repair
of its own.

Note that ``extract_parasitics`` alone does not give the timer its
parasitics. A first probe that skipped ``write_spef`` and ``read_spef``
read -25.3 ps, which was the timing without wires, and was discarded.

Second detailed route
---------------------

A probe inserted 20 buffers on ``u_axi_master`` scan inputs of the
routed database, legalised them, ran the incremental global route and
started ``detailed_route``. The router assigned tracks to all 638,974
vertical and 462,263 horizontal wires and began its 0th iteration over
the whole block, at 22 GB after a few minutes. It does not route only
the changed nets, so any ECO that adds or resizes cells costs a full
detailed route (3 hours 17 minutes on 8 threads in full-2). The probe was
stopped.

Vt swaps
--------

The kit's R, L and SL cells have the same footprint and the same pin
shapes (their LEFs differ only in the threshold implant layers), so a
swap leaves every route valid. ``repair_timing -setup -sequence vt_swap``
ran on full-2's ``5_2_route.odb`` with the extracted parasitics at both
corners, first alone and then as the stage ``flow/route_eco.tcl`` in the
fillcell step (``make do-5_3_fillcell`` with the hook, 3 or 4 threads).

.. list-table::
   :header-rows: 1

   * - variant
     - setup WNS at SS (ps)
     - TNS (ns)
     - Vt swaps
     - other moves
   * - before
     - -179.4
     - -118.06
     -
     -
   * - every phase, as the repair left it
     - -6.8
     - -0.116
     - 3,469
     - 4 cells sized up, 4 pin swaps
   * - every phase, sizes and pins put back (the stage)
     - -18.5
     - -0.378
     - 3,466
     - none left
   * - pin swaps skipped, sizes put back
     - -79.5
     - -16.40
     - 3,111
     - none left
   * - last-gasp phase skipped
     - -68.3
     - -11.96
     - 3,105
     - none

A cell sized up no longer fits its routes, and a pin swap leaves each
route on the other pin, so the stage records every cell's master and
every pin's net before the repair and restores them after it. Skipping
pin swaps inside the repair sent its last-gasp phase another way and
cost 60 ps, while putting back four swapped gates afterwards cost
nothing at the worst path. Hold stays at -61.1 ps: the worst hold misses
are QN to SI steps with no cell between the flops, which need buffers and
so a second detailed route, and they are repaired at global route
instead. The SLVT share after the swaps is about 10% (14,674 of about
150,000 instances, taps included).

Lost wires
----------

The stage's database then went through the flow's final step and a
whole ``signoff run`` (configuration of commit 6d66f39). LVS failed:

::

  fail opens: 8231 of 141272 nets open: desc_data[99] (hold47997/A on M1
  at 9.540 157.338 um does not reach port desc_data[99]), ...

In the stage's database 8,294 signal nets had no wire, against 109 in the
routed database before it. The resizer had deleted the wires of the nets
around the cells that it swapped. Opening and closing the global
router's incremental mode before the repair did not change that (the
stage's new guard stopped it: 8,231 routed nets left without wires). The
same 3,351 swaps, applied with ``swapMaster`` alone to the routed
database, left every wire in place.

So the repair now runs in a process of its own on the routed database
(``flow/route_eco_repair.tcl``) and writes its Vt swaps of cells whose
width did not change. The stage applies only those swaps to its own copy
of the database, checks that no routed net lost its wires, and reports
the timing on the extracted parasitics.

This two-process stage then ran on full-2's routed database
(``make do-5_3_fillcell`` with the hook, 3 threads). The repair process
wrote 3,466 swaps. The stage stopped at the first of them, on
``u_axi_master.axi_wdata[85]$_DFFE_PP_``, because the swap file held the
database's escaped names unquoted and the reader dropped the
backslashes. The file now writes each line as a Tcl list. The stage has
not run again, and it stays out of the flow (``PRE_FILLCELL_TCL`` unset)
until a run shows it with every wire kept and LVS passing.
