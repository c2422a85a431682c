rtl-5: registered descriptor validation
=======================================

Cause
-----

The first placement of main after the port queues of rtl-2 read its worst
setup path at SS (placement parasitics, ideal clocks) from the descriptor
holding register into the completion queue head:

::

  Startpoint: u_front.u_descriptor.hold_data[1]$_DFF_P_
  Endpoint: u_front.u_descriptor.cpl_data[5]$_DFFE_PP_
     5   12.9   80.0   95.8   95.8 ^ .../hold_data[1]$_DFF_P_/QN (SDFHx3_ASAP7_75t_L)
     1    0.8   20.7   58.1  245.3 v _183562_/Y (OA211x2_ASAP7_75t_R)
     2    6.6   16.4   26.7  504.4 v place21777/Y (BUFx6f_ASAP7_75t_L)
     1    1.5   22.3  114.1  737.7 v _183584_/Y (AO21x2_ASAP7_75t_R)
     2    4.1   83.4   43.5  980.1 ^ _192872_/Y (NAND2x1_ASAP7_75t_R)
    14   15.2   97.6   64.0 1089.0 ^ place20278/Y (BUFx2_ASAP7_75t_L)
                21.8    0.0 1198.2 v .../cpl_data[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                            -309.6   slack (VIOLATED)

The tag of the held descriptor selected its ``in_flight`` bit out of 64,
the release bypass compared it with the taken tag, and the result went
through ``reject``, ``reject_now`` and ``cpl_push`` into the enable and
the data mux of the 32 head flops. The tree stage of a clean clone ended
at -11.8 ps on eight endpoints, all from a length bit (``hold_data[17]``)
into ``cpl_data``, which the length checks reach through the same
``reject``. Both ends sit on the early west branch of the tree, so only a
shorter path helps.

Change
------

- The validation result is registered. In the first cycle of a descriptor
  in the holding register the checks run as before, and an admission still
  leaves in that cycle. A rejection sets ``reject_held`` with its status
  and a flag for a tag-only rejection, and is pushed from these registers
  one cycle later at the earliest.
- A release of the held tag is seen in the validation cycle through the
  old bypass. In each later cycle it is seen through ``cpl_taken_hold``,
  the head's tag compared with the held tag and registered beside
  ``cpl_taken``. A tag-only rejection that meets such a release is
  dropped, and the descriptor is validated again in the next cycle and
  admitted. Admission needs ``!reject_held``, so a descriptor is never both
  admitted and rejected.
- The push data mux is selected by ``pick_valid``, a flop, because a
  waiting pick always goes ahead of a rejection.
- The head enable is written as ``cpl_ready & cpl_head_load |
  cpl_head_fill`` with both terms from registers.

A rejection's completion is now presented from the third cycle after the
handshake instead of the second, and ``desc_ready`` rises again one cycle
later than before after a rejection. Admission timing is unchanged.

Results
-------

``make synth NUM_CORES=2`` of main at 291f8a4 and of this change, each
timed by OpenSTA (``sta -threads 1``) on ``1_2_yosys.v`` with the flow's
``LIB_FILES`` and ``1_2_yosys.sdc``, ideal clocks and no wires, as in
rtl-3:

::

  report_checks -path_delay max -from [all_registers] \
    -to [get_cells {u_front.u_descriptor.cpl_data*}]
  report_checks -path_delay max -from [get_ports cpl_ready] \
    -to [get_cells {u_front.u_descriptor.cpl_data*}]
  report_checks -path_delay max \
    -from [get_cells {u_front.u_descriptor.hold_data*}]
  report_checks -path_delay max -to [get_cells {u_front.u_descriptor.*}]

.. list-table::
   :header-rows: 1

   * - figure after synthesis
     - before (291f8a4)
     - after
   * - worst arrival at ``cpl_data`` from a register (ps)
     - 754.2 from ``hold_data[25]``, slack +139.9
     - 583.8 from ``pick_tag[1]``, slack +310.8
   * - cells on that path
     - 15 gates, 2 buffers
     - 13 gates (one inverter), 1 buffer
   * - worst from ``hold_data`` into ``cpl_data`` (ps)
     - 754.2
     - 309.8 (5 gates, 3 buffers)
   * - worst from ``pick_tag`` into ``cpl_data`` (ps)
     - 550.7
     - 583.8
   * - worst at ``cpl_valid`` from a register (ps)
     - 639.5 from ``hold_data[25]``
     - 235.4 from the core reset synchroniser
   * - ``cpl_ready`` to ``cpl_data``, 425 ps input delay included (ps)
     - 681.9 (5 gates, 1 buffer)
     - 587.1 (2 gates, 2 buffers)
   * - worst from ``hold_data`` (ps)
     - 754.2, to ``cpl_data[11]``
     - 631.5, to ``admit_select[59]``
   * - worst from a descriptor register (ps)
     - 776.6, ``queue_head`` to ``lines_used``
     - 735.5, the same path
   * - ``reject_held`` arrival (ps)
     - (new)
     - 529.9
   * - worst slack core_clk / hclk / noc_clk (ps)
     - +80.2 / +439.8 / +4.6
     - +32.1 / +419.2 / -19.0
   * - cells, area, scan flops
     - 118,887, 36,209.8 um2, 20,596
     - 118,263, 36,139.9 um2, 20,601

The core_clk and noc_clk block figures are set by the key loader and the
AXI master, which this change does not touch, so their moves only reflect
technology mapping of a different netlist. The AXI master reads -19.0 ps
after this synthesis.

The worst path into the head now starts at ``pick_tag`` and runs through
the 64:1 lookup of ``aborted``, ``write_error`` and ``data_error`` into
the status bits. It read 550.7 ps before the change. ``pick_tag`` is not on the early branch, which costs this path the
branch offset once the tree is built. Registering that lookup with the
pick is the next step if it fails after placement.

Checks
------

Coverage and mutants ran on the RTL and testbench of this record's final
commit. ``signoff run signoff/bellowsfish.toml --only lock,design,bench``
ran on the change alone (``-j 1``) and again on the final commit
(``-j 3``).

- bench: 18 of 18 items pass, ``bench_blocks_per_14_cycles=3.004``. The
  model_cases run still meets the admission cycle:
  ``duplicate_read_at_admission: 24 attempts, 24 admitted, 0 rejected,
  duplicate read in the admission cycle 3 times and in the cycle before 21
  times``. The errors run checked 28 rejections (13 REJECT_FORMAT, 7
  REJECT_TAG, 8 REJECT_KEY).
- ``signoff run ... --only coverage -j 1``: pass, lines 98.9% and branches
  98.8% by the design's own bench.
- ``signoff run ... --only mutants -j 3``: pass in 974 s, 96.7% of all
  mutants and 90.0% in control logic, with the survivors 9, 100 and 107,
  none of them in the descriptor unit. The report names only the
  survivors, so we do not know which caught mutants, if any, fell into the
  new registers.

Not run or not covered:

- Placement, the tree stage and routing of the new netlist. The placed
  and routed slack of the head paths is not known.
- No bench case held a ``REJECT_TAG`` behind a full completion queue
  while the tag's completion is taken, in the push cycle or a wait cycle
  (``duplicate_at_tag_reuse`` admitted all 23 of its attempts). With
  ``tag_freed`` tied to 0 in a scratch copy of the RTL, the bench still
  passed 18 of 18 items. Ten rounds of ``reject_in_flight`` now do this,
  0 to 4 edges after the handshake, and with the same fault the 8 rounds
  at 1 to 4 edges fail on an unexpected ``REJECT_TAG`` (the rounds at 0
  edges pass, because the validation cycle already sees the release).
- The registers ``reject_held``, ``reject_tag_only`` and
  ``reject_held_status`` are on the core_clk tree's normal taps, and
  ``cpl_taken_hold`` falls under the ``cpl_taken*`` pattern of the early
  branch.
