# Timing views bounded by flat timing, one level and corner

source flow/lib/common.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? min($::env(THREADS), 4) : 4}]
set corner $::env(CORNER)
set lower [string tolower $corner]
set view_dir $::env(BOUND_DIR)/$level
set name ${level}_$lower
set clock_slew $::env(BOUND_CLOCK_SLEW)
set margin $::env(BOUND_MARGIN)
set early_margin $::env(BOUND_EARLY_MARGIN)
set figure_files $::env(BOUND_FIGURES)
file mkdir $view_dir

# Take the flat figures of every mode at this corner: the largest check and
# late arrival, and the smallest early arrival, of each port, clock and edge
set measured [dict create]
set loads [dict create]
set bounds [dict create]
set derates [dict create]
foreach file $figure_files {
  if {![file readable $file] || [file size $file] == 0} {
    error "handoff_bound: flat figures $file are missing or empty"
  }
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set head [dict create]
  foreach line $lines {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      level - corner - boundary {
        dict set head [lindex $fields 0] [lindex $fields 1]
      }
      load {
        dict set loads [lindex $fields 1] [lindex $fields 2]
      }
      bound {
        dict set bounds [lindex $fields 1] [lindex $fields 2]
      }
      derate {
        dict set derates "[lindex $fields 1] [lindex $fields 2]" [lindex $fields 3]
      }
      figure {
        lassign $fields - port clock quantity edge value
        set key [list $port $clock $quantity $edge]
        if {![dict exists $measured $key]} {
          dict set measured $key $value
        } elseif {$quantity eq "early"} {
          dict set measured $key [expr {min($value, [dict get $measured $key])}]
        } else {
          dict set measured $key [expr {max($value, [dict get $measured $key])}]
        }
      }
    }
  }
  if {[dict get $head level] ne $level || [dict get $head corner] ne $corner || [dict get $head boundary] ne "bound"} {
    error "handoff_bound: $file holds $head, not bound figures of $level at $corner"
  }
}
foreach key {{-late -cell_delay} {-early -cell_delay}} {
  if {![dict exists $derates $key]} {
    error "handoff_bound: the flat figures give no $key derate"
  }
}
set late_derate [dict get $derates {-late -cell_delay}]
set early_derate [dict get $derates {-early -cell_delay}]
puts "handoff_bound: [dict size $measured] flat figures from [llength $figure_files] modes, derates $early_derate and\
  $late_derate"

# Read the kit and the level at this corner alone, and extract its wires
read_kit $corner
read_db $out_dir/6_final.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view_dir/$name.spef
read_spef $view_dir/$name.spef

# Read the functional constraints without their driving cells, and give the
# clock pins the largest slew of the bounds
set ::clock_tree_built 1
rename set_driving_cell project_set_driving_cell
proc set_driving_cell {args} {}
read_mode func
rename set_driving_cell {}
rename project_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set_input_transition $clock_slew [get_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]

# Write the model, whose tables give the shape of each arc over load. Nothing
# is timed before, since write_timing_model would carry stale figures.
set skeleton $view_dir/${name}_model.lib
write_timing_model -library_name $name -cell_name $level $skeleton
set handle [open $skeleton]
set text [read $handle]
close $handle
file delete $skeleton

# Interpolate a table of one load axis
proc interpolate {index values load} {
  set last [expr {[llength $index] - 1}]
  set i 0
  while {$i < $last - 1 && $load > [lindex $index [expr {$i + 1}]]} {
    incr i
  }
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Write a check as a timing group of its own
proc check_group {indent clock type rise fall} {
  set lines [list "${indent}timing() \{" "$indent  related_pin : \"$clock\";" "$indent  timing_type : $type;"]
  foreach {table value} [list rise_constraint $rise fall_constraint $fall] {
    if {$value ne ""} {
      lappend lines "$indent  $table\(scalar\) \{" "$indent    values(\"[format %.5f $value]\");" "$indent  \}"
    }
  }
  lappend lines "$indent\}"
  return $lines
}

# Rewrite the model for one side. A check becomes the flat figure where that
# is larger, with the margin, and gets a group of its own where the model has
# none. A clock-to-output table moves onto the flat arrival at the load of the
# constraints plus the pin's own capacitance, divided by the derate that the
# reader applies to it: up only in the late view, down only in the early one.
# Where the figures were measured at a load bound, the late table is set at
# the largest load and the early one at the smallest.
proc rewrite {text side} {
  global measured loads bounds margin early_margin late_derate early_derate
  set lines {}
  set pin ""
  set related ""
  set type ""
  set table ""
  set index {}
  set capacitance 0
  set seen {}
  set changed 0
  foreach line [split $text \n] {
    if {[regexp {^(\s*)pin\("([^"]+)"\)} $line -> indent pin]} {
      set capacitance 0
    } elseif {[regexp {^\s*capacitance : ([-0-9.eE]+);} $line -> capacitance]} {
    } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
      if {$type in {setup_rising hold_rising}} {
        lappend seen [list $pin $related $type]
      }
    } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} \
        $line -> table]} {
      set index {}
    } elseif {[regexp {index_1\("([^"]*)"\)} $line -> axis]} {
      set index [lmap value [split $axis ,] {string trim $value}]
    } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head body tail]} {
      set values [lmap value [split $body ,] {string trim $value}]
      set edge [expr {$table in {rise_constraint cell_rise rise_transition} ? "rise" : "fall"}]
      if {$type in {setup_rising hold_rising}} {
        set key [list $pin $related [expr {$type eq "setup_rising" ? "setup" : "hold"}] $edge]
        if {[dict exists $measured $key]} {
          set value [expr {[dict get $measured $key] + $margin}]
          if {$value > [lindex $values 0]} {
            set line [format {%s%.5f%s} $head $value $tail]
            incr changed
          }
        }
      } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}} {
        set key [list $pin $related $side $edge]
        set bound [expr {$side eq "late" ? "load_max" : "load_min"}]
        if {[dict exists $bounds $bound]} {
          set base [dict get $bounds $bound]
        } elseif {[dict exists $loads $pin]} {
          set base [dict get $loads $pin]
        } else {
          set base ""
        }
        if {[dict exists $measured $key] && $base ne "" && [llength $index] > 1} {
          set load [expr {$base + $capacitance}]
          if {$side eq "late"} {
            set target [expr {([dict get $measured $key] + $margin) / $late_derate}]
          } else {
            set target [expr {([dict get $measured $key] - $early_margin) / $early_derate}]
          }
          set shift [expr {$target - [interpolate $index $values $load]}]
          if {($side eq "late" && $shift > 0) || ($side eq "early" && $shift < 0)} {
            set line "$head[join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]$tail"
            incr changed
          }
        }
      }
    } elseif {[regexp {^(\s*)\}$} $line -> indent] && $pin ne "" && [string length $indent] == 4} {
      # Close the pin with the checks that the model lacks
      foreach {quantity type} {setup setup_rising hold hold_rising} {
        set clocks {}
        foreach key [dict keys $measured] {
          if {[lindex $key 0] eq $pin && [lindex $key 2] eq $quantity} {
            lappend clocks [lindex $key 1]
          }
        }
        set clocks [lsort -unique $clocks]
        foreach clock $clocks {
          if {[list $pin $clock $type] in $seen} {
            continue
          }
          set figures {}
          foreach edge {rise fall} {
            set key [list $pin $clock $quantity $edge]
            lappend figures [expr {[dict exists $measured $key] ? [dict get $measured $key] + $margin : ""}]
          }
          lappend lines {*}[check_group "      " $clock $type {*}$figures]
          incr changed
        }
      }
      set pin ""
    }
    lappend lines $line
  }
  puts "handoff_bound: $side view, $changed tables and checks set from flat timing"
  return [join $lines \n]
}

# Name the bounds in the library's comment, where a later check of the
# boundary finds them
set note "bounded by flat timing:"
dict for {key value} $bounds {
  append note " $key=$value"
}
append note " margin=$margin early_margin=$early_margin"
if {![regsub {comment\s*:\s*"[^"]*";} $text "comment : \"$note\";" text]} {
  error "handoff_bound: the model has no comment attribute"
}

# Write the late view over the model's name, and the early view beside it,
# which the reader takes with read_liberty -min
set late [rewrite $text late]
set handle [open $view_dir/$name.lib w]
puts -nonewline $handle $late
close $handle
set early [rewrite $late early]
regsub "library \\($name\\)" $early "library (${name}_early)" early
set handle [open $view_dir/${name}_early.lib w]
puts -nonewline $handle $early
close $handle
puts "handoff_bound: wrote $view_dir/$name.lib and ${name}_early.lib, clock slew $clock_slew ps, margins $margin ps\
  and $early_margin ps early"
