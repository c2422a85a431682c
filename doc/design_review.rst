Bellowsfish-ICE design review
=============================

The plan was reviewed against the requirements before any design work. The
review worked concrete cases through normal operation, through limits,
errors and mode changes, and through the budgets, and kept only faults
that it could show with a failing case. Every fix below is part of
Bellowsfish-ICE design specification. The status of a row becomes closed
when the run that covers it passes. None has passed yet.

Bench runs are named as ``test=NAME``. The Murphi models are run by
``make model``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 20 6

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
     - open
   * - R2
     - The bitmap macro has no write mask, so a beat costs a read and a
       write. With four credits, beats of four tags in cycles 0 to 3 finish
       their updates in cycle 8 and the last credit is late. A credit that
       does not wait lets the update backlog grow and starves the gather.
     - serious
     - Two credits, the credit after the bitmap write, and at most one
       gather cycle between two ingress updates.
     - ``model/pipelines.m``, credit-latency assertion in
       ``test=out_of_order`` and ``test=workload``
     - open
   * - R3
     - Under full load every key macro cycle is a read, so a key reload
       finds no write cycle. Reloading a slot with commands in flight mixes
       old and new round keys in their blocks, and they complete as good.
     - serious
     - Commands in flight are counted per slot, a slot is written only at
       zero with ``desc_ready`` low meanwhile, and the dispatcher empties
       every unit for two 28-cycle periods.
     - ``test=key_reload``
     - open
   * - R4
     - A sector can reach the tweak sequencer before its tweak encryption
       (about 35 cycles) has been written, and is then encrypted under a
       stale context row without any error.
     - serious
     - A ready bit per command for its next sector's tweak. The gather
       starts no sector while the bit is clear.
     - ``test=out_of_order`` (beats in the cycle after admission, short
       sectors back to back)
     - open
   * - R5
     - Beats of a tag that is not admitted sit in the beat buffer and hold
       every credit, so the ring never frees and the slice deadlocks.
     - serious
     - The descriptor handshake is the admission. Beats of other tags are
       dropped and counted and their credits returned, and the engine sends
       a tag's beats only after its handshake.
     - ``model/messages.m``, ``test=errors`` (unknown tag)
     - open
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
     - open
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
     - open
   * - R8
     - A beat with a header parity error, an unknown tag or a line outside
       its window is never written, so its credit never returns and the
       missing line blocks the ring.
     - serious
     - Every beat that leaves the buffer returns its credit. Tag and window
       are checked before the write, and a header parity error is a fatal
       status until core reset.
     - ``test=errors``
     - open
   * - R9
     - A clock gate whose enable comes from logic in reset stays closed, and
       gated registers (beat buffer valid bits) keep stale values through
       the reset.
     - serious
     - The clock-gate wrapper ORs the domain's synchronised reset into the
       enable.
     - four-state reset simulation, ``test=reset_all`` and
       ``test=reset_crossing`` from random register values
     - open
   * - R10
     - The credit output leaves 941 - 28 - 612 = 301 ps for clock arrival,
       clock-to-output (about 90 ps) and the output buffer (about 50 ps).
       At the 300 ps insertion of a stock tree the credit misses by about
       140 ps with these estimates.
     - serious
     - ``core_clk`` budgeted at about 240 ps, the credit register on an
       early tap at its pin, listed as clocked apart for pin timing.
     - placed timing of ``rsp_credit`` now, the post-tree run later
     - open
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
       ``test=key_reload`` (each key word taken once), sign-off timing of
       the ``hclk`` paths
     - open
   * - R12
     - One broadcast bus of 272 Gb/s feeds twelve slices that consume about
       340 Gb/s, so with every slice busy each gets about 2.4 blocks per 14
       cycles.
     - serious at chip level
     - None inside the slice, which meets its own rate. The shortfall is
       stated for the chip's owners.
     - Bellowsfish-ICE integration notes, section Response bus
     - open
   * - R13
     - Two command switches in a row need a context write-back and a
       context read in one cycle.
     - minor
     - A one-entry write-back buffer with forwarding, for the residue
       memory as well.
     - ``model/pipelines.m``, ``test=out_of_order`` (switches in a row)
     - open
   * - R14
     - With ``noc_rst_n`` alone an error completion frees the tag and window
       while the command's beats still arrive.
     - minor
     - The ``ABORTED`` completion waits for the command's last line.
     - ``test=reset_noc``
     - open
   * - R15
     - With ``core_rst_n`` alone the ``hclk`` key port still accepts words
       for a key loader in reset.
     - minor
     - ``key_ready`` is low while the core domain is in reset.
     - ``test=reset_core`` (key word during the reset)
     - open

Later findings
--------------

These were raised against the plan after the first review.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 20 6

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
     - open
   * - S2
     - A late duplicate beat of an old command is taken as a line of the
       next command with the same tag, because the header has no generation
       field.
     - serious
     - The engine presents a tag's next descriptor only when it can send no
       further beat of the previous command, duplicates included.
     - tag-reuse assertion of the transport model, ``model/messages.m``
     - open
   * - S3
     - An asynchronously asserted reset reaches synchronous-reset registers
       through the synchroniser's clear in mid-cycle and can corrupt a kept
       key word crossing from ``hclk``.
     - serious
     - The synchronisers take assertion through their data path, so both
       edges are synchronous and timed, at the cost of a minimum reset
       length of 16 cycles.
     - ``test=reset_hclk``, ``test=reset_crossing``, structure of
       ``reset_sync``
     - open
   * - S4
     - Many commands can have their last full block present and their tail
       missing, and a stealing result then has nowhere to wait.
     - serious
     - The gather releases the last full block only with its tail line
       present, sends the two back to back, and sends no such pair while
       the dispatcher's one stealing hold is busy.
     - ``test=out_of_order`` (tails withheld)
     - open
   * - S5
     - After a core reset the cleared write pointer can reach ``noc_clk``
       before the reset request, and the egress FIFO replays an old write.
     - serious
     - The clear handshake. The read side stops and acknowledges before the
       write pointer is cleared, and the write side accepts again only after
       the read side has cleared.
     - ``test=reset_crossing``, ``test=reset_core``
     - open
   * - S6
     - A ``desc_ready`` computed from the descriptor has 941 - 28 - 425 - 425
       = 63 ps inside the block.
     - serious
     - ``desc_ready`` from a flop. A descriptor is taken into a holding
       register and admitted or rejected with a completion
       (``REJECT_TAG``, ``REJECT_KEY``, ``REJECT_FORMAT``).
     - ``test=errors``
     - open
