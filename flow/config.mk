export PLATFORM    = asap7
export DESIGN_NAME = bellowsfish

export VERILOG_FILES       = $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = constraints/func.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# Synthesis maps at the slow corner. Repair sees both corners, and the macros
# have a typical view only, so it stands in for both.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# The first Vt named gives the flops and clock buffers. The stock adder map
# (FAx1, HAxp5) and ABC inside synth give slow logic at this size.
# DONT_USE_CELLS is passed on make's command line (Makefile), because the
# platform sets it after this file is read. The FSM pass is off, so that
# state registers keep the RTL's encoding and the netlist can be proved
# against the RTL register by register.
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc -nofsm
export SYNTH_HIERARCHICAL = 0
export ABC_AREA           = 0

# FLOORPLAN
# Core from the synthesised netlist before the scan swap: 14,503 um2 of
# cells and 21,241 um2 of macros at 54% starting utilisation give
# 66,192 um2, so 281.88 x 234.90 um (5,220 sites by 870 rows, width
# 1.2 x height). The die adds 4 rows above and below and 24 sites left and
# right, which keeps the 1.2 aspect.
export CORE_AREA = 1.296 1.08 283.176 235.98
export DIE_AREA  = 0 0 284.472 237.06

export UTILISATION_BAND       = 54 70
export POST_FLOORPLAN_TCL     = flow/floorplan.tcl
export SCAN_EXCLUDE_INSTANCES = u_*_reset_sync.*
export MACRO_PLACEMENT_TCL    = flow/macros.tcl
export MACRO_ROWS_HALO_X      = 2.16
export MACRO_ROWS_HALO_Y      = 2.16
export PDN_TCL                = flow/pdn.tcl
export POST_PDN_TCL           = flow/check_supply.tcl

# PLACEMENT
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL        = flow/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = flow/place_report.tcl
export SKIP_REPORT_METRICS    = 1
# Routed slews reached 0.388 ns on the 0.32 ns limit (run full-4) on nets
# that repair had passed with global route parasitics, so every slew
# repair aims 25% below the limit.
export SLEW_MARGIN            = 25

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CLOCK TREE
# Scan stitching and the held clock pins come before the builder, the macro
# and credit taps, hclk balancing and timing repair after it. The flow's own
# repair is skipped so that repair sees the finished tree.
export PRE_CTS_TCL            = flow/cts_prepare.tcl
export POST_CTS_TCL           = flow/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# SLVT buffers keep the insertion down. The builder gets the registers
# alone, gated ones included, and each clock gate then takes the place of a
# leaf buffer (flow/cts_prepare.tcl, flow/cts_finish.tcl). Its root buffer
# drives about 70 um to the first branch. Its own double-spacing rule on the
# root nets gives way to the flow's rule on every upper net of the tree.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                  -root_buf BUFx24_ASAP7_75t_SL \
                  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
export HOLD_SLACK_MARGIN      = 5
export SETUP_SLACK_MARGIN     = 0

# GLOBAL ROUTE
# Global route parasitics took setup from -3.6 ps after the tree to
# -135.4 ps and hold to -63.6 ps (run full-3), so the flow repairs again
# after global routing. A probe of that repair on full-3's database
# brought setup to -15.9 ps and hold to +5.0 ps in 31 minutes.
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL    = flow/grt_layers.tcl
# Extracted routed wires read setup 38 ps worse than global route on the
# same database (-53.8 against -16.0 ps, run full-4), so the repair after
# global routing aims 40 ps above zero, and the routed ECO's Vt swaps take
# what is left. The tree stage keeps a margin of 0.
do-5_1_grt: export SETUP_SLACK_MARGIN = 40

# ROUTED ECO
# Vt swaps for setup on the routed database before fill (runs/eco-2.rst),
# then sizing for setup and hold buffers, with their nets and their
# neighbours' routed again. The buffers were off while detailed routing
# needed 44 to 48 GB (runs/hold-1.rst). full-6 routed in 23.5 GB, and its
# routed hold missed by 15.8 ps at FF. The router's first iteration still
# rips up the whole die, so this stage takes about as long as the detailed
# route. The buffers' own nets are timed without parasitics, so the hold
# margin is 5 ps, and the hold pass keeps 10 ps of setup slack, because
# those nets took 21 ps of setup in full-8. Once they are routed and
# extracted, setup and hold are mended by Vt swaps alone. Hold is then
# judged with the fast corner alone, to 2 ps, and a cell is slowed only
# where its output keeps 10 ps of setup slack at SS.
export PRE_FILLCELL_TCL = flow/route_eco.tcl
export ECO_HOLD_BUFFERS = 1
export ECO_HOLD_MARGIN  = 5
export ECO_HOLD_SETUP_MARGIN = 10
export ECO_HOLD_FINAL_MARGIN = 2
export ECO_HOLD_SWAP_SETUP_BOUND = 10

# FINISH
export PRE_FINAL_REPORT_TCL = flow/final_rc.tcl
