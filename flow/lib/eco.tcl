# Timing repair on the routed database by threshold-voltage swaps

source flow/lib/common.tcl
read_kit {SS FF}
read_db $out_dir/5_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Time on the wires extracted from the routed stage in a session of their
# own, since extraction here would drop the router's patches from the
# database that this stage writes
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/5_route.spef
}
set ::clock_tree_built 1
read_mode $repair_mode
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Swap cells only between the flavours of one cell, which share their layout
# and pins, so that every routed wire stays as it is. (repair_timing
# -sequence vt_swap stopped with a segmentation fault on this database.)
set setup_margin [expr {$eco_setup_margin * 1e-12}]
set hold_margin [expr {$eco_hold_margin * 1e-12}]

# Return the master of the next slower or faster flavour of a cell, or NULL
proc flavour_master {master direction} {
  global db
  set order {SL L R}
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem flavour]} {
    return NULL
  }
  set index [expr {[lsearch $order $flavour] + ($direction eq "slower" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return NULL
  }
  return [$db findMaster $stem[lindex $order $index]]
}

# Worst slack of the paths to one pin
proc path_slack {kind pin} {
  return [[lindex [find_timing_paths -path_delay $kind -to [get_pins $pin]] 0] slack]
}

# Speed up the worst setup path, one cell at a time, and keep a swap only
# where the path gains and hold keeps its margin
set swaps 0
for {set round 0} {$round < 100 && [sta::worst_slack_cmd max] < $setup_margin} {incr round} {
  set end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set before [$end slack]
  set end_pin [get_full_name [$end pin]]

  # Note the path's cells first, since a swap ends the path's own objects
  set cells {}
  foreach pin [lrange [[$end path] pins] 1 end-1] {
    if {[get_property $pin direction] eq "output"} {
      lappend cells [sta::sta_to_db_inst [$pin instance]]
    }
  }
  set hold_before [expr {min([sta::worst_slack_cmd min], $hold_margin)}]
  set gained 0
  foreach inst $cells {
    set master [$inst getMaster]
    set faster [flavour_master $master faster]
    if {$faster eq "NULL"} {
      continue
    }
    $inst swapMaster $faster
    if {[sta::worst_slack_cmd min] < $hold_before || [path_slack max $end_pin] <= $before} {
      $inst swapMaster $master
      continue
    }
    incr swaps
    set gained 1
    break
  }
  if {!$gained} {
    puts "eco: no swap improves the setup path to $end_pin"
    break
  }
}
puts "eco: $swaps cells swapped to a faster flavour for setup"
report_worst_slack -max

# Slow the data path of each hold miss, its launching register included, one
# cell at a time, and keep a swap only where setup keeps its margin and hold
# gains
set swaps 0
set setup_floor [expr {min([sta::worst_slack_cmd max], $setup_margin)}]
for {set round 0} {$round < 100 && [sta::worst_slack_cmd min] < $hold_margin} {incr round} {
  set end [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
  set before [$end slack]
  set end_pin [get_full_name [$end pin]]

  # Note the path's cells first, since a swap ends the path's own objects
  set cells {}
  foreach pin [lrange [[$end path] pins] 1 end-1] {
    if {[get_property $pin direction] eq "output"} {
      lappend cells [sta::sta_to_db_inst [$pin instance]]
    }
  }
  set gained 0
  foreach inst $cells {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      continue
    }
    set slower [flavour_master $master slower]
    if {$slower eq "NULL"} {
      continue
    }
    $inst swapMaster $slower
    if {[sta::worst_slack_cmd max] < $setup_floor || [path_slack min $end_pin] <= $before} {
      $inst swapMaster $master
      continue
    }
    incr swaps
    set gained 1
    break
  }
  if {!$gained} {
    puts "eco: no swap improves the hold path to $end_pin"
    break
  }
}
puts "eco: $swaps cells swapped to a slower flavour for hold"

# Report
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {SS FF} {
  report_checks -path_delay min -corner $corner -format end
}
write_stage 5_2_eco
