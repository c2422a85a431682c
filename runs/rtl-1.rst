rtl-1: RTL change after freeze for the proof against the RTL
============================================================

Reason
------

The rtl group of full-4's whole sign-off run proves the final netlist
against the RTL with ``scan_en`` at 0, register by register. It left
3,572 of 19,762 registers, 26 outputs and 176 macro inputs unproved, with
310 RTL and 80 netlist registers unmatched (runs/full-4.rst). The same
group on that run's synthesised netlist, put in place of the final one,
gave the same result (30 outputs, 3,576 registers, 176 macro inputs; 304
and 73 unmatched), so synthesis, not the back end, made the netlist that
the proof could not pair:

- ``event_counters`` kept its ten counters in an unpacked array. Yosys
  made it a memory, merged its words into five of 32 bits, and named the
  bits of two counters after two others, so copies of them such as
  ``copy_drop_duplicate`` "differed".
- Registers that always hold the same value were merged and kept under
  one name: ``tweak_result_data`` and ``tweak_result_tag`` beside
  ``res_data`` and ``res_tag`` (dispatcher), ``drop_tag`` beside
  ``aborted`` (descriptor), ``bitmap_tag`` beside ``current_tag``
  (gather), the 32 ``axi_wstrb`` flops that carry 4 values, the top bits
  of the egress pointers beside their Gray codes, and ``ahb_hrdata[30]``
  beside bit 25 (both set by the ID register alone).
- The FSM pass re-encoded ``update_state`` (tweak sequencer, 2 to 3 bits)
  and ``noc_state`` (egress, 2 to 4 bits, one-hot), and the memory pass
  took in the read address flop of the AXI master's ``w_queue``.

Change
------

The RTL now keeps one register for each value (the other is a wire), the
counters and ``w_queue`` are packed arrays, and synthesis runs with
``-nofsm``, so state registers keep their RTL encoding. No function
changed. The seven changed modules were each proved equal to their
previous version with Yosys (``equiv_induct``, clock gates as wires,
macros cut out) in a scratch build that is not part of the project.

Results
-------

The rtl group, on the synthesised netlist in place of the final one:

.. list-table::
   :header-rows: 1

   * - netlist
     - outputs not proved
     - registers not proved
     - macro inputs not proved
     - unmatched (RTL, netlist)
   * - full-4's synthesised netlist
     - 30 of 418
     - 3,576 of 19,790
     - 176 of 2,908
     - 304, 73
   * - first round of changes
     - 0
     - 134 of 19,821
     - 16 undecided
     - 6, 10
   * - this change
     - 0
     - 0 (7 points of all kinds by random cycles)
     - 0
     - none

In the last probe the group's own items all passed (7 of 62,619 points
rest on 20,000 random cycles, which the group accepts), and the run
failed only on the pending row of the rtl group, under which nothing
failed any more. The row stays until a full run shows the pass on a
routed netlist.

``signoff run --only lock,design,bench`` passed (18 of 18 items,
3.001 blocks per 14 cycles), coverage passed (lines 98.9%, branches
98.7%), and mutants passed (96.7%, and 90.0% in control logic) with the
same survivors 9, 101 and 108. Verilator lint gave no warning. With the
new synthesised netlist in place of the final one, gate simulation passed
(24 of 24 items), crossings passed (8 of 8), and structure failed only on
the scan ports, which are tied and unread until the chains are stitched
at the tree stage. Synthesis gave 115,860 cells.

Timing before placement (ideal clocks, no wires) moved with the new
netlist: the round unit's worst slack from +24.4 to +0.1 ps, the key
loader's from +15.7 to -17.8 ps, and the block's from -59.3 to -47.6 ps
(AXI master). Neither the round unit nor the key loader changed, and
their worst paths kept their depth (44 against 48 points, and 42), so the
shift comes from technology mapping of the changed netlist. The next full
run will show whether placement repair absorbs it.

Not run on the new RTL: the flow beyond synthesis, gate simulation of a
routed netlist and the rtl group on a routed netlist.
