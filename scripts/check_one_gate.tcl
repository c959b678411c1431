# One-gate check at the macro inputs

source flow/lib/common.tcl
set stage $::env(STAGE)
set max_gates 1
set paths_per_pin 16
set failures 0

proc fail {message} {
  global failures
  puts "check: FAIL $message"
  incr failures
}

read_kit
read_db $out_dir/$stage.odb

# Apply a deliberate fault, for the test that must fail
if {[info exists ::env(CHECK_EDIT)]} {
  puts "check: applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

# Time the functional mode, where case analysis holds the BIST select off
read_mode func
estimate_parasitics -placement

# Find the cell that drives a pin's net, or an empty string
proc driver_cell {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  return [[lindex $drivers 0] instance]
}

proc is_buffer_cell {cell} {
  set library_cell [$cell liberty_cell]
  return [expr {$library_cell ne "NULL" && [$library_cell is_buffer]}]
}

# Tell whether a tie cell feeds the gate in front of a pin. Either value
# counts, since the multiplexer inverts its inputs.
proc tied_by_design {pin} {
  global tie_high tie_low
  set tie_cells [list [lindex $tie_low 0] [lindex $tie_high 0]]
  set cell [driver_cell $pin]
  while {$cell ne "" && [is_buffer_cell $cell]} {
    set cell [driver_cell [get_pins -of_objects $cell -filter "direction == input"]]
  }
  if {$cell eq ""} {
    return 0
  }
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    set source [driver_cell $input]
    while {$source ne "" && [is_buffer_cell $source]} {
      set source [driver_cell [get_pins -of_objects $source -filter "direction == input"]]
    }
    if {$source ne "" && [[$source liberty_cell] name] in $tie_cells} {
      return 1
    }
  }
  return 0
}

# Collect the data, address and enable pins of every macro
set pins {}
set macro_count 0
foreach cell [get_cells *] {
  set library_cell [$cell liberty_cell]
  if {$library_cell eq "NULL" || [$library_cell name] ni $macro_names} {
    continue
  }
  incr macro_count
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      lappend pins $pin
    }
  }
}
puts "check: tracing [llength $pins] input pins of $macro_count macros in func mode at $stage"
if {$macro_count == 0} {
  fail "no macro found"
}

# Count the gates on every timed path into each pin
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set classes {}
foreach pin $pins {
  set pin_name [get_full_name $pin]
  set class "[[[$pin instance] liberty_cell] name] [regsub {\[\d+\]$} [get_name [$pin port]] {}]"
  if {$class ni $classes} {
    lappend classes $class
    foreach key {pins timed tied gates buffers} {
      set summary($class,$key) 0
    }
    set summary($class,slack) ""
    set summary($class,cells) {}
    set summary($class,delay) ""
  }
  incr summary($class,pins)

  # A pin with no timed path fails, unless the mode holds it constant and a
  # tie cell feeds its gate (the list words' unused bits)
  set ends [find_timing_paths -to $pin -path_delay max -group_path_count $paths_per_pin \
    -endpoint_path_count $paths_per_pin -unique_paths_to_endpoint]
  if {[llength $ends] == 0} {
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1} && [tied_by_design $pin]} {
      incr summary($class,tied)
    } else {
      fail "$pin_name has no timed path"
    }
    continue
  }
  incr summary($class,timed)

  set pin_failed 0
  foreach end $ends {

    # Walk back from the pin to the register that launches the path. Buffers
    # are not counted, since repair adds them for drive and slew, but an
    # inverter counts as a gate.
    set gates {}
    set buffers 0
    set register ""
    set arrivals [dict create]
    foreach point [get_property $end points] {
      dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    set path_pins [[$end path] pins]
    for {set index 1} {$index < [llength $path_pins]} {incr index} {
      set path_pin [lindex $path_pins $index]
      set cell [$path_pin instance]
      set cell_name [get_full_name $cell]
      if {[dict exists $registers $cell_name]} {
        set register $cell_name
        break
      }
      if {[get_property $path_pin direction] ne "output"} {
        continue
      }
      set library_cell [$cell liberty_cell]
      if {[$library_cell is_buffer]} {
        incr buffers
      } else {
        lappend gates "$cell_name ([$library_cell name])"
        if {[$library_cell name] ni $summary($class,cells)} {
          lappend summary($class,cells) [$library_cell name]
        }

        # Take the gate's delay from its input on the path to its output
        set gate_input [get_full_name [lindex $path_pins [expr {$index + 1}]]]
        if {[dict exists $arrivals $gate_input]} {
          set delay [expr {[dict get $arrivals [get_full_name $path_pin]] - [dict get $arrivals $gate_input]}]
          if {$summary($class,delay) eq "" || $delay > $summary($class,delay)} {
            set summary($class,delay) $delay
          }
        }
      }
    }
    if {$register eq ""} {
      fail "$pin_name is reached from [get_full_name [lindex [[$end path] pins] end]], not from a register"
      continue
    }
    if {[llength $gates] > $max_gates && !$pin_failed} {
      fail "$pin_name has [llength $gates] gates after $register: [join [lreverse $gates] {, }]"
      set pin_failed 1
    }

    set summary($class,gates) [expr {max($summary($class,gates), [llength $gates])}]
    set summary($class,buffers) [expr {max($summary($class,buffers), $buffers)}]
    set slack [expr {1e12 * [$end slack]}]
    if {$summary($class,slack) eq "" || $slack < $summary($class,slack)} {
      set summary($class,slack) $slack
    }
  }
}

# Report each pin class, with the most gates and buffers on one path
puts [format "check: %-30s %5s %6s %5s %6s %8s %9s %9s  %s" class pins timed tied gates buffers "slack ps" \
  "gate ps" "gate cells"]
set worst ""
foreach class [lsort $classes] {
  set slack $summary($class,slack)
  if {$slack ne ""} {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    set slack [format %.1f $slack]
  }
  set delay $summary($class,delay)
  if {$delay ne ""} {
    set delay [format %.1f $delay]
  }
  puts [format "check: %-30s %5d %6d %5d %6d %8d %9s %9s  %s" $class $summary($class,pins) $summary($class,timed) \
    $summary($class,tied) $summary($class,gates) $summary($class,buffers) $slack $delay \
    [join [lsort $summary($class,cells)] {, }]]
}
if {$worst ne ""} {
  puts "check: worst slack to the macro inputs [format %.1f $worst] ps"
}

if {$failures > 0} {
  puts "check: $failures failures"
  exit 1
}
puts "check: at most $max_gates gate between the register and the macro pin on every path"
