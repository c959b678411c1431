# Slack through every slice pin at the top, flat or on the slice's views

set check_name slice_pins
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set side $::env(PIN_SIDE)
set figures_file $::env(PIN_FIGURES)

switch $side {
  flat {
    source [file join [file dirname [info script]] flat_read.tcl]
  }
  model {
    cd [file dirname [file dirname [file normalize [info script]]]]
    set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
    set started [clock seconds]
    set failures {}
    proc fail {message} {
      puts "$::check_name: FAIL $message"
      lappend ::failures $message
    }
    proc progress {message} {
      puts [format "%s: %3d s %s" $::check_name [expr {[clock seconds] - $::started}] $message]
    }
    proc finish {summary} {
      if {[llength $::failures]} {
        puts "check: $::check_name FAIL $::side $::mode $::corner: [join $::failures {; }]"
        exit 1
      }
      puts "check: $::check_name PASS $::side $::mode $::corner: $summary"
      exit 0
    }
    proc step {label script} {
      if {[catch {uplevel 1 $script} message]} {
        fail "$label: $message"
        finish ""
      }
    }

    # Check that every file is there before reading any
    set late $::env(PIN_VIEW)
    set early [expr {[info exists ::env(PIN_VIEW_EARLY)] ? $::env(PIN_VIEW_EARLY) : ""}]
    set netlist $build/signoff/ogu_top/layout/final.v
    set parasitics $build/signoff/ogu_top/parasitics/$corner.spef
    set sdc_file [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]/ogu_top_$mode.sdc
    set reference_sdc $build/signoff/ogu_top/timing/$mode/$corner/effective.sdc
    foreach file [concat $late $early $netlist $parasitics $sdc_file $reference_sdc] {
      if {![file readable $file] || [file size $file] == 0} {
        fail "$file is missing or empty"
      }
    }
    if {[llength $failures]} {
      finish ""
    }

    # Read the kit at this corner, the slice's views and the top
    set ::env(FLOW_HOME) [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
    source flow/lib/libs.tcl
    suppress_msg 1212 1010
    step "liberty" {
      foreach file [concat [kit_liberty $corner] $macro_liberty] {
        read_liberty $file
      }
    }
    step "slice views" {
      if {$early eq ""} {
        read_liberty $late
      } else {
        read_liberty -max $late
        read_liberty -min $early
      }
    }
    step "netlist" {
      read_verilog $netlist
      link_design ogu_top
    }
    step "parasitics" {
      read_spef $parasitics
    }
    set slice_names [lmap cell [get_cells -filter "ref_name == ogu_slice" *] {get_full_name $cell}]
    if {![llength $slice_names]} {
      fail "no ogu_slice instance in the top"
      finish ""
    }
    progress "linked ogu_top on [file tail $late][expr {$early eq "" ? "" : " and [file tail $early]"}]"

    # Count the ports from the reference pins of the top's sign-off, as flat
    # timing does
    set handle [open $reference_sdc]
    foreach {line clock pin} [regexp -all -inline -line -- \
      {-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} [read $handle]] {
      set ::top_reference_pin($clock) $pin
    }
    close $handle
    if {![array exists ::top_reference_pin]} {
      fail "no port reference pins in $reference_sdc"
      finish ""
    }
    set ::clock_tree_built 1
    step "constraints" {
      read_sdc $sdc_file
    }
    set_propagated_clock [all_clocks]
    progress "read $sdc_file"
  }
  default {
    puts "check: $check_name FAIL PIN_SIDE is $side, neither flat nor model"
    exit 1
  }
}

# Take the worst setup and hold slack of the paths through each slice pin,
# the clock pins aside. A model's input pin ends its paths.
set handle [open $figures_file w]
puts $handle "side\t$side"
puts $handle "level\tslice_pins"
puts $handle "mode\t$mode"
puts $handle "corner\t$corner"
set count 0
foreach name $slice_names {
  foreach pin [get_pins $name/*] {
    set port [get_name [$pin port]]
    if {$port in {clk ring_clk VDD VSS}} {
      continue
    }
    set through [expr {$side eq "model" && [get_property $pin direction] eq "input" ? "-to" : "-through"}]
    foreach {quantity path_side} {setup max hold min} {
      set end [lindex [find_timing_paths -path_delay $path_side $through $pin] 0]
      if {$end eq "" || abs([get_property $end slack]) > 1e6} {
        continue
      }
      puts $handle [format "figure\t%s\t-\t%s_slack\tworst\t%.3f\t%s" [get_full_name $pin] $quantity \
        [get_property $end slack] [get_full_name [get_property $end endpoint]]]
      incr count
    }
  }
  progress "measured the pins of $name"
}
close $handle
if {!$count} {
  fail "no slack was measured"
}

# Report the boundary that the top presents to the slice views, and hold it
# to the bounds named in the comment of a bounded view. A load counts
# without the slice pin's own capacitance, as the bounds do.
if {$side eq "model"} {
  set bounds [dict create]
  set handle [open $late]
  set head [read $handle 2000]
  close $handle
  if {[regexp {comment : "bounded by flat timing:([^"]*)"} $head -> note]} {
    foreach pair $note {
      lassign [split $pair =] key value
      dict set bounds $key $value
    }
  }
  set worst [dict create clock_slew {0 ""} input_slew {0 ""} load_min {1e9 ""} load_max {0 ""}]
  foreach name $slice_names {
    foreach pin [get_pins $name/*] {
      set port [get_name [$pin port]]
      if {$port in {VDD VSS}} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        set kind [expr {$port in {clk ring_clk} ? "clock_slew" : "input_slew"}]
        foreach property {slew_max_rise slew_max_fall} {
          set slew [get_property $pin $property]
          if {$slew > [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $slew [get_full_name $pin]]
          }
        }
      } else {
        sta::redirect_string_begin
        report_net -digits 3 [get_full_name [get_nets -of_objects $pin]]
        set text [sta::redirect_string_end]
        if {![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $text -> least - most]} {
          fail "no load reported for [get_full_name $pin]"
          continue
        }
        set own [get_property [$pin liberty_port] capacitance]
        set least [expr {$least - $own}]
        set most [expr {($most eq "" ? $least + $own : $most) - $own}]
        if {$least < [lindex [dict get $worst load_min] 0]} {
          dict set worst load_min [list $least [get_full_name $pin]]
        }
        if {$most > [lindex [dict get $worst load_max] 0]} {
          dict set worst load_max [list $most [get_full_name $pin]]
        }
      }
    }
  }
  foreach {key label unit} {clock_slew "clock slew" ps input_slew "input slew" ps load_min "output load, least" fF \
      load_max "output load, most" fF} {
    lassign [dict get $worst $key] value where
    set bound [expr {[dict exists $bounds $key] ? [dict get $bounds $key] : ""}]
    puts [format "slice_pins: %s %.1f %s at %s%s" $label $value $unit $where \
      [expr {$bound eq "" ? "" : ", view written at $bound $unit"}]]
    if {$bound ne "" && (($key eq "load_min" && $value < $bound) || ($key ne "load_min" && $value > $bound))} {
      fail "$label [format %.1f $value] $unit at $where lies outside the bound of the views ($bound $unit)"
    }
  }
}
finish "$count figures"
