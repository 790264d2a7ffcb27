# Timing repair behind the clock tree

# Port delays count from the mean clock arrival, which the constraints can only find once the tree stands
set ::clock_tree_built 1
read_sdc $::env(MXE_SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
