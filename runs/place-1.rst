place-1: first placement at 941 ps
==================================

The first full-size netlist (111,306 instances, 19,349 flops, 18 macros)
was taken through floorplan, the scan swap and placement at 941 ps with
setup repair after resizing. The RTL was that of commit 396d813 and the flow
that of b29e9e6, on 8 threads. `make place` took 39 minutes, of which
global placement 17.7 and resizing with repair 11.4.

.. image:: place-1.png

Grey cells are gates, coloured cells are registers by unit: ingress red,
descriptor brown, gather gold, tweak sequencer green, dispatcher lime, round
units blue, purple and cyan, key loader magenta, egress pink, AXI master
olive, registers teal. The black edge of each macro is its pin edge.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after repair
   * - core_clk WNS (ps)
     - -425.6
     - -133.9
   * - hclk WNS (ps)
     - -165.1
     - -53.3
   * - noc_clk WNS (ps)
     - -10.1
     - +1.4
   * - failing endpoints
     -
     - 7,302
   * - TNS (ns)
     -
     - -394.9

Cell area is 16,793 um2 and utilisation 57.4% of the core, 7.4% of the
cells are SLVT. `signoff run --early` on the placed database gave SIGNOFF
PARTIAL with no failed item, and `make check-floorplan` passed.

Worst paths
-----------

The repair leaves RTL depth, not placement, as the cause. All worst paths
are 20 to 25 cells deep, half of them buffers for large fanouts:

.. code-block:: text

   descriptor -> ingress        -133.9  hold_data[9] -> admit decision -> line_count_table
   descriptor -> descriptor     -123.8  hold_data[9] -> admit decision -> write_error[25]
   ingress -> ingress           -115.3  port_hdr[1] -> tag lookup, window compare -> owed[0]
   ingress -> gather            -112.1  port_hdr[1] -> ... -> landing_tag[0]
   gather -> gather             -111.9  block_index[2] -> aligner selects -> buffer[7]
   dispatcher -> round_unit2     -83.8  issue_pending -> lane entry select -> S-box -> state_a
   dispatcher -> egress          -65.9  res_tag -> drop check -> egress_space[7]
   descriptor -> ahb (hclk)      -53.3  hold_data -> slot_in_flight -> status_slots_busy
   descriptor -> key_loader      -51.4  hold_data -> slot_in_flight -> load_state

Fix
---

The admit decision and its one-hot tag enable are registered, with a
one-entry bypass into the ingress lookup so that a beat in the cycle after
the handshake still finds its command; the ingress drop credits and
arrival events move one register later; the gather's aligner selects are
precomputed; each round unit gets its own issue register; the egress free
space is computed from registered terms; the key loader registers
slot_in_flight. The result is in the next placement run.

Not checked
-----------

Clock tree, routing, hold, DRC and the whole sign-off run are not part of
this run. The `crossings` check, tried on this database, failed one item:
the FIFO clear request and acknowledge are decoded from state registers
ahead of their synchronisers and need a flop each.
