Bellowsfish-ICE unit boundaries
===============================

The top ``bellowsfish`` joins four groups of units. Each signal below is in
``core_clk`` unless stated, active high, and named from the consumer's side
in the top (``u_front``, ``u_crypto``, ``u_back``). A ``valid``/``ready``
pair moves an item in a cycle where both are high. ``N_ROUND_UNITS`` (2 to 4,
default 3) is a parameter of the top and of ``crypto``.

Groups and their files
----------------------

front
   ``ingress.sv`` (port flops, beat buffer, bitmap update, credit),
   ``staging.sv`` (four banks of two ``fakeram_256x128``),
   ``descriptor.sv`` (admission, ring, command table, completion),
   ``gather.sv`` (command pick, line reads, aligner, residue memory, sector
   framing) and ``front.sv`` joining them.

crypto
   ``tweak_sequencer.sv`` (context memory, tweak step, tweak requests),
   ``dispatcher.sv`` (block queue, slot schedule, whitening, ciphertext
   stealing), ``round_unit.sv`` with ``aes_sbox.sv`` and its key-schedule
   memory, ``key_loader.sv`` (``key_`` port in ``hclk``, expansion in
   ``core_clk``, round key 0 flops) and ``crypto.sv`` joining them.

back
   ``egress.sv`` (FIFO write side, FIFO of four ``fakeregfile_128x64``,
   read side), ``axi_master.sv`` (``noc_clk``), ``ahb_registers.sv``
   (``hclk``), ``event_counters.sv`` (core counters),
   ``phase_enable.sv``, ``reset_sync.sv``, ``sync_bits.sv``,
   ``clock_gate.sv``, ``clock_mux.sv``, the memory wrappers
   ``sram_256x128.sv``, ``sram_64x256.sv``, ``regfile_128x64.sv`` and the
   top ``bellowsfish.sv``.

Shared signals from the top
---------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``core_reset``
     - synchronous reset of ``core_clk`` logic (from ``reset_sync``)
   * - ``hclk_reset``, ``noc_reset``
     - the same for ``hclk`` and ``noc_clk``
   * - ``hclk_tick``
     - ``core_clk`` pulse in the first core cycle after each ``hclk`` edge
       (from ``phase_enable``). An ``hclk`` register's new value is taken by
       core logic in this cycle only. A core value read by ``hclk`` must be
       stable from the cycle of ``hclk_tick`` to the next ``hclk`` edge,
       which is 3 core cycles later.
   * - ``scan_en``, ``test_mode``
     - top ports, used only by the wrappers

Memory wrappers
---------------

Every wrapper has the macro's own ports, renamed, plus ``clk`` and a
synchronous ``reset`` that is ORed into nothing: macros have no reset. A
read in cycle ``t`` (``chip_enable`` = 1, ``write_enable`` = 0) gives data
in cycle ``t+1`` only. A write stores the whole word. ``fakeregfile_128x64``
writes under ``wmask`` and has separate write (``wclk``) and read
(``rclk``) ports.

front to crypto: blocks
-----------------------

The gather sends 16-byte plaintext blocks in command order within each
command. ``blk_*`` (front out, crypto in):

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``blk_valid``, ``blk_ready``
     - handshake
   * - ``blk_data[127:0]``
     - plaintext, byte 0 in ``[7:0]``; for a tail block bytes 0 to 7 only
   * - ``blk_tag[5:0]``, ``blk_slot[2:0]``
     - command and key slot
   * - ``blk_addr[47:3]``
     - AXI byte address of the block's first byte, divided by 8
   * - ``blk_sector_first``
     - first block of a sector, takes the sector's tweak
   * - ``blk_steal``
     - last full block of a 520 or 4,104-byte sector, always followed
       directly by its tail
   * - ``blk_tail``
     - the 8-byte partial block of such a sector
   * - ``blk_lba[47:0]``
     - LBA of this block's sector (read with ``blk_sector_first``)
   * - ``blk_more_sectors``
     - another sector follows in this command (read with ``blk_sector_first``)

``switch_valid``, ``switch_tag[5:0]`` (front out): the gather is about to
send blocks of ``switch_tag``. It is a pulse at least one cycle before the
first block of that command, and no block of the previous command follows
it. The tweak sequencer reads the context row in that cycle.

``tweak_ready[63:0]`` (crypto out): the next sector's tweak of each tag is
in its context row. The gather starts no sector (``blk_sector_first``) of a
tag whose bit is 0. A bit is set when the tweak encryption result is
written and cleared when a ``blk_sector_first`` block of the tag is taken.

``steal_busy`` (crypto out): the dispatcher's stealing hold is in use. The
gather sends no ``blk_steal`` block while it is 1.

``admit_valid``, ``admit_tag[5:0]``, ``admit_slot[2:0]``,
``admit_lba[47:0]`` (front out): a command has been admitted and the tweak
of its first sector is requested. ``tweak_queue_room`` (crypto out): at
least 2 tweak requests can still be queued. ``desc_ready`` needs it.

``crypto_idle`` (crypto out): no block is in the arrival stage, the queue,
the queue head register, the stealing hold, the issue register or a round
unit, no result is leaving, and no tweak request is queued or in a round
unit.

front to crypto: keys and slots
-------------------------------

``slot_in_flight[7:0]`` (front out): the slot has a command admitted and
not yet completed, or a descriptor in the holding or admission register.
``key_load_waiting`` (crypto out): a key has arrived for a slot and is
waiting for the slot to drain or being written, so ``desc_ready`` must be
low. The loader reads ``slot_in_flight`` from the fourth cycle of the load
on, which covers a descriptor taken in its first cycle.
``data_key_loaded[7:0]``, ``tweak_key_loaded[7:0]`` (crypto out).

crypto to back: results
-----------------------

``res_valid``, ``res_data[127:0]``, ``res_addr[47:3]``, ``res_tag[5:0]``,
``res_half`` (only bytes 0 to 7 are valid). There is no ready: the
dispatcher issues a data block only while ``egress_space`` (back out, 8
bits, free FIFO entries as seen by the write side) is larger than the
number of its results that are issued but not yet taken. Each issued data
block gives exactly one result. Tweak encryption results never reach the
egress. ``egress_accepting`` (back out) is 0 while the FIFO clear runs, and
the dispatcher then issues no data block.

back to front: write acknowledgements
-------------------------------------

``ack_valid``, ``ack_tag[5:0]``, ``ack_count[2:0]`` (results covered, 1 to
4), ``ack_error`` (a B response other than OKAY, a result that failed its FIFO parity check, or an error carried from the first burst of a split result), one per cycle at most.
Every result taken by the egress is acknowledged once. ``noc_abort``
(back out): one-cycle pulse when the egress FIFO clear that a ``noc_rst_n``
started has finished. Results taken before it and not acknowledged are
lost, and the egress takes no result in its cycle. ``drop_tag_valid``, ``drop_tag[63:0]`` (front out): results of these
tags are discarded by the egress write side (aborted commands).

Events and status for the registers
-----------------------------------

Each unit gives its events as one-cycle ``core_clk`` pulses to
``event_counters``: ``ev_drop_tag``, ``ev_drop_window``,
``ev_drop_duplicate``, ``ev_data_parity``, ``ev_poison``,
``ev_header_parity`` (ingress), ``ev_desc_reject``, ``ev_completion``
(descriptor), ``ev_write_error`` (front, from ``ack_error``),
``ev_key_error`` (crypto, already in ``core_clk``). Status: ``fatal``,
``commands_in_flight[6:0]`` (front), ``key_busy`` (crypto),
``egress_reset`` (back). Control from the registers: ``admit_enable`` and
``clear_counters`` (a one-cycle pulse in ``core_clk``).
