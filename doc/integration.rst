Bellowsfish-ICE integration notes
=================================

Bellowsfish-ICE is one slice of the DPU's NVMe-oF write path, and the chip
carries twelve of them side by side. Each slice gathers a command's
out-of-order RDMA read responses, encrypts them with XTS-AES-256 and
writes the ciphertext over AXI4. The ports, registers and the outcome of
colliding requests are specified in Bellowsfish-ICE interface. These notes
say what the chip must provide to the slice and which rules the blocks
around it must keep.

Response bus
------------

The transport engine broadcasts ``rsp_data`` and ``rsp_hdr`` to all twelve
slices, and each slice has its own ``rsp_valid`` and ``rsp_credit``. One
256-bit bus at 1.0625 GHz carries 256 x 1.0625 = 272 Gb/s of data.

A busy slice with three round units finishes 3 blocks of 16 bytes per 14
cycles, which is 29.1 Gb/s including its tweak encryptions. Its plaintext
rate is 28.3 Gb/s with 512-byte sectors and 29.0 Gb/s with 4,096-byte
sectors, so twelve busy slices consume 339 to 348 Gb/s.

With every slice busy, each gets 272 / 12 = 22.7 Gb/s. That is 1/6 of a
line a cycle, or 2.33 plaintext blocks per 14 cycles. With the tweak
encryption of each 512-byte sector added, the round units then run about
2.4 blocks per 14 cycles, 80% of their rate. The bus can keep about nine
slices busy at full rate (272 / 28.3 = 9.6). A command's last line may be
partly filled, which lowers the share a little further.

The slice meets its own rate and cannot remove this limit. It is for the
chip's owners to decide, for example with a second bus or fewer slices on
each bus.

Pins and timing
---------------

- The north pin order (``rsp_*``, ``scan_clk``, ``core_clk``) and the
  south pin order (``axi_*``, ``noc_clk``) are delivered with the layout.
  Every slice has the same order, so the broadcast can run straight across
  the row. ``scan_clk`` sits next to ``core_clk`` at the middle of the
  north edge, so the tester's clock must be brought to the north side of
  each slice.
- Signal pins are on M5 on the north and south edges and on M4 on the
  east and west edges. Supply pins are M8 and M9 straps.
- The ``desc_*`` and ``cpl_*`` ports, the resets and the other test ports
  are on the west edge, and ``ahb_*``, ``key_*`` and ``hclk`` on the east
  edge.

Every budget below is the time outside the slice, counted from the clock
at the slice's pin. Each port is assumed to be driven by a
``BUFx4_ASAP7_75t_R`` and to carry 5 fF.

==================  ============  ===========================  ===========================
ports               clock         input delay                  output delay
==================  ============  ===========================  ===========================
``rsp_*``           ``core_clk``  612 ps max, 280 ps min       612 ps (``rsp_credit``)
``desc_*, cpl_*``   ``core_clk``  425 ps max, 0 min            425 ps
``axi_*``           ``noc_clk``   335 ps max, 0 min            335 ps
``ahb_*, key_*``    ``hclk``      1,880 ps max, 0 min          1,880 ps
==================  ============  ===========================  ===========================

The broadcast has no flops between the engine and the slices, so the
chip's route must deliver the data between 280 ps and 612 ps after the
clock edge at every slice's pins.

Clocks
------

==============  ========  ==========================================================
clock           period    what the slice expects
==============  ========  ==========================================================
``core_clk``    941 ps    from the chip clock generator
``hclk``        3,764 ps  from the same generator, rising edges aligned with every
                          fourth ``core_clk`` rising edge at the slice's pins
``noc_clk``     833 ps    from the NoC clock generator, asynchronous to both
``scan_clk``    10 ns     from the tester, used in shift mode only
==============  ========  ==========================================================

- Register paths between ``core_clk`` and ``hclk`` are timed at 941 ps
  in both directions, with the two trees inside the slice balanced to each
  other. The constraints take the two clocks as aligned at the pins. Any
  skew between them there comes straight off those paths, and the chip
  must keep it within the clocks' setup uncertainty of 3% of the period.
- Every clock runs while its reset is asserted.
- In shift mode ``test_mode`` and ``scan_en`` are 1, and a root mux in each
  domain selects ``scan_clk``. The slice has ten chains (``scan_in[9:0]``,
  ``scan_out[9:0]``): 0 to 7 in ``core_clk``, 8 in ``hclk`` and 9 in
  ``noc_clk``.
- The shift constraints assume a tester timeplate that changes every input
  5 ns after a rising edge of ``scan_clk`` and strobes every output 5 ns
  before the next one. A timeplate that moves an input change or a strobe
  closer to the edge is not covered by the signed-off timing.

Resets
------

- ``core_rst_n``, ``hclk_rst_n`` and ``noc_rst_n`` are active low. They can
  be asserted and released at any time, because the slice synchronises
  both edges in the reset's own domain.
- Each must stay asserted for at least 16 cycles of its own clock, with the
  clock running: 15.1 ns for ``core_rst_n``, 60.2 ns for ``hclk_rst_n``
  and 13.3 ns for ``noc_rst_n``. A shorter pulse can be missed.
- At power-up all three are asserted together.
- No port accepts a transfer while the logic behind it is in reset, nor
  in the synchroniser cycles after the release.
- ``core_rst_n`` alone drops every command in flight without a completion,
  and the host must issue those commands again. Key slots read as empty,
  so keys must be loaded again. Bursts already accepted by the NoC are
  finished with zero strobes.
- ``noc_rst_n`` is the reset of the AXI port itself. It must also reset
  the NoC's side of this port, so both sides drop the outstanding
  transactions (AMBA AXI and ACE Protocol Specification, section Reset).
  Commands in flight complete with ``ABORTED``.
- ``hclk_rst_n`` alone resets ``CONTROL`` and discards a half-written
  key. Loaded keys and commands in flight are kept.
- While ``test_mode`` is 1 the resets have no effect inside the slice.
- ``ahb_hreadyout`` is high during an ``hclk`` reset, as AHB-Lite asks,
  except in the data phase of a transfer that the bus took while the
  synchronised reset was asserted. Such a transfer waits until the release,
  two ``hclk`` edges after the pin rises, and then takes effect. At power-up
  the bus must hold HREADY high for at least one ``hclk`` cycle while
  ``hclk_rst_n`` is asserted.

Transport engine
----------------

- The engine holds two credits for each slice and sends a beat only while
  it holds one. It holds none while the slice's core domain is in reset,
  and the slice grants both with two ``rsp_credit`` pulses once it runs.
- A credit returns at most 5 cycles after its beat when the slice's gather
  holds no conflicting staging bank. If the engine sends again in the
  cycle after it samples a credit, each slice can take at least 1/3 beat a
  cycle.
- Beats of a tag are sent only after the cycle of that tag's descriptor
  handshake.
- A tag's next descriptor is presented only when the engine can send no
  further beat of the tag's previous command, duplicates included. The
  header has no generation field, so a late duplicate would be taken as a
  line of the new command.
- Responses to reads issued before a reset of the slice's core domain are
  discarded by the engine.
- A credit counts in the cycle in which ``rsp_credit`` is high. While
  ``core_rst_n`` is asserted the engine ignores ``rsp_credit`` and holds
  ``desc_valid`` and ``cpl_ready`` low.
- A stray beat of a tag is dropped and counted only if the engine waits for
  its credit before it presents a descriptor of that tag.
- ``REJECT_TAG`` is decided when a descriptor leaves the slice's holding
  register. A descriptor presented before the completion of the tag's
  previous command has been taken is admitted if that completion is taken
  before the decision, and rejected otherwise. The engine must accept
  either outcome.
- Completions come in the order in which commands finish, except for
  commands that finish while the completion queue is full or while another
  completion waits to enter it. Of those the lowest waiting tag enters
  first, an order that the interface leaves free. A rejected descriptor
  gets a completion with ``REJECT_FORMAT``, ``REJECT_TAG`` or
  ``REJECT_KEY`` and a byte count of 0.

NoC
---

- The slice is an AXI4 write master with one ID, INCR bursts of 1 to 4
  beats of 32 bytes, and no burst that crosses a 4 KB boundary. It issues
  no reads.
- Ciphertext blocks are written in the order in which the round units
  finish them, not in address order, each at its own address with byte
  strobes. Beats with every strobe low occur when ``core_rst_n`` is
  asserted while bursts are in progress.
- B responses must return in order, as AXI requires for one ID. A SLVERR
  or DECERR response makes the command complete with ``WRITE_ERROR``.

Power
-----

The slice keeps its static IR drop within 3% on each rail, measured from
its M8 and M9 supply pins. The drop of the chip's grid down to those pins
adds to it and must be budgeted at chip level. The sign-off assumes 48 mW
for the slice's macros. With the activity of the workload run
(``test=workload``) on the final netlist, annotated on 100% of the pins,
the slice draws 166.6 mW at TT (run full-12). The activity comes from a
simulation without cell delays, so glitch power is not included. The
static IR drop of full-12 is 1.93% on VDD and 2.27% on VSS.

Hand-off views
--------------

``make handoff`` writes the views from the final database into
``build/handoff/``, and ``make signoff`` runs it ahead of the sign-off
command. The LEF, Liberty, SDC and pin order files are also committed in
``handoff/``, and every whole sign-off run compares them with the ones it
has just written. The committed copies come from the final database of
run full-12 (release 1.1).

==============================  ==========================================  =========
file                            contents                                    committed
==============================  ==========================================  =========
``bellowsfish.gds``             layout                                      no
``bellowsfish.v``               final netlist, physical-only cells removed  no
``bellowsfish.spef``            parasitics of the final layout              no
``bellowsfish.lef``             abstract                                    yes
``bellowsfish_ss.lib``          timing model at SS, 0.63 V, 100 C           yes
``bellowsfish_ff.lib``          timing model at FF                          yes
``bellowsfish_func.sdc``        constraints of func mode                    yes
``bellowsfish_shift.sdc``       constraints of shift mode                   yes
``bellowsfish_north_pins.txt``  north pin order                             yes
``bellowsfish_south_pins.txt``  south pin order                             yes
==============================  ==========================================  =========

The first line of each committed file names the script that wrote it. The
kit has one set of extraction rules, so the one SPEF serves both corners.

- The LEF gives the size, every signal pin with its layer, and the supply
  pins ``VDD`` and ``VSS`` as the M8 and M9 straps, 1.6 um wide at a
  21.6 um pitch. M1 to M7 are obstructed over the whole block, not only
  the core, because the wires from the edge pins cross the margin between
  die and core on M2 to M5. Each signal pin is left open at the die edge.
  M8 and M9 hold nothing but the supply pins.
- Each Liberty model is written in a session that loads only its own
  corner, because with both corners loaded the fast model takes the slow
  clock-to-output. In full-4's views the clock-to-output of
  ``rsp_credit`` into 1.44 fF was 245 ps at SS and 125 ps at FF, and a
  fast model written with both corners loaded gave 244 ps.
- The models are written without a driving cell on the clock ports, which
  the timing model would otherwise count into every arc from the clock.
  The chip's tree drives those ports instead. With the driving cell, the
  clock-to-output, setup and hold arcs that we compared at FF moved by
  1.5 ps.
- The models cover func mode only.
- The func SDC is the block's own. In the shift SDC the tester timeplate
  is written in numbers counted from the ``scan_clk`` pin. The 5 ns of the
  timeplate count from the mean arrival of ``scan_clk`` at the registers,
  which is 288.1 ps at SS and 198.6 ps at FF in full-12. An input's latest
  change takes the later arrival and its earliest change the earlier one,
  and outputs take the reverse, so one file serves both corners. Neither
  file sources anything.
- A pin order lists the pins of one edge from west to east, each with its
  order, port, bit, direction, layer and the position of its centre in um
  from the block's west edge.

To renew the committed copies, copy them from ``build/handoff/`` after a
run::

    cp build/handoff/*.lef build/handoff/*.lib build/handoff/*.sdc build/handoff/*_pins.txt handoff/

What the slice does not check
-----------------------------

- That the engine holds a credit for each beat. A beat beyond the credits
  is dropped and counted only in the first cycle after ``core_rst_n``, and
  its effect at other times is not specified.
- That a tag's next descriptor waits for the last beat of its previous
  command, and that responses from before a core reset are discarded.
- That a command's AXI address range is allowed, or that it does not
  overlap another command's range.
- The LBA values, which are taken as given.
- The key material. The slice does not compare the data key with the
  tweak key of a slot.
- The data beyond the byte parity in the header.
- The frequency and alignment of the clocks, and the length of a reset.

Items not signed off
--------------------

The whole sign-off run of full-12 (release 1.1) passes every group of
the sign-off command. The block is still not signed off, because the
project's own clock report misses skew over every sink. The hand-off
views in the repository are those of release 1.1, whose RTL carries the
AHB, LBA and egress repairs described in these notes. Every insertion
delay meets 350 ps (``core_clk`` 346.3 ps and ``scan_clk`` in shift
347.0 ps at SS, latest). These items are left to the chip:

- Skew is judged over every sink of a domain, the early taps of the port
  registers included, and misses 80 ps. The ``rsp_credit`` register hangs
  on the root net so that the credit output meets its 612 ps budget, while
  the latest registers arrive about 317 ps later. In full-12 ``core_clk``
  skew over every sink is 316.8 ps at SS and 226.0 ps at FF, ``noc_clk``
  82.7 ps at SS and 59.6 ps at FF, where the south port registers sit on
  their own early branch, and ``scan_clk`` in shift follows ``core_clk``.
  The sinks off the early taps span 77.5 ps (``core_clk``) and 38.1 ps
  (``noc_clk``) at SS.
- The response bus shortfall of twelve slices, described under Response
  bus.

