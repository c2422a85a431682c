Protocol models
===============

The response ingress, the descriptor admission and the bitmap, residue and
context update pipelines are checked in two Murphi models before their RTL
is written. ``make model`` runs ``model/check_models.sh``, which compiles each
model with Rumur (``cc -O2 -mcx16``, 4 threads) and fails on any error,
invariant violation, deadlock, missing state count or a run past five
minutes.

Message model
-------------

``model/messages.m`` contains the transport engine, the north and west ports
and the core of the slice as asynchronous rules:

- the engine with two credits, sending a command's lines in any order after
  its descriptor handshake, plus duplicates, beats outside the window and
  beats of a tag that it has no command on
- the descriptor handshake into a one-entry holding register with a
  registered ``desc_ready``, and admission or ``REJECT_TAG`` in a later step
- a beat buffer of two entries, the tag, window and duplicate checks, the
  staging write and the credit of every beat
- the gather, AXI write and B response of a line as one step in line order,
  completion once all lines have arrived and been written, and the tag freed
  when the completion is taken
- windows allocated at the ring head and freed in admission order
- ``core_rst_n`` alone, with the engine dropping its credits and its
  commands at the pin while the slice logic enters reset later, through its
  synchroniser, and ``noc_rst_n`` alone, with ``ABORTED`` completions

Every beat and command carries a ghost command number, so a write of one
command's beat into another command's window is seen directly. A message
that a state does not expect (a beat into a full buffer, a third credit, a
descriptor into a full holding register, a completion that the engine has no
command for) is an error. The invariants check ownership of staging lines,
that a present line holds its own command's data, window order, credit
conservation (after quiescence the engine holds both credits) and that no
command completes before all its lines. A liveness property requires that
the slice can always drain to empty, and deadlock detection is on. No
counterexample in the runs below came from either of them.

Size. Two tags, two credits, commands of two lines with a third line index
that lies outside every window, a staging ring of four lines (two windows)
and ghost command numbers modulo 2. This is the smallest size at which two
beats of different tags sit in the buffer, a beat can be a duplicate or lie
outside its window, a tag is reused while a duplicate of its previous
command can still arrive, and windows wrap around the ring. One core reset
is allowed per run, so that the liveness check cannot be met by resetting.
``noc_rst_n`` and the faulty beats are unlimited.

Left out:

- commands of three lines, and a ring of six lines. With three windows a tag
  can be admitted again while its old window still waits behind an older
  one. Runs with rings of 6, 7 and 8 lines all ran past five minutes (over
  25 million states), so this case is not covered.
- data parity, poison, header parity and the fatal state, ``REJECT_FORMAT``
  and ``REJECT_KEY``, the key slots and ``hclk_rst_n``
- the egress FIFO clear handshake, which is taken as one step of
  ``noc_rst_n``
- the beat timing, which is in the pipeline model

Pipeline model
--------------

``model/pipelines.m`` advances the whole pipeline by one rule per
``core_clk`` cycle. The inputs of a cycle are a beat (if the engine holds a
credit), an admission or a completion, and the gather's action (idle, one
block, or a command switch). It contains:

- the bitmap macro with one row per tag, one access per cycle and read data
  in the next cycle
- the ingress read in one cycle and the write in the next, with the credit
  register set by the write
- the gather reading its row only in a cycle that the ingress leaves free,
  and applying every ingress write to the row that it holds
- the per-tag stale flag set at admission instead of a clear write
- the residue and context units, each with its own table, the current row,
  and a one-entry write-back buffer that drains in a cycle without a read
  and forwards to a read of the same row. The context unit switches one
  cycle after the gather (``switch_valid``).

It checks that every bitmap row equals the lines written since admission,
that the gather's view equals the true row, that a restored residue or
context row equals the last value written, that the write-back buffer is
never full at a switch, credit conservation, and that every credit leaves at
most 5 cycles after its beat's ``rsp_valid`` cycle.

Size. Two tags, two lines per row, two credits, and residue and context
contents as counters modulo 3. Two tags are the least for a switch, a switch
back and two back-to-back beats of different tags.

Left out:

- staging bank conflicts. The 5-cycle bound is stated without them, so the
  gather never holds a bank in the model.
- the tag and window checks, which are in the message model. Admission and
  completion of a tag are taken only when no beat of that tag is in the
  pipeline, which is what the message model's rules give.
- the data in the residue and context rows

Results
-------

Both models pass at the sizes above.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time (4 threads)
   * - ``messages``
     - 2,500,315
     - 10,217,065
     - 45 s
   * - ``pipelines``
     - 2,534,942
     - 38,467,934
     - 53 s

Two faults were found in earlier, larger versions of the message model, and
the rules below now exclude them:

- A credit pulse sent by the slice in the synchroniser cycles after
  ``core_rst_n`` was asserted reached the engine after the release, so the
  engine held three credits. The invariant "no credit while the slice is in
  reset" failed after 355 states.
- A duplicate of an old command sat in the beat buffer while the tag's next
  descriptor was taken. The old command then completed (``ABORTED``), the
  descriptor was admitted, and the duplicate was written into the new
  command's window. The engine had kept its rule, because the duplicate was
  already sent. The error came after 1,503,466 states.

Each rule was then removed in a copy of a model, one at a time, to show that
the models can fail. Every copy failed with the error below (one thread, so
the state counts at the error differ from a 4-thread run).

.. list-table::
   :header-rows: 1

   * - rule removed
     - error
     - states
   * - duplicate check
     - staging line written twice
     - 890
   * - ``desc_ready`` low after a handshake
     - descriptor taken with the holding register full
     - 77
   * - lookup after the admission
     - beat written into another command's window
     - 17,237
   * - admission after earlier lookups
     - beat written into another command's window
     - 44,991
   * - engine waits for late beats
     - beat written into another command's window
     - 43,630
   * - engine discards stale responses
     - beat written into another command's window
     - 13,059
   * - ``ABORTED`` after all lines
     - invariant "no completion before all lines" failed
     - 127
   * - gather snoop
     - invariant "gather view equals the true row" failed
     - 2,434
   * - stale flag applied at read
     - invariant "gather view equals the true row" failed
     - 116,506
   * - write-back forwarding
     - restored row differs from its last written value
     - 24,736
   * - ingress priority on the bitmap
     - credit later than 5 cycles after its beat
     - 60,134

``check_models.sh`` was also run on copies with the duplicate check and the
write-back forwarding removed and on an empty directory, and it failed in
each case.

Rules for the specification
---------------------------

The models hold only with the following rules, which the port and unit
specifications must state:

- ``desc_ready`` is low in the cycle after every handshake. Its flop takes
  the handshake of the current cycle into account.
- A beat whose ``rsp_valid`` cycle is after a descriptor handshake is looked
  up in the command table only after that descriptor has been admitted or
  rejected.
- A descriptor is admitted or rejected only after every beat taken before its
  handshake has been looked up. Beats and admissions are thus processed in
  arrival order.
- ``REJECT_TAG`` is decided at admission, against the command table of that
  cycle. A completion taken between the handshake and the admission frees the
  tag, and the descriptor is then admitted. The engine must accept either
  outcome.
- ``rsp_credit`` reaches the engine in the cycle in which it is high. The
  engine ignores ``rsp_credit``, and holds ``desc_valid`` and ``cpl_ready``
  low, while ``core_rst_n`` is asserted. The reset lasts until the slice
  logic is in reset, which the minimum length of 16 cycles covers.
- A beat of a tag sent before that tag's descriptor handshake can be taken
  for the admitted command, because the header carries no command number.
  ``DROP_TAG`` covers such a beat only if the engine presents no descriptor
  of that tag until the beat's credit has returned.
- ``ABORTED`` is presented only after all lines of the command have arrived.
  Without it the engine receives a completion while lines are still on their
  way, and those lines are then counted in ``DROP_TAG`` or, if the engine
  presents the tag again, written into the new command.
- The gather reads the bitmap only in a cycle in which no ingress read or
  write needs the port.
- The bitmap needs no forwarding. Read and write of one update take two
  consecutive cycles of the single port, so the next update's read already
  returns the first one's write.
- From the cycle in which its read data returns, the gather applies every
  ingress bitmap write to the row that it holds.
- A read of a row whose stale flag is set returns zero, whether by the
  ingress or the gather. The ingress write clears the flag. The RTL adds
  one case that the model leaves out, because it takes admission only with
  no beat of the tag in the pipeline: a beat looked up before its tag is
  admitted again reads the stored row and clears nothing.
- At a switch the new row is read at once and a modified row being left goes
  into the write-back buffer, which is written in the next cycle without a
  read. A read of the row that the buffer holds takes the buffer's value. A
  unit never processes a block and switches in the same cycle. A modified
  row has therefore had a cycle without a read since its own switch, and the
  buffer is always empty when the next modified row arrives.

Weakness found by reasoning
---------------------------

With ingress priority, the gather can be kept off the bitmap for as long as
beats keep coming. A beat costs two port cycles, and its credit leaves three
cycles after its ``rsp_valid``. If the engine sends the next beat in the
cycle after it sees a credit, two credits give one beat every two cycles and
the port is busy in every cycle. The gather then cannot complete a command
switch until the beat stream pauses. The figure of 0.4 beats a cycle in the
plan assumes a longer credit loop. The specification must either state the
engine's minimum delay from a credit to the next beat or let a gather read
that has waited win once over an ingress read. A copy of the pipeline model
in which a gather read left waiting from a busy cycle wins once over an
ingress read passed (3,788,474 states, 75 s), so the 5-cycle bound survives
that choice. That copy is not part of ``make model``. The model cannot show
the starvation itself, because its liveness check can always let the engine
stop sending.

Testbench tests from the counterexamples
----------------------------------------

``duplicate_at_tag_reuse`` and ``credit_latency_gather_switches`` run in
``test=model_cases``. The top-level bench cannot hold a bank conflict or
switch the gather in a chosen cycle, so there the first sweeps the
duplicate's timing over 23 attempts and the second keeps the gather
switching at nearly every line instead of in every cycle. The unit bench
of the ingress (``tb/unit/ingress_credit_tb.sv``, ``make unit-bench``) does
both: it forces bank conflicts 0 to 5 cycles after a beat, switches the
gather in every cycle, and sweeps the duplicate's bitmap read from one
cycle before to three cycles after the tag's admission (135 cases).

.. list-table::
   :header-rows: 1

   * - test
     - stimulus
     - expected
   * - ``desc_back_to_back``
     - ``desc_valid`` held high with two descriptors of different tags
     - ``desc_ready`` low in the cycle after the first handshake, both admitted
   * - ``beat_after_handshake``
     - beats of a new tag in the first two cycles after its handshake
     - both written, no ``DROP_TAG``
   * - ``duplicate_line``
     - two beats of one line of one tag, back to back and far apart
     - one write, ``DROP_DUPLICATE`` counts one
   * - ``duplicate_at_tag_reuse``
     - a tag with all lines present, ``cpl_ready`` low, a duplicate of line 0
       with a staging bank conflict holding it in the beat buffer, the tag's
       next descriptor presented, then ``cpl_ready`` high
     - the duplicate is dropped, the new command's line 0 is written only by
       its own beat
   * - ``stale_response_after_core_reset``
     - ``core_rst_n`` with lines outstanding, then the same tag admitted again
     - the bench transport model sends no response of a read from before the
       reset, and its credit count is exactly two after the grants
   * - ``credit_at_core_reset_entry``
     - a beat in each of the last three cycles before ``core_rst_n`` is
       asserted
     - the transport model never holds more than two credits
   * - ``noc_reset_lines_missing``
     - ``noc_rst_n`` while a command still lacks lines, the last line sent
       later
     - ``ABORTED`` only after the last line, no ``DROP_TAG``
   * - ``gather_switch_with_beat``
     - the gather switches to a command in the cycle that a beat of it
       arrives
     - the line is released, no hang
   * - ``bitmap_row_reuse``
     - a tag completed and admitted again, the gather switching to it before
       any beat
     - no line of the old command is released for the new one
   * - ``switch_back_to_written_back_row``
     - after a block of command A, switches to B and back to A in
       consecutive cycles
     - ciphertext of A matches the reference model (tweak and residue
       continue)
   * - ``credit_latency_gather_switches``
     - back-to-back beats of two tags while the gather switches every cycle
     - every credit within 5 cycles
