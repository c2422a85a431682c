# SETUP REPAIR
# Sizing, buffering and Vt swaps on the placed netlist, so that the paths
# left at placement are those the RTL has to fix. Detailed placement then
# legalises the new cells.
estimate_parasitics -placement
repair_timing_helper -setup
