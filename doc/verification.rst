Bellowsfish-ICE verification notes
==================================

The top-level testbench drives the slice from its ports alone. A transport
engine model sends beats on the north port, agents on the west port present
descriptors and take completions, an AXI slave answers on the south port,
and an AHB master and a key-port driver work the east port. Every run
compares each ciphertext byte with the reference model, checks each
completion, counter and credit, and ends with ``BENCH PASS`` or ``BENCH
FAIL``. Runs are named ``test=NAME``.

Runs beyond the first twelve
----------------------------

The sign-off bench stage takes at most twelve runs, and the design
description lists twelve. The runs below are therefore an extra bench of
the same top in the sign-off configuration. The coverage and mutant stages
of ``signoff run`` run them, but the bench and gate-level stages do not,
and a release does not count them.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - run
     - stimulus
     - fails on
   * - ``ready_drops``
     - ``cpl_ready``, ``axi_awready`` and ``axi_wready`` in segments: high
       for 1 to 3 cycles, low for 1 to 4, toggling for 2 to 9 and low for
       16 to 48. Six of seven completions wait a set 0, 1, 2, 3, 4 to 15 or
       16 to 40 cycles, and ``cpl_ready`` stays low for 600 to 1,200 cycles
       now and then, so that completions queue. B responses back to back or
       after gaps of up to 30 cycles. 48 commands in all four formats.
     - a completion taken twice, lost or changed before ``cpl_ready``, a W
       beat repeated or lost, WLAST off its beat, a wrong ciphertext byte,
       or any of the 28 wait bins not reached
   * - ``ring_full``
     - held commands without line 0 leave 304, 256 and 522 staging lines
       free, then two 256-line descriptors come in consecutive cycles, and
       the second's lines are sent as soon as it is taken
     - ``desc_ready`` high with fewer than 256 lines free, the second
       descriptor taken before the oldest held command has completed (a
       younger one completes first), a wrong ciphertext byte
   * - ``tails``
     - 27 and then 10 commands of 520 or 4,104-byte sectors with the tail
       line of every sector withheld, then a helper command with every line,
       then the tails all at once or one at a time
     - a member that writes more or less than its first sector less 24
       bytes while its tails are withheld, a helper that does not complete,
       a wrong ciphertext byte
   * - ``key_transfer``
     - the four words of a data key in consecutive ``hclk`` cycles, with
       ``hclk_rst_n`` asserted for 16 ``hclk`` cycles at each of 32 core
       cycles from before word 0 to past word 3
     - a slot key other than the one that the words taken imply, a wrong
       ``KEY_ERRORS`` count, a command in flight that does not complete
   * - ``counter_saturation``
     - beats outside a window, duplicate beats, rejected descriptors and
       key words out of sequence at once, then beats with header parity
       errors, each taken to 65,533, 65,535 and 65,541 events
     - any counter read over AHB that differs from the count sent,
       saturated at 0xFFFF (``COMPLETIONS`` wraps)
   * - ``random_start``
     - every RTL register and memory starts from a random value
       (``+verilator+rand+reset+2``), the three resets are released
       together at their minimum length, then each alone and all together
       in mid-traffic at that length
     - outputs constant at time 0, and the checks of every run

Every case was seen to fail once on a copy of the RTL with a planted fault:

- ``ready_drops``, with ``cpl_ready`` taken through a register (the
  failure of review finding C1): completions withdrawn before
  ``cpl_ready``, and a completion taken twice. With ``axi_wready`` taken
  through a register: W changed before ``wready``, WLAST on the wrong beat
  and wrong ciphertext.
- ``ring_full``, with the pending admission left out of the free-line check
  (finding C2): ``desc_ready`` high with 48 lines free, the second
  descriptor taken at once and the ciphertext of the overlapping command
  wrong.
- ``tails``, with the last full block of a sector released before its tail
  line (the gather's pairing rule removed): members wrote 0 or 504 bytes
  instead of 496 with their tails withheld.
- ``key_transfer``, without the discard of a partial key at ``hclk_rst_n``:
  the check command's ciphertext was wrong.
- ``counter_saturation``, with ``DROP_WINDOW`` wrapping instead of
  saturating: it read 0x0005 where 0xFFFF was expected.
- ``random_start``, with the reset of ``cpl_valid`` removed: ``cpl_valid``
  high during the power-up reset on the two seeds of three that started it
  at 1. From a start of zeros the lost reset is not seen, and the run fails
  only on its own check that the outputs were constant at time 0.

The design's assertions are held off in every run until each reset pin
has passed its synchroniser, because the synchronised resets start random
as well. Without the hold, ``random_start`` on seeds 4 to 11 stopped at
the first edge in 4 of 8 runs, on ``request_queue_bounded``, ``key_reads_per_block``,
``credit_within_five_cycles`` or ``staged_request_at_head``.

With the reset term removed from the clock-gate wrapper, ``random_start``
still passes. No register behind a clock gate has a reset in the RTL, so
the term changes no register, and the failing case of review finding R9
cannot arise in this RTL.

Reset requirements
------------------

Each reset is asserted at least 16 cycles of its own clock (Bellowsfish-ICE
design specification, section Minimum reset length). The table gives the
runs that perform each requirement.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - requirement
     - ``core_rst_n``
     - ``hclk_rst_n``
     - ``noc_rst_n``
   * - alone
     - ``reset_core``, ``errors``, ``random_start``
     - ``reset_hclk``, ``random_start``
     - ``reset_noc``, ``random_start``
   * - alone in mid-traffic
     - ``reset_core`` (with AXI back-pressure), ``random_start``
     - ``reset_hclk`` (during a key load and AHB traffic), ``random_start``
     - ``reset_noc`` (with AXI back-pressure, every tag parked),
       ``random_start``
   * - access in the first cycle after the reset
     - descriptor (``reset_core``), key word held through the reset
       (``key_reload``); a beat in that cycle is missing
     - AHB read and write, key word (``reset_hclk``)
     - none exists on a master port with nothing outstanding (see below)
   * - minimum length, alone
     - ``errors``, ``reset_crossing``, ``counter_saturation``,
       ``random_start``
     - ``reset_hclk``, ``reset_crossing``, ``key_transfer``,
       ``random_start``
     - ``reset_noc``, ``reset_crossing``, ``random_start``
   * - minimum length, together
     - ``reset_all``, ``random_start``
     - ``reset_all``, ``random_start``
     - ``reset_all``, ``random_start``
   * - from a random start state
     - ``random_start`` (power-up only)
     - ``random_start`` (power-up only)
     - ``random_start`` (power-up only)
   * - in each cycle of a transfer between clocks
     - egress FIFO write to AXI (``reset_crossing``, 16 cycles); a key
       transfer and a register copy are missing
     - key port to the key loader (``reset_crossing``, 24 cycles at word 3,
       and ``key_transfer``, 32 cycles over all four words); a register
       copy is missing
     - egress FIFO read (``reset_crossing``, 16 cycles); the B
       acknowledgement is missing

What is missing or partly done:

- A beat in the first cycle after ``core_rst_n`` ends is excluded by the
  engine rule, and the case where an engine sends one anyway (dropped and
  counted) is not run.
- On the AXI port the slice is the master, and the NoC holds no response
  after ``noc_rst_n``. The AXI slave is ready from the first cycle after
  the reset, but the first AW comes only after the FIFO clear, so no
  transfer falls in that cycle.
- Only the power-up reset acts on a random state. The later resets of
  ``random_start`` act on the state that the traffic left. The sign-off
  gate-level stage runs the twelve bench runs from random starts on the
  netlists, which we have not run here.
- No run sweeps ``core_rst_n`` over each cycle of a key transfer or of a
  register copy into ``hclk``, or ``noc_rst_n`` over each cycle of a B
  acknowledgement. ``reset_crossing`` places each reset at 16 consecutive
  cycles around a command's first AW, which covers the FIFO pointers and
  the clear handshake only.

Counters not taken to saturation
--------------------------------

``DROP_TAG`` saturates in ``registers``, and ``DROP_WINDOW``,
``DROP_DUPLICATE``, ``HEADER_PARITY``, ``DESC_REJECTS``, ``KEY_ERRORS``
and the wrap of ``COMPLETIONS`` in ``counter_saturation``. ``DATA_PARITY``,
``POISON`` and ``WRITE_ERRORS`` are not taken to saturation. Each of their
events is a written line or a B response, so 65,535 of them pass through
the round units at 3 blocks per 14 cycles, over 600,000 core cycles for
the lines and more for B responses that cover up to 4 results. That is
about a minute of simulation per run, which the mutant stage would repeat
for every mutant. A unit bench of the counters would reach them, and none
exists yet.

Unit testbenches
----------------

Some cases of the review and of the protocol models need a unit's inputs
set in a chosen cycle, which the pins cannot do: a bank conflict, a gather
switch in every cycle, two switches of the tweak sequencer in consecutive
cycles, or a block held in the dispatcher while the egress FIFO clears.
Four unit benches drive these through the unit's own ports, with models
of the neighbouring units in the bench. Their inputs change just after the
rising edge, as register outputs do. ``make unit-bench`` builds each with
Verilator and runs it, and CI runs it. A clean build and run of all four
took 3 minutes on two threads, almost all of it compilation, and each
simulation ran for under 0.3 s.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - bench
     - stimulus and checks
     - planted fault that fails it
   * - ``ingress_credit_tb``
     - ingress and staging. The bench plays the descriptor's tag table, a
       transport engine on two credits and the gather's bitmap requests and
       staging reads. The gather requests in every cycle with a new tag
       after each grant, reads of a beat's bank are forced 0 to 5 cycles
       after its ``rsp_valid`` for 1 to 3 cycles, and a duplicate of a full
       command's line is held across the release and admission of its tag.
       Checks: credit latency (3 cycles for a lone beat and 4 for the second
       of a pair with the gather idle, 5 cycles without a conflicting read
       and 5 cycles after the last one), a held gather request granted by
       its fifth cycle, arrivals in beat order, the gather's view of its row,
       staging data read back, drop counters
     - a credit one cycle late, plain ingress priority, a staging write that
       ignores the read of its bank, no old-beat mark at tag reuse, a gather
       read that ignores the stale flag
   * - ``gather_pick_tb``
     - gather. The bench plays the ingress (arrivals, bitmap port, staging
       reads), the tweak sequencer's ready bits one sector ahead and the
       stealing hold. 94 commands of all four formats, lines in random
       order and trickling in, every tag in turn. Checks: every block's
       bytes, marks, address, LBA and slot against its lines, a switch
       announced before its blocks, no switch to a sector start without its
       tweak, stealing pairs back to back and never while the hold is busy
     - a pick that ignores ``tweak_ready``
   * - ``tweak_switch_tb``
     - tweak sequencer. Switches in consecutive cycles (back to a row left
       with blocks in the cycle before 284 times, three in three cycles),
       tweak results within two cycles of the switch that left their row
       (212 times), requests taken late. Checks: each block's tweak in the
       cycle after it is taken, equal to its sector's tweak times alpha to
       the block's index, and each tweak request's tag, slot and LBA
     - a write-back without its alpha step, a switch read that does not wait
       for the write-back, a result not merged into the active row
   * - ``crypto_idle_tb``
     - crypto. ``egress_accepting`` falls, as in a FIFO clear, and 1 to 6
       blocks or a stealing pair are taken, so that they wait in the queue,
       the head register or the stealing hold for 150 cycles, and the egress
       FIFO is filled with its drain stopped. Checks: ``crypto_idle`` low
       in every cycle in which a taken block has not left as a result, one
       result per block at its address, no result into a full FIFO
     - ``crypto_idle`` without the head register, a data block issued
       without egress space

Each fault was planted in a copy of the RTL by ``tb/unit/plant_faults.sh``,
and each failed its bench.

What the unit benches leave out:

- The worst credit latency of 5 cycles was not reached. With two credits
  and an engine that sends on the next cycle, the gather's win never fell
  on the second beat of a back-to-back pair, and the worst was 4.
- The gather's forwarding of a residue row from its write-back buffer
  cannot be reached. Admissions are at least three cycles apart, so the
  buffer is written back by the second cycle after a switch, and the
  gather's next switch comes at the earliest in the fourth. A copy of the
  gather with the forwarding turned off passes ``gather_pick_tb``.
- ``gather_pick_tb`` grants the bitmap port at random and does not check
  the gather's share of it, which ``ingress_credit_tb`` covers from the
  ingress side.
- ``crypto_idle_tb`` loads no key and does not compare ciphertext, which
  the top-level bench does.
- The forced bank reads of ``ingress_credit_tb`` hold a bank for up to
  three consecutive cycles, which the gather itself never does, so its
  conflict cases go beyond what the slice can produce.

Surviving mutants
-----------------

``signoff run signoff/bellowsfish.toml --only mutants`` on the RTL and
benches of commit e55cec5 caught 29 of 30 mutants and 17 of 20 in control
logic, in 1,488 s on two cores, with the same survivors as on e87becd.
Three of the four survivors break
no rule of the specification that can be checked at the pins. They change
no port value in any cycle (9 and 100), or only the cycles in which blocks
leave, for which the specification states no latency (107). We built
each into a copy of the RTL by hand and ran the unit benches on it. The
fourth, 109, is the reset term of the descriptor register's clock gate
inverted, and needs a top-level case in which a rejected descriptor waits
while the completion queue is full (run record rtl-2).

.. list-table::
   :header-rows: 1
   :widths: 8 40 30 22

   * - mutant
     - change
     - outcome
     - unit bench on a copy
   * - 9
     - clock inverted at the clock gate of entry 0 of the tweak request
       queue
     - equivalent at the cycle level
     - ``tweak_switch_tb`` passes
   * - 100
     - reset value of the gather's ``active[0]`` is 1
     - equivalent
     - ``gather_pick_tb`` passes
   * - 107
     - register output of the gather's ``sector_start[40]`` inverted
     - delays tag 40
     - ``gather_pick_tb`` fails

Mutant 9. The entry's registers (tag, slot and LBA of a tweak request)
load at the falling edge inside the cycle of their enable instead of at the
rising edge that ends it. Their data and enable come from registers, so
the value is the same and appears half a cycle earlier. The entry drives
only the queue's read mux, read by the dispatcher's request register while
``request_valid`` is high, so the early value is seen only if a push
writes the valid head, that is, if the queue overflows. It never does:

- A sector push needs ``sequencer_ready``, so the queue then holds at most
  one request.
- An admission comes two cycles after its handshake. ``desc_ready`` is a
  register that needs ``tweak_queue_room`` (at most two requests) in the
  cycle before the handshake, and is low in the cycle after a handshake
  and while the holding register is full, so admissions are at least three
  cycles apart.
- Up to the admission at most one earlier admission and some sector pushes
  land, and a sector push raises the count only from one to two. The count
  is therefore at most three at the admission, and at most four entries
  are in use with its push.

Only the timing of the entry's path changes, which static timing covers.
``tweak_switch_tb`` passes on the copy. With its inputs changed at the
falling edge instead it fails, because the entry then takes the next
cycle's request, which no register in the design presents.

Mutant 100. ``active[0]`` is read only in the pick, together with
``next_present[0]``, which resets to 0. That bit is set only by an arrival
of tag 0 or when tag 0 is parked, which needs it picked first. The ingress
gives an arrival only for an admitted tag, and admits tag 0 in the cycle
in which the gather sees ``admit_valid`` for it and sets ``active[0]`` in
both designs. The arrival comes at least two cycles later. Until that
admission tag 0 can't be picked in either design, and from it on both hold
the same state.

Mutant 107. The inverted register output feeds its own hold path, so the
stored bit toggles in every cycle in which it is not written. Parked in
mid-sector, tag 40 is picked at most a cycle late. At a sector start it
can be picked before its tweak is ready, and the gather then waits on it,
because a sector's first block still needs the ready bit. Data, order,
addresses and completions are unchanged, and the specification states no
latency for blocks, so no port check can fail. The rule that it breaks is
the gather's own (Bellowsfish-ICE design specification, section Gather),
and ``gather_pick_tb`` fails on it with "switch to tag 40 at a sector
start without its tweak".
