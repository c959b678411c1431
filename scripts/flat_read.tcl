# Flat design of the top and its slices, read for timing

cd [file dirname [file dirname [file normalize [info script]]]]
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set out_dir [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "$build/flat"}]
set started [clock seconds]
set failures {}
file mkdir $out_dir

proc fail {message} {
  global failures check_name
  puts "$check_name: FAIL $message"
  lappend failures $message
}

proc progress {message} {
  global check_name started
  puts [format "%s: %3d s %s" $check_name [expr {[clock seconds] - $started}] $message]
}

proc finish {summary} {
  global failures check_name mode corner
  if {[llength $failures]} {
    puts "check: $check_name FAIL $mode $corner: [join $failures {; }]"
    exit 1
  }
  puts "check: $check_name PASS $mode $corner: $summary"
  exit 0
}

# Run one step, and stop with a failure if the tool raises an error
proc step {label script} {
  if {[catch {uplevel 1 $script} message]} {
    fail "$label: $message"
    finish ""
  }
}

proc ps {value} {
  return [format %.1f $value]
}

# Pick the inputs: sign-off's files by default, or the flow's. Each can also
# be named alone.
set inputs_from [expr {[info exists ::env(FLAT_INPUTS)] ? $::env(FLAT_INPUTS) : "signoff"}]
switch $inputs_from {
  signoff {
    set defaults [list \
      TOP_NETLIST $build/signoff/ogu_top/layout/final.v TOP_SPEF $build/signoff/ogu_top/parasitics/$corner.spef \
      SLICE_NETLIST $build/signoff/ogu_slice/layout/final.v SLICE_SPEF $build/signoff/ogu_slice/parasitics/$corner.spef]
  }
  flow {
    set defaults [list \
      TOP_NETLIST $build/ogu_top/6_final.v TOP_SPEF $build/ogu_top/6_final.spef \
      SLICE_NETLIST $build/ogu_slice/6_final.v SLICE_SPEF $build/ogu_slice/6_final.spef]
  }
  default {
    fail "FLAT_INPUTS is $inputs_from, neither signoff nor flow"
    finish ""
  }
}
set inputs {}
foreach {variable default} $defaults label {"top netlist" "top parasitics" "slice netlist" "slice parasitics"} {
  set file [expr {[info exists ::env($variable)] && $::env($variable) ne "" ? $::env($variable) : $default}]
  dict set inputs $label $file
  if {![file readable $file]} {
    fail "$label $file is missing"
  } else {
    puts "$check_name: $label $file"
  }
}
if {$corner ni {SS FF}} {
  fail "corner $corner is neither SS nor FF"
}
if {[llength $failures]} {
  finish ""
}

# Read the kit at this corner alone. The macros have only a typical view,
# which is read as it is because no other corner shares the session.
set ::env(FLOW_HOME) [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
source flow/lib/libs.tcl
suppress_msg 1212

# The two clocks are asynchronous, with every crossing bounded by
# set_max_delay, so the warning that they share no period says nothing.
suppress_msg 1010
step "liberty" {
  foreach file [concat [kit_liberty $corner] $macro_liberty] {
    read_liberty $file
  }
}
progress "read the $corner Liberty"

# Link the top with the slice as a netlist module
step "netlist" {
  read_verilog [dict get $inputs "slice netlist"]
  read_verilog [dict get $inputs "top netlist"]
}
sta::redirect_string_begin
set linked [catch {link_design ogu_top} message]
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
if {$linked || ![string is true -strict $message]} {
  fail "link: $message"
  finish ""
}

# The flow's netlists keep fill and tap cells, which have no Liberty view and
# no signal pins. Any other missing module is a failure.
foreach {line module} [regexp -all -inline {module (\S+) not found} $link_log] {
  if {![regexp {^(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_(L|R|SL)$} $module]} {
    fail "link: module $module has no view"
  }
}
set slices [get_cells -filter "ref_name == ogu_slice" *]
if {![llength $slices]} {
  fail "link: no ogu_slice instance in the top"
}
foreach slice $slices {
  if {![get_property $slice is_hierarchical]} {
    fail "link: [get_full_name $slice] is not a netlist module"
  }
}
set slice_names [lmap slice $slices {get_full_name $slice}]
if {[llength $failures]} {
  finish ""
}
progress "linked ogu_top with [llength $slices] slices ([join $slice_names { }])"

# Read the top's parasitics, then the slice's for each copy
step "top parasitics" {
  read_spef [dict get $inputs "top parasitics"]
}
foreach name $slice_names {
  step "$name parasitics" {
    read_spef -path $name [dict get $inputs "slice parasitics"]
  }
}
progress "read the parasitics"

# Take the port reference pins from the top's own sign-off of this mode and
# corner. The constraints would otherwise average the slice registers into
# the mean clock arrival, which moves every port budget.
set reference_sdc $build/signoff/ogu_top/timing/$mode/$corner/effective.sdc
if {[file readable $reference_sdc]} {
  set handle [open $reference_sdc]
  foreach {line clock pin} [regexp -all -inline -line -- \
    {-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} [read $handle]] {
    set ::top_reference_pin($clock) $pin
  }
  close $handle
}
if {$inputs_from eq "signoff" && ![array exists ::top_reference_pin]} {
  fail "no port reference pins in $reference_sdc"
  finish ""
}
foreach clock [lsort [array names ::top_reference_pin]] {
  puts "$check_name: $clock ports count from $::top_reference_pin($clock)"
}
if {![array exists ::top_reference_pin]} {
  puts "$check_name: no sign-off of the top, so ports count from the mean of every register, slice registers included"
}

# Read the top's constraints for the mode, timed after the clock tree
set ::clock_tree_built 1
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set sdc_file $sdc_dir/ogu_top_$mode.sdc
if {![file readable $sdc_file]} {
  fail "constraints $sdc_file are missing"
  finish ""
}
step "constraints" {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]

# The top's constraints see each slice as its model. Repeat the slice's own
# constraints on what lies inside it: the 10% derate of the macros, which have
# a typical view only, and in functional mode the BIST select held off at its flop.
set macro_cells [get_lib_cells [lmap name $macro_names {string cat */ $name}]]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells
if {$mode eq "func"} {
  set bist_select [get_pins -quiet [lmap name $slice_names {string cat $name {/*bist_sel$*/QN}}]]
  if {[llength $bist_select] != [llength $slice_names]} {
    fail "found [llength $bist_select] BIST select flops for [llength $slice_names] slices"
  }
  set_case_analysis 1 $bist_select
}
progress "read $sdc_file"

# Apply a deliberate fault, for the test that must fail
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "$check_name: applying $::env(CHECK_EDIT)"
  step "edit" {
    source $::env(CHECK_EDIT)
  }
}

# Check that every driven net has parasitics. Only outputs that drive no net
# may go without, such as the tree builder's dummy clock loads.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set open_outputs 0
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
  if {$section eq "none" && $pin ne "NULL" && [$pin net] eq "NULL"} {
    incr open_outputs
  } else {
    lappend unannotated "$name ($section)"
  }
}
if {![info exists found(none)] || ![info exists found(partial)]} {
  fail "parasitics: the annotation report could not be read"
}
if {[llength $unannotated]} {
  fail "parasitics: [llength $unannotated] drivers unannotated, first [lrange $unannotated 0 4]"
} else {
  progress "parasitics on every driven net, $open_outputs open outputs without"
}

