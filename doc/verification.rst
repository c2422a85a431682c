Bellowsfish-ICE verification notes
==================================

The top-level testbench drives the slice from its ports alone. A transport
engine model sends beats on the north port, agents on the west port present
descriptors and take completions, an AXI slave answers on the south port,
and an AHB master and a key-port driver work the east port. Every run
compares each ciphertext byte with the reference model, checks each
completion, counter and credit, and ends with ``BENCH PASS`` or ``BENCH
FAIL``. Runs are named ``test=NAME``.

The AXI slave holds the master to the AW rule in every run. A W beat
ahead of the accepted AWs fails the run unless ``axi_awvalid`` is high and
the beats ahead are no more than that AW's length.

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
   * - ``b_capture``
     - B responses held until eight bursts wait, then answered back to
       back, in 8 rounds with SLVERR or DECERR on one 64-byte window of
       the second command. Then ``core_rst_n`` asserted 8 core cycles
       after a start point, with the held responses released 0 to 15
       ``noc_clk`` cycles after it, and
       ``noc_rst_n`` asserted before the first response of a stream and
       after each of the next eleven cycles. After every reset a command
       takes the tag again.
     - fewer than 8 held responses taken in consecutive cycles, a status
       other than ``WRITE_ERROR`` for the second command, a response not
       taken within 4,000 cycles, a reused tag that completes before its
       own bytes and responses, a wrong ciphertext byte or count
   * - ``reset_sweeps``
     - a beat without a credit in each of the first six cycles after
       ``core_rst_n`` ends; ``core_rst_n`` asserted at 8 successive core
       cycles after an ``hclk`` edge while ``DROP_TAG`` is read back to
       back; ``core_rst_n`` asserted 0 to 19 core cycles after word 0 of a
       slot 1 data key is presented, then a command on slot 1
     - a beat credited but not counted in ``DROP_TAG`` or the reverse, a
       beat from the cycle of the first credit on not taken; ``DROP_TAG``
       reading other than its count or 0, or its count 4 ``hclk`` cycles
       into the reset; slot 1 loaded by a key whose last word came before
       the reset, or empty although every word came after it, a
       ``KEY_ERRORS`` count other than the words out of sequence, a wrong
       ciphertext byte under the key that the slot reports
   * - ``backpressure`` and ``workload`` with ``+axi_order=aw_needs_w``
     - the AXI slave raises ``axi_awready`` only while ``axi_wvalid`` is
       high (in half of those cycles) or while W beats taken ahead of their
       AW are held, so that W leads AW
     - a hang (``not quiet`` or the watchdog), a wrong ciphertext byte or
       beat count, WLAST off its beat, no AW taken after its W beats
   * - ``backpressure`` and ``workload`` with ``+axi_order=w_needs_aw``
     - the AXI slave raises ``axi_wready`` only while an accepted AW still
       owes beats, and holds ``axi_awready`` 0 to 11 cycles into each AW.
       In both modes the AW order rounds at the end of ``backpressure`` run
       with the mode off, because they count the beats that leave behind a
       low ``axi_awready``
     - the same, and no W beat held back for its AW
   * - ``abort_readmit``
     - a one-sector command aborted by ``noc_rst_n`` at each of 60 core
       cycles before the point where a lone command completes, so that its
       last blocks wait in the dispatcher. The ``ABORTED`` completion is
       taken at once and the tag admitted again in the next cycle for a
       command at another address
     - a byte of the aborted command written after its completion, a new
       command that completes early or with a wrong byte, a tag not
       admitted again in the next cycle
   * - ``reject_in_flight``
     - a command waits for its last line while four descriptors of its tag
       come, each in the cycle after the previous rejection was taken, in
       6 rounds (``REJECT_TAG``, or ``REJECT_FORMAT`` for a reserved bit)
     - a second descriptor admitted over the command in flight, a
       rejection with another status, the command in flight not completing
       ``OK`` with every byte
   * - ``core_reset_aw``
     - an AW waits behind a low ``axi_awready`` from before ``core_rst_n``
       until 10 to 90 ``noc_clk`` cycles after it ends, in 8 rounds, odd
       rounds also with ``aw_needs_w``, then a command after the reset
     - the AW dropped or changed before its handshake, WLAST off its beat,
       a byte of a dropped command written after the reset, a command
       after the reset that does not complete

With the seven runs added after ``reset_sweeps``, ``signoff run --only
coverage`` reached 99.0% of lines and 99.0% of branches, as before. Those
seven took 18.8 s of the stage's 127 s of instrumented simulation, and
``counter_saturation`` alone took 38.2 s.

Every case was seen to fail once on a copy of the RTL with a planted fault.
The faults of ``b_capture``, ``reset_sweeps`` and ``errors`` were planted
in the RTL before W was allowed to lead AW, the fault of ``backpressure``
after it:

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
- ``b_capture``, with every B response written into entry 0 of the capture
  buffer: two commands whose single error response fell on entry 1
  completed ``OK`` instead of ``WRITE_ERROR``. With the core side reading
  acknowledgements outside ``CORE_RUN``: after ``noc_rst_n`` one cycle
  into a B stream the egress never left its clear (``STATUS.EGRESS_RESET``
  stayed 1) and the command did not complete. The stream before the first
  response passed, so only the cycle-by-cycle sweep found it.
- ``reset_sweeps``, with the ``hclk`` copy of ``DROP_TAG`` held while the
  egress is in reset: ``DROP_TAG`` still read its old count 4 ``hclk``
  cycles into ``core_rst_n`` at every offset.
- The ``aw_needs_w`` runs, with the AXI master of the RTL before W was
  allowed to lead AW (W started only after the registered AW handshake):
  ``backpressure`` stopped at ``not quiet after 20000 cycles`` and
  ``workload`` at the watchdog. ``core_reset_aw`` failed on it as well. The
  ``w_needs_aw`` runs find no fault there, because that W never leads AW,
  and stop only on ``readies held by axi_order 0``.
- ``abort_readmit``, with the egress keeping a result in the
  ``noc_abort`` cycle (the RTL before that fix): a probe in the copy saw
  results of the aborted tag kept in that cycle in 3 of the 60 rounds, and
  the run failed on ``byte 000070382eb3d9c0 written after the completion of
  command 222``. A first version of the run, which aborted at the first AW
  while most blocks of the command still waited, passed on that RTL,
  because the completion then waited for blocks issued after the clear and
  came after the late write and its acknowledgement.
- ``reject_in_flight``, with every taken completion releasing its tag,
  rejections included: the second descriptor of each round was admitted
  over the command in flight, and its bursts fell ``outside every command
  buffer``.
- ``core_reset_aw``, with ``axi_awvalid`` cleared once the FIFO clear
  reaches the read side: ``AW changed or dropped before awready``, and the
  AW no longer waiting after the reset.

The design's assertions are held off in every run until each reset pin
has passed its synchroniser, because the synchronised resets start random
as well. Without the hold, ``random_start`` on seeds 4 to 11 stopped at
the first edge in 4 of 8 runs, on ``request_queue_bounded``, ``key_reads_per_block``,
``credit_within_five_cycles`` or ``staged_request_at_head``.

With the reset term removed from the clock-gate wrapper, ``random_start``
still passes. No register behind a clock gate has a reset in the RTL, so
the term changes no register, and the failing case of review finding R9
cannot arise in this RTL.

The sign-off mutant that inverts the reset term of the holding register's
gate (``enable | reset`` in ``u_front.u_descriptor.u_hold_gate``, number
109 in the current draw) is not of that kind. The gate then opens in every
cycle out of reset, and the holding register follows ``desc_data``. The
descriptor is decided in the cycle after its handshake, so the change shows
only while a rejection waits for a full completion queue, which no run did
before. The rejection rounds of ``errors`` now catch it. ``signoff run
--only mutants`` on this bench reports 29 of 30 caught in the whole draw
and 18 of 20 in control logic, with 109 caught by ``errors``. A run on
the branch of the port change, before these cases, caught 17 of 20.
``signoff run --only coverage`` on the same bench reaches 99.0% of lines
and 99.0% of branches, and 98.9% and 98.8% from the twelve runs alone.
The other survivors, 9, 100 and 107, are discussed under Surviving
mutants below.

Cases added to the first twelve runs
------------------------------------

Two short cases end runs of the design description that work the same
port, so that the bench stage runs them as well. Each run keeps every check
of its own.

- ``errors`` ends with 18 rounds in which two completions fill the
  completion queue behind a low ``cpl_ready`` and a descriptor rejected
  for its format, for a tag in flight or for a slot without keys is
  presented. ``cpl_ready`` rises 1 to 6 cycles after the handshake, and
  the descriptor driver puts random data on ``desc_data`` in every cycle
  without ``desc_valid``. A round fails on ``desc_ready`` high while the
  rejection waits, on a rejection with another tag or status, and on a
  next command on the rejected tag that does not complete. The run grows
  from 10 to 23 us of simulated time.
- ``backpressure`` ends with 12 commands behind ``axi_awready`` held low
  for 1,500 ``noc_clk`` cycles with ``axi_wready`` high. For the first six,
  ``axi_awready`` is then high for one cycle in every 22 to 61. For the
  other six it stays high. A round fails when the beats of the waiting AW
  have not all gone out by the end of the hold, on a beat beyond them, on
  AW handshakes in consecutive cycles, on no W beat presented while the
  next AW waited, and on every check of the AXI scoreboard. The run grows
  from 28 to 35 us.

With both, the twelve runs took 40 s and 42 s in two runs of ``make
bench``, where the sign-off starts to warn that the gate-level and mutant
stages slow down.

Planted faults: with the clock gate of the descriptor holding register
open in every cycle out of reset (sign-off mutant 109), ``errors`` failed on
``unexpected rejection 00000912``, a rejection that carried the random
``desc_data`` of a later cycle. With W beats held until the AW handshake,
``backpressure`` failed on ``0 of the 2 W beats of the waiting AW went out
while awready was low``.

Failing cases
-------------

``beat_after_reset`` sends a beat in the first cycle after ``core_rst_n``
ends. The interface note (section What is seen when requests meet) says
that such a beat is dropped and counted. The RTL does not take it::

  ERROR 163993 beat in the first cycle after core_rst_n ends not taken

Beats in that cycle and the next meet the core logic still held by its
reset synchroniser, so they get neither a credit nor a count. From the
third cycle on, one cycle before the first credit, a beat is taken, counted
in ``DROP_TAG`` and credited (``reset_sweeps``). Either the note or the RTL
must change. The run is in no sign-off list, because a failing run stops
the coverage and mutant stages for every run. The two runs below are left
out of the list for the same reason.

``completion_waits`` holds ``cpl_ready`` low while four commands finish, so
that two of them wait outside the completion queue, and then presents a
descriptor that is rejected for a reserved bit. The interface note
(section West) says that a waiting rejection enters the queue after the
finished commands that wait. In 5 of 8 rounds the rejection is taken
before the last of them::

  ERROR 2040447 completion 04100007 taken after the rejection of tag 11

Each completion still comes once, ``desc_ready`` stays low while the
rejection waits, and the tag is admitted again afterwards. With the
rejection's wait for the completion pick removed in a copy of the RTL, the
run also found ``desc_ready`` high with two of the four completions taken
and a hang.

``key_load_sweep`` keeps the data key of slot 2 while its tweak key
alternates between two generations, and presents a descriptor of slot 2
at each core cycle from 4 before to 47 after the ``hclk`` edge that takes
word 3 of the key. Until held descriptors are first taken, the
descriptor is offered for one cycle under the old key. Taken then, it must
run under the old key, and otherwise it is held and must run under the new
one. Every ciphertext byte matched. The interface note (section Key port) puts the
load's first cycle in the core cycle after word 3 is taken, with
``desc_ready`` low from the next. Descriptors are still taken up to 5 core
cycles after that edge::

  ERROR 3155432 descriptor of slot 2 taken 2 core cycles after the hclk edge that took word 3 of its key
  ERROR 4107724 descriptor of slot 2 taken 5 core cycles after the hclk edge that took word 3 of its key

They run under the old key and the writes wait for them, so the outcome is
safe. The note must give the delay from that edge to the load's first
cycle, or the RTL must start the load in the stated cycle. Held
descriptors were taken 40 cycles after the edge and ``key_ready`` rose at
44 or 48. With the loader reading the slot's count from the load's first
cycle in a copy of the RTL, the run failed on wrong ciphertext bytes of the
descriptor taken 4 cycles after that edge.

B capture buffer
----------------

``axi_bready`` never fell in any run. It falls only when a response waits
in the capture buffer in a cycle in which the next one could be taken,
which needs an acknowledgement FIFO that is full as ``noc_clk`` sees it.
That FIFO has 8 entries, the master keeps at most 8 bursts without a B
response, and the core side reads an entry in every ``core_clk`` cycle of
``CORE_RUN``. Only acknowledgements that the core has read but whose read
pointer ``noc_clk`` has not yet seen can lift the count above the bursts
outstanding. When ``core_rst_n`` stops the reads, the clear request stops
the noc side about six ``noc_clk`` cycles later, and from then on
acknowledgements are discarded.

``b_capture`` releases 8 held responses in consecutive cycles at 16
positions against ``core_rst_n``. A copy of the bench that also read the
FIFO count swept 160 more positions, with the responses released 0 to 15
``noc_clk`` cycles and the reset asserted 0 to 9 core cycles after a common
start. The count reached 7 of 8 at most while the noc side ran. The full
capture buffer, ``axi_bready`` low and the drain of a waiting response are
therefore not exercised, and a fault there would go unseen.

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
       (``key_reload``), beat in each of the first six cycles
       (``reset_sweeps``, and ``beat_after_reset``, which fails)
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
     - egress FIFO write to AXI (``reset_crossing``, 16 cycles), key
       transfer (``reset_sweeps``, 20 core cycles from word 0), register
       copy (``reset_sweeps``, 8 core cycles after an ``hclk`` edge), a
       stream of B responses (``b_capture``, 16 positions)
     - key port to the key loader (``reset_crossing``, 24 cycles at word 3,
       and ``key_transfer``, 32 cycles over all four words); a register
       copy is missing
     - egress FIFO read (``reset_crossing``, 16 cycles), B acknowledgement
       (``b_capture``, before the first response of a stream and 1 to 11
       cycles after it)

What is missing or partly done:

- A beat in the first cycle after ``core_rst_n`` ends is excluded by the
  engine rule. ``beat_after_reset`` sends one anyway and fails (see
  Failing case).
- On the AXI port the slice is the master, and the NoC holds no response
  after ``noc_rst_n``. The AXI slave is ready from the first cycle after
  the reset, but the first AW comes only after the FIFO clear, so no
  transfer falls in that cycle.
- Only the power-up reset acts on a random state. The later resets of
  ``random_start`` act on the state that the traffic left. The sign-off
  gate-level stage runs the twelve bench runs from random starts on the
  netlists, which we have not run here.
- The ``core_rst_n`` sweep over a key transfer ends 19 core cycles after
  word 0 is presented, shortly after word 3, so a reset late in the key
  expansion is not run. No run sweeps ``hclk_rst_n`` over a register copy.
- ``axi_bready`` low for a full capture buffer is not reached (see B
  capture buffer).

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
inverted. The rejection rounds of ``errors`` now catch it (see the
paragraph on mutant 109 above), and the group on this bench leaves 9, 100
and 107.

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
