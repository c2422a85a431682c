# Bellowsfish-ICE

Bellowsfish-ICE is one slice of a storage DPU's write path. It takes the
data of NVMe-oF write commands as RDMA read responses that arrive out of
order, puts each command's bytes back in order in a 32 KB staging buffer,
encrypts them with XTS-AES-256 (IEEE Std 1619, with ciphertext stealing for
520 and 4,104-byte sectors) in three round units, and writes the ciphertext
to memory over AXI4. It is hardened flat in ASAP7 as the level
`bellowsfish`, at 1.0625 GHz, with 18 SRAM macros.

![routed layout](runs/full-12.png)

The routed block of release 1.1 (run full-12): registers coloured by unit, other cells and fill light grey, macros grey with their pin edge in black.

Release 1.1 is commit ba38cb7. The block is not signed off, because the
project's own clock report misses skew over every sink. The sign-off
command itself passes: `make signoff` on the build of run full-12
(runs/full-12.rst) ended in SIGNOFF PASS, with 29 groups passing and 5
not applicable, and wrote `runs/signoff.csv`. `signoff` is the tool that
judges the block. The RTL, constraints and flow of ba38cb7 are those that
built full-12, and the hand-off views in `handoff/` are full-12's.
full-12 is full-11 (runs/full-11.rst) with the routed ECO run again and a
smaller `scan_clk` root buffer in it.

Release 1.1 carries three repairs of the RTL against release 1.0
(runs/rtl-6.rst), each with a bench run that fails without it:

- An AHB transfer whose address phase the bus takes while the synchronised
  `hclk_rst_n` holds waits and then takes effect. `ahb_hreadyout` is high
  in an `hclk` reset unless such a transfer is in its data phase, as
  AHB-Lite asks.
- A command whose sectors cross LBA 2^48 is encrypted with data units
  2^48 and on.
- The AXI master drains the egress FIFO fast enough for four round units
  (4.005 blocks per 14 cycles).

The repairs went into a new layout from synthesis on, so no ECO or metal
patch of release 1.0 exists for them.

The own check that misses is skew over every sink, with rows in
`tb/pending`. It misses 80 ps in `core_clk` (316.8 ps at SS, 226.0 ps at
FF), `noc_clk` (82.7 ps at SS) and `scan_clk` (316.8 and 226.0 ps). The
`rsp_credit` register hangs on the root net (29.5 ps) and the other port
registers of the offset list sit on early taps, so that the port outputs
meet their budgets. The sinks off the offset list span 77.5 ps in
`core_clk` and 38.1 ps in `noc_clk`.

Every other own check passes on full-12, the insertion delays included
(`core_clk` 346.3 ps and `scan_clk` 347.0 ps at SS).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | N blocks per 14 cycles with N round units, 3.0 at the built N = 3, which is also its ceiling | 3.004 at N = 3, counted from the bytes written on the AXI port, which can lie slightly above the ceiling (design specification, section Throughput); 3.000 in test=stream; 2.001 at N = 2 and 4.005 at N = 4 | full-12 whole `signoff run` (test=workload), ba38cb7; `make bench-sizes` on the repaired RTL (rtl-6) |
| bench runs | all pass | 18 of 18 items (12 runs) | full-12 whole `signoff run`, ba38cb7 |
| unit benches | all pass | 5 of 5, each failing on its planted faults | `make unit-bench` in a CI dry run, c87990f |
| line and branch coverage | 90% | 98.9% and 98.8% by the twelve bench runs alone, 99.2% and 99.4% with the extra runs | full-12 whole `signoff run`, ba38cb7 |
| mutants caught | 26 of 30, 14 of 20 in control logic (sign-off bar) | 29 of 30 (96.7%), 18 of 20 (90.0%); survivors 9, 102 and 109, of which 9 and 102 are proved equivalent by `make mutant-proofs` (its mutants 9 and 100), run on the RTL of ba38cb7 | full-12 whole `signoff run`, ba38cb7 |
| protocol models | no error, under 5 minutes | pass (2.5 million states each, under 1 minute) | `make model` |
| cells | about 50,000 (estimate) | 132,634 routed | full-12, `make vt-share`, ba38cb7 |
| core outline | 1.2 x wide as tall, 54% at start | 281.88 x 234.90 um, 54.03% from the frozen netlist; die 284.472 x 237.06 um (67,436.9 um2) | full-1 |
| setup and hold at SS and FF, both modes, routed | met | setup +2.5 ps (func, SS, the AXI master's `held_addr[7]` into `open_first_beat[47]`); hold +4.1 ps at FF in both modes (the descriptor unit's `admit_address[46]` into the residue memory), +19.9 ps at SS in both modes | full-12 whole `signoff run`, ba38cb7 |
| insertion delay | 350 ps | routed at SS: `core_clk` 346.3 ps, `hclk` 313.6 ps, `noc_clk` 196.3 ps, `scan_clk` 347.0 ps in shift; at FF all within 350 ps (`core_clk` 243.8 ps) | full-12, own checks of `make signoff`, ba38cb7 |
| skew | 80 ps over every sink | routed at SS: `core_clk` 316.8 ps, `hclk` 9.6 ps, `noc_clk` 82.7 ps, `scan_clk` 316.8 ps in shift; at FF 226.0, 9.7, 59.6 and 226.0 ps. Missed in `core_clk`, `noc_clk` at SS and `scan_clk` | full-12, own checks of `make signoff`, ba38cb7 |
| clock pin slew | 60 ps at TT (sign-off) | clocks group passes; worst 48.3 ps at a register's clock pin (`u_front.u_ingress.retry_row[27]`), read from the sign-off's TT timing table | full-12 whole `signoff run`, ba38cb7 |
| clock pin slew at SS and FF | reported (no limit) | `core_clk` sink clock pins 64.5 ps at SS (36 over 60 ps, the worst at `u_front.u_descriptor.admit_lba[14]`) and 43.2 ps at FF, `noc_clk` 58.2 and 32.2 ps; 67.2 ps at SS over every `core_clk` tree pin | full-12, own checks of `make signoff`, ba38cb7 |
| data pin slew | 0.32 ns at SS (sign-off) | met, worst 0.289 ns | full-12 whole `signoff run`, ba38cb7 |
| hold buffers | under 10% of cell area | 2.85% of 19,052.2 um2 routed, 7,436 buffers: port 323.1 um2 (4,431), macro 130.2 (1,786), same domain 49.5 (679), cross-domain 32.2 (442), scan 7.1 (98) | full-12, `make hold-buffers`, ba38cb7 |
| SLVT share | at most 25% of cells | 9.35% of 132,634 cells routed (12,396 SLVT) | full-12, `make vt-share`, ba38cb7 |
| power | reported | 166.6 mW at TT on the workload run (power group passes) | full-12 whole `signoff run`, ba38cb7 |
| static IR drop | 3% per rail | worst 13.5 mV on VDD and 15.9 mV on VSS, 1.93% and 2.27% | full-12 whole `signoff run`, ba38cb7 |
| DRC and LVS | clean | pass (sign-off deck on 140 of 696 windows, and trace) | full-12 whole `signoff run`, ba38cb7 |
| gate-level simulation | all pass | 24 of 24 items | full-12 whole `signoff run`, ba38cb7 |
| four-state reset simulation | no control output unknown | pass, 11 outputs | `make reset-xcheck`, full-12 final netlist, ba38cb7 |
| scan shift through every chain | every chain shifts | pass, 10 chains, 20,833 flops, chains in tree order | `make scan-shift`, full-12, ba38cb7 |

Routed figures are read with the extraction of the whole `signoff run` or
of the own checks on the final database. full-11 was built from a clean
clone of db3e2b1, with the routed ECO of 8b95f3b pulled in during
placement, before the ECO stage that first reads it. full-12 is a copy of
that build whose routed ECO ran again with the flow of ba38cb7, and its
whole sign-off ran with `make signoff` at ba38cb7.

## RTL freeze

The RTL is frozen at commit 3744695. The outline is fixed from the frozen
netlist: its 14,533 um2 of cells and 21,241 um2 of macros fill 54.03% of
the core of 281.88 x 234.90 um (66,213.6 um2), and the die is
284.472 x 237.06 um (67,436.9 um2). The locked limits hold the outline as
goals on die area and aspect. A later RTL change needs a reason from a
report, a review or a failing test, and is recorded in `runs/`:

- rtl-1: one register per value and the RTL's state encoding, for the
  proof of the netlist against the RTL.
- rtl-2: ready inputs reach only two-entry output queues at the pins (the
  AW register for AXI writes) and a registered taken pulse, the B channel
  goes into a capture buffer, and `axi_bready` comes from a flop.
- rtl-3: the dispatcher reads its queue head ahead into a register, which
  takes the read pointer and queue mux out of the issue cycle.
- rtl-4: the review of rtl-2 and rtl-3 (findings P1 to P8): W may lead
  AW, and a result in the abort cycle of `noc_rst_n` is dropped.
- rtl-5: the descriptor's validation result is registered, and a
  rejection is pushed into the completion queue a cycle later, which takes
  the tag lookup out of the path into the queue head (754.2 to 309.8 ps
  after synthesis).
- rtl-6: the AHB-Lite slave around `hclk_rst_n`, data unit numbers past
  2^48 and the egress drain rate for four round units, each with a bench
  run that fails without it.

None of them changes the outline.

## Closed and open

Closed: the specification and interface, the reference model and both
protocol models, the RTL of every unit at full size (`N_ROUND_UNITS` = 3)
with the repairs of rtl-6, the testbench with its twelve runs and the
extra runs, five unit benches, mutants and coverage in CI, the constraints
of both modes, the flow to GDS from a clean clone with the routed ECO
(full-12), routed setup and hold, insertion delay, the own
checks (each seen to fail on a planted fault), the hand-off views (`make
handoff`), RTL freeze and releases 1.0 and 1.1. The closure work since
full-4 is recorded in runs/rtl-2.rst to rtl-6.rst, cts-6.rst to
cts-9.rst (tree, `scan_clk`, port branch slews, own upper tree),
hold-1.rst (chain order), ir-1.rst (grid), grt-1.rst (global route),
eco-3.rst to eco-5.rst (routed ECO), and full-5.rst to full-12.rst.

Open:

- Skew over every sink misses 80 ps in `core_clk` (316.8 ps at SS),
  `noc_clk` (82.7 ps at SS) and `scan_clk`, because the port registers of
  the offset list sit on early taps for their output budgets, and
  `rsp_credit` on the root net. The other sinks span 77.5 ps and 38.1 ps.
  With the latest `core_clk` register beyond about 241 ps, no tree of this
  block meets 80 ps over every sink (full-10).
- Clock slews at SS reach 67.2 ps over the `core_clk` tree pins (44 over
  60 ps) and 64.5 ps at register clock pins (36 over) in full-12. The
  sign-off judges register clock pins at TT, and these meet it.
- Routed timing margins are thin: setup +2.5 ps and hold +4.1 ps. The
  smaller `scan_clk` root of full-12 cost 122 more hold buffers.
- The routed ECO runs each detailed route in a process of its own and adds
  a pin's net after DRT-1231. In full-11 and full-12 one attempt routed
  the reopened nets in 16 and 17 minutes, so the retry after DRT-1231 has
  not yet run on a real build.
- Global route (grt-1): round unit 1's registers still stand on both sides
  of its key memory, and no placement that keeps each unit on one side was
  tried. The own global-route probe read -34.7 ps where the repair's last
  line read +3.1 ps (full-7), and the step that loses it was not found.
- Three mutants survive in the sign-off's count (9, 102 and 109). 9 and
  102 are proved equivalent by formal miters of their units under two
  environment rules, each proved on the neighbouring unit (`make
  mutant-proofs`, where they are numbered 9 and 100). Mutant 109 only
  delays tag 40's blocks, which no stated bound at the pins limits, and
  only the unit bench `gather_pick_tb` catches it. Shift mode is not
  covered by the proofs.
- `test=backpressure` fails at four round units on the bench's own count
  of results in a burst that starts with the second half of a split
  result. It is not part of `make bench-sizes`.
- The placed netlist has far more cells than the estimate of 50,000,
  because the per-tag state of the 64 commands is held in flops (see the
  sizing section of the specification).

`bellowsfish` is flat and the only level, so its flat timing is the
level's own timing.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `bellowsfish` |
| `models/` | simulation models of the kit macros, written from their Liberty |
| `tb/` | self-checking testbench, and unit benches in `tb/unit/` |
| `tests/` | generator of the bench's cases and the generated cases |
| `model/` | XTS-AES reference model and the two Murphi protocol models |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configuration and hook scripts |
| `scripts/` | own checks (floorplan, clock tree, hold buffers, Vt share, scan shift, reset), the hand-off views and the layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `handoff/` | generated hand-off views (LEF, Liberty at SS and FF, SDC by mode, pin orders), compared with the rebuilt ones by the sign-off |
| `doc/` | specification, interface, unit boundaries, models, review, integration notes |
| `runs/` | run table and records |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with its slang front
end, OpenROAD, Verilator, Icarus Verilog and Python 3. `make model` needs rumur (Debian
package `rumur`, installed by the target), and `make picture` needs
`rsvg-convert` (Debian package `librsvg2-bin`).

## Test command

```
make ci
```

This runs the reference model's checks, `signoff run signoff/bellowsfish.toml`
for lock, design, bench, coverage and mutants, the unit benches, the
workload and stream runs at 2 and 4 round units (`make bench-sizes`), the flow
through global placement (which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected
supply), `signoff run --early` on a legalised copy of the global placement
with its scan chains stitched, and the floorplan and scan check with its
planted fault, on the same copy. The function checks and the flow run
side by side, on 6 and 8 cores. A clean clone of 2f16b1e with an empty
HOME passed it in 40.5 minutes (2,429 s) on an otherwise idle machine,
against the aim of 20 minutes, a clone of 0fc464f in 35.3 minutes
beside a two-thread proof run, and a clone of 330eb75 (the new clock tree,
which CI does not reach) in 40.5 minutes beside tree-stage and global
route trials. A clone of 0beb9e0 (the repaired RTL with `make
bench-sizes`) passed in 54.2 minutes (3,251 s) beside the detailed route
of full-10 on 14 threads and the placement of place-3, and a clone of
751e9ea (the final repaired RTL and bench) in 37.0 minutes (2,220 s)
beside full-10's routed ECO until it was stopped. A clone of 7e8a457
(release 1.1's hand-off views, pending rows and documents) passed in 39.3
minutes (2,356 s) beside a one-thread timing probe. On the idle
machine the function checks took about 20 minutes
(mutants 838 s), and global placement alone took 29 minutes, most of it
in its timing-driven passes, and used under two cores on average (169%
CPU). CI keeps the
flow's own placement settings, so that the early run and the floorplan
check judge the placement that the release flow makes. On the stitched
copy the early run also matches the scan ports' false paths.

`make signoff` rebuilds the flow to GDS from a clean checkout, writes the
hand-off views (`make handoff`), then runs `signoff run
signoff/bellowsfish.toml` with the own checks (`make own-checks`) beside
it, and fails where any of them fails. A clean `make signoff` of full-11
took 4 hours 8 minutes on this machine's 15 cores:
3 hours 24 minutes to GDS, 6 minutes of views and 38 minutes of the
sign-off run with the own checks beside it. On release 1.1 it exits with
an error, because `make own-checks` fails on skew over every sink while
the sign-off run passes. Each own check
has a `-fault` twin that must fail on a planted fault.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final`, `make model`, `make bench`, `make coverage`,
`make mutants`, `make early`, `make check-floorplan`, `make clock-report`,
`make hold-buffers`, `make vt-share`, `make scan-shift`,
`make reset-xcheck`, `make mutant-proofs`, `make bench-sizes`, `make picture`.
