FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
NUM_CORES ?= 8
ROUTE_CORES ?= 14

# The platform sets DONT_USE_CELLS after the design's config.mk is read, so
# the list goes on the command line. DFFHQx4 and DFFLQx4 have no scan twin.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=build NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*"

LOGS = build/logs/asap7/bellowsfish/base

.PHONY: synth floorplan place global-place cts route final check-floorplan check-floorplan-fault

# FLOW
# A constraint that matches nothing is only a warning in OpenSTA, so the
# synthesis target fails on it where the SDC is first read.
synth:
	$(ORFS) synth
	! grep -E "STA-[0-9]+\] ([a-z ]+ '[^']*' not found|no valid objects)" $(LOGS)/1_synth.log
	$(ORFS) run RUN_SCRIPT=flow/scan_replace.tcl RUN_LOG_NAME_STEM=1_4_scan_replace

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

global-place: floorplan
	$(ORFS) 3_3_place_gp

cts: place
	$(ORFS) cts

# Each thread count is fixed, because the router's result depends on it.
# Detailed routing of this block peaked at 44.7 GB on 8 threads (run
# full-2) and at 47.8 GB on 14 (run full-4), where it took 2 hours 15
# minutes instead of 3 hours 17. Routing gets 14 threads, and a machine of
# 48 GB needs swap for it and can run nothing beside it.
route: cts
	$(ORFS) NUM_CORES=$(ROUTE_CORES) route

final: route
	$(ORFS) NUM_CORES=$(ROUTE_CORES) finish

# CHECKS
# CI stops at global placement. Its cells are legalised there, without the
# resizer's repair, and its chains stitched, so that the early run judges
# every cell's tap and the scan ports' exceptions, and the floorplan check
# the keep-outs and chains. Outside CI the floorplan check reads the placed
# database.
CI_ODB = build/ci/3_3_place_gp_legal.odb
FLOORPLAN_ODB ?= build/results/asap7/bellowsfish/base/3_place.odb

$(CI_ODB): global-place
	LEGAL_ODB=$(abspath $@) $(ORFS) run RUN_SCRIPT=scripts/legalise_global_placement.tcl RUN_LOG_NAME_STEM=legalise_global_placement

check-floorplan:
	CHECK_ODB=$(FLOORPLAN_ODB) $(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# The check must fail on a database with a macro turned R180, a macro off the
# M4 tracks, a pin on the wrong side and a signal wire on M8, and name all
# four.
check-floorplan-fault:
	CHECK_ODB=$(FLOORPLAN_ODB) $(ORFS) run RUN_SCRIPT=scripts/plant_floorplan_fault.tcl RUN_LOG_NAME_STEM=plant_floorplan_fault
	! CHECK_ODB=build/check_fault/3_place.odb $(ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_fault
	grep -q "FAIL macros" $(LOGS)/check_floorplan_fault.log
	grep -q "FAIL macro_pins" $(LOGS)/check_floorplan_fault.log
	grep -q "FAIL pins" $(LOGS)/check_floorplan_fault.log
	grep -q "FAIL routing_layers" $(LOGS)/check_floorplan_fault.log

# MODELS
# Outside CI: rumur from the Debian package.
.PHONY: model model-check bench mutants coverage early ci picture

model:
	command -v rumur > /dev/null || apt-get install -y -qq rumur
	bash model/check_models.sh

model-check:
	python3 model/test_xts.py

# SIGN-OFF OF FUNCTION
bench:
	signoff run signoff/bellowsfish.toml $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run signoff/bellowsfish.toml $(SIGNOFF_CORES) --only mutants --out build/signoff/mutants

coverage:
	signoff run signoff/bellowsfish.toml $(SIGNOFF_CORES) --only coverage --out build/signoff/coverage

early: $(CI_ODB)
	signoff run signoff/bellowsfish.toml --early $(CI_ODB) --out build/signoff/early

# UNIT TESTBENCHES
# Each unit bench drives one unit's own ports cycle by cycle, for the cases
# that the top-level bench cannot force from the pins.
.PHONY: unit-bench

unit-bench:
	sh tb/unit/run.sh rtl build/unit

# THROUGHPUT AT OTHER SIZES
# The workload and stream runs with 2 and 4 round units, each of which must
# reach one block per round unit and 14 cycles.
.PHONY: bench-sizes

bench-sizes:
	sh tb/bench_sizes.sh build/bench_sizes

# PROOFS OF SURVIVING MUTANTS
# Outside CI. Mutants 9 and 100 are proved equivalent against copies made
# in build/formal, and mutants 4 and 107 must give a counterexample on the
# same miters. Each sby run takes two threads.
.PHONY: mutant-proofs

mutant-proofs:
	sh tests/formal/run_proofs.sh

# CI
# The flow stops at global placement. On two threads the resizer and
# detailed placement after it took 17 of the 112 minutes of a CI run. The
# function checks and the flow run side by side, on 6 and 8 cores, because
# global placement and the mutants each took about a quarter of an hour.
.PHONY: ci-function ci-flow

ci-function: model-check bench coverage mutants unit-bench bench-sizes

ci-flow: FLOORPLAN_ODB = $(CI_ODB)
ci-flow: early check-floorplan check-floorplan-fault

ci:
	$(MAKE) ci-function SIGNOFF_CORES="-j 6" & function=$$!; \
	status=0; \
	$(MAKE) ci-flow NUM_CORES=8 || status=1; \
	wait $$function || status=1; \
	exit $$status

# LAYOUT PICTURE
# rsvg-convert comes from the Debian package librsvg2-bin.
picture:
	PICTURE_ODB=build/results/asap7/bellowsfish/base/3_place.odb PICTURE_SVG=build/place.svg openroad -no_init -exit scripts/layout_picture.tcl
	rsvg-convert -w 560 build/place.svg -o build/place.png

# SCAN AND RESET SIMULATIONS
# Outside CI. The scan netlist is written from the stitched database, and
# SCAN_STITCH=1 stitches a placed one first.
SCAN_ODB       ?= build/results/asap7/bellowsfish/base/6_final.odb
SCAN_STITCH    ?= 0
XCHECK_NETLIST ?= build/results/asap7/bellowsfish/base/6_final.v
DFT_RUN = $(ORFS) NUM_CORES=4 LOG_DIR=$(abspath build/dft) run

.PHONY: scan-netlist scan-shift scan-shift-fault reset-xcheck reset-xcheck-fault

scan-netlist:
	$(DFT_RUN) RUN_SCRIPT=scripts/scan_netlist.tcl RUN_LOG_NAME_STEM=scan_netlist SCAN_ODB=$(SCAN_ODB) SCAN_STITCH=$(SCAN_STITCH) SCAN_NETLIST=build/dft/scan.v

scan-shift: scan-netlist
	sh scripts/scan_shift.sh build/dft/scan.v build/dft/scan_shift

# The shift must fail on chain 3 alone for each fault of scan_fault.tcl. The
# chain walk finds the first two as well, but not the third.
define scan_fault
	$(DFT_RUN) RUN_SCRIPT=scripts/scan_fault.tcl RUN_LOG_NAME_STEM=scan_fault_$(1) SCAN_FAULT=$(1) SCAN_NETLIST=build/dft/scan.v SCAN_FAULT_NETLIST=build/dft/scan_fault_$(1).v
	! sh scripts/scan_shift.sh build/dft/scan_fault_$(1).v build/dft/scan_shift_fault_$(1)
	grep -q "^$(2) chain structure" build/dft/scan_shift_fault_$(1)/scan_chains.log
	grep -q "^FAIL chain 3: " build/dft/scan_shift_fault_$(1)/shift.log
	test $$(grep -c "^PASS chain [0-9]" build/dft/scan_shift_fault_$(1)/shift.log) -eq 9
endef

scan-shift-fault: scan-netlist
	$(call scan_fault,si,FAIL)
	$(call scan_fault,clock,FAIL)
	$(call scan_fault,enable,PASS)

reset-xcheck:
	sh scripts/reset_xcheck.sh $(XCHECK_NETLIST) build/dft/reset_xcheck

# With core_rst_n never asserted the core outputs must stay unknown
reset-xcheck-fault:
	! sh scripts/reset_xcheck.sh $(XCHECK_NETLIST) build/dft/reset_xcheck_fault +no_reset=core
	grep -q "^FAIL desc_ready" build/dft/reset_xcheck_fault/sim.log
	grep -q "^FAIL rsp_credit" build/dft/reset_xcheck_fault/sim.log

# OWN CHECKS OF THE TARGETS THAT SIGNOFF DOES NOT MEASURE
# Each reads CHECK_ODB, by default the final database.
.PHONY: clock-report clock-report-shift hold-buffers vt-share

clock-report:
	$(ORFS) run RUN_SCRIPT=scripts/clock_report.tcl RUN_LOG_NAME_STEM=own_clock_report CLOCK_MODE=func

clock-report-shift:
	$(ORFS) run RUN_SCRIPT=scripts/clock_report.tcl RUN_LOG_NAME_STEM=own_clock_report_shift CLOCK_MODE=shift

hold-buffers:
	$(ORFS) run RUN_SCRIPT=scripts/hold_buffers.tcl RUN_LOG_NAME_STEM=own_hold_buffers

vt-share:
	$(ORFS) run RUN_SCRIPT=scripts/vt_share.tcl RUN_LOG_NAME_STEM=own_vt_share

# ARRIVAL MAP
# Every clock sink's arrival at SS by location, with the stages of its path,
# in both modes (build/clock_map_*.tsv, *_tail.txt and *.png). It reads
# CHECK_ODB like the checks above and judges nothing.
.PHONY: clock-map

clock-map:
	$(ORFS) MAP_PREFIX=$(abspath build/clock_map_func) CLOCK_MODE=func run RUN_SCRIPT=scripts/clock_map.tcl RUN_LOG_NAME_STEM=clock_map_func
	$(ORFS) MAP_PREFIX=$(abspath build/clock_map_shift) CLOCK_MODE=shift run RUN_SCRIPT=scripts/clock_map.tcl RUN_LOG_NAME_STEM=clock_map_shift
	rsvg-convert -w 640 build/clock_map_func.svg -o build/clock_map_func.png
	rsvg-convert -w 640 build/clock_map_shift.svg -o build/clock_map_shift.png

# Each check must fail on a copy of the database with a planted fault: a
# big leaf driven weakly from the far corner, hold buffers over 10% of the
# cell area, and every RVT cell swapped to SLVT.
.PHONY: clock-report-fault hold-buffers-fault vt-share-fault

clock-report-fault:
	$(ORFS) run RUN_SCRIPT=scripts/plant_clock_fault.tcl RUN_LOG_NAME_STEM=own_plant_clock_fault
	! $(ORFS) CHECK_ODB=build/own_checks/clock_fault.odb CHECK_REPORT=$(abspath build/own_checks/clock_report_fault.rpt) run RUN_SCRIPT=scripts/clock_report.tcl RUN_LOG_NAME_STEM=own_clock_report_fault CLOCK_MODE=func
	grep -q "FAIL core_clk_skew_slow" $(LOGS)/own_clock_report_fault.log
	grep -q "FAIL core_clk_skew_fast" $(LOGS)/own_clock_report_fault.log

hold-buffers-fault:
	$(ORFS) run RUN_SCRIPT=scripts/plant_hold_fault.tcl RUN_LOG_NAME_STEM=own_plant_hold_fault
	! $(ORFS) CHECK_ODB=build/own_checks/hold_fault.odb CHECK_REPORT=$(abspath build/own_checks/hold_buffers_fault.rpt) run RUN_SCRIPT=scripts/hold_buffers.tcl RUN_LOG_NAME_STEM=own_hold_buffers_fault
	grep -q "FAIL hold_buffer_area" $(LOGS)/own_hold_buffers_fault.log
	grep -q "FAIL hold_buffer_causes" $(LOGS)/own_hold_buffers_fault.log

vt-share-fault:
	$(ORFS) run RUN_SCRIPT=scripts/plant_vt_fault.tcl RUN_LOG_NAME_STEM=own_plant_vt_fault
	! $(ORFS) CHECK_ODB=build/own_checks/vt_fault.odb CHECK_REPORT=$(abspath build/own_checks/vt_share_fault.rpt) run RUN_SCRIPT=scripts/vt_share.tcl RUN_LOG_NAME_STEM=own_vt_share_fault
	grep -q "FAIL slvt_share" $(LOGS)/own_vt_share_fault.log

own-checks: check-floorplan clock-report clock-report-shift hold-buffers vt-share scan-shift reset-xcheck

# HAND-OFF VIEWS
# Written from the final database. The LEF, Liberty, SDC and pin order files
# are also committed in handoff/, and the sign-off run compares them with
# these. ASAP7 has one set of extraction rules, so one SPEF serves both
# corners.
FINAL       = build/results/asap7/bellowsfish/base/6_final
HANDOFF_DIR = build/handoff
HANDOFF_RUN = $(ORFS) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) run

.PHONY: handoff

handoff:
	mkdir -p $(HANDOFF_DIR)
	cp $(FINAL).gds $(HANDOFF_DIR)/bellowsfish.gds
	cp $(FINAL).v $(HANDOFF_DIR)/bellowsfish.v
	cp $(FINAL).spef $(HANDOFF_DIR)/bellowsfish.spef
	$(HANDOFF_RUN) RUN_SCRIPT=scripts/handoff_lef.tcl RUN_LOG_NAME_STEM=handoff_lef
	$(HANDOFF_RUN) RUN_SCRIPT=scripts/handoff_liberty.tcl RUN_LOG_NAME_STEM=handoff_liberty_ss HANDOFF_CORNER=slow
	$(HANDOFF_RUN) RUN_SCRIPT=scripts/handoff_liberty.tcl RUN_LOG_NAME_STEM=handoff_liberty_ff HANDOFF_CORNER=fast
	$(HANDOFF_RUN) RUN_SCRIPT=scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc
	$(HANDOFF_RUN) RUN_SCRIPT=scripts/pin_order.tcl RUN_LOG_NAME_STEM=handoff_pin_order

# SIGN-OFF
# From a clean checkout this rebuilds the flow to GDS, which takes hours.
# The views are written ahead of the sign-off command, which compares them
# with the committed ones and records its figures in runs/signoff.csv. The own checks run beside it. Every step runs
# even after a failure, and the target fails at the end if any of them
# failed.
.PHONY: signoff own-checks

signoff: final
	status=0; \
	$(MAKE) handoff || status=1; \
	$(MAKE) -k own-checks > build/own_checks.log 2>&1 & own=$$!; \
	signoff run signoff/bellowsfish.toml --record --out build/signoff/full || status=1; \
	wait $$own || status=1; \
	cat build/own_checks.log; \
	exit $$status
