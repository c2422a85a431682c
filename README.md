# Bellowsfish-ICE

Bellowsfish-ICE is one slice of a storage DPU's write path. It takes the
data of NVMe-oF write commands as RDMA read responses that arrive out of
order, puts each command's bytes back in order in a 32 KB staging buffer,
encrypts them with XTS-AES-256 (IEEE Std 1619, with ciphertext stealing for
520 and 4,104-byte sectors) in three round units, and writes the ciphertext
to memory over AXI4. It is hardened flat in ASAP7 as the level
`bellowsfish`, at 1.0625 GHz, with 18 SRAM macros.

![layout after the clock tree](runs/full-5.png)

The block after its clock tree stage (run full-5): registers coloured by unit, other cells light grey, macros grey with their pin edge in black.

The design is not signed off. No routed database of the current RTL and
flow exists yet: the last whole `signoff run` (run full-4) ended in
SIGNOFF OPEN, and the closure changes since then have been built to the
end of the clock tree stage (run full-5). Open items stand in
`signoff/pending` and below.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 3.0 blocks per 14 cycles | 3.004 | `make bench`, test=workload, 8da9823 |
| bench runs | all pass | 18 of 18 items (12 runs), and 19 extra runs in the coverage and mutant stages | `make bench`, 5cf5ee8 |
| unit benches | all pass | 5 of 5, each failing on its planted faults | `make unit-bench`, 5cf5ee8 |
| line and branch coverage | 90% | 98.9% and 98.8% by the twelve bench runs alone; 99.0% and 99.1% with the extra runs | `signoff run --only coverage`, 5cf5ee8 |
| mutants caught | 26 of 30, 14 of 20 in control logic (sign-off bar) | 29 of 30 (96.7%), 18 of 20 (90.0%); survivors 9, 100, 107 | `signoff run --only mutants`, 381d2a8 |
| protocol models | no error, under 5 minutes | pass (2.5 million states each, under 1 minute) | `make model` |
| cells | about 50,000 (estimate) | 134,563 after the clock tree | full-5 |
| core outline | 1.2 x wide as tall, 54% at start | 281.88 x 234.90 um, 54.03% from the frozen netlist; die 284.472 x 237.06 um (67,436.9 um2) | full-1 |
| setup at SS after the tree, placement parasitics | met | -11.8 ps (8 endpoints, descriptor validation into the completion queue), TNS -0.064 ns | full-5 |
| hold at SS and FF after the tree, placement parasitics | met | +4.1 ps | full-5 |
| setup and hold at SS and FF, both modes, routed | met | setup -53.8 ps (func, SS), -10.3 ps after the routed ECO; hold -18.0 ps (func, FF), -55.0 ps (shift, SS) | full-4 whole `signoff run`; eco-2 (older RTL and flow) |
| insertion delay | 350 ps | tree stage at SS: core_clk 394.0 ps, hclk 336.9 ps, noc_clk 222.7 ps, scan_clk 398.8 ps in shift; at FF all within 350 ps. Routed (full-4): core_clk 453.4 ps, scan_clk 627.3 ps | full-5, `make clock-report`; full-4 |
| skew | 80 ps | tree stage at SS: core_clk 91.1 ps, hclk 19.8 ps, noc_clk 46.3 ps, scan_clk 91.1 ps; at FF 69.0 ps and less. Global route of the tree trial: core_clk 69.7 ps at SS | full-5; cts-6 |
| clock pin slew | 60 ps at TT (sign-off) | own reading of the tree trial at global route: 28 pins over 60 ps at TT, 78 at SS, 21 at FF (full-4 routed, sign-off: 149 at TT) | cts-6 |
| rsp_credit at SS after the tree | met | +55.1 ps | full-5 |
| hold buffers | under 10% of cell area | 3.24% after the tree (port 342.7, macro 203.2, same domain 72.5, scan 7.0, cross-domain 0.3 um2); 8.07% routed in full-4 | full-5, `make hold-buffers`; full-4 |
| SLVT share | at most 25% of cells | 9.48% after the tree | full-5, `make vt-share` |
| static IR drop | 3% per rail | VDD 1.63%, VSS 1.65% (sign-off ir group on full-4's database with the present grid) | ir-1 |
| DRC and LVS | clean | pass (sign-off deck and trace) | full-4 whole `signoff run` |
| four-state reset simulation | no control output unknown | pass, 11 outputs | `make reset-xcheck`, full-4 netlist |
| scan shift through every chain | every chain shifts | pass, 10 chains, 19,727 flops, chains in tree order | `make scan-shift` on a tree trial (hold-1) |

Figures of full-5 are read on its clock tree database with placement
parasitics. Routed figures come from run full-4 (commit cec4002), whose
RTL and flow predate the closure changes.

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
mutants and coverage in CI, the constraints of both modes, the flow
through the clock tree stage from a clean clone, the own checks (each seen
to fail on a planted fault), the hand-off views (`make handoff`), and
RTL freeze. The closure work since full-4 is recorded in runs/rtl-2.rst
to rtl-4.rst, cts-6.rst (tree), cts-7.rst (`scan_clk`), hold-1.rst (chain
order, routed hold ECO), ir-1.rst (grid) and full-5.rst.

Open:

- No routed database of the current RTL and flow. Run full-5 reached the
  end of the tree stage at setup -11.8 ps. Its 8 failing endpoints run
  from the descriptor's holding register through validation into the
  completion queue's head, both on the west input tap. The validation
  result is now registered (rtl-5), which is not yet placed; the next path
  there, from the completion pick through the 64-way status and length
  lookup into the head, read 583.8 ps after synthesis and may bind at
  placement. No bench run cancels a waiting tag rejection by a release
  in its wait (rtl-5 lists the cases needed). Its global route, without the
  flow's repair, had no overflow after 13 extra iterations and read setup
  -260.6 ps at SS (TNS -194.9 ns), led by a round unit register whose QN
  net of three nearby loads reads 25.2 fF; the cause is not yet found.
- `core_clk` insertion is 394.0 ps at SS after the tree, against 350 ps,
  after four different attempts (three in cts-1 and cts-2, the fourth in
  cts-6); each of
  about nine levels costs 22 to 30 ps at SS over this core. Its skew is
  91.1 ps at the tree stage; the tree trial of cts-6 read 69.7 ps at
  global route. `scan_clk` in shift follows the `core_clk` tree, and its
  294 um branch to the `noc_clk` mux will bind once `core_clk` meets
  350 ps (cts-7).
- Clock pin slew: the tree trial of cts-6 had 28 pins over 60 ps at TT at
  global route (own reading); the sign-off's clocks group has not read a
  routed database of this tree.
- Hold after routing: the routed ECO can buffer hold misses, but its
  detailed route of the touched nets grew like a full route in memory, so
  it is off (hold-1). Detailed routing peaked at 47.8 GB on this 48 GB
  machine (full-4); the cause is memory kept after the router's first
  iteration, not yet cut down.
- The electrical misses of full-4 (slew, scan port buffers) and the rtl
  group's proof on a routed netlist wait for a routed database.
- The committed hand-off views come from full-4's database, so the
  sign-off's rebuilt group will fail until a release run writes them
  again.
- Three runs failed against earlier statements of the interface
  (`beat_after_reset`, `completion_waits`, `key_load_sweep`). In each the
  RTL's behaviour is one the requirements allow, so the interface now
  states it exactly, each case checks the new statement and was seen to
  fail on a planted fault, and the three runs joined the extra list
  (doc/verification.rst gives the old and new statements).
- `axi_bready` falls only behind a full acknowledgement FIFO, which the
  pins cannot reach, so a unit bench (`b_capture_tb`) fills the capture
  buffer from the AXI master's own ports. No reset or FIFO clear meets a
  full capture buffer in any run.
- Three mutants survive (9, 100 and 107), each with a written argument in
  doc/verification.rst; no formal proof was run.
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
for lock, design, bench, coverage and mutants, the unit benches, the flow
through global placement (which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected
supply), `signoff run --early` on a legalised copy of the global placement,
and the floorplan and scan check with its planted fault, on the same copy.
A clean clone of b96c7af with an empty HOME passed it in 62 minutes on
6 threads (8da9823: 53 minutes on 14); global placement is the largest
step, its timing-driven repair most of it.

`make signoff` rebuilds the flow to GDS from a clean checkout (hours),
writes the hand-off views (`make handoff`), then runs `signoff run signoff/bellowsfish.toml` and the own checks
(`make own-checks`), and fails where any of them fails. Each own check
has a `-fault` twin that must fail on a planted fault.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final`, `make model`, `make bench`, `make coverage`,
`make mutants`, `make early`, `make check-floorplan`, `make clock-report`,
`make hold-buffers`, `make vt-share`, `make scan-shift`,
`make reset-xcheck`, `make picture`.
