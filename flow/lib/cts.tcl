# Clock tree stage

source flow/lib/common.tcl
read_stage 3_place $repair_mode

# Level clock tree
source flow/$level/clock.tcl

# Legalize the tree buffers
estimate_parasitics -placement
if {[catch {detailed_placement} message]} {
  write_stage 4_cts_failed
  error $message
}

# Time with the tree: the port budgets count from the mean clock arrival,
# which the constraints read only once the tree is built
set ::clock_tree_built 1
read_mode $repair_mode
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold, then legalize again
repair_timing -setup -repair_tns 100 -max_utilization 80
repair_timing -hold -hold_margin 10 -max_utilization 80
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
write_stage 4_cts
