rtl-4: findings P1 to P8 on the port queues and the dispatcher head register
============================================================================

Cause
-----

The review of the port change (rtl-2) and the dispatcher head register
(rtl-3) worked cases through the specification alone and reported eight
findings, P1 to P8. We checked each against the RTL at e87becd before
changing anything. Two were faults of the RTL, one of them in a different
place than the finding named. The rest were gaps in the specification,
where the RTL already did something safe that the documents did not state.

.. list-table::
   :header-rows: 1

   * - finding
     - in the RTL at e87becd
     - change
     - bench case it needs
   * - P1, W waits for the AW handshake
     - yes. ``w_start`` needed ``aw_ahead != 0``, counted from the
       registered AW handshake, so a slave that waits for WVALID before
       AWREADY hangs the port (probe below)
     - RTL: ``w_start`` needs only a queued W record. ``aw_taken`` and
       ``aw_ahead`` are removed. Interface and plan state that W may lead
       or follow AW, by one burst at most
     - ``test=backpressure`` and ``test=workload`` with a slave mode that
       raises ``axi_awready`` only with ``axi_wvalid`` high or W beats
       already taken, and one that raises ``axi_wready`` only after AW
   * - P2, descriptor of a slot taken as its key load starts
     - no. ``slot_in_flight`` counts the holding and admission registers
       (descriptor.sv line 592), the loader reads its registered copy only
       when ``drain_guard`` is 3, the fourth cycle of the load (key_loader.sv
       line 246), and ``key_load_waiting`` is high until the last write
       (line 298)
     - interface names the outcome (old key, the writes wait), plan and unit
       boundaries state the drain check
     - ``test=key_reload`` with a descriptor of the loaded slot at each core
       cycle from 4 before the load to the end of the writes, ciphertext
       compared under the key the interface names
   * - P3, ABORTED while blocks wait in the dispatcher
     - not as stated. ``dispatcher_idle`` includes ``head_valid``
       (dispatcher.sv line 576) and the abort waits for the last line, the
       gather's last block and ``crypto_idle`` twice, with ``drop_tag``
       held until the tag is admitted again. But a result in the one cycle
       of ``noc_abort`` was written and acknowledged, because its tag's
       ``drop_tag`` bit rises a cycle later (probe below)
     - RTL: ``result_keep`` leaves out the ``noc_abort`` cycle (egress.sv
       line 237). Interface and plan state when the completion comes and
       from when results are discarded
     - ``test=reset_noc`` with blocks of the aborted tag in the head
       register and the queue, a result in the ``noc_abort`` cycle, the
       ``ABORTED`` completion taken at once and the tag admitted again in
       the next cycle, checking that no byte of the old buffer is written
       after the completion
   * - P4, a rejection holds ``desc_ready`` behind a full completion queue
     - yes, as the finding says. ``reject_now`` waits for
       ``!cpl_second_valid & !pick_valid`` (descriptor.sv line 208), and
       ``desc_ready`` needs an empty holding register
     - interface: ``cpl_ready`` must never wait for ``desc_ready``, the
       ``cpl_ready`` row is corrected
     - ``test=backpressure`` with a rejection while ``cpl_ready`` is low and
       both queue entries are full
   * - P5, which taken completions release a tag
     - no. ``release_now = cpl_taken & !cpl_taken_reject`` (descriptor.sv
       line 343), the flag being status bit 3
     - interface and plan state that only an admitted command's completion
       frees its tag
     - ``test=errors`` with a ``REJECT_TAG`` of a tag in flight taken in its
       first cycle and a second descriptor of that tag in the next
   * - P6, order of completions that wait
     - the pick takes the lowest finished tag (descriptor.sv line 263), not
       the first to finish
     - interface: the order of waiting completions is free
     - ``test=backpressure`` with two commands finishing while ``cpl_ready``
       is low, checked against a free order
   * - P7, an AW pending when a core reset starts the clear
     - no fault. ``axi_awvalid`` is cleared only by reset or
       ``axi_awready`` (axi_master.sv line 336), ``zero_beat`` sends the
       burst's remaining beats with zero strobes and ``read_quiet`` (line
       626) waits for the AW, the W record and the B response
     - interface and plan state the outcome
     - ``test=reset_core`` with ``axi_awready`` low from before the reset
       until after it, checking that AW stays stable and WLAST lands on the
       burst's last beat
   * - P8, valids during the first ``noc_rst_n`` edges
     - as the finding says. ``reset_sync`` has two flops, so the valid flops
       clear at the third edge, the fourth when the first misses setup
     - interface states the bound. Clearing from the pin would need
       non-scan flops and an untimed path into the port registers
     - none new. The AXI slave model of the testbench already fails a run
       when either valid is high more than 4 cycles into ``noc_rst_n``, and
       ``reset_noc``, ``reset_all`` and ``reset_crossing`` pass it

P1 change
---------

A burst is committed when its AW is presented, and its W record enters the
queue in the same edge. The W side now starts the record in the next cycle,
so W can lead AW, and the burst in the AW register is the only one whose
beats can run ahead of an accepted AW. ``axi_awready`` now reaches only
``axi_awvalid``, where before it also set ``aw_taken``. The W side lost a
3-bit counter and a compare, and no new logic stands on the ``noc_clk``
paths.

To see the port paths, we synthesised the AXI master alone before and
after with Yosys and ABC on the RVT libraries at SS (``abc -D 833``, no
buffering) and read it with OpenSTA, with ideal clocks, no wires and the
input delays of the functional constraints (335 ps). The registers that
each input reaches in its cycle, and the worst slack of those paths:

.. list-table::
   :header-rows: 1

   * - input
     - before: endpoints, slack (ps)
     - after: endpoints, slack (ps)
   * - ``axi_awready``
     - 2, +385.9
     - 1, +388.3
   * - ``axi_wready``
     - 8, +233.1
     - 8, +252.4
   * - ``axi_bvalid``
     - 5, +397.5
     - 5, +398.1

The unit has 4,672 cells before and 4,593 after. Its register-to-register
paths read -1,660 ps before and -1,227 ps after, from unbuffered high-fanout
nets that the flow's repair would split, so they say nothing about the
routed design.

The south tap list of the clock tree stage and the ``[[timing.offset]]``
list of the sign-off configuration still name ``u_axi_master.aw_taken*``.
The tree stage stops when a name matches no register, so both lists must
drop that entry before this RTL goes through the flow.

We ran the testbench on scratch copies of the RTL at e87becd and at this
change, with the AXI slave model changed only in the copy: ``aw_needs_w``
raises ``axi_awready`` only while ``axi_wvalid`` is high or W beats of a
burst without AW are held, and ``w_needs_aw`` raises ``axi_wready`` only
while an accepted AW still owes beats. Seed 1 throughout.

.. list-table::
   :header-rows: 1

   * - run
     - RTL at e87becd
     - this change
   * - ``backpressure`` with ``aw_needs_w``
     - fail, ``not quiet after 20000 cycles``, 0 bytes written
     - pass, 32 completions OK
   * - ``workload`` with ``aw_needs_w``
     - fail, ``watchdog after 40.0 us``
     - pass, ``blocks_per_14_cycles 3.004``
   * - ``reset_core`` with ``aw_needs_w``
     - fail, ``watchdog after 100.0 us``
     - pass
   * - ``ready_drops`` with ``aw_needs_w``
     - fail, ``watchdog after 180.0 us``
     - pass
   * - ``backpressure`` with ``w_needs_aw``
     - pass
     - pass
   * - ``reset_noc`` and ``reset_all`` with ``aw_needs_w``
     - not run
     - pass

A first version of ``aw_needs_w`` raised ``axi_awready`` only with
``axi_wvalid`` high. A one-beat burst whose W was taken first then never
saw its AW accepted with either RTL, because that model asks for WVALID
after W has ended, which no AXI slave may do.

P3 change
---------

Every command still in flight is marked aborted in the cycle of
``noc_abort``, the first cycle after the clear, and its ``drop_tag`` bit
rises in the next. A result leaving the round units in that one cycle was
therefore written into the FIFO, sent and acknowledged under the tag,
after the command might have completed ``ABORTED`` and the tag been given
to a new command. By our count of the synchroniser stages, the clear after
a 16-cycle ``noc_rst_n`` ends about 24 core cycles after the dispatcher
stops issuing, while a block takes 28 cycles in a round unit, so results
can fall in that cycle. A probe in a scratch copy of the RTL at c232864
printed every result in the ``noc_abort`` cycle:

::

  PROBE3 result of tag 45 in the noc_abort cycle, kept 1, at 8706191
  PROBE3 result of tag 38 in the noc_abort cycle, kept 1, at 9809984

.. list-table::
   :header-rows: 1

   * - run
     - ``noc_abort`` pulses
     - results in that cycle, kept
   * - ``reset_crossing``, seed 1
     - 16
     - 8
   * - ``reset_crossing``, seed 2
     - 16
     - 4
   * - ``reset_noc``, seeds 1 and 2
     - 5 each
     - 0

Every run still passed, so no bench case re-admits an aborted tag before
the late acknowledgement returns. ``result_keep`` now leaves out that cycle.

P2 probe
--------

A scratch testbench of ``key_loader`` and ``descriptor`` alone loaded a
tweak key for slot 2 and presented one 512-byte descriptor of slot 2 at
each of 53 offsets, from 4 core cycles before the load's first cycle to 40
cycles after it, with a model of the command's lines, gather and
acknowledgements. It counts a failure for any key write while a slot 2
command is between its handshake and its completion taken, and for any
status other than OK:

::

  offset -9: descriptor taken at core cycle 514, load started PENDING at 514
  offset -8: descriptor taken at core cycle 649, load started PENDING at 614
  descriptors taken no later than the first PENDING cycle 5, after the load 48, tweak key 0 writes 54, failures 0

Five descriptors were taken up to the load's first cycle and completed
before the writes, and the other 48 were held off by ``desc_ready`` until
the writes had ended. With the loader reading the slot count from the
load's first cycle (the ``drain_guard`` term removed in a scratch copy),
the same probe counted 42 key writes while a slot 2 command was live.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - before (e87becd)
     - after
   * - ``make bench`` (signoff ``lock,design,bench``, ``-j 2``)
     - pass, 18 of 18
     - pass, 18 of 18
   * - ``FIGURE blocks_per_14_cycles``
     - 3.004
     - 3.004
   * - coverage, lines and branches
     - not run on e87becd (rtl-2: 98.9%, 98.8%)
     - pass, 98.9%, 98.8%
   * - mutants
     - not run on e87becd (rtl-2: 29 of 30, 17 of 20 in control logic)
     - pass, 29 of 30, 17 of 20 in control logic

The survivors are the four of rtl-2: a clock inverted at one clock gate,
the reset value of the gather's ``active`` flag, ``sector_start[40]``
inverted and the reset term of the descriptor register's clock gate. The
last one needs a rejection that waits while the completion queue is full,
which is the bench case of P4. The draw put no mutant into the changed
lines of the egress or the AXI master.

Not run
-------

- Synthesis, placement, the tree stage and routing of the whole design on
  this RTL, so the routed ``noc_clk`` port and read-side slacks are not
  measured. The change only removes logic there.
- The rtl and equivalence groups, gate simulation, the four-state reset
  simulation and the scan shift simulation.
- The probes were run on scratch copies outside the repository. They stand
  in for the bench cases in the table above, which the testbench does not
  have yet.
