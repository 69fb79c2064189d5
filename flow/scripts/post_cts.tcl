# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# TIMING AFTER THE CLOCK TREE
# Port budgets count from the mean clock arrival, which exists only now. The constraints are read again
# with the tree built, then setup and hold are repaired and the placement legalized. FLOW_SDC names the
# file, since SDC_FILE is unset in this step.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
