# Flat timing of the top and its slices

set check_name flat_timing
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
source [file join [file dirname [info script]] flat_read.tcl]

# Time the mode
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
progress "timed"
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  fail "no constrained path"
}

# Name the level of a pin: the top, or the slice that holds its cell
proc level_of {name} {
  set parts [split $name /]
  if {[llength $parts] > 2 && [lindex $parts 0] in $::slice_names} {
    return [lindex $parts 0]
  }
  return top
}

# Describe a path end: slack, start, end, and the levels its data passes
proc describe {end} {
  set levels {}
  foreach point [get_property $end points] {
    set level [level_of [get_full_name [get_property $point pin]]]
    if {[lindex $levels end] ne $level} {
      lappend levels $level
    }
  }
  set note [expr {[llength $levels] > 1 ? "crosses [join $levels { > }]" : "within [lindex $levels 0]"}]
  return [format "%8s ps  %s -> %s  (%s)" [ps [get_property $end slack]] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] $note]
}

# Keep the worst few path ends, across path groups
proc worst {ends count} {
  set ranked [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]]
  return [lmap item [lrange $ranked 0 [expr {$count - 1}]] {lindex $item 1}]
}

# Write the inputs at the head of the report
set report $out_dir/flat_${mode}_$corner.rpt
set handle [open $report w]
puts $handle "Flat timing, mode $mode, corner $corner"
dict for {label file} $inputs {
  puts $handle "$label: $file"
}
close $handle

# Report the worst paths of each check
foreach {check side} {setup max hold min} {
  puts "flat_timing: worst $check paths"
  foreach end [worst [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1] 5] {
    puts "flat_timing: path [describe $end]"
  }
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
}

# Split the paths by level: within the top, within each slice, and through
# the slice ports. The clock pins are left out of the ports, since every
# slice register is clocked through them.
set top_cells [get_cells -filter "ref_name != ogu_slice" *]
set groups [dict create "within top" [list -from [concat $top_cells [all_inputs -no_clocks]] \
  -to [concat $top_cells [all_outputs]]]]
set boundary {}

# Group each slice's ports by interface
set interfaces {"update lanes" {upd*} "changed cells" {chg_*} ring {ring_in_* ring_out_*} scan {scan_*} \
  control {rst_n ring_rst_n slice_id* slice_busy}}
set slice_ports [dict create]
foreach name $slice_names {
  set cells [get_cells $name/*]
  dict set groups "within $name" [list -from $cells -to $cells]
  foreach pin [get_pins $name/*] {
    set port [get_name [$pin port]]
    if {$port in {clk ring_clk}} {
      continue
    }
    lappend boundary $pin
    dict lappend slice_ports $name $pin
    foreach {interface patterns} $interfaces {
      foreach pattern $patterns {
        if {[string match $pattern $port]} {
          dict lappend slice_ports "$name $interface" $pin
          break
        }
      }
    }
  }
}
dict set groups "through slice ports" [list -through $boundary]
puts [format "flat_timing: %-22s %10s %10s" paths "setup ps" "hold ps"]
dict for {group options} $groups {
  set figures {}
  foreach {check side} {setup max hold min} {
    set end [worst [find_timing_paths -path_delay $side {*}$options] 1]
    if {$end eq ""} {
      fail "no $check path $group"
      lappend figures none
      continue
    }
    lappend figures [ps [get_property $end slack]]
    if {$group eq "through slice ports"} {
      set crossing($check) [describe $end]
      set handle [open $report a]
      puts $handle "\nWorst $check path $group"
      close $handle
      report_checks -path_delay $side -through $boundary \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
    }
  }
  puts [format "flat_timing: %-22s %10s %10s" $group {*}$figures]
}

# Report the worst setup and hold slack through a set of pins, or none
proc worst_through {label pins} {
  set figures {}
  foreach side {max min} {
    set end [worst [find_timing_paths -path_delay $side -through $pins] 1]
    lappend figures [expr {$end eq "" ? "none" : [ps [get_property $end slack]]}]
  }
  puts [format "flat_timing: %-30s %10s %10s" $label {*}$figures]
  return $figures
}

# Split the paths through the ports by slice and interface, so that the
# copies in R0 and MY can be compared, and the top's ports by interface
puts [format "flat_timing: %-30s %10s %10s" "ports of" "setup ps" "hold ps"]
foreach name $slice_names {
  foreach interface [concat [list ""] [dict keys $interfaces]] {
    set key [string trim "$name $interface"]
    if {![dict exists $slice_ports $key]} {
      fail "$key has no port"
      continue
    }
    set figures [worst_through [expr {$interface eq "" ? "$name, every port" : $key}] [dict get $slice_ports $key]]
    if {$interface eq "" && "none" in $figures} {
      fail "no setup or hold path through the ports of $name"
    }
  }
}
foreach {interface patterns} {"ray port" {ray_*} "changed-cell port" {chg_*} ring {ring_in_* ring_out_*} \
    scan {scan_*}} {
  worst_through "top $interface" [get_ports $patterns]
}

foreach check {setup hold} {
  if {[info exists crossing($check)]} {
    puts "flat_timing: worst $check path through a slice port"
    puts "flat_timing: path $crossing($check)"
  }
}
progress "wrote $report"

# Judge the mode
puts [format "flat_timing: %s %s setup WNS %s ps TNS %s ps failing %d, hold WNS %s ps TNS %s ps failing %d" \
  $mode $corner [ps $setup] [ps $setup_tns] $setup_failing [ps $hold] [ps $hold_tns] $hold_failing]
if {$setup < 0} {
  fail "setup WNS [ps $setup] ps, TNS [ps $setup_tns] ps, $setup_failing endpoints"
}
if {$hold < 0} {
  fail "hold WNS [ps $hold] ps, TNS [ps $hold_tns] ps, $hold_failing endpoints"
}
finish "setup [ps $setup] ps, hold [ps $hold] ps, [expr {[clock seconds] - $started}] s"
