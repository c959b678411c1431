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

# Count what the router left
set report [expr {[info exists ::env(MARKER_REPORT)] ? $::env(MARKER_REPORT) : "$report_dir/5_route_drc.rpt"}]
set markers [read_markers $report]
puts "route: the router left [llength $markers] markers"
if {[llength $markers] == 0} {
  write_stage 5_route
  return
}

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

# Take up the wires of those nets and route them again on their guides
foreach net $nets {
  puts "route: routing [$net getName] again"
  odb::dbWire_destroy [$net getWire]
}
detailed_route -output_drc $report_dir/5_route_repair_drc.rpt -verbose 1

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
write_stage 5_route
