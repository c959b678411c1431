# Timing at a level's ports, flat or on the level's view

set check_name port_timing
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set side $::env(PORT_SIDE)
set boundary [expr {[info exists ::env(PORT_BOUNDARY)] ? $::env(PORT_BOUNDARY) : "spec"}]
set figures_file $::env(PORT_FIGURES)
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "ogu_top"}]
set started [clock seconds]

# Port groups. The resets and the slice number are bounded by set_max_delay
# and have no clocked check.
if {$level eq "ogu_top"} {
  set groups {ray {ray_*} chg {chg_*} ring {ring_in_* ring_out_*} scan {scan_*}}
} else {
  set groups {upd {upd*} chg {chg_*} ring {ring_in_* ring_out_*} scan {scan_*} busy {slice_busy}}
}

proc group_of {name} {
  foreach {group patterns} $::groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return ""
}

# Record the boundary that the constraints set, so that the view is timed
# under the same drivers, loads and derates
set recorded {}
proc port_names {objects} {
  set names {}
  foreach object $objects {
    if {[catch {get_full_name $object} name]} {
      lappend names $object
    } else {
      lappend names $name
    }
  }
  return $names
}
rename set_driving_cell project_set_driving_cell
proc set_driving_cell {args} {
  set cell [lindex $args [expr {[lsearch -exact $args -lib_cell] + 1}]]
  set pin [lindex $args [expr {[lsearch -exact $args -pin] + 1}]]
  foreach name [port_names [lindex $args end]] {
    dict set ::recorded driver $name [list $cell $pin]
  }
  if {$::boundary eq "spec"} {
    project_set_driving_cell {*}$args
  }
}
rename set_load project_set_load
proc set_load {args} {
  if {[llength $args] == 2} {
    foreach name [port_names [lindex $args 1]] {
      dict set ::recorded load $name [lindex $args 0]
    }
  }
  project_set_load {*}$args
}
rename set_timing_derate project_set_timing_derate
proc set_timing_derate {args} {
  if {[llength $args] == 3 && [lindex $args 0] in {-early -late} && [lindex $args 1] in {-cell_delay -net_delay}} {
    dict lappend ::recorded derate $args
  }
  project_set_timing_derate {*}$args
}

# Failures and the end of the session
set failures {}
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
  global failures check_name mode corner side
  if {[llength $failures]} {
    puts "check: $check_name FAIL $side $mode $corner: [join $failures {; }]"
    exit 1
  }
  puts "check: $check_name PASS $side $mode $corner: $summary"
  exit 0
}

proc step {label script} {
  if {[catch {uplevel 1 $script} message]} {
    fail "$label: $message"
    finish ""
  }
}

proc ps {value} {
  return [format %.3f $value]
}

# Read the flat design, or the view in a socket of its own
switch $side {
  flat {
    if {$level eq "ogu_top"} {
      source [file join [file dirname [info script]] flat_read.tcl]
      set parasitics [list [dict get $inputs "top parasitics"]]
    } else {
      # The slice alone on its sign-off netlist and parasitics
      cd [file dirname [file dirname [file normalize [info script]]]]
      set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
      set netlist $build/signoff/$level/layout/final.v
      set parasitics [list $build/signoff/$level/parasitics/$corner.spef]
      set sdc_file [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]/${level}_$mode.sdc
      foreach file [concat $netlist $parasitics $sdc_file] {
        if {![file readable $file]} {
          fail "$file is missing"
        }
      }
      if {[llength $failures]} {
        finish ""
      }
      set ::env(FLOW_HOME) [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
      source flow/lib/libs.tcl
      suppress_msg 1212 1010
      step "liberty" {
        foreach file [concat [kit_liberty $corner] $macro_liberty] {
          read_liberty $file
        }
      }
      step "netlist" {
        read_verilog $netlist
        link_design $level
      }
      step "parasitics" {
        read_spef [lindex $parasitics 0]
      }
      set ::clock_tree_built 1
      step "constraints" {
        read_sdc $sdc_file
      }
      set_propagated_clock [all_clocks]
      progress "read $netlist, [lindex $parasitics 0] and $sdc_file"
    }
  }
  view {
    cd [file dirname [file dirname [file normalize [info script]]]]
    set ::env(FLOW_HOME) [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
    source flow/lib/libs.tcl
    suppress_msg 1212 1010
    set late $::env(PORT_VIEW)
    set early [expr {[info exists ::env(PORT_VIEW_EARLY)] ? $::env(PORT_VIEW_EARLY) : ""}]
    set flat_figures $::env(PORT_FLAT_FIGURES)
    foreach file [concat [list $late $flat_figures] $early] {
      if {![file readable $file] || [file size $file] == 0} {
        fail "$file is missing or empty"
      }
    }
    if {[llength $failures]} {
      finish ""
    }
    step "liberty" {
      foreach file [kit_liberty $corner] {
        read_liberty $file
      }
    }
    step "view $late" {
      if {$early eq ""} {
        read_liberty $late
      } else {
        read_liberty -max $late
        read_liberty -min $early
      }
    }
    set cells [get_lib_cells -quiet */$level]
    if {[llength $cells] != [expr {$early eq "" ? 1 : 2}]} {
      fail "the view has [llength $cells] $level cells"
      finish ""
    }

    # Socket: a top of the same ports around the one cell
    set directions [dict create]
    set bits [dict create]
    foreach pin [get_lib_pins -of_objects [lindex $cells 0]] {
      set name [get_property $pin name]
      if {[sta::LibertyPort_is_bus $pin] || [get_property $pin direction] ni {input output}} {
        continue
      }
      if {$name in {VDD VSS}} {
        continue
      }
      if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend bits $bus $bit
        set name $bus
      }
      dict set directions $name [get_property $pin direction]
    }
    set declarations {}
    set connections {}
    dict for {name direction} $directions {
      if {[dict exists $bits $name]} {
        set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
      } else {
        set range ""
      }
      lappend declarations "  $direction $range$name;"
      lappend connections ".$name\($name\)"
    }
    set socket [file rootname $figures_file].v
    set handle [open $socket w]
    puts $handle "module ${level}_socket ([join [dict keys $directions] {, }]);"
    puts $handle [join $declarations \n]
    puts $handle "  $level u_view ([join $connections {, }]);"
    puts $handle "endmodule"
    close $handle
    step "socket" {
      read_verilog $socket
      link_design ${level}_socket
    }
    progress "linked [file tail $late] in a socket[expr {$early eq "" ? "" : ", early [file tail $early]"}]"

    # Take the clocks and the boundary from the flat session of this mode
    set handle [open $flat_figures]
    set flat_lines [split [read $handle] \n]
    close $handle
    set clocks_read 0
    foreach line $flat_lines {
      set fields [split $line \t]
      switch [lindex $fields 0] {
        clock {
          lassign $fields - name period source
          create_clock -name $name -period $period [get_ports $source]
          incr clocks_read
        }
        driver {
          lassign $fields - port cell pin
          if {$boundary eq "spec"} {
            project_set_driving_cell -lib_cell $cell -pin $pin [get_ports $port]
          }
        }
        load {
          lassign $fields - port value
          project_set_load $value [get_ports $port]
        }
        derate {
          project_set_timing_derate {*}[lrange $fields 1 end]
        }
      }
    }
    if {!$clocks_read} {
      fail "$flat_figures names no clock"
      finish ""
    }
    set_propagated_clock [all_clocks]
  }
  default {
    fail "PORT_SIDE is $side, neither flat nor view"
    finish ""
  }
}
if {$boundary ni {spec bound}} {
  fail "PORT_BOUNDARY is $boundary, neither spec nor bound"
  finish ""
}

# Ports by direction, and the clock of each in the constraints of the flat
# design; the view is timed against every clock in turn
set inputs {}
set outputs {}
foreach port [all_inputs -no_clocks] {
  if {[group_of [get_full_name $port]] ne ""} {
    lappend inputs $port
  }
}
foreach port [all_outputs] {
  if {[group_of [get_full_name $port]] ne ""} {
    lappend outputs $port
  }
}
set port_clocks [dict create]
if {$side eq "flat"} {
  foreach port $inputs {
    set end [lindex [find_timing_paths -from $port -path_delay max] 0]
    if {$end ne "" && [get_property $end startpoint_clock] ne ""} {
      dict set port_clocks [get_full_name $port] [get_name [get_property $end startpoint_clock]]
    }
  }
  foreach port $outputs {
    set end [lindex [find_timing_paths -to $port -path_delay max] 0]
    if {$end ne "" && [get_property $end endpoint_clock] ne ""} {
      dict set port_clocks [get_full_name $port] [get_name [get_property $end endpoint_clock]]
    }
  }
  progress "found the clocks of [dict size $port_clocks] of [expr {[llength $inputs] + [llength $outputs]}] ports"
}

# Count every port from the clock edge at its clock pin, with no uncertainty,
# which the reader of the view adds itself
set_clock_uncertainty 0 [all_clocks]
set clock_names [lmap clock [all_clocks] {get_name $clock}]

# Write the head of the figures: clocks and the boundary as read
set handle [open $figures_file w]
puts $handle "side\t$side"
puts $handle "level\t$level"
puts $handle "mode\t$mode"
puts $handle "corner\t$corner"
puts $handle "boundary\t$boundary"
if {$boundary eq "bound"} {
  foreach name {CLOCK_SLEW INPUT_SLEW LOAD_MIN LOAD_MAX} {
    if {[info exists ::env(BOUND_$name)] && $::env(BOUND_$name) ne ""} {
      puts $handle "bound\t[string tolower $name]\t$::env(BOUND_$name)"
    }
  }
}
foreach clock [all_clocks] {
  puts $handle "clock\t[get_name $clock]\t[get_property $clock period]\t[get_full_name [get_property $clock sources]]"
}
foreach key {driver load} {
  if {[dict exists $recorded $key]} {
    dict for {port value} [dict get $recorded $key] {
      puts $handle "$key\t$port\t[join $value \t]"
    }
  }
}
if {[dict exists $recorded derate]} {
  foreach derate [dict get $recorded derate] {
    puts $handle "derate\t[join $derate \t]"
  }
}
close $handle

# Measure the checks of every input against one clock, and the arrivals at
# every output from it. Each figure counts from the clock edge at the clock
# port, ahead of any driver there, and a check from the data at its pin:
# setup is the last arrival before the capture edge, and hold the time after
# the launch edge before which the data must not change.
proc measure {clock quantities} {
  global inputs outputs port_clocks side
  set figures {}
  set name [get_name $clock]
  set period [get_property $clock period]
  foreach port $inputs {
    set port_name [get_full_name $port]
    if {$side eq "flat" && (![dict exists $port_clocks $port_name] || [dict get $port_clocks $port_name] ne $name)} {
      continue
    }
    foreach quantity $quantities {
      if {$quantity ni {setup hold}} {
        continue
      }
      foreach edge {rise fall} {
        set path_side [expr {$quantity eq "setup" ? "max" : "min"}]
        set end [lindex [find_timing_paths -${edge}_from $port -to $clock -path_delay $path_side] 0]
        if {$end eq ""} {
          continue
        }
        set slack [get_property $end slack]
        if {abs($slack) > 1e6} {
          continue
        }
        set pin_arrival [get_property [lindex [get_property $end points] 0] arrival]
        if {$quantity eq "setup"} {
          set value [expr {$period - $pin_arrival - $slack}]
        } else {
          set value [expr {$pin_arrival - $slack}]
        }
        lappend figures [list $port_name $name $quantity $edge $value [get_full_name [get_property $end endpoint]]]
      }
    }
  }
  foreach port $outputs {
    set port_name [get_full_name $port]
    if {$side eq "flat" && ![dict exists $port_clocks $port_name]} {
      continue
    }
    foreach quantity $quantities {
      if {$quantity ni {late early}} {
        continue
      }
      foreach edge {rise fall} {
        set path_side [expr {$quantity eq "late" ? "max" : "min"}]
        set end [lindex [find_timing_paths -from $clock -${edge}_to $port -path_delay $path_side] 0]
        if {$end eq "" || abs([get_property $end slack]) > 1e6} {
          continue
        }
        set value [get_property [lindex [get_property $end points] end] arrival]
        lappend figures [list $port_name $name $quantity $edge $value [get_full_name [get_property $end startpoint]]]
      }
    }
  }
  return $figures
}

# Set every port's delay to zero against one clock
proc delays_on {clock} {
  global inputs outputs port_clocks side
  foreach port $inputs {
    set name [get_full_name $port]
    if {$side eq "view" || ([dict exists $port_clocks $name] && [dict get $port_clocks $name] eq [get_name $clock])} {
      set_input_delay 0 -clock $clock $port
    }
  }
  foreach port $outputs {
    set name [get_full_name $port]
    if {$side eq "view" || ([dict exists $port_clocks $name] && [dict get $port_clocks $name] eq [get_name $clock])} {
      set_output_delay 0 -clock $clock $port
    }
  }
}

# Measure under the boundary: the drivers and loads of the constraints, or
# the bounds of a view, which take each check and arrival at its worst slew
set measured {}
set data_ports [all_inputs -no_clocks]
set clock_ports [get_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
if {$boundary eq "spec"} {
  set sets [list {setup hold late early} {} {} {}]
} else {
  set clock_slew $::env(BOUND_CLOCK_SLEW)
  set input_slew $::env(BOUND_INPUT_SLEW)
  set load_min [expr {[info exists ::env(BOUND_LOAD_MIN)] ? $::env(BOUND_LOAD_MIN) : ""}]
  set load_max [expr {[info exists ::env(BOUND_LOAD_MAX)] ? $::env(BOUND_LOAD_MAX) : ""}]
  set sets [list {setup early} 0 $input_slew $load_min {hold late} $clock_slew 0 $load_max]
  progress "bounds: clock slew 0 to $clock_slew ps, input slew 0 to $input_slew ps,\
    loads [expr {$load_min eq "" ? "of the constraints" : "$load_min to $load_max fF"}]"
}
foreach clock [all_clocks] {
  delays_on $clock
  foreach {quantities slew data_slew load} $sets {
    if {$slew ne ""} {
      set_input_transition $slew $clock_ports
      set_input_transition $data_slew $data_ports
    }

    # Annotate the port wires again after a new load, which is timed
    # wrongly until the parasitics are read again
    if {$load ne ""} {
      project_set_load $load [all_outputs]
      foreach file $parasitics {
        read_spef $file
      }
    }
    set measured [concat $measured [measure $clock $quantities]]
  }
  progress "measured against [get_name $clock]"
}

# Apply the constraints' drivers after a bound measurement, and check that
# the slews they give at the pins lie within the bounds
if {$side eq "flat" && $boundary eq "bound"} {
  dict for {port value} [dict get $recorded driver] {
    project_set_driving_cell -lib_cell [lindex $value 0] -pin [lindex $value 1] [get_ports $port]
  }
  set_input_transition 0 [concat $clock_ports $data_ports]
  foreach {label ports bound} [list clock $clock_ports $clock_slew input $data_ports $input_slew] {
    set worst 0
    set worst_port ""
    foreach port $ports {
      set slew [get_property [sta::find_pin [get_full_name $port]] slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_port [get_full_name $port]
      }
    }
    puts [format "%s: %s slew under the constraints' drivers at most %.1f ps (%s), bound %s ps" $check_name $label \
      $worst $worst_port $bound]
    if {$worst > $bound} {
      fail "the $label slew $worst_port reaches [ps $worst] ps, over the bound of $bound ps"
    }
  }
}

# Record the boundary slews under the constraints' drivers
set handle [open $figures_file a]
if {$boundary eq "spec" && $side eq "flat"} {
  foreach port [concat $clock_ports $data_ports] {
    puts $handle "slew\t[get_full_name $port]\t[ps [get_property [sta::find_pin [get_full_name $port]] slew_max]]"
  }
}
foreach figure $measured {
  lassign $figure port clock quantity edge value other
  puts $handle "figure\t$port\t$clock\t$quantity\t$edge\t[ps $value]\t$other"
}
close $handle
if {![llength $measured]} {
  fail "no figure was measured"
}
progress "wrote [llength $measured] figures to $figures_file"
finish "[llength $measured] figures, [expr {[clock seconds] - $started}] s"
