# Repair of the router's leftovers

source flow/lib/common.tcl
read_kit
read_db $out_dir/5_route_drt.odb
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Return the markers of a router report as a list of their sources
proc read_markers {file} {
  if {![file exists $file]} {
    error "route: marker report $file is missing"
  }
  set handle [open $file]
  set markers {}
  set sources ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      lappend markers [list $type]
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      lset markers end [list [lindex $markers end 0] $sources]
    } elseif {[regexp {^\s*bbox = } $line]} {
      lset markers end [list {*}[lindex $markers end] [string trim $line]]
    } elseif {[string trim $line] ne ""} {
      error "route: unparsed line in $file: $line"
    }
  }
  close $handle
  return $markers
}

# Take up a net's wires, with its non-default rule if that was set aside.
# The router can stop on a pin that has lost its access point beside the old
# wires (DRT-1231), so the net of such a pin is taken up as well and the
# route started again, four times at most.
proc take_up {net} {
  global held_rules
  puts "route: routing [$net getName] again"
  if {[dict exists $held_rules $net]} {
    $net setNonDefaultRule [dict get $held_rules $net]
    dict unset held_rules $net
  }
  odb::dbWire_destroy [$net getWire]
}

# Count what the router left
set report [expr {[info exists ::env(MARKER_REPORT)] ? $::env(MARKER_REPORT) : "$report_dir/5_route_drc.rpt"}]
set markers [read_markers $report]
puts "route: the router left [llength $markers] markers"

# Repair them, if any
if {[llength $markers] > 0} {
  # Repair only isolated leftovers: a route with more has a cause to find
  set max_markers 50
  if {[llength $markers] > $max_markers} {
    error "route: [llength $markers] markers are more than the $max_markers that this stage repairs"
  }

  # Collect the signal nets of every marker
  set nets {}
  foreach marker $markers {
    lassign $marker type sources box
    puts "route: marker $type, $sources, $box"
    set found 0
    # Split by hand, since a list would drop the escapes of bus bit names
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regexp {^net:(.*)$} $source -> name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "route: marker net $name is not in the database"
      }
      if {[$net isSpecial]} {
        continue
      }
      incr found
      if {$net ni $nets} {
        lappend nets $net
      }
    }
    if {$found == 0} {
      error "route: marker $type at $box has no signal net to route again"
    }
  }

  # Set aside the non-default rules of the nets that keep their wires. The
  # router reads their pin wires back without the taper that the routing
  # session gave them, so every clock root would show spacing markers at the
  # rule's spacing that no rerouting clears.
  set held_rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && $net ni $nets} {
      dict set held_rules $net $rule
      $net setNonDefaultRule NULL
    }
  }
  puts "route: [dict size $held_rules] nets keep their wires, with their non-default rules set aside"

  # Take up the wires of those nets and route them again on their guides
  foreach net $nets {
    take_up $net
  }
  set max_attempts 4
  set attempt_log $report_dir/5_route_repair_attempt.log
  for {set attempt 1} {1} {incr attempt} {
    utl::teeFileBegin $attempt_log
    set failed [catch {detailed_route -output_drc $report_dir/5_route_repair_drc.rpt -droute_end_iter 20 -verbose 1} message]
    utl::teeFileEnd
    if {!$failed} {
      break
    }
    set handle [open $attempt_log]
    set found [regexp {Pin (\S+) does not have access point} [read $handle] -> pin_name]
    close $handle
    if {$attempt == $max_attempts || !$found} {
      error "route: the repair route stopped: $message"
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "route: pin $pin_name without access point is not found on a net"
    }
    take_up [$iterm getNet]
    lappend nets [$iterm getNet]
  }

  # Give the rules back
  dict for {net rule} $held_rules {
    $net setNonDefaultRule $rule
  }

  # Fail on anything left
  set left [read_markers $report_dir/5_route_repair_drc.rpt]
  if {[llength $left] > 0} {
    foreach marker $left {
      puts "route: left [join $marker {, }]"
    }
    write_db $out_dir/5_route_failed.odb
    error "route: [llength $left] markers are left after the repair"
  }
  puts "route: [llength $nets] nets routed again, no markers left"
}
write_stage 5_route
