# Timing of one hand-off level in one mode and corner

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc_file $::env(SDC_FILE)
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build/handoff"}]
set figures_file $::env(FIGURES)
set started [clock seconds]

proc progress {message} {
  puts [format "handoff_timing: %3d s %s" [expr {[clock seconds] - $::started}] $message]
}

# Stop on the first view that does not load
proc fail {message} {
  puts "handoff_timing: FAIL $::level $::mode $::corner: $message"
  exit 1
}

proc step {label script} {
  if {[catch {uplevel #0 $script} message]} {
    fail "$label: $message"
  }
}

proc ps {seconds} {
  return [format %.3f [expr {1e12 * $seconds}]]
}

# Read the kit at this corner alone, and the slice's hand-off model at the top
set ::env(FLOW_HOME) [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
source flow/lib/libs.tcl
suppress_msg 1212

# The two clocks are asynchronous, with every crossing bounded by
# set_max_delay, so the warning that they share no period says nothing.
suppress_msg 1010

set liberty [concat [kit_liberty $corner] $macro_liberty]
if {$level eq "ogu_top"} {
  lappend liberty $view_dir/ogu_slice/ogu_slice_[string tolower $corner].lib
}
foreach file $liberty {
  step "liberty $file" [list read_liberty $file]
}
progress "read [llength $liberty] Liberty files at $corner"

# Link the netlist. Fill and tap cells have no Liberty view and no signal
# pins, but any other missing cell is a failure.
set netlist $view_dir/$level/$level.v
step "netlist $netlist" [list read_verilog $netlist]
sta::redirect_string_begin
set linked [catch {link_design $level} message]
set link_log [sta::redirect_string_end]
if {$linked || ![string is true -strict $message]} {
  fail "link: $message"
}
foreach {line module} [regexp -all -inline {module (\S+) not found} $link_log] {
  if {![regexp {^(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_(L|R|SL)$} $module]} {
    fail "link: cell $module has no view"
  }
}
progress "linked $netlist, [llength [get_cells *]] cells"

# Read the parasitics, and check that every driven net has them
set spef $view_dir/$level/${level}_[string tolower $corner].spef
step "parasitics $spef" [list read_spef $spef]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
    set section [expr {$partial eq "" ? "none" : "partial"}]
    set found($section) $count
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$section eq "partial" || $pin eq "NULL" || [$pin net] ne "NULL"} {
    lappend unannotated $name
  }
}
if {![info exists found(none)] || ![info exists found(partial)]} {
  fail "parasitics: the annotation report could not be read"
}
if {[llength $unannotated]} {
  fail "parasitics: [llength $unannotated] driven nets without parasitics, first [lrange $unannotated 0 4]"
}
progress "read $spef"

# Read the constraints as sign-off does: after the tree, clocks propagated,
# recovery, removal and clock gating checks on
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
step "constraints $sdc_file" [list read_sdc $sdc_file]
set_propagated_clock [all_clocks]
if {![llength [all_clocks]]} {
  fail "constraints: $sdc_file creates no clock"
}
progress "read $sdc_file"

# Write the constraints back as plain commands, with the clock arrivals that
# the project's constraints looked up fixed as reference pins
if {[info exists ::env(WRITE_SDC)] && $::env(WRITE_SDC) ne ""} {
  write_sdc -no_timestamp -digits 6 $::env(WRITE_SDC)
  progress "wrote $::env(WRITE_SDC)"
}

# Record the worst slacks and the slack at every endpoint
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  fail "no constrained path"
}
set handle [open $figures_file w]
puts $handle "setup_wns\t[ps $setup]"
puts $handle "setup_tns\t[ps [sta::total_negative_slack_cmd max]]"
puts $handle "hold_wns\t[ps $hold]"
puts $handle "hold_tns\t[ps [sta::total_negative_slack_cmd min]]"
set endpoints 0
foreach pin [sta::endpoints] {
  set slacks {}
  foreach side {max min} {
    set slack [get_property $pin slack_$side]
    if {abs($slack) > 1e6} {
      lappend slacks none
    } else {
      lappend slacks [format %.3f $slack]
    }
  }
  puts $handle "endpoint\t[get_full_name $pin]\t[join $slacks \t]"
  incr endpoints
}
close $handle
puts [format "handoff_timing: %s %s %s setup WNS %s ps, hold WNS %s ps, %d endpoints, %s" $level $mode $corner \
  [ps $setup] [ps $hold] $endpoints [file tail $sdc_file]]
progress "wrote $figures_file"
