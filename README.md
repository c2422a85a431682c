# Bellowsfish-ICE

Bellowsfish-ICE is one slice of a storage DPU's write path. It takes the
data of NVMe-oF write commands as RDMA read responses that arrive out of
order, puts each command's bytes back in order in a 32 KB staging buffer,
encrypts them with XTS-AES-256 (IEEE Std 1619, with ciphertext stealing for
520 and 4,104-byte sectors) in three round units, and writes the ciphertext
to memory over AXI4. It is hardened flat in ASAP7 as the level
`bellowsfish`, at 1.0625 GHz, with 18 SRAM macros.

![placed layout](runs/place-2.png)

The placed block (run place-2): cell registers coloured by unit, macros grey with their pin edge in black.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 3.0 blocks per 14 cycles | 3.001 | `make bench`, test=workload, 2e76df9 |
| bench runs | all pass | 11 of 11 | `make bench`, 2e76df9 |
| line and branch coverage | 90% | 98.9% and 98.7% | `make coverage`, 2e76df9 |
| mutants caught | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | `make mutants`, 2e76df9 |
| protocol models | no error, under 5 minutes | pass (2.5 million states each, under 1 minute) | `make model` |
| cells | about 50,000 (estimate) | 116,351 after synthesis, 117,092 placed | place-2 |
| core outline | 1.2 x wide as tall, 54% at start | 281.88 x 234.90 um, 53.98% | place-2 |
| setup at SS, placed, ideal clocks | trial bound: core_clk no worse than -47 ps, hclk and noc_clk met | core_clk -20.0 ps, hclk +22.9 ps, noc_clk +27.5 ps | place-2 |
| setup and hold at SS and FF, both modes, routed | met | not run | |
| insertion delay and skew | 350 ps and 80 ps | not run | |
| hold buffers | under 10% of cell area | not run | |
| SLVT share | at most 25% of cells | 4.6% placed | place-2 |
| static IR drop | 3% per rail | not run | |

## Closed and open

Closed: the specification and interface, the reference model and both
protocol models, the RTL of every unit at full size (`N_ROUND_UNITS` = 3),
the testbench with its eleven runs, mutants and coverage in CI, the
constraints of both modes, and the flow through placement inside the trial
timing bound.

Open: scan stitching (the script exists, it is not in the flow yet), the
clock trees, routing, GDS, hold repair and the whole `signoff run` in both
modes at every corner; the own scripts for insertion delay and skew, hold
buffers by cause, SLVT share, clock-pin slew, scan shift and the four-state
reset simulation; RTL freeze. The placed netlist has 117,092 cells, more
than twice the estimate of 50,000, because the per-tag state of the 64
commands is held in flops (see the sizing section of the specification).

The design is not signed off. The RTL, testbench, models, constraints and
the flow through placement are in place; clock trees, routing, GDS and the
whole sign-off run are the next stage. Open items stand in
`signoff/pending`, and the run records are in `runs/`.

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
| `scripts/` | own checks (floorplan and scan) and the layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, unit boundaries, models, review, integration notes |
| `runs/` | run table and records |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with its slang front
end, OpenROAD, Verilator and Python 3. `make model` needs rumur (Debian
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
fault. It took 44 minutes in a clean clone on 8 threads, most of it placement.

Other targets: `make synth`, `make floorplan`, `make place`, `make model`,
`make bench`, `make coverage`, `make mutants`, `make early`,
`make check-floorplan`, `make picture`.
