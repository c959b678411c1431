# Shared OpenROAD steps

set level $::env(LEVEL)
set out_dir $::env(BUILD_DIR)/$level
set report_dir $out_dir/reports
file mkdir $report_dir
source flow/lib/libs.tcl
source flow/$level/setup.tcl

# Settings of another grade of the design, over the level's own
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)/$level.tcl
}

# Placement and routing repeat exactly only at one thread count
set_thread_count $flow_threads

# Read the kit at one corner (SS unless given), or at several for repair
# against all of them, with any hardened blocks
proc read_kit {{corners SS}} {
  global tech_lef cell_lef macro_lef macro_liberty block_views
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  read_lef $tech_lef
  foreach lef [concat $cell_lef $macro_lef] {
    read_lef $lef
  }
  foreach {lef liberty_prefix} $block_views {
    read_lef $lef
  }
  set options {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set options [list -corner $corner]
    }
    foreach file [kit_liberty $corner] {
      read_liberty {*}$options $file
    }
    foreach file $macro_liberty {
      read_liberty {*}$options [corner_copy $file $corner [lindex $corners 0]]
    }
    foreach {lef liberty_prefix} $block_views {
      read_liberty {*}$options ${liberty_prefix}_[string tolower $corner].lib
    }
  }
}

# The macros have one typical view, and a library name can be read only once,
# so every corner but the first reads a run-time copy under its own name
proc corner_copy {file corner first} {
  if {$corner eq $first} {
    return $file
  }
  set directory $::env(BUILD_DIR)/kit
  file mkdir $directory
  set copy $directory/[file rootname [file tail $file]]_$corner.lib
  set handle [open $file]
  set text [read $handle]
  close $handle
  regsub {library\s*\(\s*([^\s)]+)\s*\)} $text "library (\\1_$corner)" text
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  return $copy
}

# Read one mode's constraints and the wire model
proc read_mode {mode} {
  global sdc_dir design dont_use_place
  set_dont_use $dont_use_place
  read_sdc $sdc_dir/${design}_$mode.sdc
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

  # Estimate clock wires on M5, since the tree is routed there and the kit's
  # default clock resistance is nearly three times M5's.
  set_wire_rc -clock -layer M5
}

proc read_stage {name {mode func} {corners SS}} {
  global out_dir
  read_kit $corners
  read_db $out_dir/$name.odb
  read_mode $mode
}

# Connect the supplies of cells added by the stage, then save
proc write_stage {name} {
  global out_dir
  global_connect
  write_db $out_dir/$name.odb
}

# Area of the standard cells and of the macros, in um2
proc cell_areas {} {
  set block [ord::get_db_block]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP}} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Snap a length in um down to a pitch
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Report the clock arrival at the registers of each clock and corner: the
# earliest early, the mean of the midpoints and the latest late arrival,
# counted as sign-off does (macros and clock gates are no sinks)
proc report_register_arrivals {} {
  sta::worst_slack_cmd max
  set macros [::clock_arrival::macros]
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in $macros} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      continue
    }
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
        lassign $key clock corner
        dict lappend found "$clock $corner" $side $time
      }
    }
  }
  dict for {key values} $found {
    set early {}
    set late {}
    foreach {side time} $values {
      lappend [expr {$side eq "min" ? "early" : "late"}] $time
    }
    set middle [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $late])}]
    puts [format "arrival: %s registers %d earliest %.1f mean %.1f latest %.1f skew %.1f ps" $key [llength $late] \
      [expr {1e12 * [tcl::mathfunc::min {*}$early]}] [expr {1e12 * $middle}] \
      [expr {1e12 * [tcl::mathfunc::max {*}$late]}] \
      [expr {1e12 * ([tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late])}]]
  }
}

# Report the clock arrival at each macro's clock pins: the earliest early and
# the latest late arrival of each clock and corner
proc report_macro_arrivals {} {
  sta::worst_slack_cmd max
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      set vertex [lindex [$pin vertices] 0]
      set found {}
      foreach side {min max} {
        dict for {key time} [::clock_arrival::edges $vertex rise $side] {
          if {[lindex $key 2] eq "rise"} {
            dict set found [lrange $key 0 1] $side $time
          }
        }
      }
      dict for {key times} $found {
        puts [format "macro arrival: %s %s earliest %.1f latest %.1f ps" [sta::get_full_name $pin] $key \
          [expr {1e12 * [dict get $times min]}] [expr {1e12 * [dict get $times max]}]]
      }
    }
  }
}
