# Bellowsfish-ICE

Bellowsfish-ICE is one slice of a storage DPU's write path. It takes the
data of NVMe-oF write commands as RDMA read responses that arrive out of
order, puts each command's bytes back in order in a 32 KB staging buffer,
encrypts them with XTS-AES-256 (IEEE Std 1619, with ciphertext stealing for
520 and 4,104-byte sectors) in three round units, and writes the ciphertext
to memory over AXI4. It is hardened flat in ASAP7 as the level
`bellowsfish`, at 1.0625 GHz, with 18 SRAM macros.

![routed layout](runs/full-9.png)

The routed block of release 1.0 (run full-9): registers coloured by unit, other cells and fill light grey, macros grey with their pin edge in black.

Release 1.0 is commit a10a51f. The block is not signed off, because
some of the project's own checks miss their target. The sign-off command
itself passes: `make signoff` on the build of run full-9
(runs/full-9.rst) ended in SIGNOFF PASS, with 29 groups passing and 5 not
applicable, and wrote `runs/signoff.csv`. `signoff` is the tool that
judges the block. The RTL, constraints and flow of a10a51f are those that
built full-9, and the hand-off views in `handoff/` are full-9's.

Main after release 1.0 carries three repairs of the RTL (runs/rtl-6.rst),
each with a bench run that fails without it:

- An AHB transfer whose address phase the bus takes while the synchronised
  `hclk_rst_n` holds now waits and then takes effect. Before, one taken in
  the cycle in which the pin rises, or the next, was answered OKAY and
  lost. `ahb_hreadyout` is now high in an `hclk` reset unless such a
  transfer is in its data phase, as AHB-Lite asks.
- A command whose sectors cross LBA 2^48 is encrypted with data units
  2^48 and on. Before, they wrapped to 0.
- The AXI master drains the egress FIFO fast enough for four round units
  (4.005 blocks per 14 cycles, 3.330 before).

The repaired RTL has not been routed or signed off, so release 1.0 stays
the release, and the figures in the table below are its own unless a row
says otherwise. Run full-10 lays out the AHB and LBA repairs without the
egress change, and place-3 takes the repaired RTL with the first of the
two egress steps to the tree stage, where every domain meets 350 ps
(`core_clk` 333.3 ps, `scan_clk` 344.2 ps at SS). The second egress step,
which shortens the AXI master's paths that place-3 read at -1.6 ps, is not
placed yet.

The own checks that miss are these:

- `core_clk` insertion delay at SS is 383.7 ps at its latest register
  (341.5 ps mean) against 350 ps in full-9, after four attempts. The tree
  builder gives every register eleven stages of 19 to 34 ps, starting
  157 um from the clock pin.
- `scan_clk` insertion in shift mode is 388.3 ps at SS, because it
  follows the `core_clk` tree.
- Skew is now judged over every sink of a domain, the early taps of the
  port registers included. The `rsp_credit` register hangs on the root
  net so that the credit output meets its budget, and the latest registers
  arrive about 320 ps after it, so `core_clk` skew over every sink is
  319.5 ps at SS on full-10's tree stage against 80 ps. Full-9's report
  left the early taps out of the skew (73.6 ps over the rest).

The locked pending list admits only rows for faults of the sign-off
command, so these misses are listed here and in the integration notes,
not in `signoff/pending`.

Main also carries a fifth attempt at the insertion limit, an upper clock
tree of our own above the builder's leaf buffers (runs/cts-9.rst). On
full-9's placed database its tree stage read `core_clk` at 336.9 ps
(396.5 ps for full-9's) and `scan_clk` at 341.7 ps, and global route
369.4 and 373.9 ps, where full-9 read 420.2 and 424.8 ps before routing
to 383.7 and 388.3 ps. Run full-10 gives its first routed figures:
after detailed route, before the routed ECO, `core_clk` reads 346.1 ps
at SS and meets 350 ps, and `scan_clk` in shift reads 350.6 ps, 0.6 ps
over. full-10's routed ECO did not finish, so neither figure comes from a
final database or a whole sign-off (runs/full-10.rst).

Every insertion delay at FF meets 350 ps. Every other own check passes on
full-9.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | N blocks per 14 cycles with N round units, 3.0 at the built N = 3, which is also its ceiling | 3.004 at N = 3, counted from the bytes written on the AXI port, which can lie slightly above the ceiling (design specification, section Throughput); 3.000 in test=stream; 2.001 at N = 2 and 4.005 at N = 4 | full-9 whole `signoff run` (test=workload), a10a51f; `make bench-sizes` on the repaired RTL (rtl-6) |
| bench runs | all pass | 18 of 18 items (12 runs) | full-9 whole `signoff run`, a10a51f |
| unit benches | all pass | 5 of 5, each failing on its planted faults | `make unit-bench` in a CI dry run, c87990f |
| line and branch coverage | 90% | 98.9% and 98.8% by the twelve bench runs alone; 99.2% and 99.3% with the extra runs (3f8c846). Repaired RTL: 99.2% and 99.4% with the extra runs | full-9 whole `signoff run`, a10a51f; `signoff run --only coverage` on 11d8f6e |
| mutants caught | 26 of 30, 14 of 20 in control logic (sign-off bar) | 29 of 30 (96.7%), 18 of 20 (90.0%); survivors 9, 100, 107, of which 9 and 100 are proved equivalent by `make mutant-proofs` (28 minutes in a clean clone of 0fc464f). On the repaired RTL 29 of 30 and 18 of 20, with the same three survivors, numbered 9, 102 and 109 in its draw, after a test in `test=reset_all` caught mutant 16 (`scan_clk` inverted at the `hclk` root mux), which had survived the draw of 6517d60 | full-9 whole `signoff run`, a10a51f; `signoff run --only lock,design,bench,coverage,mutants` on 11d8f6e |
| protocol models | no error, under 5 minutes | pass (2.5 million states each, under 1 minute) | `make model` |
| cells | about 50,000 (estimate) | 135,193 routed | full-9, `make vt-share`, a10a51f |
| core outline | 1.2 x wide as tall, 54% at start | 281.88 x 234.90 um, 54.03% from the frozen netlist; die 284.472 x 237.06 um (67,436.9 um2) | full-1 |
| setup and hold at SS and FF, both modes, routed | met | setup +3.8 ps (func, SS, round unit 2's `issue_valid` into `state_a[101]`); hold +2.9 ps at FF in both modes (key loader into round unit 1's key memory), +17.0 ps at SS in func, +20.0 ps at SS in shift | full-9 whole `signoff run`, a10a51f |
| insertion delay | 350 ps | routed at SS: core_clk 383.7 ps, hclk 314.7 ps, noc_clk 203.7 ps, scan_clk 388.3 ps in shift; at FF all within 350 ps (core_clk 275.5 ps) | full-9, `make clock-report`, a10a51f |
| skew | 80 ps over every sink | tree stage at SS: core_clk 319.5 ps, hclk 12.2 ps, noc_clk 92.4 ps, scan_clk 319.5 ps in shift; at FF core_clk 222.6 ps. Routed full-9 without the early taps: core_clk 73.6 ps, noc_clk 46.1 ps | full-10 tree stage and full-9, `make clock-report` |
| clock pin slew | 60 ps at TT (sign-off) | clocks group passes; worst 48.9 ps at a register's clock pin (`u_front.u_ingress.ev_data_parity`), read from the sign-off's TT timing table | full-9 whole `signoff run`, a10a51f |
| clock pin slew at SS and FF | reported (no limit) | sink clock pins 64.5 ps at SS (20 over 60 ps, the worst at a register file's `wclk`) and 52.3 ps at FF for core_clk, 73.9 and 61.7 ps for noc_clk; 127.1 ps at SS at gate clones' clock inputs | full-9, `make clock-report`, a10a51f |
| data pin slew | 0.32 ns at SS (sign-off) | met, worst 0.295 ns | full-9 whole `signoff run`, a10a51f |
| hold buffers | under 10% of cell area | 3.43% of 19,336.0 um2 routed, 9,091 buffers: port 354.7 um2 (4,864), macro 223.1 (3,060), same domain 74.0 (1,015), scan 9.3 (128), cross-domain 1.7 (24) | full-9, `make hold-buffers`, a10a51f |
| SLVT share | at most 25% of cells | 11.63% of 135,193 cells routed (15,719 SLVT) | full-9, `make vt-share`, a10a51f |
| power | reported | 183.2 mW at TT on the workload run (power group passes) | full-9 whole `signoff run`, a10a51f |
| static IR drop | 3% per rail | worst 14.4 mV on VDD and 14.9 mV on VSS, 2.05% and 2.13% | full-9 whole `signoff run`, a10a51f |
| DRC and LVS | clean | pass (sign-off deck on 140 of 696 windows, and trace) | full-9 whole `signoff run`, a10a51f |
| gate-level simulation | all pass | 24 of 24 items | full-9 whole `signoff run`, a10a51f |
| four-state reset simulation | no control output unknown | pass, 11 outputs | `make reset-xcheck`, full-9 final netlist, a10a51f |
| scan shift through every chain | every chain shifts | pass, 10 chains, 20,601 flops, chains in tree order | `make scan-shift`, full-9, a10a51f |

Routed figures are read with the extraction of the whole `signoff run` or
of the own checks on the final database. full-9 was built from a clean
clone of 4fba714, with the routed ECO of c94d7c1 pulled in before the
route stage, which is the first stage that reads it. Its whole sign-off
ran with `make signoff` at a10a51f, whose RTL, constraints and flow equal
c94d7c1's.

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

None of them changes the outline.

## Closed and open

Closed: the specification and interface, the reference model and both
protocol models, the RTL of every unit at full size (`N_ROUND_UNITS` = 3),
the testbench with its twelve runs and the extra runs, five unit benches,
mutants and coverage in CI, the constraints of both modes, the flow to
GDS from a clean clone with the routed ECO (full-9), routed setup and
hold, the own checks (each seen to fail on a planted fault), the hand-off
views (`make handoff`), RTL freeze and release 1.0. The closure work since
full-4 is recorded in runs/rtl-2.rst to rtl-5.rst, cts-6.rst (tree),
cts-7.rst (`scan_clk`), cts-8.rst (port branch slews), hold-1.rst (chain
order), ir-1.rst (grid), full-5.rst, grt-1.rst (global route), full-6.rst,
eco-3.rst (routed hold ECO), full-7.rst, eco-4.rst (hold on routed
parasitics), full-8.rst, eco-5.rst (routed Vt steps) and full-9.rst.

Open:

- `core_clk` insertion is 383.7 ps at SS routed (full-9), against 350 ps,
  after four different attempts (three in cts-1 and cts-2, the fourth in
  cts-6). Its skew meets 80 ps (73.6 ps). `scan_clk` in shift follows the
  `core_clk` tree at 388.3 ps, and its 294 um branch to the `noc_clk` mux
  costs about 149 ps before the `noc_clk` tree. The fifth attempt (cts-9)
  reads 336.9 and 341.7 ps at the tree stage, 16.9 and 21.7 ps over the
  tree-stage gate of 320 ps. Its latest register lies 65 um from the pin
  but five branch stages down, because the branches split by count and
  not by distance.
- Gate clones at the far end of long upper-level nets see clock slews up
  to 127.1 ps at SS and 131.6 ps at FF at their clock inputs in full-9.
  The sign-off judges register clock pins at TT, and these meet it. The
  tree of cts-9 reads at most 59.4 ps at SS over every `core_clk` tree pin
  at the tree stage, not yet routed.
- Routed timing margins are thin: setup +3.8 ps and hold +2.9 ps. The
  routed ECO's hold pass cost 17.0 ps of setup before its Vt steps mended
  it (eco-5, full-9), and its 10 ps setup margin did not prevent that.
- The routed ECO's detailed route rips up the whole die in its first
  iteration, so it costs about as much as the first detailed route
  (eco-3), and one scan enable pin of round unit 0 always needs the
  restart after DRT-1231. A route of the touched nets alone was not found.
- Global route (grt-1): round unit 1's registers still stand on both sides
  of its key memory, and no placement that keeps each unit on one side was
  tried. The own global-route probe read -34.7 ps where the repair's last
  line read +3.1 ps (full-7); the step that loses it was not found.
- Mutant 16 of the repaired RTL's draw (`scan_clk` inverted at the
  `hclk` root mux) acts only in test mode. `test=reset_all` now reads two
  registers on `scan_clk` and checks that the data appear at the rising
  edge, which fails on a planted copy of the mutant.
- Three mutants survive in the sign-off's count of release 1.0 (9, 100 and 107). 9 and
  100 are proved equivalent by formal miters of their units under two
  environment rules, each proved on the neighbouring unit (`make
  mutant-proofs`). Mutant 107 only delays tag 40's blocks, which no
  stated bound at the pins limits, and only the unit bench
  `gather_pick_tb` catches it. Shift mode is not covered by the proofs.
- The repaired RTL of rtl-6 has no routed layout and no whole sign-off.
- Skew over every sink misses 80 ps in `core_clk` and `noc_clk`, because
  the port registers sit on early taps (above).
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
beside full-10's routed ECO until it was stopped. On the idle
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
it, and fails where any of them fails. For full-9 the build to GDS took
5 hours 20 minutes with probes and a CI dry run beside it, and `make
signoff` on the finished build 45 minutes (views 6 minutes, then the
sign-off run of 40 minutes with the own checks beside it), so a clean
`make signoff` takes about 6 hours on this machine's 15 cores, measured
in these two parts. On
release 1.0 it exits with an error, because the two open insertion checks
fail in `make own-checks` while the sign-off run passes. The own clock
report of main also fails on skew over every sink. Each own check
has a `-fault` twin that must fail on a planted fault.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final`, `make model`, `make bench`, `make coverage`,
`make mutants`, `make early`, `make check-floorplan`, `make clock-report`,
`make hold-buffers`, `make vt-share`, `make scan-shift`,
`make reset-xcheck`, `make mutant-proofs`, `make bench-sizes`, `make picture`.
