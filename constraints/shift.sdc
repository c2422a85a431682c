# CLOCKS
# The root clock muxes of all three domains pass scan_clk.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# Test mode turns the root clock muxes to scan_clk and holds internal resets.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes SI and every clock gate is open while shifting.
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are held low during shift. The muxes block them
# anyway, but a port with neither a clock nor a delay would be unconstrained.
set_case_analysis 0 [get_ports {core_clk hclk noc_clk}]

# DERATES
# The macros have a typical view only, so they get 10% instead of 5%.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_128x64}]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORTS
# The tester's timeplate puts every input change 5 ns after the scan_clk
# edge and every output strobe 5 ns before the next one, both counted from
# the mean arrival at the registers. No port then changes near an edge, so
# the early credit register and the first flop of each chain have half a
# period of hold margin. The functional ports' flops still have timing
# checks on D, so they get the scan ports' budget.
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]

set tester_inputs [get_ports {scan_in[*] rsp_valid rsp_hdr[*] rsp_data[*] desc_valid desc_data[*] cpl_ready axi_awready axi_wready axi_bvalid axi_bresp[*] ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready key_valid key_data[*] key_slot[*] key_select key_word[*]}]
set tester_outputs [get_ports {scan_out[*] rsp_credit desc_ready cpl_valid cpl_data[*] axi_awvalid axi_awaddr[*] axi_awlen[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready ahb_hreadyout ahb_hrdata[*] ahb_hresp key_ready}]
set_input_delay {*}$tester -max 5000 $tester_inputs
set_input_delay {*}$tester -min 5000 $tester_inputs
set_output_delay {*}$tester -max 5000 $tester_outputs
set_output_delay {*}$tester -min 5000 $tester_outputs

# RESETS
# The synchronisers still sample the raw pins in this mode, and test_mode
# holds their outputs inactive. The zero input delay gives the path a start.
set_input_delay -clock scan_clk 0 [get_ports {core_rst_n hclk_rst_n noc_rst_n}]
# The reset pins are asynchronous to scan_clk, so the pin-to-synchroniser
# path is bounded by one scan period and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n hclk_rst_n noc_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n hclk_rst_n noc_rst_n}]
