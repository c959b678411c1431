# Timing of a routed stage on extracted wires, at the slow and fast corners

source flow/lib/common.tcl
set stage $::env(STAGE)
read_kit {SS FF}
read_db $out_dir/$stage.odb

# Extract once; the kit has one set of rules for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/$stage.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/$stage.spef
}

# Time with the tree in the repair mode, which covers the functional one
set ::clock_tree_built 1
read_mode $repair_mode
set_propagated_clock [all_clocks]
report_register_arrivals
report_macro_arrivals

set report_file $report_dir/${stage}_timing.rpt
set handle [open $report_file w]
set summary [list \
  "stage $stage, mode $repair_mode, corners SS and FF, extracted wires" \
  "setup WNS [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps, TNS [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]] ps" \
  "hold WNS [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]] ps, TNS [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd min]}]] ps"]
foreach line $summary {
  puts "report: $line"
  puts $handle $line
}
close $handle
tee -append -file $report_file {report_check_types -max_slew -max_capacitance -max_fanout -violators}
foreach corner {SS FF} {
  tee -append -file $report_file [list report_checks -path_delay max -corner $corner -group_path_count 5 -format end]
  tee -append -file $report_file [list report_checks -path_delay min -corner $corner -group_path_count 5 -format end]
}
tee -append -file $report_file {report_checks -path_delay max -fields {fanout cap slew} -digits 1}
tee -append -file $report_file {report_checks -path_delay min -fields {fanout cap slew} -digits 1}
