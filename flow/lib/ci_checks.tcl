# Checks of every landing on a placed level

source flow/lib/common.tcl
set stage $::env(STAGE)
set failures 0

proc fail {message} {
  global failures
  puts "ci: FAIL $message"
  incr failures
}

read_kit
read_db $out_dir/$stage.odb
set block [ord::get_db_block]

# Read each mode's constraints; any warning (a name that matches nothing) fails
foreach mode $modes {
  utl::teeStringBegin
  set status [catch {read_mode $mode} message]
  set text [utl::teeStringEnd]
  if {$status} {
    fail "$mode constraints do not read: $message"
  }
  foreach line [split $text \n] {
    if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
      fail "$mode constraints: $line"
    }
  }

  # Every register clocked, no loop, no clock on a clock's own path
  utl::teeStringBegin
  check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
  set text [string trim [utl::teeStringEnd]]
  if {$text ne ""} {
    fail "$mode check_setup reports:\n$text"
  }

  # Every endpoint constrained; one that only a set_max_delay bounds still
  # counts, as in sign-off, so keep those that no timed path reaches
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set text [utl::teeStringEnd]
  set unconstrained 0
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {[llength [find_timing_paths -to $pin -path_delay max]] == 0} {
      fail "$mode endpoint $name is unconstrained"
      incr unconstrained
    }
  }
  if {$unconstrained == 0} {
    puts "ci: $mode constraints read cleanly, every endpoint constrained"
  }
  sta::clear_sta
}

# Macros inside the core, on the manufacturing grid, fixed, and apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      fail "macro $name overlaps $other"
    }
  }
  lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "ci: [expr {[llength $macro_boxes] / 2}] macros checked"

# Every supply pin on its net, and each supply net on the grid
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid of $net: $message"
  }
}
if {$open_supplies == 0} {
  puts "ci: every supply pin connected"
}

if {$failures > 0} {
  puts "ci: $failures failures"
  exit 1
}
puts "ci: all checks passed"
