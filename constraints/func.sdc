# CLOCKS
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name hclk -period 3764 [get_ports hclk]
create_clock -name noc_clk -period 833 [get_ports noc_clk]

set_clock_uncertainty -setup 28.23 [get_clocks core_clk]
set_clock_uncertainty -setup 112.92 [get_clocks hclk]
set_clock_uncertainty -setup 24.99 [get_clocks noc_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk hclk noc_clk}]

# MODE
# The root clock muxes pass the functional clocks and resets act.
set_case_analysis 0 [get_ports test_mode]
# Scan flops take D and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# The tester holds scan_clk low in this mode. The muxes block it anyway, but
# a port with neither a clock nor a delay would be unconstrained.
set_case_analysis 0 [get_ports scan_clk]

# DERATES
# The macros have a typical view only, so they get 10% instead of 5%.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_128x64}]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# NORTH: RESPONSE INGRESS (core_clk)
set_input_delay -clock core_clk -max 612 [get_ports {rsp_valid rsp_hdr[*] rsp_data[*]}]
set_input_delay -clock core_clk -min 280 [get_ports {rsp_valid rsp_hdr[*] rsp_data[*]}]
set_output_delay -clock core_clk -max 612 [get_ports rsp_credit]
set_output_delay -clock core_clk -min 0 [get_ports rsp_credit]

# WEST: DESCRIPTORS AND COMPLETIONS (core_clk)
set_input_delay -clock core_clk -max 425 [get_ports {desc_valid desc_data[*] cpl_ready}]
set_input_delay -clock core_clk -min 0 [get_ports {desc_valid desc_data[*] cpl_ready}]
set_output_delay -clock core_clk -max 425 [get_ports {desc_ready cpl_valid cpl_data[*]}]
set_output_delay -clock core_clk -min 0 [get_ports {desc_ready cpl_valid cpl_data[*]}]

# SOUTH: AXI WRITE MASTER (noc_clk)
set_input_delay -clock noc_clk -max 335 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]}]
set_input_delay -clock noc_clk -min 0 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*]}]
set_output_delay -clock noc_clk -max 335 [get_ports {axi_awvalid axi_awaddr[*] axi_awlen[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready}]
set_output_delay -clock noc_clk -min 0 [get_ports {axi_awvalid axi_awaddr[*] axi_awlen[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready}]

# EAST: AHB-LITE AND KEY PORT (hclk)
set_input_delay -clock hclk -max 1880 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready key_valid key_data[*] key_slot[*] key_select key_word[*]}]
set_input_delay -clock hclk -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready key_valid key_data[*] key_slot[*] key_select key_word[*]}]
set_output_delay -clock hclk -max 1880 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp key_ready}]
set_output_delay -clock hclk -min 0 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp key_ready}]

# SCAN PORTS
# The chains are stitched per domain (0 to 7 core_clk, 8 hclk, 9 noc_clk),
# and the ports get their domain's budget.
set_input_delay -clock core_clk 425 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay -clock hclk 1880 [get_ports scan_in[8]]
set_input_delay -clock noc_clk 335 [get_ports scan_in[9]]
set_output_delay -clock core_clk 425 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay -clock hclk 1880 [get_ports scan_out[8]]
set_output_delay -clock noc_clk 335 [get_ports scan_out[9]]
# scan_in reaches only SI pins and scan_out carries the last flop of each
# chain, wherever placement put it. The tester uses them in shift mode only,
# so in this mode they keep their hold checks but no setup.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# RESETS
# Each raw reset is sampled as data by the first stage of its synchroniser.
# The zero input delay gives the path a start and the maximum delay bounds it.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock hclk 0 [get_ports hclk_rst_n]
set_input_delay -clock noc_clk 0 [get_ports noc_rst_n]
# The reset pins are asynchronous to every clock, so the pin-to-synchroniser
# path is bounded by one period of the receiving clock and has no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 3764 -ignore_clock_latency -from [get_ports hclk_rst_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports noc_rst_n]
set_false_path -hold -from [get_ports {core_rst_n hclk_rst_n noc_rst_n}]

# NOC_CLK AND CORE_CLK
# The two clocks are asynchronous. Gray pointers and handshake bits cross
# only into the first stage of a synchroniser, so every such path is bounded
# by the faster period (833 ps), which keeps the bits of a Gray pointer
# within one receiving cycle of each other, and has no hold check.
set noc_first_stages [get_pins {u_egress.u_request_sync.first_stage*/D u_egress.u_write_pointer_sync.first_stage*/D u_egress.u_ack_read_sync.first_stage*/D}]
set core_first_stages [get_pins {u_egress.u_acknowledge_sync.first_stage*/D u_egress.u_needed_sync.first_stage*/D u_egress.u_read_pointer_sync.first_stage*/D u_egress.u_ack_write_sync.first_stage*/D}]
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to $noc_first_stages
set_max_delay 833 -ignore_clock_latency -from [get_clocks noc_clk] -to $core_first_stages
set_false_path -hold -from [get_clocks core_clk] -to $noc_first_stages
set_false_path -hold -from [get_clocks noc_clk] -to $core_first_stages
# The acknowledgement FIFO's words are written in noc_clk and read in
# core_clk only once the synchronised write pointer shows them, so the word
# paths get the same bound as the pointers.
set_max_delay 833 -ignore_clock_latency -from [get_cells u_egress.ack_entry*] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells u_egress.ack_entry*] -to [get_clocks core_clk]
