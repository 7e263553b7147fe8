# TIMING REPAIR
# Port budgets count from the mean register clock, which the tree has just set, so the SDC is read again before
# timing repair. Hold buffers go in front of the receiving pins, partition inputs included.
set ::clock_tree_built 1
source flow/hsr_top/clock_balance.tcl
read_sdc $::env(HSR_SDC)
refresh_parasitics
report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose
