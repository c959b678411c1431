# Timing and area report of one stage in one mode

source flow/lib/common.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
read_stage $stage $mode
estimate_parasitics -placement

set report_file $report_dir/${stage}_$mode.rpt
set handle [open $report_file w]

# Summarize slack, area and flavour share
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
lassign [cell_areas] cell_area macro_area
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set summary [list \
  "mode $mode, stage $stage, corner SS" \
  "setup WNS [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]] ps, TNS [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]] ps" \
  "cells $cells, SLVT $slvt ([format %.1f [expr {100.0 * $slvt / $cells}]]%)" \
  "cell area [format %.1f $cell_area] um2, macro area [format %.1f $macro_area] um2" \
  "utilization [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]% of [format %.1f $core_area] um2"]
foreach line $summary {
  puts "report: $line"
  puts $handle $line
}
close $handle

# Append the tool's own reports
tee -append -file $report_file {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -append -file $report_file {report_checks -path_delay max -group_path_count 20 -format end}
tee -append -file $report_file {report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1}
foreach {title options} $report_paths {
  set command [list report_checks -path_delay max -fields {fanout cap slew} -digits 1]
  foreach {flag pattern} $options {
    lappend command $flag [get_pins $pattern]
  }
  tee -append -file $report_file [list puts "\n$title"]
  tee -append -file $report_file $command
}
