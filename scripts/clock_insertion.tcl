# Clock insertion across the top and its slices

set check_name clock_insertion
set corner SS
set mode func
source [file join [file dirname [info script]] flat_read.tcl]

# Hold the specification's insertion limit, in ps, at SS with the late derate
set limit 595

# Collect the sinks: every flop clock pin, and every clock pin that the
# macros' Liberty names (all_registers finds only one of the two)
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_names} {
    lappend sinks $pin flops
  }
}
foreach name $macro_names {
  foreach macro [get_cells -hierarchical -quiet -filter "ref_name == $name" *] {
    foreach pin [get_pins -of_objects $macro] {
      if {[get_property [$pin liberty_port] is_clock]} {
        lappend sinks $pin macros
      }
    }
  }
}
if {![llength $sinks]} {
  fail "no sinks"
  finish ""
}
progress "found [expr {[llength $sinks] / 2}] sinks"

# Take the late arrival of the rising edge at each sink
set unclocked {}
set arrivals {}
foreach {pin kind} $sinks {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend unclocked "$name ([llength $clocks] clocks)"
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set level [expr {[regexp {^(u_slice\d+)/} $name -> slice] ? "slice" : "top"}]
  set arrival [get_property $pin arrival_max_rise]
  dict lappend arrivals "$clock $level $kind" [list $arrival $name]
  dict lappend arrivals "$clock both all" [list $arrival $name]
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] sinks unclocked, first [lrange $unclocked 0 4]"
}

# Report each clock and class of sinks
set report $out_dir/clock_insertion.rpt
set handle [open $report w]
puts $handle "Clock insertion at SS with the 5% late derate, limit $limit ps"
dict for {label file} $inputs {
  puts $handle "$label: $file"
}
set line [format "%-8s %-6s %-6s %6s %9s %9s %9s %9s" clock level class sinks earliest mean latest spread]
puts $handle $line
puts "$check_name: $line"
foreach key [lsort [dict keys $arrivals]] {
  set times [lmap item [dict get $arrivals $key] {lindex $item 0}]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set line [format "%-8s %-6s %-6s %6d %9.1f %9.1f %9.1f %9.1f" {*}$key [llength $times] $earliest $mean $latest \
    [expr {$latest - $earliest}]]
  puts $handle $line
  puts "$check_name: $line"
  if {[lindex $key 1] eq "both"} {
    set worst([lindex $key 0]) $latest
    if {$latest > $limit} {
      fail "[lindex $key 0] reaches a sink at [format %.1f $latest] ps, over $limit ps"
    }
  }
}

# List the latest sinks of both clocks
set ranked {}
dict for {key items} $arrivals {
  if {[lindex $key 1] ne "both"} {
    foreach item $items {
      lappend ranked [list {*}$item {*}$key]
    }
  }
}
puts $handle "\nLatest sinks"
puts "$check_name: latest sinks"
foreach item [lrange [lsort -real -decreasing -index 0 $ranked] 0 9] {
  lassign $item arrival name clock level kind
  set line [format "%9.1f ps  %-8s %s" $arrival $clock $name]
  puts $handle $line
  puts "$check_name: $line"
}
foreach item $unclocked {
  puts $handle "unclocked: $item"
}
close $handle
progress "wrote $report"

set summary {}
foreach clock [lsort [array names worst]] {
  lappend summary "$clock [format %.1f $worst($clock)] ps"
}
finish "latest [join $summary {, }], limit $limit ps"
