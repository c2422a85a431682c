Bellowsfish-ICE interface
=========================

Bellowsfish-ICE is one slice of the DPU write path. It takes the data of
NVMe-oF write commands as out-of-order RDMA read responses, puts each
command's bytes back in order, encrypts them with XTS-AES-256 and writes the
ciphertext to memory over AXI4. This note defines what is seen at the ports
and registers of the level ``bellowsfish``. It is the reference for the
testbench.

Byte order is little-endian everywhere. Byte ``i`` of a bus is bits
``[8i+7:8i]``. Byte ``i`` of ``rsp_data`` in the beat of line ``k`` is byte
``32k+i`` of the command's data. AES and XTS byte arrays follow FIPS 197 and
IEEE Std 1619 (byte 0 first).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``core_clk``
     - in
     - 941 ps, main domain
   * - ``hclk``
     - in
     - 3,764 ps, 1:4 of ``core_clk``, rising edges aligned with every fourth ``core_clk`` edge
   * - ``noc_clk``
     - in
     - 833 ps, asynchronous to both
   * - ``scan_clk``
     - in
     - 10 ns, shift mode only
   * - ``core_rst_n``
     - in
     - reset of the ``core_clk`` domain, active low, asynchronous
   * - ``hclk_rst_n``
     - in
     - reset of the ``hclk`` domain, active low, asynchronous
   * - ``noc_rst_n``
     - in
     - reset of the ``noc_clk`` domain and of the AXI port, active low, asynchronous
   * - ``test_mode``
     - in
     - 1 in scan modes: root clock muxes select ``scan_clk`` and internal resets are held inactive
   * - ``scan_en``
     - in
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in[9:0]``
     - in
     - chain inputs (chains 0 to 7 ``core_clk``, 8 ``hclk``, 9 ``noc_clk``)
   * - ``scan_out[9:0]``
     - out
     - chain outputs, driven low until the chains are stitched in the layout

Every clock runs while its reset is asserted. Each reset is taken through a
synchroniser of two flops in its own domain for both edges, so assertion and
release reach the logic on a clock edge. The minimum asserted length of each
reset is 16 cycles of its own clock. During reset the ports of that domain
accept nothing. An AHB transfer whose address phase the bus takes while
the synchronised ``hclk`` reset is asserted waits for the reset's end (see East). Because every ready
comes from a flop, a ready can still be high in the first cycle after the
synchronised reset rises, and a transfer taken in that cycle is completed
as usual.

Every output comes from a flop, through buffers and inverters only. Each
bit of ``axi_wstrb`` is one of four lane flops, one for 8 strobes. The
exceptions are:

.. list-table::
   :header-rows: 1

   * - outputs
     - value
     - reason
   * - ``cpl_data[7:6]``, ``[15:12]``, ``[31:30]``
     - 0 whenever ``cpl_valid`` is high, tied to 0 in the netlist
     - reserved fields
   * - ``cpl_data[10]``
     - 0 whenever ``cpl_valid`` is high, tied to 0 in the netlist
     - no status code has bit 2 set
   * - ``axi_awaddr[4:0]``, ``axi_awlen[7:2]``
     - 0 whenever ``axi_awvalid`` is high, tied to 0 in the netlist
     - bursts start at 32-byte addresses and have at most 4 beats
   * - ``ahb_hrdata[24]``, ``[26]`` to ``[29]``, ``[31]``
     - constant 0
     - only the ``ID`` register has fields above bit 23, and these bits of it are 0
   * - ``scan_out[9:0]``
     - constant 0 in the RTL
     - the last flop of each chain once the chains are stitched in the layout

North: response ingress (``core_clk``)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``rsp_valid``
     - in
     - a beat is present this cycle (this slice only)
   * - ``rsp_hdr[47:0]``
     - in
     - beat header, broadcast
   * - ``rsp_data[255:0]``
     - in
     - beat data, one 32-byte line of a command, broadcast
   * - ``rsp_credit``
     - out
     - one-cycle pulse, returns one beat credit

.. list-table:: Beat header
   :header-rows: 1

   * - bits
     - field
   * - ``[5:0]``
     - command tag
   * - ``[13:6]``
     - line index within the command (0 to 255)
   * - ``[14]``
     - poison
   * - ``[46:15]``
     - bit ``15+i`` is the even parity of data byte ``i`` (the XOR of its eight bits)
   * - ``[47]``
     - header parity: XOR of ``rsp_hdr[46:0]``

There is no ready. The transport engine sends a beat only while it holds a
credit, and the slice has two credits. A credit counts in the cycle in which
``rsp_credit`` is high, and the engine can send on it from the next cycle.
The engine holds none while the slice's core domain is in reset. After
``core_rst_n`` is released the slice sends two ``rsp_credit`` pulses, and
then one pulse for every beat that it has taken, whatever happens to the
beat. The credit of a beat leaves at most 5 cycles after its ``rsp_valid``
cycle (``rsp_valid`` in cycle 0, ``rsp_credit`` high in cycle 5 at the
latest), also for two beats in consecutive cycles, when the gather holds no
conflicting staging bank.

The ingress leaves reset when the core reset synchroniser releases it, two
``core_clk`` cycles after ``core_rst_n`` rises. Counting the cycle in which
the pin rises as cycle 0, so that the first edge that samples it high ends
cycle 0, a beat with ``rsp_valid`` in cycle 0 or 1 is not taken, not
credited and not counted. From cycle 2 on every beat is taken, so a beat of
a tag that is not admitted is dropped, counted in ``DROP_TAG`` and
credited. The two credit pulses of the reset are high in cycles 3 and 4. A
rise that misses the setup window of the first synchroniser flop moves each
of these cycles one later.

A beat is dropped, counted and its credit returned when:

- its header parity is wrong (``HEADER_PARITY``, and the slice enters the
  fatal state below),
- its tag is not admitted (``DROP_TAG``),
- its line is at or beyond the command's line count (``DROP_WINDOW``),
- its line is already present (``DROP_DUPLICATE``).

The fatal state lasts until ``core_rst_n`` and only holds ``desc_ready``
low. Beats are still taken and credited, and commands in flight complete.

A beat with a data parity error or poison is written as usual, counted
(``DATA_PARITY``, ``POISON``) and marks its command, which completes with
status ``DATA_ERROR``. A dropped beat counts only in its drop counter, and
its poison or data parity error is neither counted nor marks a command.

Interface rules for the transport engine:

- Beats of a tag are sent only after the cycle of that tag's descriptor
  handshake. A beat in the cycle right after the handshake is taken for the
  admitted command.
- A stray beat of a tag (sent while the engine has no command on it) is
  dropped and counted in ``DROP_TAG`` only if the engine presents no
  descriptor of that tag until the beat's credit has returned. Otherwise
  the beat can be taken as a line of the new command, because the header
  carries no command number.
- A tag's next descriptor is presented only when the engine can send no
  further beat of the tag's previous command, duplicates included, and at
  the earliest in the cycle after that command's last beat on the pins. The
  header has no generation field, so the slice can't tell a late duplicate
  from a line of the new command.
- Responses to reads issued before a reset of the slice's core domain are
  discarded by the engine.
- While ``core_rst_n`` is asserted the engine ignores ``rsp_credit`` and
  holds ``desc_valid`` and ``cpl_ready`` low. The slice's logic enters reset
  a few cycles after the pin, and a credit or handshake of those cycles
  would otherwise outlive the reset. The minimum reset length covers this.

West: descriptors and completions (``core_clk``)
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``desc_valid``
     - in
     - descriptor present
   * - ``desc_ready``
     - out
     - from a flop
   * - ``desc_data[127:0]``
     - in
     - descriptor
   * - ``cpl_valid``
     - out
     - completion present, from the head of the completion queue
   * - ``cpl_ready``
     - in
     - completion taken
   * - ``cpl_data[31:0]``
     - out
     - completion, from the head of the completion queue

.. list-table:: Descriptor
   :header-rows: 1

   * - bits
     - field
   * - ``[5:0]``
     - tag
   * - ``[7:6]``
     - LBA format: 0 = 512, 1 = 520, 2 = 4,096, 3 = 4,104 bytes a sector
   * - ``[10:8]``
     - key slot
   * - ``[15:11]``
     - reserved, 0
   * - ``[29:16]``
     - byte length, a whole number of sectors, at most 8,192
   * - ``[31:30]``
     - reserved, 0
   * - ``[79:32]``
     - starting LBA, the data unit number of the first sector. Sector k is
       encrypted as data unit LBA + k, carried above bit 47
   * - ``[127:80]``
     - AXI byte address of the first ciphertext byte, 16-byte aligned

.. list-table:: Completion
   :header-rows: 1

   * - bits
     - field
   * - ``[5:0]``
     - tag
   * - ``[7:6]``
     - 0
   * - ``[11:8]``
     - status
   * - ``[15:12]``
     - 0
   * - ``[29:16]``
     - byte length of the command, 0 for a rejected descriptor
   * - ``[31:30]``
     - 0

.. list-table:: Completion status
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0
     - ``OK``
     - every ciphertext byte written with an OKAY response
   * - 1
     - ``DATA_ERROR``
     - a beat of the command had a data parity error or poison
   * - 2
     - ``WRITE_ERROR``
     - an AXI write of the command had a SLVERR or DECERR response, or a result failed its egress FIFO parity check
   * - 3
     - ``ABORTED``
     - ``noc_rst_n`` was asserted while the command was in flight
   * - 8
     - ``REJECT_FORMAT``
     - length zero, over 8,192 or not a whole number of sectors, address not 16-byte aligned, or a reserved bit set
   * - 9
     - ``REJECT_TAG``
     - the tag is in flight
   * - 10
     - ``REJECT_KEY``
     - the key slot has no data key or no tweak key loaded

Where several errors apply, the highest code among 1 to 3 is reported, and
among the rejections the lowest code.

``desc_ready`` is high when the slice can admit any descriptor: the
descriptor holding register is empty, at least 256 staging lines are free,
the tweak request queue has room, no key load is in progress (see Key port
below), ``CONTROL.ADMIT`` is 1, the slice is not in the fatal state and
the core domain is out of reset. It is low in the cycle after every handshake.
A write to ``CONTROL.ADMIT`` acts on ``desc_ready`` from cycle 2, counting
the core cycle that starts at the edge ending the write's data phase as
cycle 0, so a descriptor taken in cycle 0 or 1 of a write that clears it
is still admitted or rejected as usual.

A descriptor taken by the handshake waits in a holding register. It is
admitted in the next cycle unless it is rejected, so a beat in the cycle
after the handshake already finds its command. A rejected descriptor gets a
completion with its tag and a ``REJECT_*`` status, and its beats are
dropped as unknown tags. The rejection enters the completion queue one
cycle after the decision at the earliest, so its completion is presented
from the third cycle after the handshake, and ``desc_ready`` can rise again
in the fourth. The rejection waits in the holding register while
the completion queue holds two entries or while a finished command's
completion has been picked to enter it next, and ``desc_ready`` stays low
until the rejection has entered the queue. No descriptor, of its tag or
any other, is taken before that. The engine must therefore never make
``cpl_ready`` wait for ``desc_ready`` or for a descriptor handshake, to
avoid a deadlock.

``REJECT_TAG`` is decided when the descriptor leaves the holding register,
against the commands in flight in that cycle. If the completion of the
tag's previous command is taken between the handshake and that cycle, the
tag is free and the descriptor is admitted. The engine must accept either
outcome. While the tag belongs to a command in flight, beats with that tag
are taken as that command's beats, so the engine must send none.

An admitted command's window of ``ceil(length / 32)`` lines is allocated at
the head of the staging ring of 1,024 lines. Its completion is presented
once all its lines have arrived, all its ciphertext has been written and
every AXI write of it has had its B response. The tag is free again when the
completion has been taken. Only the completion of an admitted command frees
a tag. A rejection's completion leaves the tag and any command in flight on
it unchanged. Windows are freed in admission order.

Completions are presented one at a time from a queue of two entries whose
head drives ``cpl_valid`` and ``cpl_data``. A finished command's completion
enters the queue while the second entry is empty, at most one every two
cycles. Commands that finish while the queue is full, or while another
finished command has not yet entered it, wait, and they enter in an order
that is free, not necessarily the order in which they finished. The order
between them and a waiting rejection is free as well. A waiting completion
is picked into a register at least one cycle before it enters, and the
rejection can enter in the cycle after a picked completion has entered,
ahead of finished commands that still wait. Whatever the order, each
completion enters the queue and is presented exactly once, and the
rejection enters at the latest in the first cycle in which the second entry
is empty and no finished command waits, so nothing waits for ever while
``cpl_ready`` keeps returning high.

.. list-table:: West handshakes
   :header-rows: 1

   * - signal
     - behaviour at the pins
   * - ``desc_valid``, ``desc_data``
     - may rise and fall in any cycle. ``desc_data`` is read only in a cycle
       with ``desc_valid`` and ``desc_ready`` both high, into the holding
       register, and need not be held before or after it.
   * - ``desc_ready``
     - from a flop. Low in the cycle after every handshake, and low while
       any condition above fails. The slice never waits for ``desc_valid``
       before raising it.
   * - ``cpl_valid``, ``cpl_data``
     - change only at a clock edge. Once ``cpl_valid`` is high it stays high
       and ``cpl_data`` stays stable until a cycle in which ``cpl_ready`` is
       high. ``cpl_valid`` can stay high across a transfer, with the next
       completion in the next cycle.
   * - ``cpl_ready``
     - may be high or low in any cycle, also while ``cpl_valid`` is low. It
       acts only on the completion queue. The slice takes exactly one
       completion at each edge that ends a cycle with ``cpl_valid`` and
       ``cpl_ready`` high.

A completion of an admitted command taken in cycle 0 releases its tag in
cycle 1, so a descriptor decided in cycle 1 or later finds the tag free, as
the ``REJECT_TAG`` rule above states.

South: AXI4 write master (``noc_clk``)
--------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - address handshake
   * - ``axi_awaddr[47:0]``
     - out
     - byte address of the first beat
   * - ``axi_awlen[7:0]``
     - out
     - beats less one (0 to 3)
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - write data handshake
   * - ``axi_wdata[255:0]``
     - out
     - write data
   * - ``axi_wstrb[31:0]``
     - out
     - byte strobes
   * - ``axi_wlast``
     - out
     - last beat of a burst
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - write response handshake
   * - ``axi_bresp[1:0]``
     - in
     - write response

.. list-table:: South handshakes
   :header-rows: 1

   * - signal
     - behaviour at the pins
   * - ``axi_awvalid``, ``axi_awaddr``, ``axi_awlen``
     - change only at a clock edge, and hold until a cycle with
       ``axi_awready`` high. ``axi_awvalid`` is low in the cycle after every
       AW handshake, because the next burst is formed only then.
   * - ``axi_awready``
     - may be high or low in any cycle. It acts only on ``axi_awvalid``.
       The W beats of a burst never wait for its AW handshake (below).
   * - ``axi_wvalid``, ``axi_wdata``, ``axi_wstrb``, ``axi_wlast``
     - change only at a clock edge, from the head of a W queue of two
       entries, and hold until a cycle with ``axi_wready`` high. While
       ``axi_wready`` stays high the queue can send a beat in every cycle.
   * - ``axi_wready``
     - may be high or low in any cycle. It acts only on the W queue.
   * - ``axi_bvalid``, ``axi_bresp``
     - read only in a cycle with ``axi_bvalid`` and ``axi_bready`` both high,
       into a capture buffer of two entries.
   * - ``axi_bready``
     - from a flop. High while the capture buffer has room for a response
       taken in this cycle, whatever leaves the buffer in it, so responses
       can be taken in consecutive cycles. It can be high while no burst
       waits for a response. Low while the synchronised ``noc_rst_n`` holds
       the port in reset.

A response taken in cycle 0 leaves the capture buffer in cycle 1 at the
earliest, in order, as the acknowledgement of the oldest burst that waits
for one. Acknowledgements wait there while the core side has no room for
them, and ``axi_bready`` then falls once the buffer may be full.

Signals that the port leaves out take their AXI4 defaults (AMBA AXI and
ACE Protocol Specification, section on default signal values): one ID,
INCR bursts and a size of the full 32-byte bus. ``axi_awaddr`` is 32-byte
aligned. The master writes only bytes of the command's buffer
``[address, address + length)``, each exactly once, with ``axi_wstrb``
marking them. Responses come back in order.

``axi_awvalid`` of a burst rises before its first W beat is presented, and
the W beats then go out whether or not the AW handshake has happened, so
W may lead or follow AW. The slave may wait for ``axi_wvalid`` before it
raises ``axi_awready``, or take AW first. Because the next burst is formed
only after the AW handshake, W beats run ahead of accepted AWs by at most
one burst (4 beats).

Each 16-byte ciphertext block (8 bytes for the last block of a 520 or
4,104-byte sector) is written at its own address. Blocks reach the AXI port
in the order in which the round units finish them, not in address order.

Results are taken from the egress FIFO in that order and formed into
bursts, one at a time. A result joins the open burst when:

- it belongs to the same command,
- it starts at the byte after the burst's last byte,
- the burst holds fewer than 4 results,
- the burst does not end at a 4 KB boundary.

Otherwise the open burst is issued and the result opens the next one. An
open burst is also issued when it holds 4 results, or after 15 ``noc_clk``
cycles in which no further result was read from the FIFO. A 16-byte result
whose first 8 bytes end a 4 KB page is split. Its first half closes the open
burst (or forms a one-beat burst when it cannot join), and its second half
opens the next burst, which counts the result. A result that fails its
metadata parity closes the open burst. A burst waits to be issued while the
previous AW has not been accepted, while 4 issued bursts have not started
their W beats or while 8 have no B response yet. The count of bursts that
have not started their W beats is kept inside the slice, where a burst
starts when the W side takes its record, before its first beat reaches
the pins. Up to 6 AWs (a burst whose only beat waits in the W queue
behind the beat on the pins, the burst being written and 4 queued) can
therefore be presented at the pins ahead of their first W beat.

Every egress FIFO entry holds an even parity bit for each ciphertext byte
and one over its address, tag and half flag, and a result that fails either
check on a FIFO read writes no byte (zero strobes in a burst already formed
from its metadata, otherwise no burst at all) and is acknowledged with an
error under the tag read from the FIFO, so its command completes with
``WRITE_ERROR``. When the failing bit is in the tag itself, that result is
charged to another tag and its own command does not complete.

``noc_rst_n`` is the reset of the AXI port itself, shared with the NoC, so
the NoC drops outstanding transactions with it and no B response follows.
``axi_awvalid`` and ``axi_wvalid`` are low from the third ``noc_clk`` edge
after ``noc_rst_n`` falls, or the fourth when the fall misses the setup
window of the first synchroniser flop. The NoC port must ignore them in
those cycles.

While ``core_rst_n`` alone is asserted the master finishes every burst whose
AW was presented, takes every outstanding B response and issues no new AW.
An AW still waiting for ``axi_awready`` when the FIFO clear reaches the
read side stays valid and unchanged until its handshake. Beats of these
bursts that enter the W queue after the clear has reached the read side go
out with zero strobes, with ``axi_wlast`` on the burst's last beat, and the
clear waits for the burst's B response.

East: AHB-Lite registers and key port (``hclk``)
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``ahb_hsel``
     - in
     - slave select
   * - ``ahb_haddr[11:0]``
     - in
     - byte address
   * - ``ahb_htrans[1:0]``
     - in
     - transfer type (NONSEQ and SEQ start a transfer)
   * - ``ahb_hwrite``
     - in
     - write
   * - ``ahb_hsize[2:0]``
     - in
     - size, only 2 (32 bits) is accepted
   * - ``ahb_hwdata[31:0]``
     - in
     - write data
   * - ``ahb_hready``
     - in
     - previous transfer done
   * - ``ahb_hreadyout``
     - out
     - from a flop
   * - ``ahb_hrdata[31:0]``
     - out
     - from flops
   * - ``ahb_hresp``
     - out
     - from a flop, ERROR with the two-cycle response of AHB-Lite
   * - ``key_valid``, ``key_ready``
     - in, out
     - key word handshake, ``key_ready`` from a flop
   * - ``key_data[63:0]``
     - in
     - key word
   * - ``key_slot[2:0]``
     - in
     - key slot
   * - ``key_select``
     - in
     - 0 = data key, 1 = tweak key
   * - ``key_word[1:0]``
     - in
     - word index, bytes ``8w`` to ``8w+7`` of the 256-bit key

A transfer with ``ahb_hsize`` other than 2 gets an ERROR response. Other
transfers get OKAY with no wait state. Reads of unlisted addresses return 0
and writes to them are ignored.

A transfer whose address phase is taken while the synchronised
``hclk_rst_n`` is asserted waits with ``ahb_hreadyout`` low until the
synchronised release, and is then completed as usual. A write takes
effect on the reset values and a read returns the values at the release.
The synchronised reset ends two ``hclk`` edges after the pin rises, so
this covers a transfer in the cycle in which the pin rises and in the next
one. In every other cycle of the reset ``ahb_hreadyout`` is high with OKAY,
as AHB-Lite asks of a slave in reset, so IDLE transfers and transfers to
other slaves never wait for the slice.

The slave loads its data-phase state in every cycle in which
``ahb_hready`` is high. At power-up the bus must therefore hold HREADY
high for at least one ``hclk`` cycle while ``hclk_rst_n`` is asserted, as
an AHB-Lite interconnect does in its own reset. Counting the ``hclk``
cycle in which ``hclk_rst_n`` falls as cycle 0, a write whose data phase
ends in cycle 1 at the latest (cycle 2 when the fall misses the setup
window of the first synchroniser flop) is carried out before the
synchronised reset returns ``CONTROL`` to its reset value, so its
``CLEAR_COUNTERS`` clears the counters. A write whose data phase ends one
cycle later has no effect.

.. list-table:: Registers
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - ``[31:16]`` 0x4246, ``[15:8]`` number of round units, ``[7:0]`` version 1
   * - 0x004
     - ``CONTROL``
     - RW
     - ``[0]`` ADMIT (reset 1), ``[1]`` CLEAR_COUNTERS (write 1, reads 0)
   * - 0x008
     - ``STATUS``
     - RO
     - ``[0]`` FATAL, ``[1]`` KEY_BUSY, ``[2]`` EGRESS_RESET, ``[14:8]`` commands in flight
   * - 0x00C
     - ``KEY_STATE``
     - RO
     - ``[7:0]`` data key loaded, ``[15:8]`` tweak key loaded, ``[23:16]`` slot held by a descriptor whose completion has not entered the completion queue
   * - 0x020
     - ``DROP_TAG``
     - RO
     - ``[15:0]`` beats of a tag not admitted
   * - 0x024
     - ``DROP_WINDOW``
     - RO
     - ``[15:0]`` beats beyond the command's window
   * - 0x028
     - ``DROP_DUPLICATE``
     - RO
     - ``[15:0]`` beats of a line already present
   * - 0x02C
     - ``DATA_PARITY``
     - RO
     - ``[15:0]`` beats with a data parity error
   * - 0x030
     - ``POISON``
     - RO
     - ``[15:0]`` poisoned beats
   * - 0x034
     - ``HEADER_PARITY``
     - RO
     - ``[15:0]`` beats with a header parity error
   * - 0x038
     - ``WRITE_ERRORS``
     - RO
     - ``[15:0]`` write acknowledgements with an error. One counts for each burst whose B response is not
       OKAY or which holds a result that failed its FIFO parity check, and one for each result that a
       failed check left without a burst. A burst that holds only the first half of a split result is
       acknowledged with the next burst, so the two count once
   * - 0x03C
     - ``DESC_REJECTS``
     - RO
     - ``[15:0]`` rejected descriptors
   * - 0x040
     - ``KEY_ERRORS``
     - RO
     - ``[15:0]`` key words out of sequence
   * - 0x044
     - ``COMPLETIONS``
     - RO
     - ``[15:0]`` completions taken, modulo 65,536

Counters saturate at 0xFFFF and are cleared by ``core_rst_n`` and by
``CONTROL.CLEAR_COUNTERS``. Counters and status are kept in ``core_clk``
and copied into ``hclk`` flops at every ``hclk`` edge. A read returns the
copy taken at the edge that starts its address phase, or at the release
for a transfer that waited for the ``hclk`` reset to end. Every core event
is counted exactly once. No register reads key material, and there is no
read path to the key registers or key-schedule memories.

Key port. A 256-bit key is four words, ``key_word`` 0 to 3 in order, all
with the same ``key_slot`` and ``key_select``. Word 0 always starts a new
key, and a key so far is then discarded without a count. Any other word
out of sequence is discarded with the key so far, and counted in
``KEY_ERRORS``. After word 3 the key is expanded and written into the
slot, and ``key_ready`` stays low until that has finished. A descriptor
holds its slot from the cycle after its handshake until its completion
enters the completion queue, which can be before the completion is taken.
A slot is written only while no descriptor holds it.

Word 3 is taken at an ``hclk`` edge, which is also a ``core_clk`` edge.
Counting the core cycle that starts at that edge as cycle 0, the core
logic takes the word in cycle 0 and the key load is in progress from
cycle 1 until the last write. ``desc_ready`` is low from cycle 2 until the
writes have finished, and ``key_ready`` rises at the first ``hclk`` edge
from the edge at which ``desc_ready`` rises again. The load does not lower
``desc_ready`` before cycle 2, so a descriptor of the slot can still be
taken in cycle 0 or 1. It runs under the old key, and the writes wait
until its completion has entered the completion queue. A descriptor
presented from cycle 2 on is held until the writes have finished and runs
under the new key. Every ``hclk`` edge falls on a ``core_clk`` edge, so
these cycle numbers hold in whichever core cycle of an ``hclk`` period a
descriptor comes. A slot becomes usable when both its keys are loaded.
``key_ready`` is low while the core domain is in reset.

What is seen when requests meet
-------------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two beats of one line of one tag, in any cycles
     - the first is written, the second is dropped as a duplicate
   * - beats of the same tag in consecutive cycles
     - both are written and both credits leave within 5 cycles
   * - a beat and a gather read on the same staging bank
     - the gather wins, the beat's write waits, its credit may leave later than 5 cycles
   * - a beat in the cycle after its descriptor handshake
     - taken for the new command
   * - a bitmap row updated twice within its read-modify-write latency
     - updates are serial, the second reads the first's result, both bits are set
   * - residue or context row written back and read again by two command switches in a row
     - the read sees the written-back value (one-entry buffer with forwarding)
   * - a descriptor with a tag in flight
     - completion ``REJECT_TAG``, the command in flight is unchanged
   * - a descriptor of a tag whose command has finished but whose completion is not yet taken
     - admitted if the completion is taken before the decision, otherwise ``REJECT_TAG``
   * - a stray beat of a tag, then a descriptor of that tag before the beat's credit
     - dropped in ``DROP_TAG``, or taken as a line of the new command
   * - a late duplicate of an old command's line after the tag is admitted again
     - taken as the new command's line (excluded by the engine rule above)
   * - a duplicate of an old command's line, taken before the tag is admitted again and written after
     - dropped as a duplicate, the new command's row is not touched
   * - a key load for a slot held by descriptors
     - waits until their completions have entered the completion queue, ``desc_ready`` is low meanwhile
   * - a descriptor of a slot taken in cycle 0 or 1 of a key load for that slot (see Key port)
     - runs under the old key, the writes wait until its completion has entered the completion queue. From cycle 2 on it is held and runs under the new key
   * - key words for different slots interleaved
     - a word 0 discards the key so far without a count. Every other word that does not continue the key so far is discarded with it and counted in ``KEY_ERRORS``
   * - ``axi_awready`` or ``axi_wready`` held low
     - results wait in the egress FIFO, then the round units are not issued new blocks, beats still arrive and credits still return
   * - ``cpl_ready`` held low
     - completions wait and tags stay in flight. ``desc_ready`` falls once staging space runs out, or at once when a descriptor is rejected while the completion queue is full
   * - two or more commands finished while the completion queue is full or another completion waits to enter it
     - presented one after the other, order free, also against a rejection that waits
   * - a rejection's completion taken while the tag has a command in flight
     - the tag stays in flight, a next descriptor of the tag is rejected again
   * - ``axi_awready`` waiting for ``axi_wvalid``, or ``axi_wready`` waiting for the AW handshake
     - both complete, W may lead or follow AW
   * - an AW presented and not yet accepted when ``core_rst_n`` starts the FIFO clear
     - stays valid until accepted, its burst ends with zero strobes and ``axi_wlast`` on its last beat
   * - a descriptor in the first cycle after ``core_rst_n`` ends
     - not taken, ``desc_ready`` is low until the two credits have left
   * - a beat in the first cycles after ``core_rst_n`` rises
     - the engine holds no credit, so this can't happen. A beat sent anyway in cycle 0 or 1 (see North) is not taken, credited or counted, and one from cycle 2 on is dropped in ``DROP_TAG`` and credited
   * - an AHB transfer whose address phase is taken from cycle 2 after ``hclk_rst_n`` falls (cycle 3 when the fall misses the setup window of the first synchroniser flop) until two cycles after it rises
     - waits with ``ahb_hreadyout`` low until the synchronised release, then completed as usual, a write takes effect
   * - an AHB transfer in the first cycle after the synchronised ``hclk_rst_n`` ends
     - completed with OKAY, a write takes effect
   * - a key word in the first cycle after ``hclk_rst_n`` ends
     - taken only once ``key_ready`` is high

Resets of one domain
--------------------

``core_rst_n`` alone
   Every command in flight is dropped without a completion. Key slots read
   as empty, a half-written key on the key port is discarded, counters are
   cleared, the beat buffer and bitmap state are cleared. ``desc_ready``,
   ``rsp_credit``, ``cpl_valid`` and ``key_ready``
   are low. The egress FIFO is emptied by the handshake below. The AXI
   master finishes the bursts whose AW was accepted with zero strobes.

``hclk_rst_n`` alone
   ``CONTROL`` returns to its reset value and a half-written key is
   discarded. An AHB transfer taken by the bus while the synchronised
   reset is asserted waits for the release. ``key_ready`` falls at the third ``hclk`` edge after the pin
   falls (the fourth when the fall misses the setup window of the first
   synchroniser flop), and every key word taken up to that edge is passed
   on, so a key whose last word is taken there is loaded. Loaded keys,
   counters and commands in flight are kept.

``noc_rst_n`` alone
   The AXI port and the read side of the egress FIFO are reset and the FIFO
   is emptied by the handshake below. Every command in flight whose
   completion is not yet queued when the clear finishes completes with
   status ``ABORTED``. Its completion waits until all its lines have
   arrived, the gather has sent its last block and no block of any command
   is left in the block queue, the queue head register, the stealing hold,
   the staged tweak request or a round unit, so no window is freed under
   arriving beats. From the cycle in which the
   clear finishes until the tag is admitted again, results of the command
   are discarded and never written, so no byte of its buffer is written
   after its ``ABORTED`` completion and no B response is counted for the
   tag's next command.

All together
   As ``core_rst_n`` alone, and the AXI port is reset.

Egress FIFO clear. Either ``core_rst_n`` or ``noc_rst_n`` starts a clear of
the FIFO. The write side stops writing and keeps its pointer. The read side
stops reading at a burst boundary and acknowledges. Only then is the write
pointer cleared, then the read side clears its own pointer and resumes once
it sees the write pointer at 0, and only then does the write side accept
results again. Neither side reads or writes a stale entry, whichever
reset comes first or however the synchronisers align.
