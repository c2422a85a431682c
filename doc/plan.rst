Bellowsfish-ICE design specification
====================================

Bellowsfish-ICE is one slice of the storage DPU's write path. It takes the
data of NVMe-oF write commands as RDMA read responses that arrive out of
order, puts each command's bytes back in order, encrypts them with
XTS-AES-256 (IEEE Std 1619) and writes the ciphertext to memory over AXI4.
Twelve slices sit side by side on the chip. We harden the slice flat in
ASAP7 as one level, ``bellowsfish``, at 1.0625 GHz, with 18 SRAM macros.
The requirements estimated about 50,000 placed cells. The first synthesis
gave about 110,000, and the sizing below says why.

Port and register behaviour is specified in Bellowsfish-ICE interface, and
the signals between the RTL groups in Bellowsfish-ICE unit boundaries.
Neither is repeated here.

Data flow
---------

::

   rsp_* -> ingress -> staging, bitmap -> gather -> tweak sequencer, dispatcher
         -> round units -> egress FIFO -> AXI master -> axi_*

In normal operation a command goes through these steps:

- The descriptor is taken into a holding register and admitted. The command
  gets its entry in the command table, a window of ``ceil(length / 32)``
  lines at the head of the staging ring, a cleared bitmap row and a request
  for the tweak of its first sector.
- The transport engine sends the command's lines as 256-bit beats in any
  order. The ingress writes each beat into its line of the window, sets the
  line's bit in the command's bitmap row and returns the credit.
- The gather picks a command whose next line is present, reads its lines
  in order and cuts them into 16-byte blocks along the sector boundaries.
  When it leaves a command in mid-line, the leftover bytes go to the
  command's residue row.
- The tweak sequencer gives each block its tweak. Within a sector this is
  alpha times the previous block's tweak, and at a sector start it is the
  sector's tweak from the context row.
- The dispatcher whitens each block with its tweak and round key 0 as it
  enters the queue, and issues it into a free slot of a round unit. Tweak encryptions
  take slots from the same schedule.
- Each round unit runs the remaining 14 rounds on two interleaved blocks
  and applies the output tweak in the last round.
- The egress writes each result into the two-clock FIFO, and the AXI master
  writes it at its own address with byte strobes. The command completes
  when every line has arrived, every block is written and every B response
  is back.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

A round unit has a two-stage round and holds two blocks, so a block takes
14 x 2 = 28 cycles and the unit finishes one block every 14 cycles. With
``N_ROUND_UNITS`` = N (planned 3, accepted 2 to 4) the slice finishes N
blocks per 14 cycles, tweak encryptions included. At N = 3 this is
3/14 x 16 bytes x 1.0625 GHz = 3.64 GB/s, or 29.1 Gb/s, and the goal of
3.0 blocks per 14 cycles is also the ceiling.

The workload run of the testbench measures the rate and fails under 3.0.
Its window opens 200 core cycles after the first ciphertext byte is
written on the AXI port. It ends with the last whole 14-cycle period
before the point at which the last command has been admitted and at most
4,096 bytes of the commands in flight remain unwritten. Each byte written
in the window counts as its format's slots per byte (33/512 with 512-byte
sectors, for example). The count follows the bytes on the AXI port and
not the units' own finishing times, so the figure can lie slightly above
3.0.

The stream run of the testbench feeds 8,192-byte commands of 512 and
4,096-byte sectors two at a time, lines in order, with every ready high
and B responses within 2 cycles. It judges the same window with an
allowance of one burst of four results at each edge (8.25 blocks), because
the round units drain for a few cycles whenever the windows of the two
commands finish together, and at N = 3 it reads 3.000. ``make
bench-sizes`` runs the workload and stream runs with 2 and 4 round units,
each against N blocks per 14 cycles.

Every sector costs one tweak encryption, and a 520 or 4,104-byte sector
costs one more slot for its tail, so the plaintext rate depends on the
format.

=============  ====================  =====================
sector bytes   slots a sector        plaintext at N = 3
=============  ====================  =====================
512            32 + 1 = 33           28.3 Gb/s
520            33 + 1 = 34           27.9 Gb/s
4,096          256 + 1 = 257         29.0 Gb/s
4,104          257 + 1 = 258         29.0 Gb/s
=============  ====================  =====================

The gather and the tweak sequencer can each deliver a block a cycle, which
is 4.7 times what three round units take, so the dispatcher can fill every
slot.

Ingress and credits
~~~~~~~~~~~~~~~~~~~

Each beat costs a read and a write of the bitmap macro, which has no write
mask, in two consecutive cycles of its one port. A lone beat is read in the
cycle after its ``rsp_valid`` cycle and written in the next, and its credit
is high 3 cycles after ``rsp_valid``. The second of two back-to-back beats
reads after the first one's write, so its credit is high 4 cycles after its
own ``rsp_valid``. The gather shares the port by the rule in Ingress below.
It delays a beat's read by at most one cycle, so the worst credit is 5
cycles when no bank conflict intervenes.

The rate depends on how fast the transport engine reuses a credit. We
assume that it sends on a credit in the cycle after the one in which
``rsp_credit`` is high, as the testbench's transport model does.

- Without gather reads, a credit goes round in 4 cycles, two credits carry
  0.5 beat a cycle and the bitmap port is busy in every cycle.
- With a gather request pending all the time, the port repeats read,
  write, read, write and one gather cycle. The ingress then takes 2 beats
  in 5 cycles (0.4 beat a cycle, 108.8 Gb/s) and the gather gets one cycle
  in five.
- The 5-cycle bound alone guarantees a round trip of at most 6 cycles, so
  two credits carry at least 1/3 beat a cycle (90.7 Gb/s) whatever the
  gather does. An engine that needs r cycles from a credit to the next
  beat gets at least 2 / (5 + r) beat a cycle.
- Three round units consume 3/14 x 16 / 32 = 0.107 line a cycle, so the
  guaranteed rate is 3.1 times the consumption.

More credits would not help. Two port cycles a beat cap the ingress at 0.5
beat a cycle, and with four credits the last of four beats of different
tags in consecutive cycles misses the 5-cycle bound (Bellowsfish-ICE design
review, R2).

Key schedule
~~~~~~~~~~~~

- AES-256 uses 15 round keys a block. The dispatcher applies round key 0
  at issue from its own flops (8 slots x 2 keys x 128 bits = 2,048 flops),
  and each unit reads keys 1 to 14 from its macro, one a cycle. Two
  interleaved blocks read 28 keys in their 28 cycles, which is every cycle
  of the macro.
- The macro is addressed by slot, key and round, and 8 x 2 x 14 = 224 of
  its 256 words are used.
- A key load needs write cycles that the reads never leave free. The
  dispatcher therefore issues nothing for two 28-cycle periods, the first to
  let the blocks in flight finish and the second for the writes. A load
  costs 56 cycles of issue, or 12 block slots at N = 3.

Memories
~~~~~~~~

============  ==========================  ==================================  ================================
memory        macros                      organisation                        capacity
============  ==========================  ==================================  ================================
staging       8 x ``fakeram_256x128``     4 banks of 2 macros side by side,   1,024 lines x 32 bytes = 32 KB
                                          bank = ring line [1:0]
bitmap        1 x ``fakeram7_64x256``     row = tag, bit = line of command    64 commands x 256 lines
residue       1 x ``fakeram7_64x256``     row = tag: leftover bytes and the   64 x 256 bits
                                          command's descriptor fields
context       1 x ``fakeram7_64x256``     row = tag: current tweak, next      64 x (128 + 128) bits
                                          sector's tweak
key schedule  N x ``fakeram_256x128``     one per round unit                  224 of 256 words used
egress FIFO   4 x ``fakeregfile_128x64``  4 x 64 bits side by side, write     128 entries x 256 bits
                                          ``core_clk``, read ``noc_clk``
============  ==========================  ==================================  ================================

- A window is at most 8,192 / 32 = 256 lines, and ``desc_ready`` needs 256
  free lines, so every admitted window fits. The ring holds four full-size
  windows, it never overflows and a beat never waits for space.
- An egress FIFO entry holds one result (block, address, tag and flags,
  about 180 of its 256 bits). At full rate 128 entries take
  128 / (3/14) = 597 core cycles (about 560 ns) to fill while the AXI port
  is stalled. Flow control needs far less, because at most 2N blocks are
  in the round units.

Area and outline
~~~~~~~~~~~~~~~~

The macro sizes are those of the kit's LEF views.

==========================  ==================  ============  ===========  ==================
cell                        size (um)           area (um2)    count N = 3  total (um2)
==========================  ==================  ============  ===========  ==================
``fakeram_256x128``         16.720 x 84.000     1,404.48      11           15,449.3
``fakeram7_64x256``         33.250 x 46.800     1,556.10      3            4,668.3
``fakeregfile_128x64``      8.360 x 33.600      280.90        4            1,123.6
all macros                                                    18           21,241.2
==========================  ==================  ============  ===========  ==================

At N = 2 the block has 17 macros (19,836.7 um2), and at N = 4 it has 19
(22,645.6 um2).

The core is a rectangle 1.2 times as wide as it is tall, at 54% starting
utilization with the macros included::

   A_core = (A_macros + A_cells) / 0.54
   H      = sqrt(A_core / 1.2), rounded up to whole rows of 0.270 um
   W      = 1.2 x H, rounded up to whole sites of 0.054 um

With the estimated standard-cell area of 9,000 um2, A_core =
30,241 / 0.54 = 56,002 um2 and H = 216.0 um, which gives 801 rows. The
core is then 259.52 x 216.27 um (4,806 sites by 801 rows, 56,127 um2).
Macros take 37.8% of it, and the cells fill about 26% of the rest before
halos and channels. The outline is recomputed from the standard-cell area
of the first synthesis and frozen at RTL freeze.

The first synthesis at N = 3 (flow run place-1) gave 14,503 um2 of cells
before the scan swap, so A_core = (21,241 + 14,503) / 0.54 = 66,192 um2,
H = 234.90 um (870 rows) and W = 281.88 um (5,220 sites). These figures
stand in the flow configuration and are used from then on.

The RTL is frozen at commit 3744695. Its synthesis (run full-1) gives
35,774 um2 with the macros, 54.03% of the core of 281.88 x 234.90 um
(66,213.6 um2), so the outline stays. The die adds four rows above and
below and 24 sites left and right, 284.472 x 237.06 um (67,436.9 um2).
Both are fixed from here on, and a later RTL change needs a reason from a
report, a review or a failing test, recorded in runs/. The one change
since (runs/rtl-1.rst) removes registers that duplicate another's value
and keeps state encodings through synthesis, for the proof of the netlist
against the RTL, and changes no function.

Cell count and the number of round units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis mapped to 109,917 cells with 19,349 flops, more than
twice the estimate of 50,000. Most of it does not depend on N. The per-tag
state of the descriptor, ingress and gather (64 tags of window, counts,
flags and next-line bits, kept in flops because every tag is looked up or
updated in one cycle) and the 256-bit beat and line paths make about
47,000 cells, and the round-key-0 flops and the queues of the dispatcher
about 9,000 (unit-level syntheses, estimates). One round unit is about
4,400 cells. N = 2 would therefore give about 105,000 cells, still twice the estimate, and only 2 blocks per
14 cycles against the goal of 3.0. We keep N = 3, the planned value, which
meets the throughput goal (3.001 in test=workload) and stays inside the
planned size of the locked limits (100,000 cells, synthesis up to 1.5
times that).

Port budgets
~~~~~~~~~~~~

Budgets count from the clock at the block pin. The setup uncertainty is
3% of the period of the capturing clock.

==================  ============  ========  ===========  ==================  ================================
ports               clock         period    uncertainty  outside the block   inside the block
==================  ============  ========  ===========  ==================  ================================
``rsp_*`` in        ``core_clk``  941 ps    28 ps        612 max, 280 min    301 ps, plus the port flop's
                                                                             clock arrival
``rsp_credit``      ``core_clk``  941 ps    28 ps        612                 301 ps
``desc_*, cpl_*``   ``core_clk``  941 ps    28 ps        425                 488 ps
``axi_*``           ``noc_clk``   833 ps    25 ps        335                 473 ps
``ahb_*, key_*``    ``hclk``      3,764 ps  113 ps       1,880               1,771 ps
==================  ============  ========  ===========  ==================  ================================

- Credit output. 941 - 28 - 612 = 301 ps hold the register's clock arrival,
  its clock-to-output (about 90 ps for ``SDFHx1`` at SS) and the output
  buffer and wire (about 50 ps). Both are estimates from the library. The
  credit register's clock must therefore arrive within 161 ps of the edge
  at the pin. The registers that feed it may be at most 80 ps later (the
  skew limit), which puts them at 241 ps. We budget the whole ``core_clk``
  tree at about 240 ps latest insertion at SS, root mux included, which is
  110 ps inside the 350 ps limit.
- Response inputs. The ``rsp_*`` inputs have 941 - 28 - 612 = 301 ps inside
  the block, plus the port flop's clock arrival, for the input wire and
  setup. The port flops stand at the pins with no logic in front of them.
  On the early branch (about 160 ps) they also keep 280 - 160 - 10 = 110 ps
  against the minimum input delay for their hold time.
- Descriptor ready. A ``desc_ready`` computed from ``desc_data`` would have
  941 - 28 - 425 - 425 = 63 ps inside the block, so it comes from a flop
  (see Descriptor below).
- Every output comes from a flop. Inputs other than ``rsp_*`` may pass a
  little logic before their first flop, within the budgets above.
- Ready inputs. ``cpl_ready``, ``axi_awready`` and ``axi_wready`` have a
  minimum delay of 0, while a register at the mean arrival sees the clock
  about 300 ps after the pin, so each ready takes only the port registers
  at its pins (a queue of two entries for completions and W beats) and,
  where logic behind them needs the handshake, a register that gives it
  to that logic one cycle later. Hold
  buffers on a ready that reached further gave -58.4 ps at the tree stage
  (``cpl_ready`` into 64 ``in_flight`` registers, run cts-5).
  ``axi_bvalid`` and ``axi_bresp`` go into a capture buffer first, and
  ``axi_bready`` comes from a flop.

Clocks and resets
-----------------

=============  ========  ========================  ===========================================
clock          period    source                    relation
=============  ========  ========================  ===========================================
``core_clk``   941 ps    chip clock generator      main domain
``hclk``       3,764 ps  chip clock generator      1:4 of ``core_clk``, edges aligned, paths
                                                   timed both ways, no synchronisers
``noc_clk``    833 ps    NoC clock generator       asynchronous to both
``scan_clk``   10 ns     tester                    shift mode only
=============  ========  ========================  ===========================================

The ``core_clk`` and ``hclk`` sides meet through a phase enable. An
``hclk`` toggle is edge-detected in ``core_clk`` and gives ``hclk_tick`` in
the first core cycle after each ``hclk`` edge. Core logic takes each
``hclk`` strobe in that cycle only, and holds each of its own events until
an ``hclk`` edge has taken it. The only asynchronous crossings are the
egress FIFO pointers, the FIFO clear handshake and the acknowledgements,
all through ``sync_bits`` (two flops).

Reset synchronisers
~~~~~~~~~~~~~~~~~~~

Each reset pin (``core_rst_n``, ``hclk_rst_n``, ``noc_rst_n``) drives the
data input of a ``reset_sync`` of two flops clocked by its own domain. The
pin does not reach any clear pin, so assertion and release both pass
through the data path, reach the logic on a clock edge and are timed as
ordinary register paths. All other logic uses synchronous reset, which the
``SDFH`` scan flops need because they have no reset pin. An asynchronous
clear would let an asserted reset reach synchronous-reset registers in
mid-cycle and corrupt a kept key word crossing from ``hclk``
(Bellowsfish-ICE design review, S3). The path from the pin to the first
flop is excluded from timing, because it is an asynchronous input into a
synchroniser. When ``test_mode`` is 1 the synchronised resets are held
inactive.

Because assertion is sampled, a pulse shorter than a clock period can be
missed, and every reset has a minimum length.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Every reset must stay asserted for at least 16 cycles of its own domain's
clock, with the clock running. The length covers what a reset must reach
while it is held:

- its own synchroniser, 3 cycles (two edges, and one more when the
  assertion misses the setup window of the first),
- for ``core_rst_n``, the ``hclk`` logic that must see the core in reset
  (``key_ready`` and the register copies), up to 4 core cycles later at the
  next ``hclk`` edge, and the ``noc_clk`` side of the FIFO clear through a
  two-flop synchroniser, within 3 ``noc_clk`` cycles, which is less than 3
  core cycles,
- for ``noc_rst_n``, the core side of the FIFO clear through a two-flop
  synchroniser, 3 core cycles, which is 3.4 ``noc_clk`` cycles,
- for ``hclk_rst_n``, the core side, which reads ``hclk`` registers on the
  next core edge.

The longest of these is 7 cycles of the reset's own clock. 16 cycles
leaves more than a factor of two for a synchroniser that resolves late,
and one number for all three keeps the rule simple for the chip's reset
controller. The egress FIFO clear and the AXI master's drain run to their
end on their own, however short the reset, and the dispatcher issues no
data block until the clear has finished.

Resets of one domain
~~~~~~~~~~~~~~~~~~~~

What the ports show is specified in Bellowsfish-ICE interface, section
Resets of one domain. Inside the block we keep these rules:

- ``noc_rst_n`` is the reset of the AXI port itself and is shared with the
  NoC (AMBA AXI and ACE Protocol Specification, section Reset). It clears
  the AXI master's counts of W beats still owed and of B responses
  outstanding, and the NoC drops the same transactions, so both sides
  agree that nothing is outstanding. A reset of our side alone would stop
  a burst in mid-way and hang the NoC port.
- ``core_rst_n`` does not touch the ``noc_clk`` domain, where the AXI
  master and its counts are. With ``core_rst_n`` alone the master finishes
  every burst whose AW was presented, sending the remaining W beats with
  zero strobes, and takes every outstanding B response. An AW that still
  waits for ``axi_awready`` stays valid, and ``read_quiet`` waits for its
  handshake and its B response. It issues no new AW until the FIFO clear
  has finished, and B responses of bursts issued before the clear give no
  acknowledgement to the core.
- ``hclk_rst_n`` alone resets ``CONTROL`` and the key port's assembly
  of a half-written key. Loaded keys and commands in flight are kept.
- A command aborted by ``noc_rst_n`` completes with ``ABORTED`` only after
  its last line has arrived, the gather has sent its last block and
  ``crypto_idle`` has been seen in two later cycles. ``crypto_idle`` covers
  the arrival stage, the block queue, the head register, the stealing hold,
  the issue register, the round units and the tweak requests, so no block
  of the command is left anywhere when the tag is freed, and no window is
  freed under arriving beats.
- ``noc_abort`` marks the commands as aborted, and their ``drop_tag`` bits
  rise a cycle later and stay until the tag is admitted again. The egress
  discards results while the clear runs, in the ``noc_abort`` cycle and
  from then on by ``drop_tag``, because a result written then would be
  acknowledged after the tag may have been re-admitted.

Egress FIFO clear. Either ``core_rst_n`` or ``noc_rst_n`` starts it, and it
runs in this order:

#. The write side stops writing and keeps its pointer.
#. The read side stops reading at a burst boundary and acknowledges.
#. The write pointer is cleared.
#. The read side sees the write pointer at 0, clears its own pointer and
   resumes.
#. The write side sees the read pointer at 0 and accepts results again
   (``egress_accepting`` returns to 1).

No stale entry is read, whichever reset comes first and however the
synchronisers align. Clearing the write pointer first would let it reach
``noc_clk`` ahead of the reset request and replay an old write
(Bellowsfish-ICE design review, S5).

Modes and DFT
-------------

=========  ===============  =============  =====================================
mode       ``test_mode``    ``scan_en``    clocks
=========  ===============  =============  =====================================
func       0                0              ``core_clk``, ``hclk``, ``noc_clk``
shift      1                1              ``scan_clk`` on every tree, 10 ns
=========  ===============  =============  =====================================

- The design has full scan. After synthesis our own script swaps every
  flop except the reset synchronisers for an ``SDFH`` flop, and after
  placement it stitches the chains in placement order. ``scan_out`` is
  driven low until then.
- Chains 0 to 7 are ``core_clk`` flops, chain 8 ``hclk`` and chain 9
  ``noc_clk``. No chain crosses a domain, so none needs a lockup latch.
  With about 10,000 core flops (estimate) a core chain is about 1,250
  flops long, and one shift load takes about 12.5 us.
- Each domain has a ``clock_mux`` at its root that selects ``scan_clk``
  when ``test_mode`` is 1.
- Clock gates are ``ICG`` cells inside ``clock_gate``, with their test
  enable on ``scan_en``. The wrapper ORs the domain's synchronised reset
  into the enable, so a synchronous reset reaches gated registers.
- The six reset synchroniser flops are the only non-scan flops.
- Shift mode is timed for setup and hold at SS and FF. The functional
  paths between domains are not selected while ``scan_en`` is 1.

Units
-----

Ingress
~~~~~~~

The ingress takes beats from the ``rsp_*`` port flops into a two-entry beat
buffer, one entry per credit. It checks the header parity, looks up the
tag and line window, writes the line into staging and updates the bitmap
row with a read-modify-write. Its memory is the bitmap.

- A beat whose header parity is wrong, whose tag is not admitted, whose
  line lies outside the window or is already present is dropped and
  counted. Every beat that leaves the buffer returns its credit.
- The credit is sent only after the beat's bitmap write, or its drop
  decision, and leaves from a flop at most 5 cycles after ``rsp_valid``
  when the gather holds no conflicting bank. This also holds for two beats
  of different tags in consecutive cycles.
- Only the head of the beat buffer uses the bitmap port, and its read and
  write take two consecutive cycles. The next update's read therefore
  returns the previous write, and the bitmap needs no forwarding.
- Rows are not cleared at admission. The admission sets the tag's stale
  flag, a read of a row whose flag is set returns zero to the ingress and
  to the gather, and the first ingress write of the row clears the flag.
  A beat in the buffer whose tag is admitted again after its lookup belongs
  to the old command. It reads the row as stored, is dropped as a
  duplicate and leaves the flag set.
- The ingress has priority on the bitmap port, but a gather read that has
  been refused in three cycles takes the next cycle in which a beat's read
  would start, and that beat reads one cycle later. A write is never
  delayed, so each update keeps its read and write in consecutive cycles.
  Two such wins are at least four cycles apart, so a beat loses at most one
  cycle to them and the 5-cycle credit bound holds without a bank conflict.
- Beats and admissions are processed in arrival order. A beat's tag and
  window are looked up in the cycle after its ``rsp_valid`` cycle, and an
  admission is written into the tag table in the cycle after its
  handshake. A beat on the pins in the cycle after the handshake therefore
  sees the admission, and a beat of the handshake cycle or earlier does
  not.
- After ``core_rst_n`` the ingress sends two credit pulses once it runs.

Staging
~~~~~~~

Four banks of two ``fakeram_256x128`` side by side, 1,024 lines in all.
Line k of a command lands at ring line ``(window start + k) mod 1024``,
whose bits [1:0] select the bank. A bank has one port, and the gather wins
a conflict with an ingress write, which waits.

Descriptor
~~~~~~~~~~

The descriptor unit owns admission, the ring, the command table and the
completions. It has no memory macro.

- ``desc_ready`` comes from a flop. It is high only when any descriptor can
  be admitted (the conditions are listed in Bellowsfish-ICE interface,
  section West). A descriptor taken by the handshake goes into the holding
  register and is then either admitted or rejected with a
  completion (``REJECT_FORMAT``, ``REJECT_TAG`` or ``REJECT_KEY``).
  ``desc_valid`` and ``desc_data`` reach only the holding register, its
  valid bit and the ``desc_ready`` flop, which falls after every handshake.
- The validation result (the three checks and the status) is registered,
  and a rejection is pushed into the completion queue from that register
  one cycle later at the earliest. The tag lookup thus ends at a register,
  not at the queue head. A release of the held tag while a ``REJECT_TAG``
  waits drops the rejection, and the descriptor is validated again in the
  next cycle and admitted. To find that release, the head's tag is
  compared with the held tag in every cycle and registered beside the
  handshake register.
- Completions and rejections leave through a queue of two entries. Its head
  drives ``cpl_valid`` and ``cpl_data``, and a completion is pushed only
  while the second entry is empty. ``cpl_ready`` reaches only the queue and
  a register of the handshake, and the command table releases the tag from
  that register one cycle later. A descriptor decided in that cycle already
  sees the tag free, so the ``REJECT_TAG`` rule at the ports is unchanged.
  The register carries the rejection flag (status bit 3) with the tag, and
  a taken rejection releases nothing.
- Finished commands wait in the command table while the queue's second
  entry is full. A registered pick takes the lowest tag among them and
  makes no new pick in the cycle in which it enters the queue, so at most
  one completion enters every two cycles. Waiting completions leave in tag
  order, not finish order, and the interface leaves that order free. A
  pick in the register goes ahead of a rejection in the holding register,
  which keeps ``desc_ready`` low until it is queued.
- A window of ``ceil(length / 32)`` lines is allocated at the ring head, the
  tag's bitmap row is marked stale (see Ingress) and the first sector's
  tweak is requested. Windows are freed in admission order once their
  commands have completed.
- A tag is free again once its completion has been taken, all its lines
  have arrived or been abandoned and none of its AXI writes is outstanding.
  For the key loader a command holds its slot until its completion enters
  the completion queue, and so does a descriptor in the holding register
  or the admission register.
- The header has no generation field, so a tag's next descriptor must come
  only when the transport engine can send no further beat of the tag's
  previous command, duplicates included. The slice cannot tell a late
  duplicate from a line of the new command.

Gather
~~~~~~

The gather picks a command whose next line is present and, at a sector
start, whose ``tweak_ready`` bit is set. It reads the lines in order,
registers the bank mux output, rotates bytes into 16-byte blocks in the
next stage and frames the sectors. Its memory is the residue row of each
command, which holds the leftover bytes and the descriptor fields that the
gather needs.

At a switch the new command's residue row is read at once, or taken from
the one-entry write-back buffer when the buffer holds that tag. The row
being left goes into the buffer, which is written back in a later cycle in
which the port has no admission write and no switch read. A switch to
another tag waits while the buffer is still full or an admission row is
being written, so the buffer is always empty when the next row arrives.

At a switch the gather also reads the new command's bitmap row. It gets the
port in any cycle that the ingress leaves free, and otherwise at the first
beat read after three refused cycles, so beats at the full credit rate
cannot hold a switch back. From the switch on, every ingress write of that
tag is ORed into the row that the gather holds, so a line written after the
read is not lost.

Ciphertext stealing follows these rules:

- The last full block of a 520 or 4,104-byte sector is released only when
  the line that holds its 8-byte tail is present.
- The two blocks go out back to back, marked ``blk_steal`` and
  ``blk_tail``, with no command switch between them.
- The dispatcher has one stealing hold, and the gather sends no such pair
  while ``steal_busy`` is 1.

Without the pairing rule, many commands with their last full block present
and their tail missing would each need a held result (Bellowsfish-ICE
design review, S4).

Tweak sequencer
~~~~~~~~~~~~~~~

The context row of each command holds its current tweak and the tweak of
its next sector. The tweak step is one register stage, command switch
included. The next tweak is either alpha times the current one (a shift and
one XOR level) or a context word read in the cycle before, at a command
switch or a sector start. The first sector's tweak encryption is requested
at admission and each next sector's when a sector starts, so it is one
sector ahead. A ready bit per command is set when the result is written and
cleared when the gather starts the sector.

The context unit keeps a one-entry write-back buffer as the residue does,
and the port goes to the buffer first. A switch that meets a full buffer
reads one cycle later and holds ``blk_ready`` low for that cycle, so the
buffer is empty whenever a switch captures the row being left. A tweak result for the tag in the buffer is
merged into the buffer.

Dispatcher
~~~~~~~~~~

The dispatcher queues blocks and issues them into the 2N slots of the
round units, which are spread over the 28-cycle period. It issues tweak
encryptions first, then a stolen block, then the queue.

- Each data block is XORed with its tweak and with round key 0 of its slot
  and key as it enters the queue. The stealing hold keeps the tail's tweak
  already XORed with round key 0, and a tweak request is whitened a cycle
  ahead into a staging register. A key slot is reloaded only once every
  command of the slot has queued its completion, so no queued block sees
  its key change.
- Each round unit has its own issue register (valid, whitened data, slot
  and key), loaded by the dispatcher's decision, so stage A starts from a
  local flop through one 2:1 mux into the S-boxes.
- The queue head is read ahead into a head register, which is loaded from
  the queue in the cycle after the head is issued. The decision cycle then
  starts from registers only (head register, stealing hold and staged tweak
  request), with no read pointer or queue mux before the units' issue
  registers. Two entries of the period are never less than three cycles
  apart, so the head is refilled before the next decision and no slot is
  lost.
- A data block is issued only while ``egress_space`` is larger than the
  number of results issued and not yet taken, and never while
  ``egress_accepting`` is 0.
- The stealing hold keeps the tail and its tweak until the result of the
  last full block (CC) is back. The tail padded with the last 8 bytes of CC
  is then issued ahead of the queue, and the first 8 bytes of CC go out as
  the sector's last 8 bytes.
- For a key load the dispatcher leaves every unit's slots empty for two
  28-cycle periods.

Round unit
~~~~~~~~~~

Stage A holds the S-boxes and ShiftRows, and stage B holds MixColumns (or,
in round 14, the output tweak XOR) and AddRoundKey. Two blocks alternate
between the stages, and a block passes 14 times. The unit reads its key
macro one cycle ahead of stage B, at most 14 times a block, and a write
to the macro happens only when the unit is empty.

Key loader
~~~~~~~~~~

The ``key_`` port registers are in ``hclk``, the key assembly and the
expansion in ``core_clk``. After word 3 the loader waits until no command
holds the slot (``key_load_waiting`` holds ``desc_ready`` low), then
writes round key 0 to the dispatcher and keys 1 to 14 to every unit.
``key_load_waiting`` stays high until the last write, so no descriptor is
taken during the writes. ``key_ready`` stays low until the writes have
finished and while the core domain is in reset.

The flop of ``desc_ready`` was computed before ``key_load_waiting`` rose,
so a descriptor of the slot can still be taken in the load's first cycle.
It is in the holding register in the second cycle, and the loader's
registered copy of the slot count sees it in the third. The loader
therefore reads the slot count from the fourth cycle on, and that
descriptor's command completes under the old key before any write.

Egress
~~~~~~

The write side takes each result in ``core_clk`` into one FIFO entry and
discards results of aborted tags. The read side in ``noc_clk`` builds AXI
bursts of at most 4 beats and 4 results that hold one command's bytes and
cross no 4 KB boundary. A 16-byte result at an address of 24 modulo 32
spans two beats. The FIFO pointers cross in Gray code. B responses return to the core as
acknowledgements (``ack_count`` results, ``ack_error``).

The FIFO has one read port, shared by the burst scan, which reads an
entry's header to form its burst, and the data fetch, which reads it again
for W. Each side keeps two slots and issues a read only when a slot will be
free on arrival, and the two take turns when both ask. The fetch runs ahead
of placement, and both 8-byte pieces of a result are placed in one cycle
when they share a beat, so the master drains over 0.4 results a
``noc_clk`` cycle behind a backlog (rtl-6). Four round units need 0.245.

The AXI master's port registers are these:

- AW is one register, because a burst is formed only once the previous AW
  has been accepted. ``axi_awready`` reaches only ``axi_awvalid``.
- The W side takes a burst's record once the previous burst has its last
  beat, at the earliest in the cycle after its AW is presented, and does
  not wait for the AW handshake.
  A slave may wait for WVALID before it raises AWREADY (AMBA AXI and ACE
  Protocol Specification, section Dependencies between channel handshake
  signals), and W beats that waited for AW would then hang the port.
- W beats are assembled in a beat register and pushed into a queue of two
  entries while its second entry is empty. The head drives the W pins, so
  ``axi_wready`` reaches only the head and the second entry's valid bit, and
  the queue still sends a beat in every cycle while ``axi_wready`` stays high.
- B responses go into a capture buffer of two entries. ``axi_bready`` is
  high while the buffer has room for one more response whatever is drained
  in the same cycle, which is the count plus ``axi_bready`` less the
  response drained, at most 1.

Registers
~~~~~~~~~

The AHB-Lite slave and all ``ahb_*`` and ``key_*`` outputs are ``hclk``
flops. Counters and status are kept in ``core_clk`` and copied into
``hclk`` flops every ``hclk`` cycle, and each single-cycle core event is
counted exactly once.

Floorplan
---------

::

                 north: rsp_* across the middle, rsp_credit, core_clk and scan_clk near the centre
  +-----------------------------------------------------------------------------+
  | ingress band: port flops, beat buffer, bitmap update                        |
  | [S0|S1]    [S2|S3]        [bitmap]        [S4|S5]    [S6|S7]                |
  |  desc, cpl    gather, aligner  [residue]   tweak      [context]   ahb, key   |
  | [K0] RU0          dispatcher, RU1 [K1]              RU2 [K2]  key expansion |
  |               egress write side   [F0|F1][F2|F3]   AXI master               |
  +-----------------------------------------------------------------------------+
                 south: axi_*, noc_clk
   west: desc_*, cpl_*, resets, test ports               east: ahb_*, key_*, hclk

- The ingress band runs along the north edge, under the ``rsp_*`` pins.
- The staging macros stand in mirrored pairs (MY and R0) whose pin edges
  face a shared channel of about 10 um. A pair is 43.4 um wide, and four
  pairs and the bitmap take 207 um of the 259.5 um width. Writes come down
  from the ingress band and reads leave downward to the gather on M5 to M7.
- The residue macro sits below the bitmap and the context macro beside the
  tweak sequencer, between the staging row and the round units.
- Each round unit sits beside its own key macro, and the dispatcher sits in
  the middle of the round-unit row. A column of ingress band, staging row
  and key macro is about 180 um of the 216.3 um height, so the residue,
  context and FIFO macros stand in columns without a key macro.
- The egress FIFO is at the south edge, so its ``noc_clk`` side stays small
  and close to the ``axi_*`` pins.
- Macros keep R0 or MY, so every pin edge (all pins on one vertical edge,
  M4) faces a channel or logic. Halos follow the kit's defaults (2 um).

=======  ============================================================  ======
side     pins                                                          count
=======  ============================================================  ======
north    ``rsp_valid``, ``rsp_hdr``, ``rsp_data``, ``rsp_credit``,      308
         ``core_clk``, ``scan_clk``
west     ``desc_*``, ``cpl_*``, the three resets, ``test_mode``,        189
         ``scan_en``, ``scan_in``, ``scan_out``
south    ``axi_*``, ``noc_clk``                                        354
east     ``ahb_*``, ``key_*``, ``hclk``                                159
=======  ============================================================  ======

Signal pins use M5 on the north and south edges and M4 on the east and
west edges. The power grid has M1 and M2 rails, M5 and M6 straps that also
run over every macro and reach its M4 supply pins, and M8 and M9 straps
that form the block's supply pins. Signals are routed on M1 to M7. The
macros draw 14 x 3 + 4 x 1.5 = 48 mW by the sign-off assumption, and the
static IR drop must stay within 3% on each rail.

Clock plan
----------

==============  ====================================  ===================================
tree            sinks (place-2 database)              root
==============  ====================================  ===================================
``core_clk``    18,468 registers, 18 macro clock      mux at the clock pin, north centre
                pins (staging, key, bitmap, residue,
                context, FIFO write)
``hclk``        310 registers                         mux at the clock pin, east edge,
                                                      its functional input delayed
                                                      to ``core_clk``
``noc_clk``     932 registers, 4 FIFO read clock      mux at the clock pin, south edge
                pins
==============  ====================================  ===================================

- Each domain has one tree, with insertion delay within 350 ps and skew
  within 80 ps. Both are judged over every sink of the domain, the early
  taps of the port registers included, so the skew limit also bounds how
  early those taps can be against the latest sink. We budgeted ``core_clk`` at about 240 ps at SS, root mux
  included (see Port budgets). The tree as built is described below, and
  its trials are in runs/cts-1.rst.
- ``hclk`` is balanced to ``core_clk`` because every register path between
  them is timed at 941 ps in both directions.
- ``scan_clk`` has no tree of its own. It enters at the north edge beside
  ``core_clk`` and reaches every register through the three root muxes.
- Each mode is balanced on its own. The delay that brings ``hclk`` to
  ``core_clk`` in func mode sits on the functional input of the ``hclk``
  mux, and the delays that line up the domains in shift mode sit on the
  ``scan_clk`` branches ahead of the muxes. A delay after a mux would reach
  both modes, and a ``core_clk`` to ``hclk`` path would then fail hold in
  one of them, because ``SDFH`` checks D whatever the value of SE.

The tree stage is our own around the flow's tree builder:

- Before the builder, ``flow/cts_prepare.tcl`` stitches the scan chains,
  clones every clock gate for each 24 registers by location
  (``flow/gate_clone.tcl``), fixes each root clock mux at its clock pin in
  SLVT, and takes the 23 macro clock pins and the port registers below off
  the clock nets.
- The builder gets the registers alone, gated ones as if ungated, with
  SLVT buffers and the clock wire model of M4 to M7. Of its tree only the
  leaf buffers stay, and each clock gate takes the place of the leaf
  buffer that served most of its registers.
- Above the leaves, ``flow/clock_tree.tcl`` builds the upper tree of
  ``core_clk`` and ``noc_clk``. Level 1 groups the leaf buffers and gates,
  at most 12 within 40 um, on a ``BUFx16f``. For ``core_clk``, level 2
  groups those, at most 8 within 80 um, on a ``BUFx24``. Branch buffers
  (``BUFx16f``) reach the top level from the root driver, at most 60 um of
  wire apart and with at most 4 loads each. A level-2 subtree whose latest
  register is more than 25 ps ahead of the latest subtree gets delay
  buffers at its input. Each macro clock pin has a ``BUFx12f`` of its own.
  The builder's upper cells are cut off at once and deleted after the tree
  stage's repair. The map and the trials behind these sizes are in
  runs/cts-9.rst.
- ``flow/cts_finish.tcl`` puts a strong buffer beside each root mux, puts
  the ``rsp_credit`` register at its pin on the root net, hangs
  the ``desc_ready`` register on the nearest tree net that sees the clock
  100 ps before the mean, and puts a chain of buffers on the functional
  input of the ``hclk`` mux until the mean ``hclk`` arrival is within
  10 ps of ``core_clk``'s. The chain stops earlier if the latest ``hclk``
  register would pass 350 ps.
- The clock gates of the descriptor register, which takes ``desc_data``,
  and the completion queue's head, pointer and handshake registers, which
  take ``cpl_ready``, get a chain of buffers of their own from the
  ``core_clk`` root driver. The AW register, the W queue's head and pointer
  and the B capture buffer get one from the ``noc_clk`` root mux, through a buffer of its own, in the
  same way. The ready inputs have a minimum delay of 0, and each picosecond
  of hold buffering at FF costs about 3.3 at SS, so at the tree's mean
  arrival their hold buffers broke setup. The registers are found by name,
  and every west and south output is checked to come from a register.
- ``scan_clk`` drives the ``core_clk`` mux straight from its pin. A buffer
  at the pin starts one branch to the ``hclk`` mux and one to the
  ``noc_clk`` mux, each an even number of inverters at most 50 um apart,
  which turns in the column that crosses the least macro area. The domain
  whose latest register sees ``scan_clk`` last sets the insertion delay in
  shift mode. Each other branch is delayed just ahead of its mux toward
  that domain's mean arrival, but never so far that its own latest
  register passes that domain's latest. Shift mode also times the D pins,
  so registers of different domains meet on one clock there.
- The ``rsp_credit``, ``desc_ready``, west input and south port registers
  are listed in the sign-off configuration as registers clocked apart for
  pin timing, with that reason.
- Timing repair then sees the finished tree and the functional constraints
  with ``scan_en`` free (``flow/repair.sdc``), so that each QN to SI step of
  the chains gets hold repair on the trees that shift mode uses.
- Repair also sees ``scan_clk`` beside the functional clocks, with
  ``test_mode`` free (``flow/repair_shift.sdc``). In shift mode the
  ``noc_clk`` to ``core_clk`` synchroniser inputs and the paths between
  ``hclk`` and ``core_clk`` are timed on one clock, with the two trees
  balanced for shift rather than for func, so these paths need hold
  buffers that func mode never asks for. The two clock groups are
  physically exclusive.
- The global route stage repairs setup and hold again with global route
  parasitics, with the same constraints.

Routed timing ECO
-----------------

Global route parasitics read the worst path about 55 ps more optimistic
than the extracted routed wires (run full-2, the gather's buffer select).
So after detailed routing ``flow/route_eco.tcl`` extracts the routed
parasitics with the kit's extraction rules and the platform's via
resistances, and repairs setup by Vt swaps only. The kit's R, L and SL
cells have the same footprint and pin shapes, so every route stays in
place and no detailed route follows. A cell that changed size is put back.
Hold misses after routing cannot be fixed this way, because a hold buffer
needs a route. The resizer deletes the wires of the nets around every
cell that it swaps (8,231 nets opened on full-2, runs/eco-1.rst), so the
repair runs in a process of its own and only its list of swaps is
applied to the routed database, which then must have lost no wire. On
full-4's routed database this took setup at SS from -53.8 ps
(532 endpoints) to -10.3 ps (one endpoint) with 260 swaps, and LVS
passed (runs/eco-2.rst). The stage runs before fill in every build.

The swaps leave a few picoseconds of setup and every routed hold miss. In
the same stage the resizer then sizes and buffers for setup to a 5 ps
margin and adds hold buffers to a 5 ps margin at SS and FF. New and
resized cells are legalised with every other cell locked. Their nets,
and the nets of every cell within 1 um of them, lose their wires and are
routed again by a detailed route. When a pin has no access point
(DRT-1231), the route starts again with that pin's net opened as well.
Each attempt runs in a process of its own from the placed database, and
the routed wires are then copied back into the stage's database, because
in full-10 a second attempt in the same process started from the
stopped route's markers and never cleared them. In eco-3 the router's
first iteration covered the whole die (runs/eco-3.rst). In full-11 the
one attempt took 16 minutes, against 43 minutes for the first detailed
route.

Ahead of its hold pass the stage swaps the ``scan_clk`` root buffer
(``scan_root``) from BUFx12f to BUFx8. The port's driving cell sees that
buffer beside the root mux, and the swap took ``scan_clk`` insertion in
shift from 351.0 to 347.0 ps at SS (full-11 and full-12). It makes the
``hclk`` and ``noc_clk`` branches later in shift, and the hold pass
covers the paths from ``core_clk`` into ``hclk`` that this shortens.

A net that the resizer changes, even one that it changes back, is timed on
estimated wires from then on, and these read slower than the routed ones.
In full-7 the hold pass therefore ended at +5.0 ps while an unchanged path
stood at -4.8 ps on the routed parasitics, and the sign-off read -5.9 ps.
The stage now reads the routed parasitics again after the setup repair,
after the hold pass and before each round of endpoint buffers, and every
endpoint still under the margin gets a buffer at its pin. Slew repair to a
5% margin comes first (runs/eco-4.rst).

The nets that the ECO creates are not in that SPEF, so until they are
routed they carry no parasitics, and setup through them reads too well.
In full-8 the hold pass thus spent 21 ps of setup on the descriptor's
west-tap paths. The hold pass now keeps 10 ps of setup slack. Once the
ECO's nets are routed, the database is extracted again and setup is
mended by Vt swaps to a 2 ps margin, as before the buffers. Hold is then
timed in a process with the fast corner alone, because with both corners
loaded the flow read one path 5.8 ps slower at FF than the sign-off did.
Every endpoint under 2 ps gets slower Vt on its path (SLVT to LVT, LVT to
RVT), from the endpoint back to the launching register, on cells whose
outputs keep 10 ps of setup slack at SS. On full-8's database these
steps read setup +3.4 ps and hold +3.0 ps, and the sign-off read the same
(runs/eco-5.rst).

Timing plan at the slow corner
------------------------------

At SS (0.63 V, 100 C) the period is 941 ps less 28 ps of uncertainty, with
5% OCV, and 10% on the macros, which have typical views only. About 840 ps
remain for clock-to-output, logic and wire after setup and derate
(estimate), or 12 to 18 gate levels. A macro read gives data about 240 ps
after the clock edge and its inputs need about 50 ps of setup. These long
paths are fixed in the RTL:

======================  ==========================================================
path                    stage boundaries
======================  ==========================================================
response ports          pins straight into port flops, credit from a flop
ready inputs            pin into the output queue's head and pointer and a
                        register of the handshake, logic behind a cycle later
bitmap update           read data, set bit and forwarding mux into the macro's
                        write port, in one cycle after the read
staging read            macro read, bank mux and wire to the gather into a
                        register, with the byte rotator in the next stage
gather pick             64-way pick of a ready command in its own stage
admission               holding register, checks and decision register, with
                        ``desc_ready`` from a flop
tweak step              one XOR level and one mux into the tweak register
whitening               arrival register, tweak and round key 0 into the queue
queue head              read pointer and queue mux into the head register
issue decision          head register, stealing hold or staged request through the
                        source mux and the wire into each unit's issue register
issue to round unit     unit's own issue register, input mux and S-boxes into stage A
round stage B           MixColumns or output tweak XOR, then AddRoundKey with the
                        key read a cycle ahead
results                 stage B register to the egress write side and the
                        stealing hold
``core_clk``/``hclk``   flop to flop, 941 ps both ways, 828 ps where ``hclk``
                        captures with its 113 ps uncertainty
egress read             FIFO read into the W data flops, outputs from flops
======================  ==========================================================

- The issue register is copied per unit, so the S-boxes start from a local
  flop. The wire of up to about 100 um from the dispatcher to the
  round-unit row is then in the decision cycle, which was the worst routed
  setup path of run full-4 (-53.8 ps at SS, from the queue read pointer).
  The head register takes the read pointer and the queue mux out of that
  cycle, and the issue register is not moved any closer to the units,
  because that would lengthen the same wire.
- The FIFO pointers cross through ``sync_bits`` under a datapath-only
  maximum delay of one ``noc_clk`` period, so the bits of one Gray pointer
  arrive within a period of each other.
- The synchronised ``core_reset`` fans out to every register with a reset
  and is timed in one cycle.
- Hold is closed at SS and FF with 10 ps of uncertainty, and hold buffers
  must stay under 10% of the standard-cell area (about 900 um2 at the
  estimate). The 258 input bits of the west, south and east ports have a
  minimum input delay of 0 and need delay up to their register's clock
  arrival. Hold-buffer area is reported by cause (cross-domain, macro,
  scan, port, and same domain for the rest).

Hold buffers of the release run full-12 (``make hold-buffers`` on its
final database, both modes' repair constraints, extracted parasitics),
against 19,052.2 um2 of standard cells:

============  =======  =========  =========
cause         buffers  area um2   of cells
============  =======  =========  =========
port          4,431    323.1      1.70%
macro         1,786    130.2      0.68%
same domain   679      49.5       0.26%
cross-domain  442      32.2       0.17%
scan          98       7.1        0.04%
total         7,436    542.2      2.85%
============  =======  =========  =========

A buffer that serves paths of more than one cause (417 of them) is
counted under the first of its causes in the order scan, macro, port,
cross-domain, same domain. Hold is met at SS and FF in both modes in
full-12's whole sign-off run.

Verification plan
-----------------

Reference model
~~~~~~~~~~~~~~~

The reference model computes XTS-AES-256 with ciphertext stealing for a
whole command from its descriptor, its plaintext and the two keys. Its own
tests check it against the FIPS 197 examples and the IEEE Std 1619
vectors. The testbench takes its expected AXI writes from it.

Protocol models
~~~~~~~~~~~~~~~

``make model`` runs two Murphi models with Rumur, outside CI. They are run
before the ingress, bitmap and gather RTL is written. Each model must
finish within five minutes, or it is cut down and what it leaves out is
stated here.

- ``model/messages.m`` covers descriptors, out-of-order and duplicate
  beats, credits, completions and a core reset, with 2 tags, 2 lines a
  command and 2 credits. A message that a state does not expect is an
  error. It checks line ownership, in-order release, the credit count and
  deadlock.
- ``model/pipelines.m`` covers the bitmap, residue and context update
  pipelines cycle by cycle, with the forwarding, the gather's snoop and
  bitmap cycle and the write-back buffers, and only the stalls and
  bypasses stated here. It checks that no bitmap bit is lost, that the
  gather reads only present lines in order, that every read sees the last
  write and that nothing deadlocks.

Both models pass at the sizes given in Protocol models, which also lists
what they leave out. The rules that they need are stated in Bellowsfish-ICE
interface (ports) and in the unit sections above. The pipeline model in
``make model`` gives the ingress plain priority on the bitmap port. The
gather's win after three refused cycles passed in a copy of the model that
is not part of ``make model``.

Testbench
~~~~~~~~~

The self-checking testbench is written from this specification and the
interface, by a different author than the RTL's. It has a transport-engine
model, a NoC model and an AHB master. The RTL starts each run from the
simulator's initial values, and random start states are left to the
gate-level runs of the sign-off.

====================  ===============================================================
run                   contents
====================  ===============================================================
``workload``          sustained traffic in all four formats, out-of-order beats, all
                      slots busy, prints ``FIGURE blocks_per_14_cycles`` over a whole
                      number of 14-cycle periods and gives the activity for power
``out_of_order``      beats shuffled across tags, back-to-back beats of different
                      tags, beats in the cycle after admission, short sectors back to
                      back, switches between parked commands, tails withheld at
                      random (switches in consecutive cycles can't be forced)
``errors``            unknown tag, line outside the window, duplicate, header and
                      data parity, poison, each reject code, SLVERR and DECERR, fatal
                      state until ``core_rst_n``
``key_reload``        key loads during traffic on other slots, a load on a busy slot,
                      words out of sequence and interleaved
``backpressure``      ``axi_awready``, ``axi_wready`` and ``cpl_ready`` held low,
                      late B responses, FIFO and staging full
``reset_core``        ``core_rst_n`` alone in mid-traffic with AXI back-pressure, a
                      key word during the reset, accesses in the first cycle after
``reset_noc``         ``noc_rst_n`` alone in mid-traffic, with the NoC model reset
                      on the same pin
``reset_hclk``        ``hclk_rst_n`` alone, during a key load and AHB traffic
``reset_all``         all resets together at the minimum length after random traffic
                      of random length, as at power-up
``reset_crossing``    ``core_rst_n`` and ``noc_rst_n`` at the minimum length, asserted
                      at each offset of a window of egress FIFO traffic (FIFO
                      pointers, clear handshake), and ``hclk_rst_n`` at each of 24
                      core offsets around the ``hclk`` edge of a key word
``registers``         register map, reset values, ``ahb_hsize`` errors, counters of
                      single-cycle core events, ``CLEAR_COUNTERS``, floods of 512
                      rejects and 8,192 key errors, ``DROP_TAG`` taken to
                      saturation at 0xFFFF
``model_cases``       the two Murphi counterexamples ``duplicate_at_tag_reuse`` and
                      ``credit_latency_gather_switches``, and a late duplicate
                      whose bitmap read falls in its tag's admission cycle
====================  ===============================================================

Assertions are on in every run:

- Credit latency. By cycle t + 5 the slice has returned at least as many
  credits (beyond the first two) as beats were on the pins up to cycle t,
  unless a bank conflict occurred in between.
- Tweak step. The tweak register's next value is alpha times its value or
  the context word read in the cycle before.
- Key reads. A round unit reads its key macro at most 14 times a block.
- Credit count. The transport model never holds more than two credits.
- AXI. Every ciphertext byte is written once, inside the command's buffer,
  with the reference model's value. A burst holds at most four results, and
  in ``test=backpressure`` each burst joins the next result wherever the
  burst rule allows.

The transport model keeps the tag-reuse rule by its choice of tags (no
queued beat of the tag and its previous command completed), without an
assertion of its own.

The sign-off allows twelve bench runs, so the cases added after the
review of the closure changes run as extra runs in the coverage and mutant
stages (``ready_drops``, ``ring_full``, ``tails``, ``key_transfer``,
``counter_saturation``, ``random_start``, ``b_capture``, ``reset_sweeps``,
``abort_readmit``, ``reject_in_flight``, ``core_reset_aw``,
``beat_after_reset``, ``completion_waits``, ``key_load_sweep``,
``ahb_reset_edges``, ``hclk_reset_idle``, ``lba_crossing``, ``stream``, and
``backpressure`` and ``workload`` under both AXI order modes), and
doc/verification.rst lists them with the requirement each covers. The
last three failed against earlier statements of the interface, and the
record there gives the corrected statements and their reasons.
``make unit-bench`` runs five unit benches for the cases that the pins
cannot force in a chosen cycle: bank conflicts and gather switches against
the credit bound, consecutive command switches with the write-back
buffer's forwarding, the gather's pick of sectors, ``crypto_idle``
with blocks held in the dispatcher, and the AXI master's B capture buffer
filled behind a full acknowledgement FIFO (``axi_bready`` low).

CI runs the testbench with mutants from the first landing whose testbench
passes, and with coverage from RTL freeze on. A surviving mutant gets a
better test. Our own scripts add a scan shift simulation through every
chain and a four-state reset simulation (Icarus) in which no control output
is unknown after reset.

Figures and where they are measured
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench figures come from ``signoff run signoff/bellowsfish.toml --only
lock,design,bench``, in which all 12 bench runs passed. The three
surviving mutants are listed in the README, and two of them are proved
equivalent by ``make mutant-proofs``. The layout figures come from
run full-1, read after the clock tree with placement parasitics.

==================================  ===============  ================================  ====================
figure                              target           run                               result
==================================  ===============  ================================  ====================
blocks per 14 cycles                3.0              ``test=workload``                 3.004
credit latency                      5 cycles         ``credit_within_five_cycles``,    not fired
                                                     all 12 bench runs
bench line and branch coverage      90%              ``signoff run``, coverage         98.9%, 98.8%
mutants caught                      26 of 30,        ``signoff run``, mutants          29 of 30,
                                    14 of 20                                           18 of 20
``rsp_credit`` setup slack at SS    0 or more        full-6, after the tree            +33.6 ps
``core_clk`` insertion at SS        about 240 ps     full-12, routed                   309.1 ps mean,
                                                                                       346.3 ps latest
insertion (every domain)            350 ps           full-12, ``make clock-report``    met, ``scan_clk``
                                                                                       347.0 ps at SS
skew over every sink                80 ps            full-12, ``make clock-report``    316.8 ps
                                                                                       (``core_clk``, SS)
hold-buffer area                    under 10%        full-12, ``make hold-buffers``    2.85%
core utilization                    54%              full-1, synthesis                 54.03%
==================================  ===============  ================================  ====================
