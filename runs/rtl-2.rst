rtl-2: port registers for the ready inputs and ``axi_bready``
==============================================================

Cause
-----

Two endpoints of run cts-5 came from the ports, not from the tree:

- ``cpl_ready`` fed the completion handshake of the descriptor unit
  straight into 64 ``in_flight`` registers and the window queue. Those
  registers see the clock about 300 ps after the pin, while the input has
  a minimum delay of 0, so hold repair put ten ``BUFx2`` cells on the path
  and setup after the tree stage read -58.4 ps::

    setup, hold after the tree stage (ps): -58.4, -0.7 (TNS -3.77 ns)

- ``axi_bready`` was logic of the B record queue count, the
  acknowledgement room of the egress and the skip flag, and it was the
  last failing endpoint of the global route repair::

    final | 21 | 1691 | 104 | 14 | 113 | +0.1% | -27.724 | ... | -27.7 | 1 | axi_bready

  full-4 had stopped on the same output at -16.0 ps.

Change
------

- Completions leave through a queue of two entries whose head drives
  ``cpl_valid`` and ``cpl_data``. ``cpl_ready`` reaches only the queue and
  ``cpl_taken``, and the command table releases the tag from that register
  one cycle later. A descriptor decided in that cycle sees the tag free
  through a bypass, so the ``REJECT_TAG`` rule at the pins is unchanged.
- W beats are assembled in a beat register and pushed into a queue of two
  entries whose head drives the W pins. ``axi_wready`` reaches only the
  head and the second entry's valid bit.
- ``axi_awready`` reaches only ``axi_awvalid`` and ``aw_taken``, which the
  W side counts one cycle later. AW keeps one register (below).
- ``axi_bvalid`` and ``axi_bresp`` go into a capture buffer of two entries,
  and ``axi_bready`` is a flop that is high while the buffer has room for a
  response taken in the cycle whatever is drained.
- The tree stage finds the port registers by name. The completion queue
  and the descriptor register's clock gates share the west branch from
  the ``core_clk`` root driver, and the AXI port registers get a branch
  from the ``noc_clk`` root driver. Both lists stand under
  ``[[timing.offset]]`` with their reasons.

Registers reached from each input before its first flop, counted with
Yosys on the RTL of the unit (``proc``, ``flatten``, ``techmap``, the cone
stopped at flop outputs):

.. list-table::
   :header-rows: 1

   * - input
     - before
     - after
   * - ``cpl_ready``
     - 144: ``in_flight`` (64), ``queue_done`` (64), ``commands_in_flight``,
       ``release_tag``, ``release_valid``, ``ev_completion``, ``cpl_valid``
     - 35: ``cpl_data`` (32, 9 of them constant), ``cpl_valid``,
       ``cpl_second_valid``, ``cpl_taken``
   * - ``axi_awready``
     - 4: ``axi_awvalid``, ``aw_ahead``
     - 2: ``axi_awvalid``, ``aw_taken``
   * - ``axi_wready``
     - 5: ``axi_wvalid``, ``lane_strobe``
     - 263: ``axi_wvalid``, ``w_second_valid``, ``lane_strobe``,
       ``axi_wlast``, and ``axi_wdata`` through the enable of its clock gate
   * - ``axi_bvalid``
     - 8 in the AXI master (B queue head and count, ``carried_error``) and
       the egress acknowledgement FIFO through ``ack_push``
     - 5: the capture buffer
   * - ``desc_valid``
     - 130: ``hold_data``, ``hold_valid``, ``desc_ready``
     - unchanged

``axi_wready`` now reaches more bits, but all of them are port registers
on the early branch, with a 2:1 mux or a clock gate enable in front, where
before ``axi_wdata`` was also the beat assembly register.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - before (main at 02eec30)
     - this change
   * - ``make bench`` (signoff ``lock,design,bench``)
     - pass, 18 of 18
     - pass, 18 of 18
   * - ``FIGURE blocks_per_14_cycles``
     - 3.001
     - 3.004
   * - ``make coverage``, lines and branches
     - 98.9%, 98.7% (rtl-1)
     - 98.9%, 98.8%
   * - ``make mutants``
     - 29 of 30, 18 of 20 in control logic (rtl-1)
     - 29 of 30, 17 of 20 in control logic

The survivors are the three of rtl-1 (a clock inverted at one clock gate,
the reset value of the gather's ``active`` flag and ``sector_start[40]``
inverted), and one more: the reset term of the descriptor register's
clock gate inverted, which opens the gate in every cycle. A rejected
descriptor then loses its tag to the next value on ``desc_data`` if it
waits in the holding register. It now waits only while the completion
queue holds two entries, where before it waited behind any completion on
the pins, and the survivor shows that no run rejects a descriptor while
the queue is full. The bench needs a case that
fills the completion queue with ``cpl_ready`` low, presents a descriptor
that is rejected, and releases ``cpl_ready`` some cycles later.

Two parts of the planned change failed the bench and were not kept:

- A two-entry AW queue. The ``backpressure`` run failed with ``burst 47
  (bytes 0000d7aa037a55e0 to 0000d7aa037a55ff, 2 results) was issued
  without the next result of its command``. A burst formed while the
  previous AW still waited reached the pins later, after the FIFO held
  the rest of its command, which breaks the rule that a burst is formed
  only once the previous AW has been accepted. AW therefore keeps one
  register, and an AW can be presented at most in every other cycle.
- A ``desc_ready`` whose flop does not take ``desc_valid``. Without the
  handshake it must fall after every cycle in which it was high, so an
  idle slice offers it only in every other cycle. The ``model_cases`` run
  then read the late duplicate in the admission cycle 2 times in 24
  attempts against the 3 it requires (3 before the change). ``desc_ready``
  therefore keeps its term of the handshake, and ``desc_valid`` reaches the
  holding register, its valid bit and the ``desc_ready`` flop, as before.

Synthesis of the first version of this change merged two new registers
into others of the same value (the rejection flags of the completion
queue into ``cpl_data[11]`` and its second entry) and dropped the unread
bit 0 of the captured ``axi_bresp``. The RTL now keeps one register for
each value there, as rtl-1 asks, and the bench passed again on it.

Not run
-------

``make place NUM_CORES=2`` synthesised the design, and the floorplan step
synthesised it again on the final RTL, which had become newer, without
the scan swap that only the project's synth target runs. Global placement
was still in its routability iterations (the 14th) after 17 minutes and
was stopped, so there are no placed figures.

On that floorplan database the tap sections of the tree stage's
preparation, run alone, found ``desc_ready`` for the west output tap, 33
registers and the descriptor register's clock gate for the west branch,
and 16 registers and the W head's clock gate for the south branch, and
every west and south output came from a register. The first try stopped
on the timer's names of bits, which carry escaped brackets, so the
registers are now looked up by the database's own names.

Worst setup slack of the port paths on the floorplan databases, with
ideal clocks and no wires (``find_timing_paths`` from or to the ports,
worst over the loaded corners). Before is a floorplan database of commit
6773ecd, whose RTL is that of main. The after database has no scan
flops, so its setup times are those of the plain flops. These figures
show only the logic at the ports, not the hold buffers that the tree
brings.

.. list-table::
   :header-rows: 1

   * - port
     - before (ps)
     - after (ps)
   * - ``cpl_ready``
     - +145.8 (``commands_in_flight``)
     - +219.9 (``cpl_data``)
   * - ``axi_awready``
     - +231.3 (``aw_ahead``)
     - +401.6 (``axi_awvalid``)
   * - ``axi_wready``
     - +352.6 (``lane_strobe``)
     - +268.9 (``lane_strobe``)
   * - ``axi_bvalid``
     - +157.3 (egress ``ack_entry``)
     - +288.0 (``b_capture_count``)
   * - ``axi_bready``
     - +134.8
     - +367.1
   * - ``cpl_data``
     - +261.2
     - +375.2
   * - ``desc_valid``
     - +390.0 (``hold_valid``)
     - +396.8 (clock gate of ``hold_data``)

The tree stage itself did not run on this RTL, so the setup and hold
figures of the port paths are not measured. Gate simulation, the rtl
group, the four-state reset simulation and the scan shift simulation were
not run either.
