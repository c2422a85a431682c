# Bellowsfish-ICE

Bellowsfish-ICE is one slice of a storage DPU's write path. It takes the
data of NVMe-oF write commands as RDMA read responses that arrive out of
order, puts each command's bytes back in order in a 32 KB staging buffer,
encrypts them with XTS-AES-256 (IEEE Std 1619, with ciphertext stealing for
520 and 4,104-byte sectors) in three round units, and writes the ciphertext
to memory over AXI4. It is hardened flat in ASAP7 as the level
`bellowsfish`, at 1.0625 GHz, with 18 SRAM macros.

![placed layout](runs/full-2.png)

The block after its clock tree stage (run full-2): registers coloured by unit, other cells light grey, macros grey with their pin edge in black.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 3.0 blocks per 14 cycles | 3.001 | `make bench`, test=workload, 11f1d53 |
| bench runs | all pass | 12 of 12 | `make bench`, 11f1d53 |
| line and branch coverage | 90% | 98.9% and 98.7% | `make coverage`, 11f1d53 |
| mutants caught | 26 of 30, 14 of 20 in control logic (sign-off bar) | 29 of 30 (96.7%), 18 of 20 (90%); survivors listed below | `make mutants`, 11f1d53 |
| protocol models | no error, under 5 minutes | pass (2.5 million states each, under 1 minute) | `make model` |
| cells | about 50,000 (estimate) | 116,351 after synthesis (place-2), 139,630 after the clock tree | place-2, full-2 |
| core outline | 1.2 x wide as tall, 54% at start | 281.88 x 234.90 um, 54.03% from the frozen netlist; die 284.472 x 237.06 um (67,436.9 um2) | full-1 |
| setup at SS after the tree, placement parasitics | met | -77.8 ps (desc_data inputs behind hold buffers), TNS -0.84 ns; -5.9 ps with the later west input branch (cts-2, older placement) | full-2, cts-2 |
| hold at SS and FF after the tree, placement parasitics | met | +4.2 ps | full-2 |
| setup and hold at SS and FF, both modes, routed | met | not run: detailed routing had not finished | full-2 |
| insertion delay | 350 ps | core_clk 404.8 ps latest (362.4 mean) at SS, 280.7 ps at FF; hclk 362.8 ps at SS; noc_clk 285.6 ps; scan_clk 792.7 ps in shift mode | full-2, `make clock-report` |
| skew | 80 ps | core_clk 97.9 ps at SS, 74.6 ps at FF; hclk 21.8 ps; noc_clk 59.6 ps; scan_clk 307.4 ps in shift mode | full-2, `make clock-report` |
| rsp_credit at SS after the tree | met | +20.8 ps | full-2 |
| hold buffers | under 10% of cell area | 6.28% (scan 505, port 411, macro 259, cross-domain 1, same domain 25 um2) | full-2, `make hold-buffers` |
| SLVT share | at most 25% of cells | 8.03% | full-2, `make vt-share` |
| static IR drop | 3% per rail | not run | |
| four-state reset simulation | no control output unknown | pass, 11 outputs | `make reset-xcheck`, frozen netlist |
| scan shift through every chain | every chain shifts | pass, 10 chains, 19,732 flops | `make scan-shift`, full-1 tree database |

Figures of run full-2 are read on the clock tree database with placement
parasitics, before routing. They are estimates until the routed database
and the extracted parasitics exist.

## RTL freeze

The RTL is frozen at commit 3744695. The outline is fixed from the frozen
netlist: its 14,533 um2 of cells and 21,241 um2 of macros fill 54.03% of
the core of 281.88 x 234.90 um (66,213.6 um2), and the die is
284.472 x 237.06 um (67,436.9 um2). A later RTL change needs a reason from
a report, a review or a failing test, recorded in `runs/`.

## Closed and open

Closed: the specification and interface, the reference model and both
protocol models, the RTL of every unit at full size (`N_ROUND_UNITS` = 3),
the testbench with its twelve runs, mutants and coverage in CI, the
constraints of both modes, the flow through placement, scan stitching, the
clock tree stage with its own design (runs/cts-1.rst), timing repair after
the tree, global routing (no overflow, no antenna violation), the own
checks of insertion and skew, hold buffers by cause, SLVT share, the scan
shift through every chain and the four-state reset simulation, each seen to
fail on a planted fault, and RTL freeze.

Open:

- Detailed routing of run full-2 (macros on the M4 track grid) runs
  without DRT-0255, but it holds about 43 GB and takes about an hour an
  iteration on 8 threads: 54,001 violations after the first iteration,
  10,462 after the second, most on M2 (runs/full-2.rst). It had not
  finished when this state was recorded, so GDS, the whole `signoff run`
  in both modes, IR drop and the routed timing have not run. A machine of
  48 GB needs swap for it.
- `core_clk` insertion (404.8 ps) and skew (97.9 ps) at SS are over their
  limits. Three attempts missed the insertion limit: the builder's
  settings (runs/cts-1.rst), its clustering and a tree of our own
  (runs/cts-2.rst). Each level of buffer and wire costs 21 to 61 ps at SS
  over this core.
- In shift mode `scan_clk` reached the three root muxes unbuffered in
  full-2 (792.7 ps of insertion, 307.4 ps of skew at SS). The flow now
  buffers and balances it (runs/cts-2.rst); the means then agree within
  13 ps, but the insertion stays near 580 ps.
- Setup after the tree missed by 77.8 ps in full-2 on the `desc_data`
  inputs, whose hold buffers (for a 362 ps clock arrival against a
  minimum input delay of 0) cost 3.3 ps at SS for each ps at FF. The flow
  now clocks the descriptor register from a branch of its own, which gave
  -5.9 ps in a trial on an older placement (runs/cts-2.rst); no release
  run has it yet.
- Three mutants survive: a clock inverted at one clock gate (no
  zero-delay simulation can see it), a reset value of the gather's
  `active` flag (equivalent by reasoning) and an inverted `sector_start`
  bit that only delays tag 40. The bench forces a late duplicate's bitmap
  read into its tag's admission cycle, but reads one or two cycles later
  cannot be reached within the engine's tag-reuse rule, and the part of
  the ingress check that serves them has no test.
- The placed netlist has far more cells than the estimate of 50,000,
  because the per-tag state of the 64 commands is held in flops (see the
  sizing section of the specification).

The design is not signed off. Open items stand in `signoff/pending`, and
the run records are in `runs/`. `bellowsfish` is flat and the only level,
so its flat timing is the level's own timing.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `bellowsfish` |
| `models/` | simulation models of the kit macros, written from their Liberty |
| `tb/` | self-checking testbench |
| `tests/` | generator of the bench's cases and the generated cases |
| `model/` | XTS-AES reference model and the two Murphi protocol models |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configuration and hook scripts |
| `scripts/` | own checks (floorplan, clock tree, hold buffers, Vt share, scan shift, reset) and the layout picture |
| `signoff/` | sign-off configuration and the locked limits |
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
for lock, design, bench, coverage and mutants, the flow through placement
(which fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), `signoff run --early`
on the placed database, and the floorplan and scan check with its planted
fault. A clean clone with an empty HOME passed it in 46 minutes on
6 threads (commit 11f1d53), on a machine busy with detailed routing;
placement is most of it.

`make signoff` rebuilds the flow to GDS from a clean checkout (hours),
then runs `signoff run signoff/bellowsfish.toml` and the own checks
(`make own-checks`), and fails where any of them fails. Each own check
has a `-fault` twin that must fail on a planted fault.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final`, `make model`, `make bench`, `make coverage`,
`make mutants`, `make early`, `make check-floorplan`, `make clock-report`,
`make hold-buffers`, `make vt-share`, `make scan-shift`,
`make reset-xcheck`, `make picture`.
