# Bellowsfish-ICE

Bellowsfish-ICE is one slice of a storage DPU's write path. It takes the
data of NVMe-oF write commands as RDMA read responses that arrive out of
order, puts each command's bytes back in order in a 32 KB staging buffer,
encrypts them with XTS-AES-256 (IEEE Std 1619, with ciphertext stealing for
520 and 4,104-byte sectors) in three round units, and writes the ciphertext
to memory over AXI4. It is hardened flat in ASAP7 as the level
`bellowsfish`, at 1.0625 GHz, with 18 SRAM macros.

![routed layout](runs/full-8.png)

The routed block (run full-8): registers coloured by unit, other cells and fill light grey, macros grey with their pin edge in black.

The design is not signed off. Run full-9 (runs/full-9.rst) built the
flow with the routed Vt steps of eco-5 to GDS and hand-off views, and its
flow reads setup +3.8 ps at SS and hold +2.9 ps at FF alone; no whole
`signoff run` has judged it yet, so the figures below are full-8's.

Run full-8 built the current RTL and flow
to GDS from a clean clone (`make signoff`), with the routed ECO that now
makes its hold decisions on the routed parasitics. Its whole `signoff
run`, and the recording run on the same build, fail on slack, on both
sides:

- Setup misses by 15.5 ps at SS on 26 endpoints. The ECO's hold buffers
  were timed without their wires and spent setup slack on the west-tap
  paths of the descriptor (full-7 met setup at +1.1 ps). This row was put
  on the pending list after the runs.
- Hold misses by 0.2 ps at FF on one endpoint, where the flow's timer
  with both corners loaded reads 5.4 ps of slack (full-7: -5.9 ps on two
  endpoints).

In the recording run one gate-level run (test=registers on the final
netlist) also got no verdict within its 20 minutes, while two whole runs
and the own checks shared the machine; alone in full-7 it took 848 s.
The recording run ends in SIGNOFF FAIL with 27 groups passing, the data
pin slew among them, and failures in slack and gatesim only. It wrote
`runs/signoff.csv`. The own
checks pass except the `core_clk` and `scan_clk` insertion delays (384.5
and 389.1 ps against 350 ps, after four attempts). `signoff` is the tool
that judges the block, and open items stand in `signoff/pending` and
below. Release 1.0 waits for a run without the timing rows.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 3.0 blocks per 14 cycles | 3.004 | `make bench`, test=workload, 8da9823 |
| bench runs | all pass | 18 of 18 items (12 runs), and 24 extra runs in the coverage and mutant stages | full-8 whole `signoff run`, 1a3f479 |
| unit benches | all pass | 5 of 5, each failing on its planted faults | `make unit-bench` in a CI dry run, c87990f |
| line and branch coverage | 90% | 98.9% and 98.8% by the twelve bench runs alone; 99.2% and 99.3% with the extra runs | `signoff run --only coverage`, 3f8c846 |
| mutants caught | 26 of 30, 14 of 20 in control logic (sign-off bar) | 29 of 30 (96.7%), 18 of 20 (90.0%); survivors 9, 100, 107 | `signoff run --only mutants` in a CI dry run, c87990f |
| protocol models | no error, under 5 minutes | pass (2.5 million states each, under 1 minute) | `make model` |
| cells | about 50,000 (estimate) | 135,194 routed | full-8, `make vt-share` |
| core outline | 1.2 x wide as tall, 54% at start | 281.88 x 234.90 um, 54.03% from the frozen netlist; die 284.472 x 237.06 um (67,436.9 um2) | full-1 |
| setup at SS after the tree, placement parasitics | met | -0.73 ps, TNS -2.05 ps | full-8 (as full-7) |
| hold at SS and FF after the tree, placement parasitics | met | +4.20 ps | full-8 (as full-7) |
| setup and hold at SS and FF, both modes, routed | met | setup -15.5 ps (func, SS, 26 endpoints, `hold_data[25]` into `admit_select[48]` through three ECO hold buffers); hold -0.2 ps at FF in both modes on 1 endpoint (`hold_data[22]` into `table_line_count[2]`), +17.3 ps at SS in func, +21.8 ps at SS in shift; full-7: setup +1.1 ps, hold -5.9 ps | full-8 whole `signoff run` |
| insertion delay | 350 ps | routed at SS: core_clk 384.5 ps, hclk 314.7 ps, noc_clk 204.2 ps, scan_clk 389.1 ps in shift; at FF all within 350 ps (full-4: core_clk 453.4 ps, scan_clk 627.3 ps) | full-8, `make clock-report` |
| skew | 80 ps | routed at SS: core_clk 74.4 ps, hclk 10.7 ps, noc_clk 46.8 ps, scan_clk 74.4 ps in shift; at FF 62.2 ps and less | full-8, `make clock-report` |
| clock pin slew | 60 ps at TT (sign-off) | clocks group passes in full-8; worst 49.0 ps in full-7 (`u_front.u_gather.buffer[559]`), 24 pins over in full-6 | full-8 recording run, full-7 |
| clock pin slew at SS and FF | reported (no limit) | sink clock pins 66.5 ps at SS (12 over 60 ps) and 54.5 ps at FF for core_clk, 74.0 and 61.7 ps for noc_clk; 124.7 ps at SS at gate clones' clock inputs | full-8, `make clock-report` |
| data pin slew | 0.32 ns at SS (sign-off) | met, worst 0.287 ns (full-7: 1 pin at 0.3205 ns) | full-8 whole `signoff run` |
| rsp_credit output at SS, routed | met | +21.9 ps in full-7; among the 33 slack items that pass in full-8 | full-7, full-8 whole `signoff run` |
| hold buffers | under 10% of cell area | 3.43% of 19,336.1 um2 routed, 9,092 buffers: port 354.7 um2 (4,864), macro 223.1 (3,061), same domain 74.0 (1,015), scan 9.3 (128), cross-domain 1.7 (24) | full-8, `make hold-buffers` |
| SLVT share | at most 25% of cells | 11.61% of 135,194 cells routed (15,692 SLVT) | full-8, `make vt-share` |
| power | reported | 183.2 mW at TT on the workload run (power group passes) | full-8 recording run |
| static IR drop | 3% per rail | worst 14.4 mV on VDD and 14.9 mV on VSS, about 2.06% and 2.13% of 0.7 V (full-7: 2.05%, 2.13%) | full-8 recording run |
| DRC and LVS | clean | pass (sign-off deck on 140 of 696 windows, and trace) | full-8 recording run |
| gate-level simulation | all pass | 23 of 24 items; test=registers on the final netlist got no verdict within 20 minutes while two whole runs and the own checks shared the machine (848 s alone in full-7) | full-8 recording run |
| four-state reset simulation | no control output unknown | pass, 11 outputs | `make reset-xcheck`, full-8 final netlist |
| scan shift through every chain | every chain shifts | pass, 10 chains, 20,601 flops, chains in tree order | `make scan-shift`, full-8 |

Tree-stage figures are read with placement parasitics, routed ones with
the extraction of the whole `signoff run` or of the own checks on the
final database. full-8 was built from a clean clone of acbb0c8, with
later commits pulled in before the stages that read them, so that its
flow is that of 1a3f479. It is recorded in runs/full-8.rst, and the
figures marked full-7 come from the run before it (runs/full-7.rst).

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
GDS from a clean clone with the routed hold ECO (full-8), the own checks
(each seen to fail on a planted fault), the hand-off views (`make
handoff`), and RTL freeze. The closure work since full-4 is recorded in
runs/rtl-2.rst to rtl-5.rst, cts-6.rst (tree), cts-7.rst (`scan_clk`),
cts-8.rst (port branch slews), hold-1.rst (chain order), ir-1.rst (grid),
full-5.rst, grt-1.rst (global route), full-6.rst, eco-3.rst (routed hold
ECO), full-7.rst, eco-4.rst (hold on routed parasitics) and full-8.rst.

Open:

- Routed setup (full-8): -15.5 ps at SS on 26 endpoints, from registers
  of the descriptor on the west tap through hold buffers of the routed
  ECO. The ECO reads the routed parasitics again around its hold pass
  (eco-4), which leaves its own new nets without wires, and the pass
  spent setup slack on them. Timing those nets on estimated wires, or a
  setup margin in the hold pass, was not run.
- Routed hold (full-8): -0.2 ps at FF in both modes on one endpoint,
  `hold_data[22]` into `table_line_count[2]`. The flow's timer with both
  corners loaded reads this path 5.6 ps slower than a session with the
  fast corner alone, as the sign-off runs it, through one `XNOR2x2` arc.
  full-7 missed by 5.9 ps on two endpoints, which eco-4 traced to nets
  that the resizer had left on estimated wires.
- `core_clk` insertion is 384.5 ps at SS routed (full-8), against 350 ps,
  after four different attempts (three in cts-1 and cts-2, the fourth in
  cts-6). Each of about nine levels costs 22 to 30 ps at SS over this
  core. Its skew meets 80 ps (74.4 ps). `scan_clk` in shift follows the
  `core_clk` tree at 389.1 ps, and its 294 um branch to the `noc_clk` mux
  will bind once `core_clk` meets 350 ps (cts-7).
- Gate clones at the far end of long upper-level nets see clock slews up
  to 124.7 ps at SS and 130.8 ps at FF at their clock inputs (268 tree
  pins over 60 ps at SS). The sign-off judges register clock pins at TT,
  and these meet it.
- The routed ECO's detailed route rips up the whole die in its first
  iteration, so it costs about as much as the first detailed route
  (eco-3), and one scan enable pin of round unit 0 always needs the
  restart after DRT-1231. A route of the touched nets alone was not found.
- Global route (grt-1): round unit 1's registers still stand on both sides
  of its key memory, and no placement that keeps each unit on one side was
  tried. The own global-route probe read -34.7 ps where the repair's last
  line read +3.1 ps (full-7); the step that loses it was not found.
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
supply), `signoff run --early` on a legalised copy of the global placement
with its scan chains stitched, and the floorplan and scan check with its
planted fault, on the same copy. A clean clone of c87990f with an empty
HOME passed it in 61 minutes on 3 threads at low priority, beside a
release run (4231ccd: 59 minutes); global placement is the largest step,
its timing-driven repair most of it. On the stitched copy the early run
also matches the scan ports' false paths, which the unstitched one could
not. The stitching came in two commits: a CI dry run of the first passed
every step up to the early run, which found no database because the
stitching script overwrote its path (65 minutes), and the early run and
the floorplan checks with their planted faults then passed on b4d93b5.

`make signoff` rebuilds the flow to GDS from a clean checkout, writes the
hand-off views (`make handoff`), then runs `signoff run
signoff/bellowsfish.toml` with the own checks (`make own-checks`) beside
it, and fails where any of them fails. For full-7 it took 3 hours 52
minutes with the own checks after the sign-off run (232 minutes, 16:37 to
20:29 on this machine's 15 cores). For full-8 the build to GDS and the
views took 4 hours 17 minutes (22:52 to 03:09) with probes and a CI dry
run beside it. Each own check
has a `-fault` twin that must fail on a planted fault.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final`, `make model`, `make bench`, `make coverage`,
`make mutants`, `make early`, `make check-floorplan`, `make clock-report`,
`make hold-buffers`, `make vt-share`, `make scan-shift`,
`make reset-xcheck`, `make picture`.
