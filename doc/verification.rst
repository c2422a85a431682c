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
       then the tails all at once or one at a time. Then three rounds of
       one-sector commands of exactly 520 bytes, of 4,104 bytes and of both,
       admitted while the staging ring has 256 lines free (46, 6, and 23
       with 3), each without its last line, which holds the 8-byte tail. The
       next descriptor is presented for 2,000 cycles, then the tails come in
       a shuffled order, all at once in the first round and one at a time
       0 to 299 cycles apart in the others, while that descriptor is
       presented again
     - a member that writes more or less than its first sector less 24
       bytes while its tails are withheld, a helper that does not complete,
       the next descriptor of a full round taken before the tails come, a
       member or that descriptor's command not completing ``OK``, a wrong
       ciphertext byte
   * - ``key_transfer``
     - the four words of a data key in consecutive ``hclk`` cycles, with
       ``hclk_rst_n`` asserted for 16 ``hclk`` cycles at each of 32 core
       cycles from before word 0 to past word 3
     - a slot key other than the one that the words taken imply, a wrong
       ``KEY_ERRORS`` count, a command in flight that does not complete
   * - ``counter_saturation``
     - beats outside a window, duplicate beats, rejected descriptors and
       key words out of sequence at once, then beats with header parity
       errors, each taken to 65,534, 65,535, 65,536 and 65,541 events and
       then cleared by ``CLEAR_COUNTERS``
     - any counter read over AHB that differs from the count sent,
       saturated at 0xFFFF (``COMPLETIONS`` wraps, and the rejections make
       it read 0 at 65,536), a counter other than 0 after
       ``CLEAR_COUNTERS``
   * - ``line_counter_saturation``
     - lines with a data parity error and poison, to commands whose B
       responses are SLVERR or DECERR, until ``DATA_PARITY``, ``POISON`` and
       ``WRITE_ERRORS`` have counted 65,534, 65,535 and 65,541 events, then
       ``CLEAR_COUNTERS``. See Counters at saturation
     - the same, and a command that completes with a status other than
       ``DATA_ERROR``, or other than ``WRITE_ERROR`` where it also has an
       error response
   * - ``random_start``
     - every RTL register and memory starts from a random value (see Random
       start state). In two runs the three resets are asserted together
       from time 0 for their minimum length. In four runs with
       ``+reset_order`` every reset pin is high from time 0 and each reset
       comes alone at its minimum length, in the orders ``noc``, ``hclk``,
       ``core`` (seed 3), ``hclk``, ``noc``, ``core`` (seed 4), ``core``,
       ``hclk``, ``noc``, ``core`` (seed 5) and ``core``, ``noc``,
       ``hclk``, ``core`` (seed 6). Then each reset alone and all together
       in mid-traffic at that length
     - outputs constant at time 0, no control output off its reset value
       before the resets (``+reset_order``), ``desc_ready``, ``cpl_valid``,
       ``rsp_credit`` or ``key_ready`` high during ``core_rst_n``,
       ``CONTROL`` other than 1 after ``hclk_rst_n`` alone, credits after
       ``core_rst_n`` alone in cycles other than 3 and 4, a completion
       after ``core_rst_n`` first while another domain is random, a
       register or counter other than ``WRITE_ERRORS`` off its reset value
       before the final core reset, a register or counter other than its
       reset value after the power-up resets, an AXI burst still open after
       the core reset, and the checks of every run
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
       ``core_rst_n`` rises; ``core_rst_n`` asserted at 8 successive core
       cycles after an ``hclk`` edge while ``DROP_TAG`` is read back to
       back; ``core_rst_n`` asserted in every core cycle from word 0 of a
       slot 1 data key to 3 cycles after ``desc_ready`` rises at the end
       of the key's load, then a command on slot 1; ``hclk_rst_n``
       reaching the ``hclk`` flops from 3 edges before to 2 edges after the
       edge at which a stray beat's count is copied into ``hclk``, for a
       beat in each of the four core cycles of an ``hclk`` period, with
       ``CONTROL.ADMIT`` written 0 before, then a command
     - a beat of cycle 0 or 1 taken, credited or counted, a beat from
       cycle 2 on not taken, credited and counted in ``DROP_TAG``, the two
       credits of the reset outside cycles 3 and 4; ``DROP_TAG``
       reading other than its count or 0, or its count 4 ``hclk`` cycles
       into the reset; slot 1 loaded by a key whose last word came before
       the reset, or empty although every word came after it, a
       ``KEY_ERRORS`` count other than the words out of sequence, a wrong
       ciphertext byte under the key that the slot reports; after
       ``hclk_rst_n``, ``CONTROL`` other than 1, ``DROP_TAG`` other than
       the count with the beat, the command not admitted or a wrong
       ciphertext byte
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
       6 rounds (``REJECT_TAG``, or ``REJECT_FORMAT`` for a reserved bit).
       Then 10 rounds in which a finished command's completion heads a full
       completion queue, a descriptor of its tag is taken and would be
       rejected, and ``cpl_ready`` is high for a single cycle, so that the
       completion is taken 0 to 4 edges after the handshake. In push rounds
       the rejection would have entered the queue in the cycle after, in
       wait rounds a picked completion holds it back
     - a second descriptor admitted over the command in flight, a
       rejection with another status, the command in flight not completing
       ``OK`` with every byte; in the later rounds any ``REJECT_TAG``, or
       the descriptor not admitted and completed with every byte
   * - ``core_reset_aw``
     - an AW waits behind a low ``axi_awready`` from before ``core_rst_n``
       until 10 to 90 ``noc_clk`` cycles after it ends, in 8 rounds, odd
       rounds also with ``aw_needs_w``, then a command after the reset
     - the AW dropped or changed before its handshake, WLAST off its beat,
       a byte of a dropped command written after the reset, a command
       after the reset that does not complete
   * - ``beat_after_reset``
     - a stray beat without a credit in each of cycles 0 to 7 after
       ``core_rst_n`` rises, with the release in each of the four core
       cycles of an ``hclk`` period
     - the same beat checks as ``reset_sweeps``, and ``DROP_TAG`` after
       every beat
   * - ``completion_waits``
     - four commands finish behind a low ``cpl_ready``, so that two
       completions fill the queue, one is picked and one waits, then a
       descriptor rejected for a reserved bit waits. ``cpl_ready`` rises,
       high or toggling, and the next descriptor of the rejected tag is
       presented at once. 8 rounds
     - a completion lost, doubled or not taken within 2,000 cycles, fewer
       than three completions before the rejection, ``desc_ready`` high
       before the rejection has entered the queue (it must then be at the
       head or right behind it), a rejection that comes last not presented
       right after the last finished command's completion, the next
       descriptor not admitted
   * - ``key_load_sweep``
     - slot 2 keeps its data key while its tweak key alternates between two
       generations. A descriptor of the slot comes in one cycle from 4
       before to 47 after the ``hclk`` edge that takes word 3 (cycle 0),
       offered for that cycle alone up to cycle 1 and held from cycle 2
     - a descriptor of cycles up to 1 not taken at once or not under the
       old key, one from cycle 2 on taken before ``desc_ready`` rises after
       the writes or not under the new key, ``key_ready`` rising more than
       3 core cycles after ``desc_ready``, word 3 not taken at the edge
       the bench expects
   * - ``ahb_reset_edges``
     - a write of 0 to ``CONTROL`` and a read of ``ID`` presented in each
       of ``hclk`` cycles 0 to 3 after ``hclk_rst_n`` rises, with HREADY
       from another slave during the reset and from the slice, and
       transfers presented while the pin is low
     - a response other than OKAY, a wait state outside the data phase of
       a transfer taken in the reset, a write without effect (``CONTROL``
       and ``desc_ready``), a read that does not return ``ID``
   * - ``hclk_reset_idle``
     - IDLE with ``ahb_hsel`` high through ``hclk`` resets of 16 to 64
       cycles, the interconnect taking HREADY from the slice
     - ``ahb_hreadyout`` low or ``ahb_hresp`` high in any cycle of the
       reset, or a wait state on the IDLE
   * - ``lba_crossing``
     - commands of the four formats on slot 0 whose sectors run past data
       unit 2^48 - 1, every line sent once, AXI always ready
     - a byte that differs from the reference model, which numbers data
       units at full width
   * - ``stream``
     - 8,192-byte commands of 512 and 4,096-byte sectors, two at a time,
       lines in order, every ready high, B responses within 2 cycles
     - fewer than one block per round unit and 14 cycles over the window,
       less one burst of four results at each edge

With the seven runs added after ``reset_sweeps``, ``signoff run --only
coverage`` reached 99.0% of lines and 99.0% of branches, as before. Those
seven took 18.8 s of the stage's 127 s of instrumented simulation, and
``counter_saturation`` alone took 38.2 s.

With ``beat_after_reset``, ``completion_waits`` and ``key_load_sweep``
added and the release rounds in ``reject_in_flight``, ``signoff run
signoff/bellowsfish.toml --only coverage -j 2`` on the bench of commit
5cf5ee8 reached 99.0% of lines (1,618 of 1,634) and 99.1% of branches
(735 of 742), and 98.9% and 98.8% from the twelve runs alone. The three
runs took 5.2 s of the stage's 149 s of instrumented simulation and
``reject_in_flight`` 1.6 s, while ``counter_saturation`` took 45.5 s. The seven branches left
are the AXI master's handling of FIFO entries that fail their parity and
three branches of the egress clear.

With ``line_counter_saturation``, the two ``random_start`` runs with
``+reset_order`` and the full rounds of ``tails``, ``signoff run
signoff/bellowsfish.toml --only coverage -j 2`` on the bench of commit
74624c9 reached 99.1% of lines (1,620 of 1,634) and 99.2% of branches
(736 of 742), and 98.9% and 98.8% from the twelve runs alone. The stage
took 187 s, 155 s of it instrumented simulation, of which
``line_counter_saturation`` took 51.3 s, ``counter_saturation`` 28.8 s,
``tails`` 4.4 s and each ``+reset_order`` run 1.1 s. The branch now reached
is the egress clear's wait for the acknowledgement (``needed_seen`` without
``acknowledge_seen``), which only the two ``+reset_order`` runs reach. The
six left are the AXI master's handling of FIFO entries that fail their
parity and two branches of the egress clear. The bench stage of ``make
bench``, run as ``signoff run signoff/bellowsfish.toml --only
lock,design,bench -j 2`` on the same commit, passed its 18 items in 74 s,
28 s of it the twelve runs.

With the two ``random_start`` runs in which ``core_rst_n`` comes first,
the longer sweeps of ``reset_sweeps`` and the ``key_ready`` check from the
ninth cycle of a core reset, ``signoff run signoff/bellowsfish.toml --only
coverage -j 2`` on the bench of commit 3f8c846 reached 99.2% of lines
(1,621 of 1,634) and 99.3% of branches (737 of 742), and 98.9% and 98.8%
from the twelve runs alone. The stage took 226 s. The branch now reached
is the core side's way out of its unused state code
(``default: core_state <= CORE_REQUEST`` in the egress). Only the run of
seed 5 reached it, once, which can only be at the first ``core_clk`` edge
from a random start with the code at 3. A copy of the RTL in which that
branch holds the code passes all six ``random_start`` runs. In seed 5 no
check failed, so the first core reset left the code through its branch
for a clear that the ``noc_clk`` side has asked for, which that side's
random state did. No run shows that the unused code is left without such
a request, and we list this as a miss. The five left are the AXI master's
handling of FIFO entries that fail their parity and the read side's wait
in ``NOC_WAIT`` for the write pointer. Instrumented, ``reset_sweeps`` took
4.4 s and the two new runs 1.4 s and 1.6 s. Without coverage
``reset_sweeps`` took 2.7 s on one thread for 39 us of simulated time,
against 1.3 s for 12 us before its sweeps were extended. The bench stage,
``signoff run signoff/bellowsfish.toml --only bench -j 2`` on the same
commit, passed its 18 items in 82 s, 27 s of it the twelve runs. The
mutant stage was not run on this bench.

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
  instead of 496 with their tails withheld. The three full rounds alone, in
  a copy of the bench without the two earlier rounds, failed on the same
  fault with 46 commands of 520 bytes writing 0 or 504 bytes. With the
  dispatcher's stealing hold never marked busy, the first full round
  passed the withheld phase, and once the 46 tails came at once the
  stealing blocks were wrong (``byte 496 of command 1117 (tag 5) is 48,
  expected 58``). With the gather's own wait for ``steal_busy`` removed,
  the full rounds pass, because the gather's output register also holds a
  stealing block back while the hold is busy.
- ``key_transfer``, without the discard of a partial key at ``hclk_rst_n``:
  the check command's ciphertext was wrong.
- ``counter_saturation``, with ``DROP_WINDOW`` wrapping instead of
  saturating: it read 0x0005 where 0xFFFF was expected. With
  ``KEY_ERRORS`` wrapping, ``COMPLETIONS`` stopping at 0xFFFF and
  ``HEADER_PARITY`` left out of ``CLEAR_COUNTERS`` in one copy:
  ``KEY_ERRORS`` read 0x0000 at 65,536 events and 0x0005 at 65,541 where
  0xFFFF was expected, ``COMPLETIONS`` read 0xFFFF where 0x0000 and 0x0005
  were expected, and ``HEADER_PARITY`` read 0xFFFF after
  ``CLEAR_COUNTERS``.
- ``line_counter_saturation``, with ``DATA_PARITY`` and ``WRITE_ERRORS``
  wrapping and ``POISON`` left out of ``CLEAR_COUNTERS``: both read 0x0005
  at 65,541 events where 0xFFFF was expected, and ``POISON`` read 0xFFFF
  after ``CLEAR_COUNTERS``.
- ``random_start``, with the reset of ``cpl_valid`` removed: ``cpl_valid``
  high during the power-up reset on the two seeds of three that started it
  at 1. From a start of zeros the lost reset is not seen, and the run fails
  only on its own check that the outputs were constant at time 0.
- The four ``random_start`` runs of this bench, with one reset left out in
  each copy. Without the reset of the key loader's slot-loaded bits,
  ``KEY_STATE`` read a random value such as 0x0000d8d0 after the power-up
  resets in all four runs, and commands still completed ``OK``. Without
  the reset of the AXI master's second W entry, the run of seed 2 failed
  on ``W beat presented with no AW accepted or presented`` right after
  the power-up reset and then on wrong ciphertext, and seeds 1, 3 and 4
  passed, having started that bit at 0. Without the reset of
  ``CONTROL.ADMIT``, ``CONTROL`` read 0 after ``hclk_rst_n`` alone (seeds
  3 and 4) and after the power-up resets (seeds 1, 3 and 4), and those
  runs stopped at the watchdog, while seed 2 started the bit at 1 and
  passed. From a start of zeros the first two faults are not seen, and the
  run fails only on its constant-output check. The third is seen, because
  ADMIT then starts at 0 as well.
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
- The two ``random_start`` runs with ``core_rst_n`` first (seeds 5 and 6),
  with the core reset term taken out of ``key_ready``: ``key_ready high
  while the key port's logic is in reset`` at 31.4 ns and 35.2 ns, in the
  first core reset with the ``hclk`` domain still random, and again in
  every later core reset. Seed 3 and ``reset_core`` fail on the same copy.
- The late part of the ``core_rst_n`` sweep over a key transfer, with the
  key loader's load state kept through a core reset while it writes the
  round keys: at offset 25, the first at which the reset reached the
  loader early in its writes, slot 1 read as loaded by a key whose words
  had all come before the reset, and the check command's ciphertext was
  wrong (``byte 0 of command 977 (tag 35) is f0, expected d7``). Offsets 0
  to 24 passed on that copy, so the sweep of 0 to 19 passes as well, and
  so does ``key_transfer``.
- The ``hclk_rst_n`` sweep over a register copy, with the synchronised
  ``hclk`` reset clearing the core counters: ``DROP_TAG`` read 0 instead
  of its count after each of the 20 resets before the run stopped at its
  error limit. ``reset_hclk`` fails on the same copy, on ``KEY_ERRORS``.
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
- The release rounds of ``reject_in_flight``, with ``tag_freed`` tied to 0
  (a waiting ``REJECT_TAG`` is then never dropped when its tag is
  released): ``unexpected rejection 00000927``, then the same in each of
  the 8 rounds with the completion taken 1 to 4 edges after the handshake,
  push and wait rounds alike, each followed by the new command's lines
  dropped as an unknown tag. The 2 rounds at 0 edges pass, because the
  validation cycle already sees the release.
  ``errors`` and ``model_cases`` pass on that copy, as the whole bench did
  before these rounds.
- ``beat_after_reset``, ``completion_waits`` and ``key_load_sweep``, see
  Statements corrected after failing runs.

The design's assertions are held off in every run until each reset pin
has passed its synchroniser, because the synchronised resets start random
as well. Without the hold, ``random_start`` on seeds 4 to 11 stopped at
the first edge in 4 of 8 runs, on ``request_queue_bounded``, ``key_reads_per_block``,
``credit_within_five_cycles`` or ``staged_request_at_head``.

With the reset term removed from the clock-gate wrapper, ``random_start``
still passes, and so do the four runs of this bench, with each reset alone
from a random start. No register behind a clock gate has a reset in the
RTL, so the term changes no register, and the failing case of review
finding R9 cannot arise in this RTL.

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
mutants below. With the three corrected runs in the extra bench and the
release rounds in ``reject_in_flight`` (commit 381d2a8), ``signoff run
--only mutants -j 2`` again caught 29 of 30 and 18 of 20 in control logic,
in 1,414 s, with the same three survivors. With ``line_counter_saturation``,
the full rounds of ``tails`` and the ``+reset_order`` runs (commit
74624c9), ``signoff run signoff/bellowsfish.toml --only mutants -j 2``
caught 29 of 30 and 18 of 20 in control logic in 1,032 s, again with
survivors 9, 100 and 107.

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

Statements corrected after failing runs
---------------------------------------

``beat_after_reset``, ``completion_waits`` and ``key_load_sweep`` failed
against the interface note and stood in no sign-off list, because a failing
run stops the coverage and mutant stages for every run. In each the RTL's
outcome is safe and allowed by the requirements, so the note was corrected
(Bellowsfish-ICE interface, sections North, West and Key port) and the case
now checks the corrected statement. All three are now extra runs.

``beat_after_reset``

- The note said that a beat in the first cycle after ``core_rst_n`` ends
  is dropped and counted. The run found it not taken::

    ERROR 163993 beat in the first cycle after core_rst_n ends not taken

- A beat in the cycle in which the pin rises, or in the next, meets the
  ingress still held by the core reset synchroniser and gets neither a
  credit nor a count. The requirements ask that no port accept a transfer
  while the logic behind it is in reset, so the note now states it.
  Counting the cycle in which ``core_rst_n`` rises as cycle 0, a beat of
  cycle 0 or 1 is not taken, credited or counted, a beat from cycle 2 on is
  taken, counted in ``DROP_TAG`` and credited, and the two credits of the
  reset are high in cycles 3 and 4. The engine holds no credit before
  cycle 3, so no legal beat falls in cycles 0 and 1.
- The run now sends a stray beat in each of cycles 0 to 7, with the release
  in each of the four core cycles of an ``hclk`` period, and
  ``reset_sweeps`` makes the same checks for cycles 0 to 5. All 38 beats
  behaved as stated.
- With the reset synchroniser one flop shorter in a scratch copy of the
  RTL, both runs failed: the beat of cycle 1 was taken and credited,
  ``DROP_TAG`` read 1 where 0 was expected, and the credits came in cycles
  2 and 3.

``completion_waits``

- The note said that a rejection waits while a finished command's
  completion waits to enter the completion queue, and enters after the
  finished commands that wait. In 5 of 8 rounds the rejection was taken
  before the last of them::

    ERROR 2040447 completion 04100007 taken after the rejection of tag 11

- Each completion still came once, ``desc_ready`` stayed low while the
  rejection waited, and the tag was admitted again afterwards. The
  descriptor unit holds a rejection back only while the queue's second
  entry is full or a completion waits in its registered pick, and the pick
  is empty in the cycle after a picked completion enters. The requirements let the interface
  state that the order is free where requests meet on one resource, so the
  note now leaves this order free and states what holds: the rejection
  waits while the second entry is full or a completion has been picked,
  ``desc_ready`` stays low until it has entered, every completion enters
  and is presented exactly once, and the rejection enters at the latest
  once the second entry is empty and no finished command waits.
- The case now requires at least three completions ahead of the rejection
  (the two queued and the picked one), ``desc_ready`` high only with the
  rejection at the head of the queue or right behind it, a rejection that
  comes last presented in the cycle right after the last finished
  command's completion is taken, all five taken within 2,000 cycles, and
  the next descriptor of the tag, presented as ``cpl_ready`` rises,
  admitted and completed. The rejection came fourth in
  5 rounds and fifth in 3.
- With the rejection's wait for a picked completion removed in a scratch
  copy of the RTL, the rejection and the pick entered in the same cycle and
  the rejection was lost (``4 of the 4 finished commands' completions and
  0 rejections among 5 taken after cpl_ready rose``), and the run stopped
  at its watchdog. The same fault
  on the earlier bench gave ``desc_ready`` high with two completions taken
  and a hang.

``key_load_sweep``

- The note put the load's first cycle in the core cycle after word 3 is
  taken and ``desc_ready`` low from the next, and a descriptor taken in the
  load's first cycle under the old key. The run reported descriptors taken
  2 to 5 core cycles after the ``hclk`` edge that takes word 3::

    ERROR 3155432 descriptor of slot 2 taken 2 core cycles after the hclk edge that took word 3 of its key
    ERROR 4107724 descriptor of slot 2 taken 5 core cycles after the hclk edge that took word 3 of its key

- Every ciphertext byte matched, and the miss was the bench's. The key
  driver puts a word on the port at the next ``hclk`` edge and the port
  takes it at the one after, but the run counted from the first of the
  two, 4 core cycles early. The run now finds the edge at the pins (the
  ``hclk`` edge that ends a cycle with ``key_valid``, ``key_ready`` and
  ``key_word`` = 3) and checks that it is the edge it planned for. Counted
  from there, the old reports are cycles -2 to 1. The note still did not
  say whether its first cycle was the one that starts at that edge or the
  one after, so it now counts from the edge.
- Corrected statement: cycle 0 starts at the ``hclk`` edge that takes word
  3. A descriptor taken in cycle 0 or 1 runs under the old key and the
  writes wait for its completion, ``desc_ready`` is low from cycle 2 until
  the writes have finished, a descriptor presented from cycle 2 on is held
  and runs under the new key, and ``key_ready`` rises at the first
  ``hclk`` edge from the edge at which ``desc_ready`` rises again.
- The bound follows from the RTL's crossing, which has no two-flop
  synchroniser, because ``hclk`` and ``core_clk`` are ratio-locked and
  timed both ways (Bellowsfish-ICE design specification, section Clocks
  and resets). Word 3 is registered at the ``hclk`` edge, the phase enable
  marks cycle 0 as the first core cycle after it, the loader takes the word
  in cycle 0 and is busy from cycle 1, and ``desc_ready``, a flop, falls one
  edge later. The specification's section Key loader gives the same cycles,
  counting the load's first cycle as the one after the tick. A descriptor
  taken in cycle 1 reaches the loader's registered slot count in cycle 3,
  and the loader reads that count from cycle 4. The offsets put the
  descriptor in each of the four core cycles of an ``hclk`` period on both
  sides of the bound. The bench runs ``hclk`` edge-aligned with
  ``core_clk``, as the requirements fix it, so there is no other phase
  between the two clocks to sweep.
- Measured: descriptors of cycles -4 to 1 were taken at once and ran under
  the old key, the 46 of cycles 2 to 47 were held and ran under the new
  key, ``desc_ready`` rose again in cycle 36 after a load on an idle slot
  (up to cycle 321 where the load waited for a command of the slot), and
  ``key_ready`` 0 to 3 cycles after it.
- With the load started a cycle late in a scratch copy of the RTL, the run
  failed on ``desc_ready rose in cycle 2 after word 3, key_ready in cycle
  292`` and on wrong ciphertext of the descriptor taken in cycle 2. Earlier,
  with the loader reading the slot's count from the load's first cycle,
  the run failed on wrong ciphertext as well.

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
start. The count reached 7 of 8 at most while the noc side ran. A full
FIFO would not be enough either. ``axi_bready`` falls only with a ninth
response behind the eight acknowledgements, while the master keeps at most 8 bursts
without a response, and a new burst needs its AW, its W beats and its
response within the few cycles before the clear stops the noc side. The
full capture buffer cannot be reached from the pins.

The unit bench ``b_capture_tb`` (below) reaches it from the AXI master's
own ports. It plays the egress FIFO and an acknowledgement FIFO of 8
entries whose reads it stops in 10 episodes, so that 8 acknowledgements
wait, two more responses fill the capture buffer and a further one waits
on a low ``axi_bready``. Each episode ends when the buffer has been full for
1 to 29 cycles, and the reads then resume at random. Responses come back to
back or after gaps, OKAY, SLVERR or DECERR, some held back and released
together. In every cycle ``axi_bready`` must follow the rule of the design
specification (section Egress), high when the count held plus
``axi_bready`` less the response drained is at most 1. The bench also checks that it is low
whenever the buffer is full, that no response is taken into a full buffer,
that it is high in the cycle after a drain, and that each of the 128
responses becomes one acknowledgement, in order, with its burst's tag,
result count and error. In its run the buffer was full in 183 cycles,
``axi_bready`` fell 79 times and rose after a drain 16 times, and a
response waited on it in 74 cycles. Every fall comes from a count of 1
without a drain, because the rule keeps room for a response in the same
cycle.

The same bench then lets a reset meet a full capture buffer. With the
acknowledgement reads stopped, eight responses fill the acknowledgement
FIFO, and the responses of three more bursts are released back to back.
Two fill the capture buffer from the second edge after the release, and
the third waits on a low ``axi_bready``. Counting the first edge that ends
a cycle with the buffer full as edge 0, the reset reaches the master at
each edge from -2 to 5, in two kinds of round:

- ``noc_rst_n``, which resets the AXI master and its capture buffer. The
  pin is low for its minimum length of 16 ``noc_clk`` cycles and passes a
  ``reset_sync`` as in the slice. The NoC drops every transaction from the
  edge at which the synchronised reset reaches the master, and the read
  side then clears as it does after ``noc_rst_n``.
- the egress FIFO clear that ``core_rst_n`` starts, which leaves the master
  out of reset. The read side stops (``read_run`` low), gives room for
  every acknowledgement and discards it, and the NoC answers every burst.
  Once the master is quiet the pointers are cleared and reading resumes,
  in the order of the design specification (section Resets of one
  domain).

After each round the buffer must hold no response (its count 0 and its two
pointers equal, both 0 after ``noc_rst_n``), ``axi_bready`` must be high,
and a new stream of 12 bursts must be acknowledged exactly once each, in
order, with its own tags, result counts and errors. ``axi_bready`` must be
low from the second edge of the synchronised reset on. A clear round must
also take all 11 responses of the stream that filled the buffer and
acknowledge the 3 behind the full FIFO while the read side is stopped. In
``sh tb/unit/run.sh rtl build/unit b_capture_tb`` all 16 rounds passed.
The buffer held 2 responses when the reset reached the master at edges 0
to 5, and 0 and 1 at edges -2 and -1.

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
       (``key_reload``), beat in each of the first eight cycles
       (``reset_sweeps``, ``beat_after_reset``)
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
     - ``random_start``: together at power-up, alone as the last of the
       three (seeds 3 and 4), and alone first while the other two domains
       are random, then again last (seeds 5 and 6)
     - ``random_start``: together at power-up, and alone first, second or
       third
     - ``random_start``: together at power-up, and alone first, second or
       third
   * - in each cycle of a transfer between clocks
     - egress FIFO write to AXI (``reset_crossing``, 16 cycles), key
       transfer and the key's load (``reset_sweeps``, every core cycle from
       word 0 to 3 cycles past the end of the load, 60 cycles), register
       copy (``reset_sweeps``, 8 core cycles after an ``hclk`` edge), a
       stream of B responses (``b_capture``, 16 positions), the FIFO clear
       on a full capture buffer (``b_capture_tb``, 8 edges)
     - key port to the key loader (``reset_crossing``, 24 cycles at word 3,
       and ``key_transfer``, 32 cycles over all four words), register copy
       (``reset_sweeps``, from 3 ``hclk`` edges before the copy to 2 after
       it, 24 rounds)
     - egress FIFO read (``reset_crossing``, 16 cycles), B acknowledgement
       (``b_capture``, before the first response of a stream and 1 to 11
       cycles after it), a full capture buffer (``b_capture_tb``, 8 edges)

What is missing or partly done:

- A beat in the first cycles after ``core_rst_n`` rises is excluded by
  the engine rule. ``beat_after_reset`` sends one anyway in each of them
  and finds the outcome that the interface now states (see Statements
  corrected after failing runs).
- On the AXI port the slice is the master, and the NoC holds no response
  after ``noc_rst_n``. The AXI slave is ready from the first cycle after
  the reset, but the first AW comes only after the FIFO clear, so no
  transfer falls in that cycle.
- Only the power-up resets act on a random state, together or each alone
  (see Random start state). With ``core_rst_n`` first, what the core
  domain takes from the two domains that are still random has no
  specified outcome, so ``WRITE_ERRORS`` is not checked before the final
  core reset and ``desc_ready`` is not required to rise before
  ``hclk_rst_n``. The later resets of
  ``random_start`` act on the state that the traffic left. The sign-off
  gate-level stage runs the twelve bench runs from random starts on the
  netlists, which we have not run here.
- The ``hclk_rst_n`` sweep lands on the copy of a core counter into
  ``hclk`` and on the copy of ``CONTROL.ADMIT``'s reset value into the
  core. A probe in a scratch copy of the bench, which read the copy
  register and the synchronised reset inside the design, saw the count
  reach the copy at the second ``hclk`` edge of its beat's period in all
  four core cycles, and the reset act from 3 edges before that edge to 2
  after it. The bench itself judges only the ports. The ``CONTROL`` write
  that set ``ADMIT`` to 0 ends 4 ``hclk`` cycles or more before the pin
  falls. The outcome of a write whose data phase ends in the first cycles
  of the reset is given in the East section of the interface, and the
  bench does not run it.
- ``axi_bready`` low for a full capture buffer is not reached from the
  pins, only by the unit bench ``b_capture_tb``, which also runs the resets
  that meet it against its own model of the egress read side (see B
  capture buffer).
- The egress core side's unused state code is met only at the first edge
  of the ``random_start`` run of seed 5, and a copy of the RTL in which the
  code holds instead of leaving for ``CORE_REQUEST`` passes every
  ``random_start`` run, because the first core reset found a clear asked
  for by the random ``noc_clk`` side. No run starts from that code with no
  clear asked for.

Random start state
------------------

The sign-off builds the bench with Verilator's ``--x-initial unique``, so
every variable without an initial value, in the RTL, in the memory models
and in the bench, takes its start value from ``+verilator+rand+reset``.
With ``+verilator+rand+reset+2`` the values are random, drawn from the seed
of ``+verilator+seed``, and without it they are 0. The bench, coverage and
mutant stages put ``+verilator+seed+1`` ahead of each run's own arguments,
and a later ``+verilator+seed+N`` replaces it. On a small module, seed 1
followed by seed 2 gave the values of seed 2 alone. The four
``random_start`` runs therefore start from seeds 1, 2, 3 and 4, the same
in every stage, and a ``random_start`` run without
``+verilator+rand+reset+2`` starts from 0 and fails on its own check that
the outputs are not constant at time 0.

The bench cannot read registers inside the design, so the random start is
shown at the ports. At 0.5 ns each run prints seven control outputs whose
reset value is 0 (``desc_ready``, ``cpl_valid``, ``rsp_credit``,
``axi_awvalid``, ``axi_wvalid``, ``ahb_hresp``, ``key_ready``) and four
data outputs. From seeds 1 to 4, 4, 6, 4 and 5 of the seven were 1. With
``+reset_order`` the bench also counts the cycles in which a domain that
has not been reset drives one of these outputs off its reset value, and
fails when there are none. Seed 3 counted 162 core, 10 ``hclk`` and 0
``noc_clk`` cycles, seed 4 counted 178, 0 and 156.

With ``+reset_order`` every reset pin is high from time 0, so each domain
runs from its random state until its own reset, which comes alone for 16
cycles of its clock. Until then the bench judges none of that domain's
outputs: the AXI slave keeps its readies low and checks nothing until
``noc_rst_n``, the engine takes no credit until ``core_rst_n``, and AXI
transfers are scored only once the core reset has cleared the egress FIFO
and every burst open then has finished, because the FIFO held the core
domain's random entries. The design's assertions stay off until every
reset has started and passed its synchroniser. After ``hclk_rst_n`` alone
``CONTROL`` must read 1 and ``ID`` its value, and after ``core_rst_n``
alone exactly two credits must come, in cycles 3 and 4 after the pin
rises.

``core_rst_n`` comes last in the orders of seeds 3 and 4. In seeds 5 and 6
it comes first, while the ``hclk`` and ``noc_clk`` domains still hold
their random state, and again after the other two. During and after that
first core reset the bench checks what the interface states for the core
domain alone, whatever the other domains hold:

- ``desc_ready`` and ``cpl_valid`` low from the fifth core cycle after the
  pin falls until it rises, ``rsp_credit`` low from the fifth, and
  ``key_ready`` low at every ``hclk`` edge from the ninth core cycle.
  ``key_ready`` is an ``hclk`` flop, but it must be low while the core
  domain is in reset, and it follows the synchronised core reset at every
  ``hclk`` edge without an ``hclk`` reset. The bench's check of
  ``key_ready`` in a core reset used to begin 20 core cycles after the pin
  fell, after a reset of the minimum length has ended, so it judged no
  such reset. It now begins at the ninth cycle, in every run.
- the two credits of the reset in cycles 3 and 4, and no third.
- no completion until the other two domains have been reset, because no
  descriptor is presented.
- after ``hclk_rst_n`` and ``noc_rst_n``, and before the final core reset,
  ``CONTROL`` reads 1, ``STATUS`` and ``KEY_STATE`` read 0 and every
  counter but ``WRITE_ERRORS`` reads 0.

The order cannot check what the core domain takes from a domain that is
still random, because the specification gives no outcome for it. The core
domain has three such inputs. The copy of ``CONTROL`` is taken again from
the ``hclk`` flops at every tick, so a random ``ADMIT`` lasts only until
``hclk_rst_n``, but until then ``desc_ready`` may rise or stay low, and it
is not checked to rise. Key words come only with ``key_valid``, which the
bench holds low. The egress FIFO clear handshake and the acknowledgements
come from the ``noc_clk`` side, and they can leave lasting state: the core
side's clear request meets a random read side, which may acknowledge at
once, and a random AXI master can then pass acknowledgements into
``WRITE_ERRORS`` and the command table. ``WRITE_ERRORS`` is therefore
printed and not checked before the final core reset. Only a core reset
after ``noc_rst_n`` leaves the whole block in a state that can be checked,
so these orders end with one. The chip needs no such reset, because all
three resets are asserted together at power-up (Bellowsfish-ICE
integration notes, section Resets). These runs go beyond that rule to see
each reset act alone on random state.

After the power-up resets, in all six runs, ``CONTROL`` must read 1,
``STATUS`` and ``KEY_STATE`` 0 and every counter 0, and traffic follows.
Each reset then comes alone and all three together in mid-traffic at the
minimum length, each followed by traffic whose ciphertext is compared.

Counters at saturation
----------------------

Every counter of the register map is read at 65,534, 65,535 and 65,541
events, that is just below, at and past 0xFFFF, and must read 0 after
``CONTROL.CLEAR_COUNTERS``.

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - counter
     - run
     - events
   * - ``DROP_TAG``
     - ``registers``
     - stray beats
   * - ``DROP_WINDOW``, ``DROP_DUPLICATE``, ``DESC_REJECTS``,
       ``KEY_ERRORS``, ``COMPLETIONS``
     - ``counter_saturation``
     - beats outside the window, duplicates, rejected descriptors, key words
       out of sequence, all at once. The rejections are completions, and
       ``COMPLETIONS`` is also read at 65,536, where it wraps to 0
   * - ``HEADER_PARITY``
     - ``counter_saturation``
     - stray beats with a header parity error, in the fatal state
   * - ``DATA_PARITY``, ``POISON``, ``WRITE_ERRORS``
     - ``line_counter_saturation``
     - lines with a data parity error and poison, B responses with SLVERR
       or DECERR

Each event of ``DATA_PARITY`` and ``POISON`` is a written line, and each
event of ``WRITE_ERRORS`` a B response, so every one of them passes the
round units. At 3 blocks per 14 cycles a 32-byte line of a 4,096-byte
sector takes about 9.4 core cycles (two blocks and a share of the tweak
encryption), so 65,541 lines need at least about 615,000 cycles.
``line_counter_saturation`` gives each line a data parity error and
poison, so that one line counts in both counters, and sends it to a
command whose B responses are errors. A burst joins up to 4 results of one
command, so a command fed at the full rate would make one B response per
two lines. The run therefore feeds six one-sector commands of 4,096 bytes
one line at a time in turn, never more than 10 lines ahead of the bytes
written. The gather then mostly finds the next line of the command that it
holds missing and switches, and a burst holds the two results of one line.
In the run 67,008 lines made 66,695 bursts, and all three counters reached
65,534 after 626,152 core cycles. The last steps use 512-byte commands
whose error range covers the whole buffer or only its first 16 bytes (one
error response). A command gets an error range only while every command in
flight could answer each of its results with an error without passing the
count, so that the counts land exactly on 65,534, 65,535 and 65,541. The
commands are admitted again and again, 569 times in all.

Where several errors apply, the completion carries the highest code among
1 to 3 (Bellowsfish-ICE interface, section West), so a command with both a
data error and a write error must complete with ``WRITE_ERROR``. In the run
563 commands completed ``WRITE_ERROR`` and the 6 without an error range
``DATA_ERROR``. With ``DATA_ERROR`` put ahead of ``WRITE_ERROR`` in the
descriptor's status pick, in a scratch copy of the RTL, the run failed
("completion of tag 47 (command 1096) has status 1, expected 2"), and so
did ``test=errors``.

The run simulates 630,328 core cycles (593 us) and took 39.8 s on one
thread of this machine without coverage, against 23 s for
``counter_saturation``. The mutant stage runs it twice without a mutant
(53.5 s each) and again for every survivor (about 70 s each for 9, 100 and
107), and took 1,032 s on two cores with it (see Surviving mutants).

Unit testbenches
----------------

Some cases of the review and of the protocol models need a unit's inputs
set in a chosen cycle, which the pins cannot do: a bank conflict, a gather
switch in every cycle, two switches of the tweak sequencer in consecutive
cycles, a block held in the dispatcher while the egress FIFO clears, or a
full B capture buffer. Five unit benches drive these through the unit's
own ports, with models of the neighbouring units in the bench. Their inputs change just after the
rising edge, as register outputs do. ``make unit-bench`` builds each with
Verilator and runs it, and CI runs it. A clean build and run of all four
took 3 minutes on two threads, almost all of it compilation, and each
simulation ran for under 0.3 s. With ``b_capture_tb`` the five took 2
minutes 17 seconds in a clean ``make unit-bench`` on two threads at commit
5cf5ee8, 9 s of it for ``b_capture_tb``. With its reset rounds, a clean
``sh tb/unit/run.sh rtl build/unit_all`` of all five took 1 minute 41
seconds on two threads at commit ecd65c9, 11 s of it for
``b_capture_tb``, whose simulation of 7 us took 0.013 s.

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
   * - ``b_capture_tb``
     - AXI master. The bench plays the egress FIFO (its four macros, written
       as the read pointer frees space), an acknowledgement FIFO of 8
       entries whose reads stop in 10 episodes, and an AXI slave with random
       ready, B responses of all three kinds back to back or after gaps.
       128 bursts of 1 to 4 results. Then 16 rounds in which ``noc_rst_n``
       or the FIFO clear of ``core_rst_n`` meets a full capture buffer (see
       B capture buffer). Checks: ``axi_bready`` in every cycle against the
       capture count, low while the buffer is full and high in the cycle
       after a drain, no response taken into a full buffer, each response
       acknowledged once in order with its tag, count and error, AW address
       and length and the W beats of each burst, and after each reset an
       empty buffer, ``axi_bready`` high and a new stream acknowledged once
       each
     - ``axi_bready`` computed without the response of its own cycle; the
       capture count left out of the reset; the capture pointers left out
       of the reset; the buffer not drained while the read side is stopped

Each fault was planted in a copy of the RTL by ``tb/unit/plant_faults.sh``,
and each failed its bench. The three faults of the capture buffer's reset
fail only in the reset rounds of ``b_capture_tb``. With the capture count
left out of the reset, ``axi_bready`` stayed low after ``noc_rst_n`` at
edge -1, with one response held. With the two capture pointers left out
of it, they read 1 and 1 after ``noc_rst_n`` at edge -2, and at edge -1
they differed and the next stream's responses were acknowledged with each
other's error bits. With the buffer drained only while the read side
runs, the first clear round never saw the master quiet.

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
- ``b_capture_tb`` writes no split result and no result that fails its
  parity. Its acknowledgement FIFO has no synchroniser delay, and it does
  not compare the W data. Its read side of the FIFO clear is a model of
  the specified order, not the egress RTL, with short fixed waits in place
  of the handshake's synchronisers, so a clear that meets a full buffer is
  checked at the AXI master's ports only.
- The forced bank reads of ``ingress_credit_tb`` hold a bank for up to
  three consecutive cycles, which the gather itself never does, so its
  conflict cases go beyond what the slice can produce.

Surviving mutants
-----------------

``signoff run signoff/bellowsfish.toml --only mutants`` on the RTL and
benches of commit e55cec5 caught 29 of 30 mutants and 17 of 20 in control
logic, in 1,488 s on two cores, with the same survivors as on e87becd. The
fourth survivor of that run, 109, is the reset term of the descriptor
register's clock gate inverted, and the rejection rounds of ``errors`` now
catch it (see the paragraph on mutant 109 above). The group on this bench
leaves 9, 100 and 107. The sign-off's own equivalence proof decides none of
them at the size of this design, and its figures still count all three as
survivors.

We proved 9 and 100 equivalent with formal miters of the units that hold
them. Mutant 107 is not equivalent, and only a unit bench sees it.

.. list-table::
   :header-rows: 1
   :widths: 8 34 36 22

   * - mutant
     - change
     - outcome
     - unit bench on a copy
   * - 9
     - clock inverted at pin ``CLK`` of the clock gate of entry 0 of the
       tweak request queue
     - proved equivalent by k-induction in functional mode
       (``crypto_9.sby``, task ``m9``)
     - ``tweak_switch_tb`` passes
   * - 100
     - reset value of the gather's ``active[0]`` is 1
     - proved equivalent by k-induction (``gather_100.sby``, task ``m100``)
     - ``gather_pick_tb`` passes
   * - 107
     - register output of the gather's ``sector_start[40]`` inverted,
       its own hold path included
     - not equivalent, tag 40 can be picked a cycle late, or at a sector
       start before its tweak is ready
     - ``gather_pick_tb`` fails

Equivalence proofs
~~~~~~~~~~~~~~~~~~

``make mutant-proofs`` runs ``tests/formal/run_proofs.sh``. The script
writes each mutated unit into ``build/formal`` with
``tests/formal/mutant.sh``, which makes the change that the sign-off's
``mutants.csv`` names by a sed edit of the committed RTL, renames the
module and fails unless exactly the expected lines differ. No mutated RTL
is committed. The script then runs every proof below with SymbiYosys and
fails on a proof that fails, errors or runs past its time limit (two hours
each), and on a run that must fail but gives no counterexample from reset.

Each miter holds the original unit and the mutated copy side by side on the
same inputs:

- Every input of these units comes from a ``core_clk`` register of the
  slice, so the miter registers free values at the rising edge and feeds
  them to both copies. ``scan_en`` is held at 0.
- The proofs run with ``multiclock on`` and one clock edge a step, and step
  0 is the first half of a cycle. The clock gate is modelled as the kit's
  cell model describes it, a latch that is open while ``CLK`` is low and an
  AND gate. With ``CLK`` inverted the gate opens on the falling edge, so
  the entry of mutant 9 loads at the falling edge inside the cycle of its
  enable, as the sign-off's simulation of that mutant does. A single-clock
  model could not show this, because it would load both copies at the same
  step.
- Both copies start from one arbitrary state, every register and gate latch
  equal in both, with the reset asserted in the first cycle. After that the
  reset is a free input.
- The 64 x 256 memories are cut. Their read data is free in every step and
  assumed equal in both copies, and their pins are asserted equal in every
  step, so the result holds for any memory contents.
- Every output and every memory pin must match in every step. So must every
  register, except those that the mutant changes, for which the miter
  states the relation that holds instead. ``tests/formal/register_pairs.py``
  lists the registers from the unit's netlist and fails if a register bit
  has no name. These register assertions make the property inductive, and
  they are proved along with the outputs.
- The units' own assertions are removed from the miters, because they
  assume the slice around the unit.
- The engine is smtbmc with Yices. No sum in these units is wider than 48
  bits.

.. list-table::
   :header-rows: 1
   :widths: 20 24 34 22

   * - proof
     - scope
     - assumptions
     - engine, result
   * - ``gather_100.sby``, ``m100``
     - gather and its mutated copy
     - an arrival of tag 0 only after an admission of tag 0 since the last
       reset (proved by ``ingress_arrival.sby``)
     - k-induction at depth 3, passed in 916 s
   * - ``crypto_9.sby``, ``m9``
     - tweak sequencer and dispatcher, and their copy with the mutated
       sequencer
     - an admission only if ``tweak_queue_room`` was high in a cycle at
       least three cycles earlier, with no admission since (proved by
       ``descriptor_admission.sby``)
     - k-induction at depth 3, passed in 298 s
   * - ``ingress_arrival.sby``, ``rtl``
     - ingress, every input free
     - none
     - k-induction at depth 14, passed in 3 s
   * - ``descriptor_admission.sby``, ``rtl``
     - descriptor, every input free
     - none
     - k-induction at depth 6, passed in 8 s

Depth counts steps, two to a cycle. The times are those of a clean ``make
mutant-proofs`` on two threads at commit f635048, which passed all eight
runs in 28 minutes 33 seconds. The same target on an export of commit
395aa64 into an empty folder passed all eight in 34 minutes 31 seconds,
with 1,143 s for the gather miter and 411 s for the mutant 9 miter, while
other jobs shared the machine. An earlier version of the gather miter, at
depth 6, took 21 minutes.

Mutant 100. The two copies differ in ``active[0]`` from a reset until the
first admission of tag 0, and the miter asserts that in this interval tag 0
is not present (``next_present[0]``), not picked and not current in the
original. ``active[0]`` is read only together with ``next_present[0]``, so
every other register and every output match. The interval needs one rule
of the environment, that the ingress reports no line of tag 0 before tag 0
is admitted. ``ingress_arrival.sby`` proves this on the ingress with every
input free, where the admission is the tag table write. The descriptor
drives ``table_write`` and ``table_tag`` from ``admit_valid`` and
``admit_tag`` by two assignments, which we read and did not prove. The
gather's other inputs are free, so the proof covers any bitmap grant,
staging data, tweak ready bit, stealing hold and ``blk_ready``.

Mutant 9. At the tweak sequencer's own ports the mutant is not equivalent.
In the second half of a cycle that writes entry 0 while the read pointer is
0, ``request_tag``, ``request_slot`` and ``request_lba`` already show the
new request. Out of reset the queue is then empty and ``request_valid`` is
low, but in a reset cycle the dispatcher's request register loads anyway,
because its gate opens on ``request_valid`` or the reset. It uses that copy
only with ``request_staged``, which the reset clears. The miter therefore
holds the dispatcher as well, wired as in the crypto group, and asserts in
place of equality that

- entry 0 of the request queue matches from each rising edge to the next
  falling edge,
- the request that the dispatcher reads matches while ``request_valid`` is
  high out of reset,
- the dispatcher's staged copy matches while ``request_staged`` is high,
- the queue holds at most four requests, its count equals the pointer
  difference, it holds at most three while an admission is allowed, and it
  is not empty while a request is staged.

The last rule needs the admission rule of the descriptor, which
``descriptor_admission.sby`` proves on the descriptor with every input
free. A sector push needs ``sequencer_ready`` through the dispatcher's
``blk_ready``, which is inside the miter. Gather blocks and switches,
round-unit results, key-loader writes and egress space are free, so the
proof also covers tweak results that no request asked for.

Runs that must fail
~~~~~~~~~~~~~~~~~~~

The same scripts were run on caught mutants and on planted faults. Each
gave a counterexample from reset in the base case. The first assertion to
fail is a register of the miter, the earliest place where the copies part,
and we did not run on to the step where an output differs.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - run
     - change
     - result
   * - ``gather_100.sby``, ``m107``
     - sign-off mutant 107 (fails ``gather_pick_tb``)
     - counterexample at step 2, ``sector_start`` differs after the first
       rising edge, 53 s
   * - ``crypto_9.sby``, ``m4``
     - sign-off mutant 4, ``sector_request`` stuck at 1 in the write pointer
       update (caught by ``key_reload``), at depth 6
     - counterexample at step 4, ``request_write_pointer`` differs after
       the first edge out of reset, 423 s
   * - ``ingress_arrival.sby``, ``fault``
     - ``tag_ok`` forced to 1
     - counterexample at step 6, a beat of tag 0 in the beat buffer
       without an admission, 1 s
   * - ``descriptor_admission.sby``, ``fault``
     - ``tweak_queue_room`` left out of ``desc_ready``
     - counterexample at step 4, ``desc_ready`` high without room,
       9 s

Mutant 107
~~~~~~~~~~

The inverted register output feeds its own hold path, so the stored bit
toggles in every cycle in which it is not written. Parked in mid-sector,
tag 40 is picked at most a cycle late. At a sector start it can be picked
before its tweak is ready, and the gather then waits on it, because a
sector's first block still needs the ready bit. Data, order, addresses and
completions are unchanged. The rule that it breaks is the gather's own
(Bellowsfish-ICE design specification, section Gather), and
``gather_pick_tb`` fails on it with "switch to tag 40 at a sector start
without its tweak".

We looked for a bound of the specification that a top-level run could check
cycle by cycle and that this mutant breaks, and found none:

- The credit bound of 5 cycles (section Ingress and credits) holds for any
  gather behaviour. The ingress gives the gather at most one bitmap cycle
  in four, and a staging read of the gather delays a beat only by a bank
  conflict, which the bound excludes.
- The tweak step of one register stage (section Tweak sequencer) is made
  inside the tweak sequencer for whatever block it is given, and the
  mutant changes only which block comes when.
- The throughput of 3 blocks per 14 cycles (section Throughput) is the one
  stated figure that the wait can lower. While the gather waits on tag 40
  for its tweak encryption it sends no block, and the dispatcher's queue of
  four blocks runs dry after about 19 cycles at the full rate. The
  ``workload`` run measures the figure and fails under 3.0, and it passed
  on this mutant in the sign-off run. A run that provokes the wait often
  enough would need tag 40 admitted again and again with its first lines
  present before its tweak encryption has finished. The specification
  states the rate for the sustained workload of the testbench and not for
  such traffic, so a top-level check there would test a bound that is not
  stated. No such run exists, and we did not measure the loss.

The unit bench's catch therefore stays the record for 107.

What the proofs leave out:

- Shift mode. ``scan_en`` is held at 0. In shift mode the gate of mutant 9
  would clock entry 0's scan flops at the falling edge of ``scan_clk``,
  which neither these proofs nor the sign-off's mutant stage judge.
- The memory models. The miters cut every 64 x 256 memory, so the proofs
  hold for any contents but say nothing of the memories themselves.
- The input registers of the miters rest on every input of these units
  changing only at a rising edge of ``core_clk``. We read this from the
  RTL and did not prove it.
- The link between the gather's ``admit_valid`` and the ingress table
  write is read from the descriptor's two assignments, not proved.
- No run shows the mutant 9 miter failing on mutant 9 itself. A scratch
  copy of the miter without the admission rule should fail once five
  admissions overflow the queue, about 11 steps from reset. Its bounded
  check reached step 8 and was stopped after 45 minutes, undecided.
- Yices alone decided the proofs. The induction step of the mutant 9 miter
  on z3, run as a cross-check, was stopped undecided after 18 minutes.
- The sign-off still counts 9 and 100 as survivors, and its mutant figures
  (29 of 30, 18 of 20) do not change with these proofs.
