eco-4: the hold miss that the routed ECO did not see
=====================================================

full-7's routed ECO ended its hold pass at +5.0 ps, its own margin, and
the sign-off then read -5.9 ps at FF on two endpoints into
``u_front.u_descriptor.release_tag[2]``, launched by
``cpl_taken_reject`` on the west tap of core_clk. No cell on that path had
changed. We took the ECO stage apart on full-7's routed database
(``5_2_route.odb``, ``5_2_route.spef`` and the Vt swap list of release
run full-7), four threads, without routing.

Diagnosis
---------

The final database timed with the ECO's own extraction (taken before the
ECO) read the path at -4.8 ps, the same as before the ECO. The ECO
session, stopped just after ``repair_timing -hold``, read it at +6.4 ps,
with the launch register's QN and the NAND after it slower than in either
extraction::

                          ECO after hold pass   final, ECO's SPEF   sign-off FF
  cpl_taken_reject/QN          64.5                 58.3               58.2
  _183790_/Y (NAND2x2)         31.6                 26.7               26.7
  slack                        +6.4                 -4.8               -5.9

A full timing update (``sta::find_timing_cmd 1``) did not change the
+6.4 ps, so the arrivals were not stale, and reading the SPEF again
(below) restored -4.8 ps, so the parasitics were. The hold pass tries
buffers and takes some of them back (in full-7's log its worst slack went
from +4.8 to -2.7 ps in the last iterations and ended at +5.0 ps). We read
this as follows, without having traced it in the resizer's source: a net
that the resizer changes loses its routed parasitics and is timed on
estimated wires from then on, even when the change is undone. The
estimates read slower than the routed wires, which is safe for setup and
hides hold misses. The nets of this path kept their routed wires, so the
sign-off saw the faster extraction.

Reading ``5_2_route.spef`` again after the hold pass brought the path
back to -4.8 ps, and it was the only endpoint under the margin. A loop
that lists the misses with ``find_timing_paths`` and then reads each
endpoint's setup slack crashed OpenROAD (an assertion in
``Properties::getProperty`` on a path end), because reading a setup slack
updates the timing and frees the listed path ends.

Changes
-------

- The routed parasitics are read again after the setup repair, after the
  hold pass and before each round of endpoint buffers, so that every hold
  decision is made on routed wires where a net kept them.
- The endpoint buffers (``insert_buffer`` at the pin) now serve any
  endpoint left under the margin, not only scan inputs. The misses are
  listed as pins and slacks before any setup slack is read.
- ``repair_design -slew_margin 5`` mends the data pin that was 0.5 ps over
  the 0.32 ns limit at SS. After the setup repair's buffers it stopped
  with RSZ-0074 (no tree from the global routes of a buffer that it had
  just added), so it runs first, as in the stopped attempt of full-7.

Result on full-7's database
---------------------------

Up to the route, without routing::

  [INFO RSZ-0034] Found 3 slew violations.
  [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
  [INFO RSZ-0051] Resized 32 instances: 5 up, 0 up match, 0 down, 27 VT
  [INFO RSZ-0046] Found 270 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 273 hold buffers.
  [INFO FLW-0940] Hold on the routed parasitics after the hold pass: 5.0 ps.
  [INFO FLW-0942] 0 hold endpoints under the margin, 0 of them buffered.

``report_check_types -max_slew -violators`` then listed no pin.

.. list-table::
   :header-rows: 1

   * - figure
     - full-7 ECO
     - this change
   * - slew buffers
     - none
     - 3
   * - hold pass, worst hold on its own timing
     - +5.0 ps
     - +5.0 ps
   * - worst hold after reading the routed parasitics again
     - -4.8 ps (``release_tag[2]``)
     - +5.0 ps

The new nets are still timed without wires until the sign-off extracts
them. Whether the 5 ps margin covers them is judged by the release run
that follows (full-8). These runs did not route, so they say nothing about
DRT-1231 or the route's time.
