cts-5: synthesis to the tree stage with the RTL of rtl-1
========================================================

A clean clone of commit 6773ecd ran ``make cts`` on 6 threads, then the
flow's global route stage: the RTL and ``-nofsm`` synthesis of rtl-1,
the 25% slew margin, the register-file grid, the scan port buffers and
the clock gate clusters of full-4 (ten within 40 um). Synthesis to the
end of the tree stage took 1 hour 24 minutes.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - cts-4 (full-3's placement and netlist)
     - this run
   * - buffers from slew repair at placement
     - 37 in 18 nets (full-4)
     - 255 in 117 nets
   * - setup after placement repair (ps)
     - +0.05 (full-4)
     - -3.1
   * - setup after the tree's setup pass (ps)
     - +0.05
     - -26.7 (``desc_ready`` register)
   * - hold buffers, first and second pass
     - 1,155 and 2,070
     - 5,176 and 118
   * - setup, hold after the tree stage (ps)
     - -4.3, +1.8
     - -58.4, -0.7 (TNS -3.77 ns)
   * - scan flops in the chains
     - 19,732
     - 19,727

The worst path runs from ``cpl_ready`` to the descriptor's 64
``in_flight`` registers. The west inputs have a minimum delay of 0 ps
at the pin, while those registers see the clock about 300 ps later, so
hold repair puts ten ``BUFx2`` cells on the path. It did the same in
cts-4 on the path to ``commands_in_flight``, which ended at -4.3 ps, and
here the path ends at -58.4 ps.

A second tree stage on this run's placement with no slew margin at the
tree stage ended its setup pass at -26.9 ps on ``desc_ready`` as well,
so the margin at the tree stage is not the cause. A third clone built
with no slew margin at any stage placed with 42 slew buffers in 21 nets,
reached -3.1 ps after placement repair as well, and ended the tree's
setup pass at -37.3 ps on ``desc_ready``. So the slew margin is not the
cause either, and the new netlist is the remaining suspect: chiefly the
state encodings that ``-nofsm`` keeps, which change the mapping of the
logic around them.

Global routing had no overflow (26.69% of M2 to M7 used, 1.44 m of
wire). Its setup repair took the 1,979 failing endpoints to one,
``axi_bready`` at -27.7 ps (full-4: -16.0 ps on the same output), so the
tree stage's -58.4 ps did not survive it:

::

  [INFO RSZ-0094] Found 1979 endpoints with setup violations.
      final | 21 | 1691 | 104 | 14 | 113 | +0.1% | -27.724 | ... | -27.7 | 1 | axi_bready
  [INFO RSZ-0046] Found 3065 endpoints with hold violations.

The hold pass that follows was at -50.4 ps after 1,663 buffers when these
figures were taken, and its result is not recorded.

Next
----

- Put the west input registers' fan-out (``cpl_ready`` into
  ``in_flight`` and ``commands_in_flight``) on the early west branch of
  the tree, or take ``cpl_ready`` into a register first, so that its hold
  padding stops costing setup.
- Build the tree stage with and without ``-nofsm`` on the new RTL.
