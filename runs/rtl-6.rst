rtl-6: AHB transfers around the hclk reset, LBAs past 2^48, egress drain rate
=============================================================================

Three faults in the RTL after release 1.0, each found by working a case
at the pins against the specification. All three change the netlist, so
they go into one new layout with the own clock report's change of the
same time (skew over every sink).

AHB transfers around the hclk reset
-----------------------------------

Cause. The register block started a transfer only when
``ahb_hsel && ahb_htrans[1] && ahb_hready && !hclk_reset``. The
synchronised reset ends two ``hclk`` edges after the pin rises, so a
NONSEQ in the cycle in which the pin rises, or in the next, had its
address phase taken by the bus and was then dropped. HREADYOUT came from
a flop cleared by the reset, so the data phase waited until the release
and then ended with OKAY. The write had no effect and a read of ``ID``
returned 0. The same flop held HREADYOUT low for the whole reset, so an
IDLE with ``ahb_hsel`` high (the interconnect taking HREADY from the
slice) stalled the bus for the length of the reset, against the section
Reset of the AMBA 3 AHB-Lite Protocol Specification.

Change.

- A transfer taken while the synchronised reset holds is parked. Its
  write flag, word address and size check are kept, HREADYOUT is low in
  its data phase, and it is served in the first cycle out of reset, as a
  transfer taken in that cycle would be.
- Otherwise HREADYOUT is high during the reset. The park flag is loaded in
  every cycle in which ``ahb_hready`` is high, so a power-up value is gone
  once the bus's own reset has held HREADY high for one cycle.
- An ERROR response under way when the reset comes is finished, so no
  transfer ends with OKAY without its effect.

LBAs past 2^48
--------------

Cause. The gather's current LBA, the tweak sequencer's next-sector
request (``blk_lba + 48'd1``) and the dispatcher's whitening of a tweak
request (``{80'd0, request_lba}``) were 48 bits wide. A command that
starts at 0xFFFF_FFFF_FFFE with four 512-byte sectors encrypted sectors 2
and 3 as data units 0 and 1, which repeats the tweaks of LBAs 0 and 1
under the same key. IEEE Std 1619 numbers data units with a 128-bit
integer.

Change. The sector LBA is kept and stepped in 49 bits in the gather (the
top bit in a spare bit of the residue row), the tweak request queue and
the dispatcher's request register. A command has at most 16 sectors, so
LBA + k stays below 2^49.

Egress drain rate
-----------------

Cause. With 4 round units the workload run read 3.330 blocks per 14
cycles and the stream run 3.388, against 4.0. The AXI master's data pass
read a FIFO entry only when no read was in flight and no entry was held,
then placed the entry's two 8-byte pieces one per cycle and pushed each
beat in a cycle of its own, so a result cost at least 4 ``noc_clk``
cycles. The burst scan held one header and lost every tie for the read
port. A probe bench outside the project, which held ``axi_awready`` low
until the FIFO held 120 entries and then let it drain, measured 0.209,
0.206 and 0.207 results a ``noc_clk`` cycle at N = 2, 3 and 4. Four units
need 0.245, three 0.184.

Change (``rtl/axi_master.sv`` only, no port changed).

- The scan and a new data fetch share the read port. Each keeps two
  slots, issues a read only if its slot will be free on arrival, and the
  two take turns when both ask. The written pointer is compared a cycle
  late, which keeps its Gray decode off the macro's read enable.
- The fetch pointer reads the entries of queued bursts ahead of their
  placement. A record stays in the 4-deep W queue until placement takes
  it, so the queue's limits mean what they did.
- Both pieces of a result are placed in one cycle when they share a beat,
  a beat is pushed in the cycle in which the next beat's first piece is
  placed, and the next record is taken with a burst's last beat.

The same probe read 0.437, 0.439 and 0.440 results a cycle afterwards. At
N = 4 the dispatcher found no egress space in 290 of 2,351 issue slots
before and in none of 2,062 after. A second probe outside the project ran
the old and new masters side by side on the same FIFO contents, with
random readies, parity faults, split results and clears, over 8 seeds:
their AW, W and acknowledgement sequences matched. Neither probe is kept,
because the top bench cannot inject FIFO parity errors.

Generic synthesis of the module grows from about 1,327 to 1,542 flops and
from 3,157 to 3,954 cells.

Placement of this version (place-3) read the AXI master's worst setup
endpoint at -1.4 ps (``read_pointer[6]``, ideal clocks at SS), with
``b_marked`` at +0.8 ps, in a ``noc_clk`` domain whose tree is about
200 ps. A second step therefore shortens its paths without changing its
rate: the scanned and fetched entries sit in a head register and a second
register on gated clocks instead of a two-slot ring behind a read mux, so
burst forming and placement start from flops, and the data pointer steps
one cycle after placement through a flop, which keeps the placement
decision off its adder. The write side sees freed space one cycle later.
Workload and stream figures are unchanged at N = 2, 3 and 4. This step is
not yet placed.

Tests
-----

Each repair has a run of the bench that fails without it:

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - before the repairs
     - after
   * - ``test=ahb_reset_edges``
     - writes and reads in ``hclk`` cycles 0 to 3 after the release, HREADY from another slave and from the slice, and while the pin is low
     - fail, 356 of 406 reset cycles wrong, CONTROL write lost
     - pass
   * - ``test=hclk_reset_idle``
     - HREADYOUT in every cycle of 16 to 64-cycle ``hclk`` resets with an IDLE at the slice
     - fail, 139 of 143 reset cycles wrong
     - pass
   * - ``test=lba_crossing``
     - commands of every format that cross data unit 2^48, against the reference model at full width
     - fail, 6,128 wrong bytes
     - pass
   * - ``make bench-sizes``, N = 4
     - workload and stream at one block per round unit and 14 cycles
     - fail, 3.330 and 3.388
     - pass, 4.005 and 4.001
   * - ``make bench-sizes``, N = 2
     - the same
     - pass, 2.006 and 2.001
     - pass, 2.001 and 2.001

At N = 3 the workload run reads 3.004 before and after, and the stream
run 3.000. Every bench run of the configuration, the extra runs included,
passes on the repaired RTL, as do the five unit benches.

Not checked
-----------

- ``test=backpressure`` at N = 4 fails, before and after the egress
  change, on the bench's own count: a burst that starts with the second
  half of a result split at a 4 KB page holds four FIFO entries, and the
  bench counts only the results that start inside it. It is not in
  ``make bench-sizes``.
- No layout of the whole repaired RTL has been routed. Run full-10 lays out
  the AHB and LBA repairs without the egress change, and run place-3 takes
  the RTL with the first egress step through the tree stage (see their
  records). The second egress step is not placed.
