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
