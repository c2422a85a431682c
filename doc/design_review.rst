Bellowsfish-ICE design review
=============================

The plan was reviewed against the requirements before any design work. The
review worked concrete cases through normal operation, through limits,
errors and mode changes, and through the budgets, and kept only faults
that it could show with a failing case. Every fix below is part of
Bellowsfish-ICE design specification.

Bench runs are named as ``test=NAME``. The status column gives the result
of the bench stage of ``signoff run signoff/bellowsfish.toml --only
lock,design,bench``, in which all 12 bench runs passed, and of ``make
model``, in which both Murphi models passed. A row passes where the named
run or model performs its failing case, and is partly covered where some of
the case is not performed, as stated. The RTL assertions named below fired
in no bench run. Of them, ``credit_within_five_cycles``,
``tweak_step_one_cycle``, ``key_reads_per_block`` and ``key_read_rounds``
were each seen to fire on a planted bug, and the others have not been tried
that way.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 22 16 23

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Each block needs 15 round keys and a key macro gives one a cycle, so
       two interleaved blocks need 30 reads in 28 cycles. A unit then
       finishes 2 blocks in 30 cycles, and three units give 2.8 blocks per
       14 cycles instead of 3.0.
     - serious
     - The dispatcher applies round key 0 at issue from 16 x 128 flops, and
       a unit reads only keys 1 to 14.
     - ``test=workload`` (blocks per 14 cycles), assertion that a unit reads
       its key macro at most 14 times a block
     - Passes. ``test=workload`` gives 3.001 blocks per 14 cycles, and
       ``key_reads_per_block`` and ``key_read_rounds`` fired in none of the 11
       bench runs.
   * - R2
     - The bitmap macro has no write mask, so a beat costs a read and a
       write. With four credits, beats of four tags in cycles 0 to 3 finish
       their updates in cycle 8 and the last credit is late. A credit that
       does not wait lets the update backlog grow and starves the gather.
     - serious
     - Two credits, and the credit after the bitmap write. The gather's
       share of the port is in S7.
     - ``model/pipelines.m``, credit-latency assertion in
       ``test=out_of_order`` and ``test=workload``, ``ingress_credit_tb``
       of ``make unit-bench``
     - Passes in the unit bench. ``ingress_credit_tb`` drives the ingress and
       the staging banks, and sets the gather's bitmap requests and staging
       reads cycle by cycle. The gather requests the port in every cycle,
       with a new tag after each grant, while the engine sends beats of four
       tags on every credit. A read of a beat's bank is forced at 0 to 5
       cycles after its ``rsp_valid`` for 1 to 3 cycles, with a beat of
       another tag and bank right behind it. In its run the credits of 3,060
       beats with no conflicting read left within 5 cycles (worst 4), and
       those of 1,242 beats with one left within 5 cycles of the last
       conflicting read. With the gather idle a lone beat's credit came 3
       cycles after its ``rsp_valid`` and the second of two back-to-back
       beats 4, as the plan states. The worst
       case of 5 cycles was not reached, because with two credits the
       gather's win never fell on the second beat of a pair. The bench fails
       on a credit one cycle late, on a staging write that ignores the read
       of its bank and on a gather read that ignores the stale flag, each
       planted in a copy of the RTL (``tb/unit/plant_faults.sh``).
       ``model/pipelines.m`` passes (2,534,942 states) with the 5-cycle
       check, but it gives the ingress plain priority and has no bank
       conflicts. ``test=model_cases`` feeds twelve commands one line at a
       time, so that the gather parks and switches at nearly every line, and
       sends pairs of duplicates of two tags back to back in between. Their
       lines are in a staging bank that holds no line left for the gather to
       read, and all 144 of their credits left within 5 cycles (worst 4). The
       top-level bench cannot make the gather switch in every cycle or force
       a bank conflict in a chosen cycle. The credit phases of
       ``test=workload`` and ``test=out_of_order`` check the bound with the
       gather idle.
       ``credit_within_five_cycles`` covers the other cycles, bank conflicts
       excepted, and fired in no bench run.
   * - R3
     - Under full load every key macro cycle is a read, so a key reload
       finds no write cycle. Reloading a slot with commands in flight mixes
       old and new round keys in their blocks, and they complete as good.
     - serious
     - Commands in flight are counted per slot, a slot is written only at
       zero with ``desc_ready`` low meanwhile, and the dispatcher empties
       every unit for two 28-cycle periods.
     - ``test=key_reload``
     - Passes. ``test=key_reload`` loads an idle slot during traffic on other
       slots, loads a slot with commands in flight (descriptor refused and
       ``key_ready`` low until they complete) and compares the ciphertext of
       every command. ``no_key_write_under_read`` and
       ``no_issue_during_reload`` fired in no bench run.
   * - R4
     - A sector can reach the tweak sequencer before its tweak encryption
       (about 35 cycles) has been written, and is then encrypted under a
       stale context row without any error.
     - serious
     - A ready bit per command for its next sector's tweak. The gather
       starts no sector while the bit is clear.
     - ``test=out_of_order`` (beats in the cycle after admission, short
       sectors back to back)
     - Passes. ``test=out_of_order`` sends line 0 of ten single-sector commands
       in the cycle after their handshake, checks that it left in that cycle
       and compares their ciphertext.
   * - R5
     - Beats of a tag that is not admitted sit in the beat buffer and hold
       every credit, so the ring never frees and the slice deadlocks.
     - serious
     - The descriptor handshake is the admission. Beats of other tags are
       dropped and counted and their credits returned, and the engine sends
       a tag's beats only after its handshake.
     - ``model/messages.m``, ``test=errors`` (unknown tag)
     - Passes. ``model/messages.m`` sends beats of tags without a command.
       ``test=errors`` sends stray beats of a rejected tag and of tags 56 to
       63, checks ``DROP_TAG`` and sees every credit return.
   * - R6
     - With ``core_rst_n`` alone the write pointer returns to 0 while the
       read side still reads from 40, so 216 stale entries go out as AXI
       writes. Holding the write side instead leaves accepted AWs without
       W beats, and late B responses count for a re-admitted tag.
     - serious
     - Either reset clears the FIFO on both sides. The AXI master finishes
       accepted bursts with zero strobes and takes every B before the clear
       ends.
     - ``test=reset_core`` (with AXI back-pressure), ``test=reset_noc``,
       ``test=reset_crossing``
     - Passes. ``test=reset_core`` resets the core in mid-traffic with AXI
       back-pressure and reports a new AW in the reset, a stale byte after it
       or a byte written twice. ``test=reset_noc`` and ``test=reset_crossing``
       (each reset at 16 consecutive core cycles around a command's first AW)
       pass as well.
   * - R7
     - The engine and the slice leave a core reset at different times, so a
       credit is lost or a stale credit pulse gives the engine more credits
       than buffer entries. Stale responses land in a re-admitted tag's
       window.
     - serious
     - The engine holds no credit while the slice is in reset, and the
       slice grants both after it. The engine discards responses to reads
       issued before the reset.
     - credit count of the transport model in ``test=reset_core``,
       ``test=reset_all`` and ``test=reset_crossing``
     - Passes. In ``model/messages.m`` the engine drops its credits at the pin
       while the slice enters reset later. The transport model counts credits
       in ``test=reset_core``, ``test=reset_all`` and ``test=reset_crossing``
       (never more than two, exactly two after each release, no pulse later
       than 4 cycles into a reset). The bench resets at a random cycle of
       the traffic, not on purpose in the last cycles before the assertion.
   * - R8
     - A beat with a header parity error, an unknown tag or a line outside
       its window is never written, so its credit never returns and the
       missing line blocks the ring.
     - serious
     - Every beat that leaves the buffer returns its credit. Tag and window
       are checked before the write, and a header parity error is a fatal
       status until core reset.
     - ``test=errors``
     - Passes. ``test=errors`` sends a header parity error (fatal, descriptors
       refused until ``core_rst_n``), stray tags, beats outside the window and
       duplicates, and checks every counter and credit.
   * - R9
     - A clock gate whose enable comes from logic in reset stays closed, and
       gated registers (beat buffer valid bits) keep stale values through
       the reset.
     - serious
     - The clock-gate wrapper ORs the domain's synchronised reset into the
       enable.
     - four-state reset simulation, ``test=random_start`` (RTL registers
       and memories from random values, every reset at its minimum
       length), ``test=reset_all``, ``test=reset_crossing``
     - Passes. ``test=reset_all`` and ``test=reset_crossing`` pass with
       resets in mid-traffic. Six ``test=random_start`` runs start every RTL
       register and memory from random values (Verilator ``--x-initial
       unique`` and ``+verilator+rand+reset+2``, seeds 1 to 6) and show 2 to
       6 of seven control outputs off their reset value at time 0. They
       pass with the three resets together at their minimum length (two
       runs) and with each reset alone at that length, every pin high until
       then (four runs), read every register and counter at its reset value
       afterwards and compare the ciphertext of the traffic after every
       later reset. In seeds 5 and 6 ``core_rst_n`` comes first, while the
       ``hclk`` and ``noc_clk`` domains hold their random state.
       ``desc_ready``, ``cpl_valid``, ``rsp_credit`` and ``key_ready`` are
       low during it, its two credits come in cycles 3 and 4, no completion
       comes, and after the other two resets every register but
       ``WRITE_ERRORS`` reads its reset value. A final core reset follows,
       because what the core takes from the still random ``noc_clk`` side
       has no specified outcome. A copy of the RTL with ``key_ready``'s core
       reset term removed failed both runs. Copies of the RTL without the
       reset of the key loader's slot-loaded bits, of the AXI master's
       second W entry or of ``CONTROL.ADMIT`` failed in 4, 1 and 3 of the
       runs of seeds 1 to 4, the only ones run on them. Without the
       reset term of the clock-gate wrapper they pass, because no gated
       register has a reset. The four-state reset simulation
       (``make reset-xcheck``) passes on full-6's final netlist, with no
       control output unknown after the resets (11 outputs).
   * - R10
     - The credit output leaves 941 - 28 - 612 = 301 ps for clock arrival,
       clock-to-output (about 90 ps) and the output buffer (about 50 ps).
       At the 300 ps insertion of a stock tree the credit misses by about
       140 ps with these estimates.
     - serious
     - ``core_clk`` budgeted at about 240 ps, the credit register on an
       early tap at its pin, listed as clocked apart for pin timing.
     - placed timing of ``rsp_credit`` now, the post-tree run later
     - Passes. Placed with ideal clocks (run place-2) the credit path had
       71.5 ps of slack. The tree stage puts the credit register at its pin
       on the root net, and after the tree (run full-1, placement
       parasitics) its clock arrives at 30 ps and the path has +35.1 ps at
       SS. Routed, the whole sign-off run of full-7 reads +21.9 ps at SS.
   * - R11
     - A ``core_clk`` register driving ``ahb_hrdata`` has 941 ps to the next
       ``hclk`` edge against an 1,880 ps output budget. A one-cycle core
       event reaches an ``hclk`` counter one time in four, and an ``hclk``
       strobe is taken at four core edges.
     - serious
     - Every east port is registered in ``hclk``. A phase enable in
       ``core_clk``, and core events held until an ``hclk`` edge takes
       them.
     - ``test=registers`` (counters of single-cycle events),
       ``test=counter_saturation`` and ``test=line_counter_saturation``
       (counters read at 65,534, 65,535 and 65,541 events), ``test=key_reload`` (each key word taken once),
       sign-off timing of the ``hclk`` paths
     - Passes. ``test=registers`` counts single-cycle core events exactly
       (stray beats and rejections at random ``hclk`` phases, over 512
       rejections, key words out of sequence in every ``hclk`` cycle), and
       ``test=key_reload`` sees each key word taken once. Every counter is
       read at 65,534, 65,535 and 65,541 events and reads 0 after
       ``CLEAR_COUNTERS``: ``DROP_TAG`` in ``test=registers``,
       ``DROP_WINDOW``, ``DROP_DUPLICATE``, ``DESC_REJECTS``, ``KEY_ERRORS``,
       ``HEADER_PARITY`` and ``COMPLETIONS`` (also at 65,536, where it wraps
       to 0) in ``test=counter_saturation``, and ``DATA_PARITY``, ``POISON``
       and ``WRITE_ERRORS`` in ``test=line_counter_saturation``, which needs
       630,328 core cycles because each event passes the round units.
       At placement with ideal clocks (run place-2) the worst ``hclk`` path
       had +22.9 ps. After the tree, with ``hclk`` delayed to within 28 ps
       of ``core_clk``'s mean (run full-1, placement parasitics), the worst
       ``hclk`` path (``admit_valid`` to ``status_slots_busy``) has -5.9 ps
       of setup and the worst hold +4.9 ps. In the whole sign-off run of
       full-7 every ``hclk`` path meets setup and hold at SS, TT and FF.
   * - R12
     - One broadcast bus of 272 Gb/s feeds twelve slices that consume about
       340 Gb/s, so with every slice busy each gets about 2.4 blocks per 14
       cycles.
     - serious at chip level
     - None inside the slice, which meets its own rate. The shortfall is
       stated for the chip's owners.
     - Bellowsfish-ICE integration notes, section Response bus
     - Stated in the integration notes.
   * - R13
     - Two command switches in a row need a context write-back and a
       context read in one cycle.
     - minor
     - A one-entry write-back buffer with forwarding, for the residue
       memory as well.
     - ``model/pipelines.m``, ``test=out_of_order`` (switches in a row),
       ``tweak_switch_tb`` and ``gather_pick_tb`` of ``make unit-bench``
     - Passes for the context memory. The residue memory's case does not
       occur. ``tweak_switch_tb`` drives ``switch_valid`` into the tweak
       sequencer in consecutive cycles, back to a row left with blocks in
       the cycle before (284 times in its run), three switches in three
       cycles, and tweak results for a row within two cycles of the switch
       that left it (212 times). Every block's tweak is compared in the
       cycle after it is taken with the sector's tweak times alpha to the
       power of the block's index. A write-back without its alpha step, a switch read that does
       not wait for the write-back and a tweak result not merged into the
       active row each fail it. The gather never switches twice within the
       drain time of its residue buffer. Admissions are at least three
       cycles apart, so the buffer is written back by the second cycle after
       a switch, and the gather's next switch comes at the earliest in the
       fourth. A copy of the gather with its residue forwarding turned off
       passes ``gather_pick_tb``, which compares every block of 94 commands
       with their lines. ``model/pipelines.m`` passes with the write-back
       buffers and their forwarding. The top-level bench cannot force two
       switches in consecutive cycles from the ports, so switches in a row
       occur there only at random in the mixed traffic and tag rounds of
       ``test=out_of_order``, where the ciphertext is compared.
   * - R14
     - With ``noc_rst_n`` alone an error completion frees the tag and window
       while the command's beats still arrive.
     - minor
     - The ``ABORTED`` completion waits for the command's last line.
     - ``test=reset_noc``
     - Passes. ``test=reset_noc`` withholds the last line of two commands
       through ``noc_rst_n``, sees them still in flight 400 cycles later and
       completes them after the line. Its tag pass resets with every tag parked
       at a missing line.
   * - R15
     - With ``core_rst_n`` alone the ``hclk`` key port still accepts words
       for a key loader in reset.
     - minor
     - ``key_ready`` is low while the core domain is in reset.
     - ``test=key_reload`` (key word during a core reset)
     - Passes. ``test=key_reload`` holds a key word through a core reset and
       sees it taken only after the release. ``key_ready`` is checked low
       during every core reset of the bench.

Later findings
--------------

These were raised against the plan after the first review.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 22 16 23

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - ``noc_rst_n`` alone clears the AXI master's counts of W beats still
       owed and of outstanding B responses, so a burst stops in mid-way and
       the NoC port hangs.
     - serious
     - ``noc_rst_n`` is the AXI port's own reset, shared with the NoC, so
       both sides drop the outstanding transactions. ``core_rst_n`` alone
       leaves the ``noc_clk`` domain and its counts alone.
     - ``test=reset_noc``, ``test=reset_crossing``
     - Passes. ``test=reset_noc`` resets the NoC model on the same pin in
       mid-traffic with AXI back-pressure, and the model reports AW or W
       valid during the reset. ``test=reset_crossing`` asserts ``noc_rst_n``
       at 16 consecutive cycles around a first AW. ``test=reset_core``
       covers ``core_rst_n`` alone.
   * - S2
     - A late duplicate beat of an old command is taken as a line of the
       next command with the same tag, because the header has no generation
       field.
     - serious
     - The engine presents a tag's next descriptor only when it can send no
       further beat of the previous command, duplicates included.
     - ``model/messages.m``, tag choice of the bench's transport model,
       ``test=model_cases``
     - Passes. ``model/messages.m`` passes with the engine rule.
       ``test=model_cases`` sends a duplicate of line 0 of a completed
       command as the second of two beats, among lines that keep the gather
       switching, presents the tag's next descriptor 1 to 3 cycles later and
       takes the old completion in the handshake cycle. Before the ingress
       fix the 16th attempt failed: the duplicate's staging write waited a
       cycle for a gather read of its bank, landed after the admission and
       wrote the old command's full bitmap row into the new row, so the new
       command never completed. The ingress now marks a beat whose tag is
       admitted again after its lookup, and such a beat is dropped as a
       duplicate without clearing the new row's stale flag. All 23 attempts
       pass. In a second case the beat ahead of the duplicate copies a line
       that the gather is about to read, and the descriptor is presented in
       the cycle after the duplicate. When the gather's read holds the first
       beat's write for a cycle, the duplicate reads the bitmap in the
       admission cycle and its credit leaves 5 cycles after it instead of 4.
       This happened in 3 of 24 attempts. In every attempt the duplicate was
       dropped and counted, its credit returned and the new command
       completed with its own ciphertext. With the admission-cycle term of
       the ingress check removed, the new command never completes and
       ``DROP_DUPLICATE`` is one short. A read one or two cycles after the
       admission cycle is not reached there, and the top-level bench passes
       with the part of the check that serves those reads removed. Within the engine rule the
       descriptor comes at the earliest in the cycle after the duplicate,
       and the beat ahead loses at most one cycle. The gather never reads a
       bank in two consecutive cycles, and it cannot win the bitmap port,
       because that needs three refused cycles and two back-to-back beats on
       returned credits leave a free cycle before them. The bench keeps the
       engine rule when it picks a tag but has no assertion for it.
       ``ingress_credit_tb`` of ``make unit-bench`` performs the
       counterexample with the hold forced by staging reads held for several
       cycles, which the gather itself never does. The duplicate waits after
       its bitmap read, or before it behind a beat of another tag whose bank
       is read, so that its read falls from one cycle before to three cycles
       after the admission, with the tag released 0 to 2 cycles before the
       admission. In all 135 cases the duplicate was dropped and the new
       command's row and line 0 held only its own beats. With the old-beat
       mark of the ingress turned off in a copy of the RTL, the bench fails.
   * - S3
     - An asynchronously asserted reset reaches synchronous-reset registers
       through the synchroniser's clear in mid-cycle and can corrupt a kept
       key word crossing from ``hclk``.
     - serious
     - The synchronisers take assertion through their data path, so both
       edges are synchronous and timed, at the cost of a minimum reset
       length of 16 cycles.
     - ``test=reset_hclk``, ``test=reset_crossing``, ``test=key_transfer``
       (``hclk_rst_n`` at each of 32 core cycles across a key transfer),
       structure of ``reset_sync``
     - Passes. ``reset_sync`` samples the pin as data in both flops.
       ``test=reset_hclk`` resets ``hclk`` twice during a half-written key and
       AHB traffic while commands on loaded keys go on. ``test=reset_crossing``
       asserts ``hclk_rst_n`` for 16 ``hclk`` cycles in each of the 24 core
       cycles from 16 before to 7 after the ``hclk`` edge that takes word 3 of
       a data key, with a command in flight through each reset. Before the
       key loader fix a word taken in the reset's first ``hclk`` cycle was
       lost (pin falling 9 to 12 core cycles before that edge). Such a word is
       now passed on, so the key is complete in 20 offsets and discarded in 4.
   * - S4
     - Many commands can have their last full block present and their tail
       missing, and a stealing result then has nowhere to wait.
     - serious
     - The gather releases the last full block only with its tail line
       present, sends the two back to back, and sends no such pair while
       the dispatcher's one stealing hold is busy.
     - ``test=out_of_order`` (tails withheld), ``test=tails`` (the tails
       of 27 and then 10 commands withheld at once)
     - Passes. The tag rounds of ``test=out_of_order`` withhold one random
       line of each command in its last sector, past the sector's first
       block, and a helper command then makes the gather park the command
       that it held. ``test=tails`` withholds the tail line of 46 one-sector
       commands of 520 bytes, then of 6 of 4,104 bytes, then of 23 and 3 of
       both, as many as the staging ring admits, and the next descriptor
       waits. Every member stops 24 bytes short of its end, and after the
       tails come in a shuffled order every block's ciphertext and every
       completion match the reference. In copies of the RTL without the
       gather's pairing rule, or with the stealing hold never marked busy,
       these rounds failed.
   * - S5
     - After a core reset the cleared write pointer can reach ``noc_clk``
       before the reset request, and the egress FIFO replays an old write.
     - serious
     - The clear handshake. The read side stops and acknowledges before the
       write pointer is cleared, and the write side accepts again only after
       the read side has cleared.
     - ``test=reset_crossing``, ``test=reset_core``
     - Passes. ``test=reset_crossing`` asserts ``core_rst_n`` at 16 consecutive
       core cycles around a command's first AW, and the bench reports a stale
       byte after the release or a byte written twice. ``test=reset_core`` does
       the same in mid-traffic.
   * - S6
     - A ``desc_ready`` computed from the descriptor has 941 - 28 - 425 - 425
       = 63 ps inside the block.
     - serious
     - ``desc_ready`` from a flop. A descriptor is taken into a holding
       register and admitted or rejected with a completion
       (``REJECT_TAG``, ``REJECT_KEY``, ``REJECT_FORMAT``).
     - ``test=errors``
     - Passes. ``desc_ready`` is a flop in the RTL, and ``test=errors`` passes
       with each reject code. The whole sign-off run of full-7 meets setup
       and hold on every port in both modes at SS and FF.
   * - S7
     - An engine that sends on a credit in the next cycle, as the bench's
       transport model does, gets each credit back in 4 cycles, and the
       bitmap port then carries a read or a write in every cycle. With plain
       ingress priority the gather's bitmap read for a command switch waits
       for as long as beats keep coming, and the round units run short of
       blocks. Found while writing the pipeline model, whose liveness check
       cannot show it.
     - serious
     - A gather request refused in 3 cycles since its last grant wins the
       next cycle in which a beat's read would start. A write is never
       delayed, and the worst credit stays at 5 cycles.
     - ``test=workload`` on 8 seeds, ``credit_within_five_cycles``,
       ``ingress_credit_tb`` of ``make unit-bench``
     - Passes. ``test=workload`` on seed 8 gives 2.889 blocks per 14
       cycles before the fix and 3.012 after. In ``ingress_credit_tb`` the
       gather's request, held while beats come on every credit, was granted
       by its fifth cycle every time (3,880 grants), and every credit with no
       conflicting read left within 5 cycles. A copy of the ingress with
       plain ingress priority fails there with a request refused for 5
       cycles and more. A copy of ``model/pipelines.m`` with the win passes
       but is not part of ``make model``.

Review of the closure changes
-----------------------------

The first full pass (run full-4) changed the plan at the ports, the
dispatcher, the clock trees, ``scan_clk`` and hold repair. These changes
were reviewed in the same way before they were built.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 22 16 23

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - C1
     - A ready input taken into a register breaks valid/ready. With
       ``cpl_valid`` high in cycle 0 and ``cpl_ready`` high in cycles 0 and
       1, the transfer happens at edge 1, but an output register that sees
       the registered ready only after it sends the completion again at
       edge 2. If it moves on at every edge instead, a ready dropped at
       edge 1 loses it. On W, a beat goes twice and WLAST comes late.
     - serious
     - The raw ready drives only the pop of a two-entry output queue at the
       pins (completions and W) or the AW register, on an early tap. The
       command table takes a registered "taken" pulse a cycle later
       (runs/rtl-2.rst).
     - ``test=ready_drops``; routed setup and hold of the west and south
       ports
     - Partly. ``test=ready_drops`` passes and failed on a ready taken
       through a register, for ``cpl_ready`` and for ``axi_wready``. It is
       an extra run, performed in the coverage and mutant stages but not in
       the bench stage. ``axi_bready`` cannot fall from the pins, so the
       unit bench ``b_capture_tb`` fills the capture buffer from the AXI
       master's own ports. It checks ``axi_bready`` low while the buffer is
       full and high in the cycle after a drain, and every response
       acknowledged once, and it failed with ``axi_bready`` computed
       without the response of its own cycle. In 16 rounds ``noc_rst_n``
       at its minimum length, or the FIFO clear of ``core_rst_n``, reaches
       the master from 2 edges before the buffer is full to 5 after. Each
       leaves the buffer empty and ``axi_bready`` high, and the next 12
       responses are each acknowledged once. The bench failed with the
       capture count or its pointers left out of the reset and with the
       buffer not drained during a clear. Routed (full-7), the west and
       south ports meet setup and hold at SS and FF in the whole sign-off
       run.
   * - C2
     - With ``desc_valid`` registered apart from the descriptor, a ready
       flop computed before the previous allocation admits the next
       descriptor: with 300 free lines and two 256-line descriptors in
       consecutive cycles, the second window overwrites the oldest
       command's lines.
     - serious
     - ``desc_valid`` and ``desc_data`` go only into the holding register,
       which is checked in the next cycle. ``desc_ready`` is a flop and
       stays low while the holding register is full.
     - ``test=ring_full``, ``test=errors``
     - Passes. ``test=ring_full`` failed on a free-line check that left out
       the pending admission. Note that ``desc_ready``'s next value still
       takes this cycle's handshake, so ``desc_valid`` reaches one more
       register, on the same early tap.
   * - C3
     - With ``scan_clk`` entering beside ``core_clk`` and the ``hclk``
       balancing delay after its root mux, every ``hclk`` sink in shift
       arrives 60 to 120 ps after the ``core_clk`` sinks, and the
       ``core_clk`` to ``hclk`` D paths fail hold in shift.
     - serious
     - The functional balancing delay sits ahead of the ``hclk`` root mux
       on the functional input, and the shift delays on the ``scan_clk``
       branches ahead of the muxes (runs/cts-7.rst).
     - own clock report in shift at SS and FF; shift hold in the whole run
     - Passes. The tree stage balances the shift means to within a few
       picoseconds. In the whole sign-off run of full-7, shift hold is
       +20.8 ps at SS and +12.3 ps at TT, and at FF its only misses were
       the two ``core_clk`` endpoints that also missed in func mode.
   * - C4
     - A copy of the issue register beside each round unit adds 70 to
       100 um of wire to the failing path from the queue read pointer
       through the queue mux and whitening to the issue register.
     - serious
     - The issue register stays at the queue, and the queue head is read
       ahead into a register, so the pointer and queue mux leave the issue
       cycle (runs/rtl-3.rst).
     - routed setup on the dispatcher paths; ``test=workload``
     - Passes. ``test=workload`` gives 3.004 blocks per 14 cycles, and the
       issue path gained 67 ps at placement. Routed, the whole sign-off run
       of full-7 meets setup at SS (+1.1 ps, worst path in the gather).
   * - C5
     - Clock gate clones tuned on typical slews: a buffer that just meets
       60 ps at TT is about 95 ps at SS.
     - minor
     - Clones are cut by a 20 um bound and 24 fF of load and sized from the
       SS tables for 55 ps (runs/cts-6.rst).
     - own clock pin slews at SS and FF; sign-off clocks group at TT
     - Partly. At global route of the tree trial, 78 clock pins were over
       60 ps at SS, 21 at FF and 28 at TT (own reading), against 392, 194
       and 254 before. Routed, full-6 still had 24 pins over at TT on the
       two port branches, and once these were cut into groups (cts-8) the
       sign-off's clocks group read none over in full-7 (worst 49.0 ps).
       The own clock report now reads every pin of each tree at SS and FF.
       Routed in full-8, the sink clock pins of core_clk are worst at
       66.5 ps at SS (12 over 60 ps, the worst at a register file's
       ``wclk``) and 54.5 ps at FF, those of noc_clk at 74.0 and 61.7 ps
       (a register file's ``rclk``), and hclk's at 31.7 and 22.0 ps. Over
       every pin of the trees core_clk reads 124.7 ps at SS and 130.8 ps at
       FF, at the clock inputs of gate clones, with 268 pins over 60 ps at
       SS. The worst at SS, ``u_writeback_gate.u_icg_clone_16``, hangs at
       the far end of a 100 um net of a ``BUFx24`` at the eighth level
       (22.4 fF of wire, read on full-7, whose tree full-8 repeats). The gate clones
       are therefore not yet placed and sized for SS slews everywhere.

Review of the port queues and the dispatcher head register
----------------------------------------------------------

The port change of C1 and C2 and the head register of C4 were reviewed
again as built, from the specification alone (runs/rtl-4.rst gives what
the RTL did for each).

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 22 16 23

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - P1
     - W waited for the AW handshake. A NoC port that raises
       ``axi_awready`` only with ``axi_wvalid``, as AXI allows, hangs the
       slice.
     - serious
     - W starts a burst once it is formed. W may lead or follow AW by one
       burst.
     - AXI slave modes that wait for WVALID before AWREADY and for AW
       before WREADY
     - Passes. ``test=backpressure`` and ``test=workload`` with
       ``+axi_order=aw_needs_w`` and ``+axi_order=w_needs_aw``, and
       ``test=core_reset_aw``, pass at 3.004 blocks per 14 cycles. On the
       AXI master before the fix ``backpressure`` stopped and ``workload``
       hit its watchdog.
   * - P2
     - A descriptor of a slot taken in the cycle its key load starts could
       mix two keys.
     - serious as stated
     - Not a fault of the RTL: the loader counts the holding and admission
       registers and checks the slot in the load's fourth cycle. The
       interface now names the key such a descriptor gets.
     - ``test=key_reload`` with a descriptor at each cycle around the load
     - Passes. ``test=key_load_sweep``, an extra run, presents a descriptor
       of the slot in each cycle from 4 before to 47 after the ``hclk``
       edge that takes word 3. It is taken at once under the old key up to
       cycle 1 and held and run under the new key from cycle 2, as the
       interface now states in cycles from that edge. Its earlier miss was
       the bench's, which counted from the ``hclk`` edge before. It failed
       with the load started a cycle late.
   * - P3
     - A result in the one cycle of ``noc_abort`` was written and
       acknowledged, because its tag's drop bit rose a cycle later.
     - serious
     - The egress drops results in that cycle too.
     - ``test=reset_noc`` with the tag admitted again at once
     - Passes. ``test=abort_readmit`` aborts at 60 offsets, takes each
       ``ABORTED`` completion at once and admits the tag again; on the
       egress before the fix it found a byte written after the completion.
   * - P4
     - A rejection waiting for a full completion queue holds
       ``desc_ready`` low, so an engine that serves descriptors before
       completions hangs.
     - minor
     - The interface requires that ``cpl_ready`` never waits for
       ``desc_ready``.
     - ``test=errors`` (rejection rounds), ``test=completion_waits``
     - Passes. The rejection rounds of ``test=errors`` pass and kill a
       mutant of the descriptor register's clock gate. The interface now
       leaves the order between a waiting rejection and waiting completions
       free, and ``test=completion_waits``, an extra run, checks what it
       states: every completion once, ``desc_ready`` low until the
       rejection has entered the queue, and the tag admitted again. It
       failed with the rejection's wait for a picked completion removed.
   * - P5
     - The wording let a taken rejection release a tag in flight.
     - minor
     - Only an admitted command's completion frees its tag (the RTL already
       did so).
     - ``test=reject_in_flight``
     - Passes. It failed when every taken completion released its tag.
   * - P6
     - Completions that wait were promised in finish order, which nothing
       keeps.
     - minor
     - The order of waiting completions is free.
     - ``test=completion_waits``
     - Passes, the same run as P4.
   * - P7
     - An AW pending when a core reset starts the FIFO clear had no stated
       outcome.
     - minor
     - Stated: it stays valid and its beats go with zero strobes (the RTL
       already did so).
     - ``test=core_reset_aw``
     - Passes. It failed when ``axi_awvalid`` was cleared by the FIFO
       clear.
   * - P8
     - ``axi_awvalid`` and ``axi_wvalid`` stay high for up to three
       ``noc_clk`` edges after ``noc_rst_n`` falls.
     - minor
     - The bound is stated for the NoC owner.
     - the bench's AXI model, which fails a run after 4 cycles
     - Passes in ``test=reset_noc`` and ``test=reset_crossing``.

Review of the release 1.1 clock plan
------------------------------------

The plan for the fifth attempt at the insertion limit was read in the same
way against the requirements and the run records, with the stage budget,
the port budgets, hold at SS and FF, the ``core_clk`` to ``hclk``
crossing, the early taps and shift balancing worked through. No fault was
found in the port budgets, hold, the crossing or the early taps.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 22 16 23

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - D1
     - A budget of 35 ps a level and a 300 ps gate is too low. A level
       whose buffer spans 100 um costs about 58 ps (30 ps in the cell,
       28 ps of wire at 16 ohm/um), and there are about 2,100 leaf nets,
       so a four-level tree of our own works out at about 330 ps at the
       tree stage.
     - serious
     - Map every sink's arrival first, fix the tail where it lies, and
       measure each candidate on one region before it goes into the flow.
     - arrival map and tree-stage trials (runs/cts-9.rst)
     - Done. The map shows eleven stages on every path and a tail where
       the sinks are sparse. A four-level tree of our own gave 383.2 ps
       (trial t1), because its top nets of 230 and 284 um cost about
       50 ps of wire each. Two levels with short branch stages above them
       give 336.9 ps at the tree stage (v5), so the 320 ps gate is still
       missed.
   * - D2
     - ``scan_clk`` in shift misses at the ``noc_clk`` registers whatever
       ``core_clk`` does: the 294 um branch costs about 155 ps and the
       ``noc_clk`` tree about 204 ps routed.
     - serious
     - The tree-stage gate covers every domain in both modes, and the
       ``noc_clk`` side fits on its own. No port is added.
     - tree-stage and routed ``scan_clk`` figures per domain
     - Partly. With the ``noc_clk`` upper tree of cts-9 the ``noc_clk``
       sinks see ``scan_clk`` at 330.7 ps at the tree stage (375.3 ps in
       full-9's tree stage), within 350 ps but over the 320 ps gate.
       On the final database of full-11 a timing probe reads 333.5 ps at SS.
   * - D3
     - Double-width wires on M5 to M7 cannot be built (full-6's detailed
       route stalled at 348 to 450 markers), and a clock layer range of M5
       to M7 applies to every clock net and gave 108 ps of skew at global
       route.
     - serious
     - Clock nets stay on M4 to M7 with double spacing on the upper nets.
     - the full run's detailed route
     - Kept in the flow (``flow/cts_finish.tcl``). The detailed route of
       full-11 with the new tree ended with 0 violations.

Review of the fifth tree
------------------------

The tree of runs/cts-9.rst was read in the same way by one reader who had
no part in it, with the requirements, the plan, the flow scripts and the
arrival maps and reports of the trials. It ran no tool. It worked the
latest path, an estimate of the routed arrivals from full-9's change
between its tree-stage and routed maps, skew, slew, the port budgets, the
1:4 crossing and the construction. It found no fault in skew, slew, the
port budgets of ``desc_ready``, the completion outputs and the south
outputs, the crossing, or the construction.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 22 16 23

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - E1
     - The latest sink (``u_front.u_ingress.g_entry[1].data[221]``,
       336.9 ps at the tree stage, 341.7 ps in shift) hangs on a level-2
       buffer 74 um from the root, five branch stages down (162.1 ps),
       while level-2 buffers 183 to 250 um away are three stages down
       (116.7 ps). Scaled by full-9's change from tree stage to routed
       wires, it lands at about 349 ps in shift, and at 360 ps with the
       99th-percentile change.
     - serious
     - Branch by distance: a stage drives the top-level buffers within one
       step itself and carries only the others on.
     - tree-stage map and own clock report in both modes, then global
       route, before the full run
     - Open. The fix as stated was tried (cts-9, s11) and made the latest
       subtree 358.5 ps before padding instead of 337.3 ps. The root
       driver and the first branch stages then drive the near buffers as
       well, which is the likely cause; the paths were not read.
   * - E2
     - The tree stage's ``repair_design`` crashed (signal 11) in four
       trials (f1, f2, v1, v2), each at the same point. One clean run of
       the submitted order (v5) does not show that the cause is gone.
     - serious
     - Find the stale object, or run the repair in a fresh process that
       reads the database written after the tree.
     - the tree stage run to its database repeatedly, free of signal 11
     - Open. All four crashes deleted the builder's cells before repair
       (with odb in f1, through the timer in f2, v1 and v2). The two runs
       that kept them until after repair passed (v3 kept them for good,
       v5 deleted them after repair), and so did the trials that built
       the tree and repaired it in a process of their own. The cause is
       not found.
   * - E3
     - The ``noc_clk`` root driver now also drives the new ``noc_clk``
       upper tree (121.8 um instead of 41.3 um), so every south port
       register sees the clock about 23 ps later. 252 of the 271 south
       offset registers are behind the ``noc_clk`` mean, by up to 32.3 ps
       at SS, which makes the offset row's reason untrue and adds hold
       buffering on the ready and B inputs.
     - minor
     - Start the south branch ahead of the root driver, from a buffer of
       its own at the root mux, and read the offset rows again.
     - offset registers in the own clock report, the hold-buffer report
       by cause (port, full-9 354.7 um2)
     - Partly. The branch now starts at the root mux through a buffer of
       its own (cts-9, v7). 72 of the 271 south offset registers stay
       behind the mean at SS, by at most 9.5 ps, and the offset reason is
       not yet rewritten.
   * - E4
     - The tree stage ends at setup -10.6 ps, hold -6.9 ps and TNS
       -0.17 ns, where full-9 ended near zero. Each macro takes its clock
       from the nearest level-1 buffer, so the two halves of staging bank
       0 are 27.7 ps apart, and the worst setup path runs from the
       ingress ``head`` register into bank 0's second half.
     - minor
     - Feed both macros of a bank from one buffer, chosen from the
       subtree of the registers that write it.
     - setup and hold of the tree stage and of global route, routed setup
     - Open.
   * - E5
     - ``rsp_credit`` keeps +8.4 ps at SS after the tree stage (full-9:
       +33.6 ps). Hold repair put three ``BUFx2`` (121.4 ps) on the part
       of the net that the port shares with ``initial_left[0]``, which
       holds by +0.9 ps at FF.
     - minor
     - Split the credit register's fanout before repair, so that hold
       buffers for the internal loads go after the split.
     - the tree stage's ``rsp_credit`` report, routed ``rsp_credit`` at SS
     - Open.
   * - E6
     - ``core_clk``'s mean is 16.3 ps above ``hclk``'s at SS and 20.9 ps
       at FF, where the plan keeps them within 10 ps. The count of
       balancing buffers is rounded once from the first buffer's step.
       No failing crossing path was found.
     - minor
     - Add the buffers one at a time with a new reading, toward
       ``core_clk``'s routed mean.
     - the own clock report's mean difference, routed hold on the
       ``core_clk`` to ``hclk`` paths
     - Fixed at the tree stage: eight buffers, one at a time, leave
       ``hclk``'s mean 6.0 ps after ``core_clk``'s at SS (cts-9, v7). Not
       routed.
