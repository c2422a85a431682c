# SHIFT PATHS
# In shift mode all three trees hang on scan_clk, so the paths between
# core_clk and noc_clk, which have no hold check in func, are timed as one
# clock. With test_mode free, scan_clk reaches every register through the
# root muxes beside the functional clocks, and repair sees those paths too.
unset_case_analysis [get_ports {test_mode scan_clk}]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Only one of the two inputs of each root mux is live in either mode.
set_clock_groups -physically_exclusive -group scan_clk -group {core_clk hclk noc_clk}

# test_mode is held at 0 in func and at 1 in shift, so it starts no timed
# path in either signed-off mode.
set_false_path -from [get_ports test_mode]

# TESTER PORTS
# Beside their functional budgets the ports get the shift budget against
# scan_clk (constraints/shift.sdc), so repair also holds the first flop of
# each chain and the port flops against the tester.
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]
set tester_inputs [get_ports {scan_in[*] rsp_valid rsp_hdr[*] rsp_data[*] desc_valid desc_data[*] cpl_ready axi_awready axi_wready axi_bvalid axi_bresp[*] ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready key_valid key_data[*] key_slot[*] key_select key_word[*]}]
set tester_outputs [get_ports {scan_out[*] rsp_credit desc_ready cpl_valid cpl_data[*] axi_awvalid axi_awaddr[*] axi_awlen[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready ahb_hreadyout ahb_hrdata[*] ahb_hresp key_ready}]
set_input_delay {*}$tester -max 5000 -add_delay $tester_inputs
set_input_delay {*}$tester -min 5000 -add_delay $tester_inputs
set_output_delay {*}$tester -max 5000 -add_delay $tester_outputs
set_output_delay {*}$tester -min 5000 -add_delay $tester_outputs
