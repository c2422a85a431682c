# Bellowsfish-ICE

Bellowsfish-ICE is one slice of a storage DPU's write path. It takes the
data of NVMe-oF write commands as RDMA read responses that arrive out of
order, puts each command's bytes back in order in a 32 KB staging buffer,
encrypts them with XTS-AES-256 (IEEE Std 1619, with ciphertext stealing for
520 and 4,104-byte sectors) in three round units, and writes the ciphertext
to memory over AXI4. It is hardened flat in ASAP7 as the level
`bellowsfish`, at 1.0625 GHz, with 18 SRAM macros.

![routed layout](runs/full-6.png)

The routed block (run full-6): registers coloured by unit, other cells and fill light grey, macros grey with their pin edge in black.

The design is not signed off. Run full-6 built the current RTL to GDS
from a clean clone, with one change made by script on its global-route
database (the clock rule of full-6's record), and its whole
`signoff run` ended in SIGNOFF FAIL with 24 groups passing, DRC, LVS and
IR among them. Setup misses by 3.5 ps and hold by up to 16.2 ps, and
`core_clk` insertion is 384.0 ps against 350 ps. The other failures were
pending rows that full-6 cleared, the hand-off views read before they
were written, and figures that differ from full-4's record. Open items
stand in `signoff/pending` and below.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 3.0 blocks per 14 cycles | 3.004 | `make bench`, test=workload, 8da9823 |
| bench runs | all pass | 18 of 18 items (12 runs), and 19 extra runs in the coverage and mutant stages | `make bench`, 5cf5ee8 |
| unit benches | all pass | 5 of 5, each failing on its planted faults | `make unit-bench`, 5cf5ee8 |
| line and branch coverage | 90% | 98.9% and 98.8% by the twelve bench runs alone; 99.0% and 99.1% with the extra runs | `signoff run --only coverage`, 5cf5ee8 |
| mutants caught | 26 of 30, 14 of 20 in control logic (sign-off bar) | 29 of 30 (96.7%), 18 of 20 (90.0%); survivors 9, 100, 107 | `signoff run --only mutants`, 381d2a8 |
| protocol models | no error, under 5 minutes | pass (2.5 million states each, under 1 minute) | `make model` |
| cells | about 50,000 (estimate) | 134,352 after the clock tree | full-6 |
| core outline | 1.2 x wide as tall, 54% at start | 281.88 x 234.90 um, 54.03% from the frozen netlist; die 284.472 x 237.06 um (67,436.9 um2) | full-1 |
| setup at SS after the tree, placement parasitics | met | -0.52 ps, TNS -0.71 ps | full-6 |
| hold at SS and FF after the tree, placement parasitics | met | +4.20 ps | full-6 |
| setup and hold at SS and FF, both modes, routed | met | setup -3.5 ps (func, SS, 2 endpoints) after the routed Vt-swap ECO (-36.8 ps before it); hold -16.2 ps (func and shift, FF, 73 endpoints), -6.1 ps (func, SS, 48 endpoints), shift at SS met | full-6 whole `signoff run` |
| insertion delay | 350 ps | routed at SS: core_clk 384.0 ps, hclk 314.3 ps, noc_clk 226.2 ps, scan_clk 388.6 ps in shift; at FF all within 350 ps (full-4: core_clk 453.4 ps, scan_clk 627.3 ps) | full-6, `make clock-report` |
| skew | 80 ps | routed at SS: core_clk 73.1 ps, hclk 10.2 ps, noc_clk 44.9 ps, scan_clk 73.1 ps in shift; at FF 59.5 ps and less | full-6, `make clock-report` |
| clock pin slew | 60 ps at TT (sign-off) | 24 of 20,607 pins over, worst 149.7 ps (`u_axi_master.b_capture_read`); 149 in full-4 | full-6 whole `signoff run` |
| rsp_credit at SS after the tree | met | +33.6 ps | full-6 |
| hold buffers | under 10% of cell area | 3.43% routed, 9,090 buffers: port 342.6 um2 (4,699), macro 208.3 (2,857), same domain 96.4 (1,323), cross-domain 8.5 (116), scan 6.9 (95); 8.07% routed in full-4 | full-6, `make hold-buffers` |
| SLVT share | at most 25% of cells | 11.19% of 135,181 cells routed | full-6, `make vt-share` |
| static IR drop | 3% per rail | VDD 2.05%, VSS 2.14% | full-6 whole `signoff run` |
| DRC and LVS | clean | pass (sign-off deck on 140 of 696 windows, and trace) | full-6 whole `signoff run` |
| four-state reset simulation | no control output unknown | pass, 11 outputs | `make reset-xcheck`, full-6 final netlist |
| scan shift through every chain | every chain shifts | pass, 10 chains, 20,601 flops, chains in tree order | `make scan-shift`, full-6 |

Tree-stage figures are read with placement parasitics, routed ones with
the extraction of the whole `signoff run` or of the own checks on the
final database. Run full-6 is recorded in runs/full-6.rst.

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
GDS from a clean clone (full-6), the own checks (each seen to fail on a
planted fault), the hand-off views (`make handoff`), and RTL freeze. The
closure work since full-4 is recorded in runs/rtl-2.rst to rtl-5.rst,
cts-6.rst (tree), cts-7.rst (`scan_clk`), hold-1.rst (chain order, routed
hold ECO), ir-1.rst (grid), full-5.rst, grt-1.rst (global route) and
full-6.rst.

Open:

- Routed timing (full-6). Setup misses by 3.5 ps at SS in func on two
  endpoints in the gather (`buffer_count` into `buffer`), after the
  routed ECO's 26 Vt swaps took it from -36.8 ps. Routed wires still read
  about 24 ps worse than global route with its 40 ps repair margin. Hold
  misses by 16.2 ps at FF in both modes (73 endpoints, from the
  descriptor's holding register on the early west tap into the admission
  registers) and by 6.1 ps at SS in func (48 endpoints, `rsp_data` inputs
  into the ingress port registers). The routed hold ECO with incremental
  routing is written but off, because its detailed route grew like a full
  route in memory on full-4 (hold-1); full-6's whole detailed route peaked
  at 23.5 GB instead of 47.8 GB, so it can be tried again.
- One pin is over the 0.32 ns slew limit at SS (0.3212 ns, full-6),
  against 153 in full-4. At TT, 24 clock pins are over 60 ps (worst
  149.7 ps at `u_axi_master.b_capture_read`), against 149 in full-4, and
  their leaves are not yet traced.
- full-6 is not a clean rebuild in one respect: its detailed route first
  stopped on rectangle-only markers of the double-width clock rule on M5,
  and the rule was narrowed to double spacing by script on its
  global-route database. The flow now builds the narrower rule in the
  tree stage, so the next clean rebuild differs from full-6 only in the
  global route of those 1,377 clock nets.
- Global route (grt-1): full-5's -260.6 ps before repair came from round
  unit nets that went round a key memory when M6 over it was full. The
  global route now takes no capacity cut on M5 to M7. Round unit 1's
  registers still stand on both sides of its key memory, and no placement
  that keeps each unit on one side was tried.
- `core_clk` insertion is 384.0 ps at SS routed (full-6), against 350 ps,
  after four different attempts (three in cts-1 and cts-2, the fourth in
  cts-6). Each of about nine levels costs 22 to 30 ps at SS over this
  core. Its skew now meets 80 ps (73.1 ps). `scan_clk` in shift follows
  the `core_clk` tree at 388.6 ps, and its 294 um branch to the `noc_clk`
  mux will bind once `core_clk` meets 350 ps (cts-7).
- The committed hand-off views come from full-6's database, which has not
  passed sign-off, and its whole run read them before they were
  regenerated, so its rebuilt group had nothing to compare.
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
