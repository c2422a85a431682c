set report_dir $::env(REPORTS_DIR)

# CONSTRAINT CHECK
if {![check_setup -verbose]} {
  error "check_setup is not clean after placement"
}

# PLACED TIMING
# Setup at the slow corner, with the SDC's derates and ideal clocks
estimate_parasitics -placement
foreach clock {core_clk hclk noc_clk} {
  report_checks -corner slow -path_delay max -path_group $clock -format end -group_path_count 1
}
report_tns -digits 1
report_checks -corner slow -path_delay max -group_path_count 40 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report_dir/3_place_setup.rpt
report_checks -corner slow -path_delay max -format end -group_path_count 1000 -digits 1 \
  > $report_dir/3_place_setup_ends.rpt
report_checks -corner slow -path_delay max -to [get_ports rsp_credit] -digits 1 \
  > $report_dir/3_place_rsp_credit.rpt
report_design_area
