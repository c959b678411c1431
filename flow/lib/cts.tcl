# Clock tree stage

# Read the slow and fast corners, so that hold is repaired at both
source flow/lib/common.tcl
read_stage 3_place $repair_mode {SS FF}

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
report_register_arrivals
report_worst_slack -max
report_worst_slack -min

# Buffer the scan enable port, which buffer_ports left out under the
# case analysis of the repair mode
set scan_enable [get_nets [[[[ord::get_db_block] findBTerm scan_en] getNet] getName]]
insert_buffer -net $scan_enable -buffer_cell [lindex $buffer_cell 0] -buffer_name scan_en_port_buffer \
  -net_name scan_en_buffered

# Repair setup, then hold, then legalize again
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100 -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement

# Repair hold on the scan enable too, which the repair mode holds at 0. Its
# setup belongs to shift mode at 10 ns, so only its hold is timed here.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose
set_case_analysis 0 [get_ports scan_en]

# Report
estimate_parasitics -placement
report_register_arrivals
report_macro_arrivals
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {SS FF} {
  report_checks -path_delay min -corner $corner -format end
}
report_design_area
write_stage 4_cts
