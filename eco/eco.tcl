# ECO on a routed database

source flow/lib/common.tcl
# The change list of release 1.1, or the one that ECO_CHANGES names
if {[info exists ::env(ECO_CHANGES)]} {
  source $::env(ECO_CHANGES)
} else {
  source eco/changes.tcl
}
read_kit
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set gates $eco_gates($level)

# Index the flops by register name, without the suffix of their flop kind
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] -> register]} {
    dict set flops $register $inst
  }
}
proc find_register {register} {
  global flops
  if {![dict exists $flops $register]} {
    error "eco: register $register is not in the database"
  }
  return [dict get $flops $register]
}

# Return the net that an input of a gate names
proc input_net {reference} {
  global block new_nets
  if {![regexp {^(QN|D|gate|input):(.+)$} $reference -> kind name]} {
    error "eco: unknown input $reference"
  }
  switch $kind {
    QN -
    D {
      set net [[[find_register $name] findITerm $kind] getNet]
    }
    gate {
      set net [dict get $new_nets $name]
    }
    input {
      set net [[$block findBTerm $name] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
    }
  }
  if {$net eq "NULL"} {
    error "eco: $reference has no net"
  }
  return $net
}

# Start the incremental global route, then add each gate and give it the
# data pin of the register it drives
global_route -start_incremental
set new_nets {}
set new_insts {}
set touched {}
foreach gate $gates {
  lassign $gate name master_name inputs drives
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set input_nets {}
  foreach {pin reference} $inputs {
    dict set input_nets $pin [input_net $reference]
  }
  set inst [odb::dbInst_create $block $master eco_$name]
  set net [odb::dbNet_create $block eco_${name}_y]
  [$inst findITerm Y] connect $net
  dict for {pin input} $input_nets {
    [$inst findITerm $pin] connect $input
    lappend touched $input
  }
  if {$drives ne ""} {
    set data_pin [[find_register $drives] findITerm D]
    $data_pin disconnect
    $data_pin connect $net
  }
  lappend touched $net
  dict set new_nets $name $net
  lappend new_insts $inst
  puts "eco: added eco_$name ($master_name)[expr {$drives ne "" ? ", drives $drives" : ""}]"
}
set touched [lsort -unique $touched]

# Fill cells of each row, in order along the row
set fills {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend fills $y [list $x [[$inst getMaster] getWidth] $inst]
  }
}
dict for {y row} $fills {
  dict set fills $y [lsort -integer -index 0 $row]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Find the run of adjacent fill cells, at least as wide as the cell, whose
# centre lies nearest a point. Returns {row_y first last x}.
proc find_spot {width target_x target_y} {
  global fills row_height
  set best {}
  set best_cost inf
  dict for {y row} $fills {
    if {abs($y - $target_y) > 20 * $row_height} {
      continue
    }
    set count [llength $row]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $row $first] x span
      set last $first
      while {$span < $width && $last + 1 < $count} {
        lassign [lindex $row $last] last_x last_width
        if {[lindex $row [expr {$last + 1}] 0] != $last_x + $last_width} {
          break
        }
        incr last
        set span [expr {$span + [lindex $row $last 1]}]
      }
      if {$span < $width} {
        continue
      }
      set cost [expr {abs($x + $width / 2.0 - $target_x) + abs($y - $target_y)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $y $first $last $x]
      }
    }
  }
  return $best
}

# Place each new gate in the free sites nearest the cells it joins, those
# new gates placed before it included, taking up only the fill that lies there
set removed_fill {}
set placed {}
foreach inst $new_insts {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && ($other_inst ni $new_insts || $other_inst in $placed)} {
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    error "eco: [$inst getName] joins no placed cell"
  }
  set target_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set target_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set spot [find_spot [[$inst getMaster] getWidth] $target_x $target_y]
  if {$spot eq ""} {
    error "eco: no free sites near [$inst getName]"
  }
  lassign $spot y first last x
  set row [dict get $fills $y]
  set orient [[lindex $row $first 2] getOrient]
  foreach entry [lrange $row $first $last] {
    set fill [lindex $entry 2]
    lappend removed_fill [$fill getName]
    odb::dbInst_destroy $fill
  }
  dict set fills $y [lreplace $row $first $last]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend placed $inst
  puts [format "eco: placed %s at (%.3f, %.3f) %s, %.1f um from the cells it joins, in place of %d fill cells" \
    [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $orient \
    [ord::dbu_to_microns [expr {abs($x - $target_x) + abs($y - $target_y)}]] [expr {$last - $first + 1}]]
}
check_placement -verbose

# Route the touched nets again: their wires are taken up, and the other
# nets keep theirs
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
global_route -end_incremental

# Set aside the non-default rules of the nets that keep their wires while
# the router runs, as the repair stage does, since the router reads their
# tapered pin wires back without the taper and would check them at the
# rule's doubled spacing. The router then writes those wires back with
# every segment tapered, so each is kept in a detached copy, and put back
# with its rule afterwards.
set held {}
set scratch [odb::dbNet_create $block eco_wire_copy]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || $net in $touched} {
    continue
  }
  set copy [odb::dbWire_create $scratch]
  $copy append [$net getWire]
  $copy detach
  lappend held [list $net $rule $copy]
  $net setNonDefaultRule NULL
}
odb::dbNet_destroy $scratch
puts "eco: [llength $held] nets keep their wires, with their non-default rules set aside"
detailed_route -output_drc $report_dir/5_route_drc.rpt -verbose 1
foreach entry $held {
  lassign $entry net rule copy
  $net setNonDefaultRule $rule
  odb::dbWire_destroy [$net getWire]
  $copy attach $net
}

# Record the change
set handle [open $report_dir/eco_change.txt w]
puts $handle "start [file normalize $::env(ECO_START)]"
foreach inst $new_insts {
  puts $handle "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed_fill {
  puts $handle "removed_fill $name"
}
foreach net $touched {
  puts $handle "rerouted [$net getName]"
}
close $handle
puts "eco: [llength $new_insts] cells added, [llength $removed_fill] fill cells taken up, [llength $touched] nets routed again"
write_stage 5_route_drt
