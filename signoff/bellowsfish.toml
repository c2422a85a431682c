include = "signoff/bellowsfish.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "hclk"]]
# The gate-level registers run took 848 of its 1,200 s alone (full-7) and
# ran out of time beside a second run (full-8).
patience = 2

[vars]
stage = "6_final"

[files]
synth = "build/results/asap7/bellowsfish/base/1_2_yosys.v"
odb = "build/results/asap7/bellowsfish/base/$stage.odb"
gds = "build/results/asap7/bellowsfish/base/6_final.gds"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "handoff/*.lef"
built = "build/handoff/*.lef"

[[rebuilt]]
committed = "handoff/*.lib"
built = "build/handoff/*.lib"

[[rebuilt]]
committed = "handoff/*.sdc"
built = "build/handoff/*.sdc"

[[rebuilt]]
committed = "handoff/*_pins.txt"
built = "build/handoff/*_pins.txt"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# BENCH RUNS BEYOND THE TWELVE OF design.json
[[extra_bench]]
top = "bellowsfish_tb"
files = ["tb/transport_engine.sv", "tb/axi_write_slave.sv", "tb/ahb_master.sv", "tb/key_port_driver.sv", "tb/bellowsfish_tb.sv"]
plusargs = [
  "+test=ready_drops",
  "+test=ring_full",
  "+test=tails",
  "+test=key_transfer",
  "+test=counter_saturation",
  "+test=line_counter_saturation",
  "+test=random_start +verilator+rand+reset+2",
  "+test=random_start +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
  "+test=random_start +reset_order=noc,hclk,core +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
  "+test=random_start +reset_order=hclk,noc,core +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
  "+test=random_start +reset_order=core,hclk,noc,core +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
  "+test=random_start +reset_order=core,noc,hclk,core +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
  "+test=b_capture",
  "+test=reset_sweeps",
  "+test=backpressure +axi_order=aw_needs_w",
  "+test=backpressure +axi_order=w_needs_aw",
  "+test=workload +axi_order=aw_needs_w",
  "+test=workload +axi_order=w_needs_aw",
  "+test=abort_readmit",
  "+test=reject_in_flight",
  "+test=core_reset_aw",
  "+test=beat_after_reset",
  "+test=completion_waits",
  "+test=key_load_sweep",
  "+test=ahb_reset_edges",
  "+test=hclk_reset_idle",
  "+test=lba_crossing",
  "+test=stream",
]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hclk_rst_n", "noc_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by a two-flop synchroniser in its own domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hclk_rst_n", "noc_rst_n"]
modes = ["shift"]
reason = "the same synchronisers, clocked by scan_clk through the root clock muxes, with their outputs held inactive by test_mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress.write_gray*", "u_egress.read_gray*"]
reason = "Gray-coded write and read pointers of the egress FIFO between core_clk and noc_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress.ack_write_gray*", "u_egress.ack_read_gray*"]
reason = "Gray-coded pointers of the write acknowledgement FIFO between noc_clk and core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress.clear_request", "u_egress.clear_acknowledge", "u_egress.clear_needed"]
reason = "request, acknowledge and reset-seen levels of the egress FIFO clear handshake"

[[crossing]]
scheme = "qualified"
from = ["u_egress.ack_entry*"]
reason = "acknowledgement FIFO words, read in core_clk only behind the synchronised write pointer"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops before placement, and the chains are stitched after global placement"

# PORT TIMING
# In shift mode the tester drives and samples every port half a scan period
# from the mean arrival of scan_clk.
[[timing.port]]
name = ["rsp_*", "desc_*", "cpl_*", "axi_*", "ahb_*", "key_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [5.0, 5.0]
output_ns = [5.0, 5.0]

[[timing.offset]]
name = ["u_front.u_ingress.rsp_credit*"]
reason = "the credit register drives rsp_credit against a 612 ps output budget at the pin, so it sits at the pin on an early tap of the core_clk tree"

[[timing.offset]]
name = ["u_front.u_descriptor.desc_ready*"]
reason = "the descriptor ready register drives desc_ready against a 425 ps output budget, which leaves 488 ps from the clock edge at the pin, so it takes the west branch of the core_clk tree with the descriptor register, about 80 ps before the tree's mean arrival"

[[timing.offset]]
name = ["u_front.u_descriptor.hold_data*", "u_front.u_descriptor.cpl_valid*", "u_front.u_descriptor.cpl_data*", "u_front.u_descriptor.cpl_second_valid*", "u_front.u_descriptor.cpl_taken*"]
reason = "the descriptor register, the completion queue's head and pointer and the registered completion handshake take desc_data and cpl_ready against a minimum input delay of 0, and each picosecond of hold buffering at FF costs about 3.3 at SS, so they and the clock gates of the descriptor register take a branch of their own from the core_clk root driver, well ahead of the tree's mean arrival; the queue head also drives cpl_valid and cpl_data against the 425 ps output budget"

[[timing.offset]]
name = ["u_axi_master.axi_awvalid*", "u_axi_master.axi_wvalid*", "u_axi_master.axi_wdata*", "u_axi_master.axi_wlast*", "u_axi_master.lane_strobe*", "u_axi_master.w_second_valid*", "u_axi_master.b_capture_*", "u_axi_master.axi_bready*"]
reason = "the AW register, the W queue's head and pointer and the B capture buffer take axi_awready, axi_wready, axi_bvalid and axi_bresp against a minimum input delay of 0, so they and the clock gates of the W head take a branch of their own from the noc_clk root driver, ahead of the tree's mean arrival; axi_bready comes from the same branch"

# PORT BITS THAT THE SPECIFICATION FIXES
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[24]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "only the ID register has fields above bit 23, and its constant 0x4246 in bits 31 to 16 has these bits at 0"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awlen[2]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "bursts start on a 32-byte line and hold at most 4 beats, so the low address bits are 0 and the length is 0 to 3"

[[allow]]
what = "constant_output"
names = ["cpl_data[6]", "cpl_data[7]", "cpl_data[10]", "cpl_data[12]", "cpl_data[13]", "cpl_data[14]", "cpl_data[15]", "cpl_data[30]", "cpl_data[31]"]
reason = "reserved bits of the completion word are 0, and no status code sets bit 2 of the status field (codes 0 to 3 and 8 to 10)"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "only 32-bit accesses are accepted, so the byte address bits select nothing, and NONSEQ and SEQ both start a transfer, which htrans[1] alone tells"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "CONTROL is the only writable register of the AHB map, and its fields are bits 1 and 0"

[[allow]]
what = "unread_input"
names = ["axi_bresp[0]"]
reason = "SLVERR and DECERR both count as a write error and OKAY is the only other response, so bresp[1] alone decides"
