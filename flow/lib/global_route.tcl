# Global route stage

source flow/lib/common.tcl
read_kit {SS FF}
read_db $out_dir/4_cts.odb
set ::clock_tree_built 1
read_mode $repair_mode
set_propagated_clock [all_clocks]

# Route on the level's layers, the clock on the upper ones
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
global_route -congestion_iterations 50 -congestion_report_file $report_dir/5_1_congestion.rpt -verbose

# Time on the routes
estimate_parasitics -global_routing
report_register_arrivals
report_macro_arrivals
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair what the routes broke, then route the changes again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100 -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair.rpt

# Report
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {SS FF} {
  report_checks -path_delay min -corner $corner -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
write_stage 5_1_grt
