place-2: placement after the RTL timing fixes
=============================================

The RTL of commit 2e76df9 cuts the deep paths that place-1 left (its Fix
section lists the changes). The flow and floorplan are those of place-1,
the core outline is unchanged, and the run used 8 threads. `make place`
took 33 minutes: global placement 23.9, resizing with repair 5.7 and
detailed placement 2.0.

.. image:: place-2.png

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
   * - core_clk WNS (ps)
     - -133.9
     - -20.0
   * - hclk WNS (ps)
     - -53.3
     - +22.9
   * - noc_clk WNS (ps)
     - +1.4
     - +27.5
   * - failing endpoints
     - 7,302
     - 9
   * - TNS (ns)
     - -394.9
     - -0.04
   * - synthesised cells
     - 109,917
     - 116,351
   * - placed cells (taps left out)
     -
     - 117,092
   * - flops
     - 19,349
     - 19,736
   * - cell area (um2), utilisation
     - 16,793, 57.4%
     - 16,695, 58%
   * - SLVT share of cells
     - 7.4%
     - 4.6%
   * - weighted congestion, global placement
     - 1.16
     - 1.13

The core_clk result is inside the bound of the trial (worst setup slack no
worse than -47 ps at placement), and hclk and noc_clk are met. The nine
failing endpoints:

.. code-block:: text

   u_front.u_descriptor.commands_in_flight[6]   -20.0
   u_front.u_descriptor.ev_desc_reject           -9.6
   u_crypto.g_round_unit[1] state_a[14]          -3.3
   u_front.u_gather.read_count[0]                -3.0
   u_crypto.g_round_unit[1] state_a[13]          -2.9
   u_front.u_descriptor.commands_in_flight[5]    -2.2
   u_front.u_gather.buffer[114]                  -1.0
   u_crypto.u_key_loader.schedule_word[18]       -0.2
   u_crypto.u_key_loader.schedule_word[29]       -0.2

rsp_credit
----------

With ideal clocks the credit path has 71.5 ps of slack: the credit flop's
QN (58 ps), the inverter that SDFH's inverted output needs (78 ps) and a
buffer and wire to the pin (93 ps) arrive at 229 ps against 301 ps. The
flop's clock must therefore arrive no later than about 70 ps after the
clock pin, far earlier than the 240 ps mean insertion budgeted for
core_clk. The clock tree has to give this flop an early tap beside the
pin, and it is listed under ``[[timing.offset]]`` for that reason; the post-
tree figure belongs to the next stage.

Checks
------

`signoff run --early` on this database gave SIGNOFF PARTIAL with lock,
placement (taps), sdc, constrained and exceptions passed and nothing
failed. `make check-floorplan` passed all seven checks (outline,
utilisation, macros, pins, scan flops, scan chains not yet stitched,
routing layers). Clock tree, routing, hold, DRC and the whole
sign-off run are not part of this run.

A second run from a clean clone of commit 73f3985 (the CI script, 8
threads) gave the same worst slack (-19.97 ps) and TNS (-42.5 ps), so the
flow repeats at a fixed thread count. That CI run took 41 minutes and
passed.
