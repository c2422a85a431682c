# Bellowsfish-ICE

Bellowsfish-ICE is one slice of a storage DPU's write path. It takes the
data of NVMe-oF write commands as RDMA read responses that arrive out of
order, puts each command's bytes back in order in a 32 KB staging buffer,
encrypts them with XTS-AES-256 (IEEE Std 1619, with ciphertext stealing for
520 and 4,104-byte sectors) in three round units, and writes the ciphertext
to memory over AXI4. It is hardened flat in ASAP7 as the level
`bellowsfish`, at 1.0625 GHz, with 18 SRAM macros.

![placed layout](runs/full-4.png)

The block after its clock tree stage (run full-4): registers coloured by unit, other cells light grey, macros grey with their pin edge in black.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | 3.0 blocks per 14 cycles | 3.001 | `make bench`, test=workload, 11f1d53 |
| bench runs | all pass | 12 of 12 | `make bench`, 11f1d53 |
| line and branch coverage | 90% | 98.9% and 98.7% | `make coverage`, 11f1d53 |
| mutants caught | 26 of 30, 14 of 20 in control logic (sign-off bar) | 29 of 30 (96.7%), 18 of 20 (90%); survivors listed below | `make mutants`, 11f1d53 |
| protocol models | no error, under 5 minutes | pass (2.5 million states each, under 1 minute) | `make model` |
| cells | about 50,000 (estimate) | 116,351 after synthesis (place-2), 139,597 after the clock tree | place-2, full-3 |
| core outline | 1.2 x wide as tall, 54% at start | 281.88 x 234.90 um, 54.03% from the frozen netlist; die 284.472 x 237.06 um (67,436.9 um2) | full-1 |
| setup at SS after the tree, placement parasitics | met | -3.6 ps (cpl_ready input), TNS -0.006 ns | full-3 |
| hold at SS and FF after the tree, placement parasitics | met | +4.1 ps | full-3 |
| setup and hold at global route (estimate) | met | setup -16.0 ps (one output), TNS -0.016 ns; hold +5.0 ps, after the flow's repair at this stage | full-4 |
| setup and hold at SS and FF, both modes, routed | met | setup -53.8 ps (func, SS, 532 endpoints), -10.3 ps (one endpoint) after the routed ECO; hold -18.0 ps (func, FF), -55.0 ps (shift, SS, synchroniser inputs) | full-4 whole `signoff run` with the constraints of 0858949; eco-2 |
| insertion delay | 350 ps | routed: core_clk 453.4 ps latest (371.5 mean) at SS, 327.2 ps at FF; hclk 345.4 ps; noc_clk 282.6 ps; scan_clk 627.3 ps in shift mode at SS, 449.0 ps at FF | full-4, `make clock-report` |
| skew | 80 ps | routed: core_clk 131.3 ps at SS, 115.4 ps at FF; hclk 15.7 ps; noc_clk 44.4 ps; scan_clk 131.3 ps in shift at SS, 115.4 ps at FF | full-4, `make clock-report` |
| rsp_credit at SS after the tree | met | +21.2 ps | full-3 |
| hold buffers | under 10% of cell area | 8.07% routed (scan 768, port 343, macro 308, same domain 131, cross-domain 29 um2) | full-4, `make hold-buffers` |
| SLVT share | at most 25% of cells | 8.40% routed | full-4, `make vt-share` |
| static IR drop | 3% per rail | VDD 3.92%, VSS 4.27%, at the egress register files | full-4 whole `signoff run` |
| DRC and LVS | clean | pass (sign-off deck and trace) | full-4 whole `signoff run` |
| four-state reset simulation | no control output unknown | pass, 11 outputs | `make reset-xcheck`, full-4 netlist |
| scan shift through every chain | every chain shifts | pass, 10 chains, 19,732 flops | `make scan-shift`, full-4 final database |

Figures of run full-3 are read on the clock tree database with placement
parasitics. Figures marked routed come from run full-4's final database
with its extracted parasitics and the own checks. Its whole
`signoff run`, with the constraints of commit 0858949, ended in
SIGNOFF OPEN: 23 groups pass, and rtl, IR drop, slack, clocks and
electrical fail with every miss on the pending list.

## RTL freeze

The RTL is frozen at commit 3744695. The outline is fixed from the frozen
netlist: its 14,533 um2 of cells and 21,241 um2 of macros fill 54.03% of
the core of 281.88 x 234.90 um (66,213.6 um2), and the die is
284.472 x 237.06 um (67,436.9 um2). A later RTL change needs a reason from
a report, a review or a failing test, recorded in `runs/`. One such
change followed: the proof of full-4's netlist against the RTL could not
pair registers that synthesis had merged, renamed or re-encoded, so the
RTL keeps one register for each value and synthesis keeps the RTL's state
encoding (runs/rtl-1.rst). It changes no function and not the outline.

## Closed and open

Closed: the specification and interface, the reference model and both
protocol models, the RTL of every unit at full size (`N_ROUND_UNITS` = 3),
the testbench with its twelve runs, mutants and coverage in CI, the
constraints of both modes, the flow through placement with every macro
pin on its routing track, scan stitching, the clock tree stage with its
own design (runs/cts-1.rst, runs/cts-2.rst: west input branch, buffered
and balanced `scan_clk`), timing repair after the tree (setup within
3.6 ps, hold met, with placement parasitics), global routing (no
overflow, no antenna violation), the own
checks of insertion and skew, hold buffers by cause, SLVT share, the scan
shift through every chain and the four-state reset simulation, each seen to
fail on a planted fault, and RTL freeze.

Open:

- Run full-4 routed clean and its whole `signoff run` gave SIGNOFF OPEN
  (runs/full-4.rst). DRC, LVS, gate simulation, equivalence, crossings,
  routing, power, the bench, coverage and mutants pass. Routed setup is
  -53.8 ps at SS and hold -18.0 ps at FF in func; in shift the
  `noc_clk` to `core_clk` synchroniser inputs miss hold by 55.0 ps.
  Since that checkout the flow repairs the shift paths at the tree stage
  (cts-3), buffers `test_mode` and the scan ports (cts-4), keeps a 25%
  slew margin, and runs the routed Vt-swap ECO, which took full-4's setup
  to -10.3 ps with LVS passing (eco-2). No full run has used these yet.
- A clean clone of main at 6773ecd (RTL of rtl-1, slew margin) reached
  the end of the tree stage at setup -58.4 ps, against -4.3 ps for the
  previous netlist and placement: `cpl_ready` into the descriptor's
  `in_flight` registers behind ten hold buffers (runs/cts-5.rst). Its
  global route had no overflow, and the repair there left one endpoint
  at -27.7 ps (`axi_bready`). A build without the slew margin
  did no better at the tree stage, so the new netlist is the suspect.
- Static IR drop is 3.92% on VDD and 4.27% on VSS, at the egress register
  files. They now get M5 straps every 1.08 um; the raised drop of the
  area around them is not explained yet.
- 149 clock pins are over the sign-off's 60 ps slew at TT, all on long
  leaves below cloned clock gates. Three changes to the tree did not help
  (cts-4).
- The proof of full-4's netlist against the RTL paired registers that
  synthesis had merged, renamed or re-encoded, and left 3,572 of them
  unproved. After the RTL change of rtl-1 the same proof passes on the
  synthesised netlist; no routed netlist has been built from it yet.
- `core_clk` insertion (453.4 ps latest at SS, routed) is over its limit
  after three attempts (runs/cts-1.rst, runs/cts-2.rst), and its routed
  skew (131.3 ps at SS) is over too, against 73.0 ps at the tree stage.
  The skew came from long upper nets of the clock gates' tree; with
  smaller clusters of clock gates a global route read 80.7 ps instead of
  148.0 ps (cts-4), not yet in a full run. `scan_clk` follows `core_clk`
  in shift mode.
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
fault. A clean clone with an empty HOME passed it in 57 minutes on
6 threads (commit 6773ecd), on a machine busy with other flow runs;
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
